# Usage: POWER_* variables in the environment, then sta -no_init -exit scripts/window_power.tcl
#   POWER_OUT         folder for the reports, emptied first
#   POWER_LIBS        file that lists the corner's Liberty files
#   POWER_TOP         top module
#   POWER_NETLISTS    netlists of the top and of every hardened block
#   POWER_SPEF        parasitics of the top, or none for an estimate without wires
#   POWER_BLOCKS      instances of the hardened block, or none
#   POWER_BLOCK_SPEF  parasitics of that block
#   POWER_SDC         the top's constraints for the mode
#   POWER_SAIF        activity of one window
#   POWER_SCOPE       scope of the top in the SAIF file
# Writes power.txt with the standard-cell and macro power in mW, or exits 1.

source [file join [file dirname [info script]] load_design.tcl]

proc fail_run {text} {
  puts "window power: cannot run, $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_run "$name is not set"
  }
  return $::env($name)
}

set out      [setting POWER_OUT]
set netlists [setting POWER_NETLISTS]
set top_spef [setting POWER_SPEF]
set sdc      [setting POWER_SDC]
set saif     [setting POWER_SAIF]
set blocks   [setting POWER_BLOCKS]
set block_spef ""
if {$blocks eq "none"} {
  set blocks {}
} elseif {$top_spef ne "none"} {
  set block_spef [setting POWER_BLOCK_SPEF]
}
set inputs [concat $netlists [list $sdc $saif] $block_spef]
if {$top_spef ne "none"} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    fail_run "missing $file"
  }
}
file delete -force $out
file mkdir $out

# DESIGN
suppress_msg 1212
sta::set_thread_count 1
if {[catch {load_flat_design [setting POWER_LIBS] [file join $out liberty] $netlists [setting POWER_TOP] \
      [expr {$top_spef eq "none" ? "" : $top_spef}] $blocks $block_spef $out/parasitics.txt} unannotated]} {
  fail_run $unannotated
}
if {$unannotated > 0} {
  fail_run "$unannotated drivers have no parasitics, see $out/parasitics.txt"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ACTIVITY
# Pins that the SAIF file leaves out would take a default activity, so nearly
# all must be annotated.
read_saif -scope [setting POWER_SCOPE] $saif
report_activity_annotation > $out/activity.txt
set channel [open $out/activity.txt]
set text [read $channel]
close $channel
if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> missing]} {
  fail_run "no annotation counts in $out/activity.txt"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
if {$annotated_pct < 95.0} {
  fail_run "only [format %.1f $annotated_pct]% of the pins have activity from $saif"
}

# POWER
report_power -digits 6 > $out/power.rpt
set channel [open $out/power.rpt]
set groups {}
while {[gets $channel line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    if {![string is double -strict $total]} {
      fail_run "cannot read '$line' in $out/power.rpt"
    }
    dict set groups $group $total
  }
}
close $channel
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    fail_run "no $group row in $out/power.rpt"
  }
}

# Standard cells are every group but macros and pads.
set cells_w [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
set channel [open $out/power.txt w]
puts $channel "standard_cell_mw [format %.6f [expr {$cells_w * 1e3}]]"
puts $channel "macro_mw [format %.6f [expr {[dict get $groups Macro] * 1e3}]]"
puts $channel "total_mw [format %.6f [expr {[dict get $groups Total] * 1e3}]]"
puts $channel "annotated_pct [format %.2f $annotated_pct]"
puts $channel "parasitics [expr {$unannotated < 0 ? "none" : "extracted"}]"
close $channel
puts "window power: [format %.4f [expr {$cells_w * 1e3}]] mW in standard cells from $saif"
