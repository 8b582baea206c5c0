Integration notes
=================

cwd_rx is handed to the chip as a hard block. These notes cover what the top
level needs to place it, connect it and time it. The ports and their
behaviour are in :doc:`interface`, and the reasons behind the floorplan are in
:doc:`specification`.

Views
-----

``make handoff`` writes the views into ``build/handoff/``. None of them is
committed, because each one is rebuilt from the sources.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``cwd_rx.gds``
     - cells, SRAM macros and fill merged
   * - abstract
     - ``cwd_rx.lef``
     - pins on the south edge, obstructions on Metal1 to Metal5 and
       TopMetal1
   * - timing
     - ``cwd_rx_slow.lib``, ``cwd_rx_fast.lib``, ``cwd_rx_typ.lib``
     - one corner per session, written from the functional SDC without the
       port driving cell, so the top's own drivers are not counted twice.
       Bounds on the crossing paths (``set_max_delay -to`` pins) are not
       carried into the models
   * - netlist
     - ``cwd_rx.v``
     - the final netlist with scan chains
   * - parasitics
     - ``cwd_rx_slow.spef``, ``cwd_rx_typ.spef``, ``cwd_rx_fast.spef``
     - extracted from the final layout with the flow's extraction rules,
       which have one RC corner, so the three files hold the same values
   * - constraints
     - ``cwd_rx_func.sdc``, ``cwd_rx_shift.sdc``
     - the block's own constraints by mode

Placement at the top
--------------------

Every pin is on the south edge, in the order of ``flow/pins_afe.txt`` and
``flow/pins_uplink.txt``, so the block sits with its south edge on the spine
that carries the AFE bitstreams and the uplink. It must be placed in R0 or
MY. A flip about the x axis would put the pins on the north side.

Power
-----

The block brings VDD and VSS out as vertical TopMetal1 straps. The top joins
them from TopMetal2, which the block leaves empty. Nothing in the block uses
TopMetal2, so the kit's TM2 spacing rule for wide parallel lines is the top's
to meet.

The specification allows 3% static drop per rail for the chip as a whole.
The drops of the block and the top add, so the top's own grid must stay
within whatever part of the 3% the block leaves; the block's figure is in the
README's results table.

Clocks and resets
-----------------

``core_clk`` must come from the AFE modulator clock and ``fabric_clk`` from
the fabric. The two are asynchronous. Both reset ports may be driven from
any source, because each has its own synchronizer. The minimum lengths are
given in :doc:`interface`.

In scan shift the top drives ``scan_mode`` high and keeps it there, so the
reset synchronizers are bypassed and the SRAMs are held disabled. Chain 7
runs on ``fabric_clk`` and the others on ``core_clk``.

Timing budgets
--------------

The port budgets of the block count from the mean clock arrival at its port
registers. The top must deliver each input within the budget below and take
each output with the output delay given, both measured from its own clock at
the block's pins.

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
