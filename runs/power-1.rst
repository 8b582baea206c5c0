Power recovery of release 2.0 (power-1)
=======================================

This record follows the workload power from 1.2's 42.56 mW (run
signoff-6) through the clock gating of release 2.0 and the attempts after
it, against the goal of 21.0 mW. Figures from the sign-off name their run.
Figures from our own chain (``scripts/power_report.tcl``) say so.

Where the power of 1.2 goes
---------------------------

``make power-breakdown`` splits the sign-off's power of 1.2 by class and by
unit. It reads the sign-off's instance table, the activity of every pin and
the hand-off netlist, and fails unless the classes add up to the sign-off's
``power_mw`` within 0.1 mW. For 1.2 they differ by less than 0.001 mW.

Registers keep their hierarchical names, so they go to units by name. Logic
cells lost theirs in synthesis, so each is given the unit of the registers
its output reaches first, walking back from every register and SRAM input
one level at a time, with a majority vote where units meet. The logic in
front of a register is what computes it, so this follows the RTL's modules.
Every cell on a clock net belongs to the clock tree, 9.484 mW, the
sign-off's own clock figure. The clock pins of the registers are estimated
from the registers whose Q changes on fewer than one in a thousand edges:
their median energy per edge, 5.93 uW at the full clock, is taken for every
register and scaled by its own clock activity. It depends on the state held
(4.7 to 6.1 uW), so the output stage and the command unit show a small
negative remainder of register internal power.

.. list-table:: Workload power of 1.2 by class (signoff-6)
   :header-rows: 1

   * - Class
     - Power (mW)
     - Share (%)
   * - clock tree
     - 9.484
     - 22.3
   * - register clock pins
     - 18.457
     - 43.4
   * - other register internal
     - 3.363
     - 7.9
   * - logic internal
     - 3.153
     - 7.4
   * - data switching
     - 7.137
     - 16.8
   * - SRAMs
     - 0.954
     - 2.2
   * - leakage
     - 0.009
     - 0.0
   * - total
     - 42.558
     - 100.0


.. list-table:: Workload power of 1.2 by unit (mW), logic cells by the registers they feed (signoff-6)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - clock tree
     - register clock pins
     - other register internal
     - logic internal
     - data switching
     - SRAMs
     - leakage
     - Total
   * - lanes
     - 12683
     - 1120
     - 0.000
     - 6.100
     - 1.951
     - 1.819
     - 4.483
     - 0.000
     - 0.002
     - 14.356
   * - NCO
     - 973
     - 253
     - 0.000
     - 1.367
     - 0.112
     - 0.062
     - 0.142
     - 0.000
     - 0.000
     - 1.683
   * - adder trees
     - 3076
     - 256
     - 0.000
     - 1.278
     - 0.780
     - 0.611
     - 1.221
     - 0.000
     - 0.001
     - 3.891
   * - CIC
     - 5875
     - 1045
     - 0.000
     - 2.518
     - 1.102
     - 0.557
     - 1.030
     - 0.000
     - 0.001
     - 5.209
   * - half-band engine
     - 9276
     - 1347
     - 0.000
     - 1.244
     - 0.102
     - 0.096
     - 0.224
     - 0.000
     - 0.002
     - 1.668
   * - DC canceller
     - 2176
     - 253
     - 0.000
     - 0.002
     - 0.002
     - 0.000
     - 0.003
     - 0.000
     - 0.000
     - 0.007
   * - output stage
     - 4155
     - 744
     - 0.000
     - 2.894
     - -0.451
     - 0.001
     - 0.003
     - 0.000
     - 0.001
     - 2.447
   * - command
     - 2972
     - 596
     - 0.000
     - 3.014
     - -0.238
     - 0.007
     - 0.023
     - 0.000
     - 0.001
     - 2.806
   * - enable and resets
     - 16
     - 8
     - 0.000
     - 0.040
     - 0.003
     - 0.000
     - 0.007
     - 0.000
     - 0.000
     - 0.050
   * - spare cells
     - 551
     - 58
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.001
   * - SRAMs
     - 4
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.954
     - 0.000
     - 0.955
   * - clock tree
     - 1526
     - 0
     - 9.484
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 9.485
   * - other
     - 64139
     - 0
     - 0.000
     - 0.000
     - 0.000
     - -0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000


.. list-table:: Clock tree power of 1.2 over the units of its sinks (signoff-6)
   :header-rows: 1

   * - Sink unit
     - Sinks
     - Tree power (mW)
     - Per sink (uW)
   * - lanes
     - 1120
     - 3.047
     - 2.72
   * - NCO
     - 253
     - 0.803
     - 3.18
   * - adder trees
     - 256
     - 0.616
     - 2.41
   * - CIC
     - 1045
     - 1.170
     - 1.12
   * - half-band engine
     - 1347
     - 0.879
     - 0.65
   * - DC canceller
     - 253
     - 0.068
     - 0.27
   * - output stage
     - 744
     - 1.421
     - 1.91
   * - command
     - 596
     - 1.335
     - 2.24
   * - enable and resets
     - 8
     - 0.027
     - 3.33
   * - SRAMs
     - 4
     - 0.047
     - 11.64
   * - other
     - 0
     - 0.072
     - none

The tree's power is shared among the sinks below each buffer or clock gate
in equal parts, so a sink carries a part of every cell above it. The
0.072 mW of the last row are clock cells with no sink below them.


Load rates
----------

``make load-rates`` groups the registers by name and gives each group's
clock rate (clock pin toggles over twice the clock frequency) and Q change
rate per cycle. A group is a candidate when its clock runs on at least 0.8
of the cycles while Q changes in under 1% of them. On 1.2 the candidates are
1,867 registers with 15.41 mW of clock pin and tree power. Those with at
least 0.05 mW:

.. list-table:: Gating candidates of 1.2 with at least 0.05 mW of clock power
   :header-rows: 1

   * - Group
     - Registers
     - Clock rate
     - Q change rate
     - Clock power (mW)
   * - ``g_lane[*].u_lane.steer_active``
     - 256
     - 1.000
     - 0.00002
     - 2.224
   * - ``g_lane[*].u_lane.steer_shadow``
     - 256
     - 1.000
     - 0.00002
     - 2.209
   * - ``u_nco.group_steer_lane``
     - 20
     - 1.000
     - 0.00041
     - 0.177
   * - ``u_nco.group_steer_value``
     - 32
     - 1.000
     - 0.00046
     - 0.280
   * - ``u_nco.inc_active``
     - 32
     - 0.842
     - 0.00001
     - 0.271
   * - ``u_nco.staged_inc``
     - 32
     - 1.000
     - 0.00001
     - 0.274
   * - ``u_halfband.u_coef_port.command_addr``
     - 8
     - 1.000
     - 0.00134
     - 0.091
   * - ``u_halfband.u_coef_port.command_wdata``
     - 16
     - 1.000
     - 0.00262
     - 0.159
   * - ``u_halfband.write_ptr``
     - 25
     - 0.842
     - 0.00098
     - 0.178
   * - ``u_halfband.written``
     - 20
     - 0.842
     - 0.00011
     - 0.143
   * - ``u_output.dropped_count``
     - 16
     - 1.000
     - 0.00000
     - 0.136
   * - ``u_output.hold_sample``
     - 48
     - 1.000
     - 0.00021
     - 0.508
   * - ``u_output.issued_count``
     - 9
     - 1.000
     - 0.00009
     - 0.081
   * - ``u_output.out_data``
     - 48
     - 1.000
     - 0.00045
     - 0.404
   * - ``u_output.popped_count``
     - 9
     - 1.000
     - 0.00009
     - 0.082
   * - ``u_output.queue_data``
     - 240
     - 1.000
     - 0.00004
     - 2.051
   * - ``u_output.queued_count``
     - 9
     - 1.000
     - 0.00009
     - 0.076
   * - ``u_output.read_data``
     - 48
     - 1.000
     - 0.00021
     - 0.429
   * - ``u_output.response_addr``
     - 12
     - 1.000
     - 0.00018
     - 0.099
   * - ``u_output.response_data``
     - 16
     - 1.000
     - 0.00052
     - 0.132
   * - ``u_output.stored_count``
     - 9
     - 1.000
     - 0.00009
     - 0.080
   * - ``u_command.cfg_inc``
     - 32
     - 1.000
     - 0.00001
     - 0.275
   * - ``u_command.coef_cmd_addr``
     - 8
     - 1.000
     - 0.00134
     - 0.066
   * - ``u_command.coef_cmd_wdata``
     - 16
     - 1.000
     - 0.00262
     - 0.143
   * - ``u_command.high_byte``
     - 8
     - 1.000
     - 0.00252
     - 0.069
   * - ``u_command.inc_low``
     - 16
     - 1.000
     - 0.00002
     - 0.134
   * - ``u_command.packet_address``
     - 12
     - 1.000
     - 0.00111
     - 0.100
   * - ``u_command.resp_addr``
     - 12
     - 1.000
     - 0.00018
     - 0.099
   * - ``u_command.resp_data``
     - 16
     - 1.000
     - 0.00052
     - 0.134
   * - ``u_command.steer_table``
     - 256
     - 1.000
     - 0.00002
     - 2.154
   * - ``u_command.steer_value``
     - 8
     - 1.000
     - 0.00046
     - 0.068
   * - ``u_command.u_fifo.storage``
     - 112
     - 1.000
     - 0.00346
     - 0.353
   * - ``u_command.u_fifo.word_data``
     - 14
     - 1.000
     - 0.00974
     - 0.117

86 smaller candidate groups hold 196 registers and 1.61 mW. With every
candidate clocked only when its Q changes, the workload would draw
27.15 mW, the floor of gating. The rest runs every enabled cycle (lane
products, adder trees, CIC integrators, NCO phase) or is logic and data
switching that no gate reaches, about 10 mW.

Our own power figure
--------------------

We need a power figure before routing, to judge layout attempts at the
clock tree stage, and the power with the enable low, which the sign-off
does not measure. The simulator runs one bench run on the layout's netlist
with the kit's cell models and writes the block's activity, and
``scripts/power_report.tcl`` turns it into power in OpenROAD at the typical
corner (1.20 V, 25 C), with a SPEF or with parasitics estimated from the
placement.

Method
~~~~~~

The simulator writes SAIF 2.0 with the nets of the block only, and treats
the kit's cells as leaves, so no cell has an entry of its own. OpenROAD's
``read_saif`` takes a cell's pin activity from such entries, and on this
file it annotated only the 124 ports. The script therefore reads the SAIF
itself and puts each net's toggle rate (TC over the duration) and duty (T1
over the duration) on every pin of the net and on its port. It fails on a
missing input, an unread line of the file, a net that the layout does not
have, and when fewer than 95% of the pins that the timer counts get an
activity. It prints the total, internal, switching and leakage power and
the split into clock network, registers, combinational logic and SRAMs,
and writes the power of every instance in the columns of the sign-off's
instance table, so the breakdown by unit can read either.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Time
   * - ``make power-workload``
     - workload run (``+test=workload +seed=1``) on the netlist written
       from 1.2's final DEF, then the report with the hand-off SPEF of the
       typical corner
     - 145 s (simulation 74 to 90 s)
   * - ``make power-frozen``
     - the kbounds run with activity only inside the frozen window, then the
       report
     - 93 s (simulation 37 to 41 s)
   * - ``make grid-current-activity``
     - the grid current at the slow corner from the workload's activity
     - 145 s
   * - ``make power-activity NETLIST= RUN= FROM= TO= OUT=``
     - one bench run on a netlist or DEF, with a window in ns
     -
   * - ``make power-report DEF= SPEF= ACTIVITY= REPORT=``
     - the report alone, SPEF left empty for a layout before routing
     - 40 to 47 s

The workload runs 409.7 us of simulated time (58,432 core cycles) and took
74 to 90 s on one thread at gate level, compiling included, and 84 s on
two, so the whole run is used. No shorter window or other simulator was
needed.

Calibration on 1.2
~~~~~~~~~~~~~~~~~~

On 1.2's routed netlist with the hand-off SPEF of the typical corner, the
workload gives 42.53 mW against the sign-off's 42.56 mW (run signoff-6)::

   info: 43163 nets of build/power_own/1.2/workload/activity.saif over 409.728 us, 0 of them not in the layout, 154172 pins set
   info: 154172 of 154512 pins annotated (99.78%), 340 without activity
   power total            42.529 mW

.. list-table::
   :header-rows: 1

   * - Figure
     - Our script
     - Sign-off (signoff-6)
     - Difference
   * - total
     - 42.529 mW
     - 42.558 mW
     - -0.07%
   * - internal
     - 30.873 mW
     - 30.891 mW
     - -0.06%
   * - switching
     - 11.647 mW
     - 11.658 mW
     - -0.09%
   * - leakage
     - 0.009 mW
     - 0.009 mW
     -
   * - clock network
     - 9.485 mW
     - 9.485 mW
     - 0.00%
   * - registers
     - 23.162 mW
     - 23.179 mW
     - -0.07%
   * - combinational
     - 8.931 mW
     - 8.940 mW
     - -0.10%
   * - SRAMs
     - 0.952 mW
     - 0.955 mW
     - -0.3%

The netlist, SPEF and Liberty are the same, so the 0.03 mW gap is in the
activity. Our run starts in four states, and a register without reset is
unknown for the first nanosecond, so its first change out of X is not
counted. The sign-off's two-state run starts from random values and counts
it. ``u_output.read_data[31]``, for example, toggles 11 times here and 12
times in the sign-off's run. The ports agree to five digits. Compared
instance by instance the difference adds up to -28 uW, 17 uW of it in
flops, and no instance differs by more than 1.3 uW (an SRAM).

The 340 pins without activity are the outputs of spare cells, which have
no net (169 Y, 113 X and 58 Q).

The same activity with parasitics estimated from the placement of the same
DEF gives 43.68 mW, 2.7% high: the clock network reads 10.17 mW (+0.69) and
the switching power 12.79 mW (+1.15). A figure at the clock tree stage
therefore reads about 1.1 mW above the routed one for the same netlist, and
that netlist still lacks the routed repair buffers.


Attempts
--------

The goal of 21.0 mW lies below the floor of gating, so the plan named three
steps. The flow took about 1.5 minutes from the netlist to the GDS, so
steps 1 and 3 were routed and their power taken by the sign-off's own power
check, and step 2, a setting of the clock tree, was judged at the clock
tree stage by our own estimate. Step 3 was kept and signed off.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Power
     - Clock
     - Registers
     - Logic
     - Run
   * - 1.2 as released
     - 990c940
     - 42.56 mW
     - 9.48 mW
     - 23.18 mW
     - 8.94 mW
     - signoff-6
   * - 1, clock gating of 1,686 registers
     - 785569e
     - 30.10 mW
     - 5.64 mW
     - 14.53 mW
     - 8.98 mW
     - power-1a
   * - 2, wider or narrower clock tree clusters
     - (settings only, not kept)
     - 31.28 / 31.01 / 31.61 mW by our own estimate at the clock tree stage,
       for a cluster diameter of 40, 60 (kept) and 120 um
     - 6.42 / 6.13 / 6.70 mW
     -
     -
     - power-1b
   * - 3, lane address and bit registers in place of the product
     - 6f8e78d
     - 26.15 mW
     - 5.38 mW
     - 11.21 mW
     - 8.61 mW
     - power-1c, signoff-8

Step 1: clock gating
~~~~~~~~~~~~~~~~~~~~

41 new gates and a new enable on the half-band control gate put the 1,686
registers of the plan behind enables that are the OR of their own load
conditions (the specification's Release 2.0 section, Gates as built). The
whole sign-off of that layout (run power-1a) measured 30.10 mW, close to
the plan's expected 32 mW, and every other check passed, DRC and LVS
included, but for the views, which did not exist yet, and the record. Its
split into classes comes from a power check of a layout one RTL edit
earlier, which also gave 30.10 mW. The registers gave back 8.65 mW and the
tree 3.84 mW, more than the fifth of the tree that the plan assumed,
because a gated branch stops every buffer below its gate.

Step 2: clock tree clusters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After step 1 the tree had 1,661 buffers, with many leaf buffers driving
only one to three registers, so wider clusters promised fewer buffers. With
a cluster diameter of 120 um the tree had 1,261 buffers and 355 of them
drove 8 sinks, and skew fell from 0.242 to 0.143 ns, but the clock power
rose from 6.13 to 6.70 mW by our own estimate: the leaf wires grew longer
than the buffers saved. A diameter of 40 um gave 2,235 buffers and
6.42 mW. The setting of 1.0 (60 um) stays. This step found no gain.

Step 3: lane registers
~~~~~~~~~~~~~~~~~~~~~~

The lane product registers (576, about 9.6 uW each on 1.2's workload) were
the largest group that loads every enabled cycle. Each lane now registers
its table address and bit (9 registers) and computes the product after the
register (the specification's Release 2.0 section, Lane registers). The
pipeline depth stays 5 edges. The path from the new register through the table, the
negation and adder levels 1 and 2 had +0.87 ns of slack after placement,
and the sign-off reads +0.612 ns of worst setup slack in func at the slow
corner on the routed block. The power fell by 3.95 mW to 26.15 mW, most of it in the registers
(-3.32 mW). Levels 1 and 2 of the adder trees are now fed from logic and
not from registers, so they see the table's glitches, which neither our
simulation nor the sign-off's counts.

What is left
~~~~~~~~~~~~

The routed 2.0 layout of step 3 draws 26.15 mW on the workload, 4.85 mW
above the goal. By class and unit (``make power-breakdown`` on its
sign-off, run signoff-8):

.. list-table:: Workload power of 2.0 by class (signoff-8)
   :header-rows: 1

   * - Class
     - Power (mW)
     - Share (%)
   * - clock tree
     - 5.379
     - 20.6
   * - register clock pins
     - 7.666
     - 29.3
   * - other register internal
     - 2.554
     - 9.8
   * - logic internal
     - 3.106
     - 11.9
   * - data switching
     - 6.481
     - 24.8
   * - SRAMs
     - 0.954
     - 3.6
   * - leakage
     - 0.009
     - 0.0
   * - total
     - 26.150
     - 100.0


.. list-table:: Workload power of 2.0 by unit (mW), logic cells by the registers they feed (signoff-8)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - clock tree
     - register clock pins
     - other register internal
     - logic internal
     - data switching
     - SRAMs
     - leakage
     - Total
   * - lanes
     - 3920
     - 832
     - 0.000
     - 1.687
     - 0.690
     - 0.283
     - 0.707
     - 0.000
     - 0.001
     - 3.368
   * - NCO
     - 1024
     - 253
     - 0.000
     - 0.482
     - 0.121
     - 0.063
     - 0.130
     - 0.000
     - 0.000
     - 0.796
   * - adder trees
     - 12019
     - 258
     - 0.000
     - 1.335
     - 0.736
     - 2.082
     - 4.347
     - 0.000
     - 0.002
     - 8.502
   * - CIC
     - 5943
     - 1045
     - 0.000
     - 2.608
     - 1.011
     - 0.572
     - 1.047
     - 0.000
     - 0.001
     - 5.238
   * - half-band engine
     - 9449
     - 1347
     - 0.000
     - 0.614
     - 0.123
     - 0.097
     - 0.218
     - 0.000
     - 0.002
     - 1.054
   * - DC canceller
     - 2226
     - 253
     - 0.000
     - 0.002
     - 0.002
     - 0.001
     - 0.003
     - 0.000
     - 0.000
     - 0.007
   * - output stage
     - 4153
     - 744
     - 0.000
     - 0.312
     - -0.069
     - 0.000
     - 0.001
     - 0.000
     - 0.001
     - 0.245
   * - command
     - 3071
     - 596
     - 0.000
     - 0.586
     - -0.061
     - 0.007
     - 0.024
     - 0.000
     - 0.001
     - 0.556
   * - enable and resets
     - 15
     - 8
     - 0.000
     - 0.041
     - 0.002
     - 0.001
     - 0.005
     - 0.000
     - 0.000
     - 0.049
   * - spare cells
     - 480
     - 58
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - SRAMs
     - 4
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.954
     - 0.000
     - 0.954
   * - clock tree
     - 1753
     - 0
     - 5.379
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 5.380
   * - other
     - 64495
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000



The lanes' table and negation now sit in front of the adder trees'
level 2 registers, so by the breakdown's rule (a logic cell belongs to the
registers it reaches first) they count to the adder trees, 8.50 mW, and
the lanes keep 3.37 mW. The lanes, the adder trees, the CIC integrators
(5.24 mW) and the NCO phase work in every enabled cycle, and with the
clock tree down to them (5.38 mW in all) they are most of what is left. Further steps would have to change
what the block computes each cycle, for example fewer or narrower
integrator and tree registers, which the bit-exact function of 1.2 does not
allow, or feed the top levels of the tree from fewer lanes at once. The
miss stands in ``signoff/pending`` with this figure.

Power with the enable low
-------------------------

The sign-off does not measure the block with the enable low, so our own
chain does, from a window of the kbounds run in which ``afe_enable`` stays
low for 5,007 core cycles after configuration (``make power-frozen``,
``make r2-power-frozen``). It is a figure, not a target.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - total
     - 18.19 mW
     - 4.06 mW
   * - clock network
     - 5.48 mW
     - 2.37 mW
   * - registers
     - 11.66 mW
     - 1.42 mW
   * - combinational
     - 0.87 mW
     - 0.11 mW
   * - SRAMs
     - 0.17 mW
     - 0.17 mW

In 1.2 the static registers on the free clock (the lane steering, the
command steering table and the output queue) made most of it. In 2.0 they
are gated, and what is left is the clock tree down to the gates, the port
registers of the bits, which take the bench's random bits while the enable
is low, and the command traffic of a clear at the start of the window.

Grid current and drop from the workload
---------------------------------------

``make r2-grid-current-activity`` solves the grid of 2.0 at the slow corner
(1.08 V, 125 C) with the workload's own activity on every net, where the
check of 1.2 set one activity everywhere. The activity gives 21.60 mW there
and 20.00 mA on each rail, all of it through TopVia1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, workload activity
     - Release 1.2, workload activity
   * - power at the slow corner
     - 21.60 mW
     - 34.92 mW
   * - worst drop, VDD and VSS
     - 2.238 and 2.429 mV (0.207% and 0.225%)
     - 1.918 and 2.319 mV
   * - Metal1 rail, VDD and VSS
     - 0.1221 and 0.1202 mA/um (limit 1.0)
     - 0.1753 and 0.1341 mA/um
   * - rail via stacks
     - 0.0077 mA/cut (limit 0.4)
     - 0.0099 mA/cut
   * - worst ratio to a limit
     - 0.122
     - 0.175

The worst drop is a little higher than 1.2's although the current is
lower, and the worst node moved. We did not trace why. Every piece stays
far under its limit, and the worst drop is 0.23% of the supply against the 3% of the
specification. The sign-off's own drop check is in the run record.

Bad inputs of our own power chain
---------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Failure
   * - ``make power-report-bad``
     - the workload's SAIF cut after its first 20,000 nets
     - ``FAIL: only 42.07% of the pins have an activity from the file, under 95%``
   * - ``make power-frozen-bad``
     - the frozen window started at 170.000 us, 600 cycles before the
       enable falls
     - ``FAIL: afe_enable is high for 10.67% of the window (toggle count 1), not low throughout``
   * - ``make grid-current-activity-bad``
     - the kit's current limits divided by 20
     - ``FAIL: VDD Metal1 wire 0.1753 mA/um limit 0.05 ratio 3.506``


Not checked
-----------

- Glitches. The simulation has no delays, so combinational power is a
  floor, as in the sign-off's own run.
- Corners other than typical for the power figure. The grid current runs
  at the slow corner only.
- A layout before routing. The estimate was tried on 1.2's routed DEF only,
  since no clock tree DEF of 1.2 is kept.
- The windowed run gives no verdict of the bench, because the simulator
  stops it first. The rule checks only that it printed no error up to the
  window's end.
