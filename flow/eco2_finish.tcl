# Database of the spliced layout, for the flow's report and GDS stages
# DEF carries no dont_touch flag, so the spare cells get theirs back here.
foreach lef $::env(ECO2_LEFS) {
    read_lef $lef
}
read_def $::env(ECO2_FINAL_DEF)

set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
puts "eco2 finish: $spares spare cells dont_touch"
write_db $::env(ECO2_FILL_ODB)
