Integration notes
=================

cwd_rx is handed to the chip as a hard block. These notes give what the top
level needs to place it, connect it, time it and test it. The ports and
their behaviour are in :doc:`interface`, and the reasons behind the
floorplan are in :doc:`specification`. The figures come from the final
layout of release 1.0 unless they are marked as release 1.1 or 1.2 (see
:doc:`release_notes`).

Release 3.2
-----------

Release 3.2 is the repair release of 3.1, laid out again in 3.1's outline
from the mended RTL (:doc:`specification`, Release 3.2). It drops into
3.1's place with no change at the top: the die, the pins with their
shapes, layers and order, and the supply shapes are 3.1's, and the sign-off
holds them to 3.1's final DEF. For the top, these change:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.1
     - Release 3.2
   * - REVISION
     - 0x0300
     - 0x0302
   * - ``cmd_ready`` at a core reset
     - falls up to four ``fabric_clk`` edges after the core domain enters
       reset, and words taken meanwhile are lost
     - falls within 2.0 ns of the fall of ``core_rst_n``, before the core
       domain enters reset
   * - a fabric reset while the core takes a FIFO word
     - the core can decode a word that was never sent
     - the core takes only words that were sent, in order
   * - the DC-offset loop at K 0
     - d can wrap and give one sample at -2^23
     - d is held at -2^39
   * - abstract
     - ``views/3.1/cwd_rx.lef``
     - ``views/3.2/cwd_rx.lef``, equal to 3.1's but for the antenna
       figures of the pins
   * - timing models, SDC and scan chains
     - ``views/3.1``
     - ``views/3.2``: new models and chains of the new netlist; the SDC
       views equal 3.1's but for their comments

The clock reaches the registers 1.423 ns after the pin at the slow corner
at most, against 1.502 ns in 3.1, so a top balanced to 3.1's models should
balance its tree again with 3.2's. The pin table of 3.1 below holds for
3.2.

Release 3.1
-----------

Release 3.1 is release 3.0 laid out again in a smaller outline. The
function, the ports, their directions and layers, the south edge and the
pin order are 3.0's, REVISION still reads 0x0300, and the timing at the
ports is held to the same budgets. What changes for the top is the size of
the block and the place of every pin along its south edge:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
     - Release 3.1
   * - die
     - 1,842.08 x 930.98 um (1,714,940 um2)
     - 1,756.16 x 878.08 um (1,542,049 um2)
   * - core
     - 1,821.6 x 907.2 um from ( 10.08 11.34 )
     - 1,735.68 x 854.28 um from ( 10.08 11.34 )
   * - AFE pins (``afe_bit``, ``afe_enable``, ``core_clk``)
     - x 47.04 to 1,177.92 um, pitch 34.27 um
     - x 46.08 to 1,093.44 um, pitch 31.74 um
   * - uplink and remaining pins (``out_*``, ``cmd_*``, resets, scan)
     - x 1,198.56 to 1,808.16 um, pitch 6.85 um
     - x 1,112.64 to 1,722.24 um, pitch 6.85 um
   * - supply pins ``VDD`` and ``VSS``
     - 24 TopMetal1 straps each, 4 um wide at 75.6 um, and short pieces
     - 23 TopMetal1 straps each, 4 um wide at 75.6 um, from x 28.08 (VDD)
       over the full core height (y 11.12 to 865.84), a piece east of
       each output bank and one in the channel beside the coefficient
       bank, 26 shapes per pin

Every signal pin is on Metal4 at y = 0, and its position is in the table
below, which ``make r31-handoff`` writes from the final DEF. The top's
spine must follow the new positions. The supply shapes are in
``views/3.1/cwd_rx.lef``. The top joins them from TopMetal2, as for 3.0.

.. include:: pin_table_3.1.rst

The top clocks the block at 6.25 ns, as for 3.0, and its own wire from the
split of the core clock to the block's clock pin must stay within 0.1 ns.
At the slow corner the core clock reaches the registers 1.241 to 1.502 ns
after the pin (mean 1.364 ns), against 1.317 to 1.503 ns (mean 1.414 ns) in
3.0, so a top balanced to 3.0's models must balance its tree again. The
views are new, for the same function:

.. list-table::
   :header-rows: 1

   * - View
     - Release 3.1
   * - abstract
     - ``views/3.1/cwd_rx.lef``, the new size, pins and supply shapes
   * - timing models
     - ``views/3.1/cwd_rx_*.lib``, characterized against the same 6.25 ns
       constraints as 3.0's
   * - scan chains
     - ``views/3.1/cwd_rx_scan.txt``: the same 5,646 flops, stitched again
       by location, 787 on each of the seven core chains and 137 on the
       fabric chain
   * - layout, netlist, parasitics
     - rebuilt by ``make r31-handoff`` in ``build/release31/handoff``, with
       sizes and SHA-256 in ``views/3.1/MANIFEST.txt``
   * - constraints
     - ``views/3.1/cwd_rx_func.sdc`` and ``cwd_rx_shift.sdc``, equal to
       3.0's

The models carry timing only. The block's power at 160 MHz, at the typical
corner:

.. list-table::
   :header-rows: 1

   * - Activity
     - Release 3.1
     - Release 3.0
     - Source
   * - workload (the enable high 84% of the time)
     - 29.14 mW
     - 28.89 mW
     - sign-off (runs signoff-12 and signoff-11)
   * - enable low (window of the kbounds run)
     - 4.90 mW
     - 4.78 mW
     - ``make r31-power-frozen``, our own report

The spare clusters keep 3.0's pitch and cell mix, and the smaller core still
holds 54 of them:

.. include:: spare_table_3.1.rst

Release 3.0.1
-------------

Release 3.0.1 changes only the block's testbench, so the top takes 3.0's
views unchanged: the final DEF rebuilds byte for byte, and ``views/3.0``
with its manifest stands. Everything below for 3.0 holds for 3.0.1.

Release 3.0
-----------

Release 3.0 is the 160 MHz speed grade of the block, a new layout that
takes the place of 2.0 at the top. The die, the core, every signal pin
with its shape, layer and place, and the pin order are 2.0's, and the
sign-off's frozen check holds them to 2.0's final DEF. The power grid is
built by the same script, and every supply shape of 2.0 stays where it was.
The second output bank adds one TopMetal1 shape to each supply pin in the
channel east of it, as 2.0's single bank has one beside it:

.. list-table::
   :header-rows: 1

   * - Pin
     - Added shape (um)
   * - ``VDD``
     - TopMetal1, x 1,807.50 to 1,811.50, y 203.49 to 340.83
   * - ``VSS``
     - TopMetal1, x 1,816.62 to 1,820.62, y 203.90 to 340.42

A top that feeds the block's straps from TopMetal2 may use them or leave
them. The top must clock the block and the parts at its ports at 6.25 ns,
and its own wire from the split of the core clock to the block's clock pin
must stay within 0.1 ns, which the block's insertion bound of 1.65 ns
assumes (:doc:`specification`, Release 3.0, Clock tree). What the top takes
again:

.. list-table::
   :header-rows: 1

   * - View
     - Release 3.0
   * - abstract
     - ``views/3.0/cwd_rx.lef``. Size, signal pins, their shapes and layers
       and the obstructions are 2.0's, and every supply shape of 2.0 is kept
       (``make r3-lef-compare``). The two supply shapes above are added, and
       624 of the 711 antenna lines differ.
   * - timing models
     - ``views/3.0/cwd_rx_*.lib``, new, characterized against the 6.25 ns
       constraints. At the slow corner the core clock reaches the registers
       1.317 to 1.503 ns after the pin (mean 1.414 ns), against 1.417 to
       1.596 ns (mean 1.506 ns) in 2.0, so a top balanced to 2.0's models
       must balance its tree again.
   * - scan chains
     - ``views/3.0/cwd_rx_scan.txt``, new: 787 flops on each of the seven
       core chains and 137 on the fabric chain, 5,646 in all.
   * - layout, netlist, parasitics
     - rebuilt by ``make r3-handoff`` in ``build/release3/handoff``, with
       sizes and SHA-256 in ``views/3.0/MANIFEST.txt``.
   * - constraints
     - ``views/3.0/cwd_rx_func.sdc`` (the core clock at 6.25 ns with an
       uncertainty of 0.1875 ns, the same outside delays in ns) and
       ``cwd_rx_shift.sdc``, equal to 2.0's
   * - output buffer
     - 512 samples, LEVEL ``[9:0]`` (:doc:`interface`)
   * - REVISION
     - reads 0x0300

The models carry timing only. The block's power at 160 MHz, at the typical
corner, is in the table below.

.. list-table::
   :header-rows: 1

   * - Activity
     - Release 3.0, 160 MHz
     - Release 2.0, 142.86 MHz
     - Source
   * - workload (the enable high 84% of the time)
     - 28.89 mW
     - 26.15 mW
     - sign-off
   * - enable low (window of the kbounds run)
     - 4.78 mW
     - 4.06 mW
     - ``make r3-power-frozen``, our own report

REVISION's 16 tie cells and their spares are placed as in 2.0. The spare
clusters have 2.0's pitch and cell mix. Bank 1 covers four of 2.0's 58
points, so there are 54:

.. include:: spare_table_3.0.rst

Release 2.0
-----------

Release 2.0 is a new layout of the whole block that takes the place of 1.2
at the top without a change there. The die, the core, every pin with its
shape, layer and place, and the pin order are 1.2's, and the sign-off's
frozen check holds them to 1.2's final DEF. The power grid, its straps and
the supply pins are built by the same script on the same core, so the top
keeps its floorplan, its wiring to the block and its power feeds. Inside,
everything is new: cells, placement, clock tree, wiring and scan chains.
What the top takes again:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.0
   * - abstract
     - ``views/2.0/cwd_rx.lef``. Size, pins, their shapes and layers and the
       obstructions are 1.2's (``make r2-lef-compare``). The antenna figures
       of the pins follow the new wiring, and 631 of the 720 antenna lines
       differ, so the top's antenna check must read the new abstract.
   * - timing models
     - ``views/2.0/cwd_rx_*.lib``, new. The clock tree is deeper behind the
       new gates: at the slow corner the core clock reaches the registers
       1.417 to 1.596 ns after the pin (mean 1.506 ns), against 1.241 to
       1.498 ns (mean 1.354 ns) in 1.2. The models carry that latency, so
       a top that balanced its tree to 1.2's must balance it again.
   * - scan chains
     - ``views/2.0/cwd_rx_scan.txt``, new: 742 or 743 flops on each of the
       seven core chains and 137 on the fabric chain, 5,336 in all, against
       5,622 in 1.2, because the lanes hold 288 fewer registers.
   * - layout, netlist, parasitics
     - rebuilt by ``make r2-handoff`` in ``build/release2/handoff``, with
       sizes and SHA-256 in ``views/2.0/MANIFEST.txt``. The GDS is written
       without a date.
   * - constraints
     - ``views/2.0/cwd_rx_func.sdc`` and ``cwd_rx_shift.sdc``, equal to
       1.2's
   * - REVISION
     - reads 0x0200 (:doc:`interface`)

The models carry timing only, like those of 1.2, and no power. The top
takes the block's power from the table below, at the typical corner
(1.20 V, 25 C), for its own budget and for its grid.

.. list-table::
   :header-rows: 1

   * - Activity
     - Release 2.0
     - Release 1.2
     - Source
   * - workload (the enable high 84% of the time)
     - 26.15 mW
     - 42.56 mW
     - sign-off
   * - enable low (window of the kbounds run)
     - 4.06 mW
     - 18.19 mW
     - ``make r2-power-frozen``, our own report

A later metal-only change can set REVISION to any value: each of its 16
bits comes from its own tie cell within 5 um of its response register, with
a spare tie of the other value beside it (``g_revision[n].u_tie`` and
``spare_revision_n``). The spare clusters are those of 1.1 by pitch and
cell mix, placed anew:

.. include:: spare_table_2.0.rst

Release 1.2
-----------

Release 1.2 adds the read-only register REVISION (0x109) as a metal-only
ECO on the routed layout of release 1.1. No cell was added, removed, moved
or resized, and only Metal1, Via1, Metal2, Via2 and Metal3 changed. The top
keeps its floorplan, its wiring to the block and its power feeds, and takes
these views again:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2
   * - abstract
     - ``views/1.2/cwd_rx.lef``, equal byte for byte to 1.1's and 1.0's
   * - timing models
     - ``views/1.2/cwd_rx_*.lib``, new, because the response path behind
       ``out_*`` changed
   * - scan chains
     - ``views/1.2/cwd_rx_scan.txt``, the same chains as 1.1
   * - layout, netlist, parasitics
     - rebuilt by ``make eco2-handoff`` in ``build/eco2/handoff``, with sizes
       and SHA-256 in ``views/1.2/MANIFEST.txt``. The GDS is written without
       a date.
   * - constraints
     - unchanged

The change uses 8 of the 348 spare gates and flops: the NAND and NOR of
cluster 21, the NAND of cluster 9, the buffer, multiplexer and NAND of
cluster 20, and the inverter and multiplexer of cluster 19. 340 remain,
and 54 of the 58 clusters are untouched. The table below gives, for each
cluster of 1.2, the gates in use and the gates and flop left free.

.. include:: spare_table_1.2.rst

Release 1.1
-----------

Release 1.1 adds the read-only register DROPPED (0x108) as an ECO on the
routed layout of release 1.0. Ports, pins, pin order, outline and the
placement of every cell of 1.0 are unchanged, so the top keeps its
floorplan, its wiring to the block and its power feeds. What the top takes
again:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1
   * - abstract
     - ``views/1.1/cwd_rx.lef``, equal byte for byte to 1.0's
   * - timing models
     - ``views/1.1/cwd_rx_*.lib``, new, because the new logic changes the
       paths behind the output and command ports slightly
   * - scan chains
     - ``views/1.1/cwd_rx_scan.txt``: chain 5 holds 797 flops, the 16 new
       ones after ``u_command.coef_cmd_addr[0]``, and the other chains are
       unchanged
   * - layout, netlist, parasitics
     - rebuilt by ``make eco-handoff`` in ``build/eco/handoff``, with sizes
       and SHA-256 in ``views/1.1/MANIFEST.txt``. The GDS of 1.1 is written
       without a date, so every rebuilt file, the GDS included, can be
       checked against the manifest.
   * - constraints
     - unchanged

The views of 1.0 stay in ``views/`` for a top that has not taken the change.

Spare cells
~~~~~~~~~~~

Release 1.1 also carries spare cells for a later change in metal alone.
There are 58 clusters on a grid of 150 um over the core, none within 20 um
of an SRAM. Each cluster holds a two-input NAND (``spare_k_nand``,
sg13g2_nand2_1), a two-input NOR (``spare_k_nor``, sg13g2_nor2_1), an
inverter (``spare_k_inv``, sg13g2_inv_1), a buffer (``spare_k_buf``,
sg13g2_buf_1), a multiplexer (``spare_k_mux``, sg13g2_mux2_1), a scan flop
(``spare_k_flop``, sg13g2_sdfrbpq_1) and two tie-low cells
(``spare_k_tie_gates`` for the four gates, ``spare_k_tie_flop`` for the
multiplexer and the flop). Every input is tied low and every output is
open. The flop's clock, reset and scan pins are tied too, so it is in no
chain and clocks nothing. The spares are dont_touch in the block's
database. The DEF and the netlist cannot carry that attribute, so a tool
that reads them at the top must keep ``spare_*`` cells itself. The table
gives each cluster's centre and the size of the square that holds its cells
in release 1.1.

.. include:: spare_table.rst

Views
-----

``make handoff`` writes every view from the final layout into
``build/handoff/``. The abstract, the timing models, the constraints and the
scan chain list are committed in ``views/`` as well, and the sign-off checks
that each committed copy equals the rebuilt one. The GDS, the netlist and
the SPEF files are rebuilt only. ``views/MANIFEST.txt`` gives their sizes
and SHA-256, and the release notes give those of the release.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - layout
     - ``cwd_rx.gds``
     - cells, SRAM macros and fill merged; nothing on TopMetal2
   * - abstract
     - ``cwd_rx.lef``
     - pins on the south edge, VDD and VSS on TopMetal1, antenna values on
       every signal pin
   * - timing
     - ``cwd_rx_func_slow.lib`` to ``cwd_rx_shift_fast.lib``
     - one model for each mode (func, shift) and corner (slow, typ, fast)
   * - parasitics
     - ``cwd_rx_slow.spef``, ``cwd_rx_typ.spef``, ``cwd_rx_fast.spef``
     - maximum RC with slow, nominal with typical, minimum RC with fast
   * - netlist
     - ``cwd_rx.v``
     - the final netlist with the eight scan chains
   * - scan
     - ``cwd_rx_scan.txt``
     - clock, ports, length and flop order of each chain
   * - constraints
     - ``cwd_rx_func.sdc``, ``cwd_rx_shift.sdc``
     - the block's own constraints by mode

The kit's extraction rules hold one RC corner. OpenROAD extracts the
nominal SPEF from the final DEF, as the sign-off does, and the slow and
fast files scale its capacitance by 1.12 and 0.88 and keep its resistance.
Each timing model is written in a session that has only its own corner's
Liberty and SPEF loaded, from the mode's SDC without ``set_driving_cell``,
so the top's own drivers are not counted twice.

The models carry the block's 5% on-chip variation in their input checks but
not in their output arcs, so the top must derate the cwd_rx cell like any
other cell. They leave out two kinds of bound, which the top does not need
to repeat:

- the bounds on the command FIFO crossings, which start and end inside the
  block and are met there (``set_max_delay -ignore_clock_latency``, 7 ns in
  the functional mode of releases 1.0 to 2.0, 6.25 ns in that of 3.0 to 3.2,
  and 7 ns in scan shift);
- the bounds from the reset ports to their synchronizers (5 ns in func,
  10 ns in shift), which are met inside the block. The resets are
  asynchronous at the top, so the top only has to keep each one low for its
  minimum length (Resets below).

Agreement of the models with the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` times a wrapper with one cwd_rx cell by each slow and
fast model under the block's port budgets, and compares every port's slack
with the flat routed block on the same SPEF. Setup is judged at the slow
corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Agreement measured
     - Agreement required
   * - inputs
     - within 0.1 ps
     - model at most 5 ps optimistic
   * - outputs, slow corner
     - model 29 ps pessimistic, 117 ps for three ``out_data`` bits
     - at most 150 ps pessimistic
   * - outputs, fast corner
     - model up to 13 ps pessimistic
     - at most 70 ps pessimistic

The flat block earns credit for the part of the clock path that an output
register shares with the budget's reference register, which the model
cannot see. That credit is the 10% between the late and early derates on
the shared path, so it stays below a tenth of the insertion delay. The
check fails on a fast model that was written with the slow Liberty loaded.

Placement
---------

Every pin is on the south edge, in the order of ``flow/pins_afe.txt`` and
``flow/pins_uplink.txt``, so the block sits with its south edge on the
spine that carries the AFE bitstreams and the uplink. It must be placed in
R0 or MY. A flip about the x axis would put the pins on the north side.
The die is 1,842.1 x 931.0 um, and the core 1,821.6 x 907.2 um.

Signal pins are 0.2 um wide on Metal4, at y = 0. The table is written by
``scripts/pin_table.tcl`` from the final DEF.

.. include:: pin_table.rst

Power
-----

VDD and VSS come out as vertical TopMetal1 straps, 4 um wide, which are
the block's supply pins. Each net has 24 straps over the full core height
at a pitch of 75.6 um and two short pieces beside the macros. The top joins them from
TopMetal2, which the block leaves empty, so the kit's TM2 spacing rule for
wide parallel lines is the top's to meet.

The sign-off feeds the grid along the whole length of every TopMetal1 strap
and reads a static drop of 0.055% (0.66 mV) at the workload's power of
42.4 mW (run signoff-4). That figure holds only when the top feeds the
straps the same way. Our own solution of the grid, with one activity on
every net scaled to the same power, is more pessimistic at its worst node,
in the rails between the last full strap and the east edge, which are fed
from the west only. We solved it with other feeds as well
(``make grid-feeds``, ``runs/grid-current.rst``):

.. list-table::
   :header-rows: 1

   * - Feed of each strap
     - Worst drop
     - Mean drop at the cells
   * - along its whole length
     - 2.54 mV
     - 0.096 mV
   * - every 200 um
     - 2.60 mV
     - 0.125 mV
   * - at both ends
     - 3.38 mV
     - 0.767 mV
   * - at the south end only
     - 5.46 mV
     - 2.458 mV

So TopMetal2 straps that cross the block at most 200 um apart, each joined
to every TopMetal1 strap that it crosses, keep the block's drop within
0.1 mV of the sign-off's feed. A strap carries at most 1.9 mA in any of
these cases, 3% of the TopMetal1 limit, so the TopVia2 arrays can be sized
for drop alone. The specification allows 3% static drop per rail for the
chip, and the drops of the block and the top add, so the top's grid has
2.9% of the supply, the 3% less the block's 0.055%. Taking our own worst
node instead (0.24%) still leaves the top 2.7%.

The grid's current density stays within the kit's limits with a wide
margin. The worst element is a Metal1 rail beside a via stack at 0.21 of
its limit, and the rail via stacks reach 0.025 of theirs.

Clocks
------

``core_clk`` must come from the AFE modulator clock and ``fabric_clk`` from
the fabric. The two are asynchronous. The block's trees start at the clock
pins, and the top balances its own tree to the insertion delays below. The
trees are the same in both modes, and so are the figures. The mean arrival
at the registers is the sign-off's, with its RC corners (run signoff-4). The
range and the spread of the port registers around their mean come from our
clock report (``make clock-report``), which reads OpenROAD's extraction at
nominal RC and so puts the mean 40 ps lower at the slow corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (sign-off)
     - Range (clock report)
     - Port registers from the mean
   * - ``core_clk``
     - slow
     - 1.391 ns
     - 1.241 to 1.496 ns
     - 0.145 ns
   * - ``core_clk``
     - typical
     - 0.883 ns
     -
     -
   * - ``core_clk``
     - fast
     - 0.597 ns
     - 0.570 to 0.679 ns
     - 0.062 ns
   * - ``fabric_clk``
     - slow
     - 0.390 ns
     - 0.377 to 0.387 ns
     - 0.005 ns
   * - ``fabric_clk``
     - typical
     - 0.250 ns
     -
     -
   * - ``fabric_clk``
     - fast
     - 0.167 ns
     - 0.165 to 0.173 ns
     - 0.004 ns

The sign-off reads 0.264 ns of skew on ``core_clk`` and 0.151 ns of port
register spread at the slow corner.

The SRAM clock pins are clocked 0.52 to 0.67 ns before the mean register
arrival at the slow corner, and 0.20 to 0.28 ns at the fast one, on
purpose (:doc:`specification`, Clock tree). The timing models count the
insertion delay into every arc.

Timing budgets
--------------

The port budgets of the block count from the mean clock arrival at its port
registers. The top must deliver each input within the budget below and take
each output with the output delay given, both measured from its own clock
at the block's pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``afe_bit``
     - ``core_clk``
     - 2.8 ns
     -
   * - ``afe_enable``
     - ``core_clk``
     - 3.5 ns
     -
   * - ``out_ready``
     - ``core_clk``
     - 3.15 ns
     -
   * - ``out_data``, ``out_tag``, ``out_valid``
     - ``core_clk``
     -
     - 3.15 ns
   * - ``cmd_data``, ``cmd_valid``
     - ``fabric_clk``
     - 10 ns
     -
   * - ``cmd_ready``
     - ``fabric_clk``
     -
     - 9 ns

Resets
------

Each reset is active low, may start at any time and may come from any
source, because each has its own synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Synchronizer
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - two stages on both edges; from 3.2 it also clears the command
       FIFO's fabric side at once, released through two stages
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles
     - asserted at once, released through two stages

What each reset clears, and how the command path clears after either one,
is in :doc:`interface` (Resets). From 3.2 the fall of either reset port
reaches ``cmd_ready`` through clear pins in at most 2.0 ns at the slow
corner. That path is not in the timing models, so a top that must know
whether its last word was taken should stop the command stream before it
asserts a reset.

Antenna protection at the pins
------------------------------

Every input that the logic reads has an antenna diode (sg13g2_antennanp,
2.0154 um2 of diffusion) beside its first gate, placed by
``flow/port_diodes.tcl`` before global routing. ``cmd_data[12]`` and
``cmd_data[13]`` reach no gate and have none. The abstract gives each input
pin its ANTENNAGATEAREA, the gate area of every cell input on its net, and
its ANTENNADIFFAREA, the diodes on that net, and each output pin the
diffusion of the cell that drives it. For example, ``afe_bit[0]`` reaches
one buffer input (0.1807 um2 of gate) and one diode, and ``out_valid`` is
driven by a buffer with 0.7086 um2 of diffusion. The top's router can count
its own wire to each pin against these figures.

Scan
----

Full scan has eight chains. Chains 0 to 6 hold 781 or 782 flops each on
``core_clk``, and chain 7 holds the 137 flops of the fabric domain on
``fabric_clk``, so no chain crosses a clock domain and none inverts.
``views/cwd_rx_scan.txt`` lists each chain's flops from ``scan_in`` to
``scan_out``.

The protocol:

1. ``scan_mode`` goes high before the first shift and stays high for the
   whole test. It bypasses both reset synchronizers and holds the SRAMs
   disabled.
2. ``core_rst_n`` and ``fabric_rst_n`` are held high (inactive) while
   shifting. In scan mode they reach the flops directly, so a reset pulse
   between shifts clears the flops of its domain.
3. ``scan_en`` is high for shift and low for capture. Shift runs at up to
   25 MHz on both clocks, and ``scan_en`` may arrive up to 10 ns after
   the clock edge.
4. ``scan_mode`` returns low only after the last capture, with the resets
   asserted, before normal operation resumes.

The shift simulation (``make scan-sim``) flushes a pattern through every
chain of the routed netlist.

What scan does not test
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM arrays are not tested by scan, and the block has no memory BIST.
In scan mode the macros are disabled, so their outputs hold their last read
data, and the logic that only the SRAMs observe (the address, write data
and write enable paths into them) is not observed by scan either. The
macros' BIST ports are tied off: ``A_BIST_EN``, ``A_BIST_MEN``,
``A_BIST_WEN``, ``A_BIST_REN`` and ``A_BIST_CLK`` are 0, the BIST address,
data and mask are 0, ``A_BM`` is all ones and ``A_DLY`` is 1. The
coefficient bank can be written and read back through the command port. The
state banks and the output buffer are covered only by functional patterns
that pass samples through them.
