# Routing of the fix's nets with every other net held
# The router moves neighbours and clock trunks when it reroutes, so this runs
# in a scratch session from the edited DEF in which every other net is
# special, with its wires as fixed shapes. Only the fix's nets are left to
# route, on the layers chosen for the fix. eco/splice.py then takes their
# wiring into the edited DEF.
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
while {[gets $names name] >= 0} {
    if {$name ne ""} {
        dict set fix_nets $name 1
    }
}
close $names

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
puts "ECO_ROUTE layers of the fix's nets in 2.0: [lsort [dict keys $old_layers]]"

# Layers of the fix
# The spares lie within about 30 um of their cones, so three routing layers
# serve, and every layer above them keeps its 2.0 masks.
set fix_layers $::env(ECO_LAYERS)
set_routing_layers -signal $fix_layers
global_route -congestion_report_file [file join $out route_congestion.rpt]
detailed_route -output_drc [file join $out route_drc.rpt] -verbose 0
set violations [detailed_route_num_drvs]
puts "ECO_ROUTE $violations violations after detailed routing on $fix_layers"
if {$violations != 0} {
    fail "$violations routing violations"
}
write_def [file join $out 2_scratch.def]
