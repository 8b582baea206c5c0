Equivalence of the placed netlist
=================================

The placed netlist is proved against the RTL in four jobs. A second
synthesis run, the proof build, keeps the output stage (``cwd_output``) as a
module with the ports of the RTL and flattens everything else. Scan is held
off (``scan_en`` at 0) in every job, and the scan outputs of placement are
left out of the last one.

.. list-table::
   :header-rows: 1

   * - Job
     - Reference
     - Netlist
     - Registers
   * - top
     - RTL, output stage as a box
     - top of the proof build, output stage as a box
     - matched after reset
   * - output
     - RTL of ``cwd_output``
     - ``cwd_output`` of the proof build
     - matched after one clock of its reset
   * - split
     - synthesized netlist
     - proof build
     - paired by name
   * - place
     - synthesized netlist
     - placed netlist
     - paired by name

The first two jobs show that the proof build does what the RTL does, the
third carries that over to the flat netlist and the fourth to placement.
The output stage is proved from one clock of its own reset. The core reset
synchronizer passes every assertion of ``core_rst_n`` that a clock edge
samples on to that reset for at least as many edges, so the unit proof
covers every reset of the top.

Cause
-----

The output queue has five entries (``QUEUE_DEPTH``, ``rtl/cwd_output.sv``
line 30) behind a 3-bit index (``queue_head``, line 60). Two lines read it
by that index::

   238:  assign head_marker = queue_marker[queue_head];
   268:        out_data <= queue_data[queue_head];

For ``queue_head`` of 5 to 7 the language gives x. After reset the index
only counts from 0 to 4, so the x is never reached in operation. The
checker takes an x of the RTL as a value that the netlist must match
whatever it is, so it has to show first that ``queue_head`` never passes 4.
On the output stage alone it finds this in seconds. On the flat design its
search for a relation between the registers gave up after 24 minutes,
naming the data pins of ``u_output.out_data`` and the NAND4 gates of the
word selection in front of them, where synthesis had picked its own values
for indexes 5 to 7.

A diagnosis run that let every x of the RTL take any value passed the whole
flat design in 16 s, so nothing else stands in the way. That setting is not
used in the flow, because it would pass any value at every x of the RTL.

Fix
---

The RTL now selects the head of the queue with a select that names every
entry, so indexes 5 to 7 read entry 0 and the RTL holds no x there. That is
a change of behaviour only in states that reset never reaches, and every
testbench run passes unchanged. A first fix in synthesis alone (fixing the
values of reads past the end as the text is read) took the flat netlist
from 37,201 to 37,218 cells and is no longer needed, so it was taken out
again.

The proof build still splits the design at the output stage, because each
part is then decided in seconds (table below), which keeps the check short
enough for every landing.

Results
-------

Times were taken with 6 threads on 6 cores. Log excerpts are in
``tools/logs/equivalence.txt``.

.. list-table::
   :header-rows: 1

   * - Job
     - Settings
     - Time
     - Verdict
   * - RTL against placed netlist
     - no reset named
     - 8.8 min
     - inconclusive (exit 2), no relation found
   * - RTL against placed netlist
     - reset held 4 cycles
     - 23.6 min
     - inconclusive (exit 2), search budget used up
   * - RTL against synthesized netlist
     - no reset named
     - 8.6 min
     - inconclusive (exit 2), no relation found
   * - RTL against synthesized netlist
     - reset held 4 cycles, unset registers chosen after reset
     - 24.1 min
     - inconclusive (exit 2), search budget used up
   * - output stage synthesized alone against its RTL
     - reset held 4 cycles
     - 14 s
     - equivalent (exit 0)
   * - proof build
     - output stage kept with its ports
     - 11 s
     - 37,085 cells
   * - top
     - as the old RTL job, output stage as a box
     - 8 s
     - equivalent (exit 0)
   * - output
     - reset held 1 cycle
     - 2 s
     - equivalent (exit 0)
   * - split
     - strict, registers paired
     - 22 s
     - equivalent (exit 0)
   * - place
     - strict, registers paired
     - 2 s
     - equivalent (exit 0)
   * - ``make equivalence``
     - all of the above from a synthesized and placed design
     - 47 s
     - pass

To check that the chain still finds a real fault, we changed one gate in
scratch copies of the netlists. In the placed netlist the AND gate
``_33018_`` in front of ``u_output.out_data[43]`` became an OR, and the
place job failed (exit 1) in 2 s, naming that gate. In the output stage of
the proof build a NAND4 of the word selection became a NOR4, and the output
job failed (exit 1).

What is open
------------

- Glitches on clocks and resets and the crossings between ``core_clk`` and
  ``fabric_clk`` are not checked, as before. With two clocks the checker
  counts no clock edges during the reset of the top job, so the four-cycle
  hold named there has no effect.
- The proof build misses the 7.0 ns clock by 1.09 ns by its own estimate.
  It is never placed, so this does not matter.
- The rows of ``runs/runs.csv`` up to place-3 are from the netlist before
  the RTL fix.
