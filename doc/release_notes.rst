Release notes
=============

Release 3.2
-----------

Release 3.2 is the repair release of 3.1, the layout of commit 2e9d5a8. It
mends three faults that releases 1.0 to 3.1 share, and it is 3.1's flow run
again from the mended RTL in 3.1's outline, with 3.1's pins and grid
(:doc:`specification`, Release 3.2). REVISION reads 0x0302. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of 2e9d5a8 rebuilt 1.0 to
3.1 equal to their released final DEFs, built 3.2 from its RTL, and the
sign-off command ended in **SIGNOFF PASS** (run signoff-13, 30 passed).
**The run with** ``--release`` **on that build ended in SIGNOFF PASS** (run
release-8, 31 passed), ``make ci`` passed on a clean clone in 11.8 minutes
(run ci-12), and ``make releases-check`` passed the checks of 3.1, 3.0,
2.0, 1.2, 1.1 and 1.0 on a clean clone in 43 minutes (run releases-5).

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Fault of 1.0 to 3.1
     - Seen at the ports
     - Mend in 3.2
   * - The DC-offset loop adds its step to d in 40 bits, and at K 0 the
       rounded step can take d below -2^39, where it wraps to about +2^39
     - one sample at -8,388,608 after a full-scale stretch at K 0 (sample
       16 of ``dc_limit``, whose value is 387,201)
     - d := sat40(d + 2^(16-k) y) in both channels
   * - A fabric reset clears the eight FIFO words asynchronously while the
       core may be loading one
     - the core can decode a word that was never sent, for example a write
       of 0x12FF for a sent 0x1234, or answer a read that nobody sent
     - the words keep no reset, and the pointers empty the FIFO
   * - ``cmd_ready`` learns of a core reset only through the core's state
       synchronized back
     - ``cmd_ready`` stays 1 up to four ``fabric_clk`` edges after the core
       domain enters reset, and once for a cycle during the clear after a
       fabric reset, and the words taken then are lost
     - the fabric side's reset synchronizer takes both reset ports, so
       ``cmd_ready`` falls within 2.0 ns of either port's fall and stays 0
       until the clear that follows has completed

The interface, the specification and the integration notes give the new
rules, and state where they were wrong or silent for every release: the
decoder waits behind two outstanding read responses, a write of 1 to
OVERFLOW clears it one edge after its decode edge, the FIFO crossing
bounds of each grade, the first edge that takes a bit after a core reset,
how DC bounds are compared, the output latency (97 enabled edges to the
buffer, 103 to the transfer with the enable high), when a replaced
coefficient set may be written, the sender's freedom before a transfer, and
the longest wait of a coefficient access (12 cycles).

For the top
~~~~~~~~~~~

Nothing changes at the top's side of the boundary: the die, the pins with
their shapes and order, and the supply shapes are 3.1's (sign-off
``frozen`` against 3.1's final DEF), and ``views/3.2/cwd_rx.lef`` equals
3.1's but for the antenna figures of the pins. The timing models, the SDC
views (3.1's with new comments) and the scan chains are new. The core clock
reaches the registers at most 1.423 ns after the pin at the slow corner,
against 1.502 ns in 3.1, so a top balanced to 3.1's models should balance
its tree again. A sender no longer has to repeat words that it sent while
the core was in reset, but a word transferred less than 2.0 ns after a
reset port falls is still discarded (:doc:`interface`, Resets).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 (signoff-13)
     - Release 3.1 (signoff-12)
   * - worst setup, slow corner
     - +0.034 ns
     - +0.118 ns
   * - worst hold, fast corner
     - +0.125 ns
     - +0.127 ns
   * - workload power (goal 30.0 mW)
     - 28.70 mW
     - 29.14 mW
   * - routed wire
     - 1.718 m
     - 1.735 m
   * - standard cells
     - 737,350 um2
     - 737,958 um2
   * - static drop, sign-off
     - 0.056% (0.67 mV)
     - 0.052% (0.62 mV)
   * - static drop, our own grid script
     - 0.281% (3.033 mV)
     - 0.252% (2.724 mV)
   * - clock tree: port register spread, skew, insertion
     - 0.107, 0.213 and 1.423 ns
     - 0.138, 0.261 and 1.502 ns
   * - ``cmd_ready`` after a reset port falls (own, slow corner)
     - 1.996 ns
     - four ``fabric_clk`` edges after the core domain enters reset
   * - mutants by the design's testbench
     - 26 of 30, 19 of 20 in control
     - 26 of 30, 20 of 20 in control

Open
~~~~

- The worst setup path is a read of output bank 1 whose capture register
  sits below the bank, the class that moves by about 0.15 ns with routing.
- The upper limit of d cannot be reached with a 24-bit x, so no bench
  reaches the RTL's upper clamp.
- The fabric reset's skew test runs in our own targets and CI only, and
  one control mutant (``running`` without its reset) is argued, not
  proved, to change no output.
- The starting utilization stays at 66.0% against the requirements' 53%.

Release 3.1
-----------

Release 3.1 is the 160 MHz grade of release 3.0 laid out again in a smaller
outline, the layout of commit 8642364. The RTL, the testbench with its
patches up to ``release3/tb2.patch``, the constraints, the ports and the pin
order are 3.0.1's, and REVISION still reads 0x0300, because the function is
3.0's (:doc:`specification`, Release 3.1). ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of 8642364 rebuilt 1.0 to 2.0
and 3.0 equal to their released final DEFs, built 3.1 from its RTL, and the
sign-off command ended in **SIGNOFF PASS** (run signoff-12, 30 passed).
**The run with** ``--release`` **on that build ended in SIGNOFF PASS** (run
release-7, 31 passed), ``make ci`` passed on a clean clone in 14.8
minutes (run ci-11), and ``make releases-check`` passed the checks of 3.0,
2.0, 1.2, 1.1 and 1.0 on a clean clone in 42 minutes (run releases-4).

For the top
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
     - Release 3.1
   * - die
     - 1,842.08 x 930.98 um, 1,714,940 um2
     - 1,756.16 x 878.08 um, 1,542,049 um2 (89.9%), 2:1
   * - signal pins
     - Metal4 on the south edge, 3.0's order
     - the same ports, layer, edge and order, at new positions:
       the AFE list from x 46.08 to 1,093.44 um, the uplink list and the
       remaining pins from x 1,112.64 to 1,722.24 um
   * - supply pins
     - ``VDD`` and ``VSS`` on TopMetal1, 24 straps each at 75.6 um
     - ``VDD`` and ``VSS`` on TopMetal1, 23 straps each at 75.6 um over the
       full core height, with a piece east of each output bank and one in
       the channel beside the coefficient bank (26 shapes each)
   * - clock
     - 6.25 ns, insertion 1.317 to 1.503 ns at the slow corner
     - 6.25 ns, insertion 1.241 to 1.502 ns (mean 1.364 ns)
   * - views
     - ``views/3.0``
     - ``views/3.1``: a new LEF, and new Liberty, SDC and netlist of the
       same function; the SDC equal to 3.0's

The integration notes give every pin position (:doc:`integration`, Release
3.1). The top's spine below the block has to follow them, and a top that
balanced its clock to 3.0's models must balance it again.

What changed
~~~~~~~~~~~~

- The outline: the macros keep their rows and channels, redrawn for the
  narrower and lower core, and the band below the output banks is 181 um
  instead of 201 um. Placement fills 68.7% of the core and the routed
  layout 70.8%, against 61.7% and 63.4% in 3.0.
- The clock tree step puts one buffer ahead of each leaf that clocks an
  ``out_ready`` capture register more than 0.03 ns before the mean
  (``flow/ready_skew.tcl``), because the tree clocked five of them
  0.129 ns early next to the moved clock pin.
- The standard cells by class, against 3.0 (``make r31-cell-classes``,
  ``make r3-cell-classes``):

  .. list-table::
     :header-rows: 1

     * - Class
       - 3.0 (um2)
       - 3.1 (um2)
     * - scan flops and clock gates
       - 362,074
       - 361,986
     * - logic
       - 302,078
       - 302,098
     * - setup repair and resizing
       - 37,573
       - 36,386
     * - hold buffers
       - 5,958
       - 7,934
     * - clock tree
       - 21,971
       - 22,776
     * - spare clusters
       - 6,779
       - 6,779
     * - standard cells
       - 736,432
       - 737,958

  The recovery of area that the timing does not need found little: power
  recovery on the routed layout would save 0.3% of the cells for 0.15 ns
  of the worst setup slack, and a lower hold margin in scan shift 0.06%.
  Neither was kept (``runs/compact-1.rst``).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (signoff-12)
     - Release 3.0 (signoff-11)
   * - worst setup, slow corner
     - +0.118 ns
     - +0.112 ns
   * - worst hold, fast corner
     - +0.127 ns
     - +0.116 ns
   * - workload power (goal 30.0 mW)
     - 29.14 mW
     - 28.89 mW
   * - routed wire
     - 1.735 m
     - 1.767 m
   * - static drop, sign-off (its own power per cell at 1.2 V, fed at the
       supply pins)
     - 0.052% (0.62 mV)
     - 0.049% (0.59 mV)
   * - static drop, our own grid script (the workload's activity, slow
       corner, 1.08 V, fed at the pins)
     - 0.252% (2.724 mV)
     - 0.160% (1.723 mV)
   * - clock tree: port register spread, skew, insertion
     - 0.138, 0.261 and 1.502 ns
     - 0.097, 0.185 and 1.503 ns
   * - ``out_ready`` registers before the mean
     - 0.033 ns slow, 0.001 ns fast
     - 0.010 ns slow, 0.015 ns fast
   * - mutants by the design's testbench
     - 26 of 30, 20 of 20 in control
     - the same

Open
~~~~

- The starting utilization is 66.0%, against the requirements' 53%, which
  the die of the specification's limits cannot give 3.0's cells.
- The worst setup path is a read of output bank 0 whose capture register
  sits north of the bank. 11 of 96 read registers sit on the far side of
  their bank, and that class moves by about 0.15 ns with routing.
- The hold class grew by 242 cells, and power and our own drop rose a
  little, each within its limit.

Release 3.0.1
-------------

Release 3.0.1 is release 3.0's layout, the layout of commit b12d4de, with
the testbench of commit a55b947. The RTL, layout settings, constraints and
flow scripts are 3.0's. Nothing changes for the top: the GDS, LEF,
Liberty, netlist, SPEF and SDC are those of ``views/3.0`` and its
manifest, and REVISION still reads 0x0300 (:doc:`specification`, Release
3.0.1). ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
a55b947 rebuilt 1.0, 1.1, 1.2 and 2.0 and found each equal to its released
final DEF, then built 3.0 from its RTL to a final DEF equal to 3.0's
(``release3/layout.sha256``). The sign-off command ended in SIGNOFF PASS
(run signoff-11), and our own checks passed on that build. **The run with**
``--release`` **on that build ended in SIGNOFF PASS** (run release-6),
which 3.0 did not reach. The commits after a55b947 add the formal proof
and CI's steps, and change documents and records only.

What changed
~~~~~~~~~~~~

- The testbench has a twelfth run, ``waiting`` (``release3/tb2.patch``),
  which adds the run and nothing else. It makes a read response and a
  marker meet at one load of the output register, a coefficient write
  waiting for the bank at a core reset, and the drain of the output
  buffer with the uplink ready (:doc:`verification`, Release 3.0.1).
- With that run the design's own testbench catches 26 of the 30 mutants
  of the sign-off's draw and 20 of 20 in control, so a release run no
  longer depends on our block testbench.
- Our own checks on the layout add the clock arrival at the 65 registers
  that capture ``out_ready`` (worst lead 0.010 ns before the mean against
  0.09 ns) and the check of the final DEF against 3.0's SHA-256.
- A formal proof shows that the half-band control gate, without its
  result-valid term, never holds a stage-5 result
  (``make formal-hb-result``).
- The bench's twelve runs take 92 s in a quiet bench check (run
  waiting-1), declared 95 s. The three locked runs that fill 512 samples
  take 81 s of it and ``waiting`` about 2 s. In the record run, with other
  checks beside it, they took 110 s.

Targets
~~~~~~~

The layout and every figure of 3.0 stand (runs signoff-10 and
signoff-11 agree figure for figure). What 3.0.1 adds:

.. list-table::
   :header-rows: 1

   * - Target
     - Release 3.0.1
     - Run
   * - release run of the sign-off
     - SIGNOFF PASS, 31 passed
     - release-6
   * - mutants, 26 of 30 and 14 of 20 in control, design's testbench alone
     - 26 of 30, 20 of 20
     - signoff-11, release-6
   * - final DEF equal to 3.0's
     - equal (SHA-256 106c22a0)
     - signoff-11
   * - ``out_ready`` registers at most 0.09 ns before the mean
     - 0.010 ns slow, 0.015 ns fast (our own check)
     - signoff-11

Checks
~~~~~~

``make ci`` passed on a clean clone of 2c7beb3 with an empty HOME in 14.4
minutes (run ci-10, 11 passed). On 3.0.1 it checked the model's case files
of both buffer depths and ran the sign-off's lock, design, bench, coverage
and mutant checks, the 29 enable mutants of the clock gates, the three
mutants that the run ``waiting`` must catch, the proof about the half-band
control gate with its bad input, the testbench runs in the simulator with
the run list reader's bad input, the output stage's own testbench, the
four-state check of the control outputs, and the flow through placement
with its outline, pin, floorplan and placement checks and their bad inputs,
the equivalence proof and the early sign-off.

``make releases-check`` passed on a clean clone of 7727112 (run
releases-3, 14 passed, 39 minutes). It ran the function checks, enable
mutants, bench, output stage testbench, four-state check and flow of 2.0,
the function checks of 1.0, 1.1 and 1.2, the proof of the dropped-sample
count, the bad inputs of 1.2, and the bench, four-state check and flow of
1.0. Run signoff-11 rebuilt the final DEFs of 2.0, 1.2, 1.1 and 1.0 equal
to the released ones.

Rebuilding
~~~~~~~~~~

At 3.0.1, ``make signoff`` rebuilt releases 1.0, 1.1, 1.2 and 2.0 from a
clean checkout and checked each final DEF against the released one,
checked 3.0's outline reference against 2.0's DEF, built 3.0 from its RTL
to its views and ran the sign-off command on it. Our own checks followed:
routed timing, clock tree, outline, pins, TopMetal2, the views against the
block, the LEF against 2.0's, the scan shift simulation, the power with the
enable low, the grid current from the workload's activity and the clock
arrival at the ``out_ready`` registers. Last, the final DEF was checked
against 3.0's SHA-256. On later commits ``make signoff-3.0`` does the same.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Time on 8 cores
   * - ``make signoff`` at a55b947, ``make signoff-3.0`` on later commits
     - 1.0 to 2.0 rebuilt and checked, then 3.0 from its RTL, its views, its
       sign-off and our own checks
     - 57 minutes (run signoff-11)
   * - ``make r3-final``
     - the 3.0 layout from its RTL, to the GDS
     - about four minutes
   * - ``make r3-handoff``, ``make r3-views``
     - the views of 3.0, and their copy into ``views/3.0/``
     -
   * - ``signoff run signoff/cwd_rx_160.toml --release``
     - the release bars on the built 3.0.1
     - 26 minutes (run release-6)

Release 3.0
-----------

Release 3.0 is the 160 MHz speed grade of the block: a new layout that
closes the core clock at 6.25 ns at the slow corner and replaces 2.0 at
the top with the same die, signal pins and pin order. Its output buffer
holds 512 samples in two banks, and REVISION reads 0x0300
(:doc:`specification`, Release 3.0, ``runs/speed-1.rst`` and
``runs/speed-2.rst``). It is the layout of commit b12d4de.
``make signoff`` rebuilt 1.0, 1.1, 1.2 and 2.0 from a clean checkout of
that commit, found each equal to its released final DEF, and built 3.0
from its RTL. The sign-off command ended in SIGNOFF PASS on 3.0 (run
signoff-10), with the frozen table and every goal, and our own checks
passed on the same build. A run with ``--release`` on that build failed
on the mutant check alone (run release-5), because a release counts only
the design's own testbench, which catches 25 of 30 mutants against the bar
of 26 (:doc:`verification`, Mutants of 3.0). **Release 3.0 is therefore
signed off by the sign-off's record run but did not pass its release
run.**

What changed
~~~~~~~~~~~~

- Constraints: ``constraints/cwd_rx_160_func.sdc``, the core clock at
  6.25 ns with 0.1875 ns of setup uncertainty and the same outside delays
  in ns. Synthesis and every repair of the layout target it. The shift mode
  is 2.0's.
- Output buffer: two RM_IHPSG13_1P_256x48_c2_bm_bist banks behind the
  existing wrapper, 512 samples (6.55 ms at 160 MHz). Each bank's read data
  is registered at its pins behind a gate of its own, and the bank select
  comes after those registers. The counters are 10 bits, LEVEL reads
  ``[9:0]`` (0 to 512), and the read still reaches the output three cycles
  after it is issued. The two banks face each other across an 80 um
  channel on the east side.
- Gates: every gate of 2.0 stays at its own load rate, and two more clock
  the banks' read registers (110 in all). Beside each gated group a check
  compares its next value with its present value while the gate is closed,
  in place of 2.0's assertions, which repeated the enables.
- The half-band MACs are 2.0's. The MAC stage of the plan was built and
  taken out again, because synthesis for 6.25 ns closed the multiply
  without it and it cost about 0.6 mW (``runs/speed-2.rst``).
- The lanes' table lookup is written as continuous assignments and a table,
  with the same netlist, so the bench runs about twice as fast in
  Verilator. The bench's declared time is 95 s, from the sign-off's
  measurements (89 and 91 s).
- 5,646 registers (2.0: 5,336), 54 spare clusters.
- The testbench is 2.0's with ``release3/tb.patch``: REVISION 0x0300, a
  capacity of 512 in the overflow, marker-drop, level and dropped checks,
  and the two cases that follow the depth from ``tests/cases/release3``.
  Every run goes at 6.25 ns.
- CI runs on 3.0. 2.0's function checks, mutants, bench and flow moved to
  ``make releases-check``.

What the top takes over
~~~~~~~~~~~~~~~~~~~~~~~

- Liberty at 6.25 ns (``views/3.0/cwd_rx_*.lib``): the core clock's latency
  at the slow corner is 1.317 to 1.503 ns (mean 1.414 ns), against 1.417
  to 1.596 ns in 2.0.
- The LEF against 2.0's: size, signal pins and obstructions equal, every
  supply shape kept, one TopMetal1 shape added to each of VDD and VSS in
  the channel east of the second bank, new antenna figures
  (:doc:`integration`, Release 3.0).
- The output buffer's depth of 512 samples and LEVEL ``[9:0]``.
- REVISION 0x0300.
- The block's power at 160 MHz: 28.89 mW on the workload, 4.78 mW with the
  enable low.
- New scan chains (``views/3.0/cwd_rx_scan.txt``), 787 flops on each core
  chain.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Release 3.0
     - Run
   * - core clock 160 MHz at the slow corner, with OCV and 3% uncertainty
     - +0.112 ns worst setup slack in func at 6.25 ns
     - signoff-10
   * - hold at the fast corner, 50 ps uncertainty
     - +0.116 ns in func, +0.120 ns in shift
     - signoff-10
   * - scan shift 25 MHz
     - +4.212 ns worst setup slack at the slow corner
     - signoff-10
   * - workload power at most 30.0 mW at 160 MHz (the release's goal)
     - 28.89 mW
     - signoff-10
   * - ports, pins, pin order and outline of 2.0
     - equal (sign-off ``frozen``)
     - signoff-10
   * - throughput, 2,048 enabled cycles per sample
     - 2,048
     - signoff-10
   * - static IR drop at most 3%
     - 0.049%
     - signoff-10
   * - DRC and LVS with the kit's decks
     - 0 markers, LVS clean
     - signoff-10
   * - coverage 90% of lines and branches
     - 99.6% and 98.2%
     - signoff-10
   * - mutants, 26 of 30 and 14 of 20 in control
     - 25 of 30 with the design's testbench, 26 of 30 with the extra
       bench of our own; 19 of 20 in control
     - signoff-10, mut3
   * - insertion delay at most 1.65 ns (our own bound)
     - 1.503 ns at the slow corner
     - signoff-10

Views
~~~~~

The views of 3.0 are committed in ``views/3.0/``, and the rest are rebuilt
from the sources by ``make r3-handoff`` (sizes and SHA-256 in
``views/3.0/MANIFEST.txt``). Releases 1.0, 1.1, 1.2 and 2.0 still rebuild to
their released final DEFs (``make base-check``, ``make eco1-check``,
``make eco2-check``, ``make r2-layout-check``), and ``make signoff-2.0``
keeps 2.0's pending power row.

Release 2.0
-----------

Release 2.0 is a new layout of the whole block that replaces release 1.2
at the top without a change there: the die, pins, pin order, power grid and
constraints are 1.2's. It clock-gates every register group at its own load
rate, registers each lane's table address and bit in place of its product,
and reads REVISION as 0x0200 from tie cells (:doc:`specification`, Release
2.0). It is the layout of commit 885074b. ``make signoff`` rebuilt 1.0,
1.1 and 1.2 from a clean checkout of that commit, found each equal to its
released final DEF, and built 2.0 from its RTL. The sign-off command ended
in SIGNOFF OPEN on 2.0 (run signoff-8): every check passed, but the
workload power is 26.15 mW against the release's goal of 21.0 mW, which
stands in ``signoff/pending``. **Release 2.0 is not signed off.** Our own
checks passed on the same build.

What changed
~~~~~~~~~~~~

- 41 new clock gates, and a new enable on the half-band control gate, put
  1,686 registers that ran at the full clock but rarely change behind
  enables that are the OR of their own load conditions. The registers keep
  their conditions, and an assertion beside each gate fails if a register
  would load while its gate is closed.
- Each lane registers its 8-bit table address and its bit (9 registers)
  where 1.2 registered the 18-bit product. The depth from the port to the
  CIC input is unchanged. The block has 5,336 registers, 286 fewer than
  1.2.
- REVISION reads 0x0200. Each bit comes from its own tie cell, kept
  through synthesis and placed within 3 um of its response register, with
  a spare tie of the other value within 5 um, so a later metal-only change
  can set any value by moving one connection per bit.
- The 58 spare clusters of 1.1 are placed anew at the same pitch and with
  the same cells (:doc:`spare_table_2.0`).
- The testbench is 1.2's with the new REVISION value (``release2/tb.patch``).
  26 patches of the gate enables (``tests/cases/gate_*.patch``) are each
  caught by a run (``make r2-gate-bad``).
- CI now runs on 2.0 and took 14 minutes on a clean clone. The function
  checks and bad inputs of 1.0, 1.1 and 1.2 moved to
  ``make releases-check``.

What the top takes over
~~~~~~~~~~~~~~~~~~~~~~~

- The timing models of ``views/2.0``: the core clock's latency at the slow
  corner is 1.417 to 1.596 ns (mean 1.506 ns), against 1.241 to 1.498 ns
  (mean 1.354 ns) in 1.2, so a top balanced to 1.2's models must balance its tree again.
- The block's power: 26.15 mW on the workload and 4.06 mW with the enable
  low, at the typical corner. The models carry no power, so the top's
  budget and grid take these figures (:doc:`integration`, Release 2.0).
- The abstract: equal to 1.2's in size, pins and obstructions, but with new
  antenna figures on the pins.
- The new scan chains (``views/2.0/cwd_rx_scan.txt``) and REVISION 0x0200.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.0
     - Run
   * - workload power at most 21.0 mW (the release's goal)
     - 26.15 mW, open in ``signoff/pending`` after three attempts
       (``runs/power-1.rst``)
     - signoff-8
   * - core clock 142.86 MHz at the slow corner, with OCV
     - +0.612 ns worst setup slack in func at 7.0 ns
     - signoff-8
   * - hold at the fast corner, 50 ps uncertainty
     - +0.121 ns in func, +0.129 ns in shift
     - signoff-8
   * - scan shift 25 MHz
     - +4.446 ns worst setup slack at the slow corner
     - signoff-8
   * - ports, pins, pin order and outline of 1.2
     - equal (sign-off ``frozen``)
     - signoff-8
   * - static IR drop within 3% per rail
     - 0.042% (0.50 mV) at the workload's power
     - signoff-8
   * - port registers within 300 ps of the mean arrival
     - 90 ps, clock skew 0.175 ns
     - signoff-8
   * - insertion delay at most 1.6 ns (our own bound)
     - 1.596 ns at the slow corner
     - signoff-8
   * - registers that capture ``out_ready`` (a bound of 3.0)
     - not checked
     -
   * - output buffer of 3.6 ms of samples at the output rate
     - 256 samples, 3.67 ms at 142.86 MHz
     - signoff-8
   * - throughput, 2,048 enabled cycles per sample
     - 2,048
     - signoff-8
   * - size of about 31,000 cells
     - 37,253 cells, 5,336 scan flops
     - signoff-8
   * - die area at most 1,725,000 um2
     - 1,714,940 um2, 56.9% utilization
     - signoff-8
   * - DRC and LVS without waiver
     - 0 markers, LVS clean
     - signoff-8
   * - mutants
     - 90%, and 95% in control
     - signoff-8
   * - coverage 90% of lines and branches
     - 99.4% of lines, 97.2% of branches
     - signoff-8
   * - timing models against the block
     - passes ``make r2-check-views``
     - signoff-8

Open
~~~~

The power goal is missed, and the README's open items stand. The run with
``--release`` on the 2.0 build passed every check but that goal, which a
release may not leave open, and ended in SIGNOFF FAIL (run release-4).

Views
~~~~~

The views of 2.0 are committed in ``views/2.0/``. The rest are rebuilt from
the committed sources by ``make r2-handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - SHA-256
   * - ``cwd_rx.gds``
     - 49,406,344
     - ``96ae53d54de7a608d4b45d5c023aa1629f80a71ec68a8e29d94532a63c392431``
   * - ``cwd_rx.v``
     - 7,564,983
     - ``d0b315ee591f82b0b6e54930fe0ce22a2abd49a48f73549cb7d5f947a42b1306``
   * - ``cwd_rx_slow.spef``
     - 42,739,173
     - ``0b146a4ae3fe779e2a407cd68875932d3432b3c912475eb572de28b0de9a1cea``
   * - ``cwd_rx_typ.spef``
     - 42,739,170
     - ``447124cc2f8009192b2227482d2437582360d94d23fcc1df0d1f1ba165903663``
   * - ``cwd_rx_fast.spef``
     - 42,739,173
     - ``14b191deaa8aea8c56a9e61752343ee70ef56d6d6f176ff9303278b62e7787d3``

Rebuilding
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Time on 8 cores
   * - ``make signoff``
     - 1.0, 1.1 and 1.2 from a clean checkout, each checked against its
       released DEF, then 2.0 from its RTL, its views, its sign-off and our
       own checks
     - 47 minutes (run signoff-8)
   * - ``make r2-final``
     - the 2.0 layout from its RTL, to the GDS
     - about 2 minutes
   * - ``make ci``
     - the CI of the head release
     - 14 minutes on a clean clone
   * - ``make releases-check``
     - the function checks and bad inputs of 1.0, 1.1 and 1.2
     - 21 minutes (run releases-1)

Release 1.2
-----------

Release 1.2 adds the read-only register REVISION (0x109), which reads
0x0102, the major release 1 and the minor release 2 (:doc:`interface`). It
is made as a metal-only ECO on the routed layout of release 1.1
(:doc:`specification`, Release 1.2). It is the layout of commit 990c940.
``make signoff`` rebuilt 1.0 and 1.1 from a clean checkout of that commit,
found both equal to their released final DEFs, applied the change, and the
sign-off command ended in SIGNOFF PASS on 1.2 with its figures recorded,
its frozen table and its goals (run signoff-6). A run with ``--release`` on
the 1.2 build ended in SIGNOFF PASS with nothing open (run release-3).

What changed
~~~~~~~~~~~~

- The RTL patch adds REVISION to the read multiplexer of the command
  decoder. Nothing else in the function changes.
- The layout change uses 8 spare cells of 1.1: two multiplexers in front of
  ``resp_data[1]`` and ``resp_data[8]``, an inverter and a NAND that turn
  the clusters' tie-low into the two 1 bits, and two NANDs, a NOR and a
  buffer for the select. It adds, removes, moves and resizes no cell, and
  it rewires 19 nets. The masks that changed are Metal1, Via1, Metal2, Via2
  and Metal3. Via3 and everything above it are unchanged, as the sign-off's
  frozen check found (``runs/eco-2.rst``).
- The 14 bits that read 0 take 0 from 1.1's read multiplexer. A later value
  that sets one of them needs one more spare multiplexer.
- The testbench has the run ``revision``, a longer ``dropped`` run with a
  read taken with the enable low, a ``config`` run that accepts only the
  paused boundary the interface gives, and a reset start that makes runs
  from a random start state real tests. A saturation run
  (``make eco2-saturation``) reaches 0xFFFF and one drop more outside the
  sign-off bench.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target of the specification
     - Release 1.2
     - Run
   * - core clock 142.86 MHz at the slow corner, with OCV
     - +0.345 ns worst setup slack in func at 7.0 ns, on the new path into
       ``resp_data[1]``
     - signoff-6
   * - hold at the fast corner, 50 ps uncertainty
     - +0.065 ns in func, +0.073 ns in shift
     - signoff-6
   * - scan shift 25 MHz
     - +5.028 ns worst setup slack at the slow corner
     - signoff-6
   * - the base layers of 1.1, Via3 and above held, and the goals of the
       change
     - 0 cells added, removed, moved or resized, 19 nets rerouted, all
       within their goals
     - signoff-6
   * - static IR drop within 3% per rail
     - 0.055% (0.66 mV) at the workload's 42.6 mW
     - signoff-6
   * - die area at most 1,725,000 um2
     - 1,714,940 um2, as 1.0 and 1.1
     - signoff-6
   * - DRC and LVS without waiver
     - 0 markers, LVS clean
     - signoff-6

Closed in this release
~~~~~~~~~~~~~~~~~~~~~~

- REVISION, with its run and the eight review cases of R5-7.
- Mutants of the DROPPED count: bits 4 to 7 stuck at 0 are now killed by
  the ``dropped`` run, and the saturation run reaches 0xFFFF. Bits 8 to 15,
  the saturation constant and a missing saturation still rest on the proof
  and on that run (:doc:`verification`).
- No run read DROPPED with the enable low. ``dropped`` now does.
- The ``resets`` failure from a random start state was a simulation
  artifact: the resets were low from time zero, so no asynchronous clear
  ran until each flop's first clock edge. The testbench now gives the
  clears a real edge, and every run passes from random starts.
- The interface's paused-boundary rule for writes now states the RTL's
  behaviour, and ``config`` accepts only that boundary.
- The worst-path excerpt and the grid current report were rerun on 1.2
  (``runs/worst-paths-1.2.txt``, ``runs/grid-current-1.2.txt``).
- The ECO's timing check reads the sign-off's kind of extraction and agreed
  with the sign-off to within 1 ps on the changed path, where 1.1's flow
  read the new logic 130 ps better.

Open
~~~~

The open items of the README stand. None of them is a miss of the
sign-off, and ``signoff/pending`` is empty.

Views
~~~~~

The views of 1.2 are committed in ``views/1.2/``. The abstract is equal to
1.1's byte for byte, since no cell moved and no pin changed. The rest are
rebuilt from the committed sources by ``make eco2-handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - SHA-256
   * - ``cwd_rx.gds``
     - 48,906,608
     - ``bba672ec3aee7f64f8d04e0cb42f5d41b3c4eb52c249ed0ecf16f1200d576281``
   * - ``cwd_rx.v``
     - 7,572,405
     - ``934ba3e5ce126eb076eaf00a66ac8e4438f72254e5f0a32a20ee743f0e3d8075``
   * - ``cwd_rx_slow.spef``
     - 42,912,963
     - ``d326c0f0fbf8344baba4f1d04dce07a17d32db85f5901947052da24602aadb5e``
   * - ``cwd_rx_typ.spef``
     - 42,912,960
     - ``7622ac127dcfa986f394e2852f88dbc4258167599cbfee39b7a7ae166fbc18d0``
   * - ``cwd_rx_fast.spef``
     - 42,912,963
     - ``4f75bd741df6835525fdb6b63aa89baad1b7452311235dd21e35f601a6040334``

Rebuilding
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Time on 8 cores
   * - ``make signoff``
     - 1.0 and 1.1 from a clean checkout, each checked against its released
       DEF, then the 1.2 change, its views, its sign-off, the timing check
       and our own checks
     - 38 minutes (run signoff-6)
   * - ``make eco2``
     - the change on a built 1.1, to the GDS
     - under a minute
   * - ``make eco2-handoff``
     - the views of 1.2 in ``build/eco2/handoff/``
     - about 2 minutes once the layout exists
   * - ``signoff run signoff/cwd_rx_eco2.toml --release``
     - the release bars on the built 1.2
     - 16 minutes (run release-3)

Release 1.1
-----------

Release 1.1 adds the read-only register DROPPED (0x108), which counts the
samples dropped at a full output buffer since its last read, clears on its
own read and holds at 0xFFFF (:doc:`interface`). It is made as an ECO on the
routed layout of release 1.0 (:doc:`specification`, Release 1.1). It is the
layout of commit ceb38df. ``make signoff`` rebuilt 1.0 and then 1.1 from a
clean checkout of that commit, and the sign-off command ended in SIGNOFF
PASS on 1.1 with its figures recorded, its frozen table and its goals, and
on 1.0 (run signoff-5). A run with ``--release`` on the 1.1 build ended in
SIGNOFF PASS with nothing open (run release-2).

What changed
~~~~~~~~~~~~

- The RTL patch adds ``dropped_count`` to the output stage and the read of
  0x108 to the command decoder. Nothing else in the function changes.
- The ECO copied 627 gates and 16 scan flops into 1.0's database, removed
  the 414 gates and buffers of the old cones, added 42 isolating buffers,
  20 repair buffers and 3 hold buffers, and resized 23 of the new cells.
  Ports, pins, pin order, outline, the clock tree and the placement of every
  other cell are those of 1.0 (``runs/eco-1.rst``).
- 58 clusters of spare cells, 348 spare gates and flops with 116 tie cells,
  are ready for a change in metal alone (:doc:`integration`, Spare cells).
- Chain 5 holds 797 flops, and the other chains are unchanged.
- The testbench has the run ``dropped``, and the count's saturation is
  proved (``make eco-proof``).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target of the specification
     - Release 1.1
     - Run
   * - core clock 142.86 MHz at the slow corner, with OCV
     - +0.612 ns worst setup slack in func at 7.0 ns
     - signoff-5
   * - hold at the fast corner, 50 ps uncertainty
     - +0.065 ns in func, +0.073 ns in shift
     - signoff-5
   * - scan shift 25 MHz
     - +5.028 ns worst setup slack at the slow corner
     - signoff-5
   * - the frozen layout of 1.0 and the goals of the change
     - 1,172 cells added, 414 removed, 0 moved, 1,957 nets
       rerouted, all within their goals
     - signoff-5
   * - static IR drop within 3% per rail
     - 0.055% (0.66 mV) at the workload's 42.6 mW
     - signoff-5
   * - die area at most 1,725,000 um2
     - 1,714,940 um2, as 1.0
     - signoff-5
   * - DRC and LVS without waiver
     - 0 markers, LVS clean
     - signoff-5

Closed in this release
~~~~~~~~~~~~~~~~~~~~~~

- The dropped-sample count, with its run, its proof and the five new
  collision rows of the interface.
- Five survivors of 1.0's mutant check: one is killed by the ``config``
  run, and four are shown equivalent (:doc:`verification`).
- The README and these notes name release 1.0 by its commit, since the
  repository carries no tag.
- ``doc/images/placed.png`` shows the released placement.
- The ECO stages read the mode constraints themselves. 1.0's floorplan
  stage wrote its constraints after scan replacement without the two
  ``set_false_path -hold`` crossing exceptions (STA-3139 in its log), so
  1.0's placement ran without them. Its clock-tree stage reread the mode
  constraints, so the later stages of 1.0 were complete, and 1.0's flow is
  left as it is.
- The GDS of 1.1 is written without a date, so the sign-off compares its
  manifest with the rebuilt views.

Open
~~~~

The open items of the README stand. None of them is a miss of the
sign-off, and ``signoff/pending`` is empty.

Views
~~~~~

The views of 1.1 are committed in ``views/1.1/``. The abstract is equal to
1.0's byte for byte, since pins and outline are frozen. The rest are
rebuilt from the committed sources by ``make eco-handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - SHA-256
   * - ``cwd_rx.gds``
     - 48,890,516
     - ``4b60224e665966a50731aab19d379a9d007fd9b232aac26054df6f54deeea507``
   * - ``cwd_rx.v``
     - 7,571,922
     - ``0d7fd90e274463c82ee29f263fc131d001275bdd9251a1de316ed7e09ac9862b``
   * - ``cwd_rx_slow.spef``
     - 42,894,105
     - ``904617edc054d2f054552834f426ea2737787f71d33595bf7773fc557cc4bb9f``
   * - ``cwd_rx_typ.spef``
     - 42,894,102
     - ``2c24d16bd51dac4746eb8595e9a5e6e13246a6446006f4392f0168f4594df7ff``
   * - ``cwd_rx_fast.spef``
     - 42,894,105
     - ``0f5e393b34d2454c93bade4f6bfd603a05655677420031d108e0d0ac89495a6a``

Rebuilding
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Time on 8 cores
   * - ``make signoff`` at ceb38df, ``make signoff-1.1`` on later commits
     - 1.0 from a clean checkout, the change, the views and the sign-off of
       1.1 with our own checks (at ceb38df also ``make signoff-1.0``)
     - 75 minutes (run signoff-5)
   * - ``make eco``
     - the change on a built 1.0, to the GDS
     - about 40 seconds
   * - ``make eco-handoff``
     - the views of 1.1 in ``build/eco/handoff/``
     - 30 seconds once the layout exists
   * - ``signoff run signoff/cwd_rx_eco1.toml --release``
     - the release bars on the built 1.1
     - 18 minutes (run release-2)

Release 1.0
-----------

Release 1.0 of cwd_rx is the layout of commit 764be1a, which
``git checkout 764be1a`` gives. ``make signoff`` rebuilt it from a clean
checkout of that commit and the sign-off command ended in SIGNOFF PASS with
its figures recorded (run signoff-4). A second run of the command with
``--release`` on the same build ended in SIGNOFF PASS with nothing open
(run release-1). No tag marks the commit, because only the branch is
handed on. Later commits leave the RTL, constraints and layout scripts of
1.0 as they are: ``make signoff-1.0`` rebuilds and signs off the same
layout, and ``make base-check`` compares its final DEF with the SHA-256 of
run signoff-4 (``0d434904...ec7c59``).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target of the specification
     - Figure
     - Run
   * - core clock 142.86 MHz at the slow corner, with OCV
     - +0.761 ns worst setup slack in func at 7.0 ns
     - signoff-4
   * - hold at the fast corner, 50 ps uncertainty
     - +0.066 ns in func, +0.080 ns in shift
     - signoff-4
   * - scan shift 25 MHz
     - +5.043 ns worst setup slack at the slow corner
     - signoff-4
   * - fabric clock 50 MHz, asynchronous
     - met in both modes, crossings bounded at 7 ns
     - signoff-4
   * - setup uncertainty 3%, hold uncertainty 50 ps
     - in both SDC files, checked by the sign-off
     - signoff-4
   * - input and output delays at the ports
     - as specified, from the mean arrival at the port registers; port
       registers within 151 ps of it
     - signoff-4
   * - throughput of one sample per 2,048 enabled cycles
     - 2,048
     - signoff-4, bench
   * - latency from the bitstream port to the CIC input, at most 8 cycles
     - 5 cycles
     - signoff-4, bench
   * - stall test bit-exact on RTL and routed netlist
     - passes on RTL, synthesized and routed netlists
     - signoff-4, bench and gatesim
   * - 2:1 rectangle at 53% starting utilization
     - core 1,821.6 x 907.2 um, die 1,714,940 um2 (goal at most
       1,725,000), 56.8% after the tree and repair
     - signoff-4
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1,
       TopMetal2 for the chip
     - no wire above Metal5, no shape on TopMetal2
     - signoff-4, ``make check-topmetal2``
   * - static IR drop within 3% per rail
     - 0.055% (0.66 mV) at the workload's 42.4 mW
     - signoff-4
   * - pins on the south edge in the AFE and packetizer order
     - passes the pin check
     - signoff-4, ``make check-pins``
   * - full scan and clock gating
     - 5,606 scan flops in 8 chains, 67 clock gates; every chain flushed
     - signoff-4, ``make scan-sim``
   * - size of about 31,000 cells
     - 37,193 cells (the element count stays at 32)
     - signoff-4
   * - DRC and LVS without waiver
     - 0 markers, LVS clean
     - signoff-4

Closed in this release
~~~~~~~~~~~~~~~~~~~~~~

- Global routing of the east die margin: the output buffer stands one
  channel off the east edge above a band sized for the output stage and the
  command logic, and global routing leaves no gcell edge over the adjusted
  capacity (``runs/route-4-east-channel.rst``).
- Antenna protection at the pins: a diode beside the first gate of each
  read input, and antenna values on every pin of the abstract.
- A top-level run for a marker whose sample is dropped (``marker_drop``).
- Hand-off views committed and compared by the sign-off, SPEF files at the
  sign-off's RC corners, and a check of the timing models against the
  block.
- Current density of the power grid (``runs/grid-current.rst``) and the
  worst paths of the final layout (``runs/worst-paths.rst``).

Open
~~~~

The open items of the README stand: the cell count above the estimate, the
bounds that the timing models leave out, the parts of the equivalence that
rest on simulation, the flow's own extraction and the grid current check's
single activity. None of them is a miss of the sign-off, and
``signoff/pending`` is empty.

Views
~~~~~

The views are described in :doc:`integration`. The abstract, the six timing
models, the two SDC files and the scan chain list are committed in
``views/``. The rest are rebuilt from the committed sources:

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - SHA-256
   * - ``cwd_rx.gds``
     - 48,128,974
     - ``1fcc47d629e0bb3ac41be26f03d1cfb9c9f8aef61b609d1d0b0962cb8ca23aa3``
   * - ``cwd_rx.v``
     - 7,513,305
     - ``9a177cbd600e02378af6c5590f4f7530cdd34b282baf1f09c24979637af8acaf``
   * - ``cwd_rx_slow.spef``
     - 42,120,176
     - ``612a84530f0d523dedff090798962221fdf7d90963d3ddd7e1b99a9407ae4177``
   * - ``cwd_rx_typ.spef``
     - 42,120,173
     - ``98cb3512842d3205a91da13bf1710bbcb723c623bddd0f6ee490a1216826c1e9``
   * - ``cwd_rx_fast.spef``
     - 42,120,176
     - ``bea16880fd0028ba47883800ec4f7d7019efc0c6a8cb34c9af8823d47ce73682``

The GDS carries the date on which it was written, so a rebuild gives a new
SHA-256 for it with the same layout. The netlist and the SPEF files come out
the same from every build.

Rebuilding
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Time on 8 cores
   * - ``make signoff``
     - every stage from a clean checkout to the GDS, the views, the
       sign-off command and our own checks
     - 40 minutes (run signoff-4), of which the sign-off's DRC takes 33
   * - ``make handoff``
     - the views in ``build/handoff/`` from the final layout
     - 30 seconds once the layout exists
   * - ``signoff run signoff/cwd_rx.toml --release``
     - the release bars on a built layout
     - 14 minutes (run release-1)
