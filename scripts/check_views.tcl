# Timing models against the block, port by port
# The block step times the flat routed block with its SPEF and writes each
# port's setup and hold slack. The model step times a wrapper that holds one
# cwd_rx cell of the model under the same SDC and compares the slacks. The
# spef step checks the capacitance of the corner files against each other.
set step $::env(CHECK_STEP)
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# Corner files
if {$step eq "spef"} {
    set expected {slow 1.12 typ 1.0 fast 0.88}
    set totals {}
    dict for {corner scale} $expected {
        set file $::env(CHECK_DIR)/cwd_rx_$corner.spef
        set source [open $file r]
        set unit ""
        set total 0.0
        set nets 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value name]} {
                set unit [expr {$value * [dict get {PF 1.0 FF 0.001} [string toupper $name]]}]
            } elseif {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> cap]} {
                set total [expr {$total + $cap}]
                incr nets
            }
        }
        close $source
        if {$unit eq "" || !$nets} {
            fail "$file has no C_UNIT line or no nets"
            continue
        }
        dict set totals $corner [expr {$total * $unit}]
        puts [format "%s: %d nets, %.3f pF" $corner $nets [dict get $totals $corner]]
    }
    if {[dict exists $totals typ]} {
        foreach corner {slow fast} {
            if {![dict exists $totals $corner]} continue
            set ratio [expr {[dict get $totals $corner] / [dict get $totals typ]}]
            puts [format "%s against typ: %.4f" $corner $ratio]
            if {abs($ratio - [dict get $expected $corner]) > 0.0005} {
                fail "$corner has [format %.4f $ratio] of the nominal capacitance, not [dict get $expected $corner]"
            }
        }
    }
    if {$failures} { exit 1 }
    exit 0
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set dir $::env(CHECK_DIR)
set block_file $dir/block_${mode}_$corner.txt
set wrapper_file $dir/wrapper_${mode}_$corner.v

# Agreement
# Setup is judged at the slow corner and hold at the fast one, and both are
# written at both. Input slacks agree to 0.1 ps, because the model's arcs
# are the block's own delays. At an output the flat block earns credit for
# the clock path that the launch register shares with the budget's
# reference register, which the model cannot see. That credit is the 10%
# between the late and early derates on the shared path, so it is at most
# a tenth of the insertion delay: 150 ps at the slow corner (1.50 ns) and
# 70 ps at the fast one (0.68 ns). Registers that share only the trunk with
# the reference register lose about 29 ps at the slow corner, and those in
# its own branch about 117 ps. Table lookups move a few outputs by another
# 5 ps, so a model may be optimistic by 5 ps at most.
set optimistic_ps 5.0
set pessimistic_ps [dict get {slow 150.0 typ 110.0 fast 70.0} $corner]
set judged [expr {$corner eq "slow" ? "setup" : "hold"}]

# The reset ports are bounded by set_max_delay -ignore_clock_latency. The
# model's arcs count the clock latency of the synchronizers, which no bound
# at the top can take off, so these ports are printed and not judged.
set unjudged {core_rst_n fabric_rst_n}

# Slack of a port, or "none" where no constrained path passes it
proc port_slack {port side} {
    set slack [get_property [get_ports $port] slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return none }
    return $slack
}

proc signal_ports {} {
    lsort [lmap port [get_ports *] { get_full_name $port }]
}

# Words of a set_input_delay or set_output_delay
proc delay_words {words} {
    set parsed [dict create clock "" sides {} value "" reference "" flags {} objects {}]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock { dict set parsed clock [lindex $words [incr index]] }
            -reference_pin { dict set parsed reference [lindex $words [incr index]] }
            -max - -min { dict lappend parsed sides [string range $word 1 end] }
            default {
                if {[string match -* $word]} {
                    dict lappend parsed flags $word
                } elseif {[dict get $parsed value] eq "" && [string is double -strict $word]} {
                    dict set parsed value $word
                } else {
                    dict set parsed objects $word
                }
            }
        }
    }
    if {![llength [dict get $parsed sides]]} { dict set parsed sides {max min} }
    return $parsed
}

if {$step eq "block"} {
    foreach lef $::env(CHECK_LEFS) { read_lef $lef }
    foreach liberty $::env(CHECK_LIBS) { read_liberty $liberty }
    read_def $::env(CHECK_DEF)

    # Budgets and the register that each one counts from
    set budgets {}
    set references {}
    foreach kind {input output} {
        rename set_${kind}_delay block_set_${kind}_delay
        proc set_${kind}_delay {args} [string map [list KIND $kind] {
            set parsed [delay_words $args]
            set reference [dict get $parsed reference]
            foreach object [dict get $parsed objects] {
                foreach side [dict get $parsed sides] {
                    set name [expr {$reference eq "" ? "-" : [get_full_name $reference]}]
                    dict set ::budgets [list KIND [get_full_name $object] [dict get $parsed clock] $side] $name
                    if {$reference ne ""} { dict set ::references $name $reference }
                }
            }
            block_set_KIND_delay {*}$args
        }]
    }

    # The SPEF comes first, as in the sign-off, because the SDC picks the
    # reference registers from the timed clock tree.
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)

    set out [open $block_file w]
    dict for {key reference} $budgets {
        puts $out "budget $key $reference"
    }
    foreach name [lsort [dict keys $references]] {
        set pin [dict get $references $name]
        puts $out [format "reference %s %.6f %.6f" $name [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise]]
    }
    foreach port [signal_ports] {
        puts $out "port $port [port_slack $port max] [port_slack $port min]"
    }
    close $out

    # Wrapper with the block's ports, bus by bus
    set widths {}
    set directions {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set name [$bterm getName]
        set bit -1
        regexp {^(.+)\[(\d+)\]$} $name -> name bit
        dict set directions $name [string tolower [$bterm getIoType]]
        set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
        dict set widths $name [expr {max($width, $bit + 1)}]
    }
    set names [lsort [dict keys $widths]]
    set out [open $wrapper_file w]
    puts $out "module cwd_rx_wrapper ([join $names {, }]);"
    foreach name $names {
        set width [dict get $widths $name]
        puts $out "  [dict get $directions $name] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
    }
    puts $out "  cwd_rx u_block ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
    puts $out "endmodule"
    close $out
    puts "block $mode $corner: [dict size $budgets] budgets, [dict size $references] reference registers"
    exit 0
}

# Model step
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_BLOCK_LEF)
read_liberty $::env(CHECK_MODEL)
read_verilog $wrapper_file
link_design cwd_rx_wrapper

set budgets {}
set arrivals {}
set block_slacks {}
set source [open $block_file r]
while {[gets $source line] >= 0} {
    switch [lindex $line 0] {
        budget { dict set budgets [lrange $line 1 4] [lindex $line 5] }
        reference { dict set arrivals [lindex $line 1] [lrange $line 2 3] }
        port { dict set block_slacks [lindex $line 1] [lrange $line 2 3] }
        default { error "unread line in $block_file: $line" }
    }
}
close $source

# Port budgets
# A budget that counts from a reference register in the block is moved by
# that register's clock arrival, which the model hides in its arcs. Input
# delays take the late arrival for setup and the early one for hold, output
# delays the other way round, as the timer pairs them. The wrapper's clocks
# are propagated as at the top, because the model's clock tree arcs read as
# a negative latency on an ideal clock.
proc shift {kind port clock side} {
    set key [list $kind $port $clock $side]
    if {![dict exists $::budgets $key]} { error "no $side $kind delay of $port on $clock in the block" }
    set reference [dict get $::budgets $key]
    if {$reference eq "-"} { return 0.0 }
    lassign [dict get $::arrivals $reference] late early
    expr {($kind eq "input") == ($side eq "max") ? $late : $early}
}
foreach kind {input output} {
    rename set_${kind}_delay block_set_${kind}_delay
    proc set_${kind}_delay {args} [string map [list KIND $kind] {
        set parsed [delay_words $args]
        set clock [dict get $parsed clock]
        set sign [expr {"KIND" eq "input" ? 1 : -1}]
        foreach object [dict get $parsed objects] {
            foreach side [dict get $parsed sides] {
                set delay [expr {[dict get $parsed value] + $sign * [shift KIND [get_full_name $object] $clock $side]}]
                block_set_KIND_delay -clock $clock -$side $delay {*}[dict get $parsed flags] $object
            }
        }
    }]
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Clock ports carry the slack of every path inside the block, which no
# model holds, so they are left out.
set clock_ports [lsort -unique [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]

# Comparison
set worst {setup {0 -} hold {0 -}}
set compared 0
puts [format "%-14s %9s %9s %7s %9s %9s %7s" port "setup" "model" "diff" "hold" "model" "diff"]
foreach port [signal_ports] {
    if {$port in $clock_ports} continue
    if {![dict exists $block_slacks $port]} {
        fail "$port is no port of the block"
        continue
    }
    set row [list $port]
    set counted [expr {$port ni $unjudged}]
    foreach side {max min} check {setup hold} block_slack [dict get $block_slacks $port] {
        set model_slack [port_slack $port $side]
        lappend row $block_slack $model_slack
        if {$block_slack eq "none" || $model_slack eq "none"} {
            lappend row -
            if {$block_slack ne $model_slack} {
                fail "$port: $check slack $block_slack in the block, $model_slack by the model"
            }
            continue
        }
        set diff [expr {1000.0 * ($model_slack - $block_slack)}]
        lappend row [format %.1f $diff]
        if {!$counted} continue
        incr compared
        if {abs($diff) > abs([lindex [dict get $worst $check] 0])} {
            dict set worst $check [list $diff $port]
        }
        if {$check eq $judged && ($diff > $optimistic_ps || $diff < -$pessimistic_ps)} {
            fail [format "%s: %s slack %.3f ns in the block, %.3f by the model" $port $check $block_slack $model_slack]
        }
    }
    puts [format "%-14s %9s %9s %7s %9s %9s %7s%s" {*}$row [expr {$counted ? "" : "  not judged"}]]
}
foreach port $unjudged {
    if {$port ni [signal_ports]} { fail "$port is no port of the wrapper" }
}

foreach check {setup hold} {
    lassign [dict get $worst $check] diff port
    puts [format "worst %s difference %s %s: %+.1f ps at %s%s" $check $mode $corner $diff $port \
        [expr {$check eq $judged ? "" : " (not judged)"}]]
}
if {$failures} {
    puts "views check $mode $corner: $failures failures"
    exit 1
}
puts "views check $mode $corner: $compared slacks compared, $judged from +$optimistic_ps to -$pessimistic_ps ps"
