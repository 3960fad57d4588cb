# Routed wires: one extraction (ASAP7 has one set of rules), written as SPEF and read for each
# corner, since extraction alone does not annotate the timer.
proc annotate_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

# The same, for a stage that writes its database afterwards: the extraction runs on the stage's
# input in a child session (flow/extract.tcl), so this session's wires stay as routed.
proc annotate_parasitics_of {db spef} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -exit -no_init flow/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "parasitics: extraction of $db wrote no $spef"
  }
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
