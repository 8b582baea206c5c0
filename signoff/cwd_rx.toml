# cwd_rx sign-off, release 1.0, as implemented. The specification's limits
# are locked in the first included file, and the second holds what both
# releases share.
include = ["signoff/cwd_rx.limits.toml", "signoff/cwd_rx.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/cwd_rx.v"
def = "build/route/final.def"
gds = "build/route/final.gds"

# Hand-off views, each equal to the copy that make handoff just wrote. The
# manifest of the rebuilt-only views is left out, because the GDS carries
# its write date and so changes with every build.
[[rebuilt]]
committed = "views/cwd_rx.lef"
built = "build/handoff/cwd_rx.lef"

[[rebuilt]]
committed = "views/cwd_rx_*.lib"
built = "build/handoff/cwd_rx_*.lib"

[[rebuilt]]
committed = "views/cwd_rx_*.sdc"
built = "build/handoff/cwd_rx_*.sdc"

[[rebuilt]]
committed = "views/cwd_rx_scan.txt"
built = "build/handoff/cwd_rx_scan.txt"
