# deliberate test bug: a scan chain ends on the first stage of a time-bus synchronizer
# The flop is taken out of its place in its chain and put after the chain's last flop, in front of
# the path to scan_out, so every chain keeps its length. The placed database of the faults check's
# copy is written back.
# Usage, from the copy's root: openroad -exit -no_init tests/faults/chain_ends_on_sync.tcl

set database build/flow/3_3_place.odb
read_db $database
set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Scan inputs fed from a net, through buffers: a list of SI iterms
proc scan_inputs {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Whether a net reaches a scan_out port through buffers alone
proc reaches_scan_out {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set moved ""
foreach inst [$block getInsts] {
  if {![regexp {^u_time\.u_time_sync\.sync_stage1\\?\[(\d+)\\?\]} [$inst getName]]} continue
  set after [scan_inputs [[$inst findITerm QN] getNet]]
  if {[llength $after] != 1} continue

  # Last flop of the chain
  set last [[lindex $after 0] getInst]
  while {1} {
    set next [scan_inputs [[$last findITerm QN] getNet]]
    if {[llength $next] != 1} break
    set last [[lindex $next 0] getInst]
  }
  if {[llength $next] != 0} continue
  set end_net [[$last findITerm QN] getNet]

  # First step from the last flop towards scan_out: the port itself or a buffer's input
  set exit ""
  foreach bterm [$end_net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set exit $bterm
    }
  }
  if {$exit eq ""} {
    foreach iterm [$end_net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_scan_out [$output getNet]]} {
            set exit $iterm
          }
        }
      }
    }
  }
  if {$exit eq ""} continue

  # Close the gap, then hang the flop after the last one
  set in_net [[$inst findITerm SI] getNet]
  set out_net [[$inst findITerm QN] getNet]
  set successor [lindex $after 0]
  $successor disconnect
  $successor connect $in_net
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $end_net
  $exit disconnect
  $exit connect $out_net
  set moved [$inst getName]
  puts "scan: $moved now follows [$last getName]"
  break
}
if {$moved eq ""} {
  error "no synchronizer first stage could be moved to the end of a chain"
}
write_db $database
