# Nominal parasitics of the routed block, which the corner files scale
set out $::env(HANDOFF_DIR)

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(FINAL_DEF)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/cwd_rx_typ.spef.new

# The writer stamps the date into the header. We clear it, so that the same
# layout gives the same file.
set source [open $out/cwd_rx_typ.spef.new r]
set target [open $out/cwd_rx_typ.spef w]
set cleared 0
while {[gets $source line] >= 0} {
    if {[string match {\*DATE *} $line]} {
        puts $target {*DATE ""}
        incr cleared
        break
    }
    puts $target $line
}
if {$cleared != 1} {
    puts "FAIL no *DATE line in the header of $out/cwd_rx_typ.spef.new"
    exit 1
}
fcopy $source $target
close $source
close $target
file delete $out/cwd_rx_typ.spef.new
