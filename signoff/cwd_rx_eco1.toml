# cwd_rx sign-off, release 1.1: the DROPPED register as an ECO on the routed
# layout of release 1.0. The same locked limits and shared settings as 1.0,
# the patched sources that make eco-src writes, and the [frozen] table of
# the change in its own generated file.
include = ["signoff/cwd_rx.limits.toml", "signoff/cwd_rx.common.toml", "signoff/cwd_rx_eco1.frozen.toml"]
name = "cwd_rx-eco1"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/cwd_rx.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Targets of the change, derived in runs/eco-1.rst from the synthesized
# cones and the spare count before the run: the new cone gates, registers
# and spare cells, with at most one isolating buffer per cone end and a
# tenth of the cone for repair buffers and diodes; the old cone with a
# quarter more for the buffers that 1.0's layout added to it; no start cell
# moved; and twice the nets whose pins change, because the router also rips
# up neighbours of the nets it routes.
[[goal]]
figure = "cells_added"
min = 1107
max = 1569

[[goal]]
figure = "cells_removed"
max = 659

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2414

# Hand-off views of release 1.1, each equal to the copy that make
# eco-handoff just wrote. The GDS has no write date, so the manifest of the
# rebuilt-only views is compared too.
[[rebuilt]]
committed = "views/1.1/cwd_rx.lef"
built = "build/eco/handoff/cwd_rx.lef"

[[rebuilt]]
committed = "views/1.1/cwd_rx_*.lib"
built = "build/eco/handoff/cwd_rx_*.lib"

[[rebuilt]]
committed = "views/1.1/cwd_rx_*.sdc"
built = "build/eco/handoff/cwd_rx_*.sdc"

[[rebuilt]]
committed = "views/1.1/cwd_rx_scan.txt"
built = "build/eco/handoff/cwd_rx_scan.txt"

[[rebuilt]]
committed = "views/1.1/MANIFEST.txt"
built = "build/eco/handoff/MANIFEST.txt"
