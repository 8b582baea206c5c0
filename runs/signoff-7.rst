Sign-off run 7, release 1.1 through its own target
==================================================

``make signoff-1.1`` ran in the clone of run signoff-6 (commit 990c940), on
its build, to show that release 1.1 still rebuilds and signs off on a commit
of release 1.2. The 1.0 and 1.1 layouts were already built there, so the
target checked them against the released DEFs, wrote the 1.1 views again,
ran the sign-off command on 1.1, and then our own checks, the view check
and the scan shift simulation on 1.1::

   build/route/final.def: OK
   build/eco/final.def: OK
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 240 s
   PASS  drc          3 of 3 items passed, 1910 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS cwd_rx-eco1: 31 passed; not applicable: lock, levels, faults
   SCAN PASS

The record check compared 1.1's figures with those of run signoff-5 and
passed, and the rebuilt 1.1 views equalled ``views/1.1``. The run took 33
minutes on 8 cores, beside a CI run. ``make signoff-1.0`` was not run in
this release; its steps are those of run signoff-5.
