ECO run 2, the REVISION register on the layout of release 1.1
==============================================================

This run makes release 1.2: the RTL change of ``eco/rtl2.patch`` made as a
metal-only ECO on the final database of release 1.1 by ``make eco2``, then
signed off with ``signoff/cwd_rx_eco2.toml``.

First plan and its review
-------------------------

The first plan was written before any ECO run (commit a5ee1b9). It put a
spare multiplexer in front of each of the 16 ``resp_data`` registers, with
A0 on a tie-low or an inverter of the cluster, so that every later value
could be set by moving ties alone. Three spare gates decoded a read of 0x109
from four decode nets of 1.1, found by evaluating the fan-in of the response
registers over all 4,096 addresses and every state of the decoder's other
inputs. It touched 65 nets.

The review of that plan (``doc/design_review.rst``, R5-1 to R5-11) estimated
the timing from 1.1's layout. The spare multiplexers nearest to the
registers lie 17 to 393 um away, and the old next state of each bit would
run out to them and back, up to 775 um. Bit 4 came out 0.16 ns short and
bit 5 0.12 ns short at the slow corner, and no choice of clusters did better
than +0.08 ns. Only spare cells and rewiring may repair timing in this
change, so the plan was cut to the two bits that read 1 before the first
ECO run:

.. list-table::
   :header-rows: 1

   * - Bit
     - Multiplexer
     - Value from
     - Distance to the register
   * - 1
     - ``spare_19_mux``
     - ``spare_19_inv`` on the cluster's tie-low
     - 139 um
   * - 8
     - ``spare_20_mux``
     - ``spare_20_nand`` with both inputs on the cluster's tie-low
     - 17 um

The 14 bits that read 0 take 0 from 1.1's read multiplexer, as at any
unlisted address. A later value that sets one of them needs one more spare
multiplexer, so it is a metal-only change but not a change of ties alone.
The decode moved to clusters 21 and 9, beside its source nets (R5-2). The
plan as built is in the specification (Release 1.2) and
``flow/eco2_plan.tcl``.

Goals and frozen table
~~~~~~~~~~~~~~~~~~~~~~

Derived from the plan as built, before the first routed run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
     - Result
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - metal-only
     - 0
   * - ``nets_rerouted``
     - at most 19
     - 8 new nets, 2 old next-state nets, 4 decode nets and 5 spare tie nets,
       no more, because the router works in a scratch layout in which every
       other net is a blockage
     - 19

The ``[frozen]`` table keeps ports, pins, pin order, outline, clock tree and
base layers from 1.1's final DEF, and holds Via3, Metal4, Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2, with no exception.

Routing
-------

The first routed runs found three faults of the wiring method, each fixed at
its cause:

1. With Metal1 open to the router, the inverter's output in cluster 19 was
   wired on Metal1 across a supply rail. The router now starts at Metal2.
2. A held Metal2 wire lies over the output pin of ``spare_20_inv``, so bit
   8 found no way in. Bit 8 takes the cluster's NAND, whose output is also
   1 with both inputs on the tie.
3. A branch that started on a pin of its net met the net's own via there
   (``eco1_net_220``'s driver), and a branch that started on a Metal2 wire
   drew a Metal3 jog beside a held wire. With the whole metal of such nets
   freed instead, the new D net of bit 1 shorted to the open end that bit
   1's old net keeps, which the flow's extraction reported (RCX-0572). A
   branch now starts on the middle third of the net's own Metal3 wire
   nearest to the new pin, the outer thirds and the rest of the net stay
   blocked, and only the metal of the vias and patches at that wire's ends
   is freed, with their cuts still blocked.

The run that was kept::

   eco2 apply: 19 nets touched
   eco2 wiring: 19 nets, 8 new, 7 routed whole, 3 kept with a branch, 1 cut, 118168 blockages
   Total wire length on LAYER Metal2 = 728 um.
   Total wire length on LAYER Metal3 = 1010 um.
   Total wire length on LAYER Metal4 = 0 um.
   [INFO DRT-0199]   Number of violations = 0.
   eco2 wiring: every pin of the 19 touched nets is joined

Each routing attempt took about 11 s, and the whole ECO, from 1.1's
database to the GDS, takes under a minute. The masks that changed are
Metal1 (Via1 landings), Via1, Metal2, Via2 and Metal3. The sign-off's
``frozen`` check found the base layers and the eight held layers unchanged.

Timing
------

``make eco2-timing`` reports the worst path to each of the 32 endpoints that
paths through the 19 changed nets reach, from the hand-off SPEF, on 1.1 and
on 1.2:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 1.1 (ns)
     - 1.2 (ns)
     - Sign-off, 1.2 (ns)
   * - func, slow, setup
     - +1.425
     - +0.345 (``word_data[6]`` to ``resp_data[1]``)
     - +0.345, the same path, which is the block's worst setup path
   * - func, fast, hold
     - +0.315
     - +0.371
     - +0.065 for the block, on a path of 1.0
   * - shift, slow, setup
     - +33.435
     - +32.355
     -
   * - shift, fast, hold
     - +0.315
     - +0.371
     -

The flow's figure equals the sign-off's on the changed path to within 1 ps,
because both read the same extraction. The change costs every response bit
and the DROPPED count about 0.75 ns of setup, not only bits 1 and 8. The
extra load on ``eco1_net_44``, whose driver is a single-strength NOR4 on
1.1's read decode, slows that decode. The worst of these paths keeps
+0.345 ns, so no repair was needed. The block's worst setup slack falls
from +0.612 ns (a half-band path in 1.1) to +0.345 ns.

Worst paths and grid current of 1.2
-----------------------------------

``make eco2-reports`` reran the worst-path excerpt and the grid current
report of 1.0 on the 1.2 layout, in the build of run signoff-6
(``runs/worst-paths-1.2.txt``, ``runs/grid-current-1.2.txt``). The worst
setup path at the slow corner is now the new path from ``word_data[6]``
into ``resp_data[1]`` (+0.345 ns), ahead of the path into ``resp_data[8]``
(+0.533 ns) and a DROPPED count path (+0.600 ns). The half-band engine
still holds 54 of the 100 worst endpoints, from +0.760 ns. Hold is
unchanged, with +0.153 ns at the output buffer's SRAM inputs at the slow
corner. The grid current, at the workload's 42.56 mW, peaks on a Metal1
rail at 0.199 of its limit, and every via stack stays under 0.025 of its
limit, as in 1.0.
