set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# PATHS OF THE KEEP CHANGE AT SS
# The captured B into each bank's credit result registers, and the debit loop
# from those registers and the forward select back to the registers.
set out [open $::env(PATHS_REPORT) w]
set burst_names {}
for {set bit 16} {$bit < 32} {incr bit} {
  lappend burst_names "u_reg_core.wdata_q\[$bit\]\$_DFFE_PP_"
}
set burst_flops [get_cells $burst_names]
puts $out "bank  B path slack (ps)  loop slack (ps)"
for {set bank 0} {$bank < 8} {incr bank} {
  set credit_flops {}
  for {set bit 61} {$bit <= 80} {incr bit} {
    lappend credit_flops "g_bank\[$bank\].u_bank.res_entry\[$bit\]\$_DFF_P_"
  }
  set credit_cells [get_cells $credit_flops]
  set loop_starts [get_cells [concat $credit_flops "g_bank\[$bank\].u_bank.dec_forward\[0\]\$_DFF_P_"]]
  set b_path [find_timing_paths -from $burst_flops -to [get_pins -of_objects $credit_cells -filter "direction == input && name == D"] -path_delay max]
  set loop_path [find_timing_paths -from $loop_starts -to [get_pins -of_objects $credit_cells -filter "direction == input && name == D"] -path_delay max]
  set b_slack [expr {[llength $b_path] ? [format %.1f [get_property [lindex $b_path 0] slack]] : "none"}]
  set loop_slack [expr {[llength $loop_path] ? [format %.1f [get_property [lindex $loop_path 0] slack]] : "none"}]
  puts $out [format "%-5s %-19s %s" $bank $b_slack $loop_slack]
}
puts $out ""
puts $out "Worst path from B, bank 0"
close $out
set credit0 {}
for {set bit 61} {$bit <= 80} {incr bit} {
  lappend credit0 "g_bank\[0\].u_bank.res_entry\[$bit\]\$_DFF_P_/D"
}
report_checks -from $burst_flops -to [get_pins $credit0] -path_delay max -fields {fanout cap slew} >> $::env(PATHS_REPORT)
report_checks -from [get_cells [concat [string map {/D {}} $credit0] {g_bank[0].u_bank.dec_forward[0]$_DFF_P_}]] -to [get_pins $credit0] -path_delay max -fields {fanout cap slew} >> $::env(PATHS_REPORT)
