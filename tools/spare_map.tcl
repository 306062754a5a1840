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
