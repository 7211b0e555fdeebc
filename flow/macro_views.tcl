# Run-time copies of the register-file Liberty views without their power groups
#
# Sign-off adds the specification's 4 mW (64x64) and 5 mW (128x64) to each macro
# instance. The kit's views also charge 1.345 pJ per clock edge on rclk and wclk,
# plus pin energies and leakage, so we drop every internal_power group and the
# cell leakage to avoid counting macro power twice. Timing is left untouched.

lassign $argv kit_dir out_dir
file mkdir $out_dir

foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    set in [open [file join $kit_dir lib NLDM $macro.lib]]
    set out [open [file join $out_dir $macro.lib] w]
    puts $out "/* $macro without power groups, written by flow/macro_views.tcl */"
    set depth 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {$depth == 0 && [regexp {^\s*internal_power\s*\(} $line]} {
            set depth 1
            incr dropped
            continue
        }
        if {$depth > 0} {
            incr depth [regexp -all {\{} $line]
            incr depth -[regexp -all {\}} $line]
            continue
        }
        if {[regexp {^(\s*)cell_leakage_power\s*:} $line -> indent]} {
            set line "${indent}cell_leakage_power : 0;"
        }
        puts $out $line
    }
    close $in
    close $out

    # A view that kept no power group or lost its braces is unusable
    if {$dropped == 0 || $depth != 0} {
        puts stderr "macro_views: $macro: $dropped power groups removed, brace depth $depth at the end"
        exit 1
    }
    puts "macro_views: $macro: $dropped power groups removed"

    # The fast corner reads the same typical view under a library name of
    # its own, because the timer takes one library name once.
    set in [open [file join $out_dir $macro.lib]]
    set text [read $in]
    close $in
    if {![regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_fast)" text]} {
        puts stderr "macro_views: $macro: no library statement"
        exit 1
    }
    set out [open [file join $out_dir ${macro}_fast.lib] w]
    puts -nonewline $out $text
    close $out
}
