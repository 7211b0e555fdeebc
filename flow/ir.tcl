# Static IR drop of the placed or routed design at power-virus power
source [file join [file dirname [info script]] setup.tcl]

set db [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : [file join $build 2_place.odb]}]
set out $::env(IR_OUT)
file mkdir $out
read_db $db

# The switching power of the cells depends on the net capacitance.
set routed [stage_parasitics [file join $out parasitics.spef]]
puts "IR database $db, [expr {$routed ? {extracted} : {estimated}}] parasitics"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc read_text {path {size -1}} {
    set in [open $path]
    set text [expr {$size < 0 ? [read $in] : [read $in $size]}]
    close $in
    return $text
}

# M8 and M9 resistance
# The platform's RC script gives M8 and M9 no resistance, which stops the grid
# solver. They take the minimum-width values of the kit's extraction rules.
set rules [split [read_text [file join $kit rcx_patterns.rules]] \n]
proc rules_resistance {metal} {
    set start [lsearch -exact $::rules "Metal $metal RESOVER 0"]
    if {$start < 0} {
        error "ir: the extraction rules have no resistance table for metal $metal"
    }
    set values [lindex $::rules [expr {$start + 2}]]
    if {[llength $values] != 4 || ![string is double -strict [lindex $values 3]]} {
        error "ir: unreadable resistance of metal $metal: $values"
    }
    return [lindex $values 3]
}

proc set_top_resistance {} {
    set_layer_rc -layer M8 -resistance [rules_resistance 8]
    set_layer_rc -layer M9 -resistance [rules_resistance 9]
}
set_top_resistance
puts [format "IR M8 %.4g, M9 %.4g kohm/um from the extraction rules" [rules_resistance 8] [rules_resistance 9]]

# Workload activity
# The window is the sustained part of the workload run, as the run prints it.
set log [read_text $::env(IR_ACTIVITY_LOG)]
if {![regexp -line {^BENCH PASS$} $log]} {
    error "ir: the workload run in $::env(IR_ACTIVITY_LOG) did not pass"
}
if {![regexp -line {^FIGURE window_start_ns ([0-9.]+)$} $log -> window_start] ||
    ![regexp -line {^FIGURE window_end_ns ([0-9.]+)$} $log -> window_end]} {
    error "ir: no activity window in $::env(IR_ACTIVITY_LOG)"
}
if {![regexp {\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\s+\$end} [read_text $::env(IR_ACTIVITY) 4000] -> count unit]} {
    error "ir: no time scale in $::env(IR_ACTIVITY)"
}
set step_ns [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
read_vcd -scope $::env(IR_SCOPE) -nets -begin_time [expr {round($window_start / $step_ns)}] \
    -end_time [expr {round($window_end / $step_ns)}] $::env(IR_ACTIVITY)
report_activity_annotation > [file join $out activity_annotation.txt]
set annotation [read_text [file join $out activity_annotation.txt]]
if {![regexp -line {^vcd\s+([0-9]+)$} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+([0-9]+)$} $annotation -> unannotated]} {
    error "ir: unreadable activity annotation: $annotation"
}
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "IR activity window %.1f to %.1f ns, %d pins, %.1f%% of them from the run" \
    $window_start $window_end [expr {$annotated + $unannotated}] $share]
if {$share < 95.0} {
    error "ir: the run gives the activity of only [format %.1f $share]% of the pins"
}

# Macro power
# Every macro instance draws the figure of the sign-off limits, whatever the
# simulated access rate, in place of what the Liberty view gives.
set limits [read_text $::env(IR_LIMITS)]
set macro_total 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![regexp -line "^macro_mw\\.$master = (\[0-9.\]+)" $limits -> macro_mw]} {
        error "ir: no macro power for $master in $::env(IR_LIMITS)"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw * 1e-3}]
    set macro_total [expr {$macro_total + $macro_mw}]
}

# Cell power
# The macro group also holds the power of the nets that the macros drive,
# which their own figure covers.
report_power -digits 4 > [file join $out power.rpt]
puts [read_text [file join $out power.rpt]]
set power_groups [sta::design_power [sta::cmd_scene]]
set cell_total [expr {([lindex $power_groups 3] - [lindex $power_groups 19]) * 1e3}]

# Supply
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
if {![regexp -line {^ir_drop_pct = ([0-9.]+)} $limits -> limit_pct]} {
    error "ir: no ir_drop_pct in $::env(IR_LIMITS)"
}

# Feed points
# The nominal map is the one in the sign-off configuration. A registration
# places the bump array elsewhere on the block, in the block's own
# coordinates: bumps at (x + 50 i, y + 50 j), VDD where i + j + swap is even.
# Its feed points lie as the floorplan's do, on every M9 strap of the bump's
# net under its 16 um pad, 4 um apart. A pad that overhangs the die edge feeds
# the straps under its part over the die, and nothing else.
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set m9 [$tech findLayer M9]

set m9_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                dict lappend m9_straps $net_name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }
}

proc registration_points {phase_x phase_y swap} {
    global die_width die_height m9_straps
    set pad_half 8.0
    set step 4.0
    set points [dict create VDD {} VSS {}]
    set first_i [expr {int(floor((-$pad_half - $phase_x) / 50.0))}]
    set first_j [expr {int(floor((-$pad_half - $phase_y) / 50.0))}]
    for {set i $first_i} {$phase_x + 50 * $i - $pad_half < $die_width} {incr i} {
        for {set j $first_j} {$phase_y + 50 * $j - $pad_half < $die_height} {incr j} {
            set bump_x [expr {$phase_x + 50.0 * $i}]
            set bump_y [expr {$phase_y + 50.0 * $j}]
            if {$bump_x + $pad_half <= 0 || $bump_y + $pad_half <= 0} continue
            set net_name [expr {($i + $j + $swap) % 2 == 0 ? "VDD" : "VSS"}]
            foreach box [dict get $m9_straps $net_name] {
                lassign $box x1 y1 x2 y2
                set x [expr {0.5 * ($x1 + $x2)}]
                if {$x < $bump_x - $pad_half || $x > $bump_x + $pad_half} continue
                for {set y [expr {$bump_y - $pad_half}]} {$y <= $bump_y + $pad_half} {set y [expr {$y + $step}]} {
                    if {$y < $y1 || $y > $y2} continue
                    dict lappend points $net_name [list $x $y]
                }
            }
        }
    }
    return $points
}

proc nominal_points {} {
    set config [read_text $::env(IR_SOURCES)]
    set points [dict create VDD {} VSS {}]
    foreach net_name {VDD VSS} {
        if {![regexp -line "^sources\\.$net_name = (.*)\$" $config -> list]} {
            error "ir: no feed points for $net_name in $::env(IR_SOURCES)"
        }
        foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
            dict lappend points $net_name [list $x $y]
        }
    }
    return $points
}

# Every feed point must lie on an M9 strap of its net.
proc write_sources {points tag} {
    global out supply m9_straps
    dict for {net_name list} $points {
        if {[llength $list] == 0} {
            error "ir: $net_name has no feed point$tag"
        }
        set file [open [file join $out $net_name$tag.vsrc] w]
        foreach point $list {
            lassign $point x y
            set on_strap 0
            foreach box [dict get $m9_straps $net_name] {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    set on_strap 1
                    break
                }
            }
            if {!$on_strap} {
                error "ir: the $net_name feed point ($x, $y) lies on no M9 strap of its net"
            }
            puts $file "$x, $y, 0.1, [expr {$net_name eq "VDD" ? $supply : 0.0}]"
        }
        close $file
    }
}

set points [nominal_points]
write_sources $points ""
puts "IR feed points of $::env(IR_SOURCES): [llength [dict get $points VDD]] VDD, [llength [dict get $points VSS]] VSS"

# Solve
# The worst pin of a rail is the lowest VDD or the highest VSS voltage in the
# solver's pin file, over all instances and over standard cells alone. The
# drops at the pins named in watch are returned too.
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [$inst getName]
    }
}

proc solve {net_name tag {watch {}} {sources ""}} {
    global out
    set voltages [file join $out $net_name$tag.voltage.csv]
    analyze_power_grid -net $net_name -vsrc [file join $out $net_name$sources.vsrc] -voltage_file $voltages \
        -enable_em -em_outfile [file join $out $net_name$tag.current.csv]
    set result [dict create worst {-1.0} cell {-1.0}]
    set in [open $voltages]
    gets $in header
    while {[gets $in line] >= 0} {
        lassign [split $line ,] inst - - x y voltage
        set drop [expr {1e3 * ($net_name eq "VDD" ? $::supply - $voltage : $voltage)}]
        set pin [list $drop $inst $x $y]
        if {$drop > [lindex [dict get $result worst] 0]} {
            dict set result worst $pin
        }
        if {$inst ni $::macro_names && $drop > [lindex [dict get $result cell] 0]} {
            dict set result cell $pin
        }
        if {[list $inst $x $y] in $watch} {
            dict set result [list $inst $x $y] $drop
        }
    }
    close $in
    foreach key [concat worst cell $watch] {
        if {![dict exists $result $key] || [lindex [dict get $result $key] 0] < 0} {
            error "ir: no voltage for $net_name at $key in $voltages"
        }
    }
    return $result
}

proc describe {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return $name
    }
    return "$name ([[$inst getMaster] getName])"
}

set summary [open [file join $out ir_summary.txt] w]
proc summarize {line} {
    puts "IR $line"
    puts $::summary $line
}

summarize [format "power: cells %.1f mW, macros %.1f mW, total %.1f mW; limit %.1f mV (%.2f %%)" \
    $cell_total $macro_total [expr {$cell_total + $macro_total}] [expr {$limit_pct * 10 * $supply}] $limit_pct]
foreach net_name {VDD VSS} {
    set result [solve $net_name ""]
    foreach {key label} {worst "worst" cell "worst under cells"} {
        lassign [dict get $result $key] drop inst x y
        summarize [format "%s %s %.2f mV (%.2f %%) at (%.1f, %.1f) %s" $net_name $label $drop \
            [expr {100 * $drop / ($supply * 1e3)}] $x $y [describe $inst]]
        set pins($net_name,$key) [list $inst $x $y]
        set drops($net_name,$key) $drop
    }
}

# Layer split
# From the top down, each group of layers is made nearly ideal in turn and
# stays so, and the rail is solved again. The drop that goes away at a pin
# with a group is that group's share, so a pin's shares add up to its drop.
set groups {
    {M9 and M8} {M8 M9} {}
    {V8 to V5 and M7} {M7} {V5 V6 V7 V8}
    {M6 and M5} {M5 M6} {}
    {V4 to V2, M4 and M3} {M3 M4} {V2 V3 V4}
    {M2, M1 and V1} {M1 M2} {V1}
}
if {![info exists ::env(IR_SPLIT)] || $::env(IR_SPLIT)} {
    foreach net_name {VDD VSS} {
        set watch [list $pins($net_name,worst) $pins($net_name,cell)]
        set previous [list $drops($net_name,worst) $drops($net_name,cell)]
        summarize [format "%s split %-22s %9s %9s" $net_name "" "worst" "cells"]
        foreach {label layers vias} $groups {
            foreach layer $layers {
                set_layer_rc -layer $layer -resistance 1e-9
            }
            foreach via $vias {
                set_layer_rc -via $via -resistance 1e-9
            }
            set result [solve $net_name .ideal $watch]
            set now [list [dict get $result [lindex $watch 0]] [dict get $result [lindex $watch 1]]]
            summarize [format "%s split %-22s %6.2f mV %6.2f mV" $net_name $label \
                [expr {[lindex $previous 0] - [lindex $now 0]}] [expr {[lindex $previous 1] - [lindex $now 1]}]]
            set previous $now
        }
        summarize [format "%s split %-22s %6.2f mV %6.2f mV" $net_name "left, all ideal" {*}$previous]
        source [file join $kit setRC.tcl]
        set_top_resistance
    }
    file delete {*}[glob -nocomplain [file join $out *.ideal.*]]
}

# Registrations
# A tile array can put the block at any phase of the bump array, and a
# mirrored copy sees the array mirrored. The phases run in steps of 12.5 um,
# over 100 um in x, where the rails swap every 50 um, and 50 um in y, where a
# step of 50 um equals one of 50 um in x. The three mirrored copies are taken
# at the phase that the unmirrored block has.
set limit_mv [expr {$limit_pct * 10 * $supply}]
set registrations {}
if {[info exists ::env(IR_REGISTRATIONS)] && $::env(IR_REGISTRATIONS)} {
    for {set step_x 0} {$step_x < 8} {incr step_x} {
        for {set step_y 0} {$step_y < 4} {incr step_y} {
            lappend registrations [list R0 [expr {12.5 * $step_x}] [expr {12.5 * $step_y}] 0]
        }
    }
    set mirror_x [expr {fmod($die_width - 25.0, 100.0)}]
    set mirror_y [expr {fmod($die_height - 25.0, 100.0)}]
    lappend registrations [list MY $mirror_x 25.0 0]
    lappend registrations [list MX 25.0 [expr {$mirror_y - 50.0}] 1]
    lappend registrations [list R180 $mirror_x [expr {$mirror_y - 50.0}] 1]
}
set registration_worst {0.0 none}
foreach registration $registrations {
    lassign $registration orient phase_x phase_y swap
    set name [format "%s x %.3f y %.3f%s" $orient $phase_x $phase_y [expr {$swap ? " swapped" : ""}]]
    set points [registration_points $phase_x $phase_y $swap]
    write_sources $points .registration
    set line [format "registration %-30s" $name]
    foreach net_name {VDD VSS} {
        set result [solve $net_name .registration {} .registration]
        lassign [dict get $result worst] drop inst x y
        append line [format "  %s %2d points %6.2f mV (%.2f %%) at (%.1f, %.1f) %s" $net_name \
            [llength [dict get $points $net_name]] $drop [expr {100 * $drop / ($supply * 1e3)}] $x $y $inst]
        if {$drop > [lindex $registration_worst 0]} {
            set registration_worst [list $drop "$net_name at $name" $points]
        }
    }
    summarize $line
}
file delete {*}[glob -nocomplain [file join $out *.registration.*]]
if {[llength $registrations]} {
    lassign $registration_worst drop where points
    summarize [format "registrations: worst %.2f mV (%.2f %%), %s, over %d registrations" $drop \
        [expr {100 * $drop / ($supply * 1e3)}] $where [llength $registrations]]

    # The worst registration's feed points, in the form of the sign-off
    # configuration's [power] sources, so that sign-off can solve it too
    set file [open [file join $out worst_registration.toml] w]
    puts $file "# Feed points of the worst registration, $where, written by flow/ir.tcl"
    dict for {net_name list} $points {
        puts $file "sources.$net_name = \[[join [lmap point $list {format {["M9", %.3f, %.3f]} {*}$point}] {, }]\]"
    }
    close $file
}
close $summary

# Verdict
# On the nominal bump map each rail's worst drop must lie within the limit,
# and so must the worst over the registrations where they were run.
set over {}
foreach net_name {VDD VSS} {
    if {$drops($net_name,worst) > $limit_mv} {
        lappend over $net_name
    }
}
if {[llength $registrations] && [lindex $registration_worst 0] > $limit_mv} {
    lappend over "the registration [lindex $registration_worst 1]"
}
if {[llength $over]} {
    puts "CHECK FAIL: IR drop over [format %.1f $limit_mv] mV on [join $over {, }]"
    exit 1
} else {
    puts "CHECK PASS: IR drop within [format %.1f $limit_mv] mV on both rails[expr {[llength $registrations] ? " at every registration" : ""}]"
}
