East channel and output band
============================

Global routing of route-2 ended 68 tracks over the adjusted capacity on 20
gcell edges. The congestion report puts every one of them in the column of
gcells between the output buffer and the die edge (x from 1828.8 to
1842.1 um, y from 208.8 to 330 um), all on Metal2::

   violation type: Vertical congestion
     srcs: ... net:u_output.hold_sample\[27\] ... net:u_output.marker_flags\[153\]
           net:u_output.queue_data\[3\]\[45\] net:u_output.read_data\[33\] ...
     comment: capacity:24 usage:30 congestion:6
     bbox = (1828.8000, 208.8000) - (1842.0800, 216.0000)

The output buffer stood flush with the core's east edge, 200 um above the
south edge, with its pins on the bottom edge. Of the output stage, 348
registers sat north of it: the 256 marker flags, the 48-bit held sample and
the buffer's address counters. Their nets to the buffer's pins went round
its east end, where only the 10 um die margin was left.

Two fixes were tried, each from the floorplan in a checkout of its own with
4 threads, and judged at global route. Both carry the port diodes of the
same commit (63 diodes, one per read input).

route-4: channel only
   The output buffer stands 40 um off the east edge, with a soft blockage
   in the channel so that it holds buffers only. The band stays at 200 um.
   The placement does not change: 348 output stage cells are still north of
   the buffer. Global routing ends with one Metal2 edge over the adjusted
   capacity by one track, at the mouth below state bank Q.

route-5: channel and a band sized for the output stage and command logic
   As route-4, with the band at 400 um, from the area of the output stage
   and command path at the placement density (the derivation is in
   ``doc/specification.rst``). 43 output stage cells and no command cells
   are left north of the buffer. Global routing has no edge over the
   adjusted capacity.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-4
     - route-5
   * - output stage cells north of the buffer
     - 348 of 887
     - 348 of 887
     - 43 of 887
   * - command cells north of the buffer
     - 67 of 596
     - 59 of 596
     - 0 of 596
   * - tree, setup WNS (ns)
     - +0.949
     - +0.820
     - +0.900
   * - global route, edges over the adjusted capacity
     - 20 (68 tracks)
     - 1 (1 track)
     - 0
   * - global route, Metal2 congestion total
     - 103
     - 1
     - 0
   * - global route, setup WNS (ns)
     - +0.794
     - +0.91
     - +0.90
   * - global route, hold WNS (ns)
     - +0.084
     - +0.10
     - +0.10
   * - tightest area at global route
     - 91%, west of the buffer
     - 85%
     - 84%, in the half-band engine

We took route-5 into the project (commit a3c12fa). The committed flow at 8
threads gave the same global route, figure for figure, and went on to a
detailed route with no violations. After fill and the ECO stage, with our
own extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - func
     - +0.827
     - +0.053
   * - shift
     - +5.116
     - +0.094

The ECO stage found nothing to repair, because every hold slack lies above
its 0.05 ns guard. The design area is 938,901 um2 with the macros, 57%
utilization.
