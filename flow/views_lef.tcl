# LEF abstract of the final block
source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set lef $flow_dir/views/eqs.lef
file mkdir [file dirname $lef]
read_db $flow_dir/results/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# The die must be the L of the settings, which the obstructions below follow
set die [$block getDieArea]
if {[um [$die xMax]] != [format %.3f $die_width] || [um [$die yMax]] != [format %.3f $die_height]} {
  error "views_lef: die [um [$die xMax]] x [um [$die yMax]] is not the settings' $die_width x $die_height"
}

# Pins and outline from OpenROAD
# write_abstract_lef gives every pin as placed but obstructs the whole bounding box on every
# layer (or, without bloat, the notch on M1 and M7 as well), so its OBS section is replaced.
write_abstract_lef -bloat_occupied_layers $lef.abstract
set channel [open $lef.abstract]
set abstract [split [string trimright [read $channel]] "\n"]
close $channel
file delete $lef.abstract
set obs_start [lsearch -exact $abstract "  OBS"]
set obs_end [lsearch -exact -start $obs_start $abstract "  END"]
if {$obs_start < 0 || $obs_end < 0} {
  error "views_lef: no OBS section in the abstract"
}

# Obstructions
# M1 to M7 over the L, which leaves the notch free for the packet buffer's corner
set obstructions [list "  OBS"]
set l_rects [list [list 0 0 $west_width $die_height] [list $west_width $notch_height $die_width $die_height]]
foreach layer $signal_layers {
  lappend obstructions "    LAYER $layer ;"
  foreach rect $l_rects {
    lappend obstructions "      RECT [join [lmap value $rect {format %.3f $value}]] ;"
  }
}

# M8 and M9 carry only the grid: its M8 straps are obstructions, its M9 straps the supply pins
set pin_boxes {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach layer {M8 M9} {
  set rects {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        set shape [list $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        if {$shape in $pin_boxes} continue
        lappend rects "      RECT [join [lmap value [lrange $shape 1 end] {um $value}]] ;"
      }
    }
  }
  if {[llength $rects]} {
    lappend obstructions "    LAYER $layer ;" {*}[lsort -dictionary $rects]
  }
}
lappend obstructions "  END"

set channel [open $lef.new w]
puts $channel "# eqs abstract, written by 'make views' (flow/views_lef.tcl) from results/6_final.odb"
puts $channel [join [concat [lrange $abstract 0 [expr {$obs_start - 1}]] $obstructions \
                       [lrange $abstract [expr {$obs_end + 1}] end]] "\n"]
close $channel
file rename -force $lef.new $lef
puts "views_lef: $lef"
