# Setup repair after placement
# The flow sizes for slew and load here but leaves setup to the clock tree
# stage. We repair setup now, so that placed timing shows what the RTL asks
# of the clock and not the first guess of the sizes. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
