#!/usr/bin/env tclsh
# Usage: tclsh scripts/kit_cells.tcl PLATFORM_DIR OUT_DIR

if {[llength $argv] != 2} {
    puts stderr "usage: kit_cells.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}
lassign $argv platform out

proc fail {text} {
    puts stderr "kit_cells: $text"
    exit 1
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_lines {path lines} {
    set channel [open $path.tmp w]
    puts -nonewline $channel [join $lines \n]
    if {[llength $lines]} { puts $channel "" }
    close $channel
    file rename -force $path.tmp $path
}

proc only_file {pattern} {
    set found [lsort [glob -nocomplain -types f $pattern]]
    if {[llength $found] != 1} {
        fail "expected one file for $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc liberty_cells {text} {
    set cells {}
    foreach {all name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
        lappend cells $name
    }
    return [lsort -unique $cells]
}

proc lef_macros {text} {
    set macros {}
    foreach {all name} [regexp -all -inline -line {^MACRO\s+(\S+)\s*$} $text] {
        lappend macros $name
    }
    return [lsort -unique $macros]
}

# Structure names are STRNAME records (type 6) of the stream file.
proc gds_structures {path} {
    set data [read_text $path]
    set size [string length $data]
    set names {}
    set at 0
    while {$at + 4 <= $size} {
        binary scan $data @${at}Sucu length type
        if {$length < 4} {
            fail "$path: broken record at byte $at"
        }
        if {$type == 6} {
            lappend names [string trimright [string range $data $at+4 [expr {$at + $length - 1}]] "\0"]
        }
        if {$type == 4} break
        incr at $length
    }
    if {$type != 4} {
        fail "$path: no end of library record"
    }
    return [lsort -unique $names]
}

proc same_sets {a b} {
    expr {[lsort -unique $a] eq [lsort -unique $b]}
}

# FLAVOURS
# Names of the LEF and GDS files, the Liberty tag and the cell suffix
set kept {
    L    LVT  _ASAP7_75t_L
    R    RVT  _ASAP7_75t_R
    SRAM SRAM _ASAP7_75t_SRAM
}
set dropped {
    SL   SLVT _ASAP7_75t_SL
}
set corners {SS TT FF}
set macros {fakeram_256x64 fakeregfile_128x64}

set lib_dir $platform/lib/NLDM
set tech_lef [only_file $platform/lef/asap7_tech_*.lef]

file mkdir $out/lib

# LIBERTY BY FAMILY
# The multi-bit flops (*_FAKE.lib) carry placeholder timing and have no layout,
# so they are no part of the released libraries and stay out.
proc family_files {lib_dir tag corner} {
    set families [dict create]
    foreach path [lsort [glob -nocomplain -types f $lib_dir/asap7sc7p5t_*_${tag}_${corner}_nldm_*.lib*]] {
        set name [file tail $path]
        if {[string match *_FAKE.lib $name]} continue
        if {![regexp "^asap7sc7p5t_(\[A-Z\]+)_${tag}_${corner}_nldm_(\[0-9\]+)\\.lib(\\.gz)?\$" $name -> family date]} {
            fail "unexpected Liberty name $name"
        }
        dict lappend families $family $path
    }
    return $families
}

set cells {}
set lib_lists [dict create]
set cells_by_flavour [dict create]

foreach {flavour tag suffix} [concat $kept $dropped] {
    set is_kept [expr {$flavour ne "SL"}]
    set flavour_cells {}
    foreach corner $corners {
        set families [family_files $lib_dir $tag $corner]
        if {[dict size $families] == 0} {
            fail "no Liberty for $tag at $corner"
        }
        set corner_cells {}
        dict for {family paths} $families {
            # A family released twice must hold the same text, so either copy serves.
            set text [read_text [lindex $paths 0]]
            foreach other [lrange $paths 1 end] {
                if {[read_text $other] ne $text} {
                    fail "[file tail $other] differs from [file tail [lindex $paths 0]]"
                }
            }
            set names [liberty_cells $text]
            if {![llength $names]} {
                fail "no cell in [file tail [lindex $paths 0]]"
            }
            foreach name $names {
                set is_slvt [string match *_SL $name]
                if {$is_kept && $is_slvt} {
                    fail "SLVT cell $name in [file tail [lindex $paths 0]]"
                }
                if {!$is_kept && !$is_slvt} {
                    fail "cell $name would be dropped with [file tail [lindex $paths 0]]"
                }
                if {![string match *$suffix $name]} {
                    fail "cell $name does not end in $suffix"
                }
            }
            lappend corner_cells {*}$names
            if {$is_kept} {
                set plain $out/lib/[file rootname [file tail [lindex $paths 0]]]
                if {![string match *.gz [lindex $paths 0]]} {
                    set plain $out/lib/[file tail [lindex $paths 0]]
                }
                set channel [open $plain.tmp wb]
                puts -nonewline $channel $text
                close $channel
                file rename -force $plain.tmp $plain
                dict lappend lib_lists $corner $plain
            }
        }
        if {$corner eq [lindex $corners 0]} {
            set flavour_cells $corner_cells
        } elseif {![same_sets $flavour_cells $corner_cells]} {
            fail "$tag cells at $corner differ from those at [lindex $corners 0]"
        }
    }

    # LEF AND GDS
    set lef [only_file $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
    set gds [only_file $platform/gds/asap7sc7p5t_28_${flavour}_*.gds]
    set lef_cells [lef_macros [read_text $lef]]
    set gds_cells [gds_structures $gds]
    foreach name $flavour_cells {
        if {$name ni $lef_cells} {
            fail "$name has Liberty but no LEF view"
        }
    }
    if {![same_sets $lef_cells $gds_cells]} {
        fail "[file tail $lef] and [file tail $gds] hold different cells"
    }
    foreach name $lef_cells {
        if {[string match *_SL $name] != !$is_kept} {
            fail "[file tail $lef] holds $name"
        }
    }
    if {$is_kept} {
        lappend cells {*}$lef_cells
        lappend lef_list $lef
        lappend gds_list $gds
    }
    dict set cells_by_flavour $flavour [llength $lef_cells]
}

# MACROS
# The fake memories have one Liberty view for every corner and no GDS.
set macro_lefs {}
foreach macro $macros {
    set lef [only_file $platform/lef/$macro.lef]
    set lib [only_file $lib_dir/$macro.lib]
    if {[lef_macros [read_text $lef]] ne [list $macro]} {
        fail "[file tail $lef] does not hold $macro alone"
    }
    if {[liberty_cells [read_text $lib]] ne [list $macro]} {
        fail "[file tail $lib] does not hold $macro alone"
    }
    foreach corner $corners {
        dict lappend lib_lists $corner $lib
    }
    lappend macro_lefs $lef
    foreach gds [glob -nocomplain -types f $platform/gds/$macro.gds*] {
        lappend gds_list $gds
    }
    lappend cells $macro
}

# OUTPUT
set cells [lsort -unique $cells]
foreach name $cells {
    if {[string match *_SL $name]} {
        fail "SLVT cell $name in the list"
    }
}
write_lines $out/cells.txt $cells
foreach corner $corners {
    write_lines $out/lib_$corner.list [dict get $lib_lists $corner]
}
write_lines $out/lef.list [concat [list $tech_lef] $lef_list $macro_lefs]
write_lines $out/gds.list $gds_list

set summary {}
dict for {flavour count} $cells_by_flavour {
    lappend summary "$flavour $count"
}
puts "kit_cells: [llength $cells] cells ([join $summary {, }]; SL dropped), [llength $macros] macros"
