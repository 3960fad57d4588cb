# Read-back test of the LEF and one Liberty model of eqs (VIEW_LEF, VIEW_LIB, VIEW_CORNER)
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(VIEW_LEF)
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $::env(VIEW_LIB)

# Abstract: the L's bounding box, and nothing in the notch
set master [[ord::get_db] findMaster eqs]
if {$master eq "NULL"} {
  puts "FAIL LEF: no macro eqs in $::env(VIEW_LEF)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
if {abs([um [$master getWidth]] - $die_width) > 0.001 || abs([um [$master getHeight]] - $die_height) > 0.001} {
  fail "LEF: eqs is [um [$master getWidth]] x [um [$master getHeight]] um, the die $die_width x $die_height"
}
proc in_notch {box} {
  expr {[um [$box xMax]] > $::west_width + 0.001 && [um [$box yMin]] < $::notch_height - 0.001}
}
proc box_text {box} {
  format "(%.3f %.3f %.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set l_area [expr {$die_width * $die_height - $notch_width * $notch_height}]
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[in_notch $box]} {
    fail "LEF: $layer obstruction [box_text $box] in the notch"
  }
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[dict exists $covered $layer]} {
    set area [expr {$area + [dict get $covered $layer]}]
  }
  dict set covered $layer $area
}
foreach layer $signal_layers {
  set area [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0}]
  if {$area < $l_area - 0.01} {
    fail [format "LEF: %s obstructions cover %.1f of the L's %.1f um2" $layer $area $l_area]
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[in_notch $box]} {
        fail "LEF: pin [$mterm getName] [box_text $box] in the notch"
      }
    }
  }
}

# The pins of both views agree
set lib_cell [lindex [get_lib_cells -quiet */eqs] 0]
if {$lib_cell eq ""} {
  puts "FAIL Liberty: no cell eqs in $::env(VIEW_LIB)"
  exit 1
}
set lib_name [get_name [get_property $lib_cell library]]
set lib_ports {}
foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
  if {![$lib_pin is_bus]} {
    lappend lib_ports [get_name $lib_pin]
  }
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  if {[llength [get_lib_pins -quiet $lib_name/eqs/$name]] == 0} {
    fail "Liberty: no pin $name, which the LEF has"
  }
}
foreach name $lib_ports {
  if {[$master findMTerm $name] eq "NULL"} {
    fail "LEF: no pin $name, which the Liberty model has"
  }
}

read_verilog tests/views/views_top.v
link_design views_top

# Clocks of the func mode
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_ptp -period 8000 [get_ports clk_ptp]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_propagated_clock [all_clocks]

# One path into and one out of each interface, with the top's flops clocked straight from the
# clock ports: hold into the block therefore reads short by the block's insertion delay. Scan
# is timed on the func model's arcs (scan_en low); there is no shift-mode model, so shift
# timing is not checked here.
set paths {
  desc     clk_core in  desc_valid    launch_desc
  desc     clk_core out desc_ready    capture_desc
  drop     clk_core in  drop_ready    launch_drop
  drop     clk_core out drop_valid    capture_drop
  tx       clk_core in  tx_ready[0]   launch_tx
  tx       clk_core out tx_valid[0]   capture_tx
  cfg      clk_cfg  in  cfg_req       launch_cfg
  cfg      clk_cfg  out cfg_ack       capture_cfg
  ptp_time clk_ptp  in  ptp_time[0]   launch_ptp
  scan     clk_core in  scan_in[0]    launch_scan
  scan     clk_core out scan_out[0]   capture_scan
}
puts ""
puts "eqs views at $corner ($lib_name), slack in ps"
puts [format "%-9s %-9s %-4s %-12s %10s %10s" interface clock way pin setup hold]
foreach {interface clock way pin flop} $paths {
  set slacks {}
  set block_pin [get_pins -quiet u_eqs/$pin]
  foreach {check delay} {setup max hold min} {
    set ends {}
    if {$way eq "in"} {
      set route "from $flop/CLK to u_eqs/$pin"
      if {[llength $block_pin]} {
        set ends [find_timing_paths -from [get_pins $flop/CLK] -to $block_pin -path_delay $delay]
      }
    } else {
      set route "from u_eqs/$pin to $flop/D"
      if {[llength $block_pin]} {
        set ends [find_timing_paths -from $block_pin -to [get_pins $flop/D] -path_delay $delay]
      }
    }
    if {[llength $block_pin] == 0} {
      fail "$interface $way $check: no path $route, since the linked eqs has no pin $pin"
      lappend slacks -
      continue
    }
    if {[llength $ends] == 0} {
      fail "$interface $way $check: no path $route, so the pin is unconstrained in the views"
      lappend slacks -
      continue
    }
    set path [lindex $ends 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "$interface $way $check: path $route has no finite slack ($slack)"
      lappend slacks -
      continue
    }
    # The block's side of the path must be its own: a check or a clock-to-output arc on the clock
    set block_clock [get_name [get_property $path [expr {$way eq "in" ? "endpoint_clock" : "startpoint_clock"}]]]
    if {$block_clock ne $clock} {
      fail "$interface $way $check: path $route is clocked by $block_clock in the block, not $clock"
    }
    lappend slacks [format %.1f $slack]
  }
  puts [format "%-9s %-9s %-4s %-12s %10s %10s" $interface $clock $way $pin {*}$slacks]
}

if {$failures} {
  puts "views_test $corner: FAIL ($failures)"
  exit 1
}
puts "views_test $corner: PASS"
