# SRAMs by query: upright, back to back in pairs at the north edge of the arm tiles
set stage_input 2_2_pins.odb
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set top [expr {$die_height - $core_margin}]

proc sram {region_name master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [region_of [$inst getName]] eq $region_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master_name in $region_name"
  }
  return [lindex $found 0]
}

# Lower-left corner snapped down onto the site grid, so each SRAM stays inside its tile
# The pins are 24 nm squares on M4 along one edge, their centres 0.060 um above the lower
# edge and a multiple of 0.048 um apart. An M5 track on or inside that column gives the router
# via access points that it cannot use (DRT-0255), so the SRAM steps west by whole sites until
# the column lies between two M5 tracks. In y the lower edge goes onto a multiple of 2.160 um
# (rows of 0.270 and M4 tracks of 0.048 from 0.012), which puts every pin on its own M4 track.
# Six nanometres off, the router reached every pin from above through a via on the M5 track
# outside the edge and left about 15 shorts at each SRAM (runs/pin_escape.rst).
proc place_sram {inst x y orientation} {
  global dbu macro_halo site_width row_height sram_y_pitch
  set x [format %.3f [expr {floor($x / $site_width + 1e-6) * $site_width}]]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set pin_offset [expr {$orientation eq "MY" ? $width - 0.024 : 0.0}]
  # Against the core's west edge the steps go east
  set direction [expr {$x - 8 * $site_width < $::core_margin - 1e-6 ? 1 : -1}]
  for {set step 0} {$step < 8} {incr step} {
    set pin_nm [expr {round(($x + $pin_offset) * 1000)}]
    set track_offset [expr {(($pin_nm - 12) % 48 + 48) % 48}]
    if {$track_offset > 0 && $track_offset < 24} break
    set x [format %.3f [expr {$x + $direction * $site_width}]]
  }
  set y [format %.3f [expr {floor($y / $sram_y_pitch + 1e-6) * $sram_y_pitch}]]
  if {$y < $::core_margin - 1e-6} {
    set y [format %.3f [expr {ceil($::core_margin / $sram_y_pitch - 1e-6) * $sram_y_pitch}]]
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  puts [format "macros: %-40s %-3s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

# Port queues 1..7 in the arm
# In each pair, the left tile's SRAM stands R0 at its north-east corner and the right tile's
# MY at its north-west corner, so both face their pins into their own tile's logic column.
foreach port {1 2 3 4 5 6 7} {
  set inst [sram port$port fakeram_256x64]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  lassign $region(port$port) x0 y0 x1 y1
  set right_of_pair [expr {[lsearch -index 1 $arm_pairs $port] >= 0}]
  if {$right_of_pair} {
    place_sram $inst $x0 [expr {$top - $height}] MY
  } elseif {$x1 >= $die_width} {
    place_sram $inst [expr {$x1 - $core_margin - $width}] [expr {$top - $height}] R0
  } else {
    place_sram $inst [expr {$x1 - $width}] [expr {$top - $height}] R0
  }
}

# Port 0's queue in the leg against the west and south edges, pins facing east
set inst [sram port0 fakeram_256x64]
place_sram $inst $core_margin $core_margin MY

# Stream table and gate lists against the west edge of the west end, stacked, pins east
# At the corner with the arm they stood across every route from the shared region to the
# ports, which have only M6 over an SRAM, and global routing of the fenced placement
# overflowed there (2,525 after ten iterations, all at x = 80 to 100 um).
lassign $region(shared) x0 y0 x1 y1
set inst [sram shared fakeram7_256x34]
set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
place_sram $inst $core_margin [expr {$top - $height}] MY
set stream_bottom [expr {$top - $height}]
set inst [sram shared fakeram7_256x32]
set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
place_sram $inst $core_margin [expr {$stream_bottom - $macro_halo - $height}] MY

write_db $flow_dir/2_3_macros.odb
