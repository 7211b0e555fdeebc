# Floorplan of spf: outline, macros, rows and taps, pins, reserved M7 bands, scan flops
source [file join [file dirname [info script]] setup.tcl]

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design spf
load_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Snap a length in microns down or up to a multiple of step
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Outline
# The die and core are release 1.0's, fixed at RTL freeze, so that the top
# level takes the block without rework. The margin holds the pins and the row
# ends, on the 0.054 um site grid.
set die_width 193.212
set die_height 98.010
set margin 1.08
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [file join $kit openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Utilization of the synthesized cells and the macros over the core. Flops
# count at the size of their scan twins, which replace them before
# placement. The specification's figure is 52%, and a netlist outside 51 to
# 53% would need a new outline, which the top level can't take.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_\w+)$} [$master getName] -> edge size vt]} {
        set master [$db findMaster SDF${edge}x$size$vt]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]
if {$utilization < 51.0 || $utilization > 53.0} {
    error [format "floorplan: utilization %.2f%% lies outside 51 to 53%%" $utilization]
}

# Macros by master and bank number
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {bank\\?\[?(\d)\\?\]?[^0-9]*$} [$inst getName] -> bank]} continue
    if {$master eq "fakeregfile_64x64"} {
        set stream($bank) $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        set pending($bank) $inst
    }
}
foreach bank {0 1 2 3} {
    if {![info exists stream($bank)] || ![info exists pending($bank)]} {
        error "floorplan: stream or pending bank $bank not found among the macros"
    }
}

# Macro places are kept on the 0.048 um grid of the M4 tracks in y, so that
# every macro pin sits on a track. In x the pin column lies halfway between
# two M5 tracks. A pin under an M5 track is reached by a via from above, whose
# M4 landing runs into the macro, where the 128x64 bank's supply stripes
# begin 24 nm behind its pins. Between tracks, the pins are reached on M4.
set grid 0.048
set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
set pin_offset [expr {[lindex $m5_tracks 0] + $m5_pitch / 2}]

proc place_bank {inst x y orient} {
    set master [$inst getMaster]
    set box [lindex [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
    set pin_center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$orient eq "MY"} {
        set pin_center [expr {[$master getWidth] - $pin_center}]
    }
    set track [expr {int(ceil((round($x * $::dbu) + $pin_center - $::pin_offset) / double($::m5_pitch)))}]
    set y [snap_down $y $::grid]
    $inst setOrient $orient
    $inst setLocation [expr {$::pin_offset + $track * $::m5_pitch - $pin_center}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
}

# Stream table: the two halves stand one above the other against the north
# edge, each a mirrored bank of way 0 facing the normal bank of way 1 across
# a 12 um channel that holds the tag compares. The column stands 24 um in
# from the west edge, so that the store-lane registers and the first
# training stages lie between the lane pins and the banks, and the north
# band east of it is left to the pending table. Moved in from the corner,
# the banks also lie nearer the bump columns: at 10 um, the drop at the
# north-west bank was 15.4 mV at the worst registration of the bump array.
set halo 2.0
set stream_width [um [[$stream(0) getMaster] getWidth]]
set stream_height [um [[$stream(0) getMaster] getHeight]]
set stream_channel 12.0
set stream_y [expr {$core_top - $stream_height}]
set stream_inset 24.0
set stream_left [expr {$core_left + $stream_inset}]
set y $stream_y
foreach half {0 1} {
    place_bank $stream([expr {2 * $half}]) $stream_left $y MY
    place_bank $stream([expr {2 * $half + 1}]) [expr {$stream_left + $stream_width + $stream_channel}] $y R0
    set y [expr {$y - $stream_height - 2 * $halo}]
}
set stream_right [expr {$stream_left + 2 * $stream_width + $stream_channel}]

# Pending table: one row of two pairs along the north edge, east of the
# stream table. A 2x2 cluster stood 71 um tall in the middle of the die, and
# every wire between the west and the east half crossed it or squeezed under
# it. The row is 34 um tall, so the logic passes beneath it. Within a pair the
# mirrored bank faces the normal one across a 16 um channel that holds the
# way compares.
set pending_width [um [[$pending(0) getMaster] getWidth]]
set pending_height [um [[$pending(0) getMaster] getHeight]]
set pending_channel 16.0
set pair_width [expr {2 * $pending_width + $pending_channel}]
set cluster_left [expr {$stream_right + 14.0}]
set upper_y [expr {$core_top - $pending_height}]
set x $cluster_left
foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    place_bank $pending($west) $x $upper_y MY
    place_bank $pending($east) [expr {$x + $pending_width + $pending_channel}] $upper_y R0
    set x [expr {$x + $pair_width + 2 * $halo}]
}
set cluster_right [expr {$x - 2 * $halo}]

if {$cluster_right > $core_right} {
    error "floorplan: the pending banks do not fit the core"
}

# Pin access
# The register files' supply stripes on M4 start 48 nm (128x64) or 96 nm
# (64x64) behind the pin column. A via from M5 on the track just inside the
# pins lands its M4 enclosure on a stripe, and the router left such a short on
# a pending bank in two trial layouts. No V4 cut may sit over the pin column,
# so every pin is reached on M4 from the channel.
set v4 [$tech findLayer V4]
foreach inst [concat [lmap bank {0 1 2 3} {set stream($bank)}] [lmap bank {0 1 2 3} {set pending($bank)}]] {
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set outside [expr {round(0.036 * $dbu)}]
    set inside [expr {round(0.1 * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        odb::dbObstruction_create $block $v4 [expr {$edge - $inside}] [$box yMin] [expr {$edge + $outside}] [$box yMax]
    } else {
        odb::dbObstruction_create $block $v4 [expr {$edge - $outside}] [$box yMin] [expr {$edge + $inside}] [$box yMax]
    }
}

# Rows and taps
# Rows stop 2 um from every macro, which is the macros' keep-out. The rows
# of the channels are short, but each still gets a tap.
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# Pins
source [file join [file dirname [info script]] pins.tcl]
place_pins_from_table [file join [file dirname [info script]] pins_1_0.csv]

# Reserved M7 bands
# A third of the M7 tracks stays free for the buses that cross the block, as
# bands of 32 tracks in every 96 over the whole height. The periods count from
# the core's west edge, and a band that starts in the core runs its full width
# into the margin: the last one, cut at the core's edge, left the router M7
# tracks beside the east pins that belong to the band.
set m7 [$tech findLayer M7]
set m7_pitch 0.064
set m7_offset 0.016
set band_tracks 32
set period_tracks 96
set band_period [expr {$period_tracks * $m7_pitch}]
set first_track [expr {int(ceil(($core_left - $m7_offset) / $m7_pitch))}]
set last_track [expr {int(floor(($core_right - $m7_offset) / $m7_pitch))}]
set die_track [expr {int(floor(($die_width - $m7_offset - 0.5 * $m7_pitch) / $m7_pitch))}]
set reserved_bands {}
for {set track $first_track} {$track <= $last_track} {incr track $period_tracks} {
    set end [expr {min($track + $band_tracks - 1, $die_track)}]
    set x1 [expr {$m7_offset + $track * $m7_pitch - 0.5 * $m7_pitch}]
    set x2 [expr {$m7_offset + $end * $m7_pitch + 0.5 * $m7_pitch}]
    odb::dbObstruction_create $block $m7 [expr {round($x1 * $dbu)}] 0 \
        [expr {round($x2 * $dbu)}] [expr {round($die_height * $dbu)}]
    lappend reserved_bands [list $x1 $x2]
}
puts "FLOORPLAN reserved M7 bands: [llength $reserved_bands]"

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Checks
if {[check_macros]} {
    error "floorplan: illegal macros"
}

write_db [file join $build 1_floorplan.odb]
write_def [file join $build 1_floorplan.def]
