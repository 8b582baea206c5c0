Release run 1
=============

``signoff run signoff/cwd_rx.toml --release -j 8`` ran on the build of run
signoff-4, in the clean clone of commit 764be1a, and took 14 minutes::

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  slack        39 of 39 items passed, 174 s
   PASS  drc          3 of 3 items passed, 664 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 803 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cwd_rx: 30 passed; not applicable: lock, frozen, levels, faults

Every figure equalled the one that run signoff-4 recorded, and the record
check passed. At a release of this size the command leaves out the kit's
extra DRC rules, which run signoff-4 ran and passed on the same GDS. The
lock check had nothing to compare in the clone, and it passed in the
working checkout on the same limits file. No [[fault]] entry and no pending
row exists, so nothing was open.
