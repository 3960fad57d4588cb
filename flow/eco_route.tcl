# Routed-database ECO with new cells: what the flavour swaps (flow/eco.tcl) cannot mend
# - hold misses on paths that are RVT already: a delay cell on the capturing pin;
# - slew over the Liberty limits on the extracted wires: repair_design;
# The new and resized cells are legalized with every other cell locked and a free site on
# either side, the wires of each net that they touch are destroyed, and those nets get new
# guides: global_route -start_incremental and -end_incremental around the edits. Then the
# whole die is routed again from its guides (every wire destroyed), since a detailed route on
# the database that keeps the other wires stopped on untouched pins without access (design
# review C8; the tries that mend such a pin are kept below, unused).
set stage_input 5_3_eco.odb
set stage_corners {SS FF}
set ::clock_tree_built 1
set ::flow_scan_free 1
set stage_sdc ""
source flow/open.tcl
source flow/parasitics.tcl

set block [ord::get_db_block]
annotate_parasitics_of $stage_input $flow_dir/5_3_eco.spef
read_sdc constraints/func.sdc

set report_file $flow_dir/eco_route.txt
set report [open $report_file w]
proc note {text} {
  puts "eco_route: $text"
  puts $::report $text
  flush $::report
}

# Hold is mended to this margin, on paths with this much setup slack to spare (ps).
set hold_target 5.0
set setup_spare 30.0
# Delay cells, from the least delay to the most; the RVT ones are the slowest.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

note [format "before: setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set slew_before [sta::max_slew_violation_count]
note "before: $slew_before pins over their slew limit"

# Each instance's master and placement before the edits, so that the legalizer moves only
# what is new or resized, and the nets of those cells are the ones routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Fill goes back with the masters that it had
set fill_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $fill_cells [$master getName]] < 0} {
    lappend fill_cells [$master getName]
  }
}
set fill_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_before
  }
}
remove_fillers
global_route -start_incremental

# 1. Ports without a buffer: the legalize stage buffers every port, so this only counts
source flow/port_buffers.tcl
note "ports without a buffer: [llength [unbuffered_ports]]"

# 2. Slew on the extracted wires. The delay cells stay out of it: rel-3's repair took
# HB1xp67 for three of its eleven buffers, and one of them then drove 26.6 fF of routed wire
# at 0.61 ns of slew, on the worst setup path at sign-off (-25.9 ps) and over the electrical
# check's capacitance and slew limits.
set delay_masters [get_lib_cells */HB*]
set_dont_use $delay_masters
repair_design
unset_dont_use $delay_masters
set slew_after_design [sta::max_slew_violation_count]
note "repair_design: $slew_after_design pins over their slew limit"

# 2a. The nets that repair_design has just made have no extracted wires, so the timer, and
# step 2b below, see them without wire. In rel-7 it put two long-wire repeaters (wire26237,
# wire26239) on a net of 171 loads and left them 101 and 70 loads over 14 by 22 um. Routed on
# M2 and M3, their far loads read up to 0.42 ns of slew at FF against 0.32: every pin that
# sign-off's slew check failed. Each net that this stage's repair made, with more than
# $split_loads loads, has its loads split by location into groups of at most that many, each
# on a buffer of its own at its centre. The groups halve the loads along the longer side of
# their box until each is small enough.
set split_loads 24
set slew_buffer BUFx8_ASAP7_75t_L
proc location_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [location_groups [lrange $sorted $half end] $limit]]
}
set repair_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend repair_nets [[$iterm getNet] getName]
    }
  }
}
set split_cells 0
foreach net_name $repair_nets {
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  if {[llength $loads] <= $split_loads} {
    note "repair_design's net $net_name: [llength $loads] loads, kept"
    continue
  }
  set items {}
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend items [list [get_full_name $pin] $x $y]
  }
  set groups [location_groups $items $split_loads]
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set x [ord::dbu_to_microns [expr {round($sum_x / [llength $group])}]]
    set y [ord::dbu_to_microns [expr {round($sum_y / [llength $group])}]]
    insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins [lmap item $group {lindex $item 0}]] \
      -location [list $x $y] -buffer_name eco_split_ -net_name eco_split_net_
    incr split_cells
  }
  note "repair_design's net $net_name: [llength $loads] loads split into [llength $groups] groups\
        of at most $split_loads, each on a new buffer"
}
note "split: $split_cells buffers"

# 2b. The slew that repair_design does not see. The resizer judges on its own estimates (here
# none, EST-0027, so wire load models), not on the extracted wires that the timer reads: in
# rel-4 it found 3 violations where the timer counted 53 pins over 320 ps at SS, most of them
# loads of two nets of 61 and 69 pins whose routed wires gave 384 ps against 259 ps on
# global-route wires. On each net, the loads over their limit get a buffer of their own at
# their centre.
# The loads are taken from 15% under the limit (272 of 320 ps, the platform's Liberty limit at
# every corner): this stage then routes the whole die again, and the loads over the limit move
# from net to net. rel-4's final database had 31 pins at SS up to 14 ps over on three nets that
# had passed before its reroute, while its two nets over before it passed after.
set slew_limit 320.0
set slew_margin 0.15
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    } elseif {[string match "*VIOLATED*" $line]} {
      error "eco_route: unparsed slew line: $line"
    }
  }
  return $names
}
set by_net {}
set_max_transition [expr {(1.0 - $slew_margin) * $slew_limit}] [current_design]
set slew_names [slew_violators]
set_max_transition $slew_limit [current_design]
note "slew: [llength $slew_names] pins over [expr {(1.0 - $slew_margin) * $slew_limit}] ps"
foreach name $slew_names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    note "slew at $name: not a cell's input, left"
    continue
  }
  dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $name
}
set slew_cells 0
dict for {net_name names} $by_net {
  set sum_x 0.0
  set sum_y 0.0
  foreach name $names {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [ord::dbu_to_microns [expr {round($sum_x / [llength $names])}]]
  set y [ord::dbu_to_microns [expr {round($sum_y / [llength $names])}]]
  insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins $names] -location [list $x $y] \
    -buffer_name eco_slew_ -net_name eco_slew_net_
  incr slew_cells
  note [format "slew: %s, %d loads over the limit on a new buffer at (%.2f, %.2f)" $net_name \
          [llength $names] $x $y]
}
note "slew: $slew_cells buffers"

# 3. Hold: for each endpoint under the target with setup to spare, a delay cell on the pin,
# grown from the smallest until the endpoint meets the target or setup would fall under
# the spare. The timer times the new net without wires until it is routed and extracted.
# The endpoints are collected by name first: an edit invalidates the path objects.
set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $hold_target] {
  lappend hold_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set hold_cells 0
foreach {pin_name slack} $hold_ends {
  if {[llength [get_ports -quiet $pin_name]] > 0} {
    note [format "hold %.2f ps at port %s: left" $slack $pin_name]
    continue
  }
  set pin [get_pins $pin_name]
  if {[get_property $pin slack_max] < $setup_spare} {
    note [format "hold %.2f ps at %s: left, setup %.2f ps" $slack $pin_name [get_property $pin slack_max]]
    continue
  }
  # At the pin: the legalizer takes the cell to the nearest free site, outside an SRAM's halo
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_ -net_name eco_hold_net_
  # The tool numbers the names that it is given: the new cell is the pin's driver.
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set name [get_full_name [get_cells -of_objects $driver]]
  set chosen [lindex $delay_cells 0]
  foreach next [lrange $delay_cells 1 end] {
    if {[get_property $pin slack_min] >= $hold_target} break
    replace_cell [get_cells $name] [lindex [get_lib_cells */$next] 0]
    if {[get_property $pin slack_max] < $setup_spare} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$chosen] 0]
      break
    }
    set chosen $next
  }
  note [format "hold %.2f ps at %s: %s, now hold %.2f ps, setup %.2f ps" $slack $pin_name $chosen \
          [get_property $pin slack_min] [get_property $pin slack_max]]
  incr hold_cells
}
note [format "edits: %d hold cells; setup %.2f ps, hold %.2f ps before routing" \
        $hold_cells [sta::worst_slack -max] [sta::worst_slack -min]]

# The new and resized cells
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend moved $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend moved $inst
  }
}
note "[llength $moved] cells new or resized"

# Legalize the given cells alone, every other cell locked where it stands, each given cell
# with this many free sites on either side, so that no new cell abuts a neighbour's pins. A
# precaution: the DRT-1231 of rel-2 and rel-3 (design review C8) stood on a flop with no new
# or resized cell within 3 um, and came from the router's start on a routed database (below).
proc legalize_alone {cells padding} {
  set status {}
  foreach inst [$::block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $cells {
    dpl::set_padding_inst $inst $padding $padding
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $cells {
    dict set status [$inst getName] PLACED
  }
  foreach inst [$::block getInsts] {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}

# The wires of every net of the given cells are destroyed, so that those nets are routed
# again (power and ground excepted)
proc destroy_wires {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# Fill, counted against what the routed database had: a row left without fill breaks its
# n-well at every gap (rel-3 lost all fill in a second round, whose filler_placement ran on
# the legalizer's stale grid and placed none)
proc place_fill {} {
  filler_placement $::fill_cells
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr count
    }
  }
  note "$count fill cells (the routed database had $::fill_before)"
  if {$count < $::fill_before / 2} {
    close $::report
    error "eco_route: $count fill cells placed, against $::fill_before before"
  }
}

# The router routes every net that has guides, and the database keeps the main route's
# guides for every net: with them, rel-3's ECO route rerouted the whole die (40,961
# violations after its first iteration, 58 minutes), away from the wires on which the edits
# were judged. Only the nets without wires keep their guides, so that the others keep theirs.
# Each cleared net's guides are kept here, so that a net whose wires a later try destroys
# gets them back.
set saved_guides {}
proc clear_routed_guides {} {
  set cleared 0
  set routed 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      incr cleared
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                          [$box xMax] [$box yMax] [$guide isCongested]]
      }
      if {[llength $guides] > 0} {
        dict set ::saved_guides [$net getName] $guides
      }
      $net clearGuides
    } else {
      incr routed
    }
  }
  note "guides cleared on $cleared routed nets; $routed nets without wires to route"
}

# A net without wires and guides gets back the guides that clear_routed_guides kept
proc restore_guides {net} {
  if {[$net getWire] ne "NULL" || [llength [$net getGuides]] > 0 ||
      ![dict exists $::saved_guides [$net getName]]} {
    return 0
  }
  foreach guide [dict get $::saved_guides [$net getName]] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
  return 1
}

legalize_alone $moved 1
note "[destroy_wires $moved] nets routed again"

place_fill
check_placement -verbose
global_connect
global_route -end_incremental

# The pin that a stopped detailed route names: the first word of its message that reads as
# instance/terminal, or as an instance, of this block, as {instance terminal}; terminal is ""
# where the word names no terminal of the instance, and the list is empty where no word fits.
proc named_pin {message} {
  foreach word [regexp -all -inline {\S+} $message] {
    set word [string trimright [string trimleft $word "('\""] ".,:;)'\""]
    set slash [string last "/" $word]
    set names [list [list $word ""]]
    if {$slash > 0} {
      set names [linsert $names 0 [list [string range $word 0 [expr {$slash - 1}]] \
                                     [string range $word [expr {$slash + 1}] end]]]
    }
    foreach pair $names {
      lassign $pair name term
      # The database keeps a bracket that is no bus index escaped
      set plain [string map {\\ ""} $name]
      foreach spelling [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
        set inst [$::block findInst $spelling]
        if {$inst ne "NULL"} {
          if {$term ne "" && [$inst findITerm $term] eq "NULL"} {
            set term ""
          }
          return [list $inst $term]
        }
      }
    }
  }
  return {}
}

# Detailed route. On a database that keeps its wires, the router's first iteration takes each
# routed net's pins from the wires that touch them inside each worker's box, and stops with
# DRT-1231 where all access points of such a pin lie outside that box, on nets that no edit
# touched (rel-2, rel-3: the SE pin of one flop, design review C8). A router that stops has
# already taken every wire out of the database, so each try runs in a process of its own
# (flow/eco_route_detail.tcl) on the database written here, and this one keeps the wires.
# Where a try stops on an error that names a pin, the wires of that pin's net (of every net
# of the cell where no terminal is named) are destroyed and the net gets back the guides that
# it had before they were cleared; the new or resized cells within 3 um of the cell are
# legalized again with three free sites on either side and their nets routed again too.
# Then the route runs again; at most $tries tries, each written to the report, and then the
# whole die (below). The tries stay unused (0): in rel-3b and rel-3c they stopped on the same
# two untouched pins each time (the stops repeat), about half an hour before the whole die
# was routed, and the route of the whole die went through in rel-3.
set tries 0
set routed 0
for {set try 1} {$try <= $tries} {incr try} {
  clear_routed_guides
  write_db $flow_dir/5_4_eco_place.odb
  set try_log $flow_dir/5_4_eco_route_try$try.log
  set ::env(ECO_ROUTE_TRY) $try
  if {![catch {exec openroad -exit -no_init flow/eco_route_detail.tcl >& $try_log}]} {
    note "detailed route: complete at try $try"
    set routed 1
    break
  }
  set message "no error line in $try_log"
  set log [open $try_log]
  foreach line [split [read $log] "\n"] {
    if {[string match {*\[ERROR*} $line]} {
      set message $line
    }
  }
  close $log
  note "detailed route, try $try, stopped: $message"
  set named [named_pin $message]
  if {[llength $named] == 0 || $try == $tries} {
    break
  }
  lassign $named stuck term
  if {$term ne ""} {
    set stuck_iterms [list [$stuck findITerm $term]]
  } else {
    set stuck_iterms {}
    foreach iterm [$stuck getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend stuck_iterms $iterm
      }
    }
  }
  lassign [list [[$stuck getBBox] xMin] [[$stuck getBBox] yMin] [[$stuck getBBox] xMax] \
             [[$stuck getBBox] yMax]] x0 y0 x1 y1
  set reach [ord::microns_to_dbu 3.0]
  set near {}
  foreach inst $moved {
    set box [$inst getBBox]
    if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach &&
        [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
      lappend near $inst
    }
  }
  # Fill comes out only where cells move, and the legalizer runs before it goes back
  if {[llength $near] > 0} {
    remove_fillers
  }
  global_route -start_incremental
  if {[llength $near] > 0} {
    legalize_alone $near 3
  }
  set stuck_nets {}
  foreach iterm $stuck_iterms {
    set net [$iterm getNet]
    lappend stuck_nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  note "[$stuck getName] [expr {$term eq "" ? "(every terminal)" : $term}]:\
        [llength $stuck_nets] nets and [llength $near] new or resized cells within 3 um\
        ([destroy_wires $near] nets) routed again"
  if {[llength $near] > 0} {
    place_fill
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental
  # The incremental global route gives guides only to the nets of cells that moved or
  # changed; rel-3b's second try found none on the mended pin's net.
  set restored 0
  foreach net $stuck_nets {
    incr restored [restore_guides $net]
  }
  foreach inst $near {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        incr restored [restore_guides [$iterm getNet]]
      }
    }
  }
  note "guides given back to $restored nets"
}

# Where the tries do not go through, the whole die is routed again from the main route's
# guides, as rel-3's second try did (33 minutes to 0 violations): every signal and clock wire
# is destroyed and every net gets its guides back.
if {!$routed} {
  set restored 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr restored [restore_guides $net]
  }
  set guided 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] > 0} {
      incr guided
    } else {
      incr unguided
      if {$unguided <= 5} {
        note "whole die: no guides for [$net getName]"
      }
    }
  }
  # A net left without guides stays unrouted, which sign-off's routing check shows as an open
  note "whole die: every wire destroyed, guides given back to $restored nets; $guided nets with guides, $unguided without"
  write_db $flow_dir/5_4_eco_place.odb
  set try_log $flow_dir/5_4_eco_route_full.log
  set ::env(ECO_ROUTE_TRY) full
  if {[catch {exec openroad -exit -no_init flow/eco_route_detail.tcl >& $try_log}]} {
    close $report
    error "eco_route: the route of the whole die stopped too (see $try_log)"
  }
  note "detailed route: complete on the whole die"
}
close $report
