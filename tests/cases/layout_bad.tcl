# A copy of the routed DEF with one fault of each kind for the layout check:
# tclsh layout_bad.tcl IN.def OUT.def
lassign $argv source target
set in [open $source]
set out [open $target w]

set section ""
set band ""
set net_kind ""
set seen 0
set swapped 0
set dropped 0
set edits {wire via upper}
set done {}

while {[gets $in line] >= 0} {
    if {[regexp {^(COMPONENTS|BLOCKAGES|SPECIALNETS|NETS) } $line -> section]} {
        # One band is dropped below, so the count loses one.
        if {$section eq "BLOCKAGES"} {
            regexp {^BLOCKAGES (\d+) ;} $line -> count
            set line "BLOCKAGES [expr {$count - 1}] ;"
        }
    } elseif {[string match "END *" $line]} {
        set section ""
    }

    switch $section {
        COMPONENTS {
            # Every second logic cell of RVT turned SLVT, on the same footprint
            if {[regexp {^(\s+- \S+ )(\S+)_ASAP7_75t_R( .*)$} $line -> head cell tail] &&
                ![regexp {^(FILLER|TAPCELL|DECAP)} $cell] && [incr seen] % 2 == 0} {
                set line "$head${cell}_ASAP7_75t_SL$tail"
                incr swapped
            }
        }
        BLOCKAGES {
            # The first M7 band is dropped, and the third takes the faults.
            if {[regexp {^\s+- LAYER M7 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2]} {
                lappend bands [list $x1 $y1 $x2 $y2]
                if {[llength $bands] == 1} {
                    incr dropped
                    continue
                }
                if {[llength $bands] == 3} {
                    set band [lindex $bands end]
                }
            }
        }
        SPECIALNETS {
            # A VDD strap on M7 inside the band
            if {[regexp {^\s+- VDD } $line]} {
                set net_kind VDD
            } elseif {[regexp {^\s+- } $line]} {
                set net_kind ""
            }
            if {$net_kind eq "VDD" && [string match "*+ ROUTED *" $line] && "supply" ni $done} {
                puts $out $line
                lassign $band x1 y1 x2 y2
                set x [expr {$x1 + 32 + 64 * 10}]
                set line "      NEW M7 32 + SHAPE STRIPE ( $x 20000 ) ( $x 30000 )"
                lappend done supply
            }
        }
        NETS {
            if {[regexp {^\s+- } $line]} {
                set net_kind [expr {[string match "*+ USE SIGNAL*" $line] ? "signal" : ""}]
            }
            if {$net_kind eq "signal" && [string match "*+ ROUTED *" $line] && [llength $edits]} {
                puts $out $line
                lassign $band x1 y1 x2 y2
                set x [expr {$x1 + 32 + 64 * 16}]
                switch [lindex $edits 0] {
                    wire {
                        # A signal segment on the middle track of the band
                        set line "      NEW M7 ( $x 40000 ) ( $x 42000 )"
                    }
                    via {
                        # A signal via from M6 whose M7 enclosure lies in the band
                        set line "      NEW M6 ( [expr {$x + 64 * 4}] 50000 ) VIA67"
                    }
                    upper {
                        # A signal segment on M8
                        set line "      NEW M8 ( 60000 50000 ) ( 64000 50000 )"
                    }
                }
                lappend done [lindex $edits 0]
                set edits [lrange $edits 1 end]
                set net_kind ""
            }
        }
    }
    puts $out $line
}
close $in
close $out

if {$band eq "" || [llength $done] != 4 || $swapped == 0 || $dropped != 1} {
    puts stderr "layout_bad: only [join $done {, }] and $swapped cells edited in $source"
    exit 1
}
puts "layout_bad: $swapped cells turned SLVT, band [join $band { }] takes a signal wire, a signal via\
    and a VDD strap, one signal segment on M8, the first of [llength $bands] bands dropped"
