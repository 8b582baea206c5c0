Release run 7, release 3.1
==========================

``signoff run signoff/cwd_rx_160_compact.toml --release -j 8`` ran on the
build of run signoff-12 (a clean clone of 8642364), through ``make
r31-signoff-run``, in 26 minutes on 8 cores, with CI for its first 16 minutes
and ``make releases-check`` beside it::

   PASS  bench        16 of 16 items passed, 122 s
           note: the runs took 99 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 212 s
   PASS  frozen       2 of 2 items passed, 325 s
   PASS  lvs          11 of 11 items passed, 774 s
   PASS  gatesim      24 of 24 items passed, 979 s
   PASS  drc          3 of 3 items passed, 884 s
   PASS  mutants      2 of 2 items passed, 1527 s
           note: survivor 8 (all): release3/rtl/cwd_nco.sv:290: u_nco.group_apply is never reset
           note: survivor 18 (all): release3/rtl/cwd_halfband.sv:444: u_halfband.preadd_valid stuck at 1
           note: survivor 22 (all): release3/rtl/cwd_lane.sv:44: bit 0 of a constant inverted in 'index <= 7'd64', ...
           note: survivor 26 (all): release3/rtl/cwd_output.sv:204: 'dropped_count != 16'hFFFF' stuck at 1, ...
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cwd_rx_160_compact: 31 passed; not applicable: lock, levels, faults

The design's own testbench catches 26 of the 30 mutants and 20 of 20 in
control, with the same four survivors as on 3.0.1 (``doc/verification.rst``),
since the RTL and the draw are 3.0's. The record check found the figures of
signoff-12: setup +0.118 ns, hold +0.127 ns, 29.142 mW, a die of
1,542,049 um2. The bench's twelve runs took 99 s with the other checks
beside them. The lock check has nothing to compare in a clone without the
locked files beside it; ``signoff lock`` in the working checkout passed
(35 locked files, none missing or changed).
