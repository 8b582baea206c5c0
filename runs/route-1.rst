Clock tree and routing
======================

The back end starts from the placed database and builds the clock tree,
routes, fills and streams the GDS. The first complete pass (route-1) took
about three minutes on 8 threads, and the router finished with no
violations.

Scan shift hold
---------------

The first tree (route-0) was repaired in the functional mode only. Shift
timing of that database failed hold at the scan enable pins of the core
flops::

   Startpoint: scan_en (input port clocked by fabric_clk)
   Endpoint: u_output.queue_data[4][37]$_DFFE_PP0P_ (clocked by core_clk)
     0.318   clock network delay (propagated)     fabric_clk
     0.825   data arrival time
     1.618   clock network delay (propagated)     core_clk
    -0.567   slack (VIOLATED)

In shift, ``scan_en`` is timed from the mean arrival of each clock, and
the fabric_clk tree is over a nanosecond shorter than the core_clk tree.
The functional constraints hold ``scan_en`` at 0, so neither the flow's
repair nor ours saw these paths. The post-tree hook now loads the shift
constraints first and repairs hold there, then returns to the functional
constraints for setup and hold. The repair added 15 buffers to the scan
enable tree for 2,349 failing endpoints.

SRAM clocks
-----------

The SRAM data inputs need about 1.05 ns of hold at the slow corner, and the
read data leaves 5.3 ns after the clock. Both favour an early macro clock.
After the tree, each SRAM clock pin is moved four buffer levels up from the
leaf that the tree builder gave it, behind a buffer of its own placed just
below the macro. Without that buffer the long wire from the upper net gave
190 ps of slew at the output buffer's clock pin. With it the worst clock
slew in the tree is 159 ps at the slow corner. The macros are now clocked
0.40 to 0.58 ns ahead of the mean register arrival.

Extracted timing
----------------

Our first look at the routed layout read hold misses of 0.35 ns at the SRAM
inputs, and the routed repair chased them. The timer had seen no wires at
all: extracted parasitics reach it only through a SPEF file. Every script that times a routed layout now writes the SPEF and reads
it back. The routed layout then met timing with no ECO.

Global route
------------

Global routing ends with 48 tracks over the adjusted capacity on 16 gcell
edges, all of them with free tracks. Most lie in the column of gcells at the
east die edge beside the output buffer, whose 10 um margin is the only way
past the macro on that side. The cause is in the placement: 348 of the 885
output stage cells sit north of the output buffer, while its pins are on
the bottom edge. Their nets run down the east margin. One of them, the
write data net of bit 42, reached the SRAM pin with 0.71 ns of slew at
sign-off. Slew and load are now repaired with a 20% margin after global
routing, which buffers that net. The overflow itself needs the output
stage kept south of the buffer, which is a floorplan change.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - route-0, tree
     - placement
     - +0.910
     - -0.567
     - shift hold at SCE
   * - route-1, tree
     - placement
     - +0.763
     - +0.093
     - both modes, both corners
   * - route-1, global route
     - global routes
     - +1.005
     - +0.095
     - functional mode
   * - route-1, final
     - extracted
     - +0.987
     - +0.061
     - functional mode, fast corner hold
   * - route-1, final, shift
     - extracted
     - +4.592
     - +0.089
     - fast corner hold

Our extraction uses the flow's nominal rules. Sign-off scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast one, so its
figures differ a little.
