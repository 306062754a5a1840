set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
run_hook eco_begin

set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS AT THE CROSSTALK BOUNDS
# The routed wires are extracted once and read with every coupling
# capacitance doubled at the slow corner and removed at the fast one, as the
# crosstalk check times them. Repair then mends the ends that miss there.
# Where sign-off's own extraction of the routed layout is given, already
# scaled to the bounds, the repair times with it instead.
if {[info exists ::env(BOUND_SPEF_SLOW)]} {
  read_spef -corner slow $::env(BOUND_SPEF_SLOW)
  read_spef -corner fast $::env(BOUND_SPEF_FAST)
  puts "eco: sign-off's extraction, [file tail $::env(BOUND_SPEF_SLOW)] and [file tail $::env(BOUND_SPEF_FAST)]"
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results_dir/5_2_route.spef
  read_spef -corner slow -coupling_reduction_factor $eco_setup_coupling $results_dir/5_2_route.spef
  read_spef -corner fast -coupling_reduction_factor $eco_hold_coupling $results_dir/5_2_route.spef
}

proc bound_slack {} {
  return [format "setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}
puts "eco: before repair at the bounds, [bound_slack]"

# Each net's pins and their places, to find the wires that the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

set before [signal_nets]

# REPAIR
global_route -start_incremental
set repair_options {}
run_hook repair_options
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin {*}$repair_options
detailed_placement

# Wires of every net whose pins changed or moved are routed again.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco.rpt
detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $reports_dir/eco_antenna.rpt

# TIMING AT THE BOUNDS AFTER ROUTING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results_dir/5_3_eco.spef
read_spef -corner slow -coupling_reduction_factor $eco_setup_coupling $results_dir/5_3_eco.spef
read_spef -corner fast -coupling_reduction_factor $eco_hold_coupling $results_dir/5_3_eco.spef
puts "eco: after routing at the bounds, flow's extraction, [bound_slack]"

run_hook eco_end
save_stage 5_3_eco
