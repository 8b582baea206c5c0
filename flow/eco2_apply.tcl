# Release 1.2 connections on the routed database of release 1.1
# Only pins change here. The wiring is redone by flow/eco2_wiring.py and the
# router, so the DEF written below still carries 1.1's wires on every net.
read_db $::env(ECO2_START_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set changes [open $::env(ECO2_CHANGES) w]

# Spare cells and their tie nets are dont_touch, so the flag is lifted for
# each edit and set again after it.
proc eco2_connect {inst_name pin_name net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 70 "no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { utl::error FLW 71 "no pin $inst_name/$pin_name" }

    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco2_* $net_name]} { utl::error FLW 72 "no net $net_name in the layout" }
        set net [odb::dbNet_create $::block $net_name]
    }

    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$old_name eq $net_name} { utl::error FLW 73 "$inst_name/$pin_name is on $net_name already" }

    set inst_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach other [list $old $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            lappend ::held_nets $other
        }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    $inst setDoNotTouch $inst_touch

    puts $::changes [list $inst_name $pin_name $old_name $net_name]
}

set held_nets {}
source $::env(ECO2_PLAN)
foreach net [lsort -unique $held_nets] { $net setDoNotTouch 1 }
close $changes

# Pin boxes of every net that the change touches, for the wiring stage
set touched {}
set input [open $::env(ECO2_CHANGES)]
while {[gets $input line] >= 0} {
    lassign $line inst pin old new
    if {$old ne "-"} { lappend touched $old }
    lappend touched $new
}
close $input
set pins [open $::env(ECO2_PINS) w]
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        puts $pins [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] $direction]
    }
}
close $pins

# Nothing may be left without a driver or without a load
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads == 0} {
        utl::error FLW 74 "$name has $drivers drivers and $loads loads after the change"
    }
}

write_def $::env(ECO2_PATCHED_DEF)
puts "eco2 apply: [llength [lsort -unique $touched]] nets touched"
