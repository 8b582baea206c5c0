Sign-off run 6, release 1.2 from a clean checkout
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
990c940 with an empty build folder. It rebuilt release 1.0 to its GDS and
release 1.1 on top of it, found both final DEFs equal to the released ones,
applied the 1.2 change, wrote the views of 1.2, ran the sign-off command on
1.2 with ``--record``, the ECO's timing check on 1.1 and 1.2, and then our
own checks, the view check and the scan shift simulation on 1.2::

   sha256sum -c eco/base_layout.sha256
   build/route/final.def: OK
   sha256sum -c eco/eco1_layout.sha256
   build/eco/final.def: OK
   eco2 apply: 19 nets touched
   eco2 wiring: 19 nets, 8 new, 7 routed whole, 3 kept with a branch, 1 cut, 118168 blockages
   eco2 wiring: every pin of the 19 touched nets is joined
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  slack        39 of 39 items passed, 172 s
   PASS  frozen       14 of 14 items passed, 206 s
   PASS  gatesim      22 of 22 items passed, 579 s
   PASS  lvs          11 of 11 items passed, 587 s
   PASS  rtl          7 of 7 items passed, 745 s
   PASS  mutants      2 of 2 items passed, 1104 s
   PASS  drc          3 of 3 items passed, 1938 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS cwd_rx-eco2: 30 passed; not applicable: lock, levels, faults, record
   clock report: all within the limits
   views check func slow: 232 slacks compared, setup from +5.0 to -150.0 ps
   views check func fast: 232 slacks compared, hold from +5.0 to -70.0 ps
   SCAN PASS

The frozen check found no change in ports, pins, pin order, outline, clock
tree or base layers, and none on Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 or TopMetal2. The goals read 0 cells added, removed,
moved and resized and 19 nets rerouted. The equivalence check proved all
5,622 registers' next states, clocks and resets and all 51 outputs equal to
the resynthesized 1.2 RTL, with scan_en held at 0 and no other exception.
The gate-level runs ``revision`` and ``resets`` passed on the synthesized
and the routed netlists from three random start states and from all ones.

The lock check has nothing to compare in a clone outside the project's
workspace, and it passed in the working checkout. The record check wrote
the figures of 1.2 to ``runs/signoff.csv`` and was not judged here. The
rebuilt views of 1.2, the GDS included, equalled the committed ones, and
the final DEF and GDS equalled those of the working build. The whole run
took 38 minutes on 8 cores, of which the sign-off's DRC took 32. The timing
check's table is ``runs/eco2-timing.txt``, and the change's own figures are
in ``runs/eco-2.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (signoff-6)
     - 1.1 (signoff-5)
   * - setup, func, slow
     - +0.345 ns (``word_data[6]`` to ``resp_data[1]``)
     - +0.612 ns
   * - hold, func / shift, fast
     - +0.065 / +0.073 ns
     - +0.065 / +0.073 ns
   * - setup, shift, slow
     - +5.028 ns
     - +5.028 ns
   * - power, workload, typical
     - 42.56 mW
     - 42.6 mW
   * - IR drop VDD / VSS
     - 0.052% / 0.055%
     - 0.055%
   * - coverage, lines / branches
     - 99.5% / 98.4%
     - 99.5% / 98.2%
   * - mutants, all / control
     - 93% / 90%
     - 93% / 90%
   * - bench time in Verilator (sign-off's measure)
     - 32.1 s of 40 s
     - about 34 s
