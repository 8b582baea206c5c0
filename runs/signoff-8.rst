Sign-off run 8, release 2.0 from a clean checkout
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
885074b with an empty build folder. It rebuilt releases 1.0, 1.1 and 1.2
and found each final DEF equal to the released one, checked 2.0's outline
reference against 1.2's DEF, built 2.0 from its RTL to its views, ran the
sign-off command on 2.0 with ``--record``, and then our own checks::

   sha256sum -c eco/base_layout.sha256
   build/route/final.def: OK
   sha256sum -c eco/eco1_layout.sha256
   build/eco/final.def: OK
   sha256sum -c eco/eco2_layout.sha256
   build/eco2/final.def: OK
   pass: outline, 337 rows and 126 pins of build/eco2/final.def as in release2/outline_1.2.txt
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  slack        39 of 39 items passed, 182 s
   PASS  frozen       4 of 4 items passed, 255 s
   PASS  power        4 of 4 items passed, 587 s
   PASS  gatesim      22 of 22 items passed, 712 s
   PASS  lvs          11 of 11 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 1946 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 26.15 (at most 21) [open: ...]
   SIGNOFF OPEN cwd_rx-2 (not signed off): 29 passed; open: goals; not applicable: lock, levels, faults, record
   clock report: all within the limits
   views check func slow: 232 slacks compared, setup from +5.0 to -150.0 ps
   pass: build/release2/handoff/cwd_rx.lef equals views/1.2/cwd_rx.lef in size, 126 pins, their shapes and layers
   SCAN PASS
   power total             4.063 mW
   info: VDD drop worst 2.238 mV (0.207%), mean 0.078 mV, over 108556 pins

Every check of the sign-off passed but the power goal, which stands in
``signoff/pending``, so the verdict is SIGNOFF OPEN and release 2.0 is not
signed off. ``make signoff`` ends with a failure for that reason, after all
of our own checks had passed: routed timing, the clock reports at both
corners in both modes, the layout, pin and TopMetal2 checks, the views
against the block, the LEF against 1.2's, the scan shift simulation through
all eight chains, the power with the enable low and the grid current from
the workload's own activity.

The frozen check found ports, pins, pin order and outline equal to 1.2's
final DEF. The equivalence check proved every register and output of the
routed netlist equal to the 2.0 RTL, with ``scan_en`` held at 0, and the
gate-level runs passed on the synthesized and routed netlists from three
random starts and from all ones. The lock check has nothing to compare in a
clone outside the project's workspace, and it passed in the working
checkout. The record check wrote the figures of 2.0 to
``runs/signoff.csv``. The rebuilt views equalled the committed
``views/2.0``, and the final DEF and GDS equalled those of the working
build. DRC ran the kit's extra rules and found no marker, and it did not check
density or the inside of the SRAM macros. The whole run took 47 minutes on 8 cores, of which the sign-off took
about 33, most of it in DRC. The 1.0, 1.1 and 1.2 rebuilds and the 2.0 flow
took about 11.

The bench's runs took 137 s in all by the sign-off's measure, against its
budget of 40 s, with a second sign-off running on the machine at the same
time. 1.2's took 32.1 s in run signoff-6 on a quiet machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (signoff-8)
     - 1.2 (signoff-6)
   * - power, workload, typical
     - 26.15 mW (goal 21.0, open)
     - 42.56 mW
   * - setup, func, slow
     - +0.612 ns (``u_halfband.u_coef_port.coef[2]`` into the MAC)
     - +0.345 ns
   * - hold, func / shift, fast
     - +0.121 / +0.129 ns
     - +0.065 / +0.073 ns
   * - setup, shift, slow
     - +4.446 ns
     - +5.028 ns
   * - clock skew, port register spread
     - 0.175 ns, 0.090 ns
     - 0.267 ns, 0.151 ns
   * - IR drop
     - 0.042% (0.50 mV)
     - 0.055% (0.66 mV)
   * - cells from synthesis, registers
     - 37,253, 5,336
     - 37,389, 5,622
   * - utilization
     - 56.9%
     - 57.5%
   * - coverage, lines / branches
     - 99.4% / 97.2%
     - 99.5% / 98.4%
   * - mutants, all / control
     - 90% / 95%
     - 93% / 90%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
