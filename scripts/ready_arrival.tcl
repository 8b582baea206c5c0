# Clock arrival at the registers that capture out_ready, routed layout, one corner

set failures 0
foreach name {ROUTED_DEF READ_SPEF CORNER MODE_SDC READY_LEAD_LIMIT} {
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
set lead_limit $::env(READY_LEAD_LIMIT)
if {![string is double -strict $lead_limit]} {
    puts "FAIL: READY_LEAD_LIMIT $lead_limit is not a number"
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
puts "ready arrival, $mode, $corner corner"

# Mean arrival of core_clk
# Taken as in the clock report, so that both reports give the same mean:
# every register on the rising edge, macros left out, each one midway
# between its early and late arrival.
set block [ord::get_db_block]
set arrivals {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set arrivals [$inst getName] [expr {($late + $early) / 2.0}]
}
if {![dict size $arrivals]} {
    puts "FAIL: no core_clk registers"
    exit 1
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "core_clk: %d registers, mean %.3f ns" [llength $values] $mean]

# Registers behind out_ready
# The port is traced through buffers and gates to the first registers,
# as the clock report traces every port.
set port [$block findBTerm out_ready]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL: no out_ready port or net in $::env(ROUTED_DEF)"
    exit 1
}
set captures {}
set seen {}
set queue [list [$port getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![$iterm isInputSignal]} continue
        if {[string match sg13g2_*df* [$master getName]]} {
            dict lappend captures [$inst getName] [[$iterm getMTerm] getName]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
puts [format "out_ready: %d registers through %d nets" [dict size $captures] [dict size $seen]]
if {![dict size $captures]} {
    puts "FAIL: out_ready reaches no register"
    exit 1
}

# Lead of each register before the mean
set leads {}
dict for {register pins} $captures {
    if {![dict exists $arrivals $register]} {
        puts "FAIL: $register captures out_ready but is no core_clk register"
        incr failures
        continue
    }
    dict set leads $register [expr {$mean - [dict get $arrivals $register]}]
}
foreach {register lead} [lsort -stride 2 -index 1 -real -decreasing $leads] {
    set pins [join [dict get $captures $register] ,]
    set name [string map {\\ ""} $register]
    puts [format "info: %-44s arrival %6.3f ns, lead %6.3f ns" "$name ($pins)" \
        [dict get $arrivals $register] $lead]
}
if {[dict size $leads]} {
    set worst [tcl::mathfunc::max {*}[dict values $leads]]
    set verdict [expr {$worst <= $lead_limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s: %-44s %7.3f ns  limit %.3f" $verdict "out_ready register lead before the mean" $worst $lead_limit]
}

# Setup slack from the port
# The clock report's SPEF is one nominal extraction, not scaled to the
# corner as the hand-off SPEF is, so this slack sits a few tens of ps off
# the worst-path report's. It is printed for reference only.
set paths [find_timing_paths -from [get_ports out_ready] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
if {![llength $paths]} {
    puts "FAIL: no setup path from out_ready"
    incr failures
} else {
    set worst_path [lindex $paths 0]
    foreach path_end $paths {
        if {[get_property $path_end slack] < [get_property $worst_path slack]} {
            set worst_path $path_end
        }
    }
    puts [format "info: %-44s %7.3f ns to %s" "worst setup slack from out_ready" \
        [get_property $worst_path slack] [get_full_name [get_property $worst_path endpoint]]]
}

puts [expr {$failures ? "ready arrival: $failures failed" : "ready arrival: within the limit"}]
exit [expr {$failures ? 1 : 0}]
