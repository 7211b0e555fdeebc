# A layout log must hold no warning from the timer, such as a constraint that matches nothing
lassign $argv log
set in [open $log]
set warnings 0
while {[gets $in line] >= 0} {
    if {[regexp {\[WARNING STA-\d+\]} $line]} {
        puts stderr "$log: $line"
        incr warnings
    }
}
close $in
if {$warnings} {
    puts stderr "$log: $warnings timer warnings"
    exit 1
}
