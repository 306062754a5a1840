# Usage: gatesyn tools/spare_map.tcl top T out DIR libs LIST rtl {FILES} types FILE [sdc FILE]

set options [dict merge {sdc {}} $argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count 1

# LIBRARIES
# The spare types alone, so that the count says what a fix takes of them.
set channel [open [dict get $options libs]]
set libraries [lsearch -all -inline [split [string trim [read $channel]] \n] *LVT*]
close $channel
read_liberty $libraries
source [dict get $options types]
set_dont_use *
unset_dont_use $spare_logic_types
# A constant comes from a tie cell, which the fix takes from the spare's island.
unset_dont_use [list $spare_tie_high $spare_tie_low]
set_tie_cells -high [list $spare_tie_high H] -low [list $spare_tie_low L] -per_port

# SOURCES
read_rtl -top $top [dict get $options rtl]
link_design
if {[dict get $options sdc] ne ""} {
    read_sdc [dict get $options sdc]
}

# MAPPING
synthesize -goal area
write_netlist $out/mapped.v
report_cell_usage -flat > $out/cell_usage.txt
