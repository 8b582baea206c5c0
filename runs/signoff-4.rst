Sign-off run 4, the final layout
================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
764be1a with an empty build folder. It rebuilt every stage to the GDS with
the east channel, the 400 um output band and the port diodes, wrote the
hand-off views, ran the sign-off command with ``--record``, then our own
checks, the grid and path reports and the scan shift simulation, in 40
minutes on 8 cores::

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  slack        39 of 39 items passed, 166 s
   PASS  clocks       16 of 16 items passed, 288 s
   PASS  ir           2 of 2 items passed, 547 s
   PASS  lvs          11 of 11 items passed, 675 s
   PASS  drc          3 of 3 items passed, 1963 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cwd_rx: 29 passed; not applicable: lock, frozen, levels, faults, record
   views check func slow: 232 slacks compared, setup from +5.0 to -150.0 ps
   pass: 0 shapes on TopMetal2 (layer 134) in 0 structures
   SCAN PASS

The lock check has nothing to compare in a clone outside the project's
workspace, and it passed in the working checkout on the same limits. The
record check renews ``runs/signoff.csv`` in a run with ``--record``, so it
was not judged here. The clone's database after the ECO stage has the same
SHA-256 as the working build's, so the flow repeats exactly at the pinned
thread count. The committed views equalled the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 and 3
     - signoff-4
   * - setup, func, slow corner
     - +0.830 ns
     - +0.761 ns
   * - hold, func, fast corner
     - +0.116 ns
     - +0.066 ns
   * - setup, shift, slow corner
     - +4.163 ns
     - +5.043 ns
   * - hold, shift, fast corner
     - +0.116 ns
     - +0.080 ns
   * - clock skew, core_clk
     - 0.205 ns
     - 0.264 ns
   * - port register spread
     - 0.106 ns
     - 0.151 ns
   * - static IR drop
     - 0.045% (0.54 mV)
     - 0.055% (0.66 mV)
   * - power, workload
     - 42.5 mW
     - 42.4 mW
   * - cell area
     - 699,867 um2
     - 698,225 um2
   * - die area (goal at most 1,725,000)
     - 1,714,940 um2
     - 1,714,940 um2
   * - coverage, lines and branches
     - 99.3%, 97.9%
     - 99.5%, 98.2%
   * - mutants, all and control
     - 93%, 85%
     - 93%, 85%

Setup and hold lost 70 and 50 ps against the earlier layout. The worst
setup path is now inside the half-band multiply-accumulate rather than at
the output mux, and the worst hold is ``scan_in[5]`` into the command
block's scan data pin (``runs/worst-paths.rst``). The ECO stage found
nothing to repair, because our own extraction read every hold slack above
its 0.05 ns guard. The static drop rose a little because the rails between
the last full TopMetal1 strap and the east edge, now a routing channel
rather than the output buffer, are fed from the west only.

Our clock report read 0.255 ns of skew, 1.496 ns of insertion delay and
0.145 ns of port register spread on ``core_clk`` at the slow corner, within
its limits. The sign-off's rtl check notes that 108 of 17,589 compare points
(partial products of the half-band multiply-accumulate) rest on 20,000
random cycles rather than a proof. Nothing failed in this
run.
