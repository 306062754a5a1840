#!/usr/bin/env tclsh
# Usage: tclsh scripts/drop_outputs.tcl IN.v OUT.v PORT..
# Turns output ports of a flat netlist into inner wires.

if {[llength $argv] < 3} {
    puts stderr "usage: drop_outputs.tcl IN.v OUT.v PORT.."
    exit 2
}
set ports [lassign $argv source target]

set channel [open $source]
set text [read $channel]
close $channel

if {[regexp -all {(?n)^\s*module\s} $text] != 1} {
    puts stderr "drop_outputs: $source does not hold exactly one module"
    exit 2
}

foreach port $ports {
    set declaration "(?n)^(\\s*)output(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?)${port}\\s*;"
    if {[regsub $declaration $text "\\1wire\\2${port};" text] != 1} {
        puts stderr "drop_outputs: no output $port in $source"
        exit 2
    }
    if {![regsub "(\\mmodule\\s+\[^(\]*\\(\[^)\]*?)(?:,\\s*${port}\\M|\\m${port}\\s*,)" $text {\1} text]} {
        puts stderr "drop_outputs: $port is not in the port list of $source"
        exit 2
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
