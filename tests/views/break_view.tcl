# Bad views for the read-back test's self-test (VIEW_IN to VIEW_OUT)
source flow/settings.tcl
set channel [open $::env(VIEW_IN)]
set lines [split [read $channel] "\n"]
close $channel

# A pin left out (DROP_PIN), of a LEF or a Liberty model
if {[info exists ::env(DROP_PIN)]} {
  set pin $::env(DROP_PIN)
  set trimmed [lmap line $lines {string trim $line}]
  set first [lsearch -exact $trimmed "PIN $pin"]
  if {$first >= 0} {
    set last [lsearch -exact -start $first $trimmed "END $pin"]
  } else {
    # Liberty: the pin group up to its closing brace
    set first [lsearch -exact $trimmed "pin(\"$pin\") \{"]
    set last -1
    set depth 0
    for {set index $first} {$first >= 0 && $index < [llength $lines]} {incr index} {
      incr depth [expr {[regexp -all {\{} [lindex $lines $index]] - [regexp -all {\}} [lindex $lines $index]]}]
      if {$depth == 0} {
        set last $index
        break
      }
    }
  }
  if {$first < 0 || $last < 0} {
    error "break_view: no pin $pin in $::env(VIEW_IN)"
  }
  set lines [lreplace $lines $first $last]
}

# An M3 obstruction in the middle of the notch (OBSTRUCT_NOTCH)
if {[info exists ::env(OBSTRUCT_NOTCH)]} {
  set x [expr {($west_width + $die_width) / 2}]
  set y [expr {$notch_height / 2}]
  set obs [lsearch -exact $lines "  OBS"]
  if {$obs < 0} {
    error "break_view: no OBS section in $::env(VIEW_IN)"
  }
  set lines [linsert $lines [expr {$obs + 1}] "    LAYER M3 ;" \
               [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$x - 5}] [expr {$y - 5}] [expr {$x + 5}] [expr {$y + 5}]]]
}

set channel [open $::env(VIEW_OUT) w]
puts -nonewline $channel [join $lines "\n"]
close $channel
