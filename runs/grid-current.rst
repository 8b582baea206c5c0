Current density of the power grid
=================================

The grid has Metal1 rails of 0.44 um, joined to the 4 um TopMetal1 straps
(75.6 um pitch) by via stacks of Via1 to Via4 with 10 cuts each and a
TopVia1 of 4 cuts. Over the SRAMs, 2 um Metal5 straps cross the macros'
Metal4 supply columns and rise to TopMetal1. We measured the current in
every piece of it on the routed layout at the slow corner (1.08 V, 125 C).

Method
------

``make grid-current`` runs ``scripts/grid_current.tcl`` in OpenROAD on
``build/route/final.def`` with the slow Liberty, a SPEF extracted from that
DEF and the functional SDC. The sign-off's power run keeps no VCD or SAIF,
so the script sets one activity on every data net and input (the clocks
toggle at their own rate) and scales it until the total is the workload's
power as the sign-off recorded it in ``runs/signoff.csv`` (42.53 mW). At
1.08 V that draws 39.38 mA, 11% more than the same power at 1.2 V. The
clock network and the registers' clock pins take 40.4 mW of it at zero data
activity, so the current follows the clock tree much as in the workload.
The SRAMs get 7.4 mW here against 0.95 mW in the workload.

``analyze_power_grid -enable_em`` then solves each net fed over its
TopMetal1 pins along their whole length, which is how the sign-off feeds
it. Every piece of the current file is compared with ``DCCURRENTDENSITY``
from the technology LEF: a wire piece by its current over the narrow side of
its shape, a via by its current over its cut count. The script fails when a
piece is over its limit, when a piece matches no shape, when the limits or
either output file can't be read, or when TopVia1 carries less than 95% of
the current drawn. In this run TopVia1 carried all 39.38 mA on each net.

The layout tool was tried first. At the same activity its power engine gave
12.0 mW of sequential internal power where OpenSTA gives 20.8 mW, and its
grid solver built 52,438 resistors for VDD where OpenROAD's builds 228,600,
so the check runs in OpenROAD.

Results
-------

Layout ``final.def`` with sha256 ``0d434904...`` (the east-margin
floorplan), power 42.53 mW:

.. list-table::
   :header-rows: 1

   * - Element
     - Limit
     - VDD worst
     - VSS worst
     - Worst ratio
   * - Metal1 rail
     - 1.0 mA/um
     - 0.211 mA/um
     - 0.146 mA/um
     - 0.211
   * - Via1, Via2, Via3, Via4 of a rail stack
     - 0.4 mA/cut
     - 0.0101 mA/cut
     - 0.0069 mA/cut
     - 0.025
   * - TopVia1 of a rail stack
     - 1.4 mA/cut
     - 0.0252 mA/cut
     - 0.0172 mA/cut
     - 0.018
   * - Metal4 SRAM supply column
     - 2.0 mA/um
     - 0.0151 mA/um
     - 0.0299 mA/um
     - 0.015
   * - Via4 of the SRAM grid
     - 0.4 mA/cut
     - 0.0016 mA/cut
     - 0.0030 mA/cut
     - 0.007
   * - Metal5 SRAM strap
     - 2.0 mA/um
     - 0.0188 mA/um
     - 0.0288 mA/um
     - 0.014
   * - TopVia1 of the SRAM grid
     - 1.4 mA/cut
     - 0.0186 mA/cut
     - 0.0272 mA/cut
     - 0.019
   * - TopMetal1 strap
     - 15 mA/um
     - 0
     - 0
     - 0

The worst piece is the Metal1 rail right beside a stack (VDD at 1466.4,
544.3), which carries 93 uA into it. The stack itself is not the narrow
point, because its current is shared by 10 cuts on each via layer.

::

   pass: VDD Metal1 wire          0.2112 mA/um  limit  1.00  ratio 0.211  at 1466.44 544.32
   pass: VDD Via1 rail stack      0.0101 mA/cut limit  0.40  ratio 0.025  at 1466.48 544.32
   pass: VDD TopVia1 rail stack   0.0252 mA/cut limit  1.40  ratio 0.018  at 1466.48 544.32

The kit gives these limits for 11 years at 105 C (SG13G2 Process
Specification, Rev. 1.2, section 2.15, Maximum Current Densities), while
the slow corner runs at 125 C. The same lifetime at 125 C allows less
current, about half for an activation energy of 0.9 eV and a current
exponent of 2 in Black's equation. The kit gives neither figure, so these
two values are our own assumption. The worst ratio of 0.21 leaves room for
that.

``make grid-current-bad`` runs the same analysis against
``tests/cases/grid_limits_low.lef``, which holds the kit's limits divided
by 20, and must fail on a current line. An earlier try with 20 times the
power (850 mW) failed too, with the rail at 1.70 times its limit, but it
also failed because the activity could no longer reach the power within 1%.

Where the top feeds the straps
------------------------------

``make grid-feeds`` solves VDD again with sources only at chosen points of
each TopMetal1 strap: along it at a pitch, as where TopMetal2 straps of the
top would cross it, at both ends, or at the south end alone.

.. list-table::
   :header-rows: 1

   * - Feed
     - Worst drop
     - Mean drop at the cell pins
     - Worst TopMetal1 current
   * - along the whole strap (sign-off)
     - 2.53 mV (0.235%)
     - 0.096 mV
     - 0
   * - every 50 um
     - 2.54 mV (0.235%)
     - 0.098 mV
     - 0.031 mA/um
   * - every 100 um
     - 2.55 mV (0.236%)
     - 0.103 mV
     - 0.052 mA/um
   * - every 200 um
     - 2.60 mV (0.241%)
     - 0.125 mV
     - 0.092 mA/um
   * - both ends
     - 3.38 mV (0.313%)
     - 0.767 mV
     - 0.286 mA/um
   * - south end only
     - 5.46 mV (0.505%)
     - 2.458 mV
     - 0.471 mA/um

Feed points every 100 um add 0.02 mV to the worst drop and every 200 um
add 0.07 mV. Feeding each strap only at its ends adds 0.85 mV, and at one
end 2.9 mV. The sign-off's 0.045% therefore holds only where the top feeds
every strap along its length, at crossings no more than 200 um apart. No
feed comes near a current limit, since a strap fed at one end carries at
most 1.9 mA (0.47 mA/um, 3% of the TopMetal1 limit).

Our worst drop fed along the strap, 2.53 mV at 1.08 V, is higher than the
sign-off's 0.537 mV, which was taken on the earlier layout at the typical
corner with the workload's own activity. The solver's mean drops over all
its nodes are close (0.109 mV here, 0.153 mV in the sign-off). The worst
VDD node here lies at the east end of a rail (1830.7, 196.6), 62 um east of
the last full VDD strap at x = 1768.9. The new east margin has only a short
VDD strap (x = 1809.5, y = 404 to 537 um), so the rails below and above it
are fed from the west alone.

Not checked
-----------

- The workload's own activity. The power is spread by one data activity,
  and the SRAMs get more of it than in the workload.
- The pieces inside the cells. The 24,949 links from a cell's supply pin to
  its rail (worst 0.043 mA) are the library's, and are counted but not
  judged.
- The SRAMs' own supply wiring beyond their Metal4 pins, and TopVia2 and
  TopMetal2, which belong to the top.
- Resistance at 125 C. The solver takes the LEF's sheet resistances, so the
  drop at the slow corner reads low, and the split of current between
  pieces may shift a little.
- Peak and RMS currents. Only the kit's average (DC) limits were checked.
