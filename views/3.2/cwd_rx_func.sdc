# cwd_rx constraints, functional mode, release 3.2 at 160 MHz
# The outside delays are the same parts' as at 142.86 MHz and stay in ns.
# Setup uncertainty is 3% of the core period, and the crossings are bound to
# one core period.

# Clocks
create_clock -name core_clk -period 6.25 [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.1875 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode
# Scan is off in normal operation, so both test inputs are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# AFE interface, core_clk
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 2.8 [get_ports {afe_bit[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {afe_bit[*]}]
set_input_delay {*}$core_arrival -max 3.5 [get_ports afe_enable]
set_input_delay {*}$core_arrival -min 0.0 [get_ports afe_enable]

# Output stream, core_clk
set_input_delay {*}$core_arrival -max 3.15 [get_ports out_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_arrival -max 3.15 [get_ports {out_data[*] out_tag out_valid}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {out_data[*] out_tag out_valid}]

# Command stream, fabric_clk
set fabric_arrival [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_arrival -max 10.0 [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$fabric_arrival -min 0.0 [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$fabric_arrival -max 9.0 [get_ports cmd_ready]
set_output_delay {*}$fabric_arrival -min 0.0 [get_ports cmd_ready]

# Scan ports, which carry nothing in this mode
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max 3.5 $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max 3.15 $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_input_delay {*}$fabric_arrival -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_arrival -max 9.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Both reset ports are asynchronous to their clocks and enter through
# synchronizers. core_rst_n enters two: the core's, which samples it on its
# D pin, and the fabric side's, which it clears at once with fabric_rst_n to
# stop the command FIFO taking words. The zero input delay only names each
# port's clock, and the bound below replaces the clock relation.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock fabric_clk [get_ports fabric_rst_n]
# We bound the wire from each port to its synchronizer instead of timing it against the clock.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# The synchronizers resolve the arrival, so no hold requirement applies.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Command FIFO crossings
# core_clk and fabric_clk are asynchronous. Every path between them enters a
# two-stage synchronizer in u_command.u_fifo or carries a FIFO word that a
# synchronized pointer qualifies. We bound each to one core period, so that
# Gray pointer bits arrive together, and drop the hold check, which has no
# meaning between unrelated clocks.
set fifo u_command.u_fifo
set to_core [get_pins "$fifo.u_write_pointer_sync.stage1*/D $fifo.u_request_sync.stage1*/D"]
set to_fabric [get_pins "$fifo.u_read_pointer_sync.stage1*/D $fifo.u_acknowledge_sync.stage1*/D $fifo.u_awake_sync.stage1*/D"]
set fifo_words [get_pins $fifo.word_data*/D]

# Gray write pointer and clear request, fabric to core synchronizers
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks fabric_clk] -to $to_core
# Hold between asynchronous clocks is settled by the synchronizers.
set_false_path -hold -from [get_clocks fabric_clk] -to $to_core

# FIFO words, read only once the synchronized write pointer shows them
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks fabric_clk] -to $fifo_words
# Entries have no reset, and the fabric side writes one again only after the core
# has read it or after the clear that follows a reset, so hold cannot fail.
set_false_path -hold -from [get_clocks fabric_clk] -to $fifo_words

# Gray read pointer, clear acknowledge and core reset state, core to fabric synchronizers
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks core_clk] -to $to_fabric
# Hold between asynchronous clocks is settled by the synchronizers.
set_false_path -hold -from [get_clocks core_clk] -to $to_fabric
