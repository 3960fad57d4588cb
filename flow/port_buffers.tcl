# Ports that meet logic without a buffer
# An input whose net reaches anything but one buffer, or an output driven by anything but one
# buffer or a tie cell. Hold repair makes some port buffers delay cells (HB), which count.
# scan_en is left to its own tree (flow/scan_enable_tree.tcl), and clock ports to the trunk.
proc port_is_buffer {master} {
  regexp {^(BUF|HB)} [$master getName]
}

proc unbuffered_ports {} {
  set clock_ports {scan_en}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] == 1 && [port_is_buffer [[[lindex $iterms 0] getInst] getMaster]]} continue
    } else {
      set drivers [lsearch -all -inline -exact -index 1 [lmap iterm $iterms {list $iterm [$iterm getIoType]}] OUTPUT]
      if {[llength $drivers] == 1} {
        set master [[[lindex $drivers 0 0] getInst] getMaster]
        if {[port_is_buffer $master] || [string match TIE* [$master getName]]} continue
      }
    }
    lappend ports $bterm
  }
  return $ports
}

# A buffer beside the pin of each such port; the caller repairs the wires to them
proc buffer_unbuffered_ports {} {
  set count 0
  foreach bterm [unbuffered_ports] {
    set name [$bterm getName]
    set location [$bterm getFirstPinLocation]
    set x [ord::dbu_to_microns [lindex $location 1]]
    set y [ord::dbu_to_microns [lindex $location 2]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
        -location [list $x $y] -buffer_name port_buffer_ -net_name port_buffer_net_
    } else {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports $name] \
        -location [list $x $y] -buffer_name port_buffer_ -net_name port_buffer_net_
    }
    puts "port buffer on $name ([$bterm getIoType])"
    incr count
  }
  return $count
}
