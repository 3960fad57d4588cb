# Holds the placed (or final) database and the flow's settings to the floorplan and scan targets.
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
# FLOW_DIR (default build/flow), CHECK_DB (default 3_3_place.odb there) and CHECK_SETTINGS
# (default flow/settings.tcl) select the inputs. Any failure, or anything unreadable, exits non-zero.

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/3_3_place.odb"}]
source $settings
if {![file exists $database]} {
  error "check: no database $database"
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}
proc dbu_of {value} {
  global dbu
  expr {round($value * $dbu)}
}
proc region_of {inst_name} {
  if {[regexp {^g_port\\?\[(\d)\\?\]\.} $inst_name -> port]} {
    return port$port
  }
  return shared
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$w > 0 && $h > 0 ? $w * $h : 0.0}
}

# Outline
set die [$block getDieArea]
if {abs([um [$die xMax]] - $die_width) > 0.001 || abs([um [$die yMax]] - $die_height) > 0.001} {
  fail "die is [um [$die xMax]] x [um [$die yMax]], settings give $die_width x $die_height"
}
set notch_cells 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] > $west_width + 0.001 && [um [$box yMin]] < $notch_height - 0.001} {
    incr notch_cells
  }
}
if {$notch_cells} {
  fail "$notch_cells rows reach into the notch"
}

# Utilization over the L and per region
set m $core_margin
set core_area [expr {($die_width - 2 * $m) * ($die_height - 2 * $m) - $notch_width * $notch_height}]
set cell_area 0.0
set macro_boxes {}
foreach name [array names region] {
  set used($name) 0.0
}
# Filler and decap cells, which the flow adds before detailed routing, are not logic
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set box [$inst getBBox]
  set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macro_boxes $inst $rect
  }
  foreach name [array names region] {
    set used($name) [expr {$used($name) + [overlap $rect $region($name)]}]
  }
}
set utilization_l [expr {$cell_area / $core_area}]
puts [format "utilization over the L: %.1f%% (%.0f of %.0f um2)" [expr {100 * $utilization_l}] $cell_area $core_area]
if {$utilization_l > 0.70} {
  fail "utilization over the L above 70%"
}

# Starting utilization: 54% in the settings, and over the L of a placed database that has
# no signal wires yet within the plan's tolerance. Routing adds the tree and repair cells.
set start_utilization 0.54
set start_tolerance 0.015
if {abs($utilization - $start_utilization) > 1e-9} {
  fail "settings start at [expr {100 * $utilization}]% utilization, 54% needed"
}
set has_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set has_wires 1
    break
  }
}
# A start that signoff/pending lists (key start_utilization, with its figure) stands as that
# miss while the measure stays within a point of the figure; any other start fails.
set listed_start ""
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] \n] {
    regexp {^start_utilization\s+([0-9.]+)%} $line -> listed_start
  }
  close $pending
}
if {!$has_wires && abs($utilization_l - $start_utilization) > $start_tolerance} {
  set message [format "utilization over the L at the start is %.1f%%, outside 54%% +/- %.1f points" \
    [expr {100 * $utilization_l}] [expr {100 * $start_tolerance}]]
  if {$listed_start ne "" && abs(100 * $utilization_l - $listed_start) <= 1.0} {
    puts "MISS $message, listed in signoff/pending at $listed_start%"
  } else {
    fail $message
  }
}
foreach name [lsort [array names region]] {
  lassign $region($name) x0 y0 x1 y1
  set x0 [expr {max($x0, $m)}]; set y0 [expr {max($y0, $m)}]
  set x1 [expr {min($x1, $die_width - $m)}]; set y1 [expr {min($y1, $die_height - $m)}]
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set share [expr {$used($name) / $area}]
  puts [format "utilization %-7s %.1f%%" $name [expr {100 * $share}]]
  if {$share > 0.80} {
    fail "$name is above 80% utilization"
  }
}

# Macros: count, orientation, keep-outs
set expected_orient {}
foreach pair $arm_pairs {
  dict set expected_orient port[lindex $pair 0] R0
  dict set expected_orient port[lindex $pair 1] MY
}
dict set expected_orient port7 R0
dict set expected_orient port0 MY
if {[llength $macro_boxes] != 20} {
  fail "[expr {[llength $macro_boxes] / 2}] SRAMs, 10 expected"
}
foreach {inst rect} $macro_boxes {
  set name [$inst getName]
  set orient [$inst getOrient]
  set region_name [region_of $name]
  if {[string match fakeram_256x64 [[$inst getMaster] getName]]} {
    set want [expr {[dict exists $expected_orient $region_name] ? [dict get $expected_orient $region_name] : "R0 or MY in a pair"}]
  } else {
    set want MY
  }
  if {$orient ne $want} {
    fail "$name stands $orient, $want expected"
  }
  lassign $rect x0 y0 x1 y1
  set keepout [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
                    [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set box [$cell getBBox]
    if {[overlap [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $keepout] > 0} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells inside the keep-out of $name"
  }
}

set tech [[ord::get_db] getTech]
# SRAM pin columns clear of the M5 straps: a strap over the column leaves the router no way
# up from the pins (shorts to the strap in full-1)
set m5 [$tech findLayer M5]
set m5_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend m5_straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
}
if {[llength $m5_straps] == 0} {
  fail "no M5 straps in the database"
}
foreach {inst rect} $macro_boxes {
  set columns {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    dict set columns [format %.3f [um [$box xMin]]] [um [$box xMax]]
  }
  if {[dict size $columns] == 0} {
    fail "[$inst getName] has no signal pins"
  }
  lassign $rect mx0 my0 mx1 my1
  set nearest 1e9
  dict for {x0 x1} $columns {
    foreach strap $m5_straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sy1 <= $my0 || $sy0 >= $my1} continue
      set gap [expr {max($sx0 - $x1, $x0 - $sx1)}]
      set nearest [expr {min($nearest, $gap)}]
    }
  }
  puts [format "pin column of %-42s %.3f um from an M5 strap" [$inst getName] $nearest]
  if {$nearest < $m5_strap_clearance} {
    fail [format "pin column of %s is %.3f um from an M5 strap, %.3f needed" [$inst getName] $nearest $m5_strap_clearance]
  }
}

# Pins: edge, and order along it
proc pin_place {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
       [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc on_edge {name edge} {
  global west_width notch_height die_height die_width region
  set place [pin_place $name]
  if {$place eq {}} {
    fail "pin $name is not placed"
    return {}
  }
  lassign $place x y layer x0 y0 x1 y1
  switch $edge {
    west        { set ok [expr {$x0 < 0.001}]; set along $y }
    north       { set ok [expr {abs($y1 - $die_height) < 0.001}]; set along $x }
    notch_west  { set ok [expr {abs($x1 - $west_width) < 0.001 && $y < $notch_height}]; set along $y }
    notch_north { set ok [expr {abs($y0 - $notch_height) < 0.001 && $x > $west_width}]; set along $x }
  }
  if {!$ok} {
    fail "pin $name is not on the $edge edge"
  }
  return $along
}
proc in_order {names edge {low -1e9} {high 1e9}} {
  set last $low
  foreach name $names {
    set along [on_edge $name $edge]
    if {$along eq {}} continue
    if {$along <= $last || $along >= $high} {
      fail "pin $name is out of order on the $edge edge"
    }
    set last $along
  }
}
proc bus {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
in_order [concat "tx_valid\[0\]" [bus tx_data 32 0] "tx_ready\[0\]"] notch_west
for {set port 1} {$port <= 7} {incr port} {
  lassign $region(port$port) x0 y0 x1 y1
  in_order [concat "tx_valid\[$port\]" [bus tx_data 32 [expr {32 * $port}]] "tx_ready\[$port\]"] notch_north $x0 $x1
}
lassign $region(shared) x0 y0 x1 y1
in_order [concat desc_valid [bus desc_data 64] desc_ready drop_valid [bus drop_data 32] drop_ready] west $y0 $y1
foreach name [concat rst_cfg_n clk_cfg cfg_req cfg_write [bus cfg_addr 16] [bus cfg_wdata 32] cfg_ack cfg_err \
    [bus cfg_rdata 32] rst_ptp_n clk_ptp [bus ptp_time 40] test_mode scan_en [bus scan_in 12] [bus scan_out 12] rst_core_n] {
  on_edge $name north
}
set clock_x [on_edge clk_core north]
if {$clock_x ne {} && abs($clock_x - $clk_core_x) > 5.0} {
  fail "clk_core at x = $clock_x, the trunk's middle is at $clk_core_x"
}

# Routing layers: signals on M1 to M7 only
if {$max_signal_layer ne "M7" || [lindex $signal_layers end] ne "M7"} {
  fail "settings route signals up to $max_signal_layer ([lindex $signal_layers end]), M7 is the top"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        fail "pin [$bterm getName] on $layer"
      }
    }
  }
}
# A routed database's signal wires, read from a DEF of it: this OpenROAD's Tcl gives no way
# to walk a wire's shapes.
if {$has_wires} {
  set def_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_floorplan_[pid].def]
  write_def $def_file
  set in_nets 0
  set net_name ""
  set wrong {}
  set segments 0
  set channel [open $def_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets} {
      if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set net_name $name
      }
      foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
        incr segments
        if {$layer ni $signal_layers && ![dict exists $wrong $net_name]} {
          dict set wrong $net_name $layer
        }
      }
    }
  }
  close $channel
  file delete $def_file
  if {$segments == 0} {
    fail "the database has signal wires, but its DEF gave no routed segment"
  }
  dict for {name layer} $wrong {
    fail "net $name routed on $layer"
  }
  puts "routing layers: $segments routed segments read, [dict size $wrong] nets off the signal layers"
}

# Scan chains: traced from scan_in to scan_out through SI and QN, and through the buffers
# that port buffering and repair put on those nets
proc scan_loads {net} {
  set found {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  list $found $ports
}

set chained 0
set lengths {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  while {1} {
    lassign [scan_loads $net] next ports
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      fail "chain $index forks at net [$net getName]"
      break
    }
    set last [lindex $next 0]
    incr length
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL" || $length > 100000} {
      fail "chain $index is broken after [$last getName]"
      set ports {}
      break
    }
  }
  if {"scan_out\[$index\]" ni $ports} {
    fail "chain $index does not end on scan_out\[$index\]"
  }
  if {$last ne "" && [string match *sync_stage1* [$last getName]]} {
    fail "chain $index ends on a synchronizer first stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
  puts [format "scan chain %2d: %5d flops" $index $length]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  fail "$chained flops on chains, $scan_flops scan flops placed"
}
foreach group {{0 1 2 3 4 5 6 7} {8 9}} {
  set group_lengths [lmap index $group {lindex $lengths $index}]
  set mean [expr {[tcl::mathop::+ {*}$group_lengths] / double([llength $group])}]
  foreach index $group length $group_lengths {
    if {$mean > 0 && abs($length - $mean) > 0.1 * $mean + 1} {
      fail "chain $index holds $length flops, its group averages [format %.0f $mean]"
    }
  }
}

# Clock gates: every test enable follows scan_en (the regional gates through scan_en | test_mode),
# so that shift clocks every flop
proc enable_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "nothing" : [[$driver getMaster] getName]}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "a buffer chain"
}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm SE] getNet]
  set source [expr {$net eq "NULL" ? "nothing" : [enable_source $net]}]
  if {[string match *u_icg [$inst getName]]} {
    if {[regexp {^(TIE|nothing)} $source]} {
      fail "regional gate [$inst getName] has its test enable on $source"
    }
  } elseif {$source ne "scan_en"} {
    fail "clock gate [$inst getName] has its test enable on $source, not scan_en"
  }
}
puts "clock gates: $gates"

if {$failures} {
  error "check: $failures failures"
}
puts "check: floorplan and scan targets met"
