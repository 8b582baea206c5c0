Release 3.2, the repair release (repair-1)
==========================================

This record follows release 3.2 from the mended RTL to the layout that was
signed off. The flow and the floorplan are 3.1's (``release32/config.mk``
includes ``release31/config.mk``), and no run changed the die, the macros,
the pins or a flow setting. Figures marked "own" come from our reports on
the flow's extraction, the others from partial sign-off runs on the routed
layout (``--only slack,electrical,clocks,crossings,frozen,structure`` and
``--only lock,design,bench,coverage,mutants``) before the record run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - repair-1a
     - the first form of the reset mend: a third reset synchronizer on
       ``fabric_clk`` for ``core_rst_n``, whose output and that of the
       fabric reset's synchronizer were ANDed into the reset of the FIFO's
       fabric side
     - synthesis warned that a ``fabric_clk`` edge could make the two
       register outputs meet in the reset of ``cmd_ready``, the pointers
       and the synchronizers and pulse it (SV-265). Both outputs only rise
       at an edge, so no such pulse can occur, but the structure invites
       the question. Placed, not routed
   * - repair-1b
     - the two reset ports ANDed ahead of the one fabric reset
       synchronizer, which then clears the fabric side at once on either
       port and releases it after two edges; the released RTL
     - 40,098 cells from synthesis (3.1: 39,878), placed timing -0.109 ns
       with ideal clocks; routed with no violation. Setup +0.034 ns and
       hold +0.125 ns by the sign-off, every crossing of the scheme
       listed, ports, pins, pin order and outline equal to 3.1's
       (``frozen``)

The worst setup path is a read of output bank 1 whose capture register
sits below the bank, on the far side from its pins, which face bank 0
across the channel. 76 of the 100 worst endpoints are in ``u_output``, and
the SRAM reads of both banks take them. That is the class that 3.1 already
named, whose slack moves by about 0.15 ns from one routing to the next,
and here it lands at +0.034 ns against 3.1's +0.118 ns. No run tried to
move it, because the layout meets the period and a change of placement
would move the rest of the layout too::

   setup: slack ns, cells, buffers, clock, startpoint -> endpoint
        0.033    2    0  core_clk  u_output.u_buffer_1.u_macro/A_DOUT[22] -> u_output.read_data_1[22]$_DFF_PP0_/D
        0.045    2    0  core_clk  u_output.u_buffer_1.u_macro/A_DOUT[25] -> u_output.read_data_1[25]$_DFF_PP0_/D

Against 3.1
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1 (signoff-12)
     - 3.2 (repair-1b)
   * - cells from synthesis
     - 39,878
     - 40,098
   * - standard cells
     - 737,958 um2
     - 737,350 um2
   * - logic
     - 302,098 um2
     - 302,393 um2
   * - setup repair and resizing
     - 36,386 um2
     - 38,344 um2
   * - hold buffers
     - 7,934 um2
     - 6,603 um2
   * - clock tree
     - 22,776 um2
     - 21,216 um2
   * - worst setup, slow corner
     - +0.118 ns
     - +0.034 ns
   * - worst hold, fast corner
     - +0.127 ns
     - +0.125 ns
   * - clock skew, insertion (own, slow corner)
     - 0.261 ns, 1.502 ns
     - 0.213 ns, 1.423 ns
   * - ``out_ready`` registers before the mean (own, slow and fast)
     - 0.033 and 0.001 ns
     - 0.004 and 0.015 ns
   * - power with the enable low (own)
     - 4.90 mW
     - 4.61 mW
   * - worst VDD drop (own grid script)
     - 2.724 mV (0.252%)
     - 3.033 mV (0.281%)

Tests
-----

The tests of the three mends fail on 3.1's RTL and pass on 3.2's
(``doc/verification.rst``, Release 3.2). The command path testbench
found one property of the mend that a simulation without delays cannot
judge. ``cmd_ready`` now falls through clear pins when a reset port falls,
so a ``fabric_clk`` edge that comes before the fall has reached the port
still sees it high, and the sender counts that word as taken while the
FIFO's write side is already in reset. A delay of 0.4 ns added on
``cmd_ready`` in a copy of the bench showed it for falls up to 0.3 ns
before an edge. ``make r32-reset-ready`` measures the delay on the routed
layout: 1.996 ns from ``core_rst_n`` and 1.966 ns from ``fabric_rst_n`` at
the slow corner, 0.800 and 0.788 ns at the fast one. The interface gives
the 2.0 ns window, in which a transferred word is discarded like every
word in flight, and the limit of the check is one core period, the
earliest time at which the core domain can enter reset. The same bench
also found that a pulse on ``core_rst_n`` below its minimum length can
clear the command path without resetting the core domain, which the
interface now says.

In the sign-off's mutant check (partial run before the record run) the
design's testbench caught 26 of 30 mutants and 19 of 20 in control. The
new survivor in control keeps ``running`` of the FIFO's core side from its
reset. In 3.2 a core reset also resets the fabric side, so both pointers
stand at 0 until the clear handshake has run, and the core cannot take a
word in the cycles before it sees the clear request. No test can tell that
mutant from the design under the reset rules of the interface, so it is
listed as equivalent by that argument, which no proof checked.
