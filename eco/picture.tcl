# Picture of the fix: the training unit's corner of the ECO's layout with the
# fix's nets and the spares it uses highlighted
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set used {}
set table [open $::env(SPARES)]
while {[gets $table line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields end] eq "used"} {
        lappend used [lindex $fields 0]
    }
}
close $table

proc draw {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Net -name eco_* -highlight 0
    foreach spare $::used {
        select -type Inst -name $spare -highlight 3
    }
    save_image -area {0 36 46 98} -width 700 $::env(IMAGE)
}
gui::show draw false
