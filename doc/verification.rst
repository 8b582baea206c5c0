cwd_rx verification
===================

The testbench (``tb/cwd_rx_tb.sv``) drives the ports of cwd_rx and compares
every sample with the reference model (``model/``). The model does not run
during simulation. It writes a parameter file and the expected samples of each
case into ``tests/cases/``, and the testbench generates the same bitstreams
from the parameters with the generator below. ``make model`` writes the case
files again, and they are committed with the model that generated them.

Test stimulus
-------------

Each element's bitstream comes from a first-order sigma-delta modulator driven
by two tones and a constant. For accepted bit n of element e (n counts from
the start of the case, see :doc:`interface`):

   p1 = (TOFF1_e + n TINC1) mod 2^32, p2 = (TOFF2_e + n TINC2) mod 2^32

   x = (AMP1 T[p1 >> 24] + AMP2 T[p2 >> 24]) >>> 15 + DC

where T[a] = round(32767 cos(2 pi a / 256)) is read from
``tests/cases/cos_table.hex`` and ``>>>`` is an arithmetic shift (rounding
toward minus infinity). The parameters keep x from -32,768 to 32,767, and
x = -32,768 gives an all-zeros input (``dc_limit``). The modulator keeps one integrator w_e, 0 at the start of the case:

   v = w_e + x, bit = 1 if v >= 0 else 0, w_e = v - 32768 if bit else v + 32768

Two flags override the modulator: ALL_ONES makes every bit 1, and for n below
BURST every bit is 1 (the modulator still runs underneath).

Bits offered while ``afe_enable`` is 0 are not accepted and may take any value.
The testbench drives pseudo-random values there, so a design that takes them
fails.

Case files
----------

Every file holds one hexadecimal word a line, in ``$readmemh`` format.

``tests/cases/cos_table.hex``
   256 words, T[0] to T[255], 16-bit two's complement.

``tests/cases/coef.hex``
   256 words, the eight coefficient sets in register order (COEF 0x000 to
   0x0FF), 16-bit two's complement. The testbench writes them before a case.

``tests/cases/NAME.param.hex``
   32-bit words:

   .. list-table::
      :header-rows: 1

      * - Word
        - Meaning
      * - 0
        - S, the number of samples to check
      * - 1
        - flags: bit 0 ALL_ONES; bits 15:8 the share of cycles with the enable
          low, in 1/256
      * - 2
        - TINC1
      * - 3
        - AMP1 (0 to 32,767)
      * - 4
        - TINC2
      * - 5
        - AMP2
      * - 6
        - DC, two's complement
      * - 7
        - BURST
      * - 8 to 39
        - TOFF1_e for e = 0 to 31
      * - 40 to 71
        - TOFF2_e for e = 0 to 31
      * - 72 onward
        - writes, two words each: the frame m, then address << 16 | value;
          the list ends with a frame of 0xFFFFFFFF

   A write listed for frame 0 is made before the first accepted bit, and the
   testbench waits until every such write has been decoded (at least 400 core
   cycles after the last command word is taken) before it raises the enable.
   A write listed for frame m > 0 is started when the count of accepted bits
   reaches 2048(m - 1) + 1024, so it lands in frame m. Writes to COEF
   addresses are never listed; the coefficient sets come from ``coef.hex``.

``tests/cases/NAME.expect.hex``
   S words of 48 bits, sample m as {I, Q}, in order.

A marker must come before sample m exactly when the writes list a
configuration register (CTRL, INC_HI, DC_CFG, DC_CLEAR or STEER) for frame m.
If sample m is dropped at a full buffer, its marker comes before the next
sample that is stored instead.

Runs and checks
---------------

The testbench of release 1.0 has nine runs, about 20 s together in
Verilator against the sign-off's limit of 40 s. Release 1.1 adds the run
``dropped`` (1.14 million core cycles) in ``eco/tb.patch``, which brings the
ten runs to about 34 s. Release 1.2 adds the run ``revision`` (16,100 core
cycles) in ``eco/tb2.patch``, lengthens ``dropped`` to 1.41 million core
cycles and tightens the paused boundary of ``config``. ``make bench`` runs
them in the simulator and ``make bench-verilator`` in Verilator, both from
the list in ``design.json``, and ``make eco-bench`` and ``make eco2-bench``
(with their ``-verilator`` forms) do the same on the patched copies of 1.1
and 1.2.
A run passes when its last verdict line is BENCH PASS, it printed no error
and its exit code is 0. The sign-off command builds its own copy of the
testbench in Verilator, runs each of them on the RTL, on the synthesized
netlist and on the routed netlist (from three random start states and from
all ones), and uses them for coverage and mutants.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - the stall test: enable low for 26/256 of the cycles, every sample
       bit-exact, markers at samples 0 and 12, a coefficient set written and
       read back during acquisition, ``FIGURE cycles_per_sample``
   * - ``full_scale``
     - all ones at increment 0, the largest input (DR-11)
   * - ``impulse``
     - a burst of 64 ones, finite response, constant input settles
   * - ``tones``
     - a passband and a stopband tone, 35 dB of rejection, and the sign of Q
       from the direction of rotation, computed in the testbench
   * - ``config``
     - reset values, unmapped and read-only addresses, coefficient read-back,
       the collision cases with their markers (DR-4, DR-7), DC_K with odd
       bounds, and a CTRL write decoded while the enable pauses after the
       decision bit, swept over 7 cycles of the pause. From the core cycle
       in which the write's last word was taken, the run works out the
       boundary that the interface's rule gives, and fails when the marker
       comes at the other one. Both boundaries must occur in the sweep, no
       sample before the new set's marker may show the new set and none
       after it may equal the old set's. A pause at a boundary that no
       write armed must keep the write for the following boundary
   * - ``kbounds``
     - DC_K at both bounds (DR-10), a DC clear during 5,000 enable-low
       cycles (DR-6)
   * - ``overflow``
     - the uplink stalled past 256 samples, the kept and dropped samples,
       OVERFLOW and its clear, a marker kept in place behind 100 buffered
       samples, a response ahead of samples (DR-12, R2-1)
   * - ``marker_drop``
     - the uplink stalled until samples 256 and 257 are dropped at the full
       buffer, where sample 256 carries the marker of a DC clear. The marker
       must come before sample 258 and no other sample, OVERFLOW must read 0
       before the drop and 1 after it until a write of 1 clears it, and every
       stored sample is bit-exact (R2-1)
   * - ``resets``
     - each reset alone and together at minimum length, at every word of a
       packet and in each cycle of a FIFO transfer, in mid-stream, with the
       enable held high through a core reset, and an access in the first
       cycle after (DR-3, R2-2)
   * - ``dropped`` (release 1.1)
     - DROPPED: 0 after reset and with no drops, exactly 15 in the first
       read after drops start, a read that clears, 16 reads swept one core
       cycle later per drop so that one meets a drop at its edge with the sum
       conserved, an ignored write, a core reset in mid-count and a read in
       the first cycle after it, a read right behind a coefficient read, a
       response kept through a fabric reset, and the sum of every value read
       equal to the samples missing from the stream (R4-1 to R4-5). Since
       release 1.2 the stall before the core reset drops 128 samples, read
       exactly in one read that is decoded with the enable low, followed by
       a read that finds the count cleared
   * - ``revision`` (release 1.2)
     - REVISION reads 0x0102 as the first command after a core reset and
       after a fabric reset, behind a STATUS response held on the output,
       behind coefficient reads that wait for the engine and between reads
       of its neighbour addresses. Writes to 0x109 and payload words that
       look like 0x109 get no response, change no register and give no
       marker. A core reset that takes effect at or before the edge at
       which a read of 0x109 starts must cancel the read

The ``revision`` run compares whole response words, address field
included, and keeps the enable low until its last part. For the reset, we
take the read's start edge as the fifth core edge after the fabric edge
that takes its header and move the reset from one edge before it to five
edges after it. Up to the start edge no response may leave, and a later
response that leaves ahead of the reset must be exact. A COEF read that
waits for the bank shows as a longer gap between responses than with the
enable low (three of 47 gaps, by up to 6 cycles), and the run fails if none
waits. The read of REVISION that must leave DROPPED alone sits in
``dropped``, right before its read of 128 drops, because filling the buffer
in ``revision`` would cost about 6 s of the 40 s budget.

Our own checks outside the sign-off command, and the bad input that each
was seen to fail on:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Seen to fail on
   * - model self-check
     - ``make model-check``
     - a copy of the model with the sign of Q flipped
   * - testbench runs in the simulator
     - ``make bench``
     - a scratch copy of the RTL whose output stage drops a marker together
       with its sample (``marker_drop`` fails)
   * - run list read from ``design.json``
     - ``make bench``, ``make bench-verilator``
     - ``make bench-runs-bad`` (``tests/cases/design_no_bench.json``, with
       no plusargs list)
   * - four-state control outputs
     - ``make xcheck``
     - its first run, where ``cmd_ready`` was unknown at the first fabric
       edge because the resets started low at time zero with no edge
   * - floorplan and scan targets
     - ``make check-floorplan``
     - ``make check-floorplan-bad`` (two AFE pins swapped)
   * - outline and utilization of the final layout
     - ``make check-layout``
     - ``make check-layout-bad``
   * - pin side and order of the final layout
     - ``make check-pins``
     - ``make check-pins-bad``
   * - skew, insertion delay, port spread, clock slew
     - ``make clock-report``
     - ``make clock-report-bad``
   * - nothing on TopMetal2 in the merged GDS
     - ``make check-topmetal2``
     - ``make check-topmetal2-bad`` (a GDS with one TopMetal2 box, and the
       final GDS cut short)
   * - timing models against the block, SPEF corners
     - ``make check-views``
     - ``make views-checks-bad`` (a fast model written with the slow
       Liberty, an unscaled slow SPEF)
   * - antenna values and supply pins of the abstract
     - ``make handoff``
     - ``make lef-antenna-bad`` (a cell LEF without gate areas, an abstract
       with VDD on Metal5)
   * - current density of the power grid
     - ``make grid-current``
     - ``make grid-current-bad`` (the kit's limits divided by 20)
   * - worst-path excerpt
     - ``make worst-paths``
     - ``make worst-paths-bad`` (constraints without clocks)
   * - scan shift through every chain
     - ``make scan-sim``
     - ``make scan-sim-broken`` (one scan input tied low)
   * - DROPPED saturates, adds exactly one per drop, clears on a read and
       on reset (release 1.1, k-induction on the patched output stage)
     - ``make eco-proof``
     - ``make eco-proof-bad`` (``eco/proof/wrap.patch``, a count that wraps
       to 0)
   * - DROPPED holds at 0xFFFF through 65,536 drops in one read, and the
       next read finds it cleared (release 1.2, the saturation run)
     - ``make eco2-saturation``
     - ``make eco2-saturation-bad`` (``tests/cases/eco2_saturation.patch``,
       a count that holds at 0xFFFE)
   * - the checks that release 1.2 adds to the runs ``dropped``,
       ``config`` and ``revision``
     - ``make eco2-bench-verilator``
     - ``make eco2-bench-bad``: ``dropped`` on a count with bit 7 stuck at
       0 (``tests/cases/eco2_count_bit7.patch``), ``config`` on a copy that
       keeps a write decoded after the decision bit for the following
       boundary even when the boundary is armed
       (``tests/cases/eco2_paused_boundary.patch``), and ``revision`` on the
       sources of 1.1, which read 0 at 0x109
   * - the REVISION checks of ``revision`` and ``dropped`` (release 1.2)
     - ``make eco2-bench-verilator``
     - ``make -j2 eco2-bench-bad``: ``revision`` on REVISION at 0x0103
       (``eco2_revision_value.patch``), on a decode that lets 0x10B read
       0x0102 (``eco2_revision_decode.patch``), on a write to 0x109 that
       gives a marker (``eco2_revision_marker.patch``), on a payload word
       that starts a read (``eco2_revision_payload.patch``), on a response
       kept through a core reset (``eco2_response_reset.patch``) and on
       command accesses that go ahead of the engine at the coefficient bank
       (``eco2_command_priority.patch``), and ``dropped`` on a read of 0x109
       that clears DROPPED (``eco2_revision_clears.patch``), all in
       ``tests/cases/``
   * - release 1.0 rebuilds exactly
     - ``make base-check``
     - ``make base-check-bad`` (the final DEF of release 1.1)
   * - spare-cell table of the integration notes
     - ``make eco-handoff``
     - ``make spare-table-bad`` (the final database of release 1.0)
   * - equivalence of the placed netlist and the RTL
     - ``make equivalence``
     - one gate changed in a scratch copy of the placed netlist
       (``runs/equivalence.rst``)

Mutant survivors of release 1.0
-------------------------------

The sign-off's mutant check on release 1.0 left five survivors. One now has
a test, and four change nothing at the ports that the interface defines.
Each of the four was built by hand in a scratch copy of the RTL, and all nine
runs passed on it with a hash of every output port (``out_valid``,
``out_tag`` and ``out_data`` at every core edge, ``cmd_ready`` at every
fabric edge) equal to that of the unchanged RTL. They stay listed here.
The coverage and mutant checks on the sources of release 1.2, with the
eleven runs, left the same four survivors (28 of 30 and 18 of 20 caught)
and covered 99.5% of the lines and 98.2% of the branches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``u_nco.write_delayed`` inverted as the condition that loads
       ``staged_set`` (cwd_nco.sv:101)
     - killed by ``config``. The mutant stages a CTRL value one edge early,
       which shows only when the staging edge is a boundary's apply edge: the
       new set then applies one boundary before its marker. The paused
       boundary sweep reaches that edge, and the run fails on the mutant with
       sample 1 changed before the marker of the new set.
   * - ``u_nco.group_apply`` never reset (cwd_nco.sv:211) and
       ``u_output.fetch_valid`` never reset (cwd_output.sv:177)
     - equivalent for every reset that the interface allows. A core reset of
       the minimum length spans a ``core_clk`` edge, and at that edge both
       registers load 0, because their inputs come from registers held in
       reset (``pending`` and ``count``, ``issued_count`` and
       ``stored_count``). Until then ``group_apply`` is seen only through
       ``group_steer_load``, which is 0 while the enable is in reset, and
       ``fetch_valid`` only through ``read_valid``, itself in reset. Only a
       reset pulse shorter than the minimum in scan mode could tell them
       apart.
   * - ``u_halfband.preadd_valid`` stuck at 1 (cwd_halfband.sv:401)
     - equivalent. The signal reaches the outputs only as an enable of the
       MAC pipeline's clock gates and through ``product_valid`` and
       ``sum_valid``, which are read only together with the job's own
       valid bits. With the mutant the MAC registers also load between jobs,
       but every term takes its operands from its own state word and the
       accumulator restarts on the first term, so nothing loaded between
       jobs reaches ``result``.
   * - ``u_halfband.seq_term[3]`` stuck at 0 (cwd_halfband.sv:322)
     - equivalent. The bit is cleared only in the hold value of an idle
       sequencer, and a job start sets ``seq_term`` to 0 first, so every term
       of every job sees the same count. The idle value reaches only the
       state banks' address pins with their enable low, and operand selects
       of MAC stages whose values are dropped.

Mutants of the dropped-sample count
-----------------------------------

A count whose bit k is stuck at 0 counts modulo 2^k, so a read of n drops
shows it when n is at least 2^k. The table gives what catches each kind of
mutant of ``u_output.dropped_count``. The sign-off counts only the runs of
``design.json``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - a count bit inverted or stuck at 1
     - ``dropped``, in its reads of 0
   * - bits 0 to 3 stuck at 0
     - ``dropped``, in the read of 15 drops
   * - bits 4 to 7 stuck at 0
     - ``dropped``, in the read of 128 drops (release 1.2)
   * - bits 8 to 15 stuck at 0, a changed saturation constant, a missing
       saturation
     - the proof (``make eco-proof``) and the saturation run
       (``make eco2-saturation``), neither of them a run of the sign-off

Scratch copies of the RTL agree: with bit 4 or bit 7 stuck at 0,
``dropped`` fails on the read of 128, and with bit 8 stuck at 0 or the
count holding at 0xFFFE it passes. Bit 8 would need a read of 256 drops,
which lengthens ``dropped`` by
another 262,000 core cycles, about 3 s. The sign-off measured the eleven
runs of release 1.2 at 30.9 s and 32.0 s, and the ten runs of 1.1 at 28.0 s
in the same hour, on a machine shared with other jobs. With 256 drops it
once measured 40.1 s, so 128 drops is as far as the 40 s budget goes.

The saturation run (``make eco2-saturation``, test ``saturation`` with seed
12) fills the buffer and then holds the uplink through 65,536 drops, one
more than 0xFFFF, before a read decoded with the enable low. That read must
return 0xFFFF, and the read behind it 0. It was run once for release 1.2,
on the sources of commit 990c940, and took 134,746,279 core cycles and
1,714 s in Verilator. It printed::

   saturation: 65536 drops in one read, 134746279 core cycles
   saturation: 0 samples, 5 responses, 5 words on the output, 0 errors
   BENCH PASS
   saturation: BENCH PASS, 0 errors, exit 0, 1714 s

On ``tests/cases/eco2_saturation.patch`` it failed with ``read 108:
expected ffff, seen fffe``, and on ``eco/proof/wrap.patch``, a count
without saturation, with ``read 108: expected ffff, seen 0000``.

Weaknesses found by probes
--------------------------

These were found while the tests above were written, and are open:

- Count bits 8 to 15 stuck at 0, a changed saturation constant and a
  missing saturation still pass every run of ``design.json``. The proof
  and the saturation run catch each of them, but the sign-off counts only
  its own list of runs, so such a mutant would survive its check if drawn.
  The sign-off of release 1.1 drew none of them.
- The sweep in ``dropped`` is centred on the output stage's present
  latency, 10 cycles. A pipeline change of more than 8 cycles makes the run
  fail rather than pass quietly.

Settled in release 1.2
----------------------

- The interface said that writes decoded after bit 2048m - 2 wait for the
  following boundary even when the enable pauses at the boundary, while the
  RTL applies such a write at the paused boundary when that boundary is
  armed. The interface now states the RTL's rule (Configuration and
  markers, and the decoding time under Command stream), and ``config``
  accepts only the boundary that the rule gives. On
  ``tests/cases/eco2_paused_boundary.patch``, a copy that follows the old
  text, the run of 1.1 passes and the run of 1.2 fails.
- From a random start state in Verilator, every run used to fail at its
  first fabric edge (19 ns in ``resets``) with ``cmd_ready`` at 1 while
  ``fabric_rst_n`` was low. This was a simulation artifact, not a design
  fault. The testbench held both resets low from time zero, which gives the
  simulator no falling edge, so no asynchronous clear ran and each flop kept
  its random value until its first clock edge. The kit's flops, and the
  sign-off's gate models, clear on the level, and a probe found no path
  that lets ``cmd_ready`` rise during the fabric reset. Driving the reset
  pins high and then low fixed only about half of the failing starts,
  because the synchronizer outputs then may start low and still give no
  edge. The testbench now starts both resets high and drops them at 1 ns
  with ``scan_mode`` high, which ties the internal reset nets to the pins,
  and releases ``scan_mode`` after two core edges while both resets are
  still held. All eleven runs then pass from random starts in Verilator
  (seeds 1 to 8, all zeros and all ones) and in the simulator (two random
  starts). A copy of the RTL whose ``cmd_ready`` register has no
  asynchronous reset fails ``resets`` from every start.
- No run read DROPPED with the enable low. ``dropped`` now takes its read
  of 128 drops with the enable low, and ``revision`` reads REVISION with
  the enable low as well.

Release 2.0
-----------

The testbench of 2.0 is the locked bench of 1.2 with one patch,
``release2/tb.patch``, which changes only the expected REVISION value to
0x0200. Every run of ``design.json`` keeps its seed. No directed test could
be added for the gates, so the checks below stand in for one.

- Beside each new gate an assertion fails when a register of its group
  would load while the gate is closed. It is written from the same load
  conditions as the enable, and it runs in every bench run, in the
  simulator and in Verilator. No run fires it.
- ``make r2-gate-bad`` applies each of the 26 patches
  ``tests/cases/gate_*.patch`` to a copy of the 2.0 RTL and runs one run
  in the simulator (``config``, or ``overflow`` for the OVERFLOW clear).
  Each patch closes one gate for good or leaves one load condition out of
  its enable, and each run fails, through the bench's own checks, the gate
  assertion or both. Four of them (a dropped result-valid term of the
  half-band control gate, a dropped read-done term of the coefficient
  port's gate, a dropped DROPPED-read term and a dropped read-valid term of
  the output stage) are seen only by the assertion in that run. The
  sign-off's mutant check runs without assertions, so if it drew one of
  them it would survive.
- Single-term drops that no check catches were left out of
  ``tests/cases``, because they change nothing: dropping the acknowledge
  term of the coefficient port's gate (the request covers it), the
  ``arm`` and frame-end terms of the NCO's running configuration gate
  (both only occur with a segment end), and the steering valid copies of
  the NCO's staged gate (every steering write also raises the write pulse
  that opens it).
- The lanes' address and bit registers are covered by the latency
  assertion ``port_to_cic``: a copy that leaves them out fires it 57,531
  times in the workload run. ``gate_tree_start_dropped.patch`` opens the
  adder trees' gate on the first enabled edge after reset, and ``config``
  fails on 14 samples.

The sign-off's mutant check on the 2.0 sources (run signoff-8) caught 27 of
30 and 19 of 20 in control, and left four survivors. Three are the
equivalent mutants of 1.0 above (``group_apply`` never reset,
``preadd_valid`` stuck at 1 and ``seq_term[3]`` stuck at 0, at new line
numbers). The fourth is new to the draw:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``u_halfband.u_coef_port.coef`` never reset (cwd_hb_coef_port.sv:156)
     - equivalent, by the argument for ``preadd_valid``. ``coef`` loads only
       when the engine pops a read from the queue, and the MAC multiplies by
       it only in the term that made that pop. Before the first pop after a
       reset its value can reach only the partial products that the MAC's
       pipeline loads between jobs, and the accumulator restarts on the
       first term of every job, so none of them reaches ``result``. It was
       not built by hand or hashed at the ports as the survivors of 1.0
       were.

The testbench is locked, so none of these can get a run of its own.
Coverage on the 2.0 sources is 99.4% of the lines and 97.2% of the
branches.

Release 3.0
-----------

The testbench of 3.0 is that of 2.0 with one more patch,
``release3/tb.patch`` (hunks in :doc:`design_review`), and every run goes at
the grade's period, ``+period_ns=6.25``. The output buffer holds 512
samples, so the runs that fill it wait 256 frames longer than in 2.0.
``overflow`` holds the uplink until samples 512 and 513 are dropped, reads
LEVEL as 512 during the stall and checks the settled chain output over the
512 stored samples. ``marker_drop`` drops the same two samples with its DC
clear at frame 512 and expects the clear's marker before sample 514.
``dropped`` fills 512 samples before its first drop. ``revision`` and
``dropped`` expect REVISION to read 0x0300. The cases ``overflow`` and
``marker_drop`` come from ``tests/cases/release3``, which ``make model3``
writes for a 512-sample buffer, and ``make model3-check`` writes both depths
again and compares them byte for byte with the committed files (at 256 with
every file of ``tests/cases``).

The patch was first run on the 2.0 RTL, where ``overflow``,
``marker_drop``, ``dropped`` and ``revision`` fail as they must (LEVEL reads
0x0100, OVERFLOW is set before sample 512, DROPPED reads 0x0180 for 0x0080,
REVISION reads 0x0200) and the other seven runs pass.

Gate checks
~~~~~~~~~~~

The 2.0 assertions beside the gates negated the enables' own terms, so they
could only fail if an enable's line was edited. In 3.0 each gated group's
next state is written once and a check on the free clock fails if that
next value differs from the present one while the gate is closed (the
specification's Release 3.0 section, As built). No run of the bench fires
one. ``make r3-gate-bad`` applies each of the 29 patches
``tests/cases/release3/gate_*.patch`` (2.0's 26 on the 3.0 RTL, both banks'
read registers closed, and the banks' enables swapped) to a copy of the RTL
and runs one run in the simulator: ``config``, ``overflow`` for the
OVERFLOW clear and for bank 1, and ``dropped`` for the DROPPED read. Each
run fails.

Three of the mutants fail only through a next-value check, and the
testbench's checks at the ports cannot see them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Seen by
     - Why the ports do not show it
   * - read-done term of the coefficient port's gate dropped
     - ``engine_read_done`` and ``write_ptr`` of the port
     - the pointer toggles late, at the next open edge, while the entries
       keep reloading the same macro word, so ``coef`` and its order are
       unchanged
   * - result-valid term of the half-band control gate dropped
     - the control chain's valid bits
     - a result of stages 1 to 4 stays valid until the gate opens again,
       and the next stage takes the same value then, well within its 128
       cycles. A result of stage 5 is never held: ``make formal-hb-result``
       proves by k-induction, on the RTL with this patch, that the gate is
       open whenever one is valid (``tests/formal/README.rst``).
   * - read-valid term of the output read gate dropped
     - ``read_valid``, the queue tail and ``queued_count``
     - the last word of a burst waits in the read stage until the next
       read, so each sample leaves about one sample period late, with its
       value and order unchanged. The 3.0 bench does not measure that
       latency. From 3.0.1 the run ``waiting`` sees the last sample held
       when no other follows (Release 3.0.1 below).

The fourth mutant that 2.0 caught only by assertion, a dropped DROPPED-read
term, now fails ``dropped`` at the ports, because the count reads nonzero
there. Three drops were left out because they cannot change anything:
``fetch_valid`` out of a bank's read enable only opens that gate more
often, and a bank's output does not change between its reads.

Output stage testbench
~~~~~~~~~~~~~~~~~~~~~~

The counters' wrap and the order of reads and writes around the bank steps
lie too deep for the runs of ``design.json``, so the output stage has a
testbench of its own, ``tests/output/cwd_output_tb.sv``. It drives
``cwd_output`` alone, as the DC canceller and the command block would,
and compares it with a queue model at every core edge: every sample leaves
once and in order, LEVEL equals the samples held and never exceeds the
capacity, drops set OVERFLOW and count in DROPPED (holding at 0xFFFF, with
a drop at a read's edge counted for the next read), a dropped marker goes
out before the next stored sample, responses go first, the output holds
while ``out_ready`` is low, the four counters stay in order so that no read
reaches a held slot, and at most one bank is enabled, with sample n in bank
n[8] at address n[7:0]. The capacity is a parameter: ``make output-bench``
runs the 3.0 stage at 512 and ``make output-bench-2.0`` the 2.0 stage at
256, in the simulator or in Verilator. A run of seed 1 on 3.0 stores 11,863
samples, drops 250,935, wraps the counters 11 times, crosses 45 bank steps
in each direction and holds 512 samples 1,932 times, and fails if any such
count is 0. ``make output-bench-bad`` and ``make output-bench-bad-3.0``
apply eleven edits of the stage (among them a full buffer at 255, a lost
carried marker, reads sent to the write's bank, both banks enabled, and a
marker sent ahead of a waiting response), and the bench fails on each.

Mutants of 3.0
~~~~~~~~~~~~~~

The sign-off's mutant check on the 3.0 sources caught 25 of the 30 mutants
of its draw over all modules with the design's own testbench (run
ci-function-3), one short of the bar of 26, and 19 of 20 in control logic.
The RTL's next-value rewrite of 3.0 changed the text of many expressions,
and the draw, which follows each expression's text, changed with it. The
survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``u_nco.group_apply`` never reset, ``u_halfband.preadd_valid`` stuck
       at 1
     - equivalent, as argued for 1.0 above
   * - the lane table's bound ``index <= 7'd64`` read as 65
       (cwd_lane.sv:44)
     - equivalent: the folded index is the offset (0 to 63) or 64 minus
       the offset (1 to 64), so no index reaches 65
   * - the DROPPED saturation test stuck open (cwd_output.sv:204)
     - real: the count passes 0xFFFF after 65,536 drops, 134 million
       cycles, which no run of a testbench of the block reaches in the
       check's time. The output stage's testbench saturates DROPPED and
       fails on it (``make output-bench-bad-3.0``, mutant ``saturation``)
   * - ``u_halfband.u_coef_port.command_pending`` never reset
     - real: a coefficient write waiting for the bank at a core reset
       completes after it instead of being cancelled
   * - control draw: a marker sent ahead of a waiting response
       (cwd_output.sv:459)
     - real: a response and a marker at the queue's head at one load lose
       the marker

The locked testbench never makes the last two cases, so the block has a
testbench of our own, ``tests/top/cwd_rx_extra_tb.sv``, which the 3.0
sign-off configuration names as an extra bench. ``marker_response`` takes
every word of a drain with a read response pending, so a marker at the
queue's head must wait behind it. ``coef_reset`` holds a coefficient write
behind the half-band engine and sweeps a core reset over the cycles in
which it waits, where the interface requires the write to be cancelled,
and checks every coefficient afterwards. Each fails on its mutant
(``make r3-extra-bench-bad``). With it the check catches 26 of 30 (run
mut3). At a release only the design's own testbench counts, and there the
check stays at 25 of 30, so a release run fails it.

Release 3.0.1
-------------

Release 3.0.1 is the layout of 3.0 with one more bench run, ``waiting``,
added by ``release3/tb2.patch`` (hunks in :doc:`design_review`). It makes
three cases that no earlier run makes, each from the interface's text:

.. list-table::
   :header-rows: 1

   * - Case
     - How the run makes it
     - Check
   * - a read response pending and an unsent marker at one load of the
       output register
     - The uplink stalls through the ``config`` case, so the marked samples
       queue up. Each drain step sends a coefficient read, waits until its
       response is pending and gives ``out_ready`` for two single cycles.
     - The second word of every step is the pending response. All five
       markers of the case leave, four of them one load after a response
       that beat them, and the scoreboard finds each before its sample.
   * - the buffer with the uplink ready and no sample arriving
     - After the drain, ``out_ready`` stays high for a frame with the
       enable low.
     - No word waits on the output, LEVEL reads 0 and every sample of the
       case has left.
   * - a coefficient write waiting for the bank at a core reset
     - With the core reset released at a whole number of common periods of
       the two clocks, every run from it meets the engine at the same
       point. Coefficient reads in every fabric slot around the first frame
       boundary, in four passes, find the slot in which a command waits
       longest (7 cycles). A write then ends in that slot, with a read of
       DC_CFG behind it, and the core reset takes effect 3 to 23 edges
       after the edge before its last word, one sweep step per edge.
     - While the write can still be waiting (up to 3 edges past the
       measured wait, after the decode at the fifth edge) the word reads
       its old value. Once the read behind it has been answered, the word
       reads the new value, and in between either. Every coefficient reads
       its loaded value afterwards.

The run takes about 101,000 core cycles, 3.7 s in Verilator.
``make r3-waiting-bad`` applies three broken copies of the RTL, and the
run fails at its own check on each:

.. list-table::
   :header-rows: 1

   * - Patch (``tests/cases/release3``)
     - Fault
     - Message of the run
   * - ``extra_coef_reset.patch``
     - ``command_pending`` of the coefficient port never reset
     - the waiting write was not cancelled (reset 6 edges after the last
       word)
   * - ``extra_marker_response.patch``
     - the control draw sends a marker ahead of a waiting response
     - 1 marker in the drain, 5 expected (the scoreboard also misses the
       marker before sample 4)
   * - ``gate_output_read_dropped.patch``
     - the output read gate without its read-valid term
     - LEVEL reads 1 with the uplink ready and the enable low for a frame

With the run in place, the sign-off's mutant check on the 3.0.1 sources
(run waiting-1) catches 26 of the 30 mutants of its draw with the design's
testbench alone, which is what a release counts, and 20 of 20 in control.
The RTL is 3.0's, so the draw is the same. The four survivors are the three
argued equivalent in Mutants of 3.0 above and the DROPPED saturation,
which needs 65,536 drops (134 million cycles) and is caught by the output
stage's testbench. The block testbench of our own in ``tests/top`` stays
as an extra bench.

The bench's twelve runs took 92 s in the sign-off's bench check (run
waiting-1), of which ``waiting`` takes 1.7 s and the three runs that fill
512 samples 81 s (``dropped`` 42 s, ``overflow`` 21 s, ``marker_drop``
18 s). The design file declares 95 s. The sign-off's guidance of 40 s is
not met, and the locked runs that fill the buffer are what exceed it.

Release 3.1
-----------

Release 3.1 is a new layout of 3.0's RTL, so its testbench is 3.0.1's,
with every patch up to ``release3/tb2.patch``, and the sign-off's function
checks on ``cwd_rx_160_compact`` read the same sources and design file as
on ``cwd_rx_160`` but for the layout settings. In run signoff-12 the
design's testbench caught 26 of 30 mutants and 20 of 20 in control, with
coverage of 99.6% of lines and 98.2% of branches, and its twelve runs took
91 s. The gate-level runs of the sign-off and our scan shift simulation
ran on 3.1's routed netlist and passed.

Release 3.2
-----------

Release 3.2 mends three faults of 3.1's RTL, and each has a test of its own
that fails on 3.1's RTL and passes on 3.2's. The design's testbench is
3.0.1's with ``release32/tb.patch``, which only makes the run ``revision``
expect 0x0302.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - On 3.1's RTL
   * - d wraps below -2^39 at k = 0
     - ``dc_limit`` and ``dc_limit_q`` in ``tests/top`` (cases of the model
       in ``tests/cases/release32``)
     - sample 16 is -8,388,608 on the channel in use, against 387,201
   * - a fabric reset changes a FIFO word under the core's read
     - ``fabric_reset_skew`` in ``tests/command``, with the clear of bit 13
       made 1 ns later than that of bits 12:0, and the reverse
     - coefficient 0x023 reads 0x12FF after a write of 0x1234
   * - ``cmd_ready`` takes words while the core domain is in reset
     - ``core_reset_ready`` in ``tests/command``
     - ``cmd_ready`` is 1 at a fabric edge 19.8 ns after ``core_rst_n`` fell

``make r32-dc-bench`` and ``make r32-command-bench`` run the tests on 3.2's
RTL in the simulator and in Verilator. ``make r32-dc-bench-old`` and ``make
r32-command-bench-old`` pass only if each test fails on 3.1's RTL with its
own first message, and CI runs all four. The command path testbench also
sweeps both resets over each other's phases (``reset_phases``) and starts
some runs from a random state. Its longest clear after a reset is 9
``fabric_clk`` cycles at 6.25 ns and 10 at 7 ns, against the bound of 16.

The two DC cases drive all ones on every element for seven frames, then all
zeros, with K 16 and a DC clear at frame 1 and K 0 from frame 5. x is
-4,096,670 at sample 14 and reaches -2^23 at sample 15, where the step takes
d to -2^39 and d is held there. x is -8,001,407 at sample 16, and the output
is 387,201 (I in ``dc_limit``, Q in ``dc_limit_q``). 3.1's RTL gives
-8,388,608 at that sample, because its d wraps. The upper limit 2^39 - 1
cannot be reached, because d never rises more than half a unit above 2^16 x
and x is at most 2^23 - 1. Only the model's unit test drives it, with an
input beyond 24 bits, so the RTL's upper clamp is not reached by any bench.

A simulation without delays clears all bits of a FIFO word at once, so the
fabric reset fault shows only with the force on the words. The sign-off's
mutant runs flatten the design, where those names do not exist, so the
sign-off runs the command path testbench without the force
(``NO_STORAGE_FORCE``) and only ``core_reset_ready`` and ``reset_phases``.

``make r32-reset-ready`` follows the fall of each reset port through the
clear pins to ``cmd_ready`` on the routed layout. The core domain enters
reset no sooner than one core period after ``core_rst_n`` falls, so that
period is the limit, and the layout needs 1.996 ns at the slow corner.
A word that the sender transfers at a ``fabric_clk`` edge within that time
after a reset port falls is discarded, which the interface states. A
simulation without delays cannot show that window. A pulse on
``core_rst_n`` shorter than its minimum can clear the command path without
resetting the core domain, and the interface states that too.

In the record run signoff-13 the design's testbench caught 26 of 30
mutants and 19 of 20 in control, with coverage of 99.2% of lines and 97.6%
of branches. The surviving control mutant keeps ``running`` of the FIFO's
core side from its reset. A core reset now also resets the fabric side, so
both pointers stand at 0 until the clear handshake has run, and no
sequence of the interface's resets can show the mutant at a port. That
argument was not proved.
