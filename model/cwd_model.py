"""Bit-exact reference model of the cwd_rx data path."""

from dataclasses import dataclass, field

import numpy as np

ELEMENTS = 32
FRAME = 2048
CORE_RATE = 1e9 / 7.0
OUTPUT_RATE = CORE_RATE / FRAME

CIC_ORDER = 5
CIC_DECIMATION = 64
CIC_WIDTH = 44
CIC_SHIFT = 20

FIRST_WORDS = (0, 4, 8, 14, 20)
UNIQUE_WORDS = (4, 4, 6, 6, 12)
SET_WORDS = 32
HALFBAND_SHIFT = 15
ACCUMULATOR_WIDTH = 48

DC_FRACTION = 16
DC_WIDTH = 40
DC_STEPS_PER_K = 16

# Register map
CTRL = 0x100
INC_LO = 0x101
INC_HI = 0x102
DC_CFG = 0x103
DC_CLEAR = 0x104
STATUS = 0x105
STEER = 0x200

CONFIG_REGISTERS = {CTRL, INC_HI, DC_CFG, DC_CLEAR}
DC_CFG_RESET = 0x0C04
BUFFER_DEPTH = 256
RELEASE3_BUFFER_DEPTH = 512

# Lane tables, 9-bit signed
_angle = 2 * np.pi * np.arange(256) / 256
COS_LANE = np.round(255 * np.cos(_angle)).astype(np.int64)
SIN_LANE = np.round(255 * np.sin(_angle)).astype(np.int64)


def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + round_up


def sat24(value):
    return np.clip(value, -(1 << 23), (1 << 23) - 1)


def sat40(value):
    return min(max(value, -(1 << (DC_WIDTH - 1))), (1 << (DC_WIDTH - 1)) - 1)


def stage_taps(stage):
    return 2 * UNIQUE_WORDS[stage] - 1


def expand_set(words):
    """Full symmetric tap lists of the five stages from 32 set words."""
    stages = []
    for stage in range(5):
        first = FIRST_WORDS[stage]
        half = list(words[first:first + UNIQUE_WORDS[stage]])
        stages.append(np.array(half + half[-2::-1], dtype=np.int64))
    return stages


def split_dc_cfg(value):
    k_min = min(value & 0x1F, 16)
    k_max = min((value >> 8) & 0x1F, 16)
    return k_min, max(k_min, k_max)


# Configuration per frame

@dataclass
class Schedule:
    increment: np.ndarray
    steering: np.ndarray
    coef_set: np.ndarray
    bounds: list
    clear: np.ndarray
    marker: np.ndarray


def schedule(writes, frames):
    """Active configuration of every frame from a list of (frame, address, value) writes."""
    increment = np.zeros(frames, dtype=np.int64)
    steering = np.zeros((frames, ELEMENTS), dtype=np.int64)
    coef_set = np.zeros(frames, dtype=np.int64)
    bounds = [None] * frames
    clear = np.zeros(frames, dtype=bool)
    marker = np.zeros(frames, dtype=bool)

    active_increment = 0
    active_steering = np.zeros(ELEMENTS, dtype=np.int64)
    active_set = 0
    held_low = 0

    by_frame = {}
    for frame, address, value in writes:
        by_frame.setdefault(frame, []).append((address, value & 0xFFFF))

    for frame in range(frames):
        for address, value in by_frame.get(frame, []):
            if address == CTRL:
                active_set = value & 7
            elif address == INC_LO:
                held_low = value
            elif address == INC_HI:
                active_increment = (value << 16) | held_low
            elif address == DC_CFG:
                bounds[frame] = split_dc_cfg(value)
            elif address == DC_CLEAR:
                clear[frame] = True
            elif STEER <= address < STEER + ELEMENTS:
                active_steering[address - STEER] = value & 0xFF
            else:
                continue
            if address in CONFIG_REGISTERS or STEER <= address < STEER + ELEMENTS:
                marker[frame] = True
        increment[frame] = active_increment
        steering[frame] = active_steering
        coef_set[frame] = active_set

    return Schedule(increment, steering, coef_set, bounds, clear, marker)


# NCO, lanes and adder trees

def nco_phase(increment):
    """Phase of every accepted bit, frame by frame."""
    frames = len(increment)
    offsets = np.arange(FRAME, dtype=np.int64)
    phase = np.empty(frames * FRAME, dtype=np.int64)
    start = 0
    for frame in range(frames):
        phase[frame * FRAME:(frame + 1) * FRAME] = (start + offsets * int(increment[frame])) & 0xFFFFFFFF
        start = (start + FRAME * int(increment[frame])) & 0xFFFFFFFF
    return phase


def lanes(bits, plan):
    """Adder tree outputs u_I and u_Q for bits of shape (accepted bits, elements)."""
    count = bits.shape[0]
    frames = count // FRAME
    top_byte = nco_phase(plan.increment[:frames]) >> 24
    sum_i = np.zeros(count, dtype=np.int64)
    sum_q = np.zeros(count, dtype=np.int64)

    for element in range(bits.shape[1]):
        address = (top_byte + np.repeat(plan.steering[:frames, element], FRAME)) & 0xFF
        sign = 2 * bits[:, element].astype(np.int64) - 1
        sum_i += sign * COS_LANE[address]
        sum_q -= sign * SIN_LANE[address]
    return sum_i, sum_q


# CIC

def cic(samples):
    """Five integrators and five combs in 44-bit wrap-around, narrowed to 24 bits."""
    mask = np.uint64((1 << CIC_WIDTH) - 1)
    state = (samples & int(mask)).astype(np.uint64)
    for _ in range(CIC_ORDER):
        state = np.cumsum(state, dtype=np.uint64) & mask

    state = state[CIC_DECIMATION - 1::CIC_DECIMATION]
    for _ in range(CIC_ORDER):
        delayed = np.concatenate((np.zeros(1, dtype=np.uint64), state[:-1]))
        state = (state - delayed) & mask

    value = state.astype(np.int64)
    value[value >= 1 << (CIC_WIDTH - 1)] -= 1 << CIC_WIDTH
    return sat24(rne(value, CIC_SHIFT))


# Half-band stages

def output_frames(stage, outputs):
    """Frame of the newest input bit of each output of a half-band stage."""
    bits_per_output = 2 * CIC_DECIMATION << stage
    return ((np.arange(1, outputs + 1, dtype=np.int64) * bits_per_output) - 1) // FRAME


def halfband(samples, stage, bank, sets):
    """One decimate-by-2 stage, with the coefficient set of each output given in sets."""
    taps = stage_taps(stage)
    outputs = len(samples) // 2
    first = FIRST_WORDS[stage]
    table = np.array([expand_set(words)[stage] for words in bank], dtype=np.int64)
    assert all(len(words) == SET_WORDS for words in bank)
    assert table.shape[1] == taps and first + UNIQUE_WORDS[stage] <= SET_WORDS

    padded = np.concatenate((np.zeros(taps - 1, dtype=np.int64), samples))
    windows = np.lib.stride_tricks.sliding_window_view(padded, taps)[1:2 * outputs:2, ::-1]
    accumulator = np.sum(table[sets[:outputs]] * windows, axis=1)

    assert np.all(np.abs(accumulator) < 1 << (ACCUMULATOR_WIDTH - 1))
    return sat24(rne(accumulator, HALFBAND_SHIFT))


# DC-offset loop

def dc_loop(samples_i, samples_q, plan):
    k_min, k_max = split_dc_cfg(DC_CFG_RESET)
    k = k_min
    count = 0
    offset = [0, 0]
    out_i, out_q, k_trace = [], [], []

    for index, pair in enumerate(zip(samples_i, samples_q)):
        if plan.bounds[index] is not None and plan.bounds[index] != (k_min, k_max):
            k_min, k_max = plan.bounds[index]
            k = min(max(k, k_min), k_max)
            count = 0
        if plan.clear[index]:
            offset = [0, 0]
            k = k_min
            count = 0

        k_trace.append(k)

        # At k = 0 the rounding of y can take d up to half a unit past x,
        # which is below -2^39 when x is -2^23, so d is held at its limits.
        result = []
        for channel, sample in enumerate(pair):
            error = int(sat24(rne((int(sample) << DC_FRACTION) - offset[channel], DC_FRACTION)))
            offset[channel] = sat40(offset[channel] + (error << (DC_FRACTION - k)))
            result.append(error)
        out_i.append(result[0])
        out_q.append(result[1])

        count += 1
        if count >= DC_STEPS_PER_K and k < k_max:
            k += 1
            count = 0

    return np.array(out_i, dtype=np.int64), np.array(out_q, dtype=np.int64), k_trace


# Whole data path

@dataclass
class Result:
    i: np.ndarray
    q: np.ndarray
    marker: np.ndarray
    k: list
    stages: dict = field(default_factory=dict)


def run(bits, writes, bank):
    """Output samples of an acquisition that starts at a core reset."""
    frames = bits.shape[0] // FRAME
    assert frames * FRAME == bits.shape[0]
    plan = schedule(writes, frames)

    sum_i, sum_q = lanes(bits, plan)
    stages = {"tree": (sum_i, sum_q)}
    data = [cic(sum_i), cic(sum_q)]
    stages["cic"] = tuple(data)

    for stage in range(5):
        sets = plan.coef_set[output_frames(stage, len(data[0]) // 2)]
        data = [halfband(channel, stage, bank, sets) for channel in data]
        stages[f"halfband{stage + 1}"] = tuple(data)

    out_i, out_q, k_trace = dc_loop(data[0], data[1], plan)
    return Result(out_i, out_q, plan.marker.copy(), k_trace, stages)


def sample_word(i, q):
    return ((int(i) & 0xFFFFFF) << 24) | (int(q) & 0xFFFFFF)


# Output buffer

class OutputBuffer:
    """Sample FIFO of the output stage, counting the sample on out_data."""

    def __init__(self, depth=BUFFER_DEPTH):
        self.depth = depth
        self.entries = []
        self.overflow = False
        self.carried_marker = False

    def push(self, word, marker):
        marker = marker or self.carried_marker
        if len(self.entries) >= self.depth:
            self.overflow = True
            self.carried_marker = marker
            return False
        self.entries.append((word, marker))
        self.carried_marker = False
        return True

    def pop(self):
        return self.entries.pop(0)


def stalled_uplink(markers, depth, resume):
    """Stored samples (index, marker) and dropped indices when the uplink takes
    nothing until sample resume is made and every word from then on."""
    buffer = OutputBuffer(depth)
    stored = []
    dropped = []
    for index, marker in enumerate(markers):
        if index >= resume:
            while buffer.entries:
                stored.append(buffer.pop())
        if not buffer.push(index, marker):
            dropped.append(index)
    return stored + buffer.entries, dropped
