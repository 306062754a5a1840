set flow_dir    [file dirname [file normalize [info script]]]
set design      $::env(DESIGN_NAME)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

set_thread_count $::env(NUM_CORES)
source $flow_dir/settings/$design.tcl

# A speed grade changes some settings of its level.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source $flow_dir/settings/${design}_$::env(FLOW_GRADE).tcl
}

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DESIGN
if {[info exists ::env(ODB_FILE)]} {
  read_db $::env(ODB_FILE)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}
# What reading the constraints prints is kept, so that checks.tcl can fail
# on a constraint that matches nothing.
sta::redirect_file_begin $reports_dir/constraints_read.log
read_sdc $::env(SDC_FILE)
sta::redirect_file_end
set sdc_log [open $reports_dir/constraints_read.log]
puts -nonewline [read $sdc_log]
close $sdc_log
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Sign-off times with 5% on every cell and net, so the flow does too.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set block [ord::get_db_block]

proc save_stage {name} {
  write_db  $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# Tool-specific extras live outside the flow and are sourced when present.
proc run_hook {name} {
  set hook [file join $::flow_dir .. tools hooks $name.tcl]
  if {[file exists $hook]} {
    source $hook
  }
}
