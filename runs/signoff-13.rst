Sign-off run 13, release 3.2 from a clean checkout
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
2e9d5a8 with an empty build folder, in 40 minutes on 8 cores, with CI
(run ci-12) beside it for its first 12 minutes and ``make releases-check``
for its last 20. It rebuilt releases 1.0, 1.1, 1.2, 2.0, 3.0 and 3.1 and
found each final DEF equal to the released one, built 3.2 from its RTL to
its views, ran the sign-off command on ``cwd_rx_160_repair`` with
``--record``, then our own checks on 3.2, and found the rebuilt 3.2 DEF
equal to ``release32/layout.sha256`` (and 3.1's DEF unequal to it, the
check's bad input)::

   build/route/final.def: OK
   build/eco/final.def: OK
   build/eco2/final.def: OK
   build/release2/route/final.def: OK
   build/release3/route/final.def: OK
   build/release31/route/final.def: OK
   build/release32/route/final.def: OK
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  bench        16 of 16 items passed, 71 s
   PASS  crossings    11 of 11 items passed, 97 s
   PASS  slack        39 of 39 items passed, 165 s
   PASS  frozen       4 of 4 items passed, 198 s
   PASS  power        4 of 4 items passed, 421 s
   PASS  lvs          11 of 11 items passed, 631 s
   PASS  ir           2 of 2 items passed, 715 s
   PASS  drc          3 of 3 items passed, 1394 s
   PASS  mutants      2 of 2 items passed, 1443 s
   PASS  goals        3 of 3 items passed, 0 s
           note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: set aside by rule, without proof, and redrawn: 101, 103. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 95 (control): release32/rtl/cwd_cmd_fifo.sv:155: u_command.u_fifo.running is never reset
   SIGNOFF PASS cwd_rx_160_compact-repair: 30 passed; not applicable: lock, levels, faults, record
   pass: core_clk skew                                  0.213 ns  limit 0.300
   pass: core_clk insertion delay                       1.423 ns  limit 1.650
   pass: core_clk port registers from the mean          0.107 ns  limit 0.300
   pass: utilization 70.7% without fill, from the floorplan's 68% up to 73%
   pass: pins west to east in list order
   SCAN PASS
   power total             4.607 mW
   info: VDD drop worst 3.033 mV (0.281%), mean 0.099 mV, over 88518 pins
   pass: out_ready register lead before the mean        0.004 ns  limit 0.090
   pass: out_ready register lead before the mean        0.015 ns  limit 0.090
   pass: core_rst_n falls to cmd_ready low in 1.996 ns, limit 6.250 ns
   pass: core_rst_n falls to cmd_ready low in 0.800 ns, limit 6.250 ns
   standard cells,47047,737350,100.0

The final DEF has SHA-256 8758f979, equal to that of the working build.
The figures written with ``--record`` to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.2 (this run)
     - 3.1 (signoff-12)
   * - die and core
     - 1,542,049 and 1,482,757 um2
     - the same
   * - standard cells
     - 737,350 um2
     - 737,958 um2
   * - cells from synthesis
     - 40,098
     - 39,878
   * - wire
     - 1.718 m
     - 1.735 m
   * - workload power
     - 28.70 mW
     - 29.14 mW
   * - worst setup, slow corner
     - +0.034 ns
     - +0.118 ns
   * - worst hold, fast corner
     - +0.125 ns
     - +0.127 ns
   * - static drop, sign-off
     - 0.056% (0.67 mV)
     - 0.052% (0.62 mV)

Coverage by the design's testbench alone was 99.2% of lines and 97.6% of
branches (99.6% and 98.2% in 3.1). That bench never takes d to the DC
loop's new limit, which only ``dc_limit`` and ``dc_limit_q`` of our own
testbench reach, and with every bench the only new uncovered arm in the mended
files is the upper clamp of d, which no input can reach. The bench check
gave 54 s for its runs, against 91 s in signoff-12. The one control mutant
that survives, ``running`` without its reset, is discussed in
``runs/repair-1.rst``.
