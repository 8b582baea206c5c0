#!/usr/bin/env python3
"""Self-check of the reference model against slow direct evaluation of the formulas."""

import math
import os
import random
import sys
import traceback

# Keep numpy's thread pools small on shared machines
os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np

import coefficients
import cwd_model as cm
import gen_cases
import stimulus
from stimulus import Case


# Direct formulas, one value at a time

def ref_rne(value, shift):
    quotient, remainder = divmod(value, 1 << shift)
    twice = 2 * remainder
    if twice > 1 << shift or (twice == 1 << shift and quotient % 2 == 1):
        quotient += 1
    return quotient


def ref_sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def ref_sat40(value):
    return max(-2 ** 39, min(2 ** 39 - 1, value))


def ref_table(scale, function, address):
    return round(scale * function(2 * math.pi * address / 256))


def ref_bits(case, count):
    rows = [[0] * cm.ELEMENTS for _ in range(count)]
    for element in range(cm.ELEMENTS):
        integrator = 0
        for n in range(count):
            p1 = (case.toff1[element] + n * case.tinc1) % 2 ** 32
            p2 = (case.toff2[element] + n * case.tinc2) % 2 ** 32
            mixed = (case.amp1 * ref_table(32767, math.cos, p1 >> 24)
                     + case.amp2 * ref_table(32767, math.cos, p2 >> 24))
            x = math.floor(mixed / 32768) + case.dc
            v = integrator + x
            bit = 1 if v >= 0 else 0
            integrator = v - 32768 if bit else v + 32768
            if case.all_ones or n < case.burst:
                bit = 1
            rows[n][element] = bit
    return rows


def ref_config(writes, frames):
    """Per-frame register values, applying each frame's writes in order."""
    state = {"set": 0, "inc": 0, "low": 0, "steer": [0] * cm.ELEMENTS,
             "kmin": 4, "kmax": 12}
    result = []
    for frame in range(frames):
        entry = {"bounds": False, "clear": False, "marker": False}
        for when, address, value in writes:
            if when != frame:
                continue
            if address == 0x100:
                state["set"] = value % 8
            elif address == 0x101:
                state["low"] = value
            elif address == 0x102:
                state["inc"] = value * 65536 + state["low"]
            elif address == 0x103:
                kmin = min(value % 32, 16)
                kmax = min((value >> 8) % 32, 16)
                state["kmin"], state["kmax"] = kmin, max(kmin, kmax)
                entry["bounds"] = True
            elif address == 0x104:
                entry["clear"] = True
            elif 0x200 <= address < 0x220:
                state["steer"][address - 0x200] = value % 256
            entry["marker"] |= address in (0x100, 0x102, 0x103, 0x104) or 0x200 <= address < 0x220
        entry.update(state)
        entry["steer"] = list(state["steer"])
        result.append(entry)
    return result


def ref_tree(rows, config):
    sum_i, sum_q = [], []
    phase = 0
    for n, row in enumerate(rows):
        frame = config[n // 2048]
        total_i = total_q = 0
        for element, bit in enumerate(row):
            address = ((phase >> 24) + frame["steer"][element]) % 256
            sign = 2 * bit - 1
            total_i += sign * ref_table(255, math.cos, address)
            total_q += -sign * ref_table(255, math.sin, address)
        sum_i.append(total_i)
        sum_q.append(total_q)
        phase = (phase + frame["inc"]) % 2 ** 32
    return sum_i, sum_q


def ref_cic_response():
    response = [1]
    for _ in range(5):
        longer = [0] * (len(response) + 63)
        for index, value in enumerate(response):
            for delay in range(64):
                longer[index + delay] += value
        response = longer
    return response


CIC_RESPONSE = ref_cic_response()


def ref_cic(u):
    out = []
    for i in range(len(u) // 64):
        total = 0
        for k, weight in enumerate(CIC_RESPONSE):
            index = 64 * i + 63 - k
            if index >= 0:
                total += weight * u[index]
        out.append(ref_sat24(ref_rne(total, 20)))
    return out


def ref_taps(words, stage):
    first = (0, 4, 8, 14, 20)[stage]
    unique = (4, 4, 6, 6, 12)[stage]
    count = 2 * unique - 1
    return [words[first + min(t, count - 1 - t)] for t in range(count)]


def ref_halfband(x, stage, bank, set_of_output):
    out = []
    for j in range(len(x) // 2):
        taps = ref_taps(bank[set_of_output[j]], stage)
        total = 0
        for t, h in enumerate(taps):
            index = 2 * j + 1 - t
            if index >= 0:
                total += h * x[index]
        out.append(ref_sat24(ref_rne(total, 15)))
    return out


def ref_dc(x_i, x_q, config):
    d = [0, 0]
    k = 4
    kmin, kmax = 4, 12
    count = 0
    out = []
    for m, pair in enumerate(zip(x_i, x_q)):
        frame = config[m]
        if frame["bounds"]:
            kmin, kmax = frame["kmin"], frame["kmax"]
            k = max(kmin, min(kmax, k))
            count = 0
        if frame["clear"]:
            d = [0, 0]
            k = kmin
            count = 0
        y = []
        for channel in range(2):
            error = ref_sat24(ref_rne(pair[channel] * 65536 - d[channel], 16))
            d[channel] = ref_sat40(d[channel] + error * 2 ** (16 - k))
            y.append(error)
        out.append((y[0], y[1], k))
        count += 1
        if count == 16 and k < kmax:
            k += 1
            count = 0
    return out


def ref_chain(case, bank, frames):
    rows = ref_bits(case, frames * 2048)
    config = ref_config(case.writes, frames)
    sums = ref_tree(rows, config)

    # Newest input bit of each sample, stage by stage
    data = [ref_cic(u) for u in sums]
    newest = [64 * i + 63 for i in range(len(data[0]))]
    for stage in range(5):
        newest = newest[1::2]
        sets = [config[bit // 2048]["set"] for bit in newest]
        data = [ref_halfband(channel, stage, bank, sets) for channel in data]
    return ref_dc(data[0], data[1], config), config


# Tests

def random_case(rng, frames):
    nco = rng.randrange(2 ** 32)
    writes = [(0, 0x100, rng.randrange(8)), (0, 0x101, nco & 0xFFFF), (0, 0x102, nco >> 16),
              (0, 0x103, rng.randrange(4, 8) | rng.randrange(8, 17) << 8)]
    writes += [(0, 0x200 + e, rng.randrange(256)) for e in range(32)]
    late = frames - 2
    writes += [(1, 0x101, rng.randrange(65536)), (1, 0x100, rng.randrange(8)),
               (late, 0x102, rng.randrange(65536)), (late, 0x205, rng.randrange(256)),
               (late, 0x103, 0x0300), (late, 0x104, 1), (late + 1, 0x101, 7),
               (late + 1, 0x100, rng.randrange(8))]
    return Case(
        "random", frames,
        tinc1=(nco + rng.randrange(-2 ** 20, 2 ** 20)) % 2 ** 32, amp1=rng.randrange(20000),
        tinc2=rng.randrange(2 ** 32), amp2=rng.randrange(10000), dc=rng.randrange(-2000, 2000),
        burst=rng.randrange(100),
        toff1=[rng.randrange(2 ** 32) for _ in range(32)],
        toff2=[rng.randrange(2 ** 32) for _ in range(32)],
        writes=writes,
    )


def random_bank(rng, scale):
    return [[rng.randrange(-scale, scale) for _ in range(32)] for _ in range(8)]


def test_rne_sat24():
    cases = [(3, 1, 2), (5, 1, 2), (-3, 1, -2), (-5, 1, -2), (7, 2, 2), (6, 2, 2),
             (10, 2, 2), (-10, 2, -2), (-6, 2, -2), (9, 2, 2), (-1, 1, 0), (1, 1, 0)]
    for value, shift, expected in cases:
        assert cm.rne(value, shift) == expected, (value, shift)
        assert cm.rne(np.array([value]), shift)[0] == expected, (value, shift)
    rng = random.Random(1)
    values = [rng.randrange(-2 ** 45, 2 ** 45) for _ in range(2000)]
    got = cm.sat24(cm.rne(np.array(values, dtype=np.int64), 20))
    assert list(got) == [ref_sat24(ref_rne(v, 20)) for v in values]
    assert cm.sat24(1 << 23) == (1 << 23) - 1 and cm.sat24(-(1 << 23) - 1) == -(1 << 23)


def test_tables():
    assert list(stimulus.COS_TABLE[[0, 32, 64, 128, 192]]) == [32767, 23170, 0, -32767, 0]
    assert list(cm.COS_LANE[[0, 16, 32, 64, 128]]) == [255, 236, 180, 0, -255]
    assert list(cm.SIN_LANE[[0, 16, 32, 64, 192]]) == [0, 98, 180, 255, -255]
    assert max(np.abs(cm.COS_LANE).max(), np.abs(cm.SIN_LANE).max()) == 255


def test_stimulus_first_bits():
    # Bits and integrator values worked out by hand from the generator's rules
    dc_only = Case("dc", 1, dc=10000)
    assert list(stimulus.bits(dc_only, 6)[:, 0]) == [1, 0, 1, 1, 0, 1]

    # x = 16383, 0, -16384, 0 repeating
    tone = Case("tone", 1, tinc1=1 << 30, amp1=16384)
    assert list(stimulus.bits(tone, 6)[:, 0]) == [1, 0, 0, 1, 1, 0]

    # Element 1 starts a quarter cycle later: x = 0, -16384, 0, 16383
    tone.toff1 = [0, 1 << 30] + [0] * 30
    assert list(stimulus.bits(tone, 4)[:, 1]) == [1, 0, 0, 1]

    burst = Case("burst", 1, burst=3, dc=-20000)
    assert list(stimulus.bits(burst, 6)[:, 0]) == [1, 1, 1, 0, 0, 0]

    assert stimulus.bits(Case("ones", 1, all_ones=True, dc=-30000), 8).all()

    # At x = -32768 the integrator never moves, so no bit is set after the burst
    zeros = Case("zeros", 40, burst=5, dc=-32768)
    rows = stimulus.bits(zeros)
    assert rows[:5].all() and not rows[5:].any()
    assert np.array_equal(rows[:3000], np.array(ref_bits(zeros, 3000), dtype=bool))

    rng = random.Random(2)
    case = random_case(rng, 1)
    assert np.array_equal(stimulus.bits(case, 3000), np.array(ref_bits(case, 3000), dtype=bool))


def test_param_words():
    case = Case("p", 5, enable_low=26, dc=-3, writes=[(0, 0x102, 0x1234), (7, 0x201, 0x55)])
    words = case.param_words()
    assert words[:8] == [5, 0x1A00, 0, 0, 0, 0, 0xFFFFFFFD, 0]
    assert words[72:] == [0, 0x01021234, 7, 0x02010055, 0xFFFFFFFF]


def test_schedule():
    writes = [(0, cm.INC_LO, 0x5678), (0, cm.INC_HI, 0x1234), (2, cm.INC_LO, 0x1111),
              (3, cm.STATUS, 1), (4, cm.INC_HI, 0x2222), (5, cm.DC_CFG, 0x031F),
              (5, cm.DC_CFG, 0x0305), (6, cm.STEER + 3, 0x1AB)]
    plan = cm.schedule(writes, 7)
    assert list(plan.increment) == [0x12345678] * 4 + [0x22221111] * 3
    assert list(plan.marker) == [True, False, False, False, True, True, True]
    assert plan.bounds[5] == (5, 5) and plan.steering[6, 3] == 0xAB
    assert cm.split_dc_cfg(0x031F) == (16, 16) and cm.split_dc_cfg(0x0200) == (0, 2)


def test_lanes():
    rng = random.Random(3)
    case = random_case(rng, 3)
    rows = np.array([[rng.randrange(2) for _ in range(32)] for _ in range(3 * 2048)], dtype=bool)
    got = cm.lanes(rows, cm.schedule(case.writes, 3))
    expected = ref_tree(rows.astype(int).tolist(), ref_config(case.writes, 3))
    assert list(got[0]) == expected[0] and list(got[1]) == expected[1]


def test_cic():
    rng = random.Random(4)
    u = [rng.randrange(-8160, 8161) for _ in range(64 * 24)]
    assert list(cm.cic(np.array(u, dtype=np.int64))) == ref_cic(u)

    u = [rng.choice((-8160, 8160)) for _ in range(64 * 24)]
    assert list(cm.cic(np.array(u, dtype=np.int64))) == ref_cic(u)

    full = cm.cic(np.full(64 * 12, 8160, dtype=np.int64))
    assert full[-1] == 8355840 and max(full) == 8355840


def test_halfband():
    rng = random.Random(5)
    edge = [-(1 << 23), (1 << 23) - 1]
    for stage in range(5):
        x = [rng.choice(edge) if rng.random() < 0.2 else rng.randrange(-(1 << 23), 1 << 23)
             for _ in range(120)]
        bank = random_bank(rng, 32768)
        sets = [rng.randrange(8) for _ in range(60)]
        got = cm.halfband(np.array(x, dtype=np.int64), stage, bank, np.array(sets))
        assert list(got) == ref_halfband(x, stage, bank, sets), stage


def test_dc_loop():
    rng = random.Random(6)
    frames = 80
    writes = [(20, cm.DC_CFG, 0x0802), (30, cm.DC_CLEAR, 1), (45, cm.DC_CFG, 0x0010),
              (45, cm.DC_CLEAR, 1), (60, cm.DC_CFG, 0x1F00)]
    x_i = [rng.randrange(-(1 << 23), 1 << 23) for _ in range(frames)]
    x_q = [rng.randrange(-1000, 1000) + 500000 for _ in range(frames)]
    got = cm.dc_loop(x_i, x_q, cm.schedule(writes, frames))
    expected = ref_dc(x_i, x_q, ref_config(writes, frames))
    assert list(zip(got[0], got[1], got[2])) == expected

    # k rule by hand: 4 for 16 samples, then one step every 16 up to 12
    plan = cm.schedule([], 200)
    _, _, k = cm.dc_loop([1000] * 200, [0] * 200, plan)
    assert k == [min(4 + m // 16, 12) for m in range(200)]

    # A constant input is removed
    plan = cm.schedule([(0, cm.DC_CFG, 0x0202)], 200)
    out_i, _, _ = cm.dc_loop([123456] * 200, [0] * 200, plan)
    assert out_i[0] == 123456 and abs(out_i[-1]) <= 1


def test_dc_limit():
    top, bottom = 2 ** 39 - 1, -2 ** 39
    assert [cm.sat40(v) for v in (top, top + 1, top + 2 ** 30, bottom, bottom - 1, bottom - 2 ** 30)] == \
        [top, top, top, bottom, bottom, bottom]

    # A K 1 step leaves half a unit in d, and at K 0 the next step takes
    # d_I to -2^39 - 2^15 and d_Q to 2^39 + 2^15. Held at the limits, the
    # last samples are 1 and -1. Without the limit they would be 2 and -2,
    # and with d wrapped to 40 bits -2^23 and 2^23 - 1. Stage 5 never gives
    # more than 2^23 - 1, from which no step passes the top, so Q takes 2^25
    # to get there.
    writes = [(0, cm.DC_CFG, 0x0000), (1, cm.DC_CFG, 0x0101), (2, cm.DC_CFG, 0x0000)]
    x_i = [0, -1, -(1 << 23), -(1 << 23) + 1]
    x_q = [1, 2, 1 << 25, (1 << 23) - 1]
    out_i, out_q, k = cm.dc_loop(x_i, x_q, cm.schedule(writes, 4))
    assert k == [0, 1, 0, 0]
    assert list(out_i) == [0, -1, -(1 << 23), 1]
    assert list(out_q) == [1, 1, (1 << 23) - 1, -1]
    assert list(zip(out_i, out_q, k)) == ref_dc(x_i, x_q, ref_config(writes, 4))


def test_chain():
    rng = random.Random(7)
    frames = 10
    case = random_case(rng, frames)
    bank = random_bank(rng, 20000)
    result = cm.run(stimulus.bits(case), case.writes, bank)
    expected, config = ref_chain(case, bank, frames)
    assert list(zip(result.i, result.q, result.k)) == expected
    assert list(result.marker) == [entry["marker"] for entry in config]


def test_coefficients():
    sets = coefficients.design_all()
    _, errors = coefficients.check(sets)
    assert not errors, errors
    for words in sets:
        for stage in range(5):
            assert sum(ref_taps(words, stage)) == 32768


def test_tone_direction():
    # A tone 5 kHz above the NCO must turn the output forward by 25.8 degrees a sample.
    case = next(c for c in gen_cases.cases() if c.name == "tone_pass")
    result = cm.run(stimulus.bits(case), case.writes, coefficients.design_all())
    angle = np.unwrap(np.angle(result.i[8:] + 1j * result.q[8:]))
    step = np.degrees(np.diff(angle))
    assert np.all(np.abs(step - 360 * 5e3 / cm.OUTPUT_RATE) < 3), step


def test_output_buffer():
    buffer = cm.OutputBuffer()
    stored = [buffer.push(n, n in (0, 257)) for n in range(260)]
    assert stored == [True] * 256 + [False] * 4 and buffer.overflow
    assert buffer.pop() == (0, True)
    assert buffer.push(260, False) and buffer.entries[-1] == (260, True)

    buffer = cm.OutputBuffer(cm.RELEASE3_BUFFER_DEPTH)
    stored = [buffer.push(n, n == 513) for n in range(516)]
    assert stored == [True] * 512 + [False] * 4 and buffer.overflow
    assert buffer.pop() == (0, False)
    assert buffer.push(516, False) and buffer.entries[-1] == (516, True) and len(buffer.entries) == 512


def test_buffer_depth():
    base = {case.name: case for case in gen_cases.cases()}
    for depth in (cm.BUFFER_DEPTH, cm.RELEASE3_BUFFER_DEPTH, 300):
        deep = {case.name: case for case in gen_cases.cases(depth)}
        assert deep.keys() == base.keys()
        for name, case in deep.items():
            if name not in gen_cases.BUFFER_CASES:
                assert case.param_words() == base[name].param_words(), (depth, name)
        assert deep["overflow"].samples == depth + 4 and deep["marker_drop"].samples == depth + 8
        assert (depth, cm.DC_CLEAR, 1) in deep["marker_drop"].writes

        # the stall of the bench drops two samples, and the clear's marker lands on the next one
        for name, marks in (("overflow", [0, 100]), ("marker_drop", [0, depth + 2])):
            case = deep[name]
            plan = cm.schedule(case.writes, case.samples)
            stored, dropped = cm.stalled_uplink(plan.marker, depth, depth + 2)
            assert dropped == [depth, depth + 1], (depth, name, dropped)
            assert [index for index, _ in stored] == list(range(depth)) + list(range(depth + 2, case.samples))
            assert [index for index, marker in stored if marker] == marks, (depth, name)

    assert cm.stalled_uplink([False] * 20, 8, 20)[1] == list(range(8, 20))
    assert cm.stalled_uplink([False] * 20, 8, 0) == ([(n, False) for n in range(20)], [])


def test_case_files_current():
    files = gen_cases.generate(log=lambda line: None)
    assert files is not None
    for name, text in files.items():
        path = gen_cases.CASES_DIR / name
        assert path.exists() and path.read_text() == text, f"{name} is out of date, run model/gen_cases.py"


def test_release3_case_files_current():
    files = gen_cases.generate(log=lambda line: None, depth=cm.RELEASE3_BUFFER_DEPTH, buffer_only=True)
    assert files is not None
    expected = {f"{name}.{kind}.hex" for name in gen_cases.BUFFER_CASES for kind in ("param", "expect")}
    assert set(files) == expected, sorted(files)
    for name, text in files.items():
        path = gen_cases.RELEASE3_CASES_DIR / name
        assert path.exists() and path.read_text() == text, \
            f"{name} is out of date, run make model3"

    # The data path knows nothing of the buffer, so the samples before the
    # 2.0 length, and before the clear of marker_drop, are those of 2.0.
    common = {"overflow": 260, "marker_drop": 256}
    for name, count in common.items():
        deep = files[f"{name}.expect.hex"].splitlines()
        base = (gen_cases.CASES_DIR / f"{name}.expect.hex").read_text().splitlines()
        assert deep[:count + 1] == base[:count + 1], name


def test_release32_case_files_current():
    files = gen_cases.generate(log=lambda line: None, release32=True)
    assert files is not None
    assert set(files) == {f"{name}.{kind}.hex" for name in ("dc_limit", "dc_limit_q")
                          for kind in ("param", "expect")}, sorted(files)
    for name, text in files.items():
        path = gen_cases.RELEASE32_CASES_DIR / name
        assert path.exists() and path.read_text() == text, f"{name} is out of date, run make model32"

    # Each case reaches the bottom in its own channel: x is -2^23 at sample
    # 15, d is held at -2^39 after it, and sample 16 is x + 2^23. The other
    # channel stays 0.
    sets = coefficients.design_all()
    outputs = []
    for case, channel in zip(gen_cases.release32_cases(), (0, 1)):
        result = cm.run(stimulus.bits(case), case.writes, sets)
        x = result.stages["halfband5"][channel]
        y = (result.i, result.q)[channel]
        assert x[15] == -(1 << 23) and result.k[15] == 0, case.name
        assert y[16] == x[16] + (1 << 23) == 387201, case.name
        assert not result.stages["halfband5"][1 - channel].any(), case.name
        outputs.append(y)
    assert np.array_equal(outputs[0], outputs[1])


def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=3)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
