#!/usr/bin/env tclsh
# Usage: tclsh scripts/slvt_count.tcl FILE.v|FILE.def [..]
# Exit 0 with no SLVT instance, 1 with any, 2 where a file can't be read whole.

proc fail {path text} {
    puts stderr "slvt_count: $path: $text"
    exit 2
}

proc read_text {path} {
    if {![file isfile $path]} {
        fail $path "no such file"
    }
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc is_slvt {master} {
    string match *_SL $master
}

# VERILOG
# Every statement must be a module header, a declaration, an assignment or an
# instance. Anything else stops the count, since an instance could hide in it.
proc verilog_masters {path text} {
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all -line {//.*$} $text "" text
    regsub -all {\(\*.*?\*\)} $text " " text
    regsub -all {\\\S+} $text " escaped_name " text
    regsub -all {\mendmodule\M} $text "endmodule;" text

    set modules [dict create]
    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {$statement eq ""} continue
        if {[regexp {^module\s+([A-Za-z_][\w$]*)} $statement -> name]} {
            set module $name
            dict set modules $module [dict create]
            continue
        }
        if {$statement eq "endmodule"} {
            set module ""
            continue
        }
        if {$module eq ""} {
            if {[regexp {^`\w+} $statement]} continue
            fail $path "statement outside a module: [string range $statement 0 60]"
        }
        if {[regexp {^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam|specparam)\M} $statement]} {
            continue
        }
        if {[regexp {^([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?([A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\((.*)\)$} $statement -> master instance]} {
            dict update modules $module counts {
                dict incr counts $master
            }
            continue
        }
        fail $path "unparsed statement in $module: [string range $statement 0 60]"
    }
    if {![dict size $modules]} {
        fail $path "no module"
    }
    return $modules
}

# Instances of every top module, with each submodule counted once per place.
proc flat_counts {modules} {
    set used {}
    dict for {module counts} $modules {
        dict for {master count} $counts {
            if {[dict exists $modules $master]} {
                lappend used $master
            }
        }
    }
    set total [dict create]
    dict for {module counts} $modules {
        if {$module ni $used} {
            set total [merge_counts $total [expand $modules $module {}] 1]
        }
    }
    return $total
}

proc expand {modules module path} {
    if {$module in $path} {
        error "module $module instantiates itself"
    }
    set flat [dict create]
    dict for {master count} [dict get $modules $module] {
        if {[dict exists $modules $master]} {
            set flat [merge_counts $flat [expand $modules $master [concat $path $module]] $count]
        } else {
            dict incr flat $master $count
        }
    }
    return $flat
}

proc merge_counts {into counts factor} {
    dict for {master count} $counts {
        dict incr into $master [expr {$count * $factor}]
    }
    return $into
}

# DEF
proc def_masters {path text} {
    if {![regexp {\mCOMPONENTS\s+(\d+)\s*;(.*?)\mEND\s+COMPONENTS\M} $text -> declared section]} {
        fail $path "no COMPONENTS section"
    }
    set counts [dict create]
    set found 0
    set start 1
    set tokens [regexp -all -inline {\S+} $section]
    for {set at 0} {$at < [llength $tokens]} {incr at} {
        set token [lindex $tokens $at]
        if {$start} {
            if {$token ne "-"} {
                fail $path "unparsed component entry at '$token'"
            }
            set master [lindex $tokens [expr {$at + 2}]]
            if {$master eq "" || $master eq ";"} {
                fail $path "component without a master"
            }
            dict incr counts $master
            incr found
            incr at 2
            set start 0
        } elseif {$token eq ";"} {
            set start 1
        }
    }
    if {!$start} {
        fail $path "last component is not closed"
    }
    if {$found != $declared} {
        fail $path "COMPONENTS declares $declared, $found read"
    }
    return $counts
}

# COUNT
if {![llength $argv]} {
    puts stderr "usage: slvt_count.tcl FILE.v|FILE.def .."
    exit 2
}
set status 0
foreach path $argv {
    set text [read_text $path]
    if {[regexp {\.def(\.gz)?$} $path]} {
        set counts [def_masters $path $text]
    } elseif {[regexp {\.s?v(\.gz)?$} $path]} {
        set counts [flat_counts [verilog_masters $path $text]]
    } else {
        fail $path "neither Verilog (.v) nor DEF (.def)"
    }
    set instances 0
    set slvt 0
    set offenders {}
    dict for {master count} $counts {
        incr instances $count
        if {[is_slvt $master]} {
            incr slvt $count
            lappend offenders "$master $count"
        }
    }
    if {$instances == 0} {
        fail $path "no instance"
    }
    puts "slvt_count: $path: $slvt SLVT of $instances instances"
    foreach line [lsort $offenders] {
        puts "  $line"
    }
    if {$slvt > 0} {
        set status 1
    }
}
exit $status
