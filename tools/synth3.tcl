# Synthesis of release 3.0 with gatesyn
# The script of 2.0 runs unchanged, with its kept tie cells and clock gates,
# but synthesis times the design at 6.25 ns. tools/synth.tcl names the
# functional constraints of 142.86 MHz, and its text is an input of the 1.0
# netlist, so read_sdc is wrapped here to read those of 160 MHz instead.

rename read_sdc read_sdc_plain
proc read_sdc {args} {
    set file [lindex $args end]
    if {[file tail $file] eq "cwd_rx_func.sdc"} {
        set file [file join [file dirname $file] cwd_rx_160_func.sdc]
    }
    puts "constraints $file"
    read_sdc_plain {*}[lreplace $args end end $file]
}

source [file join [file dirname [info script]] synth2.tcl]
