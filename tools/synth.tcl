# Synthesis of cwd_rx with gatesyn
# Arguments: output folder, then the RTL files. With -units first, the units
# of the data path keep their hierarchy, for a count of cells by unit. With
# -proof first, the output stage alone keeps its hierarchy and the ports of
# the text, for the equivalence proof.

set mode flat
if {[lindex $argv 0] in {-units -proof}} {
    set mode [string range [lindex $argv 0] 1 end]
    set argv [lrange $argv 1 end]
}
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Libraries
# The first Liberty sets the units, so the cells come first and the macros last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
flow_source $platform/setRC.tcl

# Cells
# The clock gate stays barred from inference; the RTL places its own.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count 8

# Registers
# Every register of the RTL keeps its own flop, constant and equal ones
# too, so the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$mode eq "units"} {
    set_keep_hierarchy cwd_enable cwd_nco cwd_lane cwd_adder_tree cwd_cic cwd_halfband \
        cwd_dc_canceller cwd_output cwd_command
}

if {$mode eq "proof"} {
    set_keep_hierarchy -ports cwd_output
}

read_rtl -top cwd_rx {*}$sources
read_sdc -read_dir /opt/signoff [file join [pwd] constraints/cwd_rx_func.sdc]

if {$mode eq "units"} {
    synthesize
    write_netlist $out/units.v
    exit
}
if {$mode eq "proof"} {
    synthesize
    write_netlist $out/proof.v
    exit
}
synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_netlist $out/cwd_rx.v
