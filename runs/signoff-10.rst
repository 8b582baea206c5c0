Sign-off run 10, release 3.0 from a clean checkout
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
b12d4de with an empty build folder, in 64 minutes on 8 cores, while CI
ran beside it. It rebuilt releases 1.0, 1.1, 1.2 and 2.0 and found each
final DEF equal to the released one, checked 3.0's outline reference
against 2.0's DEF, built 3.0 from its RTL to its views, ran the sign-off
command on 3.0 with ``--record``, and then our own checks::

   build/route/final.def: OK
   build/eco/final.def: OK
   build/eco2/final.def: OK
   build/release2/route/final.def: OK
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  slack        39 of 39 items passed, 278 s
   PASS  bench        15 of 15 items passed, 375 s
   PASS  frozen       4 of 4 items passed, 433 s
   PASS  power        4 of 4 items passed, 557 s
   PASS  lvs          11 of 11 items passed, 960 s
   PASS  gatesim      22 of 22 items passed, 1060 s
   PASS  mutants      2 of 2 items passed, 2258 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2618 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cwd_rx_160: 30 passed; not applicable: lock, levels, faults, record
   SCAN PASS
   power total             4.780 mW
   info: VDD drop worst 1.723 mV (0.160%), mean 0.090 mV, over 103718 pins

The sign-off command ended in SIGNOFF PASS on 3.0 with the frozen table
and every goal: 28.888 mW on the workload at 160 MHz against 30.0 mW,
2.0's die, and 2,048 cycles a sample. Its final DEF is the one of run
signoff-9 (SHA-256 106c22a0), and so are its figures: setup +0.112 ns at
6.25 ns, hold +0.116 ns in func and +0.120 ns in shift at the fast
corner, shift setup +4.212 ns, IR drop 0.049%, port registers within
0.095 ns of the mean. The figures written with ``--record`` equal those of
signoff-9 in ``runs/signoff.csv``.

The mutant check passed with the block testbench of our own as an extra
bench (26 of 30), and noted that the design's own testbench alone catches
25 of 30, which is what binds at a release. Our own checks all passed, as
in signoff-9, and ``make signoff`` exited 0.
