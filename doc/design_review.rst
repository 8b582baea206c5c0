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
