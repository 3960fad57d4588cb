# Final netlist, without and with the physical-only cells
set view_threads [thread_count]
set stage_input results/6_final.odb
set stage_sdc ""
source flow/open.tcl
set_thread_count $view_threads

file mkdir $flow_dir/views
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/views/eqs.v.new
write_verilog -include_pwr_gnd $flow_dir/views/eqs_physical.v.new
file rename -force $flow_dir/views/eqs.v.new $flow_dir/views/eqs.v
file rename -force $flow_dir/views/eqs_physical.v.new $flow_dir/views/eqs_physical.v
puts "views_netlist: $flow_dir/views/eqs.v, $flow_dir/views/eqs_physical.v"
