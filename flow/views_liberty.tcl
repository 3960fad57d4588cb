# Timing model of the block in func mode at one corner (VIEW_CORNER)
set view_threads [thread_count]
set corner $::env(VIEW_CORNER)
set stage_input results/6_final.odb
# One corner a session: with several loaded, the fast model gets the slow corner's delays.
set stage_corners [list $corner]
set stage_sdc ""
set ::clock_tree_built 1
source flow/open.tcl
set_thread_count $view_threads

read_spef -corner $corner $flow_dir/views/parasitics/$corner.spef
read_sdc $flow_dir/views/eqs_func_model.sdc

set lib $flow_dir/views/eqs_func_$corner.lib
write_timing_model -library_name eqs_func_$corner -cell_name eqs $lib.written
set channel [open $lib.written]
set model [read $channel]
close $channel
file delete $lib.written

# Header and supplies
# The model lists VDD and VSS as plain inputs; they become pg_pin groups at the library's voltage.
set comment "eqs in func mode at $corner, written by 'make views' (flow/views_liberty.tcl) from results/6_final.odb"
if {![regsub {comment\s*: "";} $model "comment                        : \"$comment\";" model]} {
  error "views_liberty: no comment attribute in the model"
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
  error "views_liberty: no nom_voltage in the model"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $model "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" model
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pin_group "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg_group "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
  if {[regsub $pin_group $model $pg_group model] != 1} {
    error "views_liberty: no plain pin $net in the model"
  }
}

set channel [open $lib.new w]
puts -nonewline $channel $model
close $channel
file rename -force $lib.new $lib
puts "views_liberty: $lib"
