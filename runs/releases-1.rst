Checks of the frozen releases, run 1
====================================

With 2.0 as the head release, CI no longer runs the function checks and
bad inputs of 1.0, 1.1 and 1.2. ``make releases-check`` runs them at each
release. It ran in the working checkout at commit fa48dc9, with the builds
of 1.0, 1.1 and 1.2 in place, and passed in 21 minutes on 8 cores, while a
sign-off of 2.0 ran beside it::

   SIGNOFF PARTIAL cwd_rx (not signed off): 5 passed
   SIGNOFF PARTIAL cwd_rx-eco1 (not signed off): 5 passed
   SIGNOFF PARTIAL cwd_rx-eco2 (not signed off): 5 passed
   SBY [build/eco/proof/prove] DONE (PASS, rc=0)
   revision fails on bad_revision, as it must
   dropped fails on bad_count, as it must
   releases-check: 8 passed, 0 failed

The sign-off's lock, design, bench, coverage and mutant checks passed on
the sources of 1.0, 1.1 and 1.2. The proof of the 1.1 count passed and
failed on its bad input as it must, the ten bad inputs of 1.2 each failed
their run, and the 1.0 bench in the simulator, its four-state check and its
flow through placement with the floorplan check, equivalence proof and
early sign-off passed.

CI on the head release (``make ci``) passed on a clean clone of 6d1b41c
with an empty HOME: 7 passed, 0 failed, in 14 minutes on this machine,
with other runs beside it. Of that, the sign-off's function checks on the
2.0 sources took about 9 minutes, most of it in mutants (491 s), because
the 2.0 bench runs 157 s against 1.2's 32 s.
