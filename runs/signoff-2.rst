Sign-off run 2
==============

``make signoff`` rebuilt every stage from the RTL with the output queue fix
(layout route-2, see ``route-2.rst``) and ran the sign-off command with
``--record``. It passed in 37 minutes on 8 cores, most of them in the kit's
DRC decks with the extra rules::

   PASS  electrical   19 of 19 items passed, 212 s
   PASS  slack        39 of 39 items passed, 216 s
   PASS  clocks       16 of 16 items passed, 423 s
   PASS  lvs          11 of 11 items passed, 830 s
   PASS  rtl          7 of 7 items passed, 833 s
   PASS  drc          3 of 3 items passed, 2217 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cwd_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Our own checks passed on the same layout: skew, insertion delay and port
register spread at both corners in both modes, outline and utilization,
pin side and order, and no shape on TopMetal2.

Against run 1, the slew at the output buffer's data input 42 was cured by
the repair after global routing, ``rtl`` passed because the layout came
from the current RTL, the two unread command bits are now listed in the
sign-off configuration, and ``record`` has its row.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - 0.830
     - 0.387
   * - func
     - typical
     - 1.921
     - 0.222
   * - func
     - fast
     - 2.519
     - 0.116
   * - shift
     - slow
     - 4.163
     - 0.387
   * - shift
     - typical
     - 5.389
     - 0.222
   * - shift
     - fast
     - 6.000
     - 0.116

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Clock latency, slow (ns)
     - 1.449
     - 1.342
   * - Clock skew, slow (ns)
     - 0.208
     - 0.205
   * - Port registers from the mean (ns)
     - 0.113
     - 0.106
   * - Worst clock pin slew, typical (ps)
     - 54
     - 54
   * - Cell area (um2)
     - 697,076
     - 699,867
   * - Utilization (%)
     - 57.2
     - 56.9
   * - Power, bench workload (mW)
     - 41.8
     - 42.5
   * - Static drop (%)
     - 0.05
     - 0.04
   * - Router violations and DRC markers
     - 0
     - 0

Not checked here: global routing still ends 68 tracks over the adjusted
capacity east of the output buffer (``route-1.rst``), which the detailed
router absorbed. The sign-off's drop figure feeds the grid at its
TopMetal1 pins, so it leaves the chip's own grid out.

Flat timing across a hierarchy does not apply. cwd_rx is one flat block,
and sign-off extracts and times its whole netlist in one piece at every
corner, so no path crosses the edge of a separately timed partition.
