# Scan chains of a placed or routed cwd_rx, traced through its netlist

set chain_count 8
set fabric_chain 7
set clock_ports {core_clk fabric_clk}
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# Design
foreach lef $::env(SCAN_LEFS) { read_lef $lef }
if {[info exists ::env(SCAN_DEF)]} {
    read_def $::env(SCAN_DEF)
    set source $::env(SCAN_DEF)
} else {
    read_verilog $::env(SCAN_NETLIST)
    link_design cwd_rx
    set source $::env(SCAN_NETLIST)
}
set block [ord::get_db_block]
if {[info exists ::env(SCAN_NETLIST_OUT)]} {
    write_verilog $::env(SCAN_NETLIST_OUT)
}

# Cell classes
proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}
# Repeaters pass the shift path on, an inverter flips it. Hold repair puts
# delay cells on the shift paths, so they count as repeaters too.
proc repeater_polarity {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} { return 0 }
    if {[regexp {^sg13g2_inv_} $master]} { return 1 }
    return ""
}

# Driver of a net: a port, or an instance output pin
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

# Port behind a clock or enable pin, through repeaters and clock gates
proc port_behind {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "an undriven net" }
        if {[lindex $driver 0] ne "pin"} { return [lindex $driver 1] }
        set inst [[lindex $driver 1] getInst]
        set master [[$inst getMaster] getName]
        if {[repeater_polarity $inst] ne ""} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "[$inst getName] ($master)"
        }
    }
    return "a loop"
}

# Shift-path loads of a net: scan data pins and scan_out ports reached
# through repeaters, each with its polarity
proc shift_loads {net polarity} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $polarity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $inst]} {
            lappend loads [list flop $inst $polarity]
            continue
        }
        set flip [repeater_polarity $inst]
        if {$flip eq ""} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend loads {*}[shift_loads [$output getNet] [expr {$polarity ^ $flip}]]
            }
        }
    }
    return $loads
}

# Spare flops have every input on a tie cell and an open output. They wait
# for a later change and belong to no chain.
proc is_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
            continue
        }
        set driver [driver_of $net]
        if {[lindex $driver 0] ne "pin" || ![string match sg13g2_tie* [[[[lindex $driver 1] getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Scan flops, their clocks and enables
set scan_flops {}
set spares 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[is_spare $inst]} {
        incr spares
        continue
    }
    set clock [port_behind [$inst findITerm CLK]]
    dict set scan_flops $inst $clock
    if {$clock ni $clock_ports} {
        fail "[$inst getName] is clocked from $clock"
    }
    set enable [port_behind [$inst findITerm SCE]]
    if {$enable ne "scan_en"} {
        fail "[$inst getName] takes its scan enable from $enable"
    }
}

# Chains
set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend ports $index }
}
if {[llength $ports] != $chain_count} {
    fail "[llength $ports] scan_in ports, not $chain_count"
}

set placed {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $chain has no scan_in net"
        continue
    }
    set net [$bterm getNet]
    set polarity 0
    set order {}
    set clocks {}
    set end ""
    while 1 {
        set loads [shift_loads $net $polarity]
        if {![llength $loads]} {
            fail "chain $chain stops after [llength $order] flops, short of scan_out\[$chain\]"
            break
        }
        if {[llength $loads] > 1} {
            set names [lmap load $loads {
                expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}
            }]
            fail "chain $chain splits after [llength $order] flops into [join [lrange $names 0 3] {, }]"
            break
        }
        lassign [lindex $loads 0] kind target polarity
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {[dict exists $placed $target]} {
            fail "chain $chain reaches [$target getName] again, which is in chain [dict get $placed $target]"
            break
        }
        dict set placed $target $chain
        lappend order $target
        dict set clocks [dict get $scan_flops $target] 1
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at [$target getName], whose Q is open"
            break
        }
    }

    if {$end ne "scan_out\[$chain\]"} {
        if {$end ne ""} { fail "chain $chain ends at $end" }
        continue
    }
    set clocks [dict keys $clocks]
    if {[llength $clocks] != 1} {
        fail "chain $chain mixes the clocks [join $clocks {, }]"
        continue
    }
    set clock [lindex $clocks 0]
    if {($chain == $fabric_chain) != ($clock eq "fabric_clk")} {
        fail "chain $chain runs on $clock"
    }
    dict set chains $chain [list $clock [llength $order] $polarity $order]
}

if {$spares} {
    puts "info $spares spare flops with every input tied and the output open, in no chain"
}
set loose [expr {[dict size $scan_flops] - [dict size $placed]}]
if {$loose} {
    fail "$loose scan flops are in no chain"
}

# Chain file
# The words come first for $readmemh (eight lengths, then a mask of the
# inverting chains), and the flop order follows as comments.
set out [open $::env(SCAN_CHAINS_OUT) w]
puts $out "// scan chains of $source"
set inverting 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length 0
    if {[dict exists $chains $chain]} {
        lassign [dict get $chains $chain] clock length polarity
        set inverting [expr {$inverting | ($polarity << $chain)}]
    }
    puts $out [format "%08x" $length]
}
puts $out [format "%08x" $inverting]
dict for {chain entry} $chains {
    lassign $entry clock length polarity order
    set line "chain $chain $clock $length flops[expr {$polarity ? ", inverting" : ""}]"
    puts $line
    puts $out "// $line"
    set position 0
    foreach inst $order {
        puts $out "//   [incr position] [$inst getName]"
    }
}
close $out

puts "[dict size $chains] chains over [dict size $placed] of [dict size $scan_flops] scan flops"
if {$failures} {
    puts "scan chain check failed"
    exit 1
}
