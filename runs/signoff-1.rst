Sign-off run 1
==============

The first whole sign-off of the routed block (layout route-1) ran for 35
minutes on 8 cores, with the kit's extra DRC rules, and ended in
``SIGNOFF FAIL``. Timing, DRC, LVS, the power grid and the drop passed.
Three checks failed on the design and one on the project's records::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cmd_data[12], cmd_data[13]
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_output.u_buffer.u_macro/A_DIN[42] 0.7104 ns (at most 0.5952)
         fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_output.u_buffer.u_macro/A_DIN[42] 0.7104 ns (at most 0.5952)
   FAIL  rtl          5 of 6 items passed
         fail registers: 62 of 5598 registers' next states differ from the RTL: u_output.marker_sent, u_output.out_data[0], ...
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for cwd_rx: run once with --record, and commit it
   SIGNOFF FAIL cwd_rx (not signed off): 26 passed; failed: rtl, structure, electrical, record

Causes
------

``rtl`` compared the layout with an output stage that had changed in the
RTL after the layout was synthesized (the queue head select). The layout was
older than the RTL, and ``equiv`` (layout against its own synthesis) passed. The
next run rebuilds every stage from the current RTL.

``electrical`` is the write data net of bit 42 of the output buffer. Its
driver sits north of the macro, while the pin is on the bottom edge, so the
wire runs round the east side (see ``route-1.rst``). Slew and load are now
repaired after global routing with a margin of 20%, which buffers that net.

``structure`` is in the RTL: the command decoder never reads bits 12 and 13
of the command word. Either the decoder uses them or the sign-off
configuration lists them under ``[[allow]]`` with the reason.

``record`` needs a run with ``--record``, which ``make signoff`` now passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - 0.921
     - 0.154
   * - func
     - typical
     - 2.030
     - 0.082
   * - func
     - fast
     - 2.609
     - 0.032
   * - shift
     - slow
     - 4.472
     - 0.310
   * - shift
     - typical
     - 5.549
     - 0.174
   * - shift
     - fast
     - 6.101
     - 0.084

Clock latency 1.449 ns and skew 0.208 ns at the slow corner, port
registers within 0.113 ns of the mean, worst clock pin slew 54 ps at the
typical corner. Router violations 0, DRC markers 0, static drop 0.05%
(0.6 mV), power 41.8 mW with the bench's workload. Cell area is
697,076 um2 at 57.2% utilization.

Flat timing across a hierarchy does not apply. cwd_rx is one flat block:
sign-off extracts and times the whole netlist in one piece at every corner,
so no path crosses the edge of a separately timed partition.
