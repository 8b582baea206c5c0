# cwd_rx sign-off, release 2.0: a new layout of the block with clock gating
# by register group, pin-compatible with release 1.2. The same locked limits
# and shared settings as the earlier releases, and the sources that make
# r2-src names.
include = ["signoff/cwd_rx.limits.toml", "signoff/cwd_rx.common.toml"]
name = "cwd_rx-2"
design = "build/release2/design.json"

[files]
synth = "build/release2/synth/cwd_rx.v"
def = "build/release2/route/final.def"
gds = "build/release2/route/final.gds"

# The top integrates 2.0 in place of 1.2 unchanged, so the ports, the pins
# with their shapes and order, and the outline stay those of 1.2. Cells,
# placement and wiring are new.
[frozen]
start = "build/eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a new layout that replaces release 1.2 at the top without a change there, so only its boundary is held to 1.2's"

# Half of the workload power of 1.2 (42.56 mW in run signoff-6), rounded
# down to 21.0 mW
[[goal]]
figure = "power_mw"
max = 21.0

# Hand-off views of release 2.0, each equal to the copy that make
# r2-handoff just wrote. The GDS has no write date, so the manifest of the
# rebuilt-only views is compared too.
[[rebuilt]]
committed = "views/2.0/cwd_rx.lef"
built = "build/release2/handoff/cwd_rx.lef"

[[rebuilt]]
committed = "views/2.0/cwd_rx_*.lib"
built = "build/release2/handoff/cwd_rx_*.lib"

[[rebuilt]]
committed = "views/2.0/cwd_rx_*.sdc"
built = "build/release2/handoff/cwd_rx_*.sdc"

[[rebuilt]]
committed = "views/2.0/cwd_rx_scan.txt"
built = "build/release2/handoff/cwd_rx_scan.txt"

[[rebuilt]]
committed = "views/2.0/MANIFEST.txt"
built = "build/release2/handoff/MANIFEST.txt"
