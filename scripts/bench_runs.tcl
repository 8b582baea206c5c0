# Testbench runs listed in design.json, one line of plusargs each
package require json

set path [expr {$argc > 0 ? [lindex $argv 0] : "design.json"}]

proc refuse {message} {
    puts stderr "bench_runs: $message"
    exit 1
}

if {[catch {open $path r} channel]} {
    refuse "cannot read $path"
}
set text [read $channel]
close $channel

if {[catch {json::json2dict $text} design]} {
    refuse "$path is not JSON: $design"
}

# A bench that is not an object makes dict exists throw
if {[catch {dict exists $design bench plusargs} found] || !$found} {
    refuse "$path has no bench.plusargs list"
}
set runs [dict get $design bench plusargs]
if {[llength $runs] == 0} {
    refuse "bench.plusargs in $path is empty"
}

# json2dict gives a string and a list alike, so every run must name its test
foreach run $runs {
    if {![regexp {^\+test=\S+( \+\S+)*$} $run]} {
        refuse "bench.plusargs entry '$run' in $path is not +test=NAME followed by plusargs"
    }
}

puts [join $runs \n]
