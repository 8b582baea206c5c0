# Antenna values and supply pins of the block abstract
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

foreach lef $::env(ANTENNA_LEFS) { read_lef $lef }
read_def $::env(ANTENNA_DEF)
set block [ord::get_db_block]
set unread $::env(ANTENNA_UNREAD)

proc area_sum {pairs} {
    set sum 0.0
    foreach pair $pairs { set sum [expr {$sum + [lindex $pair 0]}] }
    return $sum
}

# Gate and diffusion area on each port net
# Antenna diodes count as diffusion, every other input pin as gate. The
# gate area comes from the cell LEF, and a pin without it stops the script.
set areas {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set port [$bterm getName]
    set direction [$bterm getIoType]
    set gate 0.0
    set diff 0.0
    set gates 0
    set drivers 0
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    foreach iterm $iterms {
        set master [[$iterm getInst] getMaster]
        set mterm [$iterm getMTerm]
        set pin "[[$iterm getInst] getName]/[$mterm getName] ([$master getName])"
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            set pairs [$mterm getDiffArea]
            if {![llength $pairs]} { fail "$port: diode $pin has no ANTENNADIFFAREA" }
            set diff [expr {$diff + [area_sum $pairs]}]
        } elseif {[$iterm isOutputSignal]} {
            set pairs [$mterm getDiffArea]
            if {![llength $pairs]} { fail "$port: driver $pin has no ANTENNADIFFAREA" }
            set diff [expr {$diff + [area_sum $pairs]}]
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            set model [$mterm getDefaultAntennaModel]
            if {$model eq "NULL" || ![llength [$model getGateArea]]} {
                fail "$port: $pin has no ANTENNAGATEAREA"
                continue
            }
            set gate [expr {$gate + [area_sum [$model getGateArea]]}]
            incr gates
        }
    }

    if {$direction eq "INPUT"} {
        if {$port in $unread} {
            if {$gates} { fail "$port is listed as unread but reaches $gates gates" }
        } elseif {!$gates} {
            fail "$port reaches no gate"
        }
    } elseif {$direction eq "OUTPUT"} {
        if {$drivers != 1} { fail "$port has $drivers drivers" }
    }
    dict set areas $port [list $direction $gate $diff]
}

# Abstract
set source [open $::env(ANTENNA_ABSTRACT) r]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source

# Written values are checked against ours and kept, missing ones added.
# Where the abstract gives a value by layer, the largest is the whole net.
proc given {block keyword} {
    set values {}
    foreach line $block {
        if {[regexp "^\\s*$keyword\\s+(\\S+)" $line -> value]} { lappend values $value }
    }
    if {![llength $values]} { return "" }
    return [tcl::mathfunc::max {*}$values]
}

set output {}
set pins {}
set supplies {}
set index 0
set count [llength $lines]
while {$index < $count} {
    set line [lindex $lines $index]
    if {![regexp {^  PIN (\S+)$} $line -> port]} {
        lappend output $line
        incr index
        continue
    }
    set block {}
    while {$index < $count} {
        set line [lindex $lines $index]
        lappend block $line
        incr index
        if {$line eq "  END $port"} break
    }
    lappend pins $port

    # Supply pins
    if {$port in {VDD VSS}} {
        set use [expr {$port eq "VDD" ? "POWER" : "GROUND"}]
        set layers {}
        foreach line $block {
            if {[regexp {^\s*LAYER (\S+)} $line -> layer]} { lappend layers $layer }
        }
        set layers [lsort -unique $layers]
        set shapes [llength [lsearch -all -regexp $block {^\s*RECT }]]
        if {[lsearch -regexp $block "^\\s*USE $use ;"] < 0} {
            fail "PIN $port is not USE $use"
        } elseif {$layers ne "TopMetal1" || !$shapes} {
            fail "PIN $port has shapes on [expr {[llength $layers] ? [join $layers {, }] : {no layer}}], not on TopMetal1 alone"
        } else {
            puts "pin $port: $shapes shapes on TopMetal1"
            dict set supplies $port $shapes
        }
        lappend output {*}$block
        continue
    }

    if {![dict exists $areas $port]} {
        fail "PIN $port is no signal port of the layout"
        lappend output {*}$block
        continue
    }
    lassign [dict get $areas $port] direction gate diff
    if {[lsearch -regexp $block "^\\s*DIRECTION $direction ;"] < 0} {
        fail "PIN $port is not DIRECTION $direction"
    }

    set added {}
    foreach {keyword value} [list ANTENNAGATEAREA $gate ANTENNADIFFAREA $diff] {
        set written [given $block $keyword]
        if {$written ne ""} {
            if {abs($written - $value) > 0.0005} {
                fail "PIN $port: $keyword $written in the abstract, [format %.4f $value] on the layout"
            }
        } elseif {$value > 0} {
            lappend added [format "    %s %.4f ;" $keyword $value]
        }
    }
    set at [lsearch -regexp $block {^\s*USE }]
    if {$at < 0} { set at [lsearch -regexp $block {^\s*DIRECTION }] }
    set block [linsert $block [expr {$at + 1}] {*}$added]
    lappend output {*}$block
    puts [format "pin %s: %s gate %.4f diff %.4f%s" $port [string tolower $direction] $gate $diff \
        [expr {[llength $added] ? ", [llength $added] added" : ""}]]
}

foreach port [dict keys $areas] {
    if {$port ni $pins} { fail "port $port has no PIN in the abstract" }
}
foreach port {VDD VSS} {
    if {![dict exists $supplies $port]} { fail "the abstract has no usable PIN $port" }
}

# Header
# The writer names its own version on the first line. Our line replaces it,
# so that only the layout decides the content.
set header "# cwd_rx abstract: generated by make handoff from the final layout"
if {[string match "#*" [lindex $output 0]]} {
    set output [lreplace $output 0 0 $header]
} else {
    set output [linsert $output 0 $header]
}

if {$failures} {
    puts "antenna values: $failures failures"
    exit 1
}
set target [open $::env(ANTENNA_LEF) w]
puts $target [join $output "\n"]
close $target
puts "antenna values: [expr {[llength $pins] - 2}] signal pins, VDD and VSS on TopMetal1"
