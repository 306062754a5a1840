# Reads every Liberty file of a list. The kit's clock gates time CLK to GCLK
# only under "when ENA or SE", which leaves the arc unused wherever ENA or SE
# is held at 1 by case analysis. That is removed in a run-time copy, so gated
# registers stay clocked in shift mode.
proc read_liberty_list {list_file copy_dir} {
  if {![file exists $list_file]} {
    error "missing $list_file"
  }
  set channel [open $list_file]
  set paths [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $paths] == 0} {
    error "$list_file lists no Liberty file"
  }
  file mkdir $copy_dir
  foreach path $paths {
    set path [string trim $path]
    if {![file exists $path]} {
      error "missing $path, listed in $list_file"
    }
    set channel [open $path rb]
    if {[string match *.gz $path]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count > 0} {
      set path [file join $copy_dir [file rootname [file tail [string map {.gz ""} $path]]].lib]
      set channel [open $path w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty $path
  }
}

# Each SPEF file's own divider is used while it is read.
proc read_parasitics {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  set status [read_spef {*}$args $file]
  sta::set_path_divider /
  if {!$status} {
    error "$file was not read"
  }
}

# Layout netlists hold tap, filler and decap cells, which have no Liberty view
# and would stop the link. They get empty cells in a run-time library.
proc read_physical_only_cells {netlists copy_dir} {
  set masters {}
  foreach netlist $netlists {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    foreach {match master} [regexp -all -inline -line {^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s} $text] {
      dict set masters $master 1
    }
  }
  if {[dict size $masters] == 0} {
    return
  }
  set path [file join $copy_dir physical_only.lib]
  set channel [open $path w]
  puts $channel "library (physical_only) {"
  puts $channel "  delay_model : table_lookup;"
  puts $channel "  capacitive_load_unit (1,ff);"
  puts $channel "  current_unit : \"1mA\";"
  puts $channel "  leakage_power_unit : \"1pW\";"
  puts $channel "  pulling_resistance_unit : \"1kohm\";"
  puts $channel "  time_unit : \"1ps\";"
  puts $channel "  voltage_unit : \"1V\";"
  foreach master [dict keys $masters] {
    puts $channel "  cell ($master) {"
    puts $channel "    area : 0;"
    puts $channel "  }"
  }
  puts $channel "}"
  close $channel
  read_liberty $path
}

# Links the top with the netlists of its hardened block and reads the
# parasitics of both levels, the block's once for each instance. Returns the
# number of drivers left without parasitics. With no top parasitics given,
# none are read and -1 is returned.
proc load_flat_design {libs copy_dir netlists top top_spef blocks block_spef report} {
  read_liberty_list $libs $copy_dir
  read_physical_only_cells $netlists $copy_dir
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {![link_design -no_black_boxes $top]} {
    error "$top does not link"
  }
  foreach block $blocks {
    if {[get_cells -quiet $block] eq ""} {
      error "no instance $block in $top"
    }
  }
  if {$top_spef eq ""} {
    return -1
  }
  read_parasitics $top_spef
  foreach block $blocks {
    read_parasitics $block_spef -path $block
  }
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "no annotation count in $report"
  }

  # A driver whose net reaches no load (a full adder's unused carry, say) has
  # no wire to extract, so only loaded drivers count as missing parasitics.
  set loaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      incr loaded
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
    if {[llength $loads] || [llength $ports]} {
      incr loaded
    }
  }
  set channel [open $report a]
  puts $channel "Of these, $loaded drive a load."
  close $channel
  return $loaded
}
