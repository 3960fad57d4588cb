# Trunk report at SS and FF on the final database and the views' parasitics
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_file $flow_dir/views/eqs_trunk.txt
set sections {}

# The report's own verdict on the insertion and skew limits is kept in the view as it stands.
# Only a corner without a complete report stops the stage.
foreach corner {SS FF} {
  set log $flow_dir/logs/views_trunk_$corner.log
  catch {
    exec env TRUNK_CORNER=$corner TRUNK_DB=results/6_final.odb TRUNK_SPEF_DIR=$flow_dir/views/parasitics \
      openroad -exit -no_init -threads [thread_count] scripts/trunk_report.tcl > $log 2>@1
  }
  set channel [open $log]
  set lines [split [read $channel] "\n"]
  close $channel
  set first [lsearch -glob $lines "Clock trunk at $corner *"]
  set last [lsearch -glob $lines "$corner: *"]
  if {$first < 0 || $last < $first} {
    error "views_trunk: no complete $corner report in $log"
  }
  lappend sections [string map [list "$flow_dir/" ""] [join [lrange $lines $first $last] "\n"]]
}

set channel [open $report_file.new w]
puts $channel "eqs clock trunk: written by 'make views' (flow/views_trunk.tcl, scripts/trunk_report.tcl) from results/6_final.odb"
puts $channel [join $sections "\n\n"]
close $channel
file rename -force $report_file.new $report_file
puts "views_trunk: $report_file"
