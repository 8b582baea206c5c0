Worst paths of the routed layout
================================

``make worst-paths`` times ``build/route/final.def`` in the layout tool, one
session for each mode and corner. Each session reads the hand-off SPEF of
its corner, which OpenROAD extracts from the same DEF and which is scaled to
the corner as the sign-off does (capacitance times 1.12 at the slow corner
and 0.88 at the fast one). Each run writes
``build/reports/paths_MODE_CORNER.txt`` and the worst setup path of each
group in full beside it, and the rule collects the short parts into
``runs/worst-paths.txt``. A path's cells are those on its data path after
the startpoint. Its buffers (buffer and delay cells) are counted among them
and again apart. ``make worst-paths-bad`` gives the script constraints
without clocks, on which it must fail.

The figures below are from the layout with the east-margin floorplan
(``final.def`` with sha256 ``0d434904...``). The rule rebuilds from
whatever ``final.def`` holds.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Path
     - Worst hold (ns)
     - Path
   * - func, slow
     - 0.760
     - half-band MAC, 38 cells
     - 0.151
     - output buffer data input
   * - func, fast
     - 2.593
     - ``out_ready`` to the output stage, 13 cells
     - 0.052
     - ``scan_in[5]`` into the command block
   * - shift, slow
     - 5.043
     - command FIFO word, bounded crossing
     - 0.285
     - ``afe_bit[11]`` into its lane
   * - shift, fast
     - 6.277
     - command FIFO word, bounded crossing
     - 0.052
     - ``scan_in[5]`` into the command block

What limits the core clock
--------------------------

At the slow corner in func, the worst path runs inside the I engine of the
half-band MAC, from the pre-added sample to the partial products::

   0.760   38    2  core_clk  u_halfband.u_mac_i.preadd[4]$_DFF_PP0_/Q -> u_halfband.u_mac_i.partial_low[32]$_DFF_PP0_/D

It spends 5.4 ns in 38 cells, of which 2 are buffers, so it is logic and
not wire. The half-band holds 61 of the 100 worst setup endpoints. The other
kinds of path follow closely:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack (ns)
     - Shortest period (ns)
   * - half-band MAC, pre-add to partial products
     - 0.760
     - 6.22
   * - SRAM read into the MAC (state bank I to ``u_mac_i.word``)
     - 0.838
     - 6.14
   * - NCO phase into a lane (``u_nco.group_phase`` to ``g_lane[8]``)
     - 0.853
     - 6.12
   * - DC canceller step (``u_dc.k`` to ``u_dc.offset_i``)
     - 0.886
     - 6.09
   * - ``out_ready`` to the output mux (``u_output.out_data``)
     - 0.960
     - 6.01
   * - CIC integrator (``u_cic_i``)
     - 0.982
     - 5.99
   * - output buffer enable (``u_output`` to ``A_MEN``)
     - 1.058
     - 5.91
   * - adder tree (``u_tree_i``)
     - 2.323
     - 4.61

The shortest period is 7.0 ns less the slack divided by 0.97, because the
setup uncertainty shrinks with the period (3%). The port delays stay as the
specification gives them in ns.

The SRAM read path is one buffer long. The state bank's clock-to-output
takes 5.56 ns of the 7.0 ns at the slow corner, and the tree already clocks
the macro 0.42 ns before the MAC's registers. No logic change shortens it,
so it sets a floor near 6.14 ns for this macro. The adder trees are far from
limiting. The output mux was the worst path of the earlier layout (0.855 ns
in the flow's own extraction) and is now fifth.

For a faster speed grade we would try first one more pipeline stage in the
MAC's 25 by 8 bit partial products (``cwd_hb_mac``, in both engines). It
adds a cycle of latency to the MAC and gains about 0.08 ns before the SRAM
read binds. Below about 6.1 ns the SRAM read, the lanes' phase broadcast,
the DC step, the output mux and the CIC integrators all need work at once,
and the SRAM read needs a faster macro or an earlier clock to it.

Hold
----

The worst hold is 0.052 ns at the fast corner, in func and in shift, from
``scan_in[5]`` through one buffer to a scan data pin of the command block::

   0.052    1    1  core_clk  scan_in[5] -> u_command.steer_table[28][0]$_DFFE_PP0P_/SCD

The next ones are AFE bitstream inputs into their lanes (0.063 ns). Sign-off
run 3 read 0.116 ns of hold on the earlier layout, about 60 ps more.

Not checked
-----------

The periods above are estimates from the slack, not timing runs at a new
period, and no layout was built for one. The layout tool's own extraction
was not used, because it gives a via stack too little resistance. With it,
the MAC path read 0.827 ns and the worst hold 0.053 ns (into the output
buffer's data input 42).
