# Netlist copy with one register bypassed on its chain
# usage: tclsh tests/cases/scan_flop_bypass.tcl NETLIST COPY
# Flop 200 of chain 3 keeps its scan input, but flop 201 now takes the same
# net, so chain 3 runs one register short and that register is on no chain.

source [file join [file dirname [info script]] .. .. scripts netlist_edit.tcl]
lassign $argv source copy
netlist::read $source

# The next flop on a chain, through the hold buffers that repair may have put
# on the scan path
proc next_flop {net} {
    set nets [list $net]
    for {set level 0} {$level < 8 && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            foreach load [netlist::loads $net] {
                lassign $load inst pin
                set master [netlist::master $inst]
                if {$pin eq "SI" && [string match SDF* $master]} {
                    return $inst
                }
                if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
                    lappend next [netlist::net $inst Y]
                }
            }
        }
        set nets $next
    }
    return ""
}

# The flop at a position of a chain, counted from 1 at scan_in
proc chain_flop {chain position} {
    set net "scan_in\[$chain\]"
    for {set step 1} {$step <= $position} {incr step} {
        set flop [next_flop $net]
        if {$flop eq ""} {
            error "scan_flop_bypass: chain $chain ends before flop $position"
        }
        set net [netlist::net $flop QN]
    }
    return $flop
}

set bypassed [chain_flop 3 200]
set next [chain_flop 3 201]
netlist::connect $next SI [netlist::net $bypassed SI]
netlist::write $copy
puts "scan_flop_bypass: $bypassed (chain 3, flop 200) bypassed, $next takes its scan input"
