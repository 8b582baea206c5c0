Release 3.0.1 bench run and checks (waiting-1)
==============================================

These runs took the 3.0 sources with ``release3/tb2.patch`` (the run
``waiting``) as committed in 0b45ed0, with the RTL of 3.0 unchanged, and
the routed 3.0 layout that the build of b12d4de gave (the final DEF of run
signoff-10, SHA-256 106c22a0).

Mutant check
------------

``signoff run signoff/cwd_rx_160.toml --only mutants -j 8`` with its own
output folder, 902 s::

   PASS  mutants      2 of 2 items passed, 902 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 8 (all): release3/rtl/cwd_nco.sv:290: u_nco.group_apply is never reset
           note: survivor 18 (all): release3/rtl/cwd_halfband.sv:444: u_halfband.preadd_valid stuck at 1
           note: survivor 22 (all): release3/rtl/cwd_lane.sv:44: bit 0 of a constant inverted in 'index <= 7'd64', ...
           note: survivor 26 (all): release3/rtl/cwd_output.sv:204: 'dropped_count != 16'hFFFF' stuck at 1, ...
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Draw
     - 3.0 bench (release-5)
     - 3.0.1 bench (waiting-1)
     - Bar
   * - all modules, design's testbench alone
     - 25 of 30
     - 26 of 30
     - 26 (85%)
   * - control logic, design's testbench alone
     - 19 of 20
     - 20 of 20
     - 14 (70%)

The survivors ``command_pending`` never reset and the marker sent ahead of
a waiting response are now caught by the design's testbench. The four
left are listed with their reasons in ``doc/verification.rst``.

Bench time
----------

``--only bench -j 4``, 79 s for the check, with the note ``the runs took
92 s in all``. Per run, from the Verilator logs: ``dropped`` 42.0 s,
``overflow`` 21.2 s, ``marker_drop`` 18.4 s, ``waiting`` 1.7 s, and the
other eight 0.3 to 1.9 s each. The machine ran the mutant check and a
formal proof beside it (load about 4 on 15 cores).

Mutants of the run
------------------

``make -j3 r3-waiting-bad``, 2 min 55 s::

   waiting: fails on extra_coef_reset.patch with "the waiting write was not cancelled"
   waiting: fails on extra_marker_response.patch with "markers in the drain, 5 expected"
   waiting: fails on gate_output_read_dropped.patch with "LEVEL reads 1 with the uplink ready and the enable low for a frame"
   r3-waiting-bad: 3 mutants, each caught by the run waiting

On the unchanged RTL the run passes in 100,845 core cycles. It finds the
longest wait of a command for the engine in fabric slot 744, 7 cycles, and
the write lands from a reset 14 edges after its last word on::

   waiting: drain order MRSRSRSRSRMRSRSRMRSRSRMRSRSRMRSRSRSRSRSR
   waiting: 5 markers, 4 of them behind a pending response
   waiting: 92 reads, the read at fabric slot 744 waits 7 core cycles for the engine
   waiting: core reset 10 edges after the write's last word, 0000 read, old allowed
   waiting: core reset 13 edges after the write's last word, 0000 read, old or new allowed
   waiting: core reset 14 edges after the write's last word, ffff read, old or new allowed
   waiting: core reset 20 edges after the write's last word, ffff read, new allowed

Arrival at the out_ready registers
----------------------------------

``make r3-ready-arrival`` on the routed 3.0 layout, the same SPEF as the
clock report. ``out_ready`` reaches 65 registers (the output register,
``queue_head``, ``popped_count``, ``marker_sent`` and
``response_taken``), all on D pins::

   core_clk: 5509 registers, mean 1.414 ns
   out_ready: 65 registers through 178 nets
   pass: out_ready register lead before the mean        0.010 ns  limit 0.090
   info: worst setup slack from out_ready               0.750 ns to u_output.popped_count[9]$_DFFE_PP0P_/D

At the fast corner the worst lead is 0.015 ns (mean 0.638 ns). The slack
comes from the clock report's nominal SPEF; the worst-path report, on the
corner-scaled hand-off SPEF, gives 0.716 ns for the same path.
``make r3-ready-arrival-bad`` runs the check with a limit of -0.10 ns,
which it fails as it must.
