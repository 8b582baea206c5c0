Release 3.1 in the compact outline (compact-1)
==============================================

This record follows release 3.1 from the first placement in the 2:1 die of
1,756.16 x 878.08 um to the layout that was signed off. The floorplan is
the plan's (specification, Release 3.1), and it was kept through every run:
no run changed the die, the macros or the pins. Figures marked "own" come
from the flow's extraction; the others come from partial sign-off runs on
the routed layout (``--only slack,electrical`` and the layout, power and
deck groups) or from the record run signoff-12. Cell areas come from
``scripts/cell_classes.tcl``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - compact-1a
     - the plan's floorplan with 3.0's flow (placement density 0.70)
     - routed with no violation; setup +0.181 ns, hold +0.106 ns, 29.12 mW,
       DRC and LVS clean; the ``out_ready`` registers arrive 0.129 ns
       before the mean against 0.09 ns, so ``make r31-ready-arrival`` fails
   * - compact-1b
     - recovery of area and power after the tree, and a hold margin of
       0.05 ns in scan shift
     - the recovery was taken back, and the hold class shrank by 407 um2;
       not kept
   * - compact-1c
     - as 1a, with one buffer ahead of each leaf that clocks an
       ``out_ready`` register more than 0.03 ns early
     - lead 0.033 ns at the slow corner and 0.001 ns at the fast one; the
       released layout (run signoff-12)

Against 3.0
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (signoff-11)
     - compact-1a
     - compact-1b
     - compact-1c
   * - die (um2)
     - 1,714,940
     - 1,542,049
     - 1,542,049
     - 1,542,049
   * - utilization, cells and macros over the core
     - 63.4%
     - 70.8%
     - 70.8%
     - 70.8%
   * - scan flops and clock gates (um2)
     - 362,074
     - 361,982
     - 361,978
     - 361,986
   * - logic (um2)
     - 302,078
     - 302,288
     - 301,932
     - 302,098
   * - setup repair and resizing (um2)
     - 37,573
     - 36,303
     - 36,566
     - 36,386
   * - hold buffers (um2)
     - 5,958 (657 cells)
     - 8,060 (884)
     - 7,653 (903)
     - 7,934 (899)
   * - clock tree (um2)
     - 21,971
     - 22,704
     - 22,704
     - 22,776
   * - spare clusters (um2)
     - 6,779
     - 6,779
     - 6,779
     - 6,779
   * - standard cells (um2)
     - 736,432
     - 738,114
     - 737,612
     - 737,958
   * - global route wire, usage
     - 2.53 m, 23.4%
     - 2.47 m, 25.9%
     - 2.48 m, 26.0%
     - 2.47 m, 25.9%
   * - global route overflow, tightest gcell
     - none, 91% (west mouth of the bank channel)
     - none, 90% (lane rows at 475, 72 um)
     - none, 92% (the same)
     - none, 90% (the same)
   * - routed wire
     - 1.767 m
     - 1.736 m
     - not run
     - 1.735 m
   * - worst setup, slow corner
     - +0.112 ns
     - +0.181 ns
     - +0.178 ns own
     - +0.118 ns
   * - worst hold, fast corner
     - +0.116 ns
     - +0.106 ns
     - +0.133 ns own
     - +0.127 ns
   * - workload power
     - 28.89 mW
     - 29.12 mW
     - not run
     - 29.14 mW

Placement and global route
--------------------------

The first placement filled 68.7% of the core, as the plan expected, and the
placement repair added 35,813 um2 of buffers and sizing, against 35,401 in
3.0. Most of it is ``repair_design`` buffering 1,030 nets for the kit's
fan-out limit of 8 (492 nets) and for slew and load, which the netlist sets
and the smaller die cannot change. With ideal clocks the worst paths were the
output banks' reads (-0.090 ns), which the macros' clock lead after the tree
takes back.

Global routing had no overflow. Its tightest gcell was at 90% of what
detailed routing can fill, in the lane rows near the south edge, and 0.0% of
the die was over 100%. The west mouth of the bank channel, 3.0's tightest
gcell at 91%, was below that (R8-1). Usage rose from 23.4% to 25.9% of the
derated capacity, Metal2 34.8% (plan 38%), Metal3 31.9%, Metal4 23.9% and
Metal5 21.8%. Detailed routing ended with no violation in each run.

Area recovery
-------------

The class table shows where 3.0's area went, and what the timing might give
back. Scan flops, clock gates and synthesized logic are 90% of it and stay.
The rest was tried class by class:

- Setup repair and sizing. The placement repair already sized 2,946 cells
  down against 1,287 up, so the resized cells of the synthesis netlist use
  396 um2 less than synthesized. ``repair_timing -recover_power`` after the
  tree (compact-1b) found the design 0.027 ns short by the placement
  estimate and took its changes back. On the routed compact-1a with
  extracted parasitics, a probe in a scratch session resized 519 cells for
  2,100 um2 (0.3%), which left 0.099 ns where 0.1 ns was asked, so it was
  taken back too. At a margin of 0.05 ns it saved 2,199 um2 and took the
  worst setup slack from +0.233 to +0.085 ns own. That trade was not made:
  the pre-add select and the SRAM reads would give up more than half of
  their margin for 0.3% of the cells.
- Hold buffers. compact-1a has 884 cells in the hold class against 657 in
  3.0: 277 at the SRAM inputs (2,948 um2, 286 in 3.0), 458 on scan shift
  paths between neighbouring flops (3,607 um2, 256 in 3.0), 80 on other
  functional paths and 53 at ports. Shorter hops in the denser rows need
  more delay at the fast corner. A shift-mode hold margin of 0.05 ns instead
  of 0.1 ns (compact-1b) saved only 407 um2 and thinned every shift hold
  check, so it was not kept. The SRAM share follows from the macros' clock
  lead of 0.4 to 0.76 ns, which the reads need, since they are now among
  the worst paths.
- Clock tree. The tree is 1,583 buffers in compact-1c, already a mix of
  sizes from sg13g2_buf_1 to sg13g2_buf_16, and the skew at the slow corner
  is 0.261 ns against the limit of 0.3 ns. Smaller leaf buffers would spend
  that margin.

So the standard cells of 3.1 take 1,526 um2 (0.2%) more than 3.0's. The
area comes back as the die: 172,891 um2 less (10.1%).

The out_ready registers
-----------------------

In compact-1a the tree clocked five output port registers that capture
``out_ready`` (``out_valid``, ``out_tag``, ``out_data[34]``, ``[40]``,
``[41]``) 0.129 ns before the mean arrival (1.362 ns) at the slow corner,
from a leaf next to the ``core_clk`` pin:

::

   core_clk: 5509 registers, mean 1.362 ns
   out_ready: 65 registers through 172 nets
   FAIL: out_ready register lead before the mean        0.129 ns  limit 0.090

After the tree the placement estimate had them 0.090 ns early, so routing
added about 0.04 ns. ``flow/ready_skew.tcl`` now runs in the tree's repair
step when ``READY_LEAD_TARGET`` is set (0.03 ns for 3.1). It traces
``out_ready`` to its registers and puts one sg13g2_buf_1 ahead of the sinks
of each leaf that clocks one of them earlier than that. In compact-1c it
delayed ten leaves of two to five registers each, and the routed layout
has them at most 0.033 ns before the mean at the slow corner and 0.001 ns
at the fast one. The setup slack from ``out_ready`` is +0.596 ns own. The
tree's skew went from 0.284 to 0.261 ns and the port register spread from
0.155 to 0.138 ns.

The new worst path
------------------

In compact-1c the worst setup path is a read of output bank 0,
``A_DOUT[32]`` to ``read_data_0[32]``, at +0.112 ns own. The register sits
north of bank 0 at y 521.6 um, while the bank's pins face south, so the
read data runs round the macro, which blocks Metal1 to Metal4, behind two
repair inverters (0.262 ns on a 0.108 pF load). 11 of the 96 read registers
sit north of bank 0 (6 in 3.0). In compact-1a the same register, at the
same place, routed to +0.256 ns or better, so this path moves with routing.
The read class keeps more than the 0.05 ns floor of the plan (R8-2), so the
placement was not changed, and the register side is listed as open.

Not run
-------

compact-1b was not routed to sign-off figures (routed wire, power). The
probe of power recovery on the routed layout was not written back.
