"""Bitstream generator shared with the testbench, and the case parameter words."""

from dataclasses import dataclass, field

import numpy as np

import cwd_model as cm

COS_TABLE = np.round(32767 * np.cos(2 * np.pi * np.arange(256) / 256)).astype(np.int64)
PARAM_WORDS = 72
END_OF_WRITES = 0xFFFFFFFF


@dataclass
class Case:
    name: str
    samples: int
    all_ones: bool = False
    enable_low: int = 0
    tinc1: int = 0
    amp1: int = 0
    tinc2: int = 0
    amp2: int = 0
    dc: int = 0
    burst: int = 0
    toff1: list = field(default_factory=lambda: [0] * cm.ELEMENTS)
    toff2: list = field(default_factory=lambda: [0] * cm.ELEMENTS)
    writes: list = field(default_factory=list)

    def flags(self):
        return int(self.all_ones) | (self.enable_low & 0xFF) << 8

    def param_words(self):
        words = [self.samples, self.flags(), self.tinc1, self.amp1, self.tinc2, self.amp2,
                 self.dc & 0xFFFFFFFF, self.burst]
        words += [t & 0xFFFFFFFF for t in self.toff1]
        words += [t & 0xFFFFFFFF for t in self.toff2]
        assert len(words) == PARAM_WORDS
        for frame, address, value in self.writes:
            words += [frame, address << 16 | (value & 0xFFFF)]
        words.append(END_OF_WRITES)
        return words


def modulator_input(case, element, count):
    n = np.arange(count, dtype=np.int64)
    phase1 = (case.toff1[element] + n * case.tinc1) & 0xFFFFFFFF
    phase2 = (case.toff2[element] + n * case.tinc2) & 0xFFFFFFFF
    mixed = case.amp1 * COS_TABLE[phase1 >> 24] + case.amp2 * COS_TABLE[phase2 >> 24]
    return (mixed >> 15) + case.dc


def bits(case, count=None):
    """Accepted bits of every element, shape (count, ELEMENTS)."""
    count = case.samples * cm.FRAME if count is None else count
    n = np.arange(count, dtype=np.int64)
    out = np.ones((count, cm.ELEMENTS), dtype=bool)
    if case.all_ones:
        return out

    for element in range(cm.ELEMENTS):
        # x = -32768 is allowed as well, because the modulator then never
        # sets a bit and gives an all-zeros input.
        x = modulator_input(case, element, count)
        assert np.all((x >= -32768) & (x < 32768)), f"{case.name}: modulator input out of range"

        # The integrator always stays in -32768..32767 and steps by x + 32768
        # modulo 65536, so it follows in closed form from a running sum.
        before = np.concatenate((np.zeros(1, dtype=np.int64), np.cumsum(x)[:-1]))
        integrator = np.mod(before + 32768 * n + 32768, 65536) - 32768
        out[:, element] = (integrator + x) >= 0

    out[:case.burst] = True
    return out
