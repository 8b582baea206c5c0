cwd_rx interface
================

This page describes what is seen at the ports and in the registers of
cwd_rx, in enough detail to write a testbench from it. The arithmetic of the
data path is in the specification (:doc:`specification`). Both pages use the
same names as the RTL.

Ports
-----

Every port is on the south edge. Widths are for ``ELEMENTS`` = 32.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, the AFE modulator clock: 142.86 MHz, or 160 MHz in the
       160 MHz grade (release 3.0)
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     -
     - fabric reset, active low
   * - ``afe_bit``
     - in
     - ELEMENTS
     - core
     - one sigma-delta bit per receive element and core cycle
   * - ``afe_enable``
     - in
     - 1
     - core
     - acquisition enable from the AFE sequencer
   * - ``out_data``
     - out
     - 48
     - core
     - output word
   * - ``out_tag``
     - out
     - 1
     - core
     - 0 for a sample, 1 for a read response or a marker
   * - ``out_valid``
     - out
     - 1
     - core
     - output word valid
   * - ``out_ready``
     - in
     - 1
     - core
     - the uplink takes the word
   * - ``cmd_data``
     - in
     - 16
     - fabric
     - command word
   * - ``cmd_valid``
     - in
     - 1
     - fabric
     - command word valid
   * - ``cmd_ready``
     - out
     - 1
     - fabric
     - cwd_rx takes the word
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, static; 0 in normal operation
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs (chain 7 is on ``fabric_clk``)
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

``scan_en`` and ``scan_mode`` must be 0 in normal operation. Everything below
assumes so.

Pin order
---------

All pins are on the south edge, placed west to east in the order of the two
lists below, followed by the remaining pins. The pin script reads the lists
from ``flow/pins_afe.txt`` and ``flow/pins_uplink.txt``, so this table and
those files must agree.

AFE list. The AFE delivers its channels interleaved, so the bitstream pins run
``afe_bit[0]``, ``afe_bit[16]``, ``afe_bit[1]``, ``afe_bit[17]`` and so on to
``afe_bit[15]``, ``afe_bit[31]``, followed by ``afe_enable`` and ``core_clk``.

Uplink packetizer list, east of the AFE list: ``out_data[0]`` to
``out_data[47]``, ``out_tag``, ``out_valid``, ``out_ready``, then
``cmd_data[0]`` to ``cmd_data[15]``, ``cmd_valid``, ``cmd_ready``.

Remaining pins, east of the uplink list: ``fabric_clk``, ``core_rst_n``,
``fabric_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[0]`` to
``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``.

Bitstream input
---------------

On every ``core_clk`` rising edge cwd_rx samples ``afe_bit`` and
``afe_enable`` together. A bit is accepted when ``afe_enable`` was 1 at the
same edge. Bits sampled with ``afe_enable`` at 0 are discarded, and the whole
data path holds its state, so the output depends only on the sequence of
accepted bits and never on where the enable dropped. Accepted bits are
numbered n = 0, 1, 2 ... from the end of a core reset, and the bits with n from
2048m to 2048m + 2047 form frame m.

Output stream
-------------

``out_valid``, ``out_data`` and ``out_tag`` follow the usual valid/ready rule.
A word is transferred on a ``core_clk`` edge where ``out_valid`` and
``out_ready`` are both 1. Once ``out_valid`` is 1, the word and its tag stay
unchanged until the transfer. ``out_ready`` may change at any time.

.. list-table:: Output words
   :header-rows: 1

   * - Word
     - ``out_tag``
     - ``out_data[47:40]``
     - ``out_data[39:0]``
   * - sample m
     - 0
     - I[23:16]
     - ``out_data[47:24]`` = I, ``out_data[23:0]`` = Q, both two's complement
   * - read response
     - 1
     - 0x01
     - ``[39:28]`` = 0, ``[27:16]`` = register address, ``[15:0]`` = data
   * - marker
     - 1
     - 0x02
     - 0

Samples leave in the order in which they were made, without gaps except for
samples dropped at a full buffer (see below). Sample m is written into the
output buffer at the 97th enabled ``core_clk`` edge after the edge that takes
bit 2048m + 2047, since the data path holds its state while the enable is
low. With the buffer empty, no word ahead of it and ``out_ready`` high, it is
transferred 6 ``core_clk`` edges after that write, 103 edges after the last
bit with the enable high. A marker means that the next
sample (the next word with ``out_tag`` = 0) is the first one made with
configuration that was written since the previous marker. Read responses leave
in the order of their requests.

Order at the output. When the output register is empty or its word is being
transferred, the next word is chosen as follows:

1. a pending read response, if any;
2. otherwise the marker of the next sample, if that sample carries one and the
   marker has not been sent yet;
3. otherwise the next sample.

A read response can therefore come between a marker and its sample. The
uplink must apply a marker to the next untagged word, not to the next word.

Output buffer. Samples wait in the output buffer while the uplink is busy. The
buffer holds at most 512 samples (256 before release 3.0). A sample counts
from the cycle in which it is written until its transfer on the output ports,
so the sample on ``out_data`` is one of the 512. A sample that arrives while
512 are held is dropped and STATUS.OVERFLOW is set, even if a transfer
completes in the same cycle. If the
dropped sample carried a marker, the marker passes to the next sample that is
stored.

Dropped-sample count (release 1.1). DROPPED counts the samples dropped at a
full buffer, so that the uplink can bridge a gap of known length. It adds one
for each dropped sample and holds at 0xFFFF. A read of DROPPED returns the
count and clears it. The read takes its value at the ``core_clk`` edge at
which the decoder starts the read, which is the edge that loads the command
block's response register. The decoder starts a read when it decodes the
read's header, at most one earlier response has not yet appeared on
``out_data`` and no coefficient access is in flight. A sample dropped at that same edge is not in
the returned value. It counts toward the next read, so no drop is lost or
counted twice between two reads. A response that has taken its value is kept
through a fabric reset and leaves as usual, so a fabric reset loses no count.
A write to 0x108 is ignored, like a write to any read-only register.
STATUS.OVERFLOW, its clear and the marker rules are unchanged, so OVERFLOW
still says that something was lost and DROPPED says how much.

The start edge is the edge at which the header is decoded, five or more
``core_clk`` edges after the header is transferred on ``cmd_*`` (see Command
stream). Seen at the ports, a read therefore returns every drop of a sample
that was due before its header was transferred, and may also hold drops up to
the cycle in which its response appears on ``out_*``. For example, with the buffer full and one sample dropped
every 2,048 accepted bits, each read returns the drops since the previous read,
and as long as no read returns 0xFFFF, the sum of all values read over an
acquisition, with a last read after the uplink has caught up, equals the
number of samples missing from the stream. The count runs on the free-running
core clock, so reads and clears work while ``afe_enable`` is low.

Command stream
--------------

The command stream carries 16-bit words on ``fabric_clk``. A word is
transferred on a ``fabric_clk`` edge where ``cmd_valid`` and ``cmd_ready`` are
both 1. The sender may change ``cmd_data`` or drop ``cmd_valid`` before a word
is transferred. Bit 15 of every word tells headers from payload words.

.. list-table:: Command words
   :header-rows: 1

   * - Word
     - ``[15]``
     - ``[14]``
     - ``[13:12]``
     - ``[11:0]``
   * - header
     - 1
     - 1 read, 0 write
     - ignored
     - register address
   * - payload
     - 0
     - ignored
     - ignored
     - ``[11:8]`` ignored, ``[7:0]`` one byte

A read packet is one header. A write packet is a header followed by two
payload words: the first carries bits 15:8 of the value and the second bits
7:0. The write takes effect when its second payload word is decoded, except
that a clear of OVERFLOW acts at the next edge (see Collisions).

Framing rules:

- A payload word where a header is expected is discarded.
- A header that arrives before a write packet is complete drops the incomplete
  packet and starts a new one.
- After a reset of either domain the decoder expects a header, so payload
  words left over from an interrupted packet are discarded.

Words that cwd_rx has taken pass through an 8-word FIFO into the core domain
and are decoded there in order. ``cmd_ready`` is 0 while that FIFO is full,
while either domain is in reset and while the command path clears after a
reset. The command path holds up to two read responses that have not yet
appeared on ``out_data``. While it holds two, or while a coefficient access
waits for an idle cycle of the coefficient bank, the decoder waits and the
FIFO fills. The decoder holds one word besides the FIFO's eight.

A word is decoded at the fifth ``core_clk`` edge after the ``fabric_clk``
edge that transfers it, unless the decoder waits or an earlier word is still
in the FIFO. Where the two edges come closer than the settling time of the
synchronizer's flops, this can be the fourth or the sixth edge.

Registers
---------

Registers are 16 bits wide. Reads of unlisted addresses return 0, and writes to
them are ignored, as are writes to read-only registers.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000 to 0x0FF
     - COEF
     - read/write
     - kept
     - coefficient word ``addr[4:0]`` of set ``addr[7:5]``, two's complement
       Q1.15
   * - 0x100
     - CTRL
     - read/write
     - 0
     - ``[2:0]`` COEF_SET, the coefficient set in use
   * - 0x101
     - INC_LO
     - read/write
     - 0
     - ``[15:0]`` low half of the NCO increment
   * - 0x102
     - INC_HI
     - read/write
     - 0
     - ``[15:0]`` high half of the NCO increment; writing it commits both
       halves
   * - 0x103
     - DC_CFG
     - read/write
     - 0x0C04
     - ``[4:0]`` K_MIN, ``[12:8]`` K_MAX
   * - 0x104
     - DC_CLEAR
     - write
     - 0
     - any write requests a clear of the DC-offset loop; reads 0
   * - 0x105
     - STATUS
     - read, write 1 to clear
     - 0
     - ``[0]`` OVERFLOW, sticky
   * - 0x106
     - LEVEL
     - read
     - 0
     - ``[9:0]`` samples held in the output buffer, 0 to 512 (``[8:0]``, 0 to
       256, before release 3.0), taken at the edge at which the read starts
   * - 0x107
     - DC_K
     - read
     - K_MIN
     - ``[4:0]`` the DC loop's present k
   * - 0x108
     - DROPPED
     - read, cleared by its own read
     - 0
     - ``[15:0]`` samples dropped at a full output buffer since the last read
       of DROPPED or the end of the core reset, holding at 0xFFFF (release
       1.1)
   * - 0x109
     - REVISION
     - read
     - 0x0302
     - ``[15:8]`` major and ``[7:0]`` minor release number (release 1.2 on)
   * - 0x200 to 0x21F
     - STEER
     - read/write
     - 0
     - ``[7:0]`` steering phase of element ``addr[4:0]``

A read returns the last value written (for CTRL, INC_LO, INC_HI, DC_CFG and
STEER), not the value in use. Fields outside those listed read 0.

K_MIN and K_MAX values above 16 are taken as 16. If K_MIN is above K_MAX, K_MAX
is taken as K_MIN. DC_CFG reads back what was written.

Release number (release 1.2 on). REVISION reads the major release number in
``[15:8]`` and the minor release number in ``[7:0]`` of the function, the
RTL that the die carries: 0x0302 in release 3.2, 0x0300 in releases 3.0 and
3.1, 0x0200 in release 2.0 and 0x0102 in release 1.2. Release 3.1 is a new
layout of 3.0's RTL, so it reads 0x0300 like 3.0. It reads the same after either reset, with the
enable low and behind any other access. A write to it is ignored and changes
no other register.

Releases 1.0 and 1.1 have no REVISION register and read 0 at 0x109, as at any
unlisted address, so a read of 0 there means release 1.0 or 1.1. The two can
be told apart without a write, because 1.1 returns the DROPPED count at 0x108
and 1.0 always returns 0 there:

1. After a core reset, hold ``out_ready`` low and ``afe_enable`` high for at
   least 528,384 core cycles (258 sample periods, 3.7 ms), with no read of
   0x108 in between. The output buffer fills and at least one sample is
   dropped.
2. With ``out_ready`` still low, send a read of STATUS and then a read of
   0x108, and raise ``out_ready``.
3. STATUS.OVERFLOW reads 1, which shows that samples were dropped. 0x108 then
   reads a count above 0 on 1.1 and 0 on 1.0. If OVERFLOW reads 0, the enable
   was not high for long enough, and the test has to be repeated with the
   enable held high for longer.

The samples of that acquisition are lost, and on 1.1 the read of 0x108 clears
the count, so the test belongs to bring-up and not to an acquisition in use.

Configuration and markers
-------------------------

CTRL, INC_HI, DC_CFG, DC_CLEAR and STEER hold configuration that the data path
reads. A write to one of them is held and applied at a frame boundary, so that
whole frames are made with one configuration. Every write applied at the
boundary of frame m gives one marker before sample m, however many writes it
applies. A write is decoded n cycles before an edge when the ``core_clk``
edge at which it is decoded lies n edges earlier. After a core reset, writes
decoded at least three cycles before the edge that takes the first accepted
bit apply to frame 0.

At the boundary of frame m, two edges decide what is applied: the edge that
takes bit 2048m - 2 (the decision bit) and the edge that takes bit 2048m - 1,
the last bit of frame m - 1.

- The boundary is armed if a configuration write that has not been applied
  yet was decoded at least two cycles before the edge of the decision bit. A
  boundary that is not armed applies nothing, and every pending write waits
  for the following boundary.
- An armed boundary applies every configuration write decoded at least two
  cycles before the edge that takes bit 2048m - 1. Writes decoded later wait
  for the following boundary.

With the enable high, the two bits are taken on consecutive edges, so the two
rules differ by one cycle. When the enable pauses between them, an armed
boundary also applies the writes decoded during the pause up to two cycles
before the enable brings bit 2048m - 1, while a boundary that is not armed
applies none of them, however long the pause lasts.

For example, let an INC_HI write of frame 0 be pending and the enable drop
after bit 2046. A CTRL write whose last word is transferred during the pause
is decoded five ``core_clk`` edges later. If that is at least two cycles
before the edge that takes bit 2047, the new set is used from sample 1, and
the one marker before sample 1 covers both writes. If it is later, the set
waits for the boundary of frame 2 and gives its own marker before sample 2.
Without the INC_HI write, the CTRL write waits for frame 2 in either case.

Which frame a write lands in depends on the cycle in which it crosses from the
fabric domain, so a testbench should align the samples on the markers and not
on timing. Sample m is the first sample whose inputs include bits of frame m.

A write to INC_LO alone changes nothing in the data path. It is held until the
next INC_HI write, which commits the two halves together, so the data path
never sees a mixed increment.

Coefficient words can be written and read at any time, also during
acquisition. A write to the set in use mixes old and new coefficients in the
outputs that it meets, and the result is not defined. A set replaced at a
boundary may be written once the marker of that boundary has appeared on
``out_data``. A set that was never
written gives undefined outputs.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - INC_LO written, then INC_HI
     - the new increment applies at one boundary, both halves together
   * - INC_LO written twice before INC_HI
     - the second value is used
   * - several configuration writes before one boundary
     - all apply at that boundary, the last write of each register wins, and
       one marker is sent
   * - COEF_SET changed during acquisition
     - each half-band output uses the set in use for the frame of its newest
       input; the change is seen at the marker
   * - DC_CLEAR while the enable is low
     - held, and applied at the first boundary that the rules above give
       (d = 0, k = K_MIN)
   * - a sample dropped near a write of 1 to OVERFLOW
     - the write clears OVERFLOW at the edge after the one at which it is
       decoded, and a drop at that edge sets it (set wins), so a drop at the
       decode edge itself is cleared
   * - read response and sample ready in one cycle
     - the response goes first
   * - sample arrives at a full buffer while a transfer completes
     - the sample is dropped and OVERFLOW is set
   * - sample dropped at the edge at which a read of DROPPED takes its value
     - the read returns the count without that drop, and DROPPED is 1 after
       the edge
   * - sample dropped while DROPPED is 0xFFFF
     - DROPPED stays 0xFFFF
   * - fabric reset while a DROPPED response waits for the output
     - the response is kept and sent, and the count it took is not lost
   * - write to DROPPED
     - ignored, the count is kept
   * - configuration write decoded while the enable pauses between bits
       2048m - 2 and 2048m - 1
     - applied at that boundary, under its one marker, if the boundary is
       armed and the write was decoded at least two cycles before the edge
       that takes bit 2048m - 1, and otherwise at the following boundary with
       a marker of its own
   * - write to REVISION
     - ignored, REVISION still reads its release's value and no other
       register changes
   * - core reset taking effect at or before the edge at which a read starts
     - no response, and the read must be sent again; a read started earlier
       is answered only if its response leaves before the reset takes effect
   * - engine and command access the coefficient bank in one cycle
     - the engine goes first; the command waits for a cycle without an engine
       access, frozen cycles included, which is at most 12 ``core_clk`` cycles
       (the engine's longest run of reads)

Resets
------

Each reset is active low and may start at any time. Its minimum length is
given in the table. A shorter pulse may be missed, and one on ``core_rst_n``
may clear the command path without resetting the core domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - data path, configuration registers, output buffer contents, overflow,
       dropped-sample count, decoder state, command FIFO contents
     - coefficient bank contents
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles
     - command FIFO contents, decoder state (through the clear)
     - everything in the core domain

The core reset takes effect two ``core_clk`` edges after ``core_rst_n`` falls
and ends two edges after it rises, because both its assertion and its release
pass through a synchronizer. The third ``core_clk`` edge after ``core_rst_n``
rises is the first that can take a bit. Synchronizing the assertion keeps the
pins of the coefficient bank still when the reset starts, so a write in
progress either completes or is cancelled, and never lands at another address.
The fabric reset takes effect at once and ends two ``fabric_clk`` edges after
``fabric_rst_n`` rises.

A reset of either domain clears the command path. ``cmd_ready`` falls
within 2.0 ns of the fall of either reset port (slow corner), well before the
core domain enters reset, and stays 0 until the clear that follows has
completed, so no word is taken while either domain is in reset. The clear
ends at most 16 ``fabric_clk`` cycles after the later of the two port resets
has risen. That bound allows for a metastable first stage at each of the
synchronizers that the clear passes. Words taken before the reset and not
yet decoded are discarded, and so is a word transferred at a ``fabric_clk``
edge that comes less than 2.0 ns after a reset port falls, so the sender
must repeat a packet that was in flight when the reset started.

A reset leaves the words in the FIFO as they are and empties it through its
pointers. A word that the core takes before it sees the clear is therefore
one that was sent, in its place in the stream, and it can at most complete
the packet as it was sent.

Releases 1.0 to 3.1 keep two faults here (:doc:`release_notes`, Release 3.2).
Their ``cmd_ready`` falls up to four ``fabric_clk`` edges after the core
domain enters reset, and a word taken in those edges is lost. Their fabric
reset clears the FIFO's words while the core may be taking one, so the core
can decode a word that was never sent.

``out_valid`` is 0 while the core domain is in reset, and a word that was on
the output is lost. The first sample after a core reset is sample 0 of the new
acquisition.
