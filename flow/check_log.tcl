# A layout log must hold no warning from the timer, such as a constraint that matches nothing
lassign $argv log
set in [open $log]
set warnings 0
while {[gets $in line] >= 0} {
    # The kit's fast RVT view of XOR2 and XNOR2 has arc groups that its slow
    # view lacks, so the timer passes them by at the fast corner alone.
    if {[regexp {\[WARNING STA-1122\] asap7sc7p5t_SIMPLE_RVT_FF_nldm_\d+/X(N)?OR2x[12]_ASAP7_75t_R A to Y:} $line]} {
        continue
    }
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
