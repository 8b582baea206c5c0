Release run 5, release 3.0
==========================

``signoff run signoff/cwd_rx_160.toml --release`` ran on the build of run
signoff-10 (a clean clone of b12d4de), with its own output folder, in 31
minutes on 8 cores::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 1822 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL cwd_rx_160 (not signed off): 30 passed; failed: mutants; not applicable: lock, levels, faults

At a release the extra bench of our own does not count, so the mutant
check binds on the design's own testbench, which is the locked one with the
3.0 patch. It catches 25 of the 30 mutants of the draw, one short of 26.
Three survivors are equivalent, and the two others need a DROPPED
saturation or a coefficient access pending at a core reset, which the
locked testbench never makes (``doc/verification.rst``, Mutants of 3.0).
Every other check passed, and the record check found the figures within 2%
of those that signoff-10 recorded.
