# Netlist copy in which the flop behind apb_pslverr loses its reset
# usage: tclsh tests/cases/reset_lost.tcl NETLIST COPY
# Its D input moves to a new undriven wire, so the flop never leaves X and
# apb_pslverr stays unknown after the APB reset.

source [file join [file dirname [info script]] .. .. scripts netlist_edit.tcl]
lassign $argv source copy
netlist::read $source

# Back from the port through the output buffer and inverters to the flop
set net apb_pslverr
set flop ""
for {set level 0} {$level < 8 && $flop eq ""} {incr level} {
    set driver [netlist::driver $net]
    if {$driver eq ""} {
        error "reset_lost: nothing drives $net"
    }
    set inst [lindex $driver 0]
    set master [netlist::master $inst]
    if {[string match SDF* $master]} {
        set flop $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [netlist::net $inst A]
    } else {
        error "reset_lost: $net is driven by $master"
    }
}
if {$flop eq ""} {
    error "reset_lost: no flop behind apb_pslverr"
}

netlist::add_wire reset_lost_d
netlist::connect $flop D reset_lost_d
netlist::write $copy
puts "reset_lost: D of $flop left undriven"
