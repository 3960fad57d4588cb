# Netlist faults on purpose: the scan shift simulation must fail on chains 3 and 6, and the
# four-state check on drop_valid. Reads BREAK_DB (default 3_3_place.odb in FLOW_DIR) and writes
# build/scan/selftest/broken.odb.

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(BREAK_DB)] ? $::env(BREAK_DB) : "$flow_dir/3_3_place.odb"}]
if {![file exists $database]} {
  error "netlist_break: no database $database"
}
read_db $database
set block [ord::get_db_block]

# Flop at a given place in a chain, following QN to SI as the stitching connects them
proc chain_flop {index position} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  for {set step 0} {$step < $position} {incr step} {
    set flop ""
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
      } elseif {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    # Port and hold buffers on the chain are passed through
    if {$flop eq "" && $buffer ne ""} {
      set net [[$buffer findITerm Y] getNet]
      incr step -1
      continue
    }
    if {$flop eq ""} {
      error "netlist_break: chain $index has fewer than $position flops"
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# Chain 3: one flop loses its scan enable, which a trace of SI and QN does not see
set flop [chain_flop 3 100]
[$flop findITerm SE] disconnect
puts "netlist_break: chain 3, [$flop getName] without scan_en"

# Chain 6: cut before one flop
set flop [chain_flop 6 200]
[$flop findITerm SI] disconnect
puts "netlist_break: chain 6, [$flop getName] without scan input"

# drop_valid: the nearest flop behind it loses its D input, so it is never reset
set queue [list [[$block findBTerm drop_valid] getNet]]
set flop ""
while {$flop eq "" && [llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set flop $inst
      break
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
if {$flop eq ""} {
  error "netlist_break: no flop behind drop_valid"
}
[$flop findITerm D] disconnect
puts "netlist_break: [$flop getName] without D"

file mkdir build/scan/selftest
write_db build/scan/selftest/broken.odb
