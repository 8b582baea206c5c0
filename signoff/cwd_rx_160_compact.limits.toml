# Continuous-wave Doppler receive path, 160 MHz speed grade in a compact
# outline (cwd_rx_160_compact): limits from its specification. The function,
# clocks, ports and pin order of the 160 MHz grade, in a 2:1 outline of at
# most 90% of that grade's die. Modes: func (functional) and shift (scan
# shift).
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells at 32 receive elements. This is a ceiling
# at twice that, because synthesis settings alone move the count by half.
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, functional mode: core clock at the 160 MHz AFE modulator rate,
# fabric clock asynchronous to it. Setup uncertainty 3% of each period,
# hold 50 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift: every clock at 25 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Drive and load of every port, clocks included, in every mode.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Outside delays are those of the same AFE, sequencer and uplink as in the
# 142.86 MHz grade, in ns, so the block keeps less of the shorter period.
# AFE bitstreams: the AFE abuts the block.
[[timing.port]]
name = "afe_bit*"
modes = ["func"]
input_ns = [0.0, 2.8]

# Acquisition enable: the sequencer is across the die.
[[timing.port]]
name = "afe_enable"
modes = ["func"]
input_ns = [0.0, 3.5]

# Output stream to the uplink, core clock.
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 3.15]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.15]

# Command stream, fabric clock.
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

# Throughput: one complex sample per 2,048 enabled core cycles, from the
# bench's sustained run ('FIGURE cycles_per_sample N').
[[goal]]
figure = "bench_cycles_per_sample"
max = 2048

# Outline: a 2:1 rectangle of at most 90% of the 160 MHz grade's die
# (1,842.08 x 930.98 um, 1,714,940 um2), so 1,543,446 um2. This is a bar on
# the die as built: snapping the core to rows and sites must fit inside it.
[[goal]]
figure = "die_area_um2"
max = 1543446
