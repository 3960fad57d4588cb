# Bad abstract for the route test's self-test: MOVE_PIN's shapes moved by MOVE_BY (dx dy, um), VIEW_IN to VIEW_OUT
set channel [open $::env(VIEW_IN)]
set lines [split [read $channel] "\n"]
close $channel

set pin $::env(MOVE_PIN)
lassign $::env(MOVE_BY) dx dy
set trimmed [lmap line $lines {string trim $line}]
set first [lsearch -exact $trimmed "PIN $pin"]
set last [lsearch -exact -start [expr {max($first, 0)}] $trimmed "END $pin"]
if {$first < 0 || $last < 0} {
  error "move_pin: no pin $pin in $::env(VIEW_IN)"
}

set moved 0
for {set index $first} {$index < $last} {incr index} {
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} [lindex $lines $index] -> indent x0 y0 x1 y1]} {
    lset lines $index [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent \
                         [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
    incr moved
  }
}
if {$moved == 0} {
  error "move_pin: pin $pin has no RECT in $::env(VIEW_IN)"
}

set channel [open $::env(VIEW_OUT) w]
puts -nonewline $channel [join $lines "\n"]
close $channel
