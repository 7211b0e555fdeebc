# Layout picture from a DEF: cells, macros, pins, the clock nets and the spare groups, without signal and supply wires
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

proc draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name spare_* -highlight 3
    save_image -width 900 $::env(IMAGE)
}
gui::show draw false
