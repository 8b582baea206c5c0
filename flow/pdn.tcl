# Power grid: Metal1 rails, TopMetal1 straps, Metal5 straps over the SRAMs
# TopMetal2 stays empty for the chip, which joins the TopMetal1 pins from
# above.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set pitch $::env(PDN_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $pitch -offset 12.0
# The rails join the TopMetal1 straps through a full via stack. Core straps
# on Metal5 would run along the rails and join nothing, so Metal5 stays for
# signals outside the SRAMs.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros bring VDD!, VDDARRAY! and VSS! up as Metal4 columns over their
# whole height. Metal5 straps every 20 um cross them, VDD! in the lower
# third and VDDARRAY! above, and join the TopMetal1 straps of the core grid.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
    -grid_over_boundary -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
