# Scan chains by location, after the first global placement
# Chains 0 to 6 take the clk registers in seven west-to-east stripes of equal
# count, chain 7 the pclk registers. Each chain snakes north on the west half
# of its stripe and back south on the east half, so that it starts and ends
# near the south edge, where the scan pins are.

set block [ord::get_db_block]
set core_chains 7

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    for {set level 0} {$level < 32} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {0.5 * ([$box xMin] + [$box xMax])}] [expr {0.5 * ([$box yMin] + [$box yMax])}]
}

# Order registers in rows of about 1.35 um, alternating west and east, from
# south to north, or from north to south when descending.
proc snake {insts descending} {
    set band 1350
    set rows {}
    foreach inst $insts {
        lassign [center $inst] x y
        dict lappend rows [expr {int($y / $band)}] [list $x $inst]
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$descending} {
        set keys [lreverse $keys]
    }
    set order {}
    set east 0
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $rows $key]]
        if {$east} {
            set row [lreverse $row]
        }
        foreach item $row {
            lappend order [lindex $item 1]
        }
        set east [expr {!$east}]
    }
    return $order
}

# Spare flops stay off the chains. Each must have its clock on a tie cell,
# which keeps a live register from hiding among them.
source [file join [file dirname [info script]] place_checks.tcl]
set spares [read_spare_table [file join $build spares.csv]]
set spare_faults [spare_table_faults $spares]
if {[llength $spare_faults]} {
    error "scan_stitch: [join $spare_faults {; }]"
}
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Registers by clock
set registers [dict create clk {} pclk {}]
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[dict exists $spares [$inst getName]]} {
        if {![tied_low [$inst findITerm CLK]]} {
            error "scan_stitch: the clock of spare [$inst getName] is not tied low"
        }
        incr spare_flops
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $registers $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root'"
    }
    dict lappend registers $root $inst
}

# Chains
set chains {}
set core [lsort -real -index 0 [lmap inst [dict get $registers clk] {list [lindex [center $inst] 0] $inst}]]
set count [llength $core]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set stripe [lrange $core $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set west [lmap item [lrange $stripe 0 [expr {$middle - 1}]] {lindex $item 1}]
    set east [lmap item [lrange $stripe $middle end] {lindex $item 1}]
    lappend chains [concat [snake $west 0] [snake $east 1]]
}
set apb [lmap inst [dict get $registers pclk] {list [lindex [center $inst] 0] $inst}]
set apb [lsort -real -index 0 $apb]
set middle [expr {[llength $apb] / 2}]
lappend chains [concat [snake [lmap item [lrange $apb 0 [expr {$middle - 1}]] {lindex $item 1}] 0] \
    [snake [lmap item [lrange $apb $middle end] {lindex $item 1}] 1]]

# A chain must not end on a synchronizer, whose first stage would then drive
# a scan output: the nearest other register moves to the end.
proc is_synchronizer {inst} {
    expr {[lsearch -regexp [split [$inst getName] .] {sync}] >= 0}
}

set stitched {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    set index $last
    while {$index >= 0 && [is_synchronizer [lindex $chain $index]]} {
        incr index -1
    }
    if {$index < 0} {
        error "scan_stitch: a chain holds synchronizers alone"
    }
    if {$index != $last} {
        set keep [lindex $chain $index]
        set chain [concat [lreplace $chain $index $index] [list $keep]]
    }
    lappend stitched $chain
}

# The net of a port, made if the netlist left the port bare
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL and driven by port buffers from
# the tie. The buffer nearest the tie takes the chain instead.
proc scan_out_input {name} {
    set net [port_net $name]
    set input ""
    for {set level 0} {$level < 8} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        set net [$input getNet]
    }
    if {$input eq ""} {
        error "scan_stitch: $name is not driven through a buffer"
    }
    return $input
}

set number 0
foreach chain $stitched {
    set previous [port_net "scan_in\[$number\]"]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    set input [scan_out_input "scan_out\[$number\]"]
    $input disconnect
    $input connect $previous
    puts "SCAN chain $number: [llength $chain] registers on [expr {$number < $core_chains ? "clk" : "pclk"}]"
    incr number
}

# Tie cells that drove the scan outputs alone now drive nothing.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

# A case that damages the chains, for the check below
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# Every scan flop but the spares on one chain, walked from scan_in to scan_out
set on_chain [dict create]
set walked {}
for {set number 0} {$number < [llength $stitched]} {incr number} {
    set net [port_net "scan_in\[$number\]"]
    set last_net [[scan_out_input "scan_out\[$number\]"] getNet]
    set length 0
    while 1 {
        if {$net eq "NULL"} {
            error "scan_stitch: chain $number is open after $length registers"
        }
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] == 0 && [$net getName] eq [$last_net getName]} break
        if {[llength $next] != 1} {
            error "scan_stitch: chain $number has [llength $next] scan inputs on net [$net getName] after $length registers"
        }
        set inst [lindex $next 0]
        set name [$inst getName]
        if {[dict exists $spares $name]} {
            error "scan_stitch: spare $name lies on chain $number"
        }
        if {[dict exists $on_chain $name]} {
            error "scan_stitch: $name lies on chain $number and chain [dict get $on_chain $name]"
        }
        dict set on_chain $name $number
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend walked $length
}
set loose {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $spares [$inst getName]] &&
        ![dict exists $on_chain [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose]} {
    error "scan_stitch: [llength $loose] scan flops lie on no chain: [join [lrange $loose 0 9] {, }]"
}
foreach length $walked chain $stitched {
    if {$length != [llength $chain]} {
        error "scan_stitch: a chain holds $length registers from scan_in to scan_out, not [llength $chain]"
    }
}
puts "SCAN [dict size $on_chain] registers on [llength $stitched] chains, $spare_flops spare flops on none"
