# Chains with one register left off, for the check that ends stitching: the
# next register takes its scan input, and its own is left open.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set si_net [[$inst findITerm SI] getNet]
    set qn_net [[$inst findITerm QN] getNet]
    if {$si_net eq "NULL" || $qn_net eq "NULL"} continue
    set next ""
    foreach iterm [$qn_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set next $iterm
        }
    }
    if {$next eq ""} continue
    $next disconnect
    $next connect $si_net
    [$inst findITerm SI] disconnect
    puts "stitch_off_chain: [$inst getName] left off its chain"
    break
}
