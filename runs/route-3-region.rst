Output stage region
===================

Global routing of route-2 ended 68 tracks over the adjusted capacity on 20
gcell edges at the east die margin, because 348 of the 729 output stage
registers sat north of the output buffer while its pins face south. We tried
an inclusive placement region for the output stage registers, covering the
band below the output buffer and 250 um west of it (about 846 x 329 um), in
a separate checkout from the sources of the signed-off layout.

The region did its job for placement: no output stage register was left
north of the buffer. Everything else got worse. The registers pulled their
logic and the command path into the band, and the reset tree to the lanes
was stretched into a chain of 25 repair buffers::

   Endpoint: g_lane[20].u_lane.product_i[4]$_DFF_PP0_
             (recovery check against rising-edge clock core_clk)
   6.145   data arrival time
   worst slack max -1.167

.. list-table::
   :header-rows: 1

   * - Stage
     - route-2 (no region)
     - route-3 (region)
   * - placement, func WNS
     - +0.675 ns
     - -1.167 ns
   * - global route, func WNS
     - +0.794 ns
     - -2.71 ns
   * - global route, edges over the adjusted capacity
     - 20 (68 tracks)
     - 9,404 (21,796 tracks)
   * - global route, overflow left after rerouting
     - 0
     - 6,640

We stopped at global route and kept the layout of route-2. A region this
small packs the band well above the core's utilization. A fix needs the
band sized for the output stage and the command logic together, or a
partial blockage north of the buffer rather than a region, and a new run
from placement. The item stays open in ``signoff/pending``.
