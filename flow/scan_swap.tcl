# Scan flops in place of the plain flops
# Each SDFH cell has the pins of its DFFHQN twin plus SE and SI. SE goes to
# scan_en now, and SI stays open until the chains are stitched by location
# after the first global placement.

set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge size vt]} continue
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for $master"
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}
global_connect
puts "SCAN flops swapped: $swapped"
