# Cells and area by unit and by threshold voltage of a flat netlist
lassign $argv netlist report
set lefs [lrange $argv 2 end]

# Cell sizes from the LEF views
foreach lef $lefs {
    set in [open $lef]
    while {[gets $in line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> cell]} continue
        if {[info exists cell] && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            set area($cell) [expr {$width * $height}]
            unset cell
        }
    }
    close $in
}

# Instances: a line with a cell, an instance name and an open parenthesis
set keywords {module input output inout wire assign endmodule}
set in [open $netlist]
set total 0
set cells [dict create]
set areas [dict create]
set vts [dict create]
set scan_area 0.0
while {[gets $in line] >= 0} {
    if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+?)\s*\(} $line -> cell name]} continue
    if {$cell in $keywords} continue
    if {![info exists area($cell)]} {
        puts stderr "netlist_report: no LEF size for $cell"
        exit 1
    }
    set unit top
    regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit
    set vt macro
    regexp {_ASAP7_75t_([A-Z]+)$} $cell -> vt
    set scan_cell $cell
    regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_\w+)$} $cell -> edge size suffix
    if {[info exists edge]} {
        set scan_cell SDF${edge}x$size$suffix
        unset edge
    }
    set scan_area [expr {$scan_area + $area($scan_cell)}]
    dict incr cells $unit
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area($cell) : $area($cell)}]
    dict incr vts $vt
    incr total
}
close $in
if {$total == 0} {
    puts stderr "netlist_report: no instances in $netlist"
    exit 1
}

set out [open $report w]
puts $out [format "%-24s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $cells]] {
    puts $out [format "%-24s %8d %10.1f" $unit [dict get $cells $unit] [dict get $areas $unit]]
}
set total_area [tcl::mathop::+ {*}[dict values $areas]]
puts $out [format "%-24s %8d %10.1f" total $total $total_area]
puts $out [format "%-24s %8s %10.1f" "total with scan flops" "" $scan_area]
puts $out ""

# Vt mix of the standard cells; SLVT may be at most a quarter of them.
set standard [expr {$total - ([dict exists $vts macro] ? [dict get $vts macro] : 0)}]
foreach vt {R L SL} {
    set count [expr {[dict exists $vts $vt] ? [dict get $vts $vt] : 0}]
    puts $out [format "%-24s %8d %9.1f%%" ${vt}VT $count [expr {100.0 * $count / $standard}]]
}
close $out

set slvt [expr {[dict exists $vts SL] ? [dict get $vts SL] : 0}]
if {$slvt > 0.25 * $standard} {
    puts stderr "netlist_report: SLVT holds $slvt of $standard cells, over a quarter"
    exit 1
}
