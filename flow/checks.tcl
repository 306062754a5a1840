# STAGE CHECKS
# Every fault is listed before the stage stops, so one run shows them all.
set faults {}

set sdc_log [open $reports_dir/constraints_read.log]
foreach line [split [read $sdc_log] \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend faults "constraints: $line"
  }
}
close $sdc_log

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "macro: [$inst getName] is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: [$inst getName] leaves the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend faults "macro: [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $reports_dir/grid_$net_name.rpt} message]} {
    lappend faults "grid: $net_name is not connected throughout ($message)"
  }
}

if {$check_placed} {
  if {[catch {check_placement -verbose -report_file_name $reports_dir/placement_faults.rpt} message]} {
    lappend faults "placement: $message"
  }
  check_setup -verbose -unconstrained_endpoints > $reports_dir/unconstrained.rpt
  set report [open $reports_dir/unconstrained.rpt]
  set text [read $report]
  close $report
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
    lappend faults "timing: $count unconstrained endpoints, listed in unconstrained.rpt"
  }
}

foreach fault $faults {
  puts "check: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] stage check(s) failed"
}
