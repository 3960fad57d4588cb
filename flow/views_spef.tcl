# Parasitics of the final database at each corner
source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set spef_dir $flow_dir/views/parasitics
file mkdir $spef_dir
read_db $flow_dir/results/6_final.odb

# ASAP7 has one set of extraction rules, so the corners share one extraction, as in the flow
# (flow/parasitics.tcl). The other corners' files are hard links to it.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef_dir/SS.spef.new
file rename -force $spef_dir/SS.spef.new $spef_dir/SS.spef
foreach corner {TT FF} {
  file delete $spef_dir/$corner.spef
  file link -hard $spef_dir/$corner.spef $spef_dir/SS.spef
}
puts "views_spef: $spef_dir/SS.spef, TT.spef, FF.spef"
