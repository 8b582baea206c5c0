# cwd_rx sign-off, release 3.1: the 160 MHz grade of release 3.0 laid out
# again in a 2:1 outline of at most 90% of 3.0's die. The locked limits of
# the compact outline, the grade's shared settings with the functional
# constraints at 6.25 ns, and the sources of 3.0 (make r3-src, r31-src).
include = ["signoff/cwd_rx_160_compact.limits.toml", "signoff/cwd_rx_160.common.toml"]
name = "cwd_rx_160_compact"
design = "build/release31/design.json"

[files]
synth = "build/release31/synth/cwd_rx.v"
def = "build/release31/route/final.def"
gds = "build/release31/route/final.gds"

# The function, the ports and the pin order are 3.0's. The outline, the
# pin positions along the south edge, the cells, the placement and the
# wiring are new.
[frozen]
start = "build/release3/route/final.def"
keep = ["ports", "pin_order"]
reason = "release 3.1 replaces release 3.0 at the top in a smaller slot, so only its ports and their order along the south edge are held to 3.0's"

# 3.0 draws 28.89 mW with the same cells (run signoff-11), and the goal of
# the grade stays. Shorter wires should bring 3.1 below 3.0.
[[goal]]
figure = "power_mw"
max = 30.0

# Our own testbench of the whole block, as for 3.0. It counts for coverage
# and mutants, but not at a release.
[[extra_bench]]
top = "cwd_rx_extra_tb"
files = ["tests/top/cwd_rx_extra_tb.sv"]
plusargs = ["+test=marker_response +seed=1", "+test=coef_reset +seed=1"]

# Hand-off views of release 3.1, each equal to the copy that make
# r31-handoff just wrote
[[rebuilt]]
committed = "views/3.1/cwd_rx.lef"
built = "build/release31/handoff/cwd_rx.lef"

[[rebuilt]]
committed = "views/3.1/cwd_rx_*.lib"
built = "build/release31/handoff/cwd_rx_*.lib"

[[rebuilt]]
committed = "views/3.1/cwd_rx_*.sdc"
built = "build/release31/handoff/cwd_rx_*.sdc"

[[rebuilt]]
committed = "views/3.1/cwd_rx_scan.txt"
built = "build/release31/handoff/cwd_rx_scan.txt"

[[rebuilt]]
committed = "views/3.1/MANIFEST.txt"
built = "build/release31/handoff/MANIFEST.txt"
