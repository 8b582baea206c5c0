# Scan chains, stitched by location after a first global placement
# Chains 0 to 6 share the core_clk flops evenly, and the last chain takes
# the fabric_clk flops, so no chain crosses between the clocks and needs no
# lockup latch.
source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $::scan_twin]
set chain_count $::env(SCAN_CHAINS)
set fabric_chain $::env(SCAN_FABRIC_CHAIN)
set reset_ports {core_rst_n fabric_rst_n}

# First placement
# The pins are fixed since the floorplan, so the flow skipped this step.
# The chains need locations.
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Tracing through buffers, inverters and clock gates
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return ""
}
proc source_of {net {through_gates 0}} {
    while 1 {
        set driver [driver_of $net]
        if {[lindex $driver 0] ne "pin"} { return $driver }
        set inst [[lindex $driver 1] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$through_gates && [string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list inst $inst $master]
        }
    }
}

# Scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [source_of [[$inst findITerm CLK] getNet] 1]
    if {[lindex $clock 0] ne "port"} {
        utl::error FLW 30 "[$inst getName] has no clock port behind its CLK pin"
    }
    dict set flops $inst [lindex $clock 1]
}

# Synchronizer pairs
# A first stage takes its data from the other clock, from a reset port, or
# from a constant while a reset port clears it. Its output may feed its
# second stage and nothing else, so each first stage goes into the chain
# right before its second stage and never ends a chain.
set follows {}
dict for {inst clock} $flops {
    set data [source_of [[$inst findITerm D] getNet]]
    set first 0
    switch [lindex $data 0] {
        port { set first [expr {[lindex $data 1] in $reset_ports}] }
        inst {
            set driver [lindex $data 1]
            if {[dict exists $flops $driver]} {
                set first [expr {[dict get $flops $driver] ne $clock}]
            } elseif {[string match sg13g2_tie* [lindex $data 2]]} {
                set reset [source_of [[$inst findITerm RESET_B] getNet]]
                set first [expr {[lindex $reset 0] eq "port" && [lindex $reset 1] in $reset_ports}]
            }
        }
    }
    if {!$first} continue
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
        set next [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops $next]} {
            dict set follows $inst $next
        }
    }
    if {![dict exists $follows $inst]} {
        utl::error FLW 31 "synchronizer stage [$inst getName] has no second stage"
    }
}
set seconds [dict values $follows]

# Units to order: single flops, or a first stage with its second stage
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core_units {}
set fabric_units {}
dict for {inst clock} $flops {
    if {$inst in $seconds} continue
    set unit [list $inst]
    if {[dict exists $follows $inst]} { lappend unit [dict get $follows $inst] }
    set entry [concat [location $inst] [list $unit]]
    if {$clock eq "fabric_clk"} {
        lappend fabric_units $entry
    } elseif {$clock eq "core_clk"} {
        lappend core_units $entry
    } else {
        utl::error FLW 32 "[$inst getName] runs on $clock, which no chain takes"
    }
}

# Serpentine order within a stripe: columns about 25 um wide, up and down
# in turn, and an even number of them so that the chain ends in the south
# near its scan_out pin.
proc serpentine {units} {
    if {![llength $units]} { return {} }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap unit $units { lindex $unit 0 }]
    set west [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $west + 1)}]
    set columns [expr {max(2, 2 * round($width / (50.0 * $dbu)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members {}
        foreach unit $units {
            if {min($columns - 1, int(($columns * ([lindex $unit 0] - $west)) / $width)) == $column} {
                lappend members $unit
            }
        }
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        foreach unit [lsort -integer -index 1 $direction $members] {
            lappend order {*}[lindex $unit 2]
        }
    }
    return $order
}

# Core stripes of equal flop count, west to east
set core_units [lsort -integer -index 0 $core_units]
set core_flops 0
foreach unit $core_units { incr core_flops [llength [lindex $unit 2]] }
set chains {}
set stripe {}
set counted 0
set chain 0
foreach unit $core_units {
    lappend stripe $unit
    incr counted [llength [lindex $unit 2]]
    if {$counted >= ($chain + 1) * $core_flops / ($chain_count - 1) && $chain < $chain_count - 2} {
        dict set chains $chain [serpentine $stripe]
        set stripe {}
        incr chain
    }
}
dict set chains $chain [serpentine $stripe]
dict set chains $fabric_chain [serpentine $fabric_units]

# Stitching
proc output_net {inst name} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_$name"]
        $iterm connect $net
    }
    return [$iterm getNet]
}
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block $name]
    }
    return [$bterm getNet]
}

proc remove_unread {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {[lindex $driver 0] ne "pin"} return
    set inst [[lindex $driver 1] getInst]
    if {![regexp {^sg13g2_(buf_|tie)} [[$inst getMaster] getName]]} return
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$upstream ne "NULL"} { remove_unread $upstream }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain order} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst "chain${chain}_[llength $order]_[$inst getId]"]
    }

    # scan_out was tied low in synthesis: the port leaves that net, and the
    # tie and its buffers go once nothing reads them.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_unread $old
    }
    $bterm connect $previous
    puts $report "chain $chain [dict get $flops [lindex $order 0]] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
utl::info FLW 33 "[dict size $chains] scan chains stitched over [dict size $flops] flops"
