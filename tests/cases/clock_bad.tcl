# A clock tree with one leaf buffer of clk made 150 ps slower at both
# corners, as a buffer far too weak for its load would be
set leaf [get_full_name [lindex [get_cells clkbuf_leaf_*_clk] 0]]
foreach corner {slow fast} {
    set_assigned_delay -cell -corner $corner -from [get_pins $leaf/A] -to [get_pins $leaf/Y] 150
}
puts "FAULT $leaf 150 ps slow"
