# Read, trace and change a flat gate-level netlist as written by the layout tool

namespace eval netlist {
    variable lines {}
    variable masters [dict create]
    variable pins [dict create]
    variable drivers [dict create]
    variable loads [dict create]
    variable output_pins {Y QN GCLK H L CON SN}
    variable new_wires {}
}

# One cell instance a statement, one pin a line. Bus pins of the macros span
# lines and are skipped, since nothing here traces through a macro.
proc netlist::read {path} {
    variable lines
    variable masters
    variable pins
    variable drivers
    variable loads
    variable output_pins

    set file [open $path]
    set lines [split [::read $file] \n]
    close $file

    set inst ""
    set index 0
    foreach line $lines {
        if {$inst eq "" && [regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(} $line -> master name]
            && $master ni {input output inout wire reg module assign}} {
            set inst $name
            dict set masters $inst $master
        }
        if {$inst ne ""} {
            foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^(){}]*)\)} $line] {
                set net [string trim $net]
                dict set pins $inst $pin [list $net $index]
                if {$pin in $output_pins} {
                    dict set drivers $net [list $inst $pin]
                } else {
                    dict lappend loads $net [list $inst $pin]
                }
            }
            if {[regexp {\);\s*$} $line]} {
                set inst ""
            }
        }
        incr index
    }
}

proc netlist::master {inst} {
    variable masters
    dict get $masters $inst
}

proc netlist::net {inst pin} {
    variable pins
    lindex [dict get $pins $inst $pin] 0
}

proc netlist::driver {net} {
    variable drivers
    if {![dict exists $drivers $net]} {
        return ""
    }
    dict get $drivers $net
}

proc netlist::loads {net} {
    variable loads
    if {![dict exists $loads $net]} {
        return {}
    }
    dict get $loads $net
}

# An escaped name ends at white space, so it keeps its trailing blank.
proc netlist::text {net} {
    expr {[string index $net 0] eq "\\" ? "$net " : $net}
}

# Moves an input pin to another net
proc netlist::connect {inst pin net} {
    variable lines
    variable pins
    variable loads
    lassign [dict get $pins $inst $pin] old index
    set line [lindex $lines $index]
    set pattern "\\.${pin}\\(\\s*[regsub -all {[][\\$.*+?(){}^|]} $old {\\&}]\\s*\\)"
    set replacement [string map {\\ \\\\ & \\&} ".${pin}([text $net])"]
    if {[regsub $pattern $line $replacement line] != 1} {
        error "netlist: no pin $pin of $inst on line [expr {$index + 1}]"
    }
    lset lines $index $line
    dict set pins $inst $pin [list $net $index]
    dict set loads $old [lsearch -all -inline -not -exact [loads $old] [list $inst $pin]]
    dict lappend loads $net [list $inst $pin]
}

# New wires are declared ahead of the first existing one when the netlist is
# written, so the line numbers of the pins hold until then.
proc netlist::add_wire {name} {
    variable new_wires
    lappend new_wires " wire $name;"
}

proc netlist::write {path} {
    variable lines
    variable new_wires
    set index [lsearch -regexp $lines {^\s*wire\s}]
    if {$index < 0} {
        error "netlist: no wire declarations"
    }
    set file [open $path w]
    puts -nonewline $file [join [linsert $lines $index {*}$new_wires] \n]
    close $file
}
