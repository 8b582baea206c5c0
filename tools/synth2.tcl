# Synthesis of release 2.0 with gatesyn
# The settings are those of tools/synth.tcl, which is sourced below and stays
# as it is, because its text is an input of the 1.0 netlist. Its read_rtl is
# wrapped so that the kit cells that the RTL places are kept right after the
# read.

# Kept cells
# A tie cell and its output net are kept, so that the logic that reads it
# takes the bit from that cell and not from a folded constant. A metal-only
# change can then set the bit by moving one connection. Clock gates are kept
# even where an enable is always high.
proc keep_placed_cells {} {
    set ties {}
    set gates {}
    foreach cell [get_cells -hierarchical -filter "defined(liberty_cell)"] {
        switch [get_property $cell ref_name] {
            sg13g2_tiehi - sg13g2_tielo { lappend ties $cell }
            sg13g2_slgcp_1 { lappend gates $cell }
        }
    }
    foreach cell $ties {
        set_dont_touch $cell
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell]]
    }
    if {[llength $gates]} { set_dont_touch $gates }
    puts "kept [llength $ties] tie cells with their nets and [llength $gates] clock gates of the RTL"
}

rename read_rtl read_rtl_plain
proc read_rtl {args} {
    read_rtl_plain {*}$args
    keep_placed_cells
}

source [file join [file dirname [info script]] synth.tcl]
