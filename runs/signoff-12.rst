Sign-off run 12, release 3.1 from a clean checkout
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
8642364 with an empty build folder, in 50 minutes on 8 cores, with our own
checks of the working build beside it for its first 12 minutes and CI for
its last 7. It rebuilt releases 1.0, 1.1, 1.2, 2.0 and 3.0 and found each final
DEF equal to the released one, built 3.1 from its RTL to its views, ran
the sign-off command on ``cwd_rx_160_compact`` with ``--record``, then our
own checks on 3.1::

   build/route/final.def: OK
   build/eco/final.def: OK
   build/eco2/final.def: OK
   build/release2/route/final.def: OK
   build/release3/route/final.def: OK
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  bench        16 of 16 items passed, 229 s
           note: the runs took 91 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 254 s
   PASS  frozen       2 of 2 items passed, 336 s
   PASS  power        4 of 4 items passed, 462 s
   PASS  ir           2 of 2 items passed, 766 s
   PASS  mutants      2 of 2 items passed, 1812 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 1858 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cwd_rx_160_compact: 30 passed; not applicable: lock, levels, faults, record
   pass: core_clk skew                                  0.261 ns  limit 0.300
   pass: core_clk insertion delay                       1.502 ns  limit 1.650
   pass: core_clk port registers from the mean          0.138 ns  limit 0.300
   pass: utilization 70.8% without fill, from the floorplan's 68% up to 73%
   pass: pins west to east in list order
   SCAN PASS
   power total             4.898 mW
   info: VDD drop worst 2.724 mV (0.252%), mean 0.101 mV, over 88133 pins
   pass: out_ready register lead before the mean        0.033 ns  limit 0.090
   pass: out_ready register lead before the mean        0.001 ns  limit 0.090
   standard cells,46714,737958,100.0

The final DEF has SHA-256 545c6314, equal to that of the working build.
The figures written with ``--record`` to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1 (this run)
     - 3.0 (signoff-11)
   * - die
     - 1,542,049 um2
     - 1,714,940 um2
   * - core
     - 1,482,757 um2
     - 1,652,560 um2
   * - standard cells
     - 737,958 um2
     - 736,432 um2
   * - wire
     - 1.735 m
     - 1.767 m
   * - setup, slow corner
     - +0.118 ns, ``A_DOUT[32]`` of output bank 0 to ``read_data_0[32]``
     - +0.112 ns, the pre-add
   * - hold, fast corner
     - +0.127 ns in func (an input of state bank Q), +0.135 ns in shift
     - +0.116 ns, +0.120 ns
   * - scan shift setup, slow corner
     - +5.132 ns
     - +4.212 ns
   * - workload power
     - 29.142 mW
     - 28.888 mW
   * - static drop, sign-off, VDD and VSS
     - 0.621 mV (0.052%) and 0.528 mV (0.044%)
     - 0.586 mV (0.049%)

The port registers' output hold keeps 0.212 ns at the fast corner, above the
0.1 ns that the clock tree plan asks of the ports. Coverage is 99.6% of
lines and 98.2% of branches by the design's testbench alone. The bench's
twelve runs took 91 s. ``make signoff`` exited 0.

Not run here: the sign-off's lock check, which finds no locked limits
beside a clone outside the project's folder (``signoff lock`` in the
working copy passes, 35 locked files).
