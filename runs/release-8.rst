Release run 8, release 3.2
==========================

``signoff run signoff/cwd_rx_160_repair.toml -j 8 --release`` ran on the
build of run signoff-13 (a clean clone of 2e9d5a8),
in 18 minutes on 8 cores, with ``make releases-check`` beside it::

   PASS  bench        16 of 16 items passed, 121 s
           note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 172 s
   PASS  frozen       4 of 4 items passed, 218 s
   PASS  lvs          11 of 11 items passed, 483 s
   PASS  drc          3 of 3 items passed, 568 s
   PASS  gatesim      24 of 24 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 1041 s
           note: survivor 8 (all): release3/rtl/cwd_nco.sv:290: u_nco.group_apply is never reset
           note: survivor 19 (all): release3/rtl/cwd_halfband.sv:444: u_halfband.preadd_valid stuck at 1
           note: survivor 23 (all): release3/rtl/cwd_lane.sv:44: bit 0 of a constant inverted in 'index <= 7'd64', ...
           note: survivor 27 (all): release3/rtl/cwd_output.sv:204: 'dropped_count != 16'hFFFF' stuck at 1, ...
           note: survivor 95 (control): release32/rtl/cwd_cmd_fifo.sv:155: u_command.u_fifo.running is never reset
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cwd_rx_160_compact-repair: 31 passed; not applicable: lock, levels, faults

The design's own testbench catches 26 of the 30 mutants, with 3.0.1's four
survivors, and 19 of 20 in control. The control survivor is the FIFO's
``running`` without its reset, which the reset of the fabric side by
either port hides (``runs/repair-1.rst``). The record check found the
figures of signoff-13: setup +0.034 ns, hold +0.125 ns, 28.702 mW, a die of
1,542,049 um2. The lock check has nothing to compare in a clone without the
locked files beside it; ``signoff lock`` in the working checkout passed
(35 locked files, none missing or changed).
