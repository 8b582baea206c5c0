# cwd_rx sign-off, release 1.2: the REVISION register as a metal-only ECO on
# the routed layout of release 1.1. The same locked limits and shared
# settings as 1.0 and 1.1, the patched sources that make eco2-src writes, and
# a [frozen] table and goals derived from the plan in the specification.
include = ["signoff/cwd_rx.limits.toml", "signoff/cwd_rx.common.toml"]
name = "cwd_rx-eco2"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/cwd_rx.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# Metal-only: the cells of 1.1 in their places, fill included, and the
# wiring of Via3 and above unchanged.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# No cell changes, and the 19 nets of the plan: 8 new, 2 old next-state
# nets, 4 decode nets and 5 spare tie nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 19

# Hand-off views of release 1.2, each equal to the copy that make
# eco2-handoff just wrote. The LEF is the same as 1.1's, since no cell moved
# and no pin changed.
[[rebuilt]]
committed = "views/1.2/cwd_rx.lef"
built = "build/eco2/handoff/cwd_rx.lef"

[[rebuilt]]
committed = "views/1.2/cwd_rx_*.lib"
built = "build/eco2/handoff/cwd_rx_*.lib"

[[rebuilt]]
committed = "views/1.2/cwd_rx_*.sdc"
built = "build/eco2/handoff/cwd_rx_*.sdc"

[[rebuilt]]
committed = "views/1.2/cwd_rx_scan.txt"
built = "build/eco2/handoff/cwd_rx_scan.txt"

[[rebuilt]]
committed = "views/1.2/MANIFEST.txt"
built = "build/eco2/handoff/MANIFEST.txt"
