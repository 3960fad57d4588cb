# CI checks on the globally placed and stitched database, for one mode (CHECK_MODE, default func)
set stage_input 3_2_stitch.odb
set stage_sdc ""
source flow/open.tcl

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
set log_dir $flow_dir/ci
file mkdir $log_dir
set failures {}

# Constraints: every name must match something
tee -quiet -file $log_dir/$mode.sdc.log [list read_sdc $sdc_file]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(not found|no valid objects).*$} \
  [read [open $log_dir/$mode.sdc.log]]]
foreach line $unmatched {
  puts "ci: $line"
}
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] SDC names match nothing"
}

# Every endpoint constrained
estimate_parasitics -placement
tee -quiet -file $log_dir/$mode.setup.log {check_setup -verbose}
tee -quiet -file $log_dir/$mode.unconstrained.log {report_checks -unconstrained -format end -group_path_count 1000}
set setup_text [read [open $log_dir/$mode.setup.log]]
set unconstrained [regexp -all -inline -line {^\S+\s+\S+\s+\S+\s+\(unconstrained\)\s*$} \
  [read [open $log_dir/$mode.unconstrained.log]]]
# The reset ports have no input delay on purpose: crossings.sdc bounds them by set_max_delay.
set bounded [lmap port [get_ports {rst_core_n rst_ptp_n rst_cfg_n}] {get_full_name $port}]
set setup_lines {}
set section ""
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $line]} {
    set section inputs
    continue
  }
  if {[regexp {^Warning:} $line]} {
    set section other
  }
  if {$section eq "inputs" && [string trim $line] in $bounded} continue
  if {[string trim $line] ne ""} {
    lappend setup_lines $line
  }
}
set setup_text [join $setup_lines \n]
if {[string trim $setup_text] ne ""} {
  puts "ci: check_setup reports:\n[join [lrange [split $setup_text \n] 0 40] \n]"
  lappend failures "check_setup is not clean"
}
if {[llength $unconstrained]} {
  puts "ci: unconstrained endpoints:\n[join [lrange $unconstrained 0 19] \n]"
  lappend failures "[llength $unconstrained] unconstrained endpoints"
}

# Macros: inside the core, on the placement grid, upright, fixed, apart
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set core_margin_dbu [expr {round($core_margin * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  lappend failures "[llength $macros] SRAMs found, 10 expected"
}
proc inside_core {box} {
  global west_width notch_height die_width die_height core_margin dbu
  set m [expr {round($core_margin * $dbu)}]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  if {$x0 < $m || $y0 < $m || $x1 > round($die_width * $dbu) - $m || $y1 > round($die_height * $dbu) - $m} {
    return 0
  }
  # Nothing in the notch
  if {$x1 > round($west_width * $dbu) - $m && $y0 < round($notch_height * $dbu) + $m} {
    return 0
  }
  return 1
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "$name stands [$inst getOrient], not upright"
  }
  if {![inside_core $box]} {
    lappend failures "$name lies outside the core"
  }
  if {([$box xMin] % $site_step) != 0 || ([$box yMin] - $core_margin_dbu) % $row_step != 0} {
    lappend failures "$name is off the site grid at [$box xMin] [$box yMin]"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on its net (the pdn stage has checked each net's grid)
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are not connected"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "ci: FAIL $failure"
  }
  error "ci: $mode checks failed"
}
puts "ci: $mode checks passed"
