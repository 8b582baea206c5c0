Hold guard in the routed repair
===============================

Route-2 rebuilt the back end from the RTL with the output queue fix, with
slew and load now repaired after global routing. Its routed layout met
timing in our extraction, but with only 11 ps of hold at the fast corner::

   eco func: worst setup 0.855, worst hold 0.011
   eco: 0 pins over their slew, load or fanout limit
   eco shift: worst setup 4.315, worst hold 0.100

Sign-off run 1 had read the fast corner hold of route-1 at 0.032 ns, where
our extraction gave 0.061 ns. Sign-off extracts the fast corner with 12%
less capacitance than the flow's nominal rules, so it sees about 30 ps less
hold. Route-2 would have failed there.

The routed repair (``flow/eco.tcl``) now counts hold under 50 ps
(``ECO_HOLD_GUARD``) as a miss and repairs it to the usual 0.1 ns on
extracted parasitics, then routes the changed nets again. It added 442 hold
buffers, starting from the output buffer's data inputs, and the router
finished clean::

   eco func: worst setup 0.873, worst hold 0.129
   eco shift: worst setup 4.315, worst hold 0.129

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS func, slow (ns)
     - Hold WNS func, fast (ns)
     - Hold WNS shift, fast (ns)
     - Router violations
   * - route-2 before the repair
     - 0.855
     - 0.011
     - 0.100
     - 0
   * - route-2 after the repair
     - 0.855
     - 0.128
     - 0.128
     - 0

The output buffer's data input 42, which failed sign-off run 1 at 0.71 ns of
slew, was buffered by the new repair at global route, and no pin is over its
slew, load or fanout limit in our extraction. Global routing
still ends 68 tracks over the adjusted capacity on 20 gcell edges east of
the output buffer, all with free tracks. That waits for the floorplan
change described in ``route-1.rst``.
