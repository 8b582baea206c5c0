ECO run 1, the DROPPED register on the layout of release 1.0
=============================================================

This run made release 1.1: the RTL change of ``eco/rtl.patch`` applied as an
ECO to the final database of release 1.0 by ``make eco``, then signed off
with ``signoff/cwd_rx_eco1.toml`` in run signoff-5.

Cones and spares
----------------

The patched copy was synthesized with the 1.0 script (37,389 cells against
37,193). ``flow/eco1_cones.tcl`` traced the fan-in cones of the 32
registers of the change from the new netlist::

   eco cones: 32 registers, 627 gates in their cones

The 16 ``resp_data`` registers changed their read multiplexer, and the 16
``dropped_count`` registers are new. The cones end at 399 register outputs
and ports. In the 1.0 netlist the cones of ``resp_data`` held 527 gates.
The spare grid of 150 um gives 58 clusters of 8 cells, 464 in all.

Goals
-----

The goals of the sign-off configuration were derived from those counts
before the sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
     - signoff-5
   * - ``cells_added``
     - 1,107 to 1,569
     - 627 cone gates + 16 registers + 464 spare cells, plus at most one
       isolating buffer per cone end (399) and a tenth of the cone (63) for
       repair buffers and diodes
     - 1,172
   * - ``cells_removed``
     - at most 659
     - the 527 gates of the old cones, plus a quarter for the buffers and
       hold cells that 1.0's layout added to them
     - 414
   * - ``cells_moved``
     - 0
     - every start cell is locked
     - 0
   * - ``nets_rerouted``
     - at most 2,414
     - twice the 1,207 nets whose pins change: 627 cone nets, 399 cone
       ends, 116 spare tie nets, 48 clock, reset and scan-enable nets and 17
       scan links, because the router also rips up neighbours
     - 1,957

The added-cell bound was first 1,170, without the isolating buffers. It was
widened when load isolation entered the plan (below), from the count of
cone ends, before the sign-off run.

The change
----------

``flow/eco1_apply.tcl`` ran on 1.0's ``6_final.odb``::

   eco: 16 new registers
   eco: 627 cone gates added, 414 gates removed
   eco: 58 spare clusters, 464 cells
   eco: 42 cone ends isolated by a buffer
   [INFO RSZ-0038] Inserted 20 buffers in 20 nets.
   eco: new flops in the chain after u_command.coef_cmd_addr\[0\]$_DFFE_PP0P_, before u_command.coef_cmd_addr\[3\]$_DFFE_PP0P_
   eco: 1237 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   eco: antenna round 1, 0 nets over the ratio

``flow/eco1_repair.tcl`` then read the routed database with its own
extraction and repaired the new logic up to the setup guard::

   eco func: worst setup 0.224, worst hold 0.053
   [INFO RSZ-0051] Resized 23 instances: 22 up, 0 up match, 1 down, 0 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco func: worst setup 0.745, worst hold 0.053
   eco shift: worst setup 5.103, worst hold 0.093

The whole ECO, from the patched sources to a GDS without a date, takes
about 40 seconds on 8 cores once 1.0 is built. The GDS and the final DEF
came out byte for byte the same in a second run and in the clean checkout
of signoff-5.

What failed on the way
----------------------

- The first version of the stage stopped on ``dbNet_isValid: the object
  was destroyed``, because the layout tool raises an error on a destroyed
  net's handle. The stage now keeps net names and looks them up.
- The first routed result read setup 0.119 ns in the flow. Besides the new
  count logic, a DC-loop path of 1.0 had fallen from 0.932 to 0.324 ns:
  the copied read multiplexer hung a new wire of 0.108 pF on ``u_dc.k[1]``,
  whose slew rose to 0.686 ns. Load isolation, a buffer beside the driver
  for the 42 cone ends whose new loads lie over 100 um away, restored that
  path.
- The chain tracer failed on the 58 spare flops, which belong to no chain.
  It now reports a flop with every input tied and its output open as a
  spare.
- With a setup guard of 0.5 ns the sign-off read 0.420 ns, 144 ps below the
  flow, on the new count logic. The guard of 0.8 ns gave 0.612 ns.
- The repair legalizes as it resizes, and moved the start buffer
  ``load_slew1559`` by 0.48 um, which failed the frozen placement. Start
  cells are now locked through every repair.
- A full sign-off run before the views of 1.1 were committed failed only
  ``rebuilt`` and ``record``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (signoff-4)
     - 1.1 (signoff-5)
   * - setup, func, slow corner
     - +0.761 ns
     - +0.612 ns
   * - hold, func, fast corner
     - +0.066 ns
     - +0.065 ns
   * - setup, shift, slow corner
     - +5.043 ns
     - +5.028 ns
   * - hold, shift, fast corner
     - +0.080 ns
     - +0.073 ns
   * - static IR drop
     - 0.055% (0.66 mV)
     - 0.055% (0.66 mV)
   * - power, workload
     - 42.4 mW
     - 42.6 mW
   * - cells (synthesis)
     - 37,193
     - 37,389
   * - cell area
     - 698,225 um2
     - 708,899 um2
   * - wire length
     - 1,605,270 um
     - 1,640,170 um

Not checked
-----------

The grid current report and the worst-path excerpt were not run on 1.1.
The change draws 0.15 mW more than 1.0 on the workload (42.56 against 42.41 mW).
