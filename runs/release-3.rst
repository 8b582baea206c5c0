Release run 3, release 1.2
==========================

``signoff run signoff/cwd_rx_eco2.toml --release`` ran on the build of run
signoff-6 (a clean clone of commit 990c940), with the figures that run
recorded in ``runs/signoff.csv``. It took 16 minutes on 8 cores::

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       14 of 14 items passed, 208 s
   PASS  drc          3 of 3 items passed, 737 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cwd_rx-eco2: 31 passed; not applicable: lock, levels, faults

Nothing was open. The lock check has nothing to compare in a clone outside
the project's workspace, and ``signoff run signoff/cwd_rx_eco2.toml --only
lock`` passed in the working checkout. The release run left the kit's extra
DRC rules out, as it does for a block of over 10,000 cells, and its DRC took
12 minutes. Run signoff-6 ran them and found no marker.
