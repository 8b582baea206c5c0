Closing release 3.0 at 6.25 ns (speed-2)
========================================

This record follows the 3.0 layout from the first run of the 160 MHz flow
to the layout that was signed off, against the grade's constraints and the
goal of 30.0 mW. Figures marked "own" come from the flow's extraction and
our own power report; the others come from partial sign-off runs
(``slack,electrical,clocks,power``) on the routed layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup (ns)
     - Hold, fast (ns)
     - Power (mW)
     - Cells placed
   * - speed-2a
     - 2.0's RTL in the 3.0 flow, one output bank
     - +0.282 own
     - +0.064 own
     - 28.82 own
     - 55.1%
   * - speed-2b
     - 3.0 RTL with the further MAC stage
     - +0.166
     - +0.034
     - 29.41
     - 63%
   * - speed-2c
     - as 2b, with the gate checks, and a routed hold guard of 0.1 ns
     - +0.144
     - +0.109
     - 30.26
     - 63%
   * - speed-2d
     - as 2c, without the further MAC stage
     - +0.112
     - +0.116
     - 28.89
     - 62%

Synthesis closes the multiply
-----------------------------

The plan (``runs/speed-1.rst``) put the only failing class of 2.0's layout
at 6.25 ns, the half-band multiply at -0.116 ns, down to RTL and added a MAC
stage. Run speed-2a built 2.0's RTL through the 3.0 flow before that RTL
existed: synthesis and repair for 6.25 ns, instead of 7.0 ns, gave the
multiply +0.392 ns after routing, and every class kept +0.28 ns or more. The
stage was built anyway, as planned, and run speed-2b closed with the MAC
paths well clear and the pre-add (``fetch_*`` to ``preadd``) as the worst
path.

Hold at the fast corner
-----------------------

In speed-2b the sign-off read +0.034 ns of hold at the fast corner, on
``scan_in[4]`` into a lane's port register, where the flow's own extraction
read +0.050 ns. The routed repair counted hold under 0.05 ns as a miss. The
3.0 settings raise that guard to 0.1 ns (``ECO_HOLD_GUARD``), so the routed
repair adds hold buffers on the nets that need them (116 in speed-2c) and
routes only those nets again. The sign-off then read +0.109 ns.

The MAC stage's power
---------------------

Speed-2c drew 30.26 mW, over the goal. Our breakdown (``make
power-breakdown`` on its partial sign-off) set against 2.0's scaled to
160 MHz put most of the excess in the half-band engine:

.. list-table::
   :header-rows: 1

   * - Part
     - 2.0 x 160/142.86
     - speed-2c
   * - half-band engine, registers and logic
     - 1.18 mW
     - 1.54 mW
   * - clock tree below the half-band engine
     - 0.60 mW
     - 0.84 mW
   * - clock tree, every other unit
     - 5.42 mW
     - 5.86 mW
   * - everything else
     - 22.09 mW
     - 22.02 mW

The stage's 232 registers sit behind the MAC gates, which are open on every
cycle with a term in flight, and the tree below those gates grew with them.
The rest of the tree grew with the 310 registers of the output stage and
with the placement. Since speed-2a had shown that the multiply closes
without the stage, the stage was taken out (commit 77e9ea5). Speed-2d drew
28.89 mW, 1.11 mW under the goal, and kept +0.112 ns of setup at the
pre-add, whose select signal ``fetch_use_pair`` fans out to both MACs
through six buffers.

Between speed-2b and speed-2c the clock tree alone changed by 0.72 mW for
the same count of tree cells, with more of them at sizes 8 and 16. Two
placements of nearly the same netlist can therefore differ by most of a
milliwatt, which is why the stage's cost was judged by unit and not by
the total alone.

What went unchecked
-------------------

Crosstalk was not analysed. The power figures come from activity without
cell delays, so glitch power, in particular in the adder trees' first
levels, is not in them.
