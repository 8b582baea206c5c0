Sign-off run 9, release 3.0 from a clean checkout
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
76dfbc6 with an empty build folder, in 64 minutes on 8 cores. It rebuilt
releases 1.0, 1.1, 1.2 and 2.0 and found each final DEF equal to the
released one, checked 3.0's outline reference against 2.0's DEF, built 3.0
from its RTL to its views, ran the sign-off command on 3.0 with
``--record``, and then our own checks::

   build/route/final.def: OK
   build/eco/final.def: OK
   build/eco2/final.def: OK
   build/release2/route/final.def: OK
   pass: outline, 240 rows, 124 signal pins and 52 supply shapes of build/release3/floorplan.def as in release3/outline_2.0.txt
   PASS  rebuilt      11 of 11 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  frozen       4 of 4 items passed, 412 s
   PASS  slack        39 of 39 items passed, 419 s
   PASS  power        4 of 4 items passed, 652 s
   PASS  lvs          11 of 11 items passed, 1113 s
   PASS  gatesim      22 of 22 items passed, 1614 s
   FAIL  mutants      1 of 2 items passed, 2578 s
   PASS  drc          3 of 3 items passed, 2659 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=28.888 period_ns=6.25 setup_slack_ns=0.11173 hold_slack_ns=0.11622 ...
   SIGNOFF FAIL cwd_rx_160 (not signed off): 29 passed; failed: mutants; not applicable: lock, levels, faults, record
   pass: core_clk insertion delay                       1.503 ns  limit 1.650
   SCAN PASS
   power total             4.780 mW
   info: VDD drop worst 1.723 mV (0.160%), mean 0.090 mV, over 103718 pins

Every check but one passed. The goals hold: 28.888 mW on the workload at
160 MHz against 30.0 mW, the die of 2.0, and 2,048 cycles a sample. The
frozen table held ports, pins, pin order and outline to 2.0's final DEF,
and DRC (extra rules included) and LVS were clean.

The mutant check caught 25 of the 30 mutants of its draw over all modules,
one short of its bar of 26 (``doc/verification.rst``, Mutants of 3.0). That
commit had no testbench for the two reachable survivors. The block
testbench of our own (``tests/top``) came after this run, and a partial run
with it as an extra bench (mut3) caught 26 of 30. So this run is not the
release's record. Its layout is the release's: the sources of the layout
did not change after 76dfbc6, and run signoff-10 rebuilt the same final
DEF.

Our own checks all passed: routed timing, the clock reports (insertion
1.503 ns against our own bound of 1.65 ns, skew 0.185 ns, port registers
within 0.097 ns of the mean), the layout, pin and TopMetal2 checks, the
views against the block, the LEF against 2.0's (two supply shapes added),
the scan shift simulation of all eight chains, the power with the enable
low (4.78 mW) and the grid current from the workload's activity (worst
drop 1.72 mV). ``make signoff`` exits non-zero because of the verdict.
