Release run 6, release 3.0.1
============================

``signoff run signoff/cwd_rx_160.toml --release -j 8`` ran on the build of
run signoff-11 (a clean clone of a55b947, with 3.0's final DEF), with its
own output folder, in 26 minutes on 8 cores, while ``make
releases-check`` ran beside it::

   PASS  bench        16 of 16 items passed, 160 s
           note: the runs took 95 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       4 of 4 items passed, 278 s
   PASS  slack        39 of 39 items passed, 318 s
   PASS  drc          3 of 3 items passed, 850 s
   PASS  lvs          11 of 11 items passed, 872 s
   PASS  gatesim      24 of 24 items passed, 966 s
   PASS  mutants      2 of 2 items passed, 1560 s
           note: survivor 8 (all): release3/rtl/cwd_nco.sv:290: u_nco.group_apply is never reset
           note: survivor 18 (all): release3/rtl/cwd_halfband.sv:444: u_halfband.preadd_valid stuck at 1
           note: survivor 22 (all): release3/rtl/cwd_lane.sv:44: bit 0 of a constant inverted in 'index <= 7'd64', ...
           note: survivor 26 (all): release3/rtl/cwd_output.sv:204: 'dropped_count != 16'hFFFF' stuck at 1, ...
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cwd_rx_160: 31 passed; not applicable: lock, levels, faults

At a release only the design's own testbench counts, and with the run
``waiting`` it catches 26 of the 30 mutants and 20 of 20 in control. The
four survivors are those listed in ``doc/verification.rst``. Every other
check passed, and the record check found the figures of signoff-11. The
lock check has nothing to compare in a clone without the locked files
beside it; ``signoff lock`` in the working checkout passed (33 locked
files, none missing or changed).
