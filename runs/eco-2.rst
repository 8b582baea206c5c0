ECO run 2, the REVISION register on the layout of release 1.1
==============================================================

This run makes release 1.2: the RTL change of ``eco/rtl2.patch`` made as a
metal-only ECO on the final database of release 1.1 by ``make eco2``, then
signed off with ``signoff/cwd_rx_eco2.toml``.

Plan
----

The plan was written before the first ECO run and is given in full in the
specification (Release 1.2). In short:

- Three spare gates decode a read of 0x109 from four nets of 1.1's decoder
  (``eco1_net_44``, ``eco1_net_100``, ``eco1_net_5``, ``eco1_net_220``), and
  three spare buffers carry the select to three groups of multiplexers.
- Sixteen spare multiplexers, one for each ``resp_data`` bit, sit between
  the old next-state net and the D pin. Their A0 pins take the value, from
  the cluster's tie-low for a 0 and from the cluster's inverter for a 1
  (bits 1 and 8).
- The connections are the 65 lines of ``flow/eco2_plan.tcl``. They touch 65
  nets: 24 new, 16 old next-state nets, 4 decode nets and 21 spare tie nets.
- The new wiring stays on Metal1 to Metal3 with Via1 and Via2. Via3 and
  everything above it is held.

The decode nets were chosen by evaluating the fan-in of the response
registers in 1.1's netlist over all 4,096 addresses and the 256 states of the
decoder's eight control registers. ``eco1_net_30`` holds the whole high
address compare but already drives 8 pins, the kit's fanout limit, so the
plan takes the compare of bits 11:5 and bit 4 apart and joins them in a
spare NAND.

Goals and frozen table
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - metal-only
   * - ``nets_rerouted``
     - at most 65
     - the nets whose pins change, no more, because the router works in a
       scratch layout in which every other net is a blockage

The ``[frozen]`` table keeps ports, pins, pin order, outline, clock tree and
base layers from 1.1's final DEF, and holds the layers Via3, Metal4, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, with no exception. The
masks that the plan changes are Metal1, Via1, Metal2, Via2 and Metal3.
