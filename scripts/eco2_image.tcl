# Picture of the release 1.2 change: its new nets over the cells around it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_def $::env(FINAL_DEF)

select -type Net -name eco2_* -highlight 0
gui::set_display_controls "Nets/*" visible false
save_image -area {1100 60 1480 300} -width 800 $::env(IMAGE)
exit
