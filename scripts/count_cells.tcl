#!/usr/bin/env tclsh
# Cells by unit from a netlist that keeps the units' hierarchy, with buffers
# and ties counted apart. Usage: count_cells.tcl NETLIST TOP

lassign $argv netlist top
set channel [open $netlist]
set text [read $channel]
close $channel

# Instances of each module, by the type that each one names
set modules {}
set current ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*module\s+([\w$]+)} $line -> name]} {
        set current $name
        dict set modules $current {}
    } elseif {[regexp {^\s*endmodule} $line]} {
        set current ""
    } elseif {$current ne "" && [regexp {^\s*([\w$]+)\s+(\\\S+|\w+)\s*\(} $line -> type]} {
        if {$type ni {input output inout wire assign module}} {
            dict lappend modules $current $type
        }
    }
}

proc kind {type} {
    switch -glob $type {
        RM_IHPSG13_* { return macros }
        sg13g2_buf_* { return buffers }
        sg13g2_tie*  { return ties }
        default      { return cells }
    }
}

# Totals of one module, its kept submodules included
proc totals {name} {
    global modules
    set sums {cells 0 buffers 0 ties 0 macros 0}
    foreach type [dict get $modules $name] {
        if {[dict exists $modules $type]} {
            dict for {kind count} [totals $type] { dict incr sums $kind $count }
        } else {
            dict incr sums [kind $type]
        }
    }
    return $sums
}

puts [format "%-18s %6s %8s %8s %6s %6s" unit copies cells buffers ties macros]
set glue {cells 0 buffers 0 ties 0 macros 0}
# Copies of a module built for other parameters count as one unit.
set units {}
foreach type [dict get $modules $top] {
    if {[dict exists $modules $type]} {
        regsub {(__[0-9a-f]+|\$\d+)$} $type {} unit
        dict incr units $unit,copies
        dict for {kind count} [totals $type] { dict incr units $unit,$kind $count }
    } else {
        dict incr glue [kind $type]
    }
}
foreach unit [lsort -unique [lmap key [dict keys $units] { lindex [split $key ,] 0 }]] {
    puts [format "%-18s %6d %8d %8d %6d %6d" $unit {*}[lmap kind {copies cells buffers ties macros} {
        expr {[dict exists $units $unit,$kind] ? [dict get $units $unit,$kind] : 0}
    }]]
}
puts [format "%-18s %6s %8d %8d %6d %6d" "top level" - {*}[dict values $glue]]
puts [format "%-18s %6s %8d %8d %6d %6d" total - {*}[dict values [totals $top]]]
