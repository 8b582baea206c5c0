Setup repair at placement
=========================

The first placement of the full RTL missed the 7.0 ns clock by 1.67 ns at
the slow corner with placement parasitics and ideal clocks. The flow sizes
cells for slew and load after global placement but leaves setup repair to
the clock tree stage, so these figures show the sizes that synthesis chose
for a netlist without wires.

Cause
-----

Almost every failing endpoint was in the output stage: the marker flags,
``stored_count`` and ``issued_count``. The worst path starts at
``u_output.out_valid``, runs through 20 levels of gates and ends at
``u_output.marker_flags[159]``. Two minimum-size inverters on it drive
0.14 pF each with a slew near 0.9 ns, and a ``nor2b_1`` drives 0.14 pF at
1.8 ns.

::

   u_output.out_valid$_DFFE_PP0P_/Q  (sg13g2_sdfrbpq_1)   0.52   0.52 ^
   _33682_/Y (sg13g2_nor2b_1)        fanout 2  0.14 pF    1.53   2.05 ^
   _33789_/Y (sg13g2_inv_1)          fanout 5  0.14 pF    0.74   5.60 ^
   _33791_/Y (sg13g2_inv_1)          fanout 5  0.15 pF    1.12   6.72 v
   u_output.marker_flags[159]$_DFFE_PP0P_/D                      7.90
   slack (VIOLATED)                                             -1.46

Fix
---

``flow/place_repair.tcl`` runs setup repair right after the flow's sizing
step, before legalization. Hold is left to the clock tree stage.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - place-1, sizing only
     - -1.674
     - -78.7
     - 149
   * - place-2, with setup repair
     - +0.614
     - 0
     - 0
   * - place-3, later RTL, before repair
     - -1.083
     - -158.7
     - 346
   * - place-3, with setup repair
     - +0.723
     - 0
     - 0

Repair rebuilt about 200 cones of logic, which makes the equivalence check
slower. The worst path after repair is in the half-band multiply-accumulate
(``u_halfband.u_mac_i.word``). Hold at placement reads -0.51 ns at the SRAM
data pins (``A_DIN``) with ideal clocks, which the clock tree stage has to
settle. Clock tree, routing and the fast corner were not run.
