#!/usr/bin/env tclsh
# Holds a placed DEF and the layout settings to the floorplan and scan rules.
# Exits 1 on any fault, or when a file or section it needs is missing.

proc usage {} {
  puts stderr "usage: check_floorplan.tcl --level LEVEL --def FILE --settings FILE --lef FILES \[--limits FILE\] \[--override FILE\] \[--rules all|scan\]"
  puts stderr "       check_floorplan.tcl --expect-fail DIR \[OPTIONS\]"
  exit 2
}

# LEF
# Sizes, classes and pin edges of the masters, in microns.
proc read_lef {file} {
  global masters
  set channel [open $file]
  set macro ""
  set pin ""
  set layer ""
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
        dict set masters $macro [dict create class CORE width 0 height 0 pins {}]
      }
      CLASS {
        if {$macro ne "" && $pin eq ""} {
          dict set masters $macro class [string trimright [join [lrange $words 1 end]] " ;"]
        }
      }
      SIZE {
        if {$macro ne ""} {
          dict set masters $macro width [lindex $words 1]
          dict set masters $macro height [lindex $words 3]
        }
      }
      PIN {
        if {$macro ne ""} {
          set pin [lindex $words 1]
          dict set masters $macro pins $pin [dict create direction "" use SIGNAL boxes {}]
        }
      }
      DIRECTION {
        if {$pin ne ""} {
          dict set masters $macro pins $pin direction [lindex $words 1]
        }
      }
      USE {
        if {$pin ne ""} {
          dict set masters $macro pins $pin use [string trimright [lindex $words 1] ";"]
        }
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne ""} {
          set boxes [dict get $masters $macro pins $pin boxes]
          lappend boxes [list $layer {*}[lrange $words 1 4]]
          dict set masters $macro pins $pin boxes $boxes
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          set pin ""
        } elseif {$macro ne "" && [lindex $words 1] eq $macro} {
          set macro ""
        }
      }
    }
  }
  close $channel
}

# DEF
# Read statement by statement; each section is a list of statements that end in ";".
proc read_def {file} {
  global def
  set def [dict create units 1000 die {} rows {} components {} pins {} nets {} wire_layers {} supply_layers {}]
  set channel [open $file]
  set section ""
  set statement ""
  set seen {}
  while {[gets $channel line] >= 0} {
    set trimmed [string trim $line]
    if {$section eq ""} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $trimmed -> units]} {
        dict set def units $units
        dict set seen UNITS 1
      } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $trimmed -> x0 y0 x1 y1]} {
        set units [dict get $def units]
        dict set def die [list [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
        dict set seen DIEAREA 1
      } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $trimmed -> x y count step]} {
        set units [dict get $def units]
        dict lappend def rows [list [expr {$x / double($units)}] [expr {$y / double($units)}] [expr {($x + $count * $step) / double($units)}]]
      } elseif {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;} $trimmed -> name]} {
        set section $name
        dict set seen $name 1
      }
      continue
    }
    if {$trimmed eq "END $section"} {
      set section ""
      continue
    }
    append statement " " $trimmed
    if {[string index $trimmed end] ne ";"} {
      continue
    }
    def_statement $section $statement
    set statement ""
  }
  close $channel
  foreach name {UNITS DIEAREA COMPONENTS PINS NETS SPECIALNETS} {
    if {![dict exists $seen $name]} {
      fault def "no $name in $file"
    }
  }
}

proc def_statement {section statement} {
  global def
  set units [dict get $def units]
  switch $section {
    COMPONENTS {
      if {[regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master rest]} {
        set status UNPLACED
        set x 0
        set y 0
        set orient N
        regexp {\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> status x y orient
        dict set def components [string map {\\ {}} $name] [list $master $status [expr {$x / double($units)}] [expr {$y / double($units)}] $orient]
      }
    }
    PINS {
      if {[regexp {^\s*-\s+(\S+)} $statement -> name]} {
        set layer ""
        set x ""
        set y ""
        regexp {\+\s+LAYER\s+(\S+)} $statement -> layer
        if {[regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x y]} {
          set x [expr {$x / double($units)}]
          set y [expr {$y / double($units)}]
        }
        dict set def pins [string map {\\ {}} $name] [list $layer $x $y]
      }
    }
    NETS {
      if {![regexp {^\s*-\s+(\S+)(.*)$} $statement -> name rest]} {
        return
      }
      set connections {}
      foreach {-> instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $rest] {
        if {![string is integer -strict $instance]} {
          lappend connections [list [string map {\\ {}} $instance] $pin]
        }
      }
      dict set def nets [string map {\\ {}} $name] $connections
      foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)} $rest] {
        dict set def wire_layers $layer 1
      }
    }
    SPECIALNETS {
      foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)} $statement] {
        dict set def supply_layers $layer 1
      }
    }
  }
}

# SETTINGS
# The layout settings are plain Tcl, read in a child interpreter.
proc read_settings {file overrides} {
  set interp [interp create -safe]
  interp expose $interp source
  $interp eval [list source $file]
  foreach override $overrides {
    $interp eval [list source $override]
  }
  set settings [dict create]
  foreach name [$interp eval {info vars}] {
    if {![$interp eval [list array exists $name]]} {
      dict set settings $name [$interp eval [list set $name]]
    }
  }
  interp delete $interp
  return $settings
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fault settings "no setting $name"
    return ""
  }
  return [dict get $settings $name]
}

proc limit {key} {
  global limits_file
  set channel [open $limits_file]
  set text [read $channel]
  close $channel
  if {![regexp "\n$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
    fault limits "no $key in $limits_file"
    return ""
  }
  return $value
}

# FAULTS
set faults {}
proc fault {rule message} {
  global faults
  lappend faults "$rule: $message"
}

proc layer_number {name} {
  if {[regexp {^M(\d+)$} $name -> number]} {
    return $number
  }
  return 99
}

# Box of a placed component, with its size turned for R90-type orientations.
proc component_box {name} {
  global def masters
  lassign [dict get $def components $name] master status x y orient
  set width [dict get $masters $master width]
  set height [dict get $masters $master height]
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc grow {box dx dy} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

proc clip {box bound} {
  lassign $box x0 y0 x1 y1
  lassign $bound bx0 by0 bx1 by1
  return [list [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
}

# Area of a union of boxes, by cutting the plane at every box edge.
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# The edge of an upright macro that holds its signal pins, after orientation.
proc pin_edges {master orient} {
  global masters
  set width [dict get $masters $master width]
  set height [dict get $masters $master height]
  set edges {}
  dict for {pin data} [dict get $masters $master pins] {
    if {[dict get $data use] ne "SIGNAL"} {
      continue
    }
    foreach box [dict get $data boxes] {
      lassign $box layer x0 y0 x1 y1
      if {$x0 < 0.05} {
        set edge west
      } elseif {$x1 > $width - 0.05} {
        set edge east
      } elseif {$y0 < 0.05} {
        set edge south
      } elseif {$y1 > $height - 0.05} {
        set edge north
      } else {
        continue
      }
      set flip_x [expr {$orient in {FN S}}]
      set flip_y [expr {$orient in {FS S}}]
      if {$flip_x && $edge in {west east}} {
        set edge [dict get {west east east west} $edge]
      }
      if {$flip_y && $edge in {south north}} {
        set edge [dict get {south north north south} $edge]
      }
      dict set edges $edge 1
    }
  }
  return [dict keys $edges]
}

proc edge_of_pin {x y} {
  global def
  lassign [dict get $def die] x0 y0 x1 y1
  set tolerance 0.5
  if {abs($x - $x0) < $tolerance} {
    return west
  } elseif {abs($x - $x1) < $tolerance} {
    return east
  } elseif {abs($y - $y0) < $tolerance} {
    return south
  } elseif {abs($y - $y1) < $tolerance} {
    return north
  }
  return inside
}

proc flop_kind {master} {
  foreach {plain scan} [setting scan_flop_map] {
    if {[string match ${scan}_* $master]} {
      return scan
    }
    if {[string match ${plain}_* $master]} {
      return plain
    }
  }
  return ""
}

# CHECK ONE LAYOUT
proc check_layout {level def_file settings_file overrides lef_files} {
  global def masters settings faults limits_file
  set masters [dict create]
  foreach file $lef_files {
    if {![file readable $file]} {
      fault lef "cannot read $file"
      return
    }
    read_lef $file
  }
  if {![file readable $def_file]} {
    fault def "cannot read $def_file"
    return
  }
  if {![file readable $settings_file]} {
    fault settings "cannot read $settings_file"
    return
  }
  set settings [read_settings $settings_file $overrides]
  read_def $def_file
  if {[llength $faults]} {
    return
  }
  foreach name [dict keys [dict get $def components]] {
    if {![dict exists $masters [lindex [dict get $def components $name] 0]]} {
      fault lef "no LEF for master [lindex [dict get $def components $name] 0] of $name"
      return
    }
  }

  # A routed layout is held to the scan rules alone, since the chains are
  # ordered again once the clock tree stands.
  if {$::rules eq "scan"} {
    check_chains
    return
  }

  # Core from the rows, which span it even where macros cut them.
  set rows [dict get $def rows]
  if {![llength $rows]} {
    fault def "no ROW lines"
    return
  }
  set row_height 0.27
  set core [list Inf Inf -Inf -Inf]
  foreach row $rows {
    lassign $row x0 y x1
    lassign $core cx0 cy0 cx1 cy1
    set core [list [expr {min($cx0, $x0)}] [expr {min($cy0, $y)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y + $row_height)}]]
  }
  lassign $core core_x0 core_y0 core_x1 core_y1
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

  # MACROS AND HALOS
  lassign [setting macro_halo] halo_x halo_y
  set clearance [setting macro_pin_clearance]
  set macros {}
  set cells {}
  set cell_area 0.0
  dict for {name data} [dict get $def components] {
    lassign $data master status
    set class [dict get $masters $master class]
    if {$status eq "UNPLACED"} {
      fault placement "$name is not placed"
      continue
    }
    if {[string match BLOCK* $class]} {
      lappend macros $name
    } elseif {$class eq "CORE"} {
      lappend cells $name
      set cell_area [expr {$cell_area + [dict get $masters $master width] * [dict get $masters $master height]}]
    }
  }
  set blocked {}
  set macro_area 0.0
  foreach name $macros {
    set box [component_box $name]
    lappend blocked [clip [grow $box $halo_x $halo_y] $core]
  }
  set free_area [expr {$core_area - [union_area $blocked]}]

  foreach name $cells {
    set box [component_box $name]
    foreach macro $macros {
      if {[overlap $box [grow [component_box $macro] $halo_x $halo_y]]} {
        fault halo "$name lies within the halo of $macro"
        break
      }
    }
  }

  # UTILIZATION
  # Cell area over the core less macros and halos; taps and endcaps are left out.
  set utilization [expr {$cell_area / $free_area}]
  lassign [setting placed_utilization_band] low high
  puts [format "utilization: %.1f%% of %.1f um2 free (band %.0f%% to %.0f%%)" \
    [expr {100 * $utilization}] $free_area [expr {100 * $low}] [expr {100 * $high}]]
  if {$utilization < $low || $utilization > $high} {
    fault utilization [format "%.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  }
  if {$level eq "msa_slice" && abs([setting core_utilization] - 0.52) > 1e-6} {
    fault utilization "the slice must start at 52%, not [setting core_utilization]"
  }

  # MACRO ORIENTATION
  # Upright only, and every pin edge faces a strip of logic at least the
  # clearance deep, with no other macro and no core edge in it.
  foreach name $macros {
    lassign [dict get $def components $name] master status x y orient
    if {$orient ni {N S FN FS}} {
      fault orientation "$name is turned ($orient), not upright"
      continue
    }
    set box [component_box $name]
    lassign $box x0 y0 x1 y1
    set edges [pin_edges $master $orient]
    if {![llength $edges]} {
      fault orientation "$name: no signal pin on any edge of $master"
    }
    foreach edge $edges {
      switch $edge {
        west  { set front [list [expr {$x0 - $clearance}] $y0 $x0 $y1] }
        east  { set front [list $x1 $y0 [expr {$x1 + $clearance}] $y1] }
        south { set front [list $x0 [expr {$y0 - $clearance}] $x1 $y0] }
        north { set front [list $x0 $y1 $x1 [expr {$y1 + $clearance}]] }
      }
      lassign $front fx0 fy0 fx1 fy1
      if {$fx0 < $core_x0 - 1e-6 || $fy0 < $core_y0 - 1e-6 || $fx1 > $core_x1 + 1e-6 || $fy1 > $core_y1 + 1e-6} {
        fault orientation "$name has its $edge pin edge within $clearance um of the core edge"
      }
      foreach other $macros {
        if {$other ne $name && [overlap $front [component_box $other]]} {
          fault orientation "$name has its $edge pin edge facing $other"
        }
      }
    }
  }

  # PIN SIDES
  set pins [dict get $def pins]
  set placed_groups {}
  foreach group [setting pin_groups] {
    lassign $group edge low high patterns
    set matched 0
    dict for {name data} $pins {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          incr matched
          dict set placed_groups $name 1
          lassign $data layer x y
          if {$x eq ""} {
            fault pins "$name is not placed"
          } elseif {[edge_of_pin $x $y] ne $edge} {
            fault pins "$name is on the [edge_of_pin $x $y] edge, not $edge"
          }
          break
        }
      }
    }
    if {!$matched} {
      fault pins "group $patterns matches no pin"
    }
  }
  set clock [setting clock_port]
  if {![dict exists $pins $clock]} {
    fault pins "no clock pin $clock"
  } else {
    lassign [dict get $pins $clock] layer x y
    lassign [dict get $def die] dx0 dy0 dx1 dy1
    if {$level eq "msa_slice"} {
      if {[edge_of_pin $x $y] ne "east" || abs($y - ($dy0 + $dy1) / 2.0) > 1.0} {
        fault pins "$clock is not at the middle of the east edge"
      }
    } elseif {[edge_of_pin $x $y] ne "north" || abs($x - ($dx0 + $dx1) / 2.0) > 1.0} {
      fault pins "$clock is not at the centre of the north edge"
    }
  }

  # ROUTING LAYERS
  set top_layer [limit top_layer]
  set supply_layer [limit top_supply_layer]
  set routing [setting routing_layers]
  if {![regexp {^M\d+-(M\d+)$} $routing -> highest] || $highest ne $top_layer} {
    fault layers "routing_layers is $routing, but the limit is $top_layer"
  }
  foreach name {signal_layers clock_layers} {
    if {![regexp {^M\d+-(M\d+)$} [setting $name] -> highest] || [layer_number $highest] > [layer_number $top_layer]} {
      fault layers "$name [setting $name] goes above $top_layer"
    }
  }
  dict for {name data} $pins {
    set layer [lindex $data 0]
    if {$layer ne "" && [layer_number $layer] > [layer_number $top_layer] && $name ni {VDD VSS}} {
      fault layers "pin $name is on $layer, above $top_layer"
    }
  }
  foreach layer [dict keys [dict get $def wire_layers]] {
    if {[layer_number $layer] > [layer_number $top_layer]} {
      fault layers "signal wires on $layer, above $top_layer"
    }
  }
  foreach layer [dict keys [dict get $def supply_layers]] {
    if {[layer_number $layer] > [layer_number $supply_layer]} {
      fault layers "supply wires on $layer, above $supply_layer"
    }
  }

  check_chains
}

# SCAN CHAINS
# Repair may give the lockup latch another drive strength or threshold
# flavour, so a latch is known by its cell name up to the drive strength.
proc cell_kind {master} {
  regsub {x[0-9p]+_.*$} $master {} kind
  return $kind
}

proc scan_load {net chain latch} {
  global def masters loads
  foreach connection [dict get $loads $net] {
    lassign $connection instance pin
    if {$instance in {PIN *}} {
      continue
    }
    set master [lindex [dict get $def components $instance] 0]
    if {$pin eq "SI"} {
      return [list flop $instance]
    } elseif {[string match BLOCK* [dict get $masters $master class]] && $pin eq "scan_in\[$chain\]"} {
      return [list block $instance]
    } elseif {$latch ne "" && [cell_kind $master] eq [cell_kind $latch] && $pin eq "D"} {
      return [list latch $instance]
    }
  }
  return ""
}

# Each chain is traced from scan_in[i], through SI pins, lockup latches,
# buffers and hardened blocks, to scan_out[i].
proc check_chains {} {
  global def masters loads
  set chains [setting scan_chains]
  set flops {}
  dict for {name data} [dict get $def components] {
    set kind [flop_kind [lindex $data 0]]
    if {$kind eq "plain"} {
      fault scan "$name is a flop without scan ([lindex $data 0])"
    } elseif {$kind eq "scan"} {
      dict set flops $name 0
    }
  }

  # Net of every pin, and loads of every net.
  set net_of [dict create]
  set loads [dict create]
  dict for {net connections} [dict get $def nets] {
    foreach connection $connections {
      lassign $connection instance pin
      dict set net_of $instance/$pin $net
      dict lappend loads $net $connection
    }
  }

  set latch [expr {[dict exists $::settings scan_lockup_cell] ? [setting scan_lockup_cell] : ""}]
  for {set i 0} {$i < $chains} {incr i} {
    if {![dict exists $net_of PIN/scan_in\[$i\]] || ![dict exists $net_of PIN/scan_out\[$i\]]} {
      fault scan "chain $i: scan_in\[$i\] or scan_out\[$i\] is not connected"
      continue
    }
    set net [dict get $net_of PIN/scan_in\[$i\]]
    set end [dict get $net_of PIN/scan_out\[$i\]]
    set length 0
    set last ""
    set steps 0
    while {$net ne $end} {
      if {[incr steps] > 200000} {
        fault scan "chain $i does not end"
        break
      }
      # The next scan element on this net, or behind buffers and inverter pairs
      # that repair added.
      set next ""
      set frontier [list $net]
      for {set depth 0} {$depth < 6 && $next eq "" && [llength $frontier]} {incr depth} {
        set buffers {}
        foreach candidate $frontier {
          if {$candidate eq $end} {
            set next [list end $candidate]
            break
          }
          set next [scan_load $candidate $i $latch]
          if {$next ne ""} {
            break
          }
          foreach connection [dict get $loads $candidate] {
            lassign $connection instance pin
            if {$instance ne "PIN" && $pin eq "A" && [regexp {^(BUF|HB|INV)} [lindex [dict get $def components $instance] 0]]
                && [dict exists $net_of $instance/Y]} {
              lappend buffers [dict get $net_of $instance/Y]
            }
          }
        }
        set frontier $buffers
      }
      if {$next eq ""} {
        fault scan "chain $i stops at net $net after $length flops"
        break
      }
      lassign $next kind instance
      switch $kind {
        end {
          break
        }
        flop {
          if {[dict get $flops $instance]} {
            fault scan "$instance is on more than one chain"
          }
          dict set flops $instance 1
          incr length
          set last $instance
          set pin QN
        }
        block {
          set pin scan_out\[$i\]
        }
        latch {
          set pin Q
        }
      }
      if {![dict exists $net_of $instance/$pin]} {
        fault scan "chain $i: $instance/$pin drives no net"
        break
      }
      set net [dict get $net_of $instance/$pin]
    }
    puts "scan: chain $i has $length flops of this level"
    foreach pattern [setting scan_sync_first] {
      if {$last ne "" && [string match $pattern $last]} {
        fault scan "chain $i ends on $last, the first stage of a synchronizer"
      }
    }
  }
  set off 0
  dict for {name on} $flops {
    if {!$on} {
      incr off
      if {$off <= 10} {
        fault scan "$name is on no chain"
      }
    }
  }
  if {$off > 10} {
    fault scan "[expr {$off - 10}] more flops are on no chain"
  }
}

# MAIN
proc run_check {arguments} {
  global faults limits_file
  set faults {}
  set level ""
  set def_file ""
  set settings_file ""
  set lef_files {}
  set limits_file ""
  set overrides {}
  set ::rules all
  foreach {option value} $arguments {
    switch -- $option {
      --level    { set level $value }
      --def      { set def_file $value }
      --settings { set settings_file $value }
      --lef      { lappend lef_files {*}$value }
      --limits   { set limits_file $value }
      --override { lappend overrides $value }
      --rules    { set ::rules $value }
      default    { usage }
    }
  }
  if {$level eq "" || $def_file eq "" || $settings_file eq "" || ![llength $lef_files] || $::rules ni {all scan}} {
    usage
  }
  if {$limits_file eq ""} {
    set limits_file [file join [file dirname [info script]] .. signoff $level.limits.toml]
  }
  if {![file readable $limits_file]} {
    fault limits "cannot read $limits_file"
  } else {
    check_layout $level $def_file $settings_file $overrides $lef_files
  }
  foreach message [lrange $faults 0 19] {
    puts "FAULT $message"
  }
  if {[llength $faults] > 20} {
    puts "FAULT ... and [expr {[llength $faults] - 20}] more"
  }
  return [llength $faults]
}

if {[lindex $argv 0] eq "--expect-fail"} {
  # Each case folder holds args (options; $CASE names the folder and $BUILD
  # the build folder) and expect (text that one of its faults must contain).
  # Options after the folder, such as the LEF files, go to every case.
  set cases [lsort [glob -nocomplain -type d [file join [lindex $argv 1] *]]]
  if {![llength $cases]} {
    puts "no cases in [lindex $argv 1]"
    exit 1
  }
  set passed 0
  set failed 0
  foreach case $cases {
    set channel [open $case/args]
    set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build"}]
    set arguments [concat [string map [list \$CASE $case \$BUILD $build] [string trim [read $channel]]] [lrange $argv 2 end]]
    close $channel
    set channel [open $case/expect]
    set expected [string trim [read $channel]]
    close $channel
    set count [run_check $arguments]
    if {$count > 0 && [lsearch -glob $faults "*$expected*"] >= 0} {
      puts "pass [file tail $case]: refused as expected"
      incr passed
    } else {
      puts "FAIL [file tail $case]: expected a fault with '$expected'"
      incr failed
    }
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

set count [run_check $argv]
if {$count} {
  puts "floorplan check: $count fault(s)"
  exit 1
}
puts "floorplan check: clean"
