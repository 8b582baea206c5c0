# cwd_rx sign-off, release 3.2: the repair release of 3.1. The locked limits
# of the compact outline, and the settings of the 160 MHz grade with 3.2's
# own constraints and crossing reasons. The sources are those that make
# r32-src names.
include = ["signoff/cwd_rx_160_compact.limits.toml"]
name = "cwd_rx_160_compact-repair"
design = "build/release32/design.json"

[files]
synth = "build/release32/synth/cwd_rx.v"
def = "build/release32/route/final.def"
gds = "build/release32/route/final.gds"

# 3.2 replaces 3.1 at the top with no change there, so its ports and its
# pins with their shapes and order, and the outline, stay those of 3.1.
# The cells, the placement and the wiring are new.
[frozen]
start = "build/release31/route/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.2 replaces release 3.1 in the same slot at the top, so only its boundary is held to 3.1's"

[[goal]]
figure = "power_mw"
max = 30.0

[[mode]]
name = "func"
sdc = ["constraints/cwd_rx_32_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwd_rx_32_shift.sdc"]

# Budgets that the specification leaves to the project: the scan ports in
# the functional mode, and every port in scan shift at a quarter period.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.15]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Resets in scan shift come straight from the ports, past the synchronizers.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "fabric_rst_n"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds the resets still while it shifts"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_fabric_reset.*"]
reason = "outside pin; with fabric_rst_n, the core reset clears the fabric side's reset synchronizer at once, so that cmd_ready falls with core_rst_n, and is released through it"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["core_rst_n"]
reason = "outside pin; the core reset is sampled on the D pin of its synchronizer, so it starts and ends on a core_clk edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fabric_rst_n"]
reason = "outside pin; the fabric reset clears its synchronizer at once and is released through it"

[[crossing]]
scheme = "synchroniser"
from = ["u_command.u_fifo.write_gray", "u_command.u_fifo.read_gray"]
reason = "command FIFO pointers in Gray code, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_command.u_fifo.clear_request", "u_command.u_fifo.clear_acknowledge", "u_command.u_fifo.core_awake"]
reason = "four-phase clear handshake of the command path, and the core reset state that holds cmd_ready low"

[[crossing]]
scheme = "qualified"
from = ["u_command.u_fifo.storage*"]
reason = "FIFO words, read by the core only once the synchronized write pointer shows them; they have no reset, and the fabric side writes an entry again only after the core has read it or after the clear that follows a reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[[allow]]
what = "unread_input"
names = ["cmd_data[12]", "cmd_data[13]"]
reason = "bits 13:12 of a command header are ignored by the command format, and payload words carry data in bits 7:0 only"

# Our own testbenches of the whole block. They count for coverage and
# mutants, but not at a release.
[[extra_bench]]
top = "cwd_rx_extra_tb"
files = ["tests/top/cwd_rx_extra_tb.sv"]
plusargs = ["+test=marker_response +seed=1", "+test=coef_reset +seed=1", "+test=dc_limit +seed=1",
    "+test=dc_limit_q +seed=1"]

# The command path around resets. The test of a fabric reset's skew across
# the FIFO's word bits forces the words by their hierarchical names, which
# the mutant runs do not have, so it runs only in make r32-command-bench.
[[extra_bench]]
top = "cwd_rx_command_tb"
files = ["tests/command/cwd_rx_command_tb.sv"]
defines = ["NO_STORAGE_FORCE"]
plusargs = ["+test=core_reset_ready +seed=1", "+test=reset_phases +seed=1"]

# Hand-off views of release 3.2, each equal to the copy that make
# r32-handoff just wrote
[[rebuilt]]
committed = "views/3.2/cwd_rx.lef"
built = "build/release32/handoff/cwd_rx.lef"

[[rebuilt]]
committed = "views/3.2/cwd_rx_*.lib"
built = "build/release32/handoff/cwd_rx_*.lib"

[[rebuilt]]
committed = "views/3.2/cwd_rx_*.sdc"
built = "build/release32/handoff/cwd_rx_*.sdc"

[[rebuilt]]
committed = "views/3.2/cwd_rx_scan.txt"
built = "build/release32/handoff/cwd_rx_scan.txt"

[[rebuilt]]
committed = "views/3.2/MANIFEST.txt"
built = "build/release32/handoff/MANIFEST.txt"
