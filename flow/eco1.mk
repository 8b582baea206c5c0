# Release 1.1 change on the routed layout of release 1.0

# RTL and testbench changes, applied to a copy in this order
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# Registers whose next-state logic the RTL change touches, by RTL name
export ECO_REGISTERS := u_command.resp_data u_output.dropped_count

# The kit's fanout limit, for the clock, reset and scan-enable nets that the
# new registers join
export ECO_MAX_FANOUT := 8

# Spare cells: one cluster every 150 um each way over the logic area, none
# within 20 um of an SRAM, about 1% of the cells in all
export SPARE_PITCH := 150
export SPARE_MACRO_KEEPOUT := 20

# Routing and repair
export ECO_ANTENNA_ROUNDS := 4
export ECO_SETUP_GUARD := 0.8

# Cone ends whose new loads lie farther than this from the driver get a
# buffer beside the driver
export ECO_ISOLATE_DISTANCE := 100
export ECO_ISOLATE_BUFFER := sg13g2_buf_2
