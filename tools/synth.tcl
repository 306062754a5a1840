# Usage: gatesyn tools/synth.tcl top T out DIR sdc FILE libs LIST rtl {FILES}
#          [blackbox {MODULES}] [parameter {NAME=VALUE ..}] [threads N]

set options [dict merge {blackbox {} parameter {} threads 4} $argv]
foreach key {top out sdc libs rtl} {
    if {![dict exists $options $key]} {
        error "synth.tcl: missing word '$key'"
    }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

set_thread_count [dict get $options threads]

# LIBRARIES
# The list holds the standard cells first, for their units, and the macros last.
set channel [open [dict get $options libs]]
set libraries [split [string trim [read $channel]] \n]
close $channel
read_liberty $libraries

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
# The smallest cells are barred as in the platform, to ease routing.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Port budgets count from the mean clock arrival at the registers, so the
# estimate puts no clock tree between the ports and the registers.
set_layout_estimate -figures {latency 0 latency_growth 0}

# SOURCES
set read_options [list -top $top -ignore_assertions]
foreach module [dict get $options blackbox] {
    lappend read_options -blackbox $module
}
foreach assignment [dict get $options parameter] {
    lappend read_options -parameter $assignment
}
read_rtl {*}$read_options [dict get $options rtl]

# REGISTERS
# Registers keep their names and are never merged or inverted, so the
# equivalence and sign-off checks pair them one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# An instantiated gate stays even where its enable is constant.
link_design
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates held"


# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Aim 5% past the late derate of sign-off, which leaves room for what
# placement loses against the estimate.
set_timing_derate -late -cell_delay -net_delay 1.10

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/synth.v
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt

set counts [dict create cells 0 buffers 0 inverters 0 flops 0 latches 0 clock_gates 0 macros 0 boxes 0 ties 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell area] eq ""} {
        dict incr counts boxes
        continue
    }
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    switch -glob $master {
        BUF* - HB* { dict incr counts buffers }
        INV* { dict incr counts inverters }
        DFF* - ASYNC_DFF* - SDF* { dict incr counts flops }
        DHL* - DLL* { dict incr counts latches }
        ICG* { dict incr counts clock_gates }
        TIE* { dict incr counts ties }
    }
}
set channel [open $out/summary.txt w]
dict for {key value} $counts {
    puts $channel "$key $value"
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros] - [dict get $counts boxes]}]
puts $channel "standard_cells $standard"
puts $channel "standard_cells_without_buffers [expr {$standard - [dict get $counts buffers]}]"
puts $channel [format "cell_area_um2 %.2f" $cell_area]
puts $channel [format "macro_area_um2 %.2f" $macro_area]
puts $channel [format "wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
puts $channel [format "tns_ps %.1f" [total_negative_slack -max]]
puts $channel [format "worst_slack_ps %.1f" [worst_slack -max]]
close $channel
