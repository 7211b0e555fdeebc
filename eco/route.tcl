# Routing of the fix's nets with every other net held
# The router moves neighbours and clock trunks when it reroutes, so this runs
# in a scratch session from the edited DEF in which every other net is
# special, with its wires as fixed shapes. Only the fix's nets are left to
# route, on the layers chosen for the fix. eco/splice.py then takes their
# wiring into the edited DEF.
#
# The router counts the markers between a grown net's held wiring and its
# branch, which are one net in the design, so this session reports them and
# leaves the verdict to eco/check_drc.tcl on the spliced DEF.
set_thread_count $::env(THREADS)
set out $::env(ECO_FLOW_OUT)

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def [file join $out 1_edit.def]
set block [ord::get_db_block]

proc fail {message} {
    puts "ECO FAIL $message"
    exit 1
}

set fix_nets [dict create]
set names [open [file join $out fix_nets.txt]]
while {[gets $names line] >= 0} {
    lassign $line name kind
    if {$kind eq "anew"} {
        dict set fix_nets $name 1
    } elseif {$kind ne "grown"} {
        fail "fix_nets.txt: cannot read '$line'"
    }
}
close $names

# A net that only gains loads keeps its wiring. Its new loads go on a branch
# net here, with the old load nearest them as the branch's anchor, whose pin
# the held wiring already reaches. eco/splice.py adds the branch's wiring to
# the net.
proc center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {0.5 * ([$box xMin] + [$box xMax])}] [expr {0.5 * ([$box yMin] + [$box yMax])}]
}

set new_loads [dict create]
set loads [open [file join $out new_loads.txt]]
while {[gets $loads line] >= 0} {
    lassign $line net inst pin
    dict lappend new_loads $net [list $inst $pin]
}
close $loads

# Anchors whose branch broke a rule in an earlier round
set excluded [dict create]
set exclusions [file join $out anchor_exclude.txt]
if {[file exists $exclusions]} {
    set handle [open $exclusions]
    while {[gets $handle line] >= 0} {
        dict set excluded $line 1
    }
    close $handle
}

set branches [open [file join $out branches.txt] w]
set index 0
dict for {name pins} $new_loads {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    if {[dict exists $fix_nets $name]} continue
    set branch [odb::dbNet_create $block eco_branch_$index]
    incr index
    set x 0.0
    set y 0.0
    set moved {}
    foreach entry $pins {
        lassign $entry inst_name pin
        set iterm [[$block findInst $inst_name] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            fail "$inst_name/$pin is not on $name"
        }
        lassign [center $iterm] px py
        set x [expr {$x + $px / [llength $pins]}]
        set y [expr {$y + $py / [llength $pins]}]
        lappend moved $iterm
    }
    set anchor ""
    set best 1e30
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $moved $iterm] >= 0} continue
        if {[dict exists $excluded "$name [[$iterm getInst] getName] [[$iterm getMTerm] getName]"]} continue
        lassign [center $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best} {
            set best $distance
            set anchor $iterm
        }
    }
    if {$anchor eq ""} {
        fail "$name has no old pin to anchor a branch"
    }
    foreach iterm [concat $moved [list $anchor]] {
        $iterm disconnect
        $iterm connect $branch
    }
    dict set fix_nets [$branch getName] 1
    puts $branches "[$branch getName] $name [[$anchor getInst] getName] [[$anchor getMTerm] getName]"
}
close $branches

# Spacing of the fix
# A new wire on the track next to another net couples into it, and one
# beside an input's net moved that port's setup arc by 1.1 ps. Every wire of
# the fix keeps one free track to the wires around it, which the rule below
# asks for. The spliced DEF carries the wires but not the rule.
create_ndr -name eco_spacing -spacing *3
foreach name [dict keys $fix_nets] {
    assign_ndr -ndr eco_spacing -net $name
}

# Layers of the fix's nets as 2.0 routed them, which the new wiring replaces
set old_layers [dict create]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $fix_nets $name]} {
        if {$wire ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    dict set old_layers [$via getName] 1
                } else {
                    dict set old_layers [[$shape getTechLayer] getName] 1
                }
            }
            odb::dbWire_destroy $wire
        }
        dict unset fix_nets $name
        continue
    }

    # Held: the net becomes special and its wires fixed shapes of it.
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net FIXED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
if {[dict size $fix_nets] != 0} {
    fail "nets of the fix missing from the DEF: [dict keys $fix_nets]"
}
puts "ECO_ROUTE $held nets held as special, $held_shapes shapes"
puts "ECO_ROUTE layers of the rerouted nets in 2.0: [lsort [dict keys $old_layers]]"

# Layers of the fix
# The spares lie within about 30 um of their cones, so three routing layers
# serve, and every layer above them keeps its 2.0 masks.
set fix_layers $::env(ECO_LAYERS)
set_routing_layers -signal $fix_layers
global_route -congestion_report_file [file join $out route_congestion.rpt]
# An anchor pin that the held wiring shuts in has no access point. The round
# ends with status 3, and the make recipe excludes that anchor for the next.
if {[catch {detailed_route -output_drc [file join $out route_drc.rpt] -verbose 0} message]} {
    if {$message ne "DRT-0073"} {
        fail "detailed routing: $message"
    }
    puts "ECO_ROUTE an anchor has no access point"
    exit 3
}
set violations [detailed_route_num_drvs]
puts "ECO_ROUTE $violations markers after detailed routing on $fix_layers, the branches' own included"
write_def [file join $out 2_scratch.def]
