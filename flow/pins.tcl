# Pins by query, in port order on their edges
set stage_input 2_1_floorplan.odb
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]

# Pin shapes reach this far into the die from its edge.
set pin_depth 0.240

# Place one pin on an edge of the L, at a distance along that edge. Edges:
# west (x = 0, south to north), north (y = H, west to east),
# notch_west (x = west_width, south to north), notch_north (y = notch_height, west to east)
proc place_edge_pin {name edge layer_name along} {
  global block dbu tech pin_depth die_height west_width notch_height
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: no port $name"
  }
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set half [expr {$width / 2}]
  # Each pin is centred on one of the block's own tracks, which start 12 nm from the origin
  # rather than at the layer offset of the technology LEF. ASAP7 takes wires in the preferred
  # direction only on a track, so a top placed on the same grid reaches no pin off them.
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set position [expr {round($along * $dbu)}]
  set position [expr {(($position - $origin) / $pitch) * $pitch + $origin}]
  set depth [expr {round($pin_depth * $dbu)}]
  switch $edge {
    west        { set box [list 0 [expr {$position - $half}] $depth [expr {$position + $half}]] }
    notch_west  { set x [expr {round($west_width * $dbu)}]
                  set box [list [expr {$x - $depth}] [expr {$position - $half}] $x [expr {$position + $half}]] }
    north       { set y [expr {round($die_height * $dbu)}]
                  set box [list [expr {$position - $half}] [expr {$y - $depth}] [expr {$position + $half}] $y] }
    notch_north { set y [expr {round($notch_height * $dbu)}]
                  set box [list [expr {$position - $half}] $y [expr {$position + $half}] [expr {$y + $depth}]] }
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
}

# Spread a list of pins along an edge from a start position at a fixed pitch
proc place_pin_row {names edge layer start pitch} {
  set along $start
  foreach name $names {
    place_edge_pin $name $edge $layer $along
    set along [expr {$along + $pitch}]
  }
  return $along
}

proc bus {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Transmit links on the notch edges, 34 pins a port together in bit order
proc tx_pins {port} {
  concat "tx_valid\[$port\]" [bus tx_data 32 [expr {32 * $port}]] "tx_ready\[$port\]"
}
set tx_pitch 0.960
set tx_span [expr {33 * $tx_pitch}]
set port0_start [expr {($notch_height - $tx_span) / 2}]
place_pin_row [tx_pins 0] notch_west M4 $port0_start $tx_pitch
for {set port 1} {$port <= 7} {incr port} {
  lassign $region(port$port) x0 y0 x1 y1
  place_pin_row [tx_pins $port] notch_north M5 [expr {($x0 + $x1 - $tx_span) / 2}] $tx_pitch
}

# Descriptor and drop links on the west edge beside the shared region
set link_pins [concat desc_valid [bus desc_data 64] desc_ready drop_valid [bus drop_data 32] drop_ready]
set link_pitch 0.672
lassign $region(shared) x0 y0 x1 y1
set link_start [expr {($y0 + $y1 - ([llength $link_pins] - 1) * $link_pitch) / 2}]
place_pin_row $link_pins west M4 $link_start $link_pitch

# Register port, time bus, resets, scan and test on the north edge, west of clk_core
set north_pins [concat rst_cfg_n clk_cfg cfg_req cfg_write [bus cfg_addr 16] [bus cfg_wdata 32] \
  cfg_ack cfg_err [bus cfg_rdata 32] rst_ptp_n clk_ptp [bus ptp_time 40] \
  test_mode scan_en [bus scan_in 12] [bus scan_out 12] rst_core_n]
set north_pitch 0.672
place_pin_row $north_pins north M5 2.0 $north_pitch

# clk_core sits near the middle of the clock trunk's length
place_edge_pin clk_core north M5 $clk_core_x

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "pins: [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced} {
  error "pins: $unplaced ports left unplaced"
}

write_db $flow_dir/2_2_pins.odb
