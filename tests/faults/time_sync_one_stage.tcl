# deliberate test bug: the time bus keeps only the first stage of its synchronizer
# The loads of each second-stage flop move to the first stage's output, which has the same polarity
# behind the inverter that synthesis put between the stages, and the final database of the faults
# check's copy is written back. The scan input of the next flop stays where it was.
# Usage, from the copy's root: openroad -exit -no_init tests/faults/time_sync_one_stage.tcl

set database build/flow/results/6_final.odb
read_db $database
set block [ord::get_db_block]

# Stages of each bit
set first_stage {}
set second_stage {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_time\.u_time_sync\.sync_stage1\\?\[(\d+)\\?\]} $name -> bit]} {
    dict set first_stage $bit $inst
  } elseif {[regexp {^u_time\.u_time_sync\.sync_out\\?\[(\d+)\\?\]} $name -> bit]} {
    dict set second_stage $bit $inst
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set bits 0
set moved 0
dict for {bit second} $second_stage {
  if {![dict exists $first_stage $bit]} continue
  set first_out [[[dict get $first_stage $bit] findITerm QN] getNet]
  set second_out [[$second findITerm QN] getNet]
  set between [driver_of [[$second findITerm D] getNet]]
  if {$between eq "" || ![string match INV* [[$between getMaster] getName]]} continue
  if {[[$between findITerm A] getNet] ne $first_out} continue
  foreach iterm [$second_out getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      $iterm disconnect
      $iterm connect $first_out
      incr moved
    }
  }
  incr bits
}
puts "time bus: $moved loads moved to the first stage on $bits bits"
if {$bits == 0 || $moved == 0} {
  error "no time-bus synchronizer found to cut"
}
write_db $database
