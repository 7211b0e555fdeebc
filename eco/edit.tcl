# Release 1.1 ECO on the 1.0 final database: seq_only at the detectors and the registers
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]

set added {}
set touched [dict create]
set neighbours [dict create]

# Fillers leave room for the new cells, and come back in the hold stage.
remove_fillers
global_route -start_incremental

proc fail {message} {
    puts "ECO FAIL $message"
    exit 1
}

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[inst_of $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "$inst_name/$pin is not connected"
    }
    return [$iterm getNet]
}

# Every flop has QN alone, so a register's net carries its inverted value.
proc qn {register} {
    return [pin_net $register QN]
}

# The net behind an input port's buffer
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        fail "port $port has [llength $loads] loads, not its buffer alone"
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        fail "port $port is not buffered"
    }
    return [[$buffer findITerm Y] getNet]
}

proc touch {net} {
    dict set ::touched [$net getName] 1
}

# One new cell: gate NAME MASTER {PIN NET ...}, where the output's NET is a
# name for a new net (NAME_out when it is NAME) and every input's NET is a net
# of the database.
proc gate {name master connections} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        fail "no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    set output ""
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$master has no pin $pin"
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {$net eq $name} {
                set net ${name}_out
            }
            set net [odb::dbNet_create $::block $net]
            set output $net
        }
        $iterm connect $net
        touch $net
    }
    lappend ::added $inst
    return $output
}

# A load that only carries scan data: a scan input, or a buffer whose loads
# all are
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} {
            return 0
        }
    }
    return 1
}

# Every functional load of FROM moves to TO, except the pins of the cells that
# form TO.
proc move_loads {from to} {
    set moved 0
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal] || [scan_only $iterm]} continue
        if {[lsearch -exact $::added [$iterm getInst]] >= 0} continue
        $iterm disconnect
        $iterm connect $to
        incr moved
    }
    if {$moved == 0} {
        fail "[$from getName] has no functional load to move"
    }
    touch $from
    puts "ECO [$from getName]: $moved loads moved to [$to getName]"
}

# Registers of the patched RTL
# Each takes the clock and scan enable nets of a neighbour of its own clock
# gate or free-running leaf, so that a gate stays its load enable.
proc register {name neighbour d_net} {
    set master [[[inst_of $neighbour] getMaster] getName]
    set qn_name "eco_[regsub -all {[^A-Za-z0-9]+} $name _]_qn"
    # Bit selects in a register's name are escaped in the database, as the
    # netlist reader stores those of the other registers.
    set output [gate [string map {[ \\[ ] \\]} $name] $master [list CLK [pin_net $neighbour CLK] \
        SE [pin_net $neighbour SE] D $d_net QN $qn_name]]
    dict set ::neighbours [lindex $::added end] [inst_of $neighbour]
    puts "ECO register $name beside $neighbour on [[pin_net $neighbour CLK] getName]"
    return $output
}

# Register-file side
# held_seq_only takes pwdata[1] at a CTRL write and 0 in the APB reset, and
# cfg[31] loads it behind the update toggle and takes 0 in the core reset.
set apb_reset [pin_net u_apb_reset.u_bypass Y]
set core_reset [pin_net u_core_reset.u_bypass Y]

set held_d [gate eco_held_d AND2x2_ASAP7_75t_R [list A [port_net {apb_pwdata[1]}] B $apb_reset Y eco_held_d]]
set held_n [register {u_apb.held_seq_only$_SDFF_PP0_} {u_apb.held_enable$_SDFF_PP1_} $held_d]

set core_reset_n [gate eco_core_reset_n INVx1_ASAP7_75t_R [list A $core_reset Y eco_core_reset_n]]
set cfg_d [gate eco_cfg_d NOR2x1_ASAP7_75t_R [list A $held_n B $core_reset_n Y eco_cfg_d]]
set seq_n [register {u_apb.cfg[31]$_SDFF_PP0_} {u_apb.cfg[30]$_SDFF_PP1_} $cfg_d]

# CTRL read-back: bit 1 of the response register takes held_seq_only when a
# CTRL access responds. The 1.0 read word has 0 there for CTRL.
set address_low [gate eco_address_low OR4x1_ASAP7_75t_R [list A [port_net {apb_paddr[0]}] \
    B [port_net {apb_paddr[1]}] C [port_net {apb_paddr[3]}] D [port_net {apb_paddr[4]}] Y eco_address_low]]
set address_mid [gate eco_address_mid OR4x1_ASAP7_75t_R [list A [port_net {apb_paddr[5]}] \
    B [port_net {apb_paddr[6]}] C [port_net {apb_paddr[7]}] D [port_net {apb_paddr[8]}] Y eco_address_mid]]
set address_high [gate eco_address_high OR3x1_ASAP7_75t_R [list A [port_net {apb_paddr[9]}] \
    B [port_net {apb_paddr[10]}] C [port_net {apb_paddr[11]}] Y eco_address_high]]
set other_zero [gate eco_other_zero NOR3x1_ASAP7_75t_R [list A $address_low B $address_mid \
    C $address_high Y eco_other_zero]]
set penable_n [gate eco_penable_n INVx1_ASAP7_75t_R [list A [port_net apb_penable] Y eco_penable_n]]
set respond_phase [gate eco_respond_phase OR2x2_ASAP7_75t_R [list A $penable_n B [qn {u_apb.ready_q$_SDFF_PP0_}] \
    Y eco_respond_phase]]
set held [gate eco_held INVx1_ASAP7_75t_R [list A $held_n Y eco_held]]
set read_ctrl [gate eco_read_ctrl AND5x1_ASAP7_75t_R [list A [port_net {apb_paddr[2]}] B [port_net apb_psel] \
    C $respond_phase D $held E $apb_reset Y eco_read_ctrl]]
set prdata [inst_of {u_apb.prdata_q[1]$_SDFFE_PP0P_}]
set prdata_d [pin_net [$prdata getName] D]
set read_bit [gate eco_read_bit AO21x1_ASAP7_75t_R [list A1 $read_ctrl A2 $other_zero B $prdata_d Y eco_read_bit]]
[$prdata findITerm D] disconnect
[$prdata findITerm D] connect $read_bit
touch $prdata_d

# Detectors
# Each half registers at the lookup whether its store, and the second store
# of a merged pair, restarts its stream under seq_only: any step but one
# line. The first detector's stride input then reads one line, and its delta
# input and the second detector's read far (bit 4 set). The second detector
# meets a stride of one line then.
proc bit {register index} {
    return [qn "u_train.$register\[$index\]\$_DFF_P_"]
}

proc delta_bit {register index} {
    return [pin_net "u_train.$register\[$index\]\$_DFF_P_" D]
}

# The entry's stride bit at the first detector: the one cell that selects
# between the write register and the update register
proc entry_stride {half index} {
    set update [bit update_stride [expr {$half * 4 + $index}]]
    set written [bit write_word [expr {$half * 48 + 33 + $index}]]
    set found {}
    foreach iterm [$update getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [lsearch -exact $::added $inst] >= 0} continue
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] eq $written} {
                lappend found $inst
            }
        }
    }
    if {[llength [lsort -unique $found]] != 1} {
        fail "stride bit $index of half $half is selected by [llength $found] cells"
    }
    set inst [lindex $found 0]
    if {[[$inst getMaster] getName] ni {OAI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_SL}} {
        fail "stride bit $index of half $half is selected by [[$inst getMaster] getName]"
    }
    puts "ECO stride bit $index of half $half from [$inst getName]"
    return [[$inst findITerm Y] getNet]
}

# A restart: seq_only, and not one line away (any high bit, or bit 0 clear).
# Bits 4 and 5 of the delta come last, so they meet the final gate alone.
set seq [gate eco_seq INVx1_ASAP7_75t_R [list A $seq_n Y eco_seq]]

proc restart {prefix register base} {
    set even [gate ${prefix}_even INVx1_ASAP7_75t_R [list A [delta_bit $register $base] Y ${prefix}_even]]
    set low [gate ${prefix}_low OR4x1_ASAP7_75t_R [list A $even B [delta_bit $register [expr {$base + 1}]] \
        C [delta_bit $register [expr {$base + 2}]] D [delta_bit $register [expr {$base + 3}]] Y ${prefix}_low]]
    return [gate ${prefix}_restart_d OA31x2_ASAP7_75t_R [list A1 $low A2 [delta_bit $register [expr {$base + 4}]] \
        A3 [delta_bit $register [expr {$base + 5}]] B1 $::seq Y ${prefix}_restart_d]]
}

foreach half {0 1} {
    set base [expr {$half * 6}]
    set prefix eco_h${half}

    set keep [register "u_train.update_restart\[$half\]\$_DFF_P_" \
        "u_train.update_delta\[$base\]\$_DFF_P_" [restart ${prefix}_first update_delta $base]]
    set second_keep [register "u_train.update_second_restart\[$half\]\$_DFF_P_" \
        "u_train.update_second_delta\[$base\]\$_DFF_P_" [restart ${prefix}_second update_second_delta $base]]

    set restart [gate ${prefix}_restart INVx1_ASAP7_75t_R [list A $keep Y ${prefix}_restart]]
    set stride_0 [entry_stride $half 0]
    move_loads $stride_0 [gate ${prefix}_stride_0 OR2x2_ASAP7_75t_R [list A $stride_0 B $restart Y ${prefix}_stride_0]]
    foreach index {1 2 3} {
        set stride [entry_stride $half $index]
        move_loads $stride [gate ${prefix}_stride_$index AND2x2_ASAP7_75t_R [list A $stride B $keep \
            Y ${prefix}_stride_$index]]
    }

    set delta_4 [bit update_delta [expr {$base + 4}]]
    move_loads $delta_4 [gate ${prefix}_first_far AND2x2_ASAP7_75t_R [list A $delta_4 B $keep Y ${prefix}_first_far]]
    set second_4 [bit update_second_delta [expr {$base + 4}]]
    move_loads $second_4 [gate ${prefix}_second_far AND2x2_ASAP7_75t_R [list A $second_4 B $second_keep \
        Y ${prefix}_second_far]]
}
puts "ECO [llength $added] cells added"

# Scan
# A chain link runs from one register's QN to the next one's SI, through the
# buffers and inverter pairs of repair. scan_reach returns the scan inputs and
# ports that a net reaches so.
proc scan_reach {net} {
    set reached {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            set port [string map {\\ {}} [$bterm getName]]
            if {[string match scan_out* $port]} {
                lappend reached $port
            }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {[[$load getMTerm] getName] eq "SI"} {
                lappend reached $load
            } elseif {[regexp {^(BUF|HB|INV)} [[[$load getInst] getMaster] getName]]} {
                lappend nets [[[$load getInst] findITerm Y] getNet]
            }
        }
    }
    return $reached
}

# Each new register goes into the chain of the neighbour that shares its clock
# net, right after it.
foreach {name neighbour} {{u_apb.held_seq_only$_SDFF_PP0_} {u_apb.held_enable$_SDFF_PP1_}
        {u_apb.cfg[31]$_SDFF_PP0_} {u_apb.cfg[30]$_SDFF_PP1_}
        {u_train.update_restart[0]$_DFF_P_} {u_train.update_delta[0]$_DFF_P_}
        {u_train.update_second_restart[0]$_DFF_P_} {u_train.update_second_delta[0]$_DFF_P_}
        {u_train.update_restart[1]$_DFF_P_} {u_train.update_delta[6]$_DFF_P_}
        {u_train.update_second_restart[1]$_DFF_P_} {u_train.update_second_delta[6]$_DFF_P_}} {
    set inst [inst_of $name]
    set reached [scan_reach [pin_net $neighbour QN]]
    if {[llength $reached] != 1 || [string match scan_out* [lindex $reached 0]]} {
        fail "$neighbour reaches $reached, not one scan input"
    }
    set next [lindex $reached 0]
    set link [$next getNet]
    $next disconnect
    $next connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $link
    touch $link
    puts "ECO scan $name between $neighbour and [[$next getInst] getName]"
}

# Chain lengths, traced from each scan input to its scan output
proc chain_length {chain} {
    set net [port_net "scan_in\[$chain\]"]
    set length 0
    while {$length < 5000} {
        set reached [scan_reach $net]
        if {[llength $reached] == 1 && [lindex $reached 0] eq "scan_out\[$chain\]"} {
            return $length
        }
        if {[llength $reached] != 1 || [string match scan_out* [lindex $reached 0]]} {
            fail "chain $chain reaches $reached after $length registers"
        }
        set net [[[[lindex $reached 0] getInst] findITerm QN] getNet]
        incr length
    }
    fail "chain $chain does not end"
}
for {set chain 0} {$chain < 8} {incr chain} {
    puts "SCAN chain $chain: [chain_length $chain] registers on [expr {$chain == 7 ? "pclk" : "clk"}]"
}

# Placement
# A new register starts on its neighbour, and a new gate at the median of the
# drivers of its inputs and the loads of its output, old cells or new ones
# already placed. The legalizer then moves the new cells alone: every old cell
# is locked.
set unplaced {}
foreach inst $added {
    if {[dict exists $neighbours $inst]} {
        $inst setLocation {*}[[dict get $neighbours $inst] getLocation]
        $inst setPlacementStatus PLACED
    } else {
        lappend unplaced $inst
    }
}
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
while {[llength $unplaced]} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set output [expr {[$iterm getIoType] eq "OUTPUT"}]
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [lsearch -exact $unplaced $other_inst] >= 0} continue
                if {$output ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                lassign [$other_inst getLocation] other_x other_y
                lappend xs $other_x
                lappend ys $other_y
            }
        }
        if {[llength $xs] == 0} {
            lappend waiting $inst
            continue
        }
        $inst setLocation [median $xs] [median $ys]
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} {
        fail "[llength $waiting] new cells connect to no placed cell"
    }
    set unplaced $waiting
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "ECO placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Wires of the changed nets go, and global routing puts them back.
proc reroute {stage} {
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file [file join $::build 7_${stage}_congestion.rpt]
    estimate_parasitics -global_routing
    report_corners $stage
}

# The slowest paths through the new cells, at the slow corner for setup and
# the fast one for hold
proc report_eco_paths {stage} {
    set pins [get_pins -of_objects [get_cells [lmap inst $::eco_cells {$inst getName}]]]
    report_checks -path_delay max -corner slow -through $pins -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} > [file join $::build 7_${stage}_setup.rpt]
    report_checks -path_delay min -corner fast -through $pins -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded > [file join $::build 7_${stage}_hold.rpt]
    foreach {corner min_max} {slow max fast min} {
        foreach path [find_timing_paths -path_delay $min_max -corner $corner -through $pins \
                -group_path_count 6 -endpoint_path_count 1] {
            puts [format "%s path %s %s slack %.1f ps to %s" $stage $corner $min_max \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
}

set eco_cells $added
puts "ECO [dict size $touched] nets to route"
reroute ECO_GRT
report_eco_paths ECO_GRT

# Repair of the changed logic
# Old cells and the nets that the edit left alone are held, so repair sizes
# and buffers the new logic alone.
global_route -start_incremental
set held_insts {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        lappend held_insts [$inst getName]
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_cells $held_insts]
set_dont_touch [get_nets $held_nets]
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 25
unset_dont_touch [get_cells $held_insts]
unset_dont_touch [get_nets $held_nets]

set known [dict create]
foreach name $held_insts {
    dict set known $name 1
}
set eco_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
        lappend eco_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                touch [$iterm getNet]
            }
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO [llength $eco_cells] cells after repair, [dict size $touched] nets to route"

# The new cells, for the frozen table of the ECO's sign-off
set file [open [file join $build eco_cells.txt] w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $eco_cells] {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
reroute ECO_REPAIR
report_eco_paths ECO_REPAIR

write_db [file join $build 7_eco_grt.odb]

# Detailed routing of the changed nets; the hold stage refills the rows.
detailed_route -output_drc [file join $build 7_eco_drc.rpt] -droute_end_iter 64 -verbose 1
check_antennas -report_file [file join $build 7_eco_antenna.rpt]
write_db [file join $build 4_route.odb]
write_def [file join $build 4_route.def]
write_verilog [file join $build 4_route.v]
