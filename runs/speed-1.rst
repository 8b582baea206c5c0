Release 2.0 at 160 MHz (speed-1)
================================

Before any change for the 160 MHz grade we timed the routed 2.0 layout
(layout of commit 885074b, the final DEF of run signoff-8 rebuilt) against
the grade's functional constraints, ``constraints/cwd_rx_160_func.sdc``:
core clock 6.25 ns, setup uncertainty 0.1875 ns, OCV derates of 5%, and the
same outside delays in ns. The report is ``scripts/worst_paths.tcl`` on the
slow corner with the hand-off SPEF of 2.0. Hold does not depend on the
period, so the fast corner's figures of ``runs/worst-paths-2.0.txt`` stand.

Slack by class
--------------

.. list-table:: 2.0's routed layout at 6.25 ns, slow corner
   :header-rows: 1

   * - Class
     - Worst path
     - Cells
     - At 7.0 ns
     - At 6.25 ns
   * - half-band multiply
     - ``u_coef_port.coef`` to ``u_mac_q.partial_low``
     - 31
     - +0.611
     - -0.116
   * - coefficient bank read
     - ``u_coef.u_macro/A_DOUT`` to ``u_coef_port.entry1``
     - 1
     - +0.794
     - +0.066
   * - adder tree levels 1 and 2
     - ``mixer_address`` to ``u_tree_q.level2_q``
     - 26
     - +0.822
     - +0.094
   * - state bank read
     - ``u_state_i.u_macro/A_DOUT`` to ``u_mac_i.word``
     - 1
     - +0.848
     - +0.120
   * - DC canceller
     - ``u_dc.k`` to ``u_dc.offset_i``
     - 30
     - +0.858
     - +0.131
   * - ``out_ready`` to the output stage
     - ``out_ready`` to ``u_output.popped_count``
     - 13
     - +0.921
     - +0.194
   * - CIC integrator
     - ``integrator2`` carry
     - 30
     - +0.965
     - +0.238
   * - NCO phase
     - ``u_nco.arm`` to ``u_nco.phase``
     - 28
     - +0.996
     - +0.268
   * - output buffer read
     - ``u_buffer.u_macro/A_DOUT`` to ``u_output.read_data``
     - 1
     - +1.070
     - +0.342
   * - output buffer address and enables
     - ``u_output.issued_count`` to ``u_buffer.u_macro/A_WEN``
     - 23
     - +1.362
     - +0.635
   * - register to output port
     - ``u_output.out_data`` to ``out_data``
     - 2
     - +2.539
     - +1.811
   * - AFE bit to its port register
     - ``afe_bit`` to ``g_lane[n].u_lane.bit_q``
     - 1
     - +2.817
     - +2.089

The period is 0.75 ns shorter and the uncertainty 0.0225 ns smaller, so
every path loses 0.7275 ns. The 7.0 ns column is the sign-off's excerpt
(``runs/worst-paths-2.0.txt``) where it names the path, and the 6.25 ns
figure plus 0.7275 ns where it does not.

Of the 100 worst endpoints, 61 are the half-band MACs' partial products, 26
the adder trees, 6 the DC canceller, 6 the output stage and 1 a CIC
integrator. The only failing class is the multiply, by 0.116 ns. The others
keep 0.07 to 0.35 ns on a layout that was built for 7.0 ns.

Three of the near classes come from the layout rather than the logic:

- Both SRAM reads pass through a repair buffer (``max_cap1647``, a
  sg13g2_buf_1 of 0.55 ns on the coefficient read), because the capturing
  register sits away from the macro's output pin. Its slow edge also raises
  the register's setup time to 0.50 ns. With the register at the pin, the
  buffer goes and about 0.6 ns comes back.
- The macros are already clocked 0.40 to 0.45 ns ahead of the register mean
  (the tree's own ``sram_clock`` buffers), which the reads need.
- ``out_ready`` runs 13 cells to the counter's D pin. The port enters on the
  south edge at x = 1,531 um and the counter sits about 300 um north.

The tree, DC canceller, CIC and NCO paths are arithmetic that synthesis
mapped for 7.0 ns. Synthesis and repair at 6.25 ns are expected to take them
to a safe margin, and an RTL change is planned only for the multiply.

Clock
-----

The core clock's insertion delay is 1.417 to 1.596 ns at the slow corner
(clock report of 2.0), with a skew of 0.179 ns and the port registers within
0.090 ns of the mean. Hold at the fast corner is +0.121 ns (state bank
data inputs) and does not change with the period.

What was not checked
--------------------

This is one layout timed at a shorter period, not a layout built for it.
Crosstalk, the shift mode (unchanged at 40 ns) and the fast corner's setup
were not looked at here.
