# SCAN PROCEDURES
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The scan path leaves each flop at QN, ahead of any output inverter.
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc first_stage {inst} {
  foreach pattern $::scan_sync_first {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# No chain may end on the first stage of a synchronizer, since its output can
# be metastable. The nearest earlier flop that is not one moves to the end.
proc end_off_first_stage {order} {
  if {[first_stage [lindex $order end]]} {
    for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
      if {![first_stage [lindex $order $k]]} {
        return [concat [lreplace $order $k $k] [list [lindex $order $k]]]
      }
    }
  }
  return $order
}
