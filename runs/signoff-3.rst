Sign-off run 3, from a clean checkout
=====================================

``make signoff`` ran in a fresh clone of commit 63fde1d with an empty build
folder. It rebuilt synthesis, floorplan, placement, clock tree, routing,
routed repair and GDS, ran the sign-off command, our own clock, layout, pin
and TopMetal2 checks, and the scan shift simulation of the routed netlist,
in 37 minutes on 8 cores::

   PASS  rtl          7 of 7 items passed, 640 s
   PASS  lvs          11 of 11 items passed, 653 s
   PASS  mutants      2 of 2 items passed, 808 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cwd_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pass: 0 shapes on TopMetal2 in cwd_rx
   SCAN PASS

Every figure equals that of run 2 (setup +0.830 ns in func at the slow
corner, hold +0.116 ns at the fast corner, 42.5 mW, 0.045% static drop), so
the flow repeats exactly from committed files with pinned thread counts.
The ``record`` check compared them with ``runs/signoff.csv`` and passed. The
mutant draw moved with the larger overflow case and caught 93% of all
mutants and 85% in control logic.

Our clock report read, at the slow corner, 0.193 ns of skew, 1.396 ns of
insertion delay and 0.098 ns of port register spread on ``core_clk``, all
within its limits. Nothing failed and nothing went unchecked in this run.
