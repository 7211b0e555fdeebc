# Copy of a netlist whose top has lost one output port, which becomes a wire
lassign $argv source target port

set in [open $source]
set text [read $in]
close $in

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
set header_count [regsub -all "\[\\s,\]*\\m$port\\M\\s*(?=\[,)\])" $header "" header]
regsub {\(\s*,} $header "(" header
set body_count [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body]
if {$header_count != 1 || $body_count != 1} {
    puts stderr "drop_port: $port found $header_count times in the port list and $body_count times as an output"
    exit 1
}

file mkdir [file dirname $target]
set out [open $target w]
puts -nonewline $out "$header$body"
close $out
