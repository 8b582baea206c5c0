Release run 2, release 1.1
==========================

``signoff run signoff/cwd_rx_eco1.toml --release`` ran on the build of run
signoff-5 (a clean clone of commit ceb38df), with the figures that run
recorded in ``runs/signoff.csv``. It took 18 minutes on 8 cores::

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 265 s
   PASS  drc          3 of 3 items passed, 816 s
   PASS  lvs          11 of 11 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 1080 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cwd_rx-eco1: 31 passed; not applicable: lock, levels, faults

Nothing was open. The lock check has nothing to compare in a clone outside
the project's workspace, and ``signoff run signoff/cwd_rx_eco1.toml --only
lock`` passed in the working checkout. The DRC took 14 minutes here against
35 in signoff-5, where the flow and the other checks shared the cores.
