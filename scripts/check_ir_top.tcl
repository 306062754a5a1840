# Every failure, a missing input or a crash included, ends in the FAIL line.
proc fail {text} {
  puts "check-ir-top: FAIL $text"
  exit 1
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "cannot run: $name is not set"
  }
  return $default
}

proc run_check {} {
  # INPUTS
  set out [setting IR_OUT]
  set def [setting IR_DEF]
  set lefs [setting IR_LEFS]
  set libs [setting IR_LIBS]
  set sources_file [setting IR_SOURCES]
  set power_file [setting IR_POWER]
  set block_report [setting IR_BLOCK_REPORT]
  set block_master [setting IR_BLOCK]
  set limits_file [setting IR_LIMITS]
  set rc_file [setting IR_RC]
  set scale [setting IR_POWER_SCALE 1.0]
  file mkdir $out

  set record [open $out/inputs.txt w]
  foreach path [list $def {*}$lefs {*}$libs $sources_file $power_file $block_report $limits_file $rc_file] {
    if {![file exists $path]} {
      fail "cannot run: missing $path"
    }
    set line [format "%s  %d bytes  %s" $path [file size $path] \
      [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1]]
    puts $record $line
    puts "read $line"
  }
  close $record

  # LIMITS
  set limits [read_file $limits_file]
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.eE+-]+)} $limits -> limit_pct]} {
    fail "cannot run: no ir_drop_pct in $limits_file"
  }
  set macro_mw {}
  if {[regexp -line {^\s*macro_mw\s*=\s*\{([^\}]*)\}} $limits -> pairs]} {
    foreach {-> name value} [regexp -all -inline {([A-Za-z_0-9]+)\s*=\s*([0-9.eE+-]+)} $pairs] {
      dict set macro_mw $name $value
    }
  }

  if {![regexp {"power_mw":\s*([0-9.eE+-]+)} [read_file $block_report] -> block_mw]} {
    fail "cannot run: no power_mw in $block_report"
  }

  # SUPPLY FROM THE TYPICAL LIBERTY
  set supply ""
  foreach lib $libs {
    if {![string match *asap7sc7p5t* [file tail $lib]]} continue
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read_file $lib] -> volts]} {
      fail "cannot run: no nom_voltage in $lib"
    }
    if {$supply ne "" && abs($volts - $supply) > 1e-6} {
      fail "cannot run: $lib gives $volts V against $supply V"
    }
    set supply $volts
  }
  if {$supply eq ""} {
    fail "cannot run: no standard cell Liberty among IR_LIBS"
  }
  puts "supply $supply V from nom_voltage of the cell libraries"

  # LAYOUT
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_def $def
  set block [ord::get_db_block]

  # WIRE RESISTANCE
  # The technology LEF gives no resistance, and the kit's RC script stops at M7.
  # M8 and M9 take the extraction rules' values at their 40 nm minimum width,
  # in kOhm per um (0.336 and 0.356 ohm per square).
  source $rc_file
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
      fail "cannot run: $layer has no resistance"
    }
  }

  # INSTANCE POWER
  # The power table names instances without the DEF's escapes.
  set channel [open $power_file]
  set header [split [gets $channel] \t]
  if {[lindex $header 0] ne "instance" || [lindex $header 1] ne "cell" || [lindex $header end] ne "total_w"} {
    fail "cannot run: $power_file has no instance, cell and total_w columns"
  }
  set table {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set table [lindex $fields 0] [list [lindex $fields 1] [lindex $fields end]]
  }
  close $channel

  set missing {}
  set total_w 0.0
  set block_count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $table $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $table $name] cell power
    if {$cell ne $master} {
      fail "instance $name is $master in the layout and $cell in $power_file"
    }
    dict unset table $name
    if {$master eq $block_master} {
      set power [expr {$block_mw * 1e-3}]
      incr block_count
    } elseif {[dict exists $macro_mw $master]} {
      set power [expr {$power + [dict get $macro_mw $master] * 1e-3}]
    }
    set power [expr {$power * $scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total_w [expr {$total_w + $power}]
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] instances get no power from $power_file (first [lindex $missing 0])"
  }
  if {[dict size $table] > 0} {
    fail "[dict size $table] instances of $power_file are not in the layout (first [lindex [dict keys $table] 0])"
  }
  if {$block_count == 0} {
    fail "no instance of $block_master in the layout"
  }
  puts [format "power %.2f mW over %d instances, %d copies of %s at %.2f mW" \
    [expr {$total_w * 1e3}] [llength [$block getInsts]] $block_count $block_master [expr {$block_mw * $scale}]]

  # FEED POINTS
  set sources [read_file $sources_file]
  set verdict PASS
  set results [open $out/ir.txt w]
  foreach {net level} [list VDD $supply VSS 0.0] {
    if {![regexp -line "^\\s*sources\\.$net\\s*=\\s*(.*)$" $sources -> points]} {
      fail "cannot run: no sources.$net in $sources_file"
    }
    set vsrc [open $out/$net.vsrc w]
    set count 0
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([0-9.eE+-]+)\s*,\s*([0-9.eE+-]+)\s*\]} $points] {
      if {$layer ne "M9"} {
        fail "cannot run: $net source on $layer, not on M9"
      }
      puts $vsrc "$x, $y, 0.1, $level"
      incr count
    }
    close $vsrc
    if {$count == 0} {
      fail "cannot run: sources.$net lists no point"
    }

    # STATIC DROP
    set_pdnsim_net_voltage -net $net -voltage $level
    file delete -force $out/$net.voltage.csv
    utl::teeStringBegin
    set status [catch {analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv} message]
    set log [utl::teeStringEnd]
    if {$status} {
      fail "$net analysis did not finish: $message"
    }
    if {![regexp {Total power\s*:\s*([0-9.eE+-]+)} $log -> analysed_w]} {
      fail "$net analysis printed no total power"
    }
    if {abs($analysed_w - $total_w) > 0.01 * $total_w} {
      fail "$net analysis drew $analysed_w W against the $total_w W given"
    }
    if {![file exists $out/$net.voltage.csv]} {
      fail "$net analysis wrote no voltages"
    }

    # WORST NODE
    # The voltage file lists each instance's supply terminal on its lowest
    # layer, so the worst row is the worst sink of the net.
    set channel [open $out/$net.voltage.csv]
    gets $channel
    set worst ""
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] inst terminal layer x y volts
      set drop [expr {$net eq "VSS" ? $volts - $level : $level - $volts}]
      if {$worst eq "" || $drop > [lindex $worst 0]} {
        set worst [list $drop [string map {\\ {}} $inst] $layer $x $y]
      }
    }
    close $channel
    if {$worst eq ""} {
      fail "$net analysis gave no voltage"
    }
    lassign $worst drop inst layer x y
    set pct [expr {100.0 * $drop / $supply}]
    set state [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
    if {$state ne "pass"} {
      set verdict FAIL
    }
    set line [format "check-ir-top %s: worst drop %.2f mV (%.2f%% of %.3f V, limit %.2f%%) at %s (%s %.3f %.3f um) from %d feed points: %s" \
      $net [expr {$drop * 1e3}] $pct $supply $limit_pct $inst $layer $x $y $count $state]
    puts $line
    puts $results $line

    # The analysis draws each instance's power at its node's own voltage, and
    # can settle on the collapsed root, where sinks sit near the other rail.
    # Such a figure is no drop, and the check fails on it.
    if {$drop >= $supply} {
      set line "check-ir-top $net: the solution crosses the other rail, so the analysis collapsed and gives no drop"
      puts $line
      puts $results $line
    }
  }
  puts $results "check-ir-top: $verdict"
  close $results
  puts "check-ir-top: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch run_check message]} {
  fail "cannot run: $message"
}
