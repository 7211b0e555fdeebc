# Libraries, threads and wire models for every layout stage
set_thread_count $::env(THREADS)

# From the clock tree on, every stage times the slow corner and the fast
# one. The macros have a typical view alone, which both corners take.
if {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""} {
    define_corners slow fast
    foreach lib $::env(FLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FLOW_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
}

set kit $::env(KIT_DIR)
set build $::env(FLOW_OUT)

# Signals stay on M2 to M7, and M8 and M9 carry power alone.
set signal_layers M2-M7
set clock_layers M4-M7

proc load_constraints {} {
    global kit
    read_sdc $::env(FLOW_SDC)
    source [file join $kit setRC.tcl]

    # DFFHQx4 has no scan twin, and the weakest drives crowd the pins.
    set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
}

# Every macro fixed, inside the core, on the manufacturing grid, in R0 or MY,
# and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "MACRO $name is not fixed"
            incr faults
        }
        if {[$inst getOrient] ni {R0 MY}} {
            puts "MACRO $name is turned [$inst getOrient]"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "MACRO $name leaves the core"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "MACRO $name is off the manufacturing grid"
            incr faults
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "MACRO $name overlaps [$other getName]"
                incr faults
            }
        }
        lappend macros $inst
    }
    puts "MACRO [llength $macros] macros, $faults faults"
    return $faults
}

# Worst slack and total negative slack at one corner, in ps
proc corner_slack {corner min_max} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $corner} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
            return [list $worst $total]
        }
    }
    error "corner_slack: no corner $corner"
}

proc report_corners {stage} {
    foreach corner {slow fast} {
        lassign [corner_slack $corner max] setup_wns setup_tns
        lassign [corner_slack $corner min] hold_wns hold_tns
        puts [format "%s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }
}

# Extracted parasitics for timing and power. The timer sees the extraction
# only once it is written and read back as SPEF, and fails here if the SPEF
# leaves more than 1% of the nets without parasitics.
proc extract_for_timing {spef} {
    global kit
    extract_parasitics -ext_model_file [file join $kit rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
    # An output pin left open, as on every spare gate, has no wire and is
    # listed too, so only drivers of a net count.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        error "no parasitic annotation report: $annotation"
    }
    set block [ord::get_db_block]
    set unannotated 0
    set open 0
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)/(\S+)$} $line -> inst_name pin_name]} continue
        set inst [$block findInst [string map {\\ ""} $inst_name]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            incr open
        } else {
            incr unannotated
        }
    }
    puts "EXTRACT $unannotated drivers without parasitics, $open open outputs left out"
    if {$unannotated > 0.01 * [llength [$block getNets]]} {
        error "the extracted parasitics miss on many nets: $annotation"
    }
}

# Constraints and parasitics of a saved stage: a routed database has its
# clock tree and extracted wires, an earlier one estimated wires. Returns
# whether the database is routed.
proc stage_parasitics {spef} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set ::clock_tree_built $routed
    load_constraints
    if {$routed} {
        set_propagated_clock [all_clocks]
        extract_for_timing $spef
        file delete $spef
    } else {
        estimate_parasitics -placement
    }
    return $routed
}
