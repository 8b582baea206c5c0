# Slow and fast SPEF from the nominal extraction
# The extraction rules hold one RC corner. We scale every capacitance by the
# C_UNIT line of the header, as the sign-off does, and leave resistance at
# its nominal value.
set out $::env(HANDOFF_DIR)
set scales {slow 1.12 fast 0.88}

dict for {corner scale} $scales {
    set source [open $out/cwd_rx_typ.spef r]
    set target [open $out/cwd_rx_$corner.spef.new w]
    set replaced 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $target "*C_UNIT $scale PF"
            incr replaced
            break
        }
        if {[string match {\*D_NET *} $line]} break
        puts $target $line
    }
    if {$replaced != 1} {
        puts "FAIL no *C_UNIT 1 PF line in the header of $out/cwd_rx_typ.spef"
        exit 1
    }
    fcopy $source $target
    close $source
    close $target
    file rename -force $out/cwd_rx_$corner.spef.new $out/cwd_rx_$corner.spef
    puts "cwd_rx_$corner.spef capacitance x $scale"
}
