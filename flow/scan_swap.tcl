source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set inverter [$db findMaster $scan_inverter_cell]

# FLOP SWAP
# SDFH has only QN, which gives the inverse of the sampled data like DFFHQN,
# so those swap pin for pin. A flop with Q gets an inverter behind QN, and
# the scan path is later taken from QN ahead of that inverter.
set swapped 0
set inverted 0
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* $master_name]} {
      set suffix [string range $master_name [string length $plain] end]
      lappend flops [list $inst [$db findMaster ${scan}$suffix]]
    }
  }
}

foreach entry $flops {
  lassign $entry inst scan_master
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data  [[$inst findITerm D] getNet]
  set output_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
  set output [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm SE] connect $scan_enable
  if {$output_pin eq "QN"} {
    if {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
  } else {
    set flop_out [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $flop_out
    set buffer [odb::dbInst_create $block $inverter ${name}_q_inverter]
    [$buffer findITerm A] connect $flop_out
    if {$output ne "NULL"} {
      [$buffer findITerm Y] connect $output
    }
    incr inverted
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $inverted of them with an output inverter"
if {$swapped == 0} {
  error "scan: no flop matched the scan flop map"
}

global_connect
save_stage 1_2_scan
