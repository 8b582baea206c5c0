# Table of the release 1.2 timing check: worst slack of each mode and corner
# on 1.1 and 1.2, and the endpoints that lost most
set folder [lindex $argv 0]
set slack {}
foreach release {1.1 1.2} {
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set file $folder/${release}_${mode}_$corner.log
            if {![file exists $file]} {
                puts "FAIL: no log $file"
                exit 1
            }
            set input [open $file]
            set count 0
            set worst ""
            while {[gets $input line] >= 0} {
                if {[regexp {^endpoint (\S+) (-?[0-9.]+)$} $line -> name value]} {
                    dict set slack $mode $corner $name $release $value
                    incr count
                } elseif {[regexp {^worst \S+ \S+ \d+ endpoints (-?[0-9.]+)$} $line -> value]} {
                    set worst $value
                }
            }
            close $input
            if {$count == 0 || $worst eq ""} {
                puts "FAIL: $file has no endpoints or no worst line"
                exit 1
            }
            dict set worst_of $release $mode $corner $worst
            dict set count_of $release $mode $corner $count
        }
    }
}

puts [format "%-6s %-5s %9s %9s %9s %s" mode corner "1.1 (ns)" "1.2 (ns)" endpoints worst-loss]
foreach mode {func shift} {
    foreach corner {slow fast} {
        set losses {}
        dict for {name values} [dict get $slack $mode $corner] {
            if {[dict exists $values 1.1] && [dict exists $values 1.2]} {
                lappend losses [list [expr {[dict get $values 1.1] - [dict get $values 1.2]}] $name \
                    [dict get $values 1.1] [dict get $values 1.2]]
            }
        }
        set losses [lsort -real -decreasing -index 0 $losses]
        puts [format "%-6s %-5s %9.3f %9.3f %9d %s" $mode $corner [dict get $worst_of 1.1 $mode $corner] \
            [dict get $worst_of 1.2 $mode $corner] [dict get $count_of 1.2 $mode $corner] \
            [format "%.3f at %s" {*}[lrange [lindex $losses 0] 0 1]]]
    }
}
puts ""
puts "Endpoints that lost most, func at the slow corner (1.1 -> 1.2, ns):"
set losses {}
dict for {name values} [dict get $slack func slow] {
    if {[dict exists $values 1.1] && [dict exists $values 1.2]} {
        lappend losses [list [expr {[dict get $values 1.1] - [dict get $values 1.2]}] $name \
            [dict get $values 1.1] [dict get $values 1.2]]
    }
}
foreach row [lrange [lsort -real -decreasing -index 0 $losses] 0 9] {
    lassign $row loss name before after
    puts [format "  %-50s %7.3f %7.3f" $name $before $after]
}
