Design review
=============

The plan was reviewed twice against the requirements, by reading only. Each
row gives a case that broke the plan, how bad it was, what the design does
about it, and the test or run that shows it. Where part of a case has no
covering test, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - After a core reset the state banks hold old or random words. The first
       outputs of every stage read them, and the DC loop keeps the error for
       about 2^k samples, so a netlist started from random state disagrees
       with the model while RTL passes.
     - Every delay line starts from zeros. The engine counts the words written
       to each region since reset and reads 0 for the others. The model
       starts from zero history.
     - bench run ``resets`` (core reset in mid-stream, then bit-exact
       samples); sign-off gate-level runs from random starts and all ones
   * - DR-2
     - high
     - The NCO kept running while the data path froze, so a stall of one
       cycle shifted the phase of every later bit.
     - The phase counts accepted bits. The accumulator and its broadcast
       copies sit behind the same clock gates as the lane products.
     - bench run ``workload`` (enable low for 10% of cycles, bit-exact)
   * - DR-3
     - high
     - A fabric reset between a header and its data left the core decoder
       expecting data, so every later packet was misframed.
     - A reset of either domain clears the command path by request and
       acknowledge, and bit 15 of every word marks a header.
     - bench run ``resets`` (reset at each word of a packet and in each cycle
       of a FIFO transfer, access in the first cycle after)
   * - DR-4
     - medium
     - A configuration write reaches the core one cycle earlier or later in
       RTL than in the netlist, so no single model matches both.
     - Configuration goes to shadow registers and applies at the next frame
       boundary, and a marker word shows the first sample made with it.
     - bench run ``config``
   * - DR-5
     - medium
     - The coefficient bank is shared by the frozen engine and the command
       port. A command read during a freeze could land in the engine's
       pipeline, and an engine read could be lost across a freeze.
     - Engine reads in flight are held through a freeze, and command reads
       have their own capture register and use any cycle without an engine
       access.
     - bench run ``workload`` (set 7 written and read back during
       acquisition, with the enable dropping)
   * - DR-6
     - medium
     - A DC clear sent while the enable is low met a stopped clock and was
       lost.
     - Clears are held until the next frame boundary and travel with the
       samples.
     - bench run ``kbounds`` (a clear sent during 5,000 enable-low cycles)
   * - DR-7
     - medium
     - Collisions on one register or resource had no stated outcome.
     - The collision table in the interface page gives each outcome.
     - bench runs ``config`` and ``overflow``
   * - DR-8
     - medium
     - With scan_en held by case analysis in both modes, its buffer tree was
       never built or timed.
     - In shift only scan_mode is held. scan_en is a timed input.
     - sign-off timing in ``shift`` at every corner (run signoff-2), with
       hold repaired in shift as well (run route-1)
   * - DR-9
     - medium
     - The outline was sized from the area before scan insertion, so placement
       would start near 57%.
     - The outline is sized from the netlist with scan flops and clock gates
       in.
     - the floorplan check in CI
   * - DR-10
     - low
     - With k = 17 a step of one LSB is lost, and the loop drifts.
     - k is limited to 16.
     - bench run ``kbounds``
   * - DR-11
     - low
     - A table scaled to 256 overflows the 9-bit product and the 14-bit sum.
     - Table values are at most 255.
     - bench run ``full_scale``
   * - DR-12
     - low
     - The sample dropped at a full buffer depended on the order of a read and
       a write in one cycle.
     - The capacity counts the sample on the output, and a sample arriving at
       256 is dropped even if a transfer completes in that cycle.
     - bench run ``overflow``
   * - DR-13
     - medium
     - Steering registers in the command block put a 1.4 mm single-cycle path
       between the command logic and the lanes.
     - Each lane holds its own shadow and active steering, fed by a pipelined
       bus.
     - placed and routed timing of the lane paths (runs place-4, signoff-2)
   * - DR-14
     - low
     - Scan shift drives random enables into the macros and overwrites the
       coefficient sets.
     - The wrappers hold the macros disabled in scan mode.
     - ``make scan-sim``: a pattern through all eight chains of the routed
       netlist, then every coefficient word read back unchanged

The first review also left points for the specification to settle, which it
now does: the alias rejection that each stage must reach (35 dB, counting the
CIC), the quantized coefficient sum (exactly 32,768, with the rounding error
moved to the centre tap), the sign of Q (mixing with exp(-j phase), checked
against a tone of known direction in the ``tone_pass`` run), the SRAM input
hold at the fast corner (a hold margin in the flow and early SRAM clocks,
checked at sign-off), and a core reset during a coefficient write (see R2-3).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - With 200 samples buffered, a marker merged at the output like a read
       response leaves ahead of them, so the uplink takes 2.9 ms of the old
       beam for the new one.
     - One marker flag is kept beside each buffer entry and written with the
       sample. The marker is sent just before that entry, and passes to the
       next stored sample if its own is dropped.
     - bench runs ``overflow`` (a marker for frame 100 while about 100
       samples wait behind a stalled uplink) and ``marker_drop`` (the
       marker of dropped sample 256 comes out before sample 258, the next
       one stored)
   * - R2-2
     - high
     - A core reset alone after a header leaves the sender's first payload
       word, which the decoder then takes as a header.
     - Bit 15 is 1 in headers and 0 in payload words, and the decoder
       discards payload words until a header.
     - bench run ``resets`` (core reset in mid-packet)
   * - R2-3
     - high
     - An asynchronous core reset clears the coefficient bank's address and
       write enable at different times, so a write in progress can land in
       another set.
     - The core reset is synchronized on both edges, and the bank's address,
       data and write enable come from registers without reset, so a reset
       can only cancel a write.
     - reasoning only, which no simulation can show; recovery and removal of
       the reset tree pass at sign-off (run signoff-2)
   * - R2-4
     - medium
     - The plan's sizing rule would remove receive elements to match a cell
       estimate, leaving AFE channels unconnected.
     - ELEMENTS stays at 32, the probe's receive count. The measured count
       corrects the size estimate instead.
     - the first synthesis record in runs/

Floorplan review
----------------

The move of the output buffer off the east edge above a 400 um band, and the
diodes at the input ports (run route-5), were reviewed in the same way on
the final layout. No high or medium fault was found.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R3-1
     - low
     - The band's derivation left out the 10 um halo under the buffer, so
       390 um of the 400 um band hold cells, against the 397 um that the
       derivation asks. 43 of the 48 flops of the held sample sit north of
       the buffer and drive its write data through the east channel.
     - The specification now counts the halo and says what the band holds.
       No layout change: global routing has no edge over capacity, the band
       is filled to 0.57, and the held sample's paths meet timing.
     - run signoff-4; cell count by region in the final DEF
   * - R3-2
     - low
     - The port diode script gave as its reason that the abstract carries no
       antenna figures, but the abstract written from the layout carries
       them.
     - The comment now gives the real reason: the diode lets the top's wire
       into the pin run long, and the abstract reports its area.
     - ``views/cwd_rx.lef`` (ANTENNADIFFAREA on every read input)
   * - R3-3
     - low
     - The specification put the SRAM clocks 0.4 to 0.6 ns ahead of the mean
       register arrival; state bank Q is 0.67 ns ahead in the final layout.
     - The specification gives the measured range, 0.52 to 0.67 ns.
     - ``make clock-report`` (slow corner)

The cases worked that did not fail: the output budget (``out_data[39]``
+2.54 ns at the slow corner, hold +0.23 ns at the fast one), ``out_ready``
into the output stage (+0.98 ns), the buffer's read path into the queue
(+1.40 ns with 5.56 ns of clock-to-output), hold at the buffer's write data
(+0.071 ns at the fast corner), the clock to the moved macro (0.047 ns of
slew), the power rails in the east channel (every one fed through full
rails above and below it), the diodes (one on each of the 63 read inputs,
1.1 fF each, no slew or load miss), congestion (no overflow, tightest gcell
84%) and the die area (1,714,940 um2 against the goal of 1,725,000).

Review of the release 1.1 ECO plan
----------------------------------

The plan for release 1.1 (the DROPPED register as an ECO on the routed
layout of 1.0) was reviewed in the same way, against the requirements, the
specification with its Release 1.1 section and the interface. The review
found 23 faults: 9 high, 13 medium and 1 low. Every one was settled in the
specification, the interface or the ECO scripts before the sign-off run of
1.1.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R4-1
     - medium
     - The buffer is full and a DROPPED read header arrives within a cycle or
       two of a drop. Whether the read returns n or n + 1 depends on the
       command FIFO's synchronizer and the buffer's write latency, neither of
       which the interface gives, so a testbench cannot check one read.
     - The interface gives what is seen at the ports: every drop due before
       the header's transfer, possibly more up to the response, and an exact
       sum over all reads.
     - run ``dropped`` (bound per read, exact sum)
   * - R4-2
     - medium
     - A DROPPED response waits for the output when ``fabric_rst_n`` pulses.
       If the clear discarded it, its drops would be lost, since the read
       already cleared the count.
     - The response register is in the core domain and only the core reset
       clears it. The interface now says so.
     - run ``dropped`` (the last read's response waits through a fabric
       reset and leaves with its count)
   * - R4-3
     - medium
     - A ``drop`` held over frozen cycles would count a sample twice, and a
       count on the frozen clock would lose a clear read while the enable is
       low.
     - ``drop`` is ``dc_valid`` and the enable, one cycle per sample, and the
       count runs on the free-running core clock. The specification says so.
     - proof ``make eco-proof`` (the count adds exactly ``drop`` in every
       cycle). No run reads DROPPED with the enable low.
   * - R4-4
     - medium
     - A coefficient read in flight when a DROPPED header is decoded: the
       start edge was undefined.
     - A read starts only with no response waiting and no coefficient access
       in flight (the decoder's busy term), so the clear and the response
       load are always the same edge. The interface says so.
     - run ``dropped`` (a DROPPED read right behind a coefficient read,
       with the engine running)
   * - R4-5
     - medium
     - Saturation needs 65,535 drops, about 1.3e8 core cycles, beyond any run
       on the netlists. The interface's sum example was false after a read
       of 0xFFFF.
     - Saturation and the read clear are proved on the output stage. The
       example is limited to reads below 0xFFFF.
     - ``make eco-proof``, and its bad input ``make eco-proof-bad``
   * - R4-6
     - high
     - No step connected the new flops' reset pins, so a core reset in
       mid-count would not clear DROPPED.
     - Clock, reset and scan enable of each new flop join the net of the
       nearest register whose pin has the same root in the new netlist.
     - run ``dropped`` (core reset in mid-count) on the routed netlist;
       sign-off ``equiv`` (resets)
   * - R4-7
     - high
     - "The mean position of the pins it connects to" had no answer for new
       cells that connect only to other new cells, and an unplaced cell sits
       at (0, 0), far from the output stage.
     - 40 rounds of averaging from the fixed cells, then legalization with
       every start cell locked.
     - run eco-1 (placement, setup slack)
   * - R4-8
     - high
     - The cone of ``resp_data`` is its whole read multiplexer, about 330
       source bits. Hung directly on register outputs, the copies break the
       fanout limit and load paths of 1.0.
     - A buffer beside the driver takes the new loads of far cone ends (42
       of them), and a design repair on the change's nets with every start
       cell held mends the fanout (21 buffers). The cone copy itself is kept,
       as the change request asks.
     - sign-off ``electrical`` and ``slack``
   * - R4-9
     - medium
     - Tie cells of the new netlist have no counterpart by name in the
       layout, and a missing cone end was not an error.
     - Tie cells are copied with the cone. A cone end missing in the layout
       stops the stage.
     - ``flow/eco1_apply.tcl`` (errors FLW-63 and FLW-64)
   * - R4-10
     - medium
     - The changed registers were not derived, a clock gate on the new flops
       would leave its enable cone out, and equivalence against the new
       synthesis says nothing about 1.0 against 1.1.
     - Gate comparison cannot find them, because synthesis restructures the
       whole netlist, so they are named from the RTL change. The sign-off's
       equivalence check of the routed netlist against the new synthesis
       fails if any other register needed a change. Synthesis infers no
       clock gates, and the new flops' clock root is the ``core_clk`` port.
       The specification's wording is corrected.
     - sign-off ``equiv``
   * - R4-11
     - high
     - A global dead-gate sweep removes port buffers, diodes, decaps and
       spares.
     - The sweep starts only from the nets that lost a D pin and follows
       fan-in from there. It stops at registers, macros, ports and dont_touch
       cells, and runs before the spares exist.
     - sign-off ``frozen`` (414 removed cells, all named)
   * - R4-12
     - medium
     - Start cells were locked only at the first legalization, and new cells
       had no supply connection.
     - Every legalization of the change locks the start cells, and the
       supplies are connected after fill.
     - sign-off ``frozen`` (placement), ``lvs``
   * - R4-13
     - medium
     - ``dropped_read`` may reach the command FIFO's storage, which makes
       the count a new endpoint of that crossing.
     - The storage crossing is qualified by the synchronized pointer, as for
       ``resp_data`` in 1.0.
     - sign-off ``crossings``
   * - R4-14
     - high
     - Repairing only where a path misses drops 1.0's rule of repairing hold
       under 50 ps, and a new scan link could fail hold at the sign-off.
     - The repair stage keeps the 50 ps hold guard in both modes. The new
       flops go into the chain behind any hold buffers of the old link.
     - sign-off ``slack`` at the fast corner
   * - R4-15
     - medium
     - Sinks were not counted again after each of the 16 clock connections.
     - Each connection counts the net's loads at the time it is made.
     - sign-off ``electrical``; ``make eco-backend-checks`` (clock report)
   * - R4-16
     - medium
     - The nearest flop can be on ``fabric_clk`` or a synchronizer's first
       stage.
     - The chain flop must have the same clock root as the new flops and
       must not feed its follower's D pin.
     - ``make eco-scan-sim``; scan description
   * - R4-17
     - high
     - One tie cell for the five spare gates drives 9 inputs, over the
       fanout limit of 8.
     - The gates share one tie cell (6 pins), the multiplexer and the flop
       another (8 pins).
     - sign-off ``electrical``
   * - R4-18
     - high
     - The spare flop's tied clock makes an unclocked register, and it is in
       no chain.
     - The change request asks for every spare input tied. The sign-off's
       timing checks pass with the spare flops unclocked. The scan chain
       tracer reports them apart as spares, and the specification and the
       scan description say they are in no chain.
     - sign-off ``constrained`` and ``clocks``; ``make eco-scan-sim``
   * - R4-19
     - medium
     - The requirements ask that every cell serve the function, and spare
       cells do not.
     - No change. The spares are asked for by the change request, for the
       next change made in metal alone, and are 0.9% of the cells.
     - none
   * - R4-20
     - high
     - The router also reroutes neighbours, so a bound of exactly the nets
       whose pins change would fail.
     - The goal allows twice those nets.
     - sign-off ``goals``
   * - R4-21
     - medium
     - ``[frozen]`` did not keep the clock tree.
     - It does now, with the 16 new flops and the spare flops excepted.
     - sign-off ``frozen``
   * - R4-22
     - medium
     - The variant's RTL and synthesis files were unnamed.
     - ``signoff/cwd_rx_eco1.toml`` names the patched design file and the new
       synthesis, and includes the locked limits.
     - sign-off ``lock``, ``rtl``, ``equiv``
   * - R4-23
     - low
     - The reference model was not updated, and the new collision rows had
       no test.
     - The model computes the sample stream, which DROPPED does not change.
       Each new collision row has a case in the ``dropped`` run.
     - run ``dropped``

Review of the release 1.2 ECO plan
----------------------------------

The plan for release 1.2 (REVISION as a metal-only ECO on the routed layout
of 1.1) was reviewed before the first ECO run, from the requirements, the
interface and the plan alone (the specification's Release 1.2 section and
``flow/eco2_plan.tcl`` as they stood then, with 16 multiplexers). The review
used timing estimates of its own from the 1.1 layout. It found 11 faults:
2 high, 6 medium and 3 low.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R5-1
     - high
     - With a multiplexer in front of all 16 response registers, the old
       next state of each bit runs out to a spare cluster and back, 252 to
       775 um. The estimate gave bit 4 -0.16 ns and bit 5 -0.12 ns at the
       slow corner, and the best choice of clusters still only +0.08 ns.
     - Only bits 1 and 8, the bits that read 1, get a multiplexer, from
       clusters 19 and 20 beside their registers. The other 14 bits read 0
       through 1.1's read multiplexer. The specification says that a later
       value that sets another bit needs one more spare multiplexer, so
       such a change is metal-only but not a change of ties alone.
     - ``make eco2-timing`` and the sign-off ``slack`` (+0.345 ns at
       ``resp_data[1]``)
   * - R5-2
     - medium
     - The branch on ``eco1_net_44``, driven by a weak NOR4 on 1.1's read
       decode, slows every response bit.
     - The address gate sits in cluster 21, 80 um from that driver, and the
       last decode gate in cluster 9, beside ``eco1_net_220``'s driver. The
       cost is still 0.75 ns on every response bit and on the DROPPED count,
       which the check lists, and the worst path keeps +0.345 ns.
     - ``make eco2-timing`` (every endpoint through the changed nets, on 1.1
       and 1.2)
   * - R5-3
     - high
     - The plan listed only the old next-state nets among the nets that lose
       a pin and have wiring above Metal3. ``spare_20_low_flop`` (Metal4 and
       Metal5) and ``spare_6_low_flop`` (Metal4) are such nets too, and the
       literal rule of removing a via stack would have left a pin that
       stays on the net open.
     - The wiring script decides by the layers of each net, not by a list.
       It removes the Via1 of each pin that leaves, then only the wiring below
       Metal3 that reaches no remaining pin, and checks after the splice that
       every pin of each changed net is joined. Cluster 6 is no longer used.
     - the connectivity check of ``make eco2-route``, which fails on a DEF
       with one Via1 of a remaining pin taken out (``make eco2-wiring-bad``);
       sign-off ``routing`` and ``frozen``
   * - R5-4
     - medium
     - A branch that starts on a pin meets the net's own via there, which
       the scratch layout holds as a blockage, and the Metal3 stub that
       bit 1's old net keeps lies over the D pin that the new net needs.
     - A branch starts on the middle of the net's own Metal3 wire nearest to
       the new pin, given to the router as a pin, and the metal of the vias
       and patches at that wire's ends is freed while their cuts stay
       blocked. The first runs showed both failures (a short at
       ``eco1_net_220``'s driver, and a short between the stub and the new
       net while the net's whole metal was freed), which this rule cured.
     - router violations 0 in the scratch layout, the connectivity check,
       the flow's extraction, sign-off ``routing`` and ``drc``
   * - R5-5
     - medium
     - The timing check reported only the response registers, but four old
       nets gain a load, and their paths reach 32 endpoints, the DROPPED
       count among them.
     - The check reports the worst path to each endpoint through every pin
       of the 19 changed nets, in both modes at both corners, on 1.1 and
       1.2.
     - ``make eco2-timing``
   * - R5-6
     - medium
     - The plan called the cluster choice "nearest" when it was a greedy
       pick, left the driver legs and the select tree out of its wire length,
       and relied on inverters that the next change might take.
     - Those statements went with the 16-multiplexer plan. The plan as built
       names each cluster, its distance and the gate that gives each 1.
     - specification, Release 1.2
   * - R5-7
     - medium
     - The bench must read REVISION as the first command after each reset,
       behind a waiting coefficient read, behind a waiting STATUS response,
       with the enable low, at neighbour addresses, and after writes and
       look-alike payload words, and a read of 0x109 must not clear DROPPED.
     - The ``revision`` run covers these cases, but for the read of 0x109
       that must not clear DROPPED. That one is in ``dropped``, which fills
       the buffer anyway, since a second fill would cost about 6 s of the
       bench's 40 s.
     - runs ``revision`` and ``dropped`` (RTL, synthesized and routed
       netlists), with the bad inputs ``tests/cases/eco2_revision_*.patch``,
       ``eco2_response_reset.patch`` and ``eco2_command_priority.patch``
   * - R5-8
     - low
     - ``eco1_net_5`` and ``eco1_net_100`` only gain a pin but are routed
       again whole.
     - Kept. Their wiring stays on Metal1 to Metal3, so routing them whole
       changes no mask that the branch would not, and gives the router a free
       way into their pins.
     - sign-off ``frozen`` (layers)
   * - R5-9
     - low
     - A branch from a load pin of ``eco1_net_44`` could break the antenna
       ratio, with no diode among the spares.
     - The branch starts beside the driver, on the Metal3 piece of its own
       via stack.
     - sign-off ``antenna``
   * - R5-10
     - low
     - The interface's test that tells 1.0 from 1.1 said to repeat it when
       OVERFLOW reads 0, which can give the same result.
     - It now says to repeat it with the enable held high for longer.
     - none (documentation)
   * - R5-11
     - low
     - The wiring script is in Python, where the layout scripts are Tcl.
     - Kept. It edits DEF text, as ``scripts/gds_nodate.py`` edits GDS,
       and runs in the kit's Python. The layout steps themselves stay in Tcl.
     - none

Review of the release 2.0 power plan
------------------------------------

The plan for release 2.0 (clock gating of each register group at its own
load rate, REVISION from tie cells, a new layout with 1.2's outline and pins)
was reviewed before any RTL change, from the requirements, the interface and
the plan alone (the specification's Release 2.0 section with the Freeze,
Configuration apply, Clock tree and Test sections it builds on). It found 9
faults: 4 high, 3 medium and 2 low. The plan above is the fixed one.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R6-1
     - high
     - The NCO's active and tag configuration loads at once before the first
       accepted bit after a core reset, with the registered enable at 0. A
       gate whose enable is the load condition ANDed with the freeze stays
       closed then, so a write decoded a few cycles before bit 0 misses frame
       0 and the phase of every later bit is wrong.
     - No gate ANDs the freeze in separately. Each enable is the OR of the
       registers' own load conditions, which hold ``dp_en`` where the RTL
       has it. The NCO has two gates: staged configuration and bus copies,
       and the running configuration with its tag.
     - the gate assertions in every bench run; runs ``config`` and
       ``resets`` (writes before the first accepted bit)
   * - R6-2
     - high
     - A coefficient read of the half-band engine must be held through a
       freeze while the command side uses the bank. A frozen sequencer gate
       would stop the hold register and its flag on that edge, and the engine
       would multiply by the command's word.
     - The same rule as R6-1: the gate opens on every load condition of its
       registers, including the hold of a read in flight, so no register of
       the group is stopped on an edge where it loads.
     - gate assertions; run ``workload`` (stalls with coefficient reads and
       writes during acquisition)
   * - R6-3
     - high
     - The plan read the gated registers as balanced in one place and as
       0.2 ns late in another. Unbalanced, insertion, skew and the port
       spread go over their bounds; balanced, a gate's clock pin leads its
       registers by 0.55 to 0.65 ns, not 0.3 to 0.5 ns.
     - The tree balances each gated branch with the gate's delay against the
       free registers. Enables are budgeted with a 0.65 ns lead, and
       insertion, skew and spread are reported over every register.
     - clock tree report of the flow; sign-off ``timing`` (clock gating
       checks, port skew) at both corners
   * - R6-4
     - medium
     - The output stage's gates opened on a word taken at the port, which
       starts at ``out_ready`` with its 3.15 ns input delay, leaving about
       2.8 ns to the gate's enable pin.
     - The output gates open on registered supersets (``out_valid`` high, a
       response pending), so ``out_ready`` still reaches only D pins.
     - sign-off ``timing`` (port budget of ``out_ready``, clock gating
       checks)
   * - R6-5
     - medium
     - The enable column missed loads that the interface requires: a dropped
       sample (DROPPED and OVERFLOW), the DROPPED clear at its read, the
       OVERFLOW clear by a STATUS write and an INC_LO write.
     - Enables are the OR of the RTL's own load conditions, written once and
       used for both the gate and its assertion. The table lists them.
     - gate assertions; runs ``overflow``, ``dropped`` and ``config``
   * - R6-6
     - high
     - The floor with every group gated was given as 25 mW, leaving out the
       registers that are gated already and the static registers that stay.
       With them it is about 27 mW, and steps 2 and 3 at their most still
       leave it above 21.0 mW (half of 42.56 mW is 21.28 mW).
     - The plan states the corrected floor and that the goal is expected to
       be missed. The goal stays at 21.0 mW, and the miss is listed with its
       best figure and cause after the attempts.
     - sign-off ``power`` of the routed 2.0 layout; ``runs/power-1.rst``
   * - R6-7
     - low
     - The register counts (1,585, 1,686, 1,831) and the per-register power
       did not reconcile, and the half-band gate opens on every busy cycle,
       not at its value change rate.
     - One table of counts and rates from run signoff-6, and the expected
       figure raised to about 32 mW.
     - ``runs/power-1.rst`` (per-group table before and after)
   * - R6-8
     - medium
     - The plan said chains and shift timing stay those of 1.2, but 2.0 is a
       new layout whose chains are stitched again by location, and the gates'
       delay sits in the shift clock path of the gated registers.
     - Chains are stitched and shift timing is checked again for 2.0.
     - sign-off ``timing`` in ``shift`` at the fast corner; the scan shift
       simulation on the routed 2.0 netlist
   * - R6-9
     - low
     - ``release2/rtl`` is a full copy of the 1.2 RTL rather than patches, the
       bench patch adds no directed test for R6-1 to R6-5, and the interface
       has no 2.0 REVISION value.
     - Kept as a full copy: 2.0 is a new base release with its own layout,
       and 1.x stays frozen, so no fix is made twice. The testbench is
       locked, so the gate assertions, which run in every bench run, stand
       in for directed tests. The interface gives the 2.0 value.
     - gate assertions; run ``revision``; the interface's REVISION entry

Review of the release 3.0 speed-grade plan
------------------------------------------

The plan for release 3.0 (the 160 MHz grade: a further MAC stage, the
512-sample buffer in two banks, the second bank's place, the clock tree and
the expected power) was reviewed before any RTL change, from the
requirements, the interface, the specification's Release 3.0 section and
``runs/speed-1.rst`` alone. The review found no failing case in the deeper
MAC against the delay lines, the freeze or a set change, none at 511, 512
and 513 samples or across the bank boundary, and none in the SRAM reads. It
found 13 faults: 3 high, 6 medium and 4 low. The plan above is the fixed
one.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R7-1
     - high
     - The plan's own sum is over the goal: 29.29 mW at 160 MHz, 0.2 mW for
       the new registers and 2.5% for the repair make 30.2 mW against 30.0,
       with the adder trees' glitch power outside it. The only fallback for
       the trees' timing costs about 1 mW.
     - The plan states the overrun, judges power after placement with our
       own report at 160 MHz, names the candidate attempts by cause, and
       lists a tree miss rather than trading the goal for it.
     - our own power report after placement; the sign-off's ``power_mw``
   * - R7-2
     - high
     - The interface gives LEVEL as ``[8:0]``, a 256-sample buffer, REVISION
       0x0200 and 142.86 MHz, so a bench written from it reads 0 at a full
       512-sample buffer.
     - The interface gives the 3.0 values: LEVEL ``[9:0]`` (0 to 512), 512
       samples, REVISION 0x0300, the 160 MHz grade.
     - runs ``overflow`` (LEVEL 512, a drop, OVERFLOW, DROPPED) and
       ``revision``
   * - R7-3
     - high
     - Bank 1 directly below bank 0, both in R0, puts bank 0's pins on the
       channel above bank 1, so every address, data and enable wire of
       bank 0 runs around a 596 um macro that blocks Metal1 to Metal4. The
       0.6 ns of that class would not hold.
     - Bank 1 is mirrored (MX), so both pin rows face one 80 um channel,
       which holds the bank-side logic. The queue and output register stay
       in the band below.
     - timing by class after placement (both banks' address, data and
       enable paths at 0.6 ns or more); congestion map at global route
   * - R7-4
     - medium
     - ``out_ready`` keeps 0.194 ns with its registers 0.090 ns from the mean.
       The 0.3 ns spread allowance alone would eat it.
     - Those registers may not arrive earlier than 0.09 ns before the mean,
       and the class must keep 0.1 ns after placement.
     - timing from ``out_ready`` at placement and sign-off; our clock
       report; our arrival check at the ``out_ready`` registers
       (``make r3-ready-arrival``, from release 3.0.1)
   * - R7-5
     - medium
     - The 1.85 ns insertion bound left out the top's own wire from its split
       to the block's clock pin, and the hold side at the fast corner.
     - The bound counts that wire (s <= 0.1 ns, a condition on the top) and
       is 1.65 ns. Port hold at the fast corner keeps 0.1 ns. The two tree
       buffers ahead of the trunk go.
     - our clock report against 1.65 ns; port hold slack at the fast corner
   * - R7-6
     - medium
     - ``afe_enable``, the registered enable's broadcast to data registers
       and gate enables, and the phase broadcast were missing from the
       timing plan.
     - Added with their slack at 6.25 ns. The core reset into the gates'
       enables, +0.040 ns, was found the same way and is added.
     - timing by class at placement and sign-off, clock gating checks
       included
   * - R7-7
     - medium
     - The plan did not say that the new gates pass the clock in shift, or
       how the fifth macro's BIST pins are tied.
     - Every new gate has its test enable on ``scan_en``, and the fifth
       macro sits behind the same wrapper.
     - scan shift simulation of all 8 chains on the routed netlist; shift
       timing at 40 ns
   * - R7-8
     - medium
     - The plan did not show that the bench reaches the new cases (512 held,
       both bank steps, the counters' wrap), and it put the new case files
       outside ``tests/cases``.
     - The patch's literals are listed hunk by hunk below. The case files go
       to ``tests/cases/release3``. A unit testbench of the output stage
       covers the wrap and the bank steps under random ready patterns.
     - the hunk table; the output stage's unit testbench
   * - R7-9
     - medium
     - The utilization of 3.0 in 2.0's outline was not derived, and the
       fifth SRAM departs from the original plan's four macros.
     - The specification derives about 62% before repair and says why the
       fifth macro is needed.
     - the floorplan check of the placed layout
   * - R7-10
     - low
     - The text put the slice products in the cycle after the pre-add, the
       table in the same cycle.
     - The text names the registers: the slice products are formed from the
       pre-add register.
     - the half-band runs (``impulse``, ``tones``)
   * - R7-11
     - low
     - "Pairs completed after it" contradicts the interface's rule for a
       coefficient-set change, and the plan did not say how the DC clear,
       the DC bounds and markers are keyed.
     - The plan words it by tag, as 2.0 carries them: nothing downstream is
       timed from the frame boundary.
     - runs ``config`` and ``marker_drop`` at 6.25 ns
   * - R7-12
     - low
     - The SRAM read budget was not written with the derate, and the
       512-word macros' access times were misquoted.
     - The budget is written out (about 0.3 ns with the register at the
       pins), and the 512-word figures are 6.31 to 6.73 ns.
     - timing of every SRAM read at the slow corner
   * - R7-13
     - low
     - The counters were not defined, so a read could be thought to reach
       the slot of a held sample, and the interface does not say at which
       edge LEVEL is taken.
     - Each counter's step is defined, a read is issued only below
       ``stored_count``, LEVEL counts a sample from its arrival to its
       transfer, and it is taken at the read's start edge.
     - the output stage's unit testbench (an assertion that no read reaches
       a held slot)

The MAC stage that R7-1 and R7-10 read was built as planned and then
taken out again, because synthesis for 6.25 ns closed the multiply without
it and it cost about 0.6 mW (``runs/speed-2.rst``). The findings on it stand
as reviewed.

The patch ``release3/tb.patch`` changes these hunks of 2.0's testbench
(line numbers in the bench after the three earlier patches). Besides the
overflow, marker-drop and level checks, the ``dropped`` run fills the
buffer before its drops, so its capacity changes too (hunks 7 to 9), and
the runs that fill 512 samples need more samples per case and longer
watchdogs (hunks 1 and 11).

.. list-table::
   :header-rows: 1

   * - Hunk
     - Lines
     - Change
     - Reason
   * - 1
     - 8 to 10
     - ``MAX_SAMPLES`` 512 to 1,024, and the folder of the 3.0 cases
     - the 3.0 cases hold 516 and 520 samples
   * - 2
     - 22
     - REVISION 0x0200 to 0x0300
     - the release number
   * - 3
     - 720 to 731
     - ``overflow`` and ``marker_drop`` read from ``tests/cases/release3``
     - only these two cases follow the depth
   * - 4, 5
     - 1240 to 1257
     - ``test_overflow``: drops at 512 and 513, 514 frames waited, LEVEL
       read as 512
     - capacity
   * - 6
     - 1276 to 1305
     - the settled-value loop over 512 stored samples; ``marker_drop``'s
       drops at 512 and 513, markers at 512 and 514
     - capacity
   * - 7
     - 1397
     - the stall before drops fills 512 samples
     - capacity, in ``dropped`` and ``saturation``
   * - 8, 9
     - 1459 to 1473
     - ``dropped``: first drop at sample 515, sweep from 531
     - capacity
   * - 10
     - 1563
     - comment: release 3.0
     -
   * - 11
     - 1970 to 1973
     - watchdogs: ``overflow`` and ``marker_drop`` 1.6 million cycles,
       ``dropped`` 2.8 million, ``saturation`` 512 + 65,536 frames
     - the longer runs (``dropped`` takes 2,456,562 cycles, 1,407,662 in
       2.0)

Every other 256 in the bench is not the buffer's: the cosine table and the
coefficient bank (256 entries), the lane tables, a bit offset in
``workload``, a cycle count in ``revision`` and the LEVEL reads of 0, which
hold at any depth.

Release 3.0.1 adds ``release3/tb2.patch``, applied after the four earlier
patches. It adds the run ``waiting`` and nothing else, so no check of an
existing run changes (line numbers in the bench after the patch).

.. list-table::
   :header-rows: 1

   * - Hunk
     - Lines
     - Change
     - Reason
   * - 1
     - ``design.json``
     - the run ``+test=waiting +seed=12``, the twelfth
     - the new run
   * - 2
     - 1969 to 2358
     - the run's tasks, ahead of the watchdog: the drain with a response
       pending at each load, the drain with the uplink ready, the aligned
       core reset, the read latency scan and the reset sweep over a
       waiting coefficient write
     - the new run
   * - 3
     - 2369
     - watchdog: ``waiting`` 400,000 cycles
     - the run takes about 101,000
   * - 4
     - 2417
     - ``waiting`` in the test selection
     - the new run

Review of the release 3.1 floorplan plan
----------------------------------------

The plan for release 3.1 (3.0's RTL in a 2:1 die of at most 90% of 3.0's:
the outline, utilization by stage, macros, pins, grid, clock tree, routing
estimate and power) was reviewed before the first placement, from the
requirements, the interface and the specification's Release 3.1 section
alone. The review confirmed the die and core on rows and sites, the macro
coordinates and channel widths, the class table, the AFE pin pitch, the
strap count, the static drop and the power. It raised 14 findings: 3 high,
4 medium and 7 low. R8-4 rests on reading the top's wire s as the port
register spread, and R8-10 on a guess of 3.0's die, so neither changes the
plan beyond its wording. The plan above is the amended one.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R8-1
     - high
     - The bank channel's west mouth was 3.0's tightest gcell (91%). Its
       nets keep their length while the band loses 10% of its height, so
       it reaches about 101%, and both fallbacks push cells into rows that
       are full already.
     - A pass limit at global route (no overflow, the mouth within what
       detailed routing can fill) and a fallback in numbers: the band back
       to 201.2 um, the rows above bank 0 down to 216.7 um at about 0.72.
     - congestion map and worst gcell at the mouth at global route (run
       record of each attempt); detailed-route DRC count
   * - R8-2
     - high
     - The rows above bank 0 fill to 0.70 to 0.76, and the plan placed the
       engines in two different regions. The pre-add select (+0.112 ns)
       and SRAM reads (+0.268 ns) have no floor, and recovery would spend
       their margin.
     - The plan names each region's units (engines below the coefficient
       bank). Both classes keep the setup margin of 0.05 ns after the tree,
       and recovery runs only on paths beyond it.
     - worst paths by class after placement and after the clock tree
       (``make r31-worst-paths-place``, ``make r31-worst-paths-cts``)
   * - R8-3
     - high
     - The requirements ask for 53% starting utilization. 3.1 starts at
       66.0%, and 53% would need a 1.85 mm2 core. The floorplan target of
       68% is also below the 68.7% expected after placement.
     - The conflict is stated and listed as open: the die of the
       specification's limits cannot hold 3.0's cells at 53%. The floorplan
       check judges the placed design at 68% within 5 points.
     - the floorplan check in CI (``make r31-check-floorplan``); the open
       items of the README
   * - R8-4
     - medium
     - Read with s as the port register spread (0.3 ns), the insertion
       bound would be 1.28 ns.
     - No change to the bound: s is the top's wire from its split to the
       clock pin, and the spread has its own limit. The plan says so.
     - our clock report at the slow corner (``make r31-backend-checks``)
   * - R8-5
     - medium
     - No hold expectation at the fast corner, where denser rows shorten
       the hops between flops and the hold cells need room near the banks.
     - The plan expects 600 to 800 hold-class cells, keeps the SRAM clock
       taps of 3.0 and the routed repair's 0.1 ns guard in both modes.
     - hold by mode at the fast corner after the tree and after routing;
       the hold class in ``make r31-cell-classes``
   * - R8-6
     - medium
     - Every pin moves west, so the top's spine and the port budgets have
       to be agreed again.
     - The port budgets are times at the pins and the sign-off checks them
       at both corners. The integration notes give the new pin table, and
       the release notes tell the top that the spine must follow it.
     - the sign-off's port checks; ``doc/pin_table_3.1.rst``
   * - R8-7
     - medium
     - The interface defines REVISION as the release number, so a bench
       written from it expects 0x0301 from 3.1.
     - The interface now defines REVISION as the release of the function
       (the RTL), and says that 3.1, a layout of 3.0's RTL, reads 0x0300.
     - run ``revision``; the sign-off's equivalence of 3.1's netlist to
       ``release3/rtl``
   * - R8-8
     - low
     - Capacity for Metal1 to Metal4 falls by 12.7%, not 10%, and the nets
       to the SRAM pins and ports do not shorten.
     - Usage on Metal2 to Metal4 expected 8% higher, Metal2 about 38%.
     - global route usage by layer against the plan
   * - R8-9
     - low
     - The rows outside the macros and halos are 1,121,083 um2, not
       1,131,000.
     - Corrected: 63.1% at placement and 65.7% at the end.
     - the floorplan of 3.1
   * - R8-10
     - low
     - The plan does not give all four margins.
     - All four are given (10.08, 10.40, 11.34 and 12.46 um).
     - die and core of the 3.1 DEF
   * - R8-11
     - low
     - The uplink list and the remaining pins are 90, not 88, so the pitch
       is 6.85 um, not 7.0.
     - Corrected (6.85 um, as in 3.0).
     - ``doc/pin_table_3.1.rst``
   * - R8-12
     - low
     - 615 cells of 8.7 um2 do not make the hold class's 5,958 um2.
     - The class holds 615 hold buffers (5,336 um2) and 42 port buffers
       that the hold repair made delay cells.
     - ``make r3-cell-classes``
   * - R8-13
     - low
     - The class count was a Python script, and the project's scripts are
       Tcl.
     - Rewritten in Tcl (``scripts/cell_classes.tcl``); it gives the same
       table for 3.0. ``make cell-classes-bad`` shows it failing on an
       unknown cell.
     - ``make r3-cell-classes``, ``make cell-classes-bad``
   * - R8-14
     - low
     - The plan holds the block to the whole 3% per rail, while the chip's
       drop adds to it.
     - The specification's limit for the block is 3% per rail and gives no
       share of it to the chip, so the bar stays. The expected 0.06% and
       0.2% leave nearly all of it to the top.
     - the sign-off's IR drop; our grid script
