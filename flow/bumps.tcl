# Supply feed points under the bump array
# Bumps sit at (25 + 50 i, 25 + 50 j) um from the die's lower-left corner,
# VDD where i + j is even and VSS where it is odd. Each lands on a 16 um pad
# over the M9 straps, so every M9 strap of the bump's net under the pad is fed
# at points 4 um apart along it. Only bumps inside the die count.

set m9 [$tech findLayer M9]
set pad_half 8.0
set step 4.0
set sources [dict create VDD {} VSS {}]
set bumps 0

for {set i 0} {25 + 50 * $i < $die_width} {incr i} {
    for {set j 0} {25 + 50 * $j < $die_height} {incr j} {
        set bump_x [expr {25.0 + 50 * $i}]
        set bump_y [expr {25.0 + 50 * $j}]
        set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        set net [$block findNet $net_name]
        set fed 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $m9} continue
                set x1 [um [$box xMin]]
                set x2 [um [$box xMax]]
                set y1 [um [$box yMin]]
                set y2 [um [$box yMax]]
                set x [expr {0.5 * ($x1 + $x2)}]
                if {$x < $bump_x - $pad_half || $x > $bump_x + $pad_half} continue
                for {set y [expr {$bump_y - $pad_half}]} {$y <= $bump_y + $pad_half} {set y [expr {$y + $step}]} {
                    if {$y < $y1 || $y > $y2} continue
                    dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $x $y]
                    incr fed
                }
            }
        }
        if {$fed == 0} {
            error "bumps: the $net_name bump at $bump_x $bump_y reaches no M9 strap"
        }
        incr bumps
    }
}

set out [open [file join $build power_sources.toml] w]
puts $out [format "# Feed points of %d bumps on a die of %.3f x %.3f um, written by flow/bumps.tcl" $bumps $die_width $die_height]
dict for {net points} $sources {
    puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
puts "BUMPS $bumps bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
