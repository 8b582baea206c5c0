# cwd_rx constraints, scan shift mode, release 3.2

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode
# scan_mode is static during test, so it is held at 1. scan_en stays a timed
# input, so that its buffer tree is built and checked.
set_case_analysis 1 [get_ports scan_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Tester budgets
# The tester drives and samples every port at a quarter of the shift period
# from the mean clock arrival. Chain 7 and the command stream run on
# fabric_clk, everything else on core_clk.
set core_arrival [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fabric_clk]
set core_inputs [get_ports {afe_bit[*] afe_enable out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out_data[*] out_tag out_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_inputs [get_ports {cmd_data[*] cmd_valid scan_in[7]}]
set fabric_outputs [get_ports {cmd_ready scan_out[7]}]
set_input_delay {*}$core_arrival -max 10.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 10.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs
set_input_delay {*}$fabric_arrival -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_arrival -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_arrival -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0.0 $fabric_outputs

# Scan enable, which reaches the flops and clock gates of both clocks
set_input_delay {*}$core_arrival -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_en]
set_input_delay {*}$fabric_arrival -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_arrival -min 0.0 -add_delay [get_ports scan_en]

# Resets
# scan_mode bypasses the reset synchronizers, so each reset port drives the
# clear pins of its domain directly, and core_rst_n those of the command
# FIFO's fabric side too. Both are asynchronous to the clocks. The
# tester holds it still while shifting, so we bound its tree to a quarter of
# the period. The zero input delay only names each port's clock.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock fabric_clk [get_ports fabric_rst_n]
# Each reset tree is bound to a quarter of the shift period instead of being timed against the clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# The tester releases the resets long before the first shift edge, so no hold requirement applies.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Command FIFO crossings
# core_clk and fabric_clk are asynchronous. Every path between them enters a
# two-stage synchronizer in u_command.u_fifo or carries a FIFO word that a
# synchronized pointer qualifies. We bound each to 7 ns here (6.25 ns in the
# functional mode), so that Gray pointer bits arrive together, and drop the
# hold check, which has no meaning between unrelated clocks.
set fifo u_command.u_fifo
set to_core [get_pins "$fifo.u_write_pointer_sync.stage1*/D $fifo.u_request_sync.stage1*/D"]
set to_fabric [get_pins "$fifo.u_read_pointer_sync.stage1*/D $fifo.u_acknowledge_sync.stage1*/D $fifo.u_awake_sync.stage1*/D"]
set fifo_words [get_pins $fifo.word_data*/D]

# Gray write pointer and clear request, fabric to core synchronizers
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to $to_core
# Hold between asynchronous clocks is settled by the synchronizers.
set_false_path -hold -from [get_clocks fabric_clk] -to $to_core

# FIFO words, read only once the synchronized write pointer shows them
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to $fifo_words
# Entries have no reset, and the fabric side writes one again only after the core
# has read it or after the clear that follows a reset, so hold cannot fail.
set_false_path -hold -from [get_clocks fabric_clk] -to $fifo_words

# Gray read pointer, clear acknowledge and core reset state, core to fabric synchronizers
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to $to_fabric
# Hold between asynchronous clocks is settled by the synchronizers.
set_false_path -hold -from [get_clocks core_clk] -to $to_fabric
