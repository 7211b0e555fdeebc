# Expected scan chains of a netlist, as plusargs for the scan shift bench
# usage: tclsh scripts/scan_chains.tcl NETLIST PLACE_LOG PLUSARGS

proc fail {message} {
    puts "SCAN FAIL $message"
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: scan_chains.tcl NETLIST PLACE_LOG PLUSARGS"
}
lassign $argv netlist log plusargs

foreach path [list $netlist $log] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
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

# Scan flops in the netlist, and any other flop or latch, which only the two
# reset synchronizers may hold
set flops 0
set others {}
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s} $line]} {
        incr flops
    } elseif {[regexp {^\s*(DFF|DHL|DLL)\w*_ASAP7_75t_[A-Z]+\s+(\S+)} $line -> kind name]} {
        lappend others $name
    }
}
close $file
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
puts "SCAN expected [join $expected { }], $flops scan flops and [llength $others] synchronizer flops in $netlist"
