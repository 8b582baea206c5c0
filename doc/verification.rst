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
toward minus infinity). The parameters keep |x| below 32,768. The modulator
keeps one integrator w_e, 0 at the start of the case:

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
