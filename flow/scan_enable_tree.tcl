# Buffer tree for scan_en
# scan_en reaches every scan flop's SE (over 21,000 pins). The resizer takes hours over a net
# of that size, so we cluster the pins on a grid, give each cluster a buffer at its centre, and
# drive those from one buffer per region. The tree is never timed against a clock (scan_en is
# constant in both modes), only held to the slew and capacitance limits. The placement stage
# builds it on the seed and again on the placed cells, and the tree stage once more on the
# final places, so an earlier tree comes out first, with any buffer that repair put in it.
proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
}

proc drive_cluster {block name master iterms} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [centre_of $iterms] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm Y] connect $net
  return [$inst findITerm A]
}

set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDefUnits]
set scan_net [$scan_block findNet scan_en]

proc tree_below {net} {
  set buffers {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      lassign [tree_below [$output getNet]] below_buffers below_pins
      lappend buffers $inst {*}$below_buffers
      lappend pins {*}$below_pins
    } else {
      lappend pins $iterm
    }
  }
  list $buffers $pins
}

lassign [tree_below $scan_net] old_buffers scan_pins
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $scan_pins {
  if {[$iterm getNet] ne $scan_net} {
    $iterm disconnect
    $iterm connect $scan_net
  }
}
if {[llength $old_buffers] > 0} {
  puts "scan_en tree: [llength $old_buffers] buffers of the earlier tree removed"
}
set leaf_pitch [expr {round(8.0 * $scan_dbu)}]
set branch_pitch [expr {round(48.0 * $scan_dbu)}]

array unset leaf_cluster
foreach iterm [$scan_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend leaf_cluster([expr {$x / $leaf_pitch}],[expr {$y / $leaf_pitch}]) $iterm
}
array unset branch_cluster
set leaf_count 0
foreach key [lsort [array names leaf_cluster]] {
  set input [drive_cluster $scan_block scan_en_leaf_$leaf_count BUFx4_ASAP7_75t_R $leaf_cluster($key)]
  lassign [$input getAvgXY] found x y
  lappend branch_cluster([expr {$x / $branch_pitch}],[expr {$y / $branch_pitch}]) $input
  incr leaf_count
}
set branch_inputs {}
set branch_count 0
foreach key [lsort [array names branch_cluster]] {
  lappend branch_inputs [drive_cluster $scan_block scan_en_branch_$branch_count BUFx12f_ASAP7_75t_R $branch_cluster($key)]
  incr branch_count
}
drive_cluster $scan_block scan_en_root BUFx16f_ASAP7_75t_R $branch_inputs
[[$scan_block findInst scan_en_root] findITerm A] connect $scan_net
puts "scan_en tree: $leaf_count leaf and $branch_count branch buffers"
