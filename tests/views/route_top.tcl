# Route test of the eqs abstract: every signal pin of VIEW_LEF routed out to the die edge of a small top (ROUTE_OUT)
source flow/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(ROUTE_OUT)
file mkdir $out_dir
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster eqs]
if {$master eq "NULL"} {
  puts "FAIL LEF: no macro eqs in $::env(VIEW_LEF)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Block pins and the edge of the L nearest to each
# Each edge is named by the way it faces, so port 0's pins on the notch's west side face east.
set l_edges [list \
  west  0 0 0 $die_height \
  north 0 $die_height $die_width $die_height \
  south 0 0 $west_width 0 \
  east  $west_width 0 $west_width $notch_height \
  south $west_width $notch_height $die_width $notch_height \
  east  $die_width $notch_height $die_width $die_height]
proc nearest_edge {x y} {
  set nearest {}
  foreach {edge x0 y0 x1 y1} $::l_edges {
    set distance [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $edge $distance]
    }
  }
  return [lindex $nearest 0]
}

set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[llength $shapes] != 1} {
    fail "LEF: pin $name has [llength $shapes] shapes, where the abstract gives each pin one"
    continue
  }
  set box [lindex $shapes 0]
  set x [expr {[um [$box xMin]] / 2 + [um [$box xMax]] / 2}]
  set y [expr {[um [$box yMin]] / 2 + [um [$box yMax]] / 2}]
  lappend pins [dict create name $name direction [$mterm getIoType] layer [[$box getTechLayer] getName] \
                  edge [nearest_edge $x $y] x $x y $y size [list [um [$box getDX]] [um [$box getDY]]]]
}
puts "route_top: [llength $pins] signal pins in $::env(VIEW_LEF)"

# Top netlist
# One port for each block pin, buses kept whole. VDD and VSS stay unconnected.
set ports {}
foreach pin $pins {
  set name [dict get $pin name]
  set bit {}
  regexp {^(.+)\[(\d+)\]$} $name -> name bit
  dict lappend ports $name [list [dict get $pin direction] $bit]
}
set verilog $out_dir/route_top.v
set channel [open $verilog w]
puts $channel "// Top of the eqs route test, written by tests/views/route_top.tcl from $::env(VIEW_LEF)"
puts $channel "module route_top ("
set declarations {}
dict for {name bits} $ports {
  set way [dict get {INPUT input OUTPUT output INOUT inout} [lindex $bits 0 0]]
  set range ""
  if {[lindex $bits 0 1] ne ""} {
    set indices [lsort -integer [lmap entry $bits {lindex $entry 1}]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend declarations "  $way wire $range$name"
}
puts $channel "[join $declarations ",\n"]\n);\n"
puts $channel "  eqs u_eqs ("
puts $channel [join [lmap name [dict keys $ports] {format "    .%s(%s)" $name $name}] ",\n"]
puts $channel "  );\n\nendmodule"
close $channel
read_verilog $verilog
link_design route_top

# Floorplan
# The block stands 34.56 um in from each die edge and the notch stays empty. The margin is a
# multiple of every track pitch and of the row height, so with ROUTE_EXACT=1, which places the
# block exactly there, each track of the block lines up with the top's. Otherwise place_macro
# moves the block by up to a track pitch so that its pins lie on the top's tracks.
set margin 34.560
set top_width [expr {$die_width + 2 * $margin}]
set top_height [expr {$die_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $top_width $top_height] -core_area [list 0 0 $top_width $top_height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set exact [expr {[info exists ::env(ROUTE_EXACT)] && $::env(ROUTE_EXACT)}]
set placement [list place_macro -macro_name u_eqs -location [list $margin $margin] {*}[expr {$exact ? "-exact" : ""}]]
if {[catch {tee -variable mpl_log $placement} message]} {
  regexp -line {\[ERROR [^]]*\] (.*)$} $mpl_log -> message
  puts "FAIL placement: $message"
  puts "route_top: FAIL (1)"
  exit 1
}
set block [ord::get_db_block]
set instance [$block findInst u_eqs]
lassign [lmap value [$instance getOrigin] {um $value}] origin_x origin_y
puts [format "route_top: eqs placed at (%.3f, %.3f) um in a top of %.3f x %.3f um" \
        $origin_x $origin_y $top_width $top_height]

# Pins on the top's tracks
set tech [ord::get_db_tech]
set off_track {}
foreach pin $pins {
  set layer [$tech findLayer [dict get $pin layer]]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set across [expr {round(($origin_y + [dict get $pin y]) * $dbu)}]
    set tracks [$grid getGridY]
  } else {
    set across [expr {round(($origin_x + [dict get $pin x]) * $dbu)}]
    set tracks [$grid getGridX]
  }
  if {[lsearch -exact -integer -sorted $tracks $across] < 0} {
    lappend off_track [dict get $pin name]
  }
}
puts "route_top: [expr {[llength $pins] - [llength $off_track]}] of [llength $pins] pins have a track through their centre"
if {[llength $off_track]} {
  puts "route_top: off their track: [join [lrange $off_track 0 9] ", "][expr {[llength $off_track] > 10 ? " ..." : ""}]"
}

# Top pins
# On the die edge that each block pin faces, straight out from it, on the block pin's layer
foreach pin $pins {
  set x [expr {$origin_x + [dict get $pin x]}]
  set y [expr {$origin_y + [dict get $pin y]}]
  switch [dict get $pin edge] {
    west  { set x 0 }
    east  { set x $top_width }
    south { set y 0 }
    north { set y $top_height }
  }
  place_pin -pin_name [dict get $pin name] -layer [dict get $pin layer] -location [list $x $y] \
    -pin_size [dict get $pin size] -force_to_die_boundary
}

# Global route
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set nets [$block getNets]
set start [clock seconds]
set global_route [list global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose]
if {[catch {tee -variable grt_log $global_route} message]} {
  fail "global route: $message"
} elseif {![regexp {Routed nets: (\d+)} $grt_log -> grt_nets] ||
          ![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $grt_log -> - - overflow]} {
  fail "global route: no routed-net count or congestion total in its report"
} else {
  puts "route_top: global route: $grt_nets of [llength $nets] nets, overflow $overflow"
  if {$grt_nets != [llength $nets] || $overflow > 0} {
    set congested {}
    if {[file exists $out_dir/congestion.rpt]} {
      set channel [open $out_dir/congestion.rpt]
      set congested [lsort -unique [regexp -all -inline -line {net:\S+} [read $channel]]]
      close $channel
    }
    fail "global route: $grt_nets nets routed of [llength $nets], overflow $overflow ([join $congested ", "])"
  }
}

# Pin access and detailed route
# This runs after a congested global route as well, since the router names the pin that it
# cannot reach. It stops at the first block pin without an access point (DRT-0073), so a run
# names one.
set drc_report $out_dir/route_drc.rpt
file delete -force $drc_report
set routed 0
if {[info exists grt_nets]} {
  set routed [expr {![catch {tee -variable drt_log [list detailed_route -output_drc $drc_report -verbose 1]} message]}]
  foreach {- kind pin} [regexp -all -inline {DRT-(0073|0074)\] No access point for (\S+)} $drt_log] {
    fail "pin access: no access point for [string trimright $pin .]"
  }
  if {!$routed && ![regexp {DRT-007[34]} $drt_log]} {
    fail "detailed route stopped: $message"
  }
}
set route_time [expr {[clock seconds] - $start}]

# Every net routed and every pin reached
# A pin is reached when a wire or via shape of its net meets the pin's shape on the pin's layer.
proc wire_meets {wire layer box} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set parts [expr {[$shape isVia] ? [$shape getViaBoxes] : [list $shape]}]
      foreach part $parts {
        if {[$part getTechLayer] eq $layer && [$part xMin] <= [$box xMax] && [$part xMax] >= [$box xMin] &&
            [$part yMin] <= [$box yMax] && [$part yMax] >= [$box yMin]} {
          return 1
        }
      }
    }
  }
  return 0
}

if {$routed} {
  set wired 0
  set reached 0
  foreach net $nets {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fail "route: net $name has no wire"
      continue
    }
    incr wired
    foreach iterm [$net getITerms] {
      set geometry [lindex [$iterm getGeometries] 0]
      if {[wire_meets $wire {*}$geometry]} {
        incr reached
      } else {
        fail "route: the wire of $name does not reach u_eqs/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        if {![wire_meets $wire [$box getTechLayer] $box]} {
          fail "route: the wire of $name does not reach the top pin [$bterm getName]"
        }
      }
    }
  }

  # Router's violations, from its count and its report
  set violations [detailed_route_num_drvs]
  if {![file exists $drc_report]} {
    fail "detailed route: no violation report $drc_report"
  } else {
    set channel [open $drc_report]
    set report [read $channel]
    close $channel
    set listed [regexp -all -line {^violation type:} $report]
    if {$listed != $violations} {
      fail "detailed route: $violations violations counted, $listed in $drc_report"
    }
    foreach {- type sources} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} $report] {
      puts "route_top: violation $type: $sources"
    }
  }
  puts "route_top: detailed route: $wired of [llength $nets] nets routed, $reached of [llength $pins] block pins\
        reached, $violations violations, $route_time s"
  if {$violations > 0} {
    fail "detailed route: $violations violations remain"
  }
  write_db $out_dir/route_top.odb
}

if {$failures} {
  puts "route_top: FAIL ($failures)"
  exit 1
}
puts "route_top: PASS"
