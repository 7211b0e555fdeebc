# Pins by edge: store lanes west, L2 ports east, snoop, APB, clocks, resets and test south

proc ports_matching {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $args"
    }
    return $names
}

# The regions are kept in the database for later pin placements.
proc constrain_pins {} {
    global die_width die_height margin stream_y halo

    # The core clock enters at the middle of the south edge.
    place_pin -pin_name clk -layer M5 -location [list [expr {0.5 * $die_width}] 0.1] -force_to_die_boundary

    # West: lane 0 above lane 1, both below the stream-table macros
    set west_top [expr {$stream_y - $halo}]
    set west_middle [expr {0.5 * ($margin + $west_top)}]
    set_io_pin_constraint -pin_names [ports_matching st0_*] -region left:$west_middle-$west_top
    set_io_pin_constraint -pin_names [ports_matching st1_*] -region left:$margin-$west_middle

    # East
    set_io_pin_constraint -pin_names [ports_matching l2_*] -region right:$margin-[expr {$die_height - $margin}]

    # South, west to east: APB, test, reset, clock, snoop
    set apb_end [expr {0.30 * $die_width}]
    set test_end [expr {0.5 * $die_width - 6.0}]
    set reset_end [expr {0.5 * $die_width - 1.0}]
    set snoop_start [expr {0.5 * $die_width + 1.0}]
    set snoop_end [expr {0.85 * $die_width}]
    set_io_pin_constraint -pin_names [ports_matching apb_* pclk preset_n] -region bottom:$margin-$apb_end
    set_io_pin_constraint -pin_names [ports_matching test_mode scan_*] -region bottom:$apb_end-$test_end
    set_io_pin_constraint -pin_names [ports_matching rst_n] -region bottom:$test_end-$reset_end
    set_io_pin_constraint -pin_names [ports_matching snp_*] -region bottom:$snoop_start-$snoop_end
}

proc place_block_pins {} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
}
