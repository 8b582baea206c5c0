#!/usr/bin/env tclsh
# Standard-cell area of a layout by class, against its synthesis netlist
# Usage: cell_classes.tcl DEF NETLIST CORE_AREA_UM2 LEF...
# Each instance falls in exactly one class, by the name that the flow gives
# it and by its cell. A resized cell of the synthesis netlist counts at its
# synthesized size in the logic class, and the difference goes to the
# repair class. An instance that no rule places fails the script.

lassign $argv def_file netlist_file core_area
set lef_files [lrange $argv 3 end]
if {![llength $lef_files]} {
    puts "FAIL: usage: cell_classes.tcl DEF NETLIST CORE_AREA_UM2 LEF..."
    exit 1
}

proc plain {name} { string map {\\ {}} [string trimleft $name \\] }

# Cell sizes
set size [dict create]
foreach file $lef_files {
    set stream [open $file]
    set macro ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set macro $name
        } elseif {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set size $macro [expr {$width * $height}]
            set macro ""
        }
    }
    close $stream
}

# Cells of the synthesis netlist
set synthesized [dict create]
set stream [open $netlist_file]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(} $line -> cell name]} {
        dict set synthesized [plain $name] $cell
    }
}
close $stream
if {![dict size $synthesized]} {
    puts "FAIL: no cells in $netlist_file"
    exit 1
}

# Classes
set clock_names {clkbuf_* clkload* clock_trunk* sram_clock* small_clock* ready_clock* cts_*}
set repair_names {rebuffer* fanout* load_slew* max_cap* max_length* split* wire* input* output* remap* gate_clone*}
proc matches {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}
proc class_of {name cell} {
    global clock_names repair_names synthesized
    if {[string match RM_IHPSG13_* $cell]} { return macros }
    if {[regexp {^sg13g2_(fill|decap)_\d+$} $cell]} { return fill }
    if {[string match spare_* $name]} { return spares }
    if {[matches $name $clock_names]} { return clock }
    if {[string match hold* $name] || [string match sg13g2_dlygate* $cell]} { return hold }
    if {[regexp {^sg13g2_(s?dfrbp|dllr|s?lgcp)} $cell]} { return sequential }
    if {[matches $name $repair_names]} { return repair }
    if {[string match sg13g2_antennanp* $cell] || [string match sg13g2_tie* $cell]} { return logic }
    if {[dict exists $synthesized $name]} { return logic }
    return ""
}

set area [dict create]
set count [dict create]
foreach class {sequential logic repair hold clock spares macros fill} {
    dict set area $class 0.0
    dict set count $class 0
}
set resized 0
set resized_area 0.0
set unknown {}
set stream [open $def_file]
set inside 0
set seen 0
while {[gets $stream line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; set seen 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$inside || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name cell]} continue
    set name [plain $name]
    if {![dict exists $size $cell]} {
        puts "FAIL: no LEF size for $cell"
        exit 1
    }
    set class [class_of $name $cell]
    if {$class eq ""} { lappend unknown "$name $cell"; continue }
    set cell_area [dict get $size $cell]
    if {$class eq "logic" && [dict exists $synthesized $name] && [dict get $synthesized $name] ne $cell} {
        set original [dict get $synthesized $name]
        if {![dict exists $size $original]} {
            puts "FAIL: no LEF size for $original"
            exit 1
        }
        incr resized
        set resized_area [expr {$resized_area + $cell_area - [dict get $size $original]}]
        set cell_area [dict get $size $original]
    }
    dict set area $class [expr {[dict get $area $class] + $cell_area}]
    dict incr count $class
}
close $stream
if {!$seen} {
    puts "FAIL: no COMPONENTS section in $def_file"
    exit 1
}
if {[llength $unknown]} {
    foreach entry [lrange $unknown 0 19] { puts "unclassified: $entry" }
    puts "FAIL: [llength $unknown] instances in no class"
    exit 1
}
dict set area repair [expr {[dict get $area repair] + $resized_area}]

# Table
set labels {
    sequential "scan flops and clock gates"
    logic "logic"
    repair "setup repair and resizing"
    hold "hold buffers"
    clock "clock tree"
    spares "spares"
}
set cells 0.0
set instances 0
dict for {class label} $labels {
    set cells [expr {$cells + [dict get $area $class]}]
    incr instances [dict get $count $class]
}
puts "class,instances,area_um2,share_pct"
dict for {class label} $labels {
    puts [format "%s,%d,%.0f,%.1f" $label [dict get $count $class] [dict get $area $class] \
        [expr {100.0 * [dict get $area $class] / $cells}]]
}
puts [format "resized cells of the synthesis netlist,%d,%.0f," $resized $resized_area]
puts [format "standard cells,%d,%.0f,100.0" $instances $cells]
puts [format "macros,%d,%.0f," [dict get $count macros] [dict get $area macros]]
puts [format "fill and decap,%d,%.0f," [dict get $count fill] [dict get $area fill]]
puts [format "utilization_pct,,%.2f," [expr {100.0 * ($cells + [dict get $area macros]) / $core_area}]]
