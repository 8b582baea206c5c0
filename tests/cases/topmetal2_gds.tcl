# Small GDS for the TopMetal2 check: tclsh topmetal2_gds.tcl OUTPUT LAYER TOP ?STRUCTURE ...?
# TOP places every STRUCTURE once and holds a 10 x 60 um box on LAYER
# (134 is TopMetal2, 126 TopMetal1). Each structure holds one Metal1 box.

lassign $argv output layer top
set structures [lrange $argv 3 end]

proc record {code type {data ""}} {
    return [binary format Scca* [expr {4 + [string length $data]}] $code $type $data]
}
proc text {value} {
    if {[string length $value] % 2} { append value "\0" }
    return $value
}
proc real8 {value} {
    set exponent 64
    while {$value >= 1.0} {
        set value [expr {$value / 16.0}]
        incr exponent
    }
    while {$value < 1.0 / 16} {
        set value [expr {$value * 16.0}]
        incr exponent -1
    }
    return [binary format W [expr {($exponent << 56) | wide($value * 2 ** 56)}]]
}
proc box {layer x y width height} {
    set corners [list $x $y [expr {$x + $width}] $y [expr {$x + $width}] [expr {$y + $height}] $x [expr {$y + $height}] $x $y]
    return [join [list [record 0x08 0] [record 0x0d 2 [binary format S $layer]] [record 0x0e 2 [binary format S 0]] \
        [record 0x10 3 [binary format I* $corners]] [record 0x11 0]] ""]
}
proc structure {name body} {
    return [record 0x05 2 [binary format S12 [lrepeat 12 0]]][record 0x06 6 [text $name]]$body[record 0x07 0]
}

# Library in um with 1 nm database units
set stream [record 0x00 2 [binary format S 600]]
append stream [record 0x01 2 [binary format S12 [lrepeat 12 0]]]
append stream [record 0x02 6 [text $top]]
append stream [record 0x03 5 [real8 0.001][real8 1e-9]]

# Placed structures
foreach name $structures {
    append stream [structure $name [box 8 0 0 480 3780]]
}

# Top with the extra box
set body [box 8 0 0 1000 1000]
append body [box $layer 20000 0 10000 60000]
set x 0
foreach name $structures {
    append body [record 0x0a 0] [record 0x12 6 [text $name]] [record 0x10 3 [binary format I2 [list $x 100000]]] [record 0x11 0]
    incr x 10000
}
append stream [structure $top $body]
append stream [record 0x04 0]

set channel [open $output wb]
puts -nonewline $channel $stream
close $channel
