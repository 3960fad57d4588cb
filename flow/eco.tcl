# Hold ECO on the routed database
# Registers that the placer left far from their region hang on a remote branch of its tree and
# are clocked up to 180 ps after their chain neighbours, more than repair_timing mended before
# routing (RSZ-0064). Each pin that still misses hold on the extracted wires gets a chain of
# delay cells, and only the new cells and their nets are placed and routed.
set stage_input 5_2_route.odb
set stage_corners {SS FF}
set ::clock_tree_built 1
set ::flow_scan_free 1
source flow/open.tcl
source flow/parasitics.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
annotate_routed_parasitics $flow_dir/5_2_route.spef

set report_file $flow_dir/eco_timing.txt
report_worst_slack -max > $report_file
report_worst_slack -min >> $report_file
report_checks -path_delay min -group_path_count 30 -format end >> $report_file

# Setup misses on the extracted wires take a faster threshold voltage only: the cells of the
# three flavours share their layout, so no wire moves. repair_timing -sequence vt_swap crashed
# here (signal 11 in repairSetup, full-1), so the swap is done by this loop: each round takes
# the cells that drive a pin on a failing path, RVT to LVT and LVT to SLVT.
proc faster_flavour {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> base flavour]} {
    return [expr {$flavour eq "R" ? "${base}L" : "${base}SL"}]
  }
  return ""
}
set swapped 0
for {set round 0} {$round < 6 && [sta::worst_slack -max] < 0} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master] || [string match fakeram* $master]} continue
      set faster [faster_flavour $master]
      if {$faster ne "" && ![dict exists $cells $name]} {
        dict set cells $name $faster
      }
    }
  }
  if {[dict size $cells] == 0} break
  dict for {name faster} $cells {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
    incr swapped
  }
  puts [format "eco: round %d, %d cells to a faster flavour, setup %.2f ps" $round [dict size $cells] [sta::worst_slack -max]]
}
puts "eco: $swapped flavour swaps, setup [format %.2f [sta::worst_slack -max]] ps, hold [format %.2f [sta::worst_slack -min]] ps"

# A delay cell gives about 50 ps at FF and 75 ps at SS. A pin takes at most as many as its
# setup slack at SS allows, with a third kept back.
set delay_cell HB4xp67_ASAP7_75t_R
set delay_fast 50.0
set delay_slow 75.0
set hold_target 5.0
set edits {}
# Endpoints and slacks are read out first: a setup query in between invalidates the hold paths.
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  lappend misses [get_property $path endpoint] [get_property $path slack]
}
foreach {pin slack} $misses {
  set count [expr {int(ceil(($hold_target - $slack) / $delay_fast))}]
  set setup_slack [get_property $pin slack_max]
  set allowed [expr {int(floor($setup_slack / $delay_slow / 1.5))}]
  set name [get_full_name $pin]
  if {$count > $allowed} {
    puts [format "eco: %s needs %d cells for %.1f ps of hold, setup slack %.1f ps allows %d" $name $count $slack $setup_slack $allowed]
    set count $allowed
  }
  if {$count > 0} {
    lappend edits $pin $count
  }
}
puts "eco: [expr {[llength $edits] / 2}] pins to delay"

if {[llength $edits] == 0} {
  write_db $flow_dir/5_3_eco.odb
  exit
}

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
remove_fillers

global_route -start_incremental
set touched {}
set edit_count 0
# Pins are kept as timer objects: a flat name with escaped brackets does not survive a lookup.
foreach {pin count} $edits {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    lappend touched [$net getName]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]] \
      -buffer_name eco_hold_$edit_count -net_name eco_hold_${edit_count}_net
    lappend touched [[$iterm getNet] getName]
    incr edit_count
  }
}
puts "eco: $edit_count delay cells"
detailed_placement

# Fill goes back before routing: decap placed after it can break spacing to the wires.
set fill_cells {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# As in the detailed route stage, a bounded number of iterations (flow/detail_route.tcl)
detailed_route -output_drc $flow_dir/5_3_eco_drc.rpt -verbose 1 -droute_end_iter 4

check_placement -verbose

write_db $flow_dir/5_3_eco.odb
