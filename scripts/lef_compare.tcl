# Abstract of a new layout against the one it replaces at the top
# Usage: tclsh scripts/lef_compare.tcl NEW.lef REFERENCE.lef
# Size, pins, their shapes and layers must be equal. Antenna figures follow
# the wiring inside and obstructions the layout, so those may differ, and
# are only counted. The supply pins' shapes are compared as sets: every
# shape of the reference must stay, and a shape that the new power grid
# adds (beside a new macro) is listed.

lassign $argv new_lef reference_lef

proc read_lef {path} {
    if {![file readable $path]} {
        puts "FAIL: cannot read $path"
        exit 1
    }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set boundary {}
    set antenna {}
    set obstruction {}
    set supply {}
    set in_obstruction 0
    set pin ""
    set use ""
    set layer ""
    foreach line $lines {
        if {[regexp {^  PIN (\S+)} $line -> pin]} { set use "" }
        regexp {^    USE (\S+)} $line -> use
        regexp {^      LAYER (\S+)} $line -> layer
        if {$use in {POWER GROUND} && [regexp {^\s+(LAYER|RECT)\s} $line]} {
            if {[regexp {^\s+RECT\s+(.*);} $line -> rect]} {
                lappend supply "$pin $layer [string trim $rect]"
            }
            continue
        }
        if {[regexp {^  OBS} $line]} { set in_obstruction 1 }
        if {$in_obstruction} {
            lappend obstruction $line
            if {[regexp {^  END\s*$} $line]} { set in_obstruction 0 }
            continue
        }
        if {[regexp {^\s+ANTENNA} $line]} {
            lappend antenna $line
            continue
        }
        lappend boundary $line
    }
    if {![llength [lsearch -all -regexp $boundary {^  PIN }]]} {
        puts "FAIL: no pins in $path"
        exit 1
    }
    return [list $boundary $antenna $obstruction $supply]
}

lassign [read_lef $new_lef] new_boundary new_antenna new_obstruction new_supply
lassign [read_lef $reference_lef] old_boundary old_antenna old_obstruction old_supply

# Boundary lines
set differences 0
set count [expr {max([llength $new_boundary], [llength $old_boundary])}]
for {set index 0} {$index < $count} {incr index} {
    set old [lindex $old_boundary $index]
    set new [lindex $new_boundary $index]
    if {$old ne $new} {
        if {$differences < 10} { puts "differs: '$old' against '$new'" }
        incr differences
    }
}
if {$differences} {
    puts "FAIL: $new_lef differs from $reference_lef in $differences lines outside antenna figures and obstructions"
    exit 1
}

# Supply shapes
if {![llength $old_supply] || ![llength $new_supply]} {
    puts "FAIL: no supply pin shapes in $new_lef or $reference_lef"
    exit 1
}
set missing [lmap shape $old_supply { if {$shape in $new_supply} continue; set shape }]
set added [lmap shape $new_supply { if {$shape in $old_supply} continue; set shape }]
foreach shape $missing { puts "missing: supply shape $shape" }
if {[llength $missing]} {
    puts "FAIL: [llength $missing] supply shapes of $reference_lef are missing from $new_lef"
    exit 1
}

# Counts of what may differ
proc changed {old new} {
    set count 0
    foreach a $old b $new { if {$a ne $b} { incr count } }
    return $count
}
set pins [llength [lsearch -all -regexp $new_boundary {^  PIN }]]
puts "pass: $new_lef equals $reference_lef in size, $pins pins, their shapes and layers,\
    and keeps its [llength $old_supply] supply shapes"
foreach shape $added { puts "info: added supply shape $shape" }
puts "info: [changed $old_antenna $new_antenna] of [llength $new_antenna] antenna lines differ, [changed $old_obstruction $new_obstruction] of [llength $new_obstruction] obstruction lines"
