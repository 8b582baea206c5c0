Sign-off run 5, releases 1.1 and 1.0 from a clean checkout
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
ceb38df with an empty build folder. It rebuilt release 1.0 to its GDS,
whose final DEF matched the SHA-256 of run signoff-4, applied the 1.1
change, wrote the views of 1.1, ran the sign-off command on 1.1 with
``--record``, then our own checks, the view check and the scan shift
simulation on 1.1, and last ``make signoff-1.0``::

   sha256sum -c eco/base_layout.sha256
   build/route/final.def: OK
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  slack        39 of 39 items passed, 223 s
   PASS  frozen       7 of 7 items passed, 288 s
   PASS  gatesim      20 of 20 items passed, 603 s
   PASS  lvs          11 of 11 items passed, 888 s
   PASS  drc          3 of 3 items passed, 2124 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS cwd_rx-eco1: 30 passed; not applicable: lock, levels, faults, record
   clock report: all within the limits
   views check func slow: 232 slacks compared, setup from +5.0 to -150.0 ps
   SCAN PASS
   SIGNOFF PASS cwd_rx: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check has nothing to compare in a clone outside the project's
workspace, and it passed in the working checkout. The record check wrote
the figures of both releases to ``runs/signoff.csv`` and was not judged
here. The rebuilt views of 1.1, the GDS included, equalled the committed
ones, and so did the layout of the working build, so the ECO repeats
exactly at the pinned thread count. The whole run took 75 minutes on 8
cores, of which the two DRC runs took about 35 minutes each. The figures
of 1.1 are in ``runs/eco-1.rst``.
