Bench time of release 2.0 in Verilator (bench-time-1)
=====================================================

The sign-off builds the testbench in Verilator and runs it once for each
entry of the design file. Release 1.2's eleven runs took 32.1 s in run
signoff-6, and 2.0's took 137 s in run signoff-8, against the bench budget
of 40 s. We traced the difference to two causes in the RTL. The larger one is
how the lanes' table lookup is written in 2.0, which Verilator cannot turn
into compact code. The other is the 32 steering clock gates of the lanes,
which cost time in any coding. A rewrite of the lookup alone removes about
half of the extra instructions and some 85% of the extra wall time, and
gives exactly the same netlist from synthesis.

Method
------

Both benches were built under ``build/bench_time`` with the sign-off's own
Verilator command line, copied from ``build/release2/signoff/bench``
(``--timing --x-initial unique --x-assign unique --output-split-cfuncs
1000``, compiled with ``-O1``) and its cell models, but without its clock
and reset probes, which are the same for both. 1.2 used the sources of
``build/eco2/src``, 2.0 those of ``release2/rtl`` with the patched testbench
of ``build/release2/src``. Every run was started as the sign-off starts it,
from the project's root with ``+verilator+seed+1`` and ``+period_ns=7``.

The machine was shared with other jobs (load 6 to 9 on 15 cores), so wall
times vary by up to 40% between repeats. Instruction counts from callgrind
repeat exactly, and they are the main measure below. Each callgrind and
cachegrind run is ``+test=kbounds +seed=6`` (261 us of simulated time,
about 37,000 core cycles). Wall times are five runs of ``+test=config
+seed=5`` (650 us).

Where the time goes
-------------------

2.0 executes 1.75 times the instructions of 1.2, but runs 3.3 times slower,
because its model no longer fits the instruction cache. The generated C++
grew from 10.0 to 30.5 MB and the machine code from 1.63 to 3.53 MB, and
cachegrind counts 156.6 million first-level instruction misses over the run
against 57.5 million for 1.2. perf shows no single hot function in 2.0. The
time is spread over some 400 small functions of the register update and
combinational stages (``nba_sequent`` and ``nba_comb``), where 1.2 spent
half of its time in the trigger and dispatch code.

The lookup is the largest part. In 2.0 each lane folds its address through
the function ``fold``, which calls ``quarter_sine`` twice, and it does this
twice per lane: once from the registered ``mixer_address`` for the product
and once from the live ``address`` for the latency check's ``mix_i`` and
``mix_q``. Verilator inlines each of these 128 calls as a seven-level
decision tree over the 65 table entries, keeps the function's locals as
members of the model, and merges the tree of the registered path into the
update function of each lane's mixer register. 1.2 looked up once per lane,
with plain continuous assignments. The symbols of ``quarter_sine`` appear
73,728 times in 2.0's generated code and not at all in 1.2's.

The clock gates are the second part. 2.0 has 108 gate cells against 1.2's
67, and 32 of the 41 new ones are the lanes' steering gates. Each gate is a
latch that Verilator evaluates on both clock edges, and each gated clock is
a trigger of its own, with its own update functions. Taking the steering
gates out of a scratch copy (which changes the design, so this only
measures them) saved 0.33 G instructions, about 280 instructions per gate
and core cycle. The lane assertion that comes with each steering gate
costs 1.5% of the run.

.. list-table:: Instructions and time by build (kbounds for instructions
   and misses, config for wall time)
   :header-rows: 1

   * - Build
     - Instructions (G)
     - Machine code (MB)
     - I-cache misses (M)
     - config, best / mean (s)
   * - 1.2
     - 1.242
     - 1.63
     - 57.5
     - 1.14 / 1.55
   * - 2.0 as released
     - 2.179
     - 3.53
     - 156.6
     - 4.59 / 5.17
   * - 2.0, lookup as continuous assignments
     - 1.763
     - 2.08
     -
     - 1.89 / 2.36
   * - 2.0, table as a constant array
     - 1.814
     - 1.92
     -
     - 1.79 / 2.50
   * - 2.0, both rewrites
     - 1.691
     - 1.71
     - 81.6
     - 1.50 / 2.08
   * - both, without the lane assertion (measure only)
     - 1.665
     - 1.71
     -
     - 1.52 / 2.20
   * - both, without the steering gates (measure only)
     - 1.359
     - 1.63
     - 48.1
     - 1.37 / 1.62
   * - both, one-line latch in the gate model (measure only)
     - 1.294
     - 1.64
     -
     - 1.33 / 1.54

Of the 0.937 G instructions that 2.0 adds to the kbounds run, the lookup
coding accounts for 0.488 G (52%), the steering gates with their assertions
for 0.332 G (35%), and the rest for 0.117 G (13%). The rest is the nine
other new gates, the adder trees' ``started`` flop, the half-band control
enable and the tie cells, which we did not separate.

The gate cell's model is the sign-off's own, generated from the Liberty
function as a latch with a four-branch condition. Written as one line
(``if (!CLK) statet = GATE | SCE``) it ran 0.40 G instructions faster over
all 108 gates. We note this only as a measure, since the RTL cannot change
the model.

Rewrites of the lookup
----------------------

Two rewrites of ``cwd_lane.sv`` keep the function and the netlist:

* The lookup as continuous assignments, as in 1.2, with separate
  ``near_value`` and ``far_value`` for the registered and the live address
  and no ``fold`` function.
* The quarter wave as a 65-entry ``localparam`` array, so that
  ``quarter_sine`` returns an array element instead of a ``case``.

Both together took 2.0 from 2.179 to 1.691 G instructions and from 3.53 to
1.71 MB of machine code, and config from 5.17 to 2.08 s on average. With
each rewrite synthesis gave a netlist byte for byte equal to the one of
``build/release2/synth`` (37,257 cells, 798,016 um2), and Yosys proved the rewritten lane equal to 2.0's
(``equiv_induct`` with the gate cell as a wire, lane 5). The same proof
fails on a copy with one table entry changed (147 to 146). Every run of the
rewritten bench passed in Verilator, and config passed in the simulator.

The array form removes the 65 ``case`` items of ``quarter_sine`` from the
branch count of the coverage check, and either rewrite changes the text
from which the mutant draw of ``cwd_lane`` is taken. Neither check was
run on the rewrite.

The project's own Verilator build (the options of ``tools/sim.mk`` with the
kit's cell models) gains about as much. There config ran at 122 to 171 us
of simulated time per second on 2.0 as released and at 236 to 359 us/s with
both rewrites, and the machine code shrank from 2.84 to 1.14 MB.

Whole bench
-----------

All eleven entries of 2.0's design file ran serially, as the sign-off runs
them, on the loaded machine. The dropped run (10 ms simulated) and the
overflow and marker_drop runs (4 ms each) make up 18 of the 21 ms of
simulated time and most of the wall time.

.. list-table:: Whole bench, eleven runs in series (s)
   :header-rows: 1

   * - Build
     - First pass
     - Second pass
     - First nine entries (first pass)
   * - 1.2
     - 47.6
     - 44.8
     - 27.4
   * - 2.0 as released
     - 173.6
     - 168.6
     - 93.0
   * - 2.0, both rewrites
     - 63.4
     - 61.0
     - 33.1

1.2's bench took 32.1 s on a quiet machine in run signoff-6 and 44.8 to
47.6 s here, so the machine ran about 1.45 times slower than quiet. Scaled
the same way, 2.0 as released needs about 120 s and the rewritten 2.0 about
43 s, both over the budget of 40 s. A declared time for 2.0 as released
must therefore cover about 120 s on a quiet machine and 175 s on one as
loaded as ours (signoff-8 saw 137 s). With the lookup rewritten and the
steering gates kept, the bench needs about 43 s on a quiet machine, so the
long runs would have to be shortened to come under 40 s.

Not checked
-----------

The sign-off was not run on the rewritten RTL, so its coverage, mutant and
gate-level checks of it are open. Wall times were not taken on a quiet
machine. In the project's own Verilator build only config was timed, and
the simulator's run time was taken from one run of config (5.6 s before and
6.0 s after the rewrite). The remaining 13% of the extra instructions was
not split by cause.
