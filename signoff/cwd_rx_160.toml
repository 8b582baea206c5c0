# cwd_rx sign-off, release 3.0: the 160 MHz speed grade, a new layout of
# the block with the output buffer in two banks, pin-compatible with release
# 2.0. The grade's locked limits, the shared settings with the functional
# constraints at 6.25 ns, and the sources that make r3-src names.
include = ["signoff/cwd_rx_160.limits.toml", "signoff/cwd_rx_160.common.toml"]
name = "cwd_rx_160"
design = "build/release3/design.json"

[files]
synth = "build/release3/synth/cwd_rx.v"
def = "build/release3/route/final.def"
gds = "build/release3/route/final.gds"

# The top takes either grade in the same place, so the ports, the pins with
# their shapes and order, and the outline stay those of 2.0. Cells,
# placement and wiring are new.
[frozen]
start = "build/release2/route/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is a new layout that replaces release 2.0 at the top without a change there, so only its boundary is held to 2.0's"

# 2.0 draws 26.15 mW on the workload at 142.86 MHz (run signoff-8). The same
# energy a cycle at 160 MHz is 26.15 x 160 / 142.86 = 29.29 mW, and repair
# at the faster clock adds about 2.5% (30.02 mW), rounded to 30.0 mW.
[[goal]]
figure = "power_mw"
max = 30.0

# Our own testbench of the whole block, for two cases that no run of the
# locked testbench makes: a read response at a load that would also send a
# marker, and a core reset with a coefficient access waiting for the bank.
# It counts for coverage and mutants, but not at a release.
[[extra_bench]]
top = "cwd_rx_extra_tb"
files = ["tests/top/cwd_rx_extra_tb.sv"]
plusargs = ["+test=marker_response +seed=1", "+test=coef_reset +seed=1"]

# Hand-off views of release 3.0, each equal to the copy that make
# r3-handoff just wrote. The GDS has no write date, so the manifest of the
# rebuilt-only views is compared too.
[[rebuilt]]
committed = "views/3.0/cwd_rx.lef"
built = "build/release3/handoff/cwd_rx.lef"

[[rebuilt]]
committed = "views/3.0/cwd_rx_*.lib"
built = "build/release3/handoff/cwd_rx_*.lib"

[[rebuilt]]
committed = "views/3.0/cwd_rx_*.sdc"
built = "build/release3/handoff/cwd_rx_*.sdc"

[[rebuilt]]
committed = "views/3.0/cwd_rx_scan.txt"
built = "build/release3/handoff/cwd_rx_scan.txt"

[[rebuilt]]
committed = "views/3.0/MANIFEST.txt"
built = "build/release3/handoff/MANIFEST.txt"
