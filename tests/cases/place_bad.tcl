# A placed database with one fault of each kind that ends a placement run
set block [ord::get_db_block]

# A constraint that matches nothing
set_false_path -to [get_pins no_such_register/D]

# A register whose clock is held, which leaves its data pin untimed
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set_case_analysis 0 [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name == CLK"]
        set held $inst
        break
    }
}

# A register with its clock pin open
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] && $inst ne $held} {
        [$inst findITerm CLK] disconnect
        break
    }
}

# A spare flop renamed, so that the spare table names a cell that is gone
# and lacks the new name
[$block findInst spare_0_flop1] rename spare_0_flop2

# Two macros on top of each other
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set target [[lindex $macros 1] getBBox]
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation [$target xMin] [$target yMin]

# A cell whose supply pin is off the grid
foreach inst [$block getInsts] {
    if {[string match NAND* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
