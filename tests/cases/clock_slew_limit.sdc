# Functional constraints with a clock slew limit of 20 ps, which no tree
# meets. The clock report has to fail on it.
source constraints/cwd_rx_func.sdc
set_max_transition 0.020 -clock_path [all_clocks]
