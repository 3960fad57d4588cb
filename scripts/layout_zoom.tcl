# Picture of one area of a routed database without a display, supply nets and router markers included
# IMAGE_DB (odb), IMAGE_PNG, IMAGE_AREA ("x0 y0 x1 y1" in um); IMAGE_DRC adds the router's report as
# markers and IMAGE_LAYERS ("M4 V4 M5") limits the layers shown
foreach name {IMAGE_DB IMAGE_PNG IMAGE_AREA} {
  if {![info exists ::env($name)]} {
    error "layout_zoom: $name is not set"
  }
}
if {![file exists $::env(IMAGE_DB)]} {
  error "layout_zoom: no database $::env(IMAGE_DB)"
}
set area $::env(IMAGE_AREA)
if {[llength $area] != 4 || [lindex $area 2] <= [lindex $area 0] || [lindex $area 3] <= [lindex $area 1]} {
  error "layout_zoom: IMAGE_AREA must be x0 y0 x1 y1 with x1 > x0 and y1 > y0, not '$area'"
}
read_db $::env(IMAGE_DB)

if {[info exists ::env(IMAGE_DRC)]} {
  if {![file exists $::env(IMAGE_DRC)]} {
    error "layout_zoom: no report $::env(IMAGE_DRC)"
  }
  set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] router $::env(IMAGE_DRC)]
}

proc zoom_view {} {
  global area markers
  gui::set_display_controls "*" visible false
  if {[info exists ::env(IMAGE_LAYERS)]} {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::env(IMAGE_LAYERS) {
      gui::set_display_controls "Layers/$layer" visible true
    }
  } else {
    gui::set_display_controls "Layers/*" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  if {[info exists markers]} {
    gui::select_marker_category $markers
  }
  # About 900 pixels across the wider side
  lassign $area x0 y0 x1 y1
  set resolution [expr {max($x1 - $x0, $y1 - $y0) / 900.0}]
  save_image -area $area -resolution $resolution [file normalize $::env(IMAGE_PNG)]
}
gui::show zoom_view false
