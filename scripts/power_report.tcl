# Power of a layout at the typical corner from a bench run's activity

# Activity from the simulator's SAIF file
# The file holds nets only, with the kit's cells as leaves, and read_saif
# takes a leaf's pins from the cell's own entries, so it annotates only the
# ports. The file is read here instead, and each net's toggle rate and duty
# go on every pin of the net. Returns the net and pin counts and the
# activity of the nets named in held.
proc annotate_activity {path scope held} {
    set units {fs 1e-6 ps 1e-3 ns 1.0 us 1e3 ms 1e6 s 1e9}
    set scope_path [split $scope /]
    set stream [open $path]
    set duration_ns ""
    set timescale_ns ""
    set groups {}
    set nets 0
    set missing 0
    set pins_set 0
    set held_activity {}
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue

        if {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DATE|DIVIDER)\M} $line -> key]} {
            if {$key eq "SAIFILE"} { lappend groups file }
            continue
        }
        if {[regexp {^\(TIMESCALE\s+(1|10|100)\s*(fs|ps|ns|us|ms|s)\)$} $line -> scale unit]} {
            set timescale_ns [expr {$scale * [dict get $units $unit]}]
            continue
        }
        if {[regexp {^\(DURATION\s+(\d+)\)$} $line -> value]} {
            if {$timescale_ns eq ""} { error "$path line $number: DURATION before TIMESCALE" }
            set duration_ns [expr {$value * $timescale_ns}]
            continue
        }
        if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
            lappend groups [list instance [regsub -all {\\(.)} $name {\1}]]
            continue
        }
        if {$line eq "(NET" || $line eq "(PORT"} {
            lappend groups net
            continue
        }
        if {$line eq ")"} {
            if {[llength $groups] == 0} { error "$path line $number: unbalanced parenthesis" }
            set groups [lrange $groups 0 end-1]
            continue
        }
        if {[lindex $groups end] ne "net" \
                || ![regexp {^\((\S+)\s+((?:\((?:T0|T1|TX|TZ|TB|TC|IG|TGC)\s+\d+\)\s*)+)\)$} $line -> name counts]} {
            error "$path line $number: unread line '$line'"
        }

        # Net of the scope
        set instances {}
        foreach group $groups {
            if {[lindex $group 0] eq "instance"} { lappend instances [lindex $group 1] }
        }
        if {$instances ne $scope_path} continue
        if {$duration_ns eq "" || $duration_ns <= 0} { error "$path: no DURATION before the first net" }
        set toggles 0
        set high 0
        foreach {- key value} [regexp -all -inline {\((\w+)\s+(\d+)\)} $counts] {
            if {$key eq "TC"} { set toggles $value }
            if {$key eq "T1"} { set high $value }
        }
        set density [expr {$toggles / $duration_ns}]
        set duty [expr {min(1.0, $high * $timescale_ns / $duration_ns)}]
        set name [regsub -all {\\(.)} $name {\1}]
        if {$name in $held} { dict set held_activity $name [list $toggles $duty] }
        incr nets
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            if {$missing < 5} { puts "info: net $name of the activity file is not in the layout" }
            incr missing
            continue
        }
        set pins [get_pins -quiet -of_objects $net]
        set port [get_ports -quiet $name]
        if {$port ne ""} { lappend pins [sta::get_port_pin $port] }
        if {[llength $pins] == 0} continue
        set_power_activity -pins $pins -density $density -duty $duty
        incr pins_set [llength $pins]
    }
    close $stream
    if {[llength $groups] != 0} { error "$path ends inside a group" }
    if {$nets == 0} { error "$path has no nets under $scope" }
    return [dict create nets $nets missing $missing pins $pins_set duration_ns $duration_ns held $held_activity]
}

# Share of the pins that need an activity and have one from the file, as
# the timer counts them. Fails under the given share.
proc check_annotation {report_file minimum} {
    report_activity_annotation > $report_file
    set annotated 0
    set unannotated ""
    set stream [open $report_file]
    while {[gets $stream line] >= 0} {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} { error "$report_file: unread line '$line'" }
        if {$origin eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
    }
    close $stream
    if {$unannotated eq ""} { error "$report_file has no count of unannotated pins" }
    set total [expr {$annotated + $unannotated}]
    set share [expr {$total > 0 ? double($annotated) / $total : 0.0}]
    puts [format "info: %d of %d pins annotated (%.2f%%), %d without activity" $annotated $total [expr {100 * $share}] $unannotated]
    if {$share < $minimum} {
        error [format "only %.2f%% of the pins have an activity from the file, under %.0f%%" [expr {100 * $share}] [expr {100 * $minimum}]]
    }
    return $share
}

# The grid current script takes the two procedures above and nothing else.
if {[info exists ::activity_procedures_only]} return

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    set path $::env($name)
    if {![file isfile $path] || [file size $path] == 0} { fail "$name: $path is missing or empty" }
    return $path
}

set def [input_file POWER_DEF]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $macros {
    lappend lefs $sram/lef/$macro.lef
    lappend libraries $sram/lib/${macro}_typ_1p20V_25C.lib
}
foreach path [concat $lefs $libraries] {
    if {![file isfile $path]} { fail "$path is missing" }
}

# Netlist for the simulator
if {[info exists ::env(POWER_NETLIST_OUT)]} {
    foreach lef $lefs { read_lef $lef }
    read_def $def
    write_verilog $::env(POWER_NETLIST_OUT)
    exit 0
}

set sdc [input_file POWER_SDC]
set activity_file [input_file POWER_ACTIVITY]
if {![info exists ::env(POWER_REPORT_DIR)] || $::env(POWER_REPORT_DIR) eq ""} { fail "POWER_REPORT_DIR is not set" }
set report_dir $::env(POWER_REPORT_DIR)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "cwd_rx_tb/dut"}]
set held [expr {[info exists ::env(POWER_HELD_LOW)] ? $::env(POWER_HELD_LOW) : ""}]
file mkdir $report_dir

# Design at the typical corner
foreach lef $lefs { read_lef $lef }
foreach library $libraries { read_liberty $library }
read_def $def
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Parasitics
# Without a SPEF, a layout before routing is estimated from its placement
# with the platform's wire RC.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    set spef [input_file POWER_SPEF]
    read_spef $spef
    puts "info: parasitics from $spef"
} else {
    estimate_parasitics -placement
    puts "info: parasitics estimated from the placement"
}

# Activity
if {[catch {annotate_activity $activity_file $scope $held} activity]} { fail $activity }
puts [format "info: %d nets of %s over %.3f us, %d of them not in the layout, %d pins set" \
    [dict get $activity nets] $activity_file [expr {[dict get $activity duration_ns] / 1e3}] \
    [dict get $activity missing] [dict get $activity pins]]
if {[dict get $activity missing] > 0} { fail "the activity file is not of this layout's netlist" }
if {[catch {check_annotation $report_dir/annotation.txt 0.95} message]} { fail $message }

# Nets that must stay low for the whole window, such as the enable of a
# frozen run
foreach name $held {
    if {![dict exists $activity held $name]} { fail "$name is not in $activity_file" }
    lassign [dict get $activity held $name] toggles duty
    if {$toggles != 0 || $duty > 0} {
        fail [format "%s is high for %.2f%% of the window (toggle count %d), not low throughout" $name [expr {100 * $duty}] $toggles]
    }
    puts "info: $name low for the whole window"
}

# Power by group
# design_power gives internal, switching, leakage and total power in watts,
# first of the whole design and then of the sequential, combinational,
# clock, macro and pad groups.
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} { fail "design_power gave [llength $power] values, not 24" }
foreach value $power {
    if {![string is double -strict $value]} { fail "design_power gave '$value'" }
}
set groups {total registers combinational clock sram pad}
set parts {internal switching leakage total}
proc milliwatts {group part} {
    global power groups parts
    return [expr {1e3 * [lindex $power [expr {4 * [lsearch $groups $group] + [lsearch $parts $part]}]]}]
}
foreach part {total internal switching leakage} {
    puts [format "power %-14s %8.3f mW" $part [milliwatts total $part]]
}
foreach group {clock registers combinational sram} {
    puts [format "power %-14s %8.3f mW" $group [milliwatts $group total]]
}
if {[milliwatts pad total] != 0} { fail "the pad group draws [milliwatts pad total] mW" }

# Power by instance
set scene [sta::cmd_scene]
set rows {}
foreach inst [get_cells *] {
    set values [sta::instance_power $inst $scene]
    if {[llength $values] != 4} { fail "instance_power gave '$values' for [get_full_name $inst]" }
    lappend rows [list [get_full_name $inst] [get_property $inst ref_name] {*}$values]
}
set stream [open $report_dir/instances.tsv w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach row [lsort -index 0 $rows] { puts $stream [join $row \t] }
close $stream
puts "info: [llength $rows] instances in $report_dir/instances.tsv"
