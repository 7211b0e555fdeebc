# Expected scan chains of a netlist, as plusargs for the scan shift bench
# usage: tclsh scripts/scan_chains.tcl NETLIST PLACE_LOG PLUSARGS SPARE_TABLE

proc fail {message} {
    puts "SCAN FAIL $message"
    exit 1
}

if {[llength $argv] != 4} {
    fail "usage: scan_chains.tcl NETLIST PLACE_LOG PLUSARGS SPARE_TABLE"
}
lassign $argv netlist log plusargs spare_table

foreach path [list $netlist $log $spare_table] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# Spare cells of the placement, whose flops are on no chain
source [file join [file dirname [info script]] .. flow place_checks.tcl]
if {[catch {read_spare_table $spare_table} spares]} {
    fail $spares
}

# Chain lengths from the stitching run
set lengths [dict create]
set file [open $log]
while {[gets $file line] >= 0} {
    if {[regexp {^SCAN chain ([0-9]+): ([0-9]+) registers on (clk|pclk)$} $line -> chain length clock]} {
        if {[dict exists $lengths $chain]} {
            fail "chain $chain appears twice in $log"
        }
        dict set lengths $chain $length
    }
}
close $file

# Scan flops in the netlist but the spares, and any other flop or latch,
# which only the two reset synchronizers may hold
set flops 0
set spare_flops 0
set others {}
set found [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {![regexp {^\s*(\w+_ASAP7_75t_[A-Z]+|fakeregfile_\w+)\s+(\S+)\s*\(} $line -> master name]} continue
    if {[dict exists $spares $name]} {
        dict set found $name 1
        if {$master ne [dict get $spares $name master]} {
            fail "spare $name is $master in $netlist, [dict get $spares $name master] in $spare_table"
        }
        if {[string match SDF* $master]} {
            incr spare_flops
        }
    } elseif {[string match spare_* $name]} {
        fail "$name ($master) of $netlist is missing from $spare_table"
    } elseif {[regexp {^SDF[HL]x[0-9]+_} $master]} {
        incr flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend others $name
    }
}
close $file
dict for {name row} $spares {
    if {![dict exists $found $name]} {
        fail "spare $name of $spare_table is not in $netlist"
    }
}
if {$flops == 0} {
    fail "no scan flops in $netlist"
}
foreach name $others {
    if {![regexp {^\\u_(core|apb)_reset\.stage[12]\M} $name]} {
        fail "$name is neither a scan flop nor a reset synchronizer stage"
    }
}

set words [list +scan_flops=$flops]
set expected {}
for {set chain 0} {$chain < 8} {incr chain} {
    if {![dict exists $lengths $chain]} {
        fail "no length for chain $chain in $log"
    }
    lappend expected [dict get $lengths $chain]
    lappend words +chain_length$chain=[dict get $lengths $chain]
}
if {[dict size $lengths] != 8} {
    fail "$log lists [dict size $lengths] chains, not 8"
}

set file [open $plusargs w]
puts $file [join $words \n]
close $file
puts "SCAN expected [join $expected { }], $flops scan flops, $spare_flops spare flops and [llength $others] synchronizer flops in $netlist"
