Release run 4, release 2.0
==========================

``signoff run signoff/cwd_rx_2.toml --release`` ran on the build of run
signoff-8 (a clean clone of 885074b) after that run had written the record.
At a release nothing may be open, so the pending power goal fails::

   PASS  record       16 of 16 items passed, 0 s
   PASS  drc          3 of 3 items passed, 903 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  goals        2 of 3 items passed, 0 s
           fail power_mw: 26.15 (at most 21) [open: ...]
   SIGNOFF FAIL cwd_rx-2 (not signed off): 30 passed; failed: goals; not applicable: lock, levels, faults

Every other check passed, the record check among them: the run's figures
lie within 2% of those that signoff-8 recorded. The run took 20 minutes on
8 cores. It left out the kit's extra DRC rules, as it does for a block of
over 10,000 cells. Run signoff-8 ran them and found no marker.

Release 2.0 is therefore released with its power goal missed and listed,
and is not signed off.
