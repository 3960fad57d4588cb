# Constraints of one mode (VIEW_MODE) as the timer holds them on the final database
set view_threads [thread_count]
set mode $::env(VIEW_MODE)
set stage_input results/6_final.odb
# Every corner is loaded, so that each port's reference register (at_mean_arrival) is the one
# nearest the mean arrival at all three.
set stage_corners {SS TT FF}
set stage_sdc ""
set ::clock_tree_built 1
source flow/open.tcl
set_thread_count $view_threads

foreach corner $stage_corners {
  read_spef -corner $corner $flow_dir/views/parasitics/$corner.spef
}
read_sdc constraints/$mode.sdc

set sdc $flow_dir/views/eqs_$mode.sdc
write_sdc -no_timestamp $sdc.written
set channel [open $sdc.written]
set written [string trimright [read $channel]]
close $channel
file delete $sdc.written

# write_sdc lists the derates of library cells in no fixed order, and once for each corner's copy
# of an SRAM library. They are sorted and written once, so that a rebuilt view compares equal.
set lines [split $written "\n"]
set pattern {^set_timing_derate .*get_lib_cells}
set first [lsearch -regexp $lines $pattern]
if {$first >= 0} {
  set derates [lsort -unique [lsearch -all -inline -regexp $lines $pattern]]
  set lines [linsert [lsearch -all -inline -not -regexp $lines $pattern] $first {*}$derates]
  set written [join $lines "\n"]
}

set channel [open $sdc.new w]
puts $channel "# eqs, $mode mode: written by 'make views' (flow/views_sdc.tcl) from constraints/$mode.sdc on results/6_final.odb"
puts $channel $written
close $channel
file rename -force $sdc.new $sdc
puts "views_sdc: $sdc"

# Constraints for the timing models
# write_timing_model counts a port's driving cell into every arc of that port, and sets the
# port delays and loads aside anyway, so the models read this mode without them.
if {$mode eq "func"} {
  set kept {}
  set dropped 0
  foreach command [split [string map [list "\\\n" " "] $written] "\n"] {
    if {[regexp {^set_(driving_cell|input_delay|output_delay|load) } $command]} {
      incr dropped
    } else {
      lappend kept $command
    }
  }
  set model_sdc $flow_dir/views/eqs_func_model.sdc
  set channel [open $model_sdc.new w]
  puts $channel "# eqs, func mode for write_timing_model: eqs_func.sdc without port drivers, delays and loads"
  puts $channel [join $kept "\n"]
  close $channel
  file rename -force $model_sdc.new $model_sdc
  puts "views_sdc: $model_sdc ($dropped port commands left out)"
}
