cwd_rx specification
====================

cwd_rx is the continuous-wave Doppler receive path of the ultrasound ASIC. In
CW mode the 64-element probe splits into 32 transmit and 32 receive elements,
and cwd_rx takes the 32 sigma-delta bitstreams of the receive half. It mixes
each element with a steered NCO phase, sums the elements into one complex
baseband stream, decimates it by 2,048 in a CIC filter and five half-band
stages, removes stationary clutter with a DC-offset loop and buffers the
result for the uplink. It is the chip's only CW path.

The block is one flat layout in IHP SG13G2 with four SRAM macros, about 31,000
standard cells, closed at 7.0 ns at the slow corner (1.08 V, 125 C). The ports,
the register map, the word formats and the outcome of every collision are in
:doc:`interface`. This page gives the arithmetic, the pipeline, the clocking
and the physical plan. The reference model in ``model/`` follows this page bit
for bit.

Data path
---------

Every arithmetic step below is exact integer arithmetic. Two helper functions
are used throughout.

``rne(v, s)``
   v divided by 2^s, rounded to the nearest integer, ties to the even integer.

``sat24(v)``
   v limited to the range -2^23 to 2^23 - 1.

``sat40(v)``
   v limited to the range -2^39 to 2^39 - 1.

Accepted bits
~~~~~~~~~~~~~

The data path sees only accepted bits (bits sampled with ``afe_enable`` at 1,
see :doc:`interface`). Let b_e(n) be the n-th accepted bit of element e, and
s_e(n) = 2 b_e(n) - 1, so a 1 bit counts as +1 and a 0 bit as -1. Frame m is
the bits with n from 2048m to 2048m + 2047. Configuration changes apply at a
frame boundary, so every quantity below that depends on configuration uses the
value in force for the frame of the bit or sample concerned.

NCO and steering
~~~~~~~~~~~~~~~~

One 32-bit phase is shared by all elements. It starts at 0 after a core reset
and advances by the increment once per accepted bit:

   phase(0) = 0, phase(n + 1) = (phase(n) + INC(n)) mod 2^32

where INC(n) is the increment in force for the frame of bit n. Element e reads
its tables at the address

   a_e(n) = (phase(n)[31:24] + STEER_e) mod 256

The tables hold C(a) = round(255 cos(2 pi a / 256)) and S(a) = round(255 sin(2
pi a / 256)). No value is a tie, and the magnitude never exceeds 255, so the
values and their negatives fit in 9 bits. The RTL keeps one quarter wave (65
entries) and folds the address, which gives the same values.

Mixing and adder trees
~~~~~~~~~~~~~~~~~~~~~~

Each element multiplies its bit by the tables, which is a negation on a 0
bit. We mix with exp(-j phase), so Q takes the negative sine:

   i_e(n) = s_e(n) C(a_e(n)),  q_e(n) = -s_e(n) S(a_e(n))

An input tone above the NCO frequency therefore gives a positive baseband
frequency, so the phase of (I, Q) increases from sample to sample. The two
adder trees sum all elements:

   u_I(n) = sum over e of i_e(n),  u_Q(n) = sum over e of q_e(n)

With C and S at most 255 in magnitude, the sums lie within +-8,160 and fit 14
bits.

CIC
~~~

A fifth-order CIC filter with decimation 64 and differential delay 1
integrates u in five 44-bit integrators and takes five combs at the low rate.
Its gain is 64^5 = 2^30, so a 14-bit input needs exactly 44 bits, and the
wrap-around of the integrators cancels in the combs. CIC output i is

   v(i) = sum over k = 0 .. 315 of g(k) u(64i + 63 - k)

where g is the impulse response of the five cascaded 64-sample boxcars, and u
of a negative index is 0. It is narrowed to 24 bits:

   c(i) = sat24(rne(v(i), 20))

A full-scale input (all ones at increment 0, so every element adds 255) gives
c = 8,160 x 2^10 = 8,355,840, just inside 24 bits.

Half-band stages
~~~~~~~~~~~~~~~~

Five stages follow, each decimating by 2. Stage 1 takes x_1 = c, and stage s
+ 1 takes the output of stage s. Stage s has N_s taps h_s(0) .. h_s(N_s - 1),
symmetric (h_s(t) = h_s(N_s - 1 - t)), and its output j is

   y_s(j) = sat24(rne(sum over t of h_s(t) x_s(2j + 1 - t), 15))

where x_s of a negative index is 0. So every delay line starts from zeros
after a core reset. The coefficients are 16-bit two's complement (Q1.15), the
sum is accumulated in 48 bits, and a pair of symmetric samples is added before
the multiply, which needs 25 bits.

.. list-table:: Tap allocation in the 32 words of a set
   :header-rows: 1

   * - Stage
     - Input rate
     - Taps N_s
     - Unique words U_s
     - Words
   * - 1
     - 2.232 MS/s
     - 7
     - 4
     - 0 to 3
   * - 2
     - 1.116 MS/s
     - 7
     - 4
     - 4 to 7
   * - 3
     - 558 kS/s
     - 11
     - 6
     - 8 to 13
   * - 4
     - 279 kS/s
     - 11
     - 6
     - 14 to 19
   * - 5
     - 139.5 kS/s
     - 23
     - 12
     - 20 to 31

Word w of stage s holds h_s(w - first word of s), from the outer tap to the
centre tap, so the last word of a stage is its centre tap. Stage 5 output j is
output sample j. Its newest input bit is 2048j + 2047, so sample m is the first
sample that contains bits of frame m.

The coefficient set in use for a half-band output is the one in force for the
frame of its newest input bit. A set change therefore takes effect in every
stage at the marker.

DC-offset loop
~~~~~~~~~~~~~~

The loop keeps an estimate d_I, d_Q for each channel, with 24 integer and 16
fraction bits (40 bits), and one shared step exponent k. For each stage-5
output x (I and Q alike):

   y = sat24(rne(2^16 x - d, 16)),  d := sat40(d + 2^(16 - k) y)

y is written to the output buffer. sat40 holds d at -2^39 and 2^39 - 1. With
k at most 16 the update is otherwise exact. Each step moves d towards x, but
at k = 0 the rounded y can take it past x by up to half a unit (2^15), so a
full-scale x can push d against a limit. Releases 1.0 to 3.1 let d wrap
there instead (:doc:`release_notes`, Release 3.2). The step exponent adapts:

- after a core reset and at a DC clear, d_I = d_Q = 0, k = K_MIN and the step
  count is 0;
- after each sample the step count rises by 1; when it reaches 16 and k is
  below K_MAX, k rises by 1 and the count returns to 0;
- when bounds that differ from those in force apply, k is limited to the range
  K_MIN .. K_MAX and the count returns to 0. The bounds are compared as taken,
  after the limits of the interface, so rewriting K_MAX 16 as 20 changes
  nothing.

A clear or new bounds applied at the boundary of frame m act before sample m.
When both apply at one boundary, the bounds come first and then the clear, so
k restarts at the new K_MIN. After a core reset k is 4, the reset value of
K_MIN, and bounds that apply to frame 0 limit k = 4 like any new bounds.
K_MIN and K_MAX are limited as :doc:`interface` says.

A step input makes every half-band stage overshoot by about 1%, so a
full-scale step (all ones) saturates each stage's output for a few samples.
That is the intended sat24 behaviour.

Coefficient design
------------------

The model designs the eight coefficient sets by windowed sinc with a Hamming
window, as "FIR Filter Coefficients and Windowed-Sinc Design" describes in its
section Designing with FIR Filter Coefficients and Windowed-Sinc Design,
normalizes each filter to unit DC gain and quantizes to Q1.15. The checks
follow the same document's section Checking Coefficients Before Loading
Firmware. Each
filter's quantized taps then sum to exactly 32,768: the rounding error, which
is a count or two, is moved onto the centre tap. The model checks that sum and
the impulse response (an impulse into the model's own filter returns the
coefficient list in order) for each set.

Sets differ only in stage 5, which sets the velocity scale:

- stages 1 to 4 are half-band filters (cutoff 0.25 of the stage's input rate)
  in every set;
- stage 5 of set v has cutoff fc_v = 0.25 - 0.02 v of its input rate, so set 0
  is also half-band and set 7 passes the narrowest band.

The final passband of set 0 is 0.25 of the output rate (17.4 kHz). The band
that each stage folds onto that passband must be rejected by at least 35 dB,
counting the CIC and the earlier stages. The model computes the rejection of
every stage for every set and fails when one is short. Its figures are in
``tests/cases/coefficients.txt``.

Pipeline and latency
--------------------

.. list-table:: Registers from the bitstream port to the CIC
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - port registers of the bits and of the enable (not gated)
   * - 2
     - lane product, cosine and sine, negated on a 0 bit
   * - 3
     - adder trees after level 2
   * - 4
     - adder trees after level 4
   * - 5
     - adder trees after level 5, at the CIC input
   * - 6
     - first integrator

A bit sampled at edge 1 reaches the CIC input register at edge 5 if the enable
stays high, which is 5 cycles against the limit of 8 that the transmit
beamformer's phase reference assumes. An RTL assertion in ``cwd_rx`` checks
this on every run.

The NCO runs ahead of the bitstream by the depth of its broadcast pipeline, so
that pipeline adds no latency. Tree pairs follow the physical order of the
lanes on the south edge (the AFE channel order), not the channel number, so
every level adds neighbours and the tree converges toward the CIC.

Throughput
~~~~~~~~~~

Each frame of 2,048 accepted bits gives exactly one sample, so the output rate
is one complex sample per 2,048 enabled cycles, 69.75 kS/s with the enable
always high. The half-band engine produces 16, 8, 4, 2 and 1 outputs of the
five stages per frame. A stage output takes U_s terms in each of the I and Q
engines, one term a cycle, plus the pipeline, so a frame needs about 200 busy
cycles against 2,048 available.

Freeze
~~~~~~

``afe_enable`` is registered at the port. From the next edge, a registered 0
stops every data path register from the lane products to the output buffer's
write side, the NCO accumulator and its broadcast copies included. The freeze
uses clock gates (``cwd_clock_gate``, around the kit's sg13g2_slgcp_1), one for
each lane and a few for each later unit, so the registered enable drives about
50 gate enables and not thousands of flops, and the CIC integrators keep a
plain adder loop with no enable multiplexer. The half-band engine masks its
SRAM accesses with the same enable, and a read in flight is held through a
freeze. The command side, the coefficient bank's command port and the output
stream are never frozen.

Configuration apply
~~~~~~~~~~~~~~~~~~~

Configuration written by command goes into shadow registers and applies at a
frame boundary, counted in accepted bits (see :doc:`interface`). A write marks
a change pending one edge after it is decoded, and the steering value reaches
the lanes' shadow registers on that edge. The NCO decides at bit 2046 of a
frame whether the boundary applies a change. On the last bit of the frame the
lanes load their active steering, the accumulator (one bit ahead) takes the
new increment for the steps of the new frame, and the frame tag takes the new
set and bounds. Before the first accepted bit after a core reset, pending
changes load at once.

The coefficient set, the DC bounds, a pending DC clear and the marker flag
travel with the samples as a tag. Every CIC output carries the set and bounds
of its frame, and the first CIC output of a frame carries the clear and marker
flags. A half-band output takes the tag of its newest input pair, with the
flags ORed over the pair, so sample m carries the tag of frame m to the DC
loop and the output buffer. A marker flag is kept beside each buffer entry,
and the output stage sends the marker just before that entry.

Each lane holds its own shadow and active steering registers. A steering write
travels to the lanes over a pipelined bus, and the apply pulse travels in the
NCO's broadcast pipeline, so no single-cycle path runs from the command logic
to the lanes, and all lanes switch on the same bit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - state bank I and Q
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - delay lines, two consecutive 24-bit samples a word, one 32-word region
       for each stage
   * - coefficient bank
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - eight sets of 32 words
   * - output buffer
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 256 samples, {I, Q}

Each macro sits behind a wrapper (``cwd_sram_256x48``, ``cwd_sram_256x16``)
that ties A_DLY high, holds the BIST pins inactive and the bit mask open, and
holds the macro's enable low in scan mode, so shifting never writes a memory.
Read data leaves a macro 5.3 ns after the clock at the slow corner, so it is
registered at the pins with no logic in between.

A stage's delay line starts from zeros after a core reset. The engine keeps a
count of the words written to each stage's region since reset and reads 0 for
a word that has not been written, so the banks need no clearing and their
contents after power-up or a reset never reach the output.

The coefficient bank keeps its contents through a core reset. Its address,
data and write enable come from registers without reset, so a reset that
starts during a write can only cancel it, and the core reset's assertion is
synchronized (see :doc:`interface`).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``core_clk``
     - 7.000 ns (142.86 MHz), 40 ns in shift
     - everything except the command write side
   * - ``fabric_clk``
     - 20.0 ns, 40 ns in shift
     - command input and the write side of the command FIFO

The clocks are asynchronous. The only crossings are the command FIFO (Gray
pointers, two-stage synchronizers), the clear request and acknowledge of the
command path, and the reset synchronizers. Read responses return on the output
stream in the core domain.

The core reset is synchronized on both edges, and the fabric reset is
asserted at once and released through a two-stage synchronizer. In scan mode
(``scan_mode`` = 1) both synchronizers are bypassed, so resets come straight
from the ports and shifting never resets a flop. The behaviour of each reset,
its minimum length and the clear of the command path are in
:doc:`interface`.

Size and floorplan
------------------

``ELEMENTS`` is 32, the receive element count of the probe in CW mode. The
count is not lowered to meet a cell estimate, because every AFE channel needs
its lane and this is the chip's only CW path. The planned size of about
31,000 cells was an estimate. The first synthesis of the full RTL (run
synth-1 in ``runs/``) gives 37,201 cells with 5,606 flops, and we take that as
the corrected size. It lies well inside the ceiling of the specification's
limits (62,000).

.. list-table:: Cells by unit, first synthesis, buffers apart
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Plan
   * - lanes
     - 32
     - 11,516
     - 9,600
   * - half-band engine
     - 1
     - 7,645
     - 5,400
   * - CICs
     - 2
     - 5,267
     - 5,700
   * - output stage
     - 1
     - 3,040
     - 600
   * - adder trees
     - 2
     - 2,978
     - 3,700
   * - command path
     - 1
     - 2,461
     - 1,800
   * - DC canceller
     - 1
     - 2,172
     - 1,400
   * - NCO and enable
     - 1
     - 817
     - 450

The output stage is the largest departure. Its 256 marker flags, one per
buffer entry, and the prefetch queue that keeps one word per cycle at the
port were not in the plan. The lanes carry a shadow and an active steering
register each.

The RTL is frozen at the commit that fixed the output queue's head select
(run place-4). Its synthesis gives 37,197 cells with 5,606 flops and 67 clock
gates, and later RTL changes need a reason from a report, a review or a
failing test.

The outline follows from the synthesized netlist of the frozen RTL, with
every flop counted as its scan twin (63.5 um2 against 49.0) and the
synthesis buffers left out:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, scan flops and clock gates counted
     - 635,751 um2
   * - SRAM macros (three 256x48, one 256x16)
     - 240,677 um2
   * - core at 53%, aspect 2:1
     - 1,821.6 x 907.2 um (rows and sites snapped)
   * - placed utilization
     - 55.2%

The north row holds state bank I, the coefficient bank and state bank Q, in
R0 against the north edge, so their pins on the bottom edge face the engines.
The coefficient bank sits between the state banks because one read feeds
both engines. The output buffer sits in R0 one 40 um channel west of the
east edge, so its read data runs straight down to the ``out_*`` pins. Macros
have 10 um halos and at least 40 um channels with soft blockages. Pins are on
Metal4 along the south edge, the AFE list west of the output buffer and the
uplink list under it.

The band below the output buffer is sized so that the output stage and the
command logic fit in it at the placement density of 0.60:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - output stage and command path cells, synthesis
     - 57,892 + 46,469 um2
   * - their 1,324 flops as scan twins (14.5 um2 each)
     - 19,200 um2
   * - clock tree and repairs (15%)
     - 142,100 um2 in all
   * - at a density of 0.60, over the buffer's 596.5 um width
     - 397 um of cells, 407 um with the buffer's 10 um halo

The band is 400 um, so 390 um of it hold cells, at 0.57 in the final
layout. It holds all of the command logic and all of the output stage but
43 of the 48 flops of the held sample, which sit north of the buffer beside
the DC canceller that feeds them and reach the write data pins through the
east channel.

With the band at 200 um, about 350 output stage registers sat north of the
buffer, and their nets to its pins ran down the die margin east of it, which
global routing could not carry (``runs/route-4-east-channel.rst``). The
channel east of the buffer gives those nets a way past it that is not the
die margin.

Power grid
~~~~~~~~~~

The grid has Metal1 rails and vertical TopMetal1 straps, 4 um wide at a
75.6 um pitch, whose pins the top joins from TopMetal2. Nothing is drawn in
TopMetal2. The rails join the TopMetal1 straps through a full via stack. The
plan also had horizontal Metal5 straps in the core, but those run parallel
to the rails and never cross them, so Metal5 straps are kept to the SRAMs,
where they cross the macros' Metal4 supply columns every 20 um. The record
``runs/power-grid.rst`` gives the reason in full. The static drop is measured
by the sign-off run.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the south edge, where a trunk buffer (sg13g2_buf_16)
sits at the pin, and the tree is built with clusters of at most 8 sinks,
the kit's fanout limit, which binds clock nets too. Each clock gate is
placed among its registers before the tree is built. The SRAM clock pins
are moved four buffer levels up the tree, behind a buffer of their own below
each macro, so the macros are clocked 0.52 to 0.67 ns before the mean register
arrival. That serves both the 5.3 ns read path and the SRAM input hold of
about 1 ns at the slow corner.

.. list-table:: Back-end margins
   :header-rows: 1

   * - Margin
     - Value
     - Reason
   * - hold repair margin
     - 0.1 ns
     - SRAM input hold at the fast corner
   * - routed repair guard
     - hold under 50 ps is repaired again
     - the sign-off extracts the fast corner with 12% less capacitance than
       the flow's nominal rules, about 30 ps less hold
   * - slew and load margin after global route
     - 20%
     - long nets from the output stage to the output buffer's pins
   * - clock skew, slow corner
     - at most 0.30 ns (0.205 ns measured)
     - port registers must sit within 0.3 ns of the mean arrival
   * - clock insertion delay, slow corner
     - at most 1.6 ns (1.342 ns measured)
     - our own bound, so that the top can plan its tree around a known
       latency
   * - port register spread
     - at most 0.30 ns (0.106 ns measured)
     - the specification's port budgets count from the mean arrival

The block is flat, so flat timing across a hierarchy does not apply: the
sign-off times every register of the block in one netlist.

Test
----

Full scan with 8 chains: 7 balanced chains on ``core_clk`` and chain 7 on
``fabric_clk``, so no chain crosses clock domains. In the ``shift`` mode only
``scan_mode`` is held by case analysis, and ``scan_en`` is a timed input at
40 ns, so its buffer tree is built and timed. Flops are swapped for scan flops
after the floorplan and stitched by location after global placement. No chain
ends on a synchronizer's first stage. The SRAMs are not tested by scan.

Release 1.1
-----------

Release 1.1 adds the dropped-sample count DROPPED (0x108) of the interface
page. It is made as a functional ECO on the routed database of release 1.0,
so the RTL, constraints and layout scripts of 1.0 stay as they are and still
rebuild that database exactly (``make base-check`` compares its final DEF
with the released one). The RTL and testbench changes are the patches
``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to a copy of the
sources in ``build/eco/src``.

Function
~~~~~~~~

The count is the 16-bit register ``dropped_count`` in the output stage,
beside ``overflow``, on the free-running core clock and cleared by the core
reset. In each cycle it takes one of three values:

.. list-table::
   :header-rows: 1

   * - Condition at the edge
     - Next count
   * - ``dropped_read`` is 1
     - ``drop`` (0 or 1)
   * - otherwise, count below 0xFFFF
     - count + ``drop``
   * - otherwise
     - 0xFFFF

``drop`` is the output stage's existing signal for a sample that arrives at
a full buffer, high for one cycle per sample. The command decoder raises
``dropped_read`` in the cycle in which it starts a read of 0x108. A read only
starts while no response waits and no coefficient access is in flight, so
that is always the cycle whose edge loads ``resp_data`` with the old count.
The response register ``resp_data`` gets one more input in its read
multiplexer, and ``dropped_count`` is new. Saturation is reached only after
65,535 drops, about 1.3e8 core cycles, so it is proved on the output stage
rather than simulated.

Cone extraction
~~~~~~~~~~~~~~~

Synthesis restructures the whole netlist when the RTL changes, so the
changed registers cannot be found by comparing gates. They are named from
the RTL change in ``flow/eco1.mk`` (``resp_data`` and ``dropped_count``), and
the sign-off's equivalence check of the routed netlist against the
resynthesized one fails if any other register needed a change. The patched
copy is synthesized with the same script as 1.0, and the ECO stage then
works on 1.0's final database:

1. In the new netlist, the fan-in cone of each of the 32 registers is traced
   back from its D pin through combinational cells. A cone ends at a
   register or clock-gate output, a macro output or an input port. Tie cells
   are copied with the cone. Registers keep their names across synthesis
   runs, so each end is found in the database by name, and a missing one
   stops the stage. An input port is joined behind its port buffer.
2. The 627 cone gates are created in the database as ``eco1_*``, the
   changed registers' D pins move to the new cones, and the 16 new registers
   are created as scan flops (sg13g2_sdfrbpq_1) with the names that
   synthesis gave them.
3. Starting from the nets that lost a D pin, a gate whose output drives
   nothing any more is removed, with any antenna diode on that net, and the
   nets at its inputs are looked at in turn. Registers, macros and dont_touch
   cells are never removed. This removes the 414 gates and buffers of 1.0's
   old cones.
4. Each new cell starts at the mean position of the cells it connects to,
   found by 40 rounds of averaging from the fixed cells, and is then
   legalized with every start cell locked, so only new cells take free
   sites. Fill cells are removed first and put back after routing.
5. A cone end is a register output that also drives paths of 1.0. Where
   the new loads of a cone end lie more than 100 um from its driver, a
   buffer beside the driver takes them, so the old paths see one short
   branch. Without it, the long new wire on ``u_dc.k[1]`` took 0.6 ns from
   a DC-loop path. The nets of the change then get a design repair (slew,
   load and fanout) with every start cell and every other net held, because
   some cone ends join register outputs that 1.0 had buffered.
6. Each new flop takes its clock, reset and scan enable from the net of the
   nearest register whose pin has the same root in the new netlist, on a net
   with fewer than 8 loads (the kit's fanout limit), counted again after
   each connection.
7. The nets whose pins changed are unrouted and routed again incrementally,
   antennas are checked and repaired for up to four rounds, fill goes back
   and the supplies are connected.
8. A repair stage extracts the routed layout in both modes and repairs
   setup under 0.8 ns and hold under 0.05 ns, again only on new cells and
   nets. The setup guard keeps the new count logic near the margin of the
   paths of 1.0 (0.83 ns in the flow's reading), and the hold guard covers
   the flow's extraction, which on 1.0 read hold about 30 ps better than
   the sign-off.
9. The flow's last stages write the final database and GDS, and the GDS is
   written again without its date, so that a rebuild gives the same bytes.

Every ECO stage reads the mode constraints itself. The floorplan stage of 1.0
lost the two ``set_false_path -hold`` crossing exceptions when it wrote its
constraints after scan replacement, so 1.0's placement ran without them. The
clock-tree stage reread the mode constraints, so 1.0's later stages were
complete. 1.0's flow keeps that behaviour.

Scan
~~~~

Full scan is kept. The 16 new flops join the chain of the nearest register
on the same clock root (the ungated ``core_clk``), right after it and in
order of position. That register must not feed its follower's D pin, so no
synchronizer pair is split. Chain 5 grows from 781 to 797 flops and the
others keep their length. The scan description and the scan shift
simulation trace the chains from the routed netlist, so they follow the new
lengths.

Spare cells
~~~~~~~~~~~

The base layers are open in this change, so it also seeds spare cells for a
later metal-only change. One cluster is placed every 150 um in both
directions over the core, except within 20 um of an SRAM, which gives 58
clusters. Each cluster holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied to
   * - sg13g2_nand2_1
     - 1
     - first tie cell
   * - sg13g2_nor2_1
     - 1
     - first tie cell
   * - sg13g2_inv_1
     - 1
     - first tie cell
   * - sg13g2_buf_1
     - 1
     - first tie cell
   * - sg13g2_mux2_1
     - 1
     - second tie cell
   * - sg13g2_sdfrbpq_1
     - 1
     - second tie cell
   * - sg13g2_tielo
     - 2
     -

The 348 spare gates and flops are 0.9% of the cells, and with their tie
cells the spares are 464 cells. Each tie cell drives at most 8 pins, the
kit's fanout limit. Outputs are left open, and every spare cell is set
dont_touch. The spare flop's clock, reset and scan pins are tied too, so it
adds no load to the clock tree and is in no chain. Cluster k is named
``spare_k_*``, numbered from the south-west corner row by row, and the
integration notes give their positions.

Sign-off
~~~~~~~~

The ECO has its own sign-off configuration, the variant ``cwd_rx-eco1`` with
the same locked limits. Its ``[frozen]`` table starts from 1.0's final DEF and
keeps ports, pins, pin order, outline and placement, except for the cells
that the ECO removes. Its goals bound the cells added, removed and moved and
the nets rerouted, derived before the run in ``runs/eco-1.rst``.

Release 1.2
-----------

Release 1.2 adds the read-only register REVISION (0x109) of the interface
page, which reads 0x0102 (major release 1 in bits 15:8, minor release 2 in
bits 7:0). It is made as a metal-only ECO on the routed database of release
1.1. No cell is added, removed, moved or resized, fill included. The change
uses spare cells that 1.1 placed and the connections of cells that are
already there. 1.0 and 1.1 stay as they are and still rebuild to their
released final DEFs (``make base-check`` and ``make eco1-check``). The RTL
and testbench changes are ``eco/rtl2.patch`` and ``eco/tb2.patch``, which
make applies after the patches of 1.1.

Function
~~~~~~~~

In the RTL, REVISION is one more entry of the read multiplexer of
``resp_data``, with the constant 0x0102. A write to 0x109 matches no
register and is dropped, as for any unlisted address.

In the layout, the two ``resp_data`` registers whose REVISION bit is 1 (bits
1 and 8) each get a spare multiplexer in front of the D pin:

.. list-table::
   :header-rows: 1

   * - Multiplexer pin
     - Connected to
   * - S
     - ``eco2_revision_select_n_20``, low in the cycle in which a read of 0x109
       loads the response
   * - A1
     - the register's old next-state net
   * - A0
     - the bit's value, a 1 from the cluster's tie-low through an inverting
       spare gate
   * - X
     - the register's D pin

When a read of 0x109 starts, the old next state of every ``resp_data`` bit is
0, because 0x109 was an unlisted address in 1.1. So the multiplexers change
their registers only in that cycle, and only to the tie value, and the 14
bits that read 0 need no cell. The value of each bit comes from a tie cell:

.. list-table::
   :header-rows: 1

   * - Bits
     - Value
     - Cells and nets
   * - 1
     - 1
     - ``spare_19_tie_gates`` (``spare_19_low_gates``), ``spare_19_inv``
       (``eco2_revision_bit_1``), ``spare_19_mux``
       (``eco2_resp_data_next_1``)
   * - 8
     - 1
     - ``spare_20_tie_gates`` (``spare_20_low_gates``), ``spare_20_nand``
       with both inputs on that net (``eco2_revision_bit_8``),
       ``spare_20_mux`` (``eco2_resp_data_next_8``)
   * - 0, 2 to 7, 9 to 15
     - 0
     - no cell: the read multiplexer of 1.1 gives 0 for an unlisted address

A later metal-only change clears bit 1 or 8 by moving its multiplexer's A0
onto the cluster's tie-low net. Setting any other bit needs one more spare
multiplexer, wired like these, in front of that bit's register. That is a
metal-only change too, but not a change of ties alone. The first plan put a
multiplexer in front of all 16 registers so that every bit could be set by
its ties, but the spare multiplexers nearest to the registers lie up to 390
um away, and the detour of the old next state through them left bit 4 about
0.16 ns short of the clock at the slow corner (review finding R5-1). The
nearest free multiplexers for the other bits, and the timing they leave,
have to be worked out again for each later change.

The select comes from three spare gates on existing decode nets of 1.1 and a
spare buffer beside the multiplexers. The decode nets carry these functions
(``a`` is the address field of the decoded word):

.. list-table::
   :header-rows: 1

   * - Net
     - Function in 1.1
   * - ``eco1_net_44``
     - a[11:5] = 0001000
   * - ``eco1_net_100``
     - a[4] = 0
   * - ``eco1_net_220``
     - a[3:0] = 1001
   * - ``eco1_net_5``
     - low in the cycle in which a register read (not a coefficient read)
       loads the response

.. list-table::
   :header-rows: 1

   * - Gate
     - Cell
     - Inputs
     - Output net
   * - address bits 11:4
     - ``spare_21_nand``
     - ``eco1_net_44``, ``eco1_net_100``
     - ``eco2_revision_high_n``
   * - register read of 0x10x
     - ``spare_21_nor``
     - ``eco1_net_5``, ``eco2_revision_high_n``
     - ``eco2_revision_load``
   * - register read of 0x109
     - ``spare_9_nand``
     - ``eco2_revision_load``, ``eco1_net_220``
     - ``eco2_revision_select_n``
   * - select buffer
     - ``spare_20_buf``
     - ``eco2_revision_select_n``
     - ``eco2_revision_select_n_20``

The decode nets were found by evaluating every net in the fan-in of the
response registers over all 4,096 addresses and every state of the
decoder's other inputs (word valid, header and read bits, ``resp_valid``,
``coef_cmd_req``, the FIFO's running flag and its synchronized clear), and
the three gates were checked the same way against a register read of 0x109.
Each decode net keeps at most 8 loads, the kit's fanout limit. The address
compare ``eco1_net_30`` has the whole high part in one net, but it already
drives 8 pins, so the plan joins ``eco1_net_44`` and ``eco1_net_100`` in a
spare NAND beside the weak driver of ``eco1_net_44``. The connections are
listed once, in ``flow/eco2_plan.tcl``, which the ECO stage reads.

Routing and masks
~~~~~~~~~~~~~~~~~

The change is routed on Metal2 and Metal3 with Via1 and Via2, so Via3,
Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are held.
The router would rip up neighbours of the nets it routes, and a net routed
again whole would lose any wiring it had above Metal3. So the stage routes
in a scratch copy of the layout in which only the changed nets are signal
nets and every other shape within 40 um of their pins is a routing
blockage, with the rest of the die blocked on Metal1 to Metal3. It then
splices the new wiring into the patched layout and checks that every pin of
each changed net is joined (``flow/eco2_wiring.py``):

- A net that is new, or whose wiring stays on Metal1 to Metal3, is routed
  whole.
- A net with wiring above Metal3 that gains a pin keeps its wiring, and a
  branch is routed to the new pin from the middle of the net's own Metal3
  wire nearest to it (Metal2 where the net has no Metal3). A branch does not
  start on a pin, because the via that the net already has there would
  stand in the way of a second one.
- A net with wiring above Metal3 that loses a pin loses the Via1 on that pin
  and any wiring below Metal3 that then reaches no remaining pin. The rest
  stays as a short open end of the same net. This applies to
  ``eco1_net_202`` (bit 1's old next state, which moves from the D pin to the
  multiplexer) and ``spare_20_low_flop`` (whose multiplexer pins leave).

The output pin of ``spare_20_inv`` lies under a held Metal2 wire, so bit 8
takes the cluster's NAND, whose output is 1 with both inputs on the tie.

Nets and goals
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - new: 2 multiplexer outputs, 2 value bits, 3 decode outputs, 1 select
       buffer output
     - 8
   * - old next-state nets, moved from the D pin to A1 (``eco1_net_202``,
       ``eco1_net_539``)
     - 2
   * - decode nets with a new load
     - 4
   * - spare tie nets that lose pins (``spare_19_low_flop``,
       ``spare_20_low_flop``, ``spare_20_low_gates``, ``spare_21_low_gates``,
       ``spare_9_low_gates``)
     - 5
   * - all nets whose wiring changes
     - 19

The sign-off configuration ``signoff/cwd_rx_eco2.toml`` (variant
``cwd_rx-eco2``) has these goals and ``[frozen]`` table, with no exception:

.. list-table::
   :header-rows: 1

   * - Goal or item
     - Bound
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
   * - ``nets_rerouted``
     - at most 19, the nets above
   * - ``[frozen]`` keep
     - ports, pins, pin order, outline, clock tree and base layers
   * - ``[frozen]`` layers
     - Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2

The masks that change are Metal1 (the Via1 landings), Via1, Metal2, Via2 and
Metal3.

Timing
~~~~~~

The new cells sit on paths of the core clock into ``resp_data[1]`` and
``resp_data[8]``: the select from the command FIFO's output word through
1.1's decode, the three spare gates and the buffer, and the old next state
through its multiplexer. Every other response bit sees only the extra load
on the decode nets. The ECO's timing check (``make eco2-timing``) reads the
hand-off SPEF, which OpenROAD extracts from the final DEF as the sign-off
does and scales to the sign-off's corners. It reports the slack at every
endpoint in the fan-out of the 19 changed nets, in both modes at the slow
and fast corners, on 1.1 and on 1.2. Only spare cells and rewiring could
repair timing here, so a miss would be reported with its paths.

Release 2.0
-----------

Release 2.0 is a new layout of the whole block, pin-compatible with 1.2: the
die, core, pins and pin order are 1.2's, so the top can take 2.0 in its
place. It halves the workload power by clock gating each register group at
its own load rate, and REVISION reads 0x0200 from tie cells that a later
metal-only change can rewire. The function is 1.2's. The sources are
``release2/rtl``, a full copy of the 1.2 RTL with the changes below, and the
testbench is 1.2's with one patch (``release2/tb.patch``) that changes only
the expected REVISION value. 1.0, 1.1 and 1.2 keep their sources and still
rebuild to their released final DEFs.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off measures 42.56 mW on the workload in 1.2 (run signoff-6, typical
corner, activity from the routed netlist). The registers take 23.18 mW of it,
the clock tree 9.48 mW, the combinational logic 8.94 mW and the SRAMs
0.95 mW. ``runs/power-1.rst`` breaks this down by unit. The figure that
decides the plan is the clock pin: a register clocked every cycle whose value
does not change still costs about 5.3 uW, and 1,831 registers do exactly
that.

.. list-table:: Registers of 1.2 by clock rate on the workload (signoff-6)
   :header-rows: 1

   * - Clock rate
     - Registers
     - Value changes
     - Power
   * - every cycle, value changes
     - 56
     - often
     - 0.51 mW
   * - every enabled cycle (0.84), value changes
     - 1,316
     - 25 to 47% of cycles
     - 11.68 mW
   * - every cycle or enabled cycle, value static
     - 1,831
     - under 1% of cycles
     - 9.66 mW
   * - already gated (0.3 and below)
     - 2,438
     - with their loads
     - 1.35 mW

The first two rows are the lane port and product registers, the adder trees,
the CIC integrators, the NCO phase and its broadcast copies, and the enable
and reset registers. They load every enabled cycle, so no gate can save their
clock. The third row is the plan's target.

Load rates
~~~~~~~~~~

The groups below run at the full clock in 1.2 but load far less often. The
rates are counted on the workload (run signoff-6) as changes of the register
value per core cycle.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Loads on
     - Load rate
   * - lane steering (shadow and active), 32 lanes
     - 512
     - a steering write to the lane, and a frame boundary that applies one
     - under 0.01%
   * - command configuration (increment, set, bounds)
     - 71
     - a configuration write
     - under 0.01%
   * - command steering table and steering bus value
     - 269
     - a steering write
     - under 0.01%
   * - command decoder, coefficient request and response
     - 77
     - a command word, a coefficient access or a response
     - 0.1 to 1.3%
   * - NCO staged, active and tag configuration, steering bus
     - 163
     - a write, a frame boundary or a segment end
     - under 0.3%
   * - output stage queue, hold, read and counters
     - 438
     - a sample, a response or a word taken at the port
     - under 0.1%
   * - half-band sequencer and its write pointers
     - 125
     - a busy cycle of the engine
     - 2.5%
   * - coefficient port, command side
     - 31
     - a command access of the coefficient bank
     - 0.3%

Together these are 1,686 registers, which cost 8.96 mW in their clock pins
alone. The other 145 static registers of the table above are the output port
registers, synchronizers, one-cycle pulses and the FIFO's core side, which
stay as they are. The output port registers (``out_data``, ``out_tag`` and
``out_valid``, 50 registers) also load rarely but stay on the free clock. They
are port registers, whose arrival must stay within 300 ps of the mean, and a
gate would put them about 0.2 ns later than the rest.

Gating plan
~~~~~~~~~~~

Every new gate is a ``cwd_clock_gate`` (sg13g2_slgcp_1), like the freeze
gates of 1.2. Its enable is the OR of the load conditions of the registers it
clocks, exactly as the RTL writes them, and the registers keep those
conditions. The freeze is not ANDed in separately: where a load condition
holds ``dp_en``, the gate closes in a freeze through it, and where a register
loads with the enable low (the configuration that loads at once before the
first accepted bit, or an SRAM read held through a freeze), the gate opens
for it. A closed gate therefore only holds registers that would have held
anyway, and an assertion beside each gate checks that no register of its
group would load while its gate is closed. A register that clears itself (a
one-cycle pulse) has its own value in the enable. No enable starts at an
input port: the output stage opens on its registered ``out_valid`` and
pending flags, so ``out_ready`` still reaches only D pins. The test enable of
every gate is ``scan_en``, so every gate passes the clock in scan shift. The
chains are stitched again by location in the new layout, as in 1.0, and shift
timing is checked again. Like the existing gates, each enable is ORed with the
inverted reset, so a gate is open while the core is in reset.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enable
     - Freeze
   * - one per lane, ``g_lane[n].u_lane``
     - the lane's shadow and active steering (16)
     - a steering write to this lane, or the apply pulse
     - no
   * - command configuration
     - increment, set, bounds and their written copies (71)
     - a write commit to a configuration register
     - no
   * - command steering table
     - the 32 table entries and the steering bus value (269)
     - a write commit to a steering register
     - no
   * - command decoder and response
     - header state, packet address, high byte, coefficient request and
       response registers (77)
     - a word taken from the FIFO, a clear, a pending coefficient access, a
       read start or a pending response
     - no
   * - NCO staged configuration and steering bus
     - staged configuration and the steering bus copies
     - a delayed write, or a valid steering word on the bus or one cycle
       after it
     - no
   * - NCO active and tag configuration
     - increment, set, bounds and flags of the running frame and its tag
     - a frame boundary, a segment end, or any edge before the first accepted
       bit after reset
     - through its conditions
   * - output stage, three gates
     - the prefetch queue and its counters, the hold register, the read
       register and the response register (438)
     - a sample from the DC canceller (written or dropped), a read or queue
       move, ``out_valid`` high, a response offered or taken, a DROPPED
       read or an OVERFLOW clear
     - no
   * - half-band sequencer
     - issue, fetch, access, pre-add, product, sum and result control and
       the write pointers (125)
     - the engine busy, a stage input pending, or any control stage valid
     - through its conditions
   * - coefficient port, command side
     - command address, data and handshake registers (31)
     - a coefficient request or a command access in flight
     - no

That is about 46 new gates. The exact enables and the registers behind each
gate are listed in the table of the RTL change below. Each is placed at the middle of its registers
before the tree is built, as the existing gates are, so its branch of the
tree starts among them. The lanes' gates sit in the lane rows along the south
edge, the command, output and coefficient-port gates in the band below the
output buffer, and the half-band and NCO gates next to their units. The tree
is built from the trunk to the free registers and to the gates' clock pins,
and from each gate to its registers.

Expected figures
~~~~~~~~~~~~~~~~

The gates take up to 8.96 mW of clock pin power off the registers above, less
what each gate's open cycles cost (the half-band gate is open on every busy
cycle of the engine, about a tenth of the time). The tree below them stops
too, about a fifth of the 9.48 mW of the tree, and each new gate costs about
4 uW. That gives about 32 mW, not 21.

The floor with every group gated at its own rate is the power of what must
run every enabled cycle, and of what is gated already: 12.2 mW of registers
(the 1,372 in the first two rows of the table above), 1.35 mW of registers
gated already, about 0.8 mW of the static registers that stay, about 8.5 mW
of combinational logic, which is nearly all in the lanes, the adder trees and
the CIC integrators, about 3.5 mW of clock tree for those registers and the
gates, and 0.95 mW of SRAMs. That is about 27 mW, above the goal of 21.0 mW
(half of 1.2's 42.56 mW is 21.28 mW). The goal stays as the release's goal,
and further steps go after that floor:

#. Clock gating of the groups above (the change of this release).
#. A lighter clock tree: with a quarter of the registers left on free
   branches, the tree can use smaller buffers and wider clusters. Judged at
   the clock tree stage with our own power estimate.
#. Fewer registers that load every cycle: the lanes register the 18-bit
   product, where the table address and the bit would take 9 flops, at most
   2.6 mW. Judged the same way, and only taken if timing holds.

Even with steps 2 and 3 at their most, the floor stays above 21 mW, so the
release is expected to miss the goal. The combinational power of the lanes
and the adder trees, 8.5 mW, is the part that no gating reaches. Each step is
judged before routing, and the best is routed. The miss then stands in
``signoff/pending`` with its best figure and cause.

Timing of the gates
~~~~~~~~~~~~~~~~~~~

The tree builder balances each gated branch, the gate's own delay included,
against the free registers, so the gated registers arrive with the rest and
the gate's clock pin sits earlier by the gate and the levels below it. Below
a gate of more than 64 registers that is two buffer levels at the fanout
limit of 8, about 0.55 to 0.65 ns at the slow corner. The enables are
budgeted with a lead of 0.65 ns, which leaves about 5.5 ns after clock to
output, the latch setup and the uncertainty. Every enable is built from
registered signals through a few gates, and the write commits of the command
decoder are registered. The flow times the gates' enable pins as clock gating
checks in both modes. Insertion delay, skew and the port register spread are
reported over every register, gated ones included, against the margins of the
clock tree section, and hold on paths between free and gated registers is
repaired at the fast corner as for the existing gates.

Gates as built
~~~~~~~~~~~~~~

The RTL change adds 41 gates to the 67 of 1.2 and gives the half-band
control gate of 1.2 a new enable, so the block has 108 gates. Each enable is one named
signal, ``*_loads``, which the gate and its assertion both read. A gate is
also open while the core is in reset and, through its test enable, while
``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
     - Count
   * - ``g_lane[n].u_lane.u_steer_gate`` (32)
     - a steering write to lane n, or the apply pulse ``steer_load``
     - ``steer_shadow``, ``steer_active``
     - 16 each
   * - ``u_nco.u_staged_gate``
     - ``write_delayed``, ``steer_valid``, or any ``group_steer_valid``
     - staged configuration, steering bus copies
     - 101
   * - ``u_nco.u_config_gate``
     - ``dp_en`` with ``arm``, a frame end or a segment end, or
       ``idle_load`` before the first accepted bit
     - ``inc_active``, ``current_*``, ``tag_*``
     - 62
   * - ``u_command.u_config_gate``
     - a write commit to CTRL, INC_LO, INC_HI or DC_CFG
     - ``cfg_*``, ``inc_low``, ``k_*_written``
     - 71
   * - ``u_command.u_steer_gate``
     - a write commit to a steering register
     - ``steer_table``, ``steer_lane``, ``steer_value``
     - 269
   * - ``u_command.u_decoder_gate``
     - a clear, a word taken from the FIFO, ``coef_cmd_req`` or
       ``resp_valid``
     - decoder state, packet address, high byte, coefficient request,
       response
     - 77
   * - ``u_output.u_write_gate``
     - a sample from the DC canceller in an enabled cycle (written or
       dropped), a held sample, an OVERFLOW clear or a DROPPED read
     - hold register, ``stored_count``, ``overflow``, ``dropped_count``
     - 77
   * - ``u_output.u_read_gate``
     - a buffer read wanted, or a valid word in the fetch or read stage
     - ``issued_count``, fetch and read stages, prefetch queue,
       ``queue_tail``, ``queued_count``
     - 318
   * - ``u_output.u_response_gate``
     - a response offered or waiting, or a word at the queue head
     - response register, ``popped_count``, ``queue_head``,
       ``marker_sent``
     - 43
   * - ``u_halfband.u_control_gate`` (new enable)
     - ``dp_en`` with a stage input, a job pending, the sequencer busy or
       any valid in the control pipeline
     - sequencer control and write pointers
     - 125
   * - ``u_halfband.u_coef_port.u_handshake_gate``
     - a command request or access in flight, the done, read-done and
       acknowledge pulses, an engine access or ``engine_read_done``
     - command address, data and handshake registers
     - 31

The NCO's running configuration and tag moved off the freeze gates of the
phase and pipeline, so those now clock only the phase (32 registers) and the
pipeline (48). Registers that load every cycle in an unconditional branch
(the fetch and read stages of the output stage and the half-band control
pipeline) are gated on "a valid bit in this stage or the one before", so
while their gate is closed an invalid stage keeps its old contents where
1.2 would have loaded idle values that nothing reads.

On the workload the new gates are open for 0.01% (command configuration)
to 5% (decoder) of the cycles, the half-band control gate for 19% against
84% before, and the coefficient port's for 10%. The 25 patches
``tests/cases/gate_*.patch`` each close one gate for good or leave out one
load condition, and ``make r2-gate-bad`` shows a run that fails on each.

Lane registers
~~~~~~~~~~~~~~

In 2.0 each lane registers the 8-bit table address (phase plus steering,
``mixer_address``) and its bit (``mixer_bit``) at edge 2 of the pipeline
table, in place of the 18-bit product of 1.2. The table lookup and the
negation follow that register, in the same cycle as adder levels 1 and 2,
so the depth from the port to the CIC input stays 5 edges and the RTL
assertion still checks it. The lanes' reset state (address 0, bit 0) reads
as a product of -255 in I, so the adder trees' gate stays closed on the
first enabled edge after a core reset (a ``started`` register in each tree)
and the tree registers keep their zeros until the lanes hold a sampled bit.
This takes 288 registers that load every enabled cycle out of the lanes,
and adds 2.

REVISION
~~~~~~~~

REVISION (0x109) reads 0x0200, major release 2 and minor release 0. Each of
its 16 bits comes from its own tie cell (``cwd_tie``, around the kit's
sg13g2_tiehi or sg13g2_tielo), which synthesis keeps, and the read
multiplexer takes the bit from the tie's net. Each tie is placed beside the
response register of its bit, ``u_command.resp_data[n]``, with a spare tie of
the other value beside it, so a later metal-only change can set any bit by
moving one connection.

Spare cells
~~~~~~~~~~~

The new layout seeds the same spare clusters as 1.1: one every 150 um in both
directions, none within 20 um of an SRAM, with the cell mix of the table in
the 1.1 section. They are created after global placement and set dont_touch.

Sign-off
~~~~~~~~

The release has its own sign-off configuration, ``cwd_rx-2``, with the same
locked limits. Its ``[frozen]`` table starts from 1.2's final DEF and keeps
ports, pins, pin order and outline. Its goal is ``power_mw`` at most 21.0,
half of 1.2's figure, rounded down. The routed layout draws 26.15 mW after
the three steps above (run signoff-8, ``runs/power-1.rst``), so the goal
stands in ``signoff/pending`` and the release is not signed off.

Release 3.0
-----------

Release 3.0 is a 160 MHz speed grade of the block, for an AFE whose
modulator runs at 160 MHz. The core clock closes at 6.25 ns at the slow
corner with OCV and a setup uncertainty of 0.1875 ns (3%), while the outside
delays of the AFE, the sequencer and the uplink stay in ns
(``constraints/cwd_rx_160_func.sdc``; the shift mode is unchanged). It is a
new layout with 2.0's die, core, pins and pin order, so the top can take 3.0
in 2.0's place. The function is 2.0's, with two exceptions: the output buffer
holds 512 samples, and REVISION reads 0x0300. Every clock gate of 2.0 stays
at its own load rate, and full scan, the freeze, the depth of 5 edges to the
CIC input and the 2,048 cycles per sample are unchanged. The sources are
``release3/rtl``, a full copy of 2.0's RTL with the changes below. The
testbench is 2.0's with one more patch, ``release3/tb.patch``, and every run
goes at ``+period_ns=6.25``. The fifth SRAM departs from the four macros of
the original plan: no single macro of the kit holds 512 samples and reads
within the period (below).

Timing at 6.25 ns
~~~~~~~~~~~~~~~~~

Timed at 6.25 ns, 2.0's routed layout fails only in the half-band multiply,
by 0.116 ns, and keeps 0.07 to 0.35 ns in the other near classes
(``runs/speed-1.rst``). The plan takes each class at its cause:

.. list-table::
   :header-rows: 1

   * - Class
     - 2.0 at 6.25 ns
     - Change in 3.0
   * - half-band multiply
     - -0.116 ns
     - planned as one more MAC stage; closed by synthesis and repair at
       6.25 ns instead (below)
   * - SRAM reads (coefficient, state, output)
     - +0.066 to +0.342 ns
     - layout: capture registers at the macro pins, no repair buffer on the
       read data, macros clocked ahead of the mean (below)
   * - adder trees, DC canceller, CIC, NCO
     - +0.094 to +0.268 ns
     - synthesis and repair at 6.25 ns, no RTL change
   * - ``out_ready`` to the output stage
     - +0.194 ns
     - placement of the output stage's counters beside the port
   * - output buffer address and enables
     - +0.635 ns
     - none; the bank select adds one gate level
   * - ``afe_enable`` to its port register
     - +1.278 ns
     - none
   * - registered enable to data registers and to gate enables
     - +1.047 ns, +1.867 ns
     - none
   * - phase broadcast to the lanes
     - +1.144 ns
     - none
   * - core reset to the gates' enables
     - +0.040 ns (20 reset buffers)
     - repair at 6.25 ns, which times the gates' enable pins
   * - other ports
     - +1.8 ns and more
     - none

The adder trees keep their table-fed first levels (2.0's lane registers), so
their glitch power stays uncounted and listed. They are judged after
placement at 6.25 ns, and if they miss there, a register after level 1
costs 352 flops and about 1 mW, which the power goal cannot carry. The
depth to the CIC input would then be 6 edges, still within 8.

Half-band engine
~~~~~~~~~~~~~~~~

The plan split the multiply into four slice products on the coefficient's
nibbles, a stage more in each MAC with 116 registers, and the review
checked that stage against the delay lines, the freeze and a set change
(R7 in :doc:`design_review`). The stage was built and met timing, but it
cost about 0.6 mW of registers and clock tree behind the MAC gates, and the
layout drew 30.26 mW against the goal of 30.0 mW (``runs/speed-2.rst``).
Meanwhile 2.0's multiply, synthesized and repaired for 6.25 ns instead of
7.0 ns, had routed with 0.39 ns to spare. The stage was therefore taken out
again, and the MACs and the engine's schedule are 2.0's. The worst path of
the layout is now the pre-add, from the operand select to ``preadd``.

Output buffer
~~~~~~~~~~~~~

The buffer must hold 3.6 ms while the uplink serves imaging. At 160 MHz and
2,048 cycles a sample that is 282 samples, and 256 hold only 3.28 ms. The
kit's 512-word macros read in 6.14 to 6.73 ns at the slow corner before OCV,
which leaves nothing of the period, so the buffer becomes two
RM_IHPSG13_1P_256x48_c2_bm_bist banks behind the existing wrapper
(``u_output.u_buffer_0`` and ``u_output.u_buffer_1``), 512 samples in all
(6.55 ms at 160 MHz). The kit's 512-word macros are 16, 32 or 64 bits wide
and read in 6.31 to 6.73 ns.

Sample n goes to bank n[8] at address n[7:0]. The output stage counts
samples with four counters, 10 bits wide and modulo 1,024: ``stored_count``
steps when the held sample is written into its bank, ``issued_count`` when
a read is issued, ``queued_count`` when read data enters the prefetch queue
and ``popped_count`` when a sample moves from the queue into the output
register. A read is issued only while ``issued_count`` differs from
``stored_count``, so it never reaches the slot of a sample that is still
held. The marker flags become 512 and LEVEL 10 bits (0 to 512, ``[9:0]``).
LEVEL counts a sample from the edge that takes it into the holding register
to the edge that transfers it at the port, so it is ``stored_count`` minus
``popped_count``, plus the held sample and the sample in the output
register. It takes its value at the edge at which the decoder starts the
read, like DROPPED, so an arrival or a transfer at that edge is not in it. The port keeps
2.0's order: one access a cycle over both banks, reads first, and the held
sample written in a cycle without a read. A read and a write therefore never
share a cycle, even when they go to different banks, and the boundary
between samples 255 and 256 (or 511 and 512) is an ordinary step of the
counters. Only the bank addressed is enabled.

Each bank's read data is registered at its pins (``read_data_0``,
``read_data_1``), each register behind its own gate that opens in the cycle
after a read of its bank. The bank of the read travels with it, and the
select comes after those registers, on the way into the prefetch queue. A
read still reaches the output register three cycles after it is issued.

Capacity, drops and the sticky flag follow the interface with 512 in place of
256: the sample on ``out_data`` is one of the 512, a sample that arrives
while 512 are held is dropped and sets OVERFLOW and counts in DROPPED, and a
dropped marker passes to the next sample stored. With 511 held an arrival is
stored, with 512 it is dropped, and a 513th is never held. Read responses keep
their priority over samples at the output.

Floorplan
~~~~~~~~~

Bank 0 stays where 2.0's buffer is, one channel off the east edge, 400 um
above the core's south edge, in R0 with its pins on its south edge. Bank 1
goes directly below it at the same x, mirrored (MX) so that its pins face
north, between the DC canceller's write side (north of bank 0) and the
``out_*`` pins on the south edge. The two pin rows face each other across
an 80 um channel, which holds the bank-side logic of the output stage: the
held sample, the addresses and enables, and both read registers. Wires to
either bank then never go around a macro, which blocks Metal1 to Metal4.
The prefetch queue, the output register and the port-side counters sit in
the band below bank 1, 201 um high, with the command logic, and reach the
channel through its east and west ends.

The fifth macro takes 70,850 um2, 4.3% of the core. 2.0's RTL placed in
3.0's flow fills 55.1% of the core with four macros, and 3.0 adds the fifth
and about 600 scan flops (the MAC stage, the read registers and the marker
flags, about 1%), so 3.0 is expected at about 61% placed and 62 to 63%
after the tree and repair. The outline stays 2.0's, so the starting
utilization of 53% no longer sizes the core, and the floorplan check takes
61% as its target. The power grid adds a TopMetal1 piece to each supply pin
in the channel east of bank 1, as it has east of bank 0. Every supply shape
and every signal pin of 2.0 stays as it was.

Clock tree
~~~~~~~~~~

The tree is built as in 2.0. Two parts matter more at 6.25 ns:

- The SRAMs' read data arrives 5.15 to 5.57 ns after the clock pin at the
  slow corner, 5.85 ns with the late derate. With the macro clocked at least
  0.35 ns ahead of its read register, 0.1875 ns of uncertainty, about
  0.1 ns of setup and 0.05 ns of clock derate, a read keeps about 0.3 ns,
  and only if the read register sits at the pins with no repair buffer on
  the read data (2.0 has a 0.55 ns buffer there). The macros are clocked
  0.40 to 0.45 ns ahead in 2.0. The address, data and enable side of every
  bank keeps 0.6 ns or more, which pays for that lead.
- In 2.0 two tree buffers (0.45 ns) sit between the ``core_clk`` pin and the
  trunk buffer right inside it. The tree is built from the trunk, so they go.
- Port registers stay within 0.3 ns of the mean arrival, and the output port
  registers stay on the free clock. The registers that capture ``out_ready``
  keep 0.194 ns in 2.0 with a spread of 0.090 ns, so they must not arrive
  earlier than 0.09 ns before the mean, and the ``out_ready`` class must keep
  0.1 ns after placement.

The insertion delay bound comes from the port budgets. The block's port
budgets count from its mean clock arrival, so the top balances its branches
to the AFE and the uplink to the block's insertion delay I. The block's
sign-off sees the OCV of its own tree. The top sees 5% of the matching
branch to the outside part, I + s, and 5% of its own wire into the block's
clock pin, s, where s runs from the split to the pin. We let that take at
most half of the setup uncertainty that the specification gives the ports:
0.05 (I + 2s) <= 0.094 ns. With the split within s = 0.1 ns of the pin,
which the top must hold, I <= 1.675 ns, and the bound is 1.65 ns at the slow
corner. At the fast corner the same 5% of about 0.8 ns of tree comes to
0.05 ns, so the port registers' hold slack at the fast corner must keep
0.1 ns or more. 2.0's tree has 1.596 ns, which the trunk change above takes
down by about 0.4 ns.

Scan
~~~~

The new registers are scan flops and join the 7 core chains, which are
stitched again by location. Every new gate is a ``cwd_clock_gate`` with its
test enable on ``scan_en``, so its registers shift. The fifth macro sits
behind the same wrapper, which holds its enables low in scan mode and ties
its BIST pins inactive. Shift timing is checked again at 40 ns, and the
scan shift simulation flushes all 8 chains on the routed netlist.

Expected power
~~~~~~~~~~~~~~

2.0 draws 26.15 mW at 142.86 MHz (run signoff-8), 0.183 nJ a cycle, which
is 29.29 mW at 160 MHz. The plan counted the added MAC stage (232 registers
behind gates open about a tenth of the time), the bank registers and the
256 extra marker flags (clocked once a sample) at about 0.2 mW, and the
second bank adds its leakage and nothing per access, since only the bank
addressed is enabled. Repair at the faster clock adds larger cells and buffers, about
2.5%. That gives 29.29 + 0.2 = 29.49 mW, and 30.2 mW with the repair, 0.2 mW
over the goal of 30.0 mW, and the glitch power of the adder trees is not in
it. Power is therefore judged after placement with our own power report at
the workload's activity at 160 MHz. If it is over, the candidates, each at
a cause that the breakdown shows, are the repair's upsizing on paths with
slack, the clock tree's leaf buffers, and the hold buffers. If the adder
trees miss timing after placement, a register after level 1 (about 1 mW)
would put the goal out of reach, so that miss would be listed.

The MAC stage turned out to cost about 0.6 mW, three times the plan's share,
because the tree below the MAC gates grew with it. Without it the routed
layout draws 28.89 mW (``runs/speed-2.rst``). The adder trees met timing
with their table-fed levels.

As built
~~~~~~~~

The 3.0 RTL keeps every gate of 2.0 and adds two, so the block has 110.
The new ones clock the two banks' read registers, each with a read of its
own bank in the fetch stage as its enable. The output stage grows by 310
registers (256 marker flags, a second read register of 48, two bank bits
and a bit more in each of the four counters), so synthesis gives 5,646
registers, against 5,336 in 2.0.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
     - Count
   * - ``u_output.u_read_data_gate_0``
     - a read of bank 0 in the fetch stage (``fetch_valid`` and not
       ``fetch_bank``)
     - ``read_data_0``
     - 48
   * - ``u_output.u_read_data_gate_1``
     - a read of bank 1 in the fetch stage
     - ``read_data_1``
     - 48
   * - ``u_output.u_read_gate``
     - as in 2.0
     - ``issued_count``, fetch and read stages with their bank bits,
       prefetch queue and its counters
     - 274
   * - ``u_output.u_flag_gate``
     - a write of the held sample into either bank
     - ``marker_flags``
     - 512

Each gated group's next state is now written once (``*_next``), and the
gated registers take it. Beside each gate a check on the free clock fails
if the group's next value differs from its present value while the gate is
closed. It replaces 2.0's assertion, which negated the enable's own terms
and so could only fail if the enable's line itself was edited. Fields of a
pipeline stage are compared only where the stage is valid, the half-band
control check runs only while the enable is high, and the banks' read
registers are compared with their bank where the queue takes the word. The
MAC data registers and the freeze gates of 1.2 have no such check, because
their registers load on every edge of their gated clock. The lanes' table
lookup is written as continuous assignments and a table, which gives the
same netlist and about halves the bench's time in Verilator
(``runs/bench-time-1.rst``).

REVISION reads 0x0300 from the same 16 tie cells as in 2.0. The layout
seeds 54 spare clusters, since the mirrored bank covers four of the 58
points of 2.0's grid.

Test
~~~~

``release3/tb.patch`` changes only the expected REVISION (0x0300), the
capacity in the overflow, marker-drop and level checks (256 to 512), and the
case files that those runs read, which the model generates at depth 512
into ``tests/cases/release3``. The model takes the depth as a parameter and
at 256 regenerates every file of ``tests/cases`` byte for byte. The overflow
run then holds 512 samples and drops the next two, so LEVEL reads 512 and
both bank steps (255 to 256, 511 to 512) are crossed. The counters' wrap at
1,024 and the read and write order around the bank steps are checked by a
unit testbench of the output stage of our own, which runs several thousand
samples against a queue model.

Sign-off
~~~~~~~~

The release has its own sign-off configuration, ``cwd_rx_160``, with the
grade's locked limits. Its ``[frozen]`` table starts from 2.0's final DEF
and keeps ports, pins, pin order and outline, and its goal is ``power_mw``
at most 30.0 at 160 MHz: 2.0's energy per cycle at 160 MHz, 29.29 mW, with
2.5% for the repair of the faster clock. The routed layout draws 28.89 mW.
The block testbench of our own in ``tests/top`` is named as an extra bench,
which the sign-off counts for coverage and mutants except at a release
(:doc:`verification`, Mutants of 3.0).

Release 3.0.1
-------------

Release 3.0.1 is the layout of 3.0 with the testbench that its release
run needs. The RTL, the layout settings, the constraints and the flow
scripts of 3.0 stay byte for byte, REVISION still reads 0x0300, and
``make signoff`` checks the rebuilt final DEF against the SHA-256 in
``release3/layout.sha256``, so the views of ``views/3.0`` stand.

At a release the sign-off counts only the design's own testbench, and on
3.0 that testbench left two real faults without a run: a coefficient write
that a core reset leaves pending, and a marker lost when it meets a
pending read response at one load of the output register. A twelfth run,
``waiting`` (``release3/tb2.patch``), makes both cases from the
interface's rules, and one more: the drain of the buffer with the uplink
ready, where every sample must leave. The read stage's gate without its
read-valid term fails there, because the last sample of a burst stays in
the read stage. The interface lets samples wait only while the uplink is
busy, and a read reaches the output register three cycles after it is
issued, so the run allows a frame (:doc:`verification`, Release 3.0.1).

Two checks of our own are added on 3.0's routed layout. ``make
r3-ready-arrival`` compares the clock arrival of the registers that capture
``out_ready`` with the mean arrival, for the 0.09 ns lead of the clock
tree plan above. ``make formal-hb-result`` proves that without the
half-band control gate's result-valid term a stage-5 result is still never
held, because the gate is always open for another reason when one is
valid (``tests/formal/README.rst``).

Release 3.1
-----------

Release 3.1 is area recovery: the 160 MHz grade of release 3.0, laid out
again in a smaller outline. The RTL (``release3/rtl``), the constraints,
the bench with its patches up to ``release3/tb2.patch``, the ports, the
south edge of every pin and the pin order are 3.0's, so REVISION still reads
0x0300 and every target of 3.0 holds: 6.25 ns at the slow corner with OCV
and 3% uncertainty, hold at the fast corner, scan shift at 40 ns, the SRAM
reads and port budgets, the port register spread within 300 ps, the
insertion delay within 1.65 ns, the ``out_ready`` arrival (R7-4), static
drop within 3% per rail, signals on Metal1 to Metal5 with the grid on
Metal5 and TopMetal1 and nothing on TopMetal2, DRC and LVS without waiver,
the clock slew check, the frozen-power and scan simulations, and workload
power at most 30.0 mW. The die is a 2:1 rectangle of at most
1,543,446 um2, 90% of 3.0's 1,714,940 um2. The layout settings are
``release31/config.mk`` on top of 3.0's, and the sign-off configuration is
``cwd_rx_160_compact``.

Plan
~~~~

The plan below was written before the first placement, from 3.0's routed
layout (run signoff-11, final DEF SHA-256 106c22a0) and from a floorplan of
3.1 (``make r31-floorplan``), which places the macros, pins and grid but no
standard cell.

**Cells by class.** ``scripts/cell_classes.tcl`` sorts the standard cells
of a DEF into the classes below by the names that the flow gives them and
by cell type, and counts each resized cell of the synthesis netlist at its
synthesized size with the difference in the repair class (``make
r3-cell-classes``, ``make r31-cell-classes``). For 3.0 it gives, in um2:

.. list-table::
   :header-rows: 1

   * - Class
     - Floorplan
     - Placement
     - Clock tree
     - Final
   * - scan flops and clock gates
     - 362,049
     - 361,991
     - 362,103
     - 362,074 (49.2%)
   * - logic
     - 305,632
     - 303,054
     - 301,735
     - 302,078 (41.0%)
   * - setup repair buffers and resizing
     - 0
     - 35,401
     - 36,838
     - 37,573 (5.1%)
   * - hold buffers
     - 0
     - 87
     - 3,032
     - 5,958 (0.8%)
   * - clock tree
     - 0
     - 0
     - 21,971
     - 21,971 (3.0%)
   * - spare clusters
     - 0
     - 6,779
     - 6,779
     - 6,779 (0.9%)
   * - standard cells
     - 667,681
     - 707,311
     - 732,457
     - 736,432

The repair class is mostly ``repair_design``'s buffers at placement
(20,702 um2 of slew buffers and 5,913 of fan-out buffers in 2,698 and 808
cells): the kit's fan-out limit of 8 alone gave 492 of the 836 nets that it
repaired, so those buffers follow the netlist, not the wire lengths.
Setup repair adds 6,474 um2 of buffers at placement and about 2,000 more on
the routed layout, and it sized 797 cells up and 2,675 down. The hold
class is 615 buffers of the hold repair (5,336 um2), most of them at the
SRAM inputs (hold margin 0.1 ns), and 42 port input buffers that the hold
repair changed into delay cells. The tree is 1,566 buffers, mostly sg13g2_buf_8 at
the leaves. Of the 736,432 um2 the timing cannot give back the flops, the
gates and the synthesized logic (664,152 um2, 90%). What may come back is at
most the 72,000 um2 of the other classes, and realistically a part of the
setup repair's upsizing and buffers on paths with margin, of the hold
buffers where a placement change removes the cause, and of the leaf
buffers' size.

**1. Outline and core.** The die is 1,756.16 x 878.08 um, 1,542,049 um2,
89.9% of 3.0's die and exactly 2:1. The core keeps 3.0's margins (10.08 um
west, 10.40 east, 11.34 south, and 12.46 north against 12.44, the rest of
the 2:1 height): 226 rows of 3,616 sites (0.48 x 3.78 um) from ( 10.08 11.34 ),
a core of 1,735.68 x 854.28 um, 1,482,757 um2, 89.7% of 3.0's core. One row less (3.78 um)
would cost 5.6 um of height for nothing, and one row more breaks the area
bar. Utilization, cells and macros over the core, derived from 3.0's areas
by class (the macros are 311,527 um2, 21.0% of the new core):

.. list-table::
   :header-rows: 1

   * - Stage
     - 3.0 (1,652,560 um2)
     - 3.1 expected (1,482,757 um2)
   * - floorplan (scan flops counted, synthesis buffers out)
     - 59.3%
     - 66.0% (measured by the floorplan of 3.1)
   * - placement (repair buffers and spares)
     - 61.7%
     - 68.7%
   * - after the clock tree
     - 63.2%
     - 70.4%
   * - final (routed repair)
     - 63.4%
     - 70.7%, 70.0% if 10,000 um2 come back

The standard cells alone fill 63.1% of the rows outside the macros and
their halos (1,121,083 um2) at placement and 65.7% at the end, against 57%
in 3.0, so the placement density goes from 0.60 to 0.70. The floorplan
check takes 68% as its target within 5 points (it judges the placed
design), and the final layout check allows up to 73%.

The requirements ask for a 2:1 rectangle at 53% starting utilization. That
sized the outline of release 1.0. 3.0 kept 2.0's outline and started at
59.3%, and 3.1's die, at most 90% of 3.0's, starts 3.0's cells at 66.0%. At
53% the same cells and macros would need a core of 1.85 mm2, more than
3.0's. So 3.1 cannot meet both, and the starting utilization stays an open
item of this release.

**2. Macros.** The data flow of 3.0 stays. The half-band engines sit below
the coefficient bank, between the state banks' pin rows (about x 600 to
930). The lanes, adder trees, CICs and NCO fill the west and middle below
them, the DC canceller and the output stage's write side sit between bank 0
and state bank Q, and the output stage's read side and the command logic
sit in the band below bank 1.

- North row, flush with the north edge (y 746.84 to 865.62), in R0 with the
  pins on the south face: state bank I at the west edge (x 10.08), the
  coefficient bank (x 646.56) and state bank Q (x 923.36 to 1,519.84), with
  40 um channels between them, as in 3.0. East of state bank Q 225.9 um of
  rows stay free to the core's edge (311.8 in 3.0).
- Output buffer: bank 0 in R0 with its pins south, one 40 um channel off the
  east edge (x 1,109.28 to 1,705.76), its bottom 380 um above the core's
  south edge (391.34); bank 1 directly below in MX with its pins north, its
  top 80 um below bank 0 (192.56 to 311.34). The two pin rows face each
  other across the 80 um channel, which holds the bank-side logic as in
  3.0. The band below bank 1 is 181.2 um (201.2 in 3.0) and the rows
  between bank 0 and the north row are 236.7 um (269.6). Both shrink by
  about 10%, like the rows of the core, so the output stage, the command
  logic and the DC canceller keep the density of the rest. In 3.0 the band
  below bank 1 held its cells at 0.59 of its area; at 0.70 the same cells
  need 170 um.
- Keep-outs: a 10 um hard halo round each macro, clipped to the core, and
  soft blockages (buffers only) in the two north channels and in the 40 um
  channel east of each bank, as in 3.0.

**3. Pins.** Every pin stays on Metal4 on the south edge in 3.0's order.
The AFE list (32 bitstreams in channel pairs, ``afe_enable``, ``core_clk``)
spreads from 20 um inside the core's west edge to the split at bank 0's west
channel, x 30.08 to 1,109.28, a pitch of 31.7 um (34.3 in 3.0), so each
lane stays above its own pair and the adder trees gather them without
folding back; the lanes' width follows the pins, 1,079 um against 1,165.
The uplink list (69) and the remaining pins (21) stay under the output
buffer from 1,109.28 to 1,725.76 at a pitch of 6.85 um, as in 3.0 (same
width, the split moved 86 um west with the banks). Every pin keeps its
edge and its order but moves west, so the top's spine below the block must
follow the new positions. The port budgets are times at the pins, and the
sign-off checks them at both corners. The pin table of the integration
notes gives every position (``doc/pin_table_3.1.rst``).

**4. Grid.** TopMetal1 straps 4 um wide at 75.6 um, as in 3.0: 23 straps
across the narrower core against 24. The block draws about 29 mW, so the
power density rises by about 11% (29 mW over 1.48 mm2 instead of 1.65), and
the current per strap by about 5% (one strap less carries the same current
over 53 um less length). 3.0's static drop is 0.049% (sign-off, the
sign-off's own power per cell at 1.2 V, fed at the supply pins on
TopMetal1) and 0.160% (our grid script, the workload's own activity at the
slow corner and 1.08 V, fed at the pins), against a limit of 3% per rail,
so the pitch stays and 3.1 is expected under 0.06% and 0.2%. The Metal5
straps over the SRAMs cross their Metal4 supply columns as before.

**5. Clock tree.** 3.0's tree: the trunk buffer at the ``core_clk`` pin,
clusters of at most 8 sinks, the SRAM clock pins four levels up behind
their own buffers. The pin moves 86 um west with the split and the core is
86 um narrower and 53 um lower, so the longest branch shortens; 3.0 has
1.503 ns of insertion at the slow corner against the bound of 1.65 ns
(0.05 (I + 2s) <= 0.094 ns with s <= 0.1 ns, Release 3.0, Clock tree), a
skew of 0.185 ns and a port register spread of 0.097 ns, and 3.1 is
expected at or below these. The ``out_ready`` capture registers must not
arrive earlier than 0.09 ns before the mean (R7-4, ``make
r31-ready-arrival``). Note that s in the bound is the top's wire from its
split to the block's clock pin, not the spread of the port registers,
which has its own limit of 0.3 ns.

Hold at the fast corner: 3.0 needed 657 cells in the hold class, 615 of
them hold buffers, most at the SRAM inputs, where the macros are clocked
0.4 to 0.6 ns ahead of their registers, and on the scan shift path. The
macros' clock taps stay as in 3.0, so the SRAM share stays, while shorter
wires between flops may need a few more. 3.1 is expected at 600 to 800
hold-class cells, and hold must keep the 0.1 ns guard of the routed
repair in both modes.

**6. Routing.** The SRAMs block Metal1 to Metal4, so only Metal5
(horizontal) crosses them. 3.0's global route used 23.4% of the derated
capacity (Metal2 35.3%, Metal3 27.9%, Metal4 23.1%, Metal5 17.8%) with 2.53 m
of global wire, and its tightest gcell was at 91% of what detailed routing
can fill, just west of bank 1's south-west corner, where the band's nets
turn into the bank channel. Outside the macros, where Metal1 to Metal4 can
be used, 3.1 has 12.7% less area (1,171,230 against 1,341,033 um2). It has
about 5% less wire (the span of a net scales with the square root of the
area), though not on the nets to the SRAM pins and the ports, whose ends
keep their places. Usage on Metal2 to Metal4 therefore rises by about 8%,
Metal2 to about 38%. By region:

.. list-table::
   :header-rows: 1

   * - Region
     - 3.0 cell density
     - 3.1 expected
     - Expected global route
   * - lanes, trees, CICs and NCO (west, below the north row)
     - 0.57
     - 0.65
     - Metal2 about 40%, the rest under 32%
   * - engines and canceller (between bank 0 and the north row)
     - 0.61
     - 0.69
     - Metal2 about 42%; the north channels carry the SRAM pins' nets
   * - 80 um channel between the banks
     - 0.04 (with the banks)
     - unchanged cells
     - the two facing pin rows (address, data, bit mask, read data and
       enables of each bank); Metal2 and Metal3 in the channel, as in 3.0
   * - band below bank 1 (181 um)
     - 0.59
     - 0.66
     - the worst spot: the west mouth of the bank channel, at 91% in 3.0.
       Its capacity shrinks with the band (0.90) while its nets keep their
       length, so about 100% of what detailed routing can fill
   * - over the macros
     - none
     - none
     - Metal5 alone, 18% in 3.0, about 20%

Global route must show no overflow and the worst gcell at the bank
channel's west mouth within what detailed routing can fill. If the mouth
is over, the band goes back to 3.0's 201.2 um (bank 0 at 400 um), which
takes 20 um from the rows between bank 0 and state bank Q (236.7 to
216.7 um, their cells then at about 0.72 of the rows), and if that is not
enough the next step is a larger die, not a narrower channel.

**Timing.** The worst setup paths of 3.0 are the pre-add select in the
half-band engine (+0.112 ns, its select fans out to both MACs through six
buffers) and the SRAM reads (+0.268 ns, capture registers at the pins).
Both stay inside one region whose macros keep their places relative to
each other, so they should not lengthen. Each must keep at least the
repair's setup margin (0.05 ns) after the clock tree. Area or power
recovery runs only on paths with more than that margin, and is taken back
if either class drops below it.

**7. Power.** 3.0 draws 28.888 mW at 160 MHz (run signoff-11). The cells
are the same. Signal wire is about 1.77 m in 3.0; with about 5% less wire,
and wire capacitance a third to a half of the switched load, power falls by
about 2%, to about 28.3 mW, against the goal of 30.0 mW. Denser placement
may add repair buffers where routes detour; those would show in the class
table before routing.

**Attempts and recovery.** The outline is judged at placement and at global
route, from the paths, the congestion map and the picture. An attempt
changes the floorplan or the flow at a cause that those show. The area
recovery candidates, each at a cause in the class table, are: setup repair's
upsizing and buffers on paths with margin (``repair_timing
-recover_power`` after the tree, with the setup margin kept), the hold
buffers at the SRAM inputs (the macros' clock lead against their input
hold), and the leaf buffers' size.

As built
~~~~~~~~

The layout follows the plan: the die, core, macros, pins and grid are those
above, and placement filled 68.7% of the core. One step was added after
the tree. Next to the ``core_clk`` pin the tree clocked five registers
that capture ``out_ready`` 0.129 ns before the mean arrival, against the
0.09 ns of R7-4, so each clock leaf that clocks such a register more than
0.03 ns early now gets one buffer ahead of its sinks
(``flow/ready_skew.tcl``, ``READY_LEAD_TARGET``). Ten leaves were delayed,
and the routed lead is 0.033 ns at the slow corner (``runs/compact-1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - 3.1 (run signoff-12)
     - 3.0 (run signoff-11)
   * - die
     - 1,542,049 um2, 2:1
     - 1,542,049 um2, 2:1
     - 1,714,940 um2
   * - utilization at placement and final
     - 68.7% and 70.7%
     - 68.7% and 70.8%
     - 61.7% and 63.4%
   * - standard cells
     - 736,432 um2 less what comes back
     - 737,958 um2
     - 736,432 um2
   * - hold class
     - 600 to 800 cells
     - 899 cells, 7,934 um2
     - 657 cells, 5,958 um2
   * - global route usage, tightest gcell
     - 25%, the bank channel's mouth near 100%
     - 25.9%, 90% in the lane rows, none over 100%
     - 23.4%, 91%
   * - worst setup, slow corner
     - pre-add and SRAM reads above 0.05 ns
     - +0.118 ns
     - +0.112 ns
   * - worst hold, fast corner
     - 0.1 ns guard of the routed repair
     - +0.127 ns
     - +0.116 ns
   * - clock tree, slow corner
     - at or below 3.0's
     - insertion 1.502 ns, skew 0.261 ns, port registers 0.138 ns
     - 1.503, 0.185 and 0.097 ns
   * - static drop, sign-off and our own script
     - under 0.06% and 0.2%
     - 0.052% (0.62 mV) and 0.252% (2.724 mV)
     - 0.049% and 0.160%
   * - workload power
     - about 28.3 mW
     - 29.14 mW
     - 28.89 mW

Four figures came out worse than the plan. The hold class grew by 242
cells, most of them on scan shift paths between neighbouring flops, whose
hops the denser rows shorten. The tree's skew rose from 0.185 to 0.261 ns
and the port register spread from 0.097 to 0.138 ns, within the limit of
0.3 ns. Our own worst drop is 0.252%, above the plan's 0.2% but far under
3%. Power did not fall with the wire either: 29.14 mW against 28.89 mW,
with 1.735 m of routed wire against 1.767 m, 1.8% less. The goal of 30.0 mW
holds with 0.86 mW to spare.

The recovery of cell area found little that the timing does not need
(``runs/compact-1.rst``). The setup repair's buffers are mostly those that
the kit's fan-out limit of 8 asks for, and its sizing already uses less
area than synthesis gave. Power recovery on the routed layout would take
0.3% of the cells for 0.15 ns of the worst setup slack, and a lower hold
margin in scan shift 0.06%. Neither was kept, and the standard cells of 3.1
take 0.2% more area than 3.0's, while the die gives back 10.1%.

The worst setup path is now a read of output bank 0 whose capture register
sits north of the bank, away from its pins, so its read data runs round the
macro. 11 of the 96 read registers sit on the far side of their bank (6 in
3.0). That class keeps more than the plan's floor, and moves by about
0.15 ns from one routing to the next.

The starting utilization of 66.0% departs from the requirements' 53%,
which this die cannot give 3.0's cells. The departure is listed as open.

Release 3.2
-----------

Release 3.2 repairs three faults that releases 1.0 to 3.1 share, and is
3.1 laid out again from synthesis with the mended RTL. The outline, the
pins, the grid and the layout settings are 3.1's, so 3.2 takes 3.1's place
at the top unchanged.

- The DC-offset loop holds d inside its 40 bits (sat40 above, in both
  channels). At k = 0 the rounded y can take d below -2^39, where the
  40-bit add of 3.1 wraps it to about +2^39 and the next sample comes out
  at -2^23 instead of its value.
- The eight words of the command FIFO have no reset. In 3.1 a fabric reset
  cleared them asynchronously while the core could be loading one, and a
  core edge inside the spread of the clears took a word that was never
  sent. Now a reset leaves the words still and the pointers empty the FIFO.
- The reset synchronizer of the FIFO's fabric side takes ``fabric_rst_n``
  and ``core_rst_n`` together, so ``cmd_ready`` falls as soon as either
  port falls and the clear handshake starts again from the core's next
  acknowledge. In 3.1 ``cmd_ready`` learned of a core reset only through
  the core's state synchronized back, up to four fabric edges after the
  core domain had entered reset, so words taken then were lost.

REVISION reads 0x0302. The RTL is ``release3/rtl`` with the four files of
``release32/rtl`` (``cwd_dc_canceller``, ``cwd_cmd_fifo``, ``cwd_rx`` and
``cwd_command``) in place of their namesakes. The layout settings are
``release32/config.mk`` on top of 3.1's, and the constraints
``constraints/cwd_rx_32_func.sdc`` and ``constraints/cwd_rx_32_shift.sdc``
differ from 3.1's only in their comments. The sign-off configuration
``cwd_rx_160_repair`` takes the locked limits of the compact outline and
holds the ports, the pin shapes, the pin order and the outline to 3.1's
final DEF (``[frozen]``).

The mends add about 220 cells to synthesis, mostly the limit of the two
41-bit sums, and change the 112 storage flops to flops without reset. The
54 spare clusters of 3.1 could not give that as a metal change, so 3.2 is a
new run of 3.1's flow from its RTL rather than an ECO on 3.1's database.


As built
~~~~~~~~

The layout kept every setting of 3.1 (run repair-1b, ``runs/repair-1.rst``),
and the record run signed it off from a clean checkout (run signoff-13).

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.2 (run signoff-13)
     - 3.1 (run signoff-12)
   * - cells from synthesis
     - 40,098
     - 39,878
   * - standard cells, utilization with the macros
     - 737,350 um2, 70.7%
     - 737,958 um2, 70.8%
   * - worst setup, slow corner
     - +0.034 ns, a read of output bank 1
     - +0.118 ns, a read of output bank 0
   * - worst hold, fast corner
     - +0.125 ns
     - +0.127 ns
   * - workload power
     - 28.70 mW
     - 29.14 mW
   * - routed wire
     - 1.718 m
     - 1.735 m
   * - clock tree, slow corner (own report)
     - insertion 1.423 ns, skew 0.213 ns, port registers 0.107 ns
     - 1.502, 0.261 and 0.138 ns
   * - ``cmd_ready`` after a reset port falls, slow corner (own check)
     - 1.996 ns
     - four ``fabric_clk`` edges after the core domain enters reset

The worst setup path belongs to the class that 3.1 named: an SRAM read
whose capture register sits on the far side of its bank. It lands at
+0.034 ns here, and no run tried to move it.
