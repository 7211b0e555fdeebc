# Every register of the 1.0 netlist must keep its name in the netlist of the
# patched RTL, or the ECO would pair its flops with the wrong fields.
# usage: tclsh eco/check_names.tcl OLD_NETLIST NEW_NETLIST

proc fail {message} {
    puts "NAMES FAIL $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: check_names.tcl OLD_NETLIST NEW_NETLIST"
}

# Flops and latches of a netlist, by instance name
proc registers {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set names [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(SDF|DFF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_[A-Z]+\s+(\S+)} $line -> kind name]} {
            dict set names [string trimleft $name \\] 1
        }
    }
    close $file
    if {[dict size $names] == 0} {
        fail "no registers in $path"
    }
    return $names
}

lassign $argv old_path new_path
set old [registers $old_path]
set new [registers $new_path]

set missing {}
foreach name [dict keys $old] {
    if {![dict exists $new $name]} {
        lappend missing $name
    }
}
set added {}
foreach name [dict keys $new] {
    if {![dict exists $old $name]} {
        lappend added $name
    }
}

puts "NAMES [dict size $old] registers in $old_path, [dict size $new] in $new_path"
foreach name [lsort $added] {
    puts "NAMES added $name"
}
foreach name [lrange [lsort $missing] 0 19] {
    puts "NAMES missing $name"
}
if {[llength $missing]} {
    fail "[llength $missing] registers of $old_path are missing from $new_path"
}
puts "NAMES PASS every register keeps its name, [llength $added] added"
