# TopMetal2 check of a GDSII stream, run as: tclsh check_topmetal2.tcl GDS ?STRUCTURE ...?

# No shape may lie on TopMetal2, because the block leaves that layer to the
# chip. The kit's TM2.bR spacing case can then never arise inside the block.
set top_metal2 134

set failures 0
proc check {ok text} {
    global failures
    puts "[expr {$ok ? "pass" : "FAIL"}]: $text"
    if {!$ok} { incr failures }
}
proc unreadable {text} {
    puts "FAIL: $text"
    puts "topmetal2 check: stream not read"
    exit 1
}

set required [lassign $argv path]
if {$path eq ""} { unreadable "no GDS named" }
if {![file isfile $path]} { unreadable "$path not found" }

# Record types
# Each entry is the code, the name and the data type: 0 none, 1 bit array,
# 2 two-byte integers, 3 four-byte integers, 5 eight-byte reals, 6 text.
# Codes that the standard leaves unused count as unknown.
set record_types {
    0x00 HEADER 2       0x01 BGNLIB 2       0x02 LIBNAME 6      0x03 UNITS 5
    0x04 ENDLIB 0       0x05 BGNSTR 2       0x06 STRNAME 6      0x07 ENDSTR 0
    0x08 BOUNDARY 0     0x09 PATH 0         0x0a SREF 0         0x0b AREF 0
    0x0c TEXT 0         0x0d LAYER 2        0x0e DATATYPE 2     0x0f WIDTH 3
    0x10 XY 3           0x11 ENDEL 0        0x12 SNAME 6        0x13 COLROW 2
    0x15 NODE 0         0x16 TEXTTYPE 2     0x17 PRESENTATION 1 0x19 STRING 6
    0x1a STRANS 1       0x1b MAG 5          0x1c ANGLE 5        0x1f REFLIBS 6
    0x20 FONTS 6        0x21 PATHTYPE 2     0x22 GENERATIONS 2  0x23 ATTRTABLE 6
    0x26 ELFLAGS 1      0x2a NODETYPE 2     0x2b PROPATTR 2     0x2c PROPVALUE 6
    0x2d BOX 0          0x2e BOXTYPE 2      0x2f PLEX 3         0x30 BGNEXTN 3
    0x31 ENDEXTN 3      0x32 TAPENUM 2      0x33 TAPECODE 2     0x34 STRCLASS 1
    0x35 RESERVED 3     0x36 FORMAT 2       0x37 MASK 6         0x38 ENDMASKS 0
    0x39 LIBDIRSIZE 2   0x3a SRFNAME 6      0x3b LIBSECUR 2
}

# The record header's second word (type and data type) indexes the names and
# the sizes of one data item, so an unknown type or a wrong data type finds
# no name.
set names [lrepeat 65536 ""]
set units [lrepeat 65536 ""]
foreach {code name type} $record_types {
    lset names [expr {$code * 256 + $type}] $name
    lset units [expr {$code * 256 + $type}] [lindex {0 2 2 4 - 8 2} $type]
}

# Records
# The walk runs in a proc, where Tcl keeps variables in slots. Record
# headers are taken from a window of 4096 words that one binary scan turns
# into a list, because a scan for each record took twice as long.
proc walk {data names units top_metal2} {
    set size [string length $data]
    if {$size < 4 || [binary scan $data @2cu first] != 1 || $first != 0} {
        unreadable "stream of $size bytes does not begin with HEADER"
    }
    set window 4096
    set base 0
    set words {}
    set limit 0
    set offset 0
    set count 0
    set structure ""
    set element ""
    set structures {}
    set references {}
    set shapes_by_structure {}
    set shapes_by_type {}
    while 1 {
        if {$offset + 4 > $size} { unreadable "stream ends after $count records without ENDLIB" }
        set index [expr {($offset - $base) / 2}]
        if {$index + 3 > $limit} {
            set base $offset
            set index 0
            binary scan $data @${offset}Su[expr {min($window, ($size - $offset) / 2)}] words
            set limit [llength $words]
        }
        set length [lindex $words $index]
        set word [lindex $words [expr {$index + 1}]]
        set value [lindex $words [expr {$index + 2}]]
        set name [lindex $names $word]
        set unit [lindex $units $word]
        if {$name eq ""} {
            unreadable [format "unknown record type 0x%02x with data type %d at byte %d" [expr {$word >> 8}] [expr {$word & 255}] $offset]
        }
        if {$length < 4 || $offset + $length > $size || ($unit ? $length == 4 || ($length - 4) % $unit : $length != 4)} {
            unreadable "$name record of $length bytes at byte $offset in a stream of $size bytes"
        }
        incr count

        switch -- $name {
            XY - WIDTH - PATHTYPE - BGNEXTN - ENDEXTN - STRANS - MAG - ANGLE - PROPATTR - PROPVALUE - PRESENTATION - STRING - COLROW - ELFLAGS - PLEX {
                if {$element eq ""} { unreadable "$name outside an element at byte $offset" }
            }
            ENDEL {
                if {$element eq ""} { unreadable "ENDEL without an element at byte $offset" }
                if {$element ni {SREF AREF}} {
                    if {$layer eq "" || $shape_type eq ""} { unreadable "$element without a layer or type before byte $offset" }
                    if {$layer == $top_metal2} {
                        dict incr shapes_by_structure $structure
                        dict incr shapes_by_type $shape_type
                    }
                }
                set element ""
            }
            LAYER {
                if {$element eq ""} { unreadable "LAYER outside an element at byte $offset" }
                set layer $value
            }
            DATATYPE - TEXTTYPE - BOXTYPE - NODETYPE {
                if {$element eq ""} { unreadable "$name outside an element at byte $offset" }
                set shape_type $value
            }
            BOUNDARY - PATH - BOX - TEXT - NODE - SREF - AREF {
                if {$structure in {"" "-"} || $element ne ""} { unreadable "$name out of place at byte $offset" }
                set element $name
                set layer ""
                set shape_type ""
                dict incr structures $structure
            }
            SNAME {
                if {$element ni {SREF AREF}} { unreadable "SNAME outside a reference at byte $offset" }
                binary scan $data @[expr {$offset + 4}]a[expr {$length - 4}] target
                dict incr references [string trimright $target "\0"]
            }
            BGNSTR {
                if {$structure ne ""} { unreadable "BGNSTR out of place at byte $offset" }
                set structure "-"
            }
            STRNAME {
                if {$structure ne "-"} { unreadable "STRNAME out of place at byte $offset" }
                binary scan $data @[expr {$offset + 4}]a[expr {$length - 4}] structure
                set structure [string trimright $structure "\0"]
                if {$structure eq "" || [dict exists $structures $structure]} {
                    unreadable "structure name '$structure' empty or repeated at byte $offset"
                }
                dict set structures $structure 0
            }
            ENDSTR {
                if {$structure in {"" "-"} || $element ne ""} { unreadable "ENDSTR out of place at byte $offset" }
                set structure ""
            }
            ENDLIB {
                if {$structure ne ""} { unreadable "ENDLIB inside structure $structure" }
                incr offset $length

                # Writers may pad the stream after ENDLIB, with zero bytes only.
                if {[string trimright [string range $data $offset end] "\0"] ne ""} {
                    unreadable "[expr {$size - $offset}] bytes after ENDLIB that are not padding"
                }
                return [list $count $structures $references $shapes_by_structure $shapes_by_type]
            }
            STRCLASS {
                if {$structure in {"" "-"} || $element ne ""} { unreadable "STRCLASS out of place at byte $offset" }
            }
            HEADER {
                if {$count != 1} { unreadable "HEADER again at byte $offset" }
            }
            default {
                if {$structure ne ""} { unreadable "$name out of place at byte $offset" }
            }
        }
        incr offset $length
    }
}

set start [clock milliseconds]
set channel [open $path rb]
set data [read $channel]
close $channel
lassign [walk $data $names $units $top_metal2] count structures references shapes_by_structure shapes_by_type
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Structures
puts [format "info: %s, %d bytes, %d records, %d structures, read in %.1f s" \
    $path [string length $data] $count [dict size $structures] $seconds]
set tops {}
foreach name [dict keys $structures] {
    if {![dict exists $references $name]} { lappend tops $name }
}
puts "info: top structures: [join [lsort $tops] {, }]"
foreach name [lsort [dict keys $structures]] {
    set placed [expr {[dict exists $references $name] ? [dict get $references $name] : 0}]
    puts [format "structure: %-40s %8d elements %8d placements" $name [dict get $structures $name] $placed]
}
set missing {}
foreach name [dict keys $references] {
    if {![dict exists $structures $name]} { lappend missing $name }
}
check [expr {![llength $missing]}] \
    "[llength $missing] structures placed but not defined[expr {[llength $missing] ? ": [join [lsort $missing] {, }]" : ""}]"
foreach name $required {
    set elements [expr {[dict exists $structures $name] ? [dict get $structures $name] : 0}]
    set placed [expr {[dict exists $references $name] ? [dict get $references $name] : 0}]
    check [expr {$elements > 0 && ($placed > 0 || $name in $tops)}] "$name defined with $elements elements, placed $placed times"
}

# TopMetal2
dict for {name shapes} $shapes_by_structure {
    puts "info: $shapes shapes on TopMetal2 in $name"
}
dict for {type shapes} $shapes_by_type {
    puts "info: $shapes shapes on TopMetal2 ($top_metal2/$type)"
}
set shapes [tcl::mathop::+ 0 {*}[dict values $shapes_by_structure]]
check [expr {$shapes == 0}] "$shapes shapes on TopMetal2 (layer $top_metal2) in [dict size $shapes_by_structure] structures"

puts [expr {$failures ? "topmetal2 check: $failures failed" : "topmetal2 check: all passed"}]
exit [expr {$failures ? 1 : 0}]
