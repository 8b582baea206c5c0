# Delay from the reset ports to cmd_ready through the clears, routed layout, one corner

set failures 0
foreach name {ROUTED_DEF READ_SPEF CORNER MODE_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        incr failures
    }
}
if {$failures} {
    exit 1
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    puts "FAIL: corner $corner is neither slow nor fast"
    exit 1
}

# Files of the kit and of the layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro $macros {
    lappend lefs $sram/lef/$macro.lef
    lappend libraries $sram/lib/${macro}_$macro_corner.lib
}
foreach file [concat $lefs $libraries $platform/setRC.tcl $::env(ROUTED_DEF) $::env(READ_SPEF) $::env(MODE_SDC)] {
    if {![file readable $file] || [file size $file] == 0} {
        puts "FAIL: $file is missing or empty"
        incr failures
    }
}
if {$failures} {
    exit 1
}

foreach lef $lefs {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(READ_SPEF)

set mode [file rootname [file tail $::env(MODE_SDC)]]
puts "reset to cmd_ready, $mode, $corner corner"

# Limit
# The core domain enters reset at the second core_clk edge that samples
# core_rst_n low, so never sooner than one core period after the fall.
# cmd_ready has to be low by then. RESET_READY_LIMIT stands in for the
# period only to show that the check fails.
set period [get_property [get_clocks core_clk] period]
set limit $period
if {[info exists ::env(RESET_READY_LIMIT)] && $::env(RESET_READY_LIMIT) ne ""} {
    set limit $::env(RESET_READY_LIMIT)
}
if {![string is double -strict $limit] || $limit <= 0} {
    puts "FAIL: limit $limit is not a positive number"
    exit 1
}

# Paths through the clear pins
# The timing checks stop at a register's clear pin, so the arcs from the
# clear to Q are turned on here to follow the fall to the port.
sta::set_preset_clr_arcs_enabled 1
foreach port {core_rst_n fabric_rst_n} {
    set paths [find_timing_paths -fall_from [get_ports $port] -to [get_ports cmd_ready] -unconstrained \
        -path_delay max]
    if {![llength $paths]} {
        puts "FAIL: no path from $port to cmd_ready"
        incr failures
        continue
    }
    set points [get_property [lindex $paths 0] points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set verdict [expr {$delay <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s: %s falls to cmd_ready low in %.3f ns, limit %.3f ns" $verdict $port $delay $limit]
}
if {$failures} {
    exit 1
}
