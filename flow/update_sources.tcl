# Supply feed points from the floorplan into the sign-off configuration
lassign $argv snippet config

set in [open $snippet]
set sources [string trim [read $in]]
close $in

set in [open $config]
set lines [split [read $in] \n]
close $in

# The [power] table of the configuration holds the feed points alone.
set start [lsearch -exact $lines {[power]}]
if {$start < 0} {
    set lines [concat $lines [list "" {[power]}]]
    set start [expr {[llength $lines] - 1}]
}
set end [expr {$start + 1}]
while {$end < [llength $lines] && [regexp {^(sources\.|#)} [lindex $lines $end]]} {
    incr end
}
set lines [concat [lrange $lines 0 $start] [split $sources \n] [lrange $lines $end end]]

set out [open $config w]
puts -nonewline $out [join $lines \n]
close $out
