# A clock tree with one register taken off its leaf and hung on the clock
# port's own net, so that it is clocked some 200 ps before the others
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || $net eq $root || ![string match clknet_leaf_*_clk [$net getName]]} continue
    $clock_pin disconnect
    $clock_pin connect $root
    puts "FAULT [$inst getName] clocked from the port"
    break
}
