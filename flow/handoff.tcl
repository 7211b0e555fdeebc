# Hand-off views of the block, one step to a session
source [file join [file dirname [info script]] setup.tcl]

set out $::env(HANDOFF_OUT)
set step $::env(HANDOFF_STEP)
file mkdir $out

# The parasitics step runs in OpenROAD, which reads the layout as DEF
if {$step eq "parasitics"} {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_def $::env(HANDOFF_DEF)
} else {
    read_db $::env(HANDOFF_DB)
}
set block [ord::get_db_block]
set top [$block getName]
set spef [file join $out $top.spef]

proc written {path} {
    if {![file exists $path] || [file size $path] == 0} {
        puts "HANDOFF FAIL: $path was not written"
        exit 1
    }
    puts "HANDOFF wrote $path, [file size $path] bytes"
}

# The reserved M7 bands, which the database holds as obstructions for the
# block's own router
proc reserved_bands {} {
    set bands {}
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7"} {
            lappend bands [list $obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $bands
}

proc routed_nets {} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    return $routed
}

# Constraints as sign-off reads them, against the tree's mean arrival once it
# is built. Before routing the wires are estimated from the placement.
proc read_mode {sdc} {
    global spef kit
    set ::clock_tree_built $::env(HANDOFF_TREE)
    if {$::env(HANDOFF_TIMING) ne ""} {
        source $::env(HANDOFF_TIMING)
    }
    set routed [routed_nets]
    if {$routed} {
        read_spef $spef
    }
    read_sdc $sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {!$routed} {
        source [file join $kit setRC.tcl]
        estimate_parasitics -placement
    }
    puts "HANDOFF $sdc read, clock tree $::clock_tree_built, [expr {$routed ? {extracted} : {estimated}}] parasitics"
}

# Worst hold slack from one interface's inputs. A pattern that matches no
# input, or a timed interface without a path, stops the step.
proc input_hold {corner interface patterns timed} {
    set ports {}
    foreach pattern $patterns {
        set matched [get_ports -quiet -filter "direction == input" $pattern]
        if {![llength $matched]} {
            puts "HANDOFF FAIL: $corner input hold $interface: no input port $pattern"
            exit 1
        }
        lappend ports {*}$matched
    }
    set worst {}
    foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            puts "HANDOFF FAIL: $corner input hold $interface: slack $slack"
            exit 1
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set start [lindex [$path points] 0]
            set arrival [sta::time_sta_ui [$start arrival]]
            set clock [get_name [$path source_clk]]
        }
    }
    if {$worst eq ""} {
        if {$timed} {
            puts "HANDOFF FAIL: $corner input hold $interface: no hold path from [llength $ports] ports"
            exit 1
        }
        puts "HANDOFF $corner input hold $interface not timed"
        return
    }
    # The model counts an input from the edge at the block's clock pin, and
    # in those terms the input's own arrival is the mean clock arrival.
    puts [format "HANDOFF %s input hold %s %.1f ps, arrival at least %.1f ps after the mean clock arrival, %.1f ps after the edge at %s" \
        $corner $interface $worst [expr {max(0.0, -$worst)}] [expr {$arrival - $worst}] $clock]
}

# Ports that a view lacks, adds or turns around, against the database's
proc port_faults {view ports found} {
    set wrong {}
    foreach name [lsort -unique [concat [dict keys $ports] [dict keys $found]]] {
        if {![dict exists $ports $name] || ![dict exists $found $name] ||
            [dict get $ports $name] ne [dict get $found $name]} {
            lappend wrong $name
        }
    }
    puts "HANDOFF $view: [dict size $found] signal pins, [llength $wrong] differ from the database"
    if {[llength $wrong]} {
        puts "FAULT $view differs on [join [lrange $wrong 0 9] {, }]"
        return 1
    }
    return 0
}

switch $step {
    layout {
        # The top level routes in the reserved bands, so the abstract must
        # leave them free. Its obstructions follow the block's own shapes,
        # grown to merge, once the bands' obstructions are taken out.
        set bands [reserved_bands]
        foreach band $bands {
            odb::dbObstruction_destroy [lindex $band 0]
        }
        puts "HANDOFF abstract without [llength $bands] reserved M7 bands"
        write_abstract_lef [file join $out $top.lef]
        written [file join $out $top.lef]

        # Netlists without and with the supply connections, which the
        # second one gives to the physical cells as well
        write_verilog [file join $out $top.v]
        written [file join $out $top.v]
        write_verilog -include_pwr_gnd [file join $out ${top}_pg.v]
        written [file join $out ${top}_pg.v]

        # Once the design is routed, an open or a short stops the extraction
        # here, and the parasitics step writes the view. A design without
        # signal wires is extracted for its pins alone.
        set routed [routed_nets]
        set rules [file join $kit rcx_patterns.rules]
        if {$routed} {
            puts "HANDOFF connections of $routed routed nets checked by extraction"
            extract_parasitics -ext_model_file $rules
        } else {
            puts "HANDOFF no signal net is routed, the parasitics hold the pins alone"
            extract_parasitics -ext_model_file $rules -allow_connection_faults
            write_spef $spef
            written $spef
        }
    }
    parasitics {
        # Extraction as sign-off makes it, with its cut resistances in ohms
        # (the kit's RC script, V9 as V8). The layout tool's own extraction
        # takes no cut resistance and read 85.4 pF of wire on 3.0's layout
        # where sign-off read 77.8 pF, 6.7 ps off the worst setup at SS.
        if {![routed_nets]} {
            puts "HANDOFF no signal net is routed, the layout step's parasitics stand"
            exit 0
        }
        foreach {cut ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
            [[ord::get_db_tech] findLayer $cut] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [file join $kit rcx_patterns.rules]
        write_spef $spef
        written $spef
    }
    sdc {
        set mode $::env(HANDOFF_MODE)
        read_mode [file join constraints ${top}_$mode.sdc]
        write_sdc [file join $out ${top}_$mode.sdc]
        written [file join $out ${top}_$mode.sdc]
    }
    model {
        # The model is written from the functional constraints without their
        # input drivers, because write_timing_model adds the driving cell's
        # delay to every arc from an input, and the top level's own drivers
        # would count twice.
        set corner $::env(HANDOFF_CORNER)
        set in [open [file join constraints ${top}_func.sdc]]
        set lines [split [read $in] "\n"]
        close $in
        set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
        set dropped [expr {[llength $lines] - [llength $kept]}]
        set sdc [file join $out ${top}_func_model.sdc]
        set model_sdc [open $sdc w]
        puts -nonewline $model_sdc [join $kept "\n"]
        close $model_sdc
        puts "HANDOFF $corner model from $sdc, $dropped set_driving_cell lines dropped"

        read_mode $sdc
        puts [format "HANDOFF %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
            [sta::worst_slack -max] [sta::worst_slack -min]]

        # Input hold by interface
        # Without the drivers an input edge is ideal, so the input paths are
        # shorter here than in sign-off and can miss hold. The shortfall is
        # what the top level must add after the mean clock arrival, which is
        # where the minimum input delay of 0 is counted from.
        foreach {interface patterns} {
            st0 st0_* st1 st1_* l2_fill l2_fill_* l2_req_ready l2_req_ready
            snp_req snp_req_* snp_rsp_ready snp_rsp_ready apb apb_*
            scan_in[6:0] {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
            scan_in[7] scan_in[7]
        } {
            input_hold $corner $interface $patterns 1
        }

        # The resets have no hold check by constraint, and functional mode
        # holds test_mode and scan_en constant. They are reported should a
        # path appear.
        foreach port {rst_n preset_n test_mode scan_en} {
            input_hold $corner $port $port 0
        }

        write_timing_model -library_name ${top}_$corner -cell_name $top [file join $out ${top}_$corner.lib]
        written [file join $out ${top}_$corner.lib]
    }
    check {
        if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
            source $::env(CHECK_CASE)
        }
        set faults 0

        # Ports of the database
        set ports {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND}} {
                dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
            }
        }

        # Abstract: the die's size and the same signal pins
        read_lef -library [file join $out $top.lef]
        set master [[ord::get_db] findMaster $top]
        set die [$block getDieArea]
        if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
            puts "FAULT abstract is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
            incr faults
        }
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
            }
        }
        incr faults [port_faults abstract $ports $pins]

        # Abstract: no M7 obstruction in a reserved band
        set bands [reserved_bands]
        set blocked 0
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M7"} continue
            foreach band $bands {
                lassign $band obstruction x1 y1 x2 y2
                if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                    incr blocked
                }
            }
        }
        puts "HANDOFF abstract: $blocked M7 obstructions in [llength $bands] reserved bands"
        if {$blocked || ![llength $bands]} {
            puts "FAULT abstract blocks the reserved M7 bands, or the database has none"
            incr faults
        }

        # Timing models: one cell each, with the same ports and directions.
        # The step runs without the cell libraries, and each model is its own corner's.
        define_corners slow typical fast
        foreach corner {slow typical fast} {
            read_liberty -corner $corner [file join $out ${top}_$corner.lib]
            set model {}
            foreach pin [get_lib_pins ${top}_$corner/$top/*] {
                dict set model [get_name $pin] [get_property $pin direction]
            }
            incr faults [port_faults "$corner model" $ports $model]
        }

        # Parasitics of this design
        set in [open $spef]
        set head [read $in 4096]
        close $in
        if {![regexp "\\*DESIGN \"$top\"" $head]} {
            puts "FAULT $spef is not of $top"
            incr faults
        }

        if {$faults} {
            puts "CHECK FAIL: $faults faults in the hand-off views"
            exit 1
        }
        puts "CHECK PASS: hand-off views"
    }
    default {
        puts "HANDOFF FAIL: unknown step $step"
        exit 1
    }
}
