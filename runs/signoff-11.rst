Sign-off run 11, release 3.0.1 from a clean checkout
====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
a55b947 with an empty build folder, in 57 minutes on 8 cores. Beside it
ran the formal proof of the half-band gate (one core) and, for its last
15 minutes, CI. It rebuilt releases 1.0, 1.1, 1.2 and 2.0 and found each
final DEF equal to the released one, built 3.0 from its RTL to its views,
ran the sign-off command on 3.0 with ``--record`` and the bench of 3.0.1,
then our own checks, and last found the final DEF equal to 3.0's::

   build/route/final.def: OK
   build/eco/final.def: OK
   build/eco2/final.def: OK
   build/release2/route/final.def: OK
   PASS  rebuilt      11 of 11 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  bench        16 of 16 items passed, 249 s
           note: the runs took 110 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 268 s
   PASS  frozen       4 of 4 items passed, 308 s
   PASS  power        4 of 4 items passed, 661 s
   PASS  lvs          11 of 11 items passed, 966 s
   PASS  gatesim      24 of 24 items passed, 1074 s
   PASS  mutants      2 of 2 items passed, 2115 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2373 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cwd_rx_160: 30 passed; not applicable: lock, levels, faults, record
   SCAN PASS
   power total             4.780 mW
   info: VDD drop worst 1.723 mV (0.160%), mean 0.090 mV, over 103718 pins
   pass: out_ready register lead before the mean        0.010 ns  limit 0.090
   pass: out_ready register lead before the mean        0.015 ns  limit 0.090
   build/release3/route/final.def: OK

The layout is 3.0's, byte for byte (SHA-256 106c22a0), and the figures
written with ``--record`` equal those of signoff-10 in
``runs/signoff.csv``: setup +0.112 ns at 6.25 ns, hold +0.116 ns,
28.888 mW on the workload against 30.0 mW, 39,878 cells. The mutant check
now passes on the design's own testbench alone (26 of 30, 20 of 20 in
control), with the extra bench still listed. Coverage is 99.6% of lines
and 98.2% of branches by the design's testbench alone.

The bench's twelve runs took 110 s in this run, against 92 s in run
waiting-1 and the declared 95 s. The sign-off runs several checks at once,
and this run shared the machine with the proof and CI. The check passed.
``make signoff`` exited 0.
