#!/usr/bin/env python3
"""Half-band coefficient sets of cwd_rx: design, quantization and checks."""

import os
import sys

# Keep numpy's thread pools small on shared machines
os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np

import cwd_model as cm

SETS = 8
PASSBAND_SET0 = 0.25            # of the output rate
REJECTION_DB = 35.0
GRID_POINTS = 401               # per folding band


def stage5_cutoff(velocity_set):
    return 0.25 - 0.02 * velocity_set


def passband_edge(velocity_set):
    # The passband scales with the stage-5 cutoff, so set v passes
    # 0.25 * fc_v / 0.25 = fc_v of the output rate.
    return PASSBAND_SET0 * stage5_cutoff(velocity_set) / stage5_cutoff(0)


def windowed_sinc(taps, cutoff):
    offset = np.arange(taps) - (taps - 1) / 2
    ideal = 2 * cutoff * np.sinc(2 * cutoff * offset)
    response = ideal * np.hamming(taps)
    return response / response.sum()


def quantize(response):
    taps = len(response)
    centre = taps // 2
    words = np.round(response * 32768).astype(np.int64)

    # Put the rounding error on the centre tap so the DC gain is exactly one.
    words[centre] = 32768 - (words.sum() - words[centre])
    return words


def design_set(velocity_set):
    words = []
    for stage in range(5):
        cutoff = stage5_cutoff(velocity_set) if stage == 4 else 0.25
        taps = cm.stage_taps(stage)
        full = quantize(windowed_sinc(taps, cutoff))
        words.extend(int(w) for w in full[:cm.UNIQUE_WORDS[stage]])
    return words


def design_all():
    return [design_set(v) for v in range(SETS)]


def bank_words(sets):
    return [w for words in sets for w in words]


# Frequency responses, magnitude relative to DC

def cic_response(frequency):
    x = np.asarray(frequency, dtype=float) / cm.CORE_RATE
    denominator = cm.CIC_DECIMATION * np.sin(np.pi * x)
    numerator = np.sin(np.pi * x * cm.CIC_DECIMATION)
    safe = np.abs(denominator) > 1e-12
    ratio = np.where(safe, numerator / np.where(safe, denominator, 1.0), 1.0)
    return np.abs(ratio) ** cm.CIC_ORDER


def stage_response(taps, frequency, rate):
    taps = np.asarray(taps, dtype=float) / 32768
    delay = np.arange(len(taps)) - (len(taps) - 1) / 2
    angle = 2 * np.pi * (np.asarray(frequency)[..., None] / rate) * delay
    return np.abs((np.cos(angle) * taps).sum(axis=-1))


def stage_input_rate(stage):
    return cm.OUTPUT_RATE * 2 ** (5 - stage)


def rejection_table(sets):
    """Worst rejection in dB of each decimation for each set, CIC first.

    Frequencies are handled as multiples of the output rate plus an offset,
    so each stage's response is evaluated once per distinct alias.
    """
    table = []
    for velocity_set, words in enumerate(sets):
        edge = passband_edge(velocity_set) * cm.OUTPUT_RATE
        offsets = np.linspace(-edge, edge, GRID_POINTS)
        taps = cm.expand_set(words)
        row = []

        # CIC, folding at multiples of its output rate
        centres = np.arange(1, cm.CIC_DECIMATION) * 32
        band = centres[:, None] * cm.OUTPUT_RATE + offsets
        row.append(-20 * np.log10(cic_response(band).max()))

        # Half-band stages, folding at odd multiples of half their input rate
        for stage in range(5):
            half = 2 ** (4 - stage)
            centres = np.arange(half, cm.FRAME, 2 * half)
            gain = cic_response(centres[:, None] * cm.OUTPUT_RATE + offsets)
            for earlier in range(stage + 1):
                period = 2 ** (5 - earlier)
                alias, where = np.unique(centres % period, return_inverse=True)
                frequency = alias[:, None] * cm.OUTPUT_RATE + offsets
                response = stage_response(taps[earlier], frequency, stage_input_rate(earlier))
                gain = gain * response[where.ravel()]
            row.append(-20 * np.log10(gain.max()))
        table.append(row)
    return table


# Checks

def impulse_errors(sets):
    errors = []
    for velocity_set, words in enumerate(sets):
        bank = [words] * SETS
        for stage, taps in enumerate(cm.expand_set(words)):
            length = len(taps) + 3
            seen = np.zeros(len(taps) + 1, dtype=np.int64)
            for position in (0, 1):
                impulse = np.zeros(2 * length, dtype=np.int64)
                impulse[position] = 1 << 15
                out = cm.halfband(impulse, stage, bank, np.zeros(length, dtype=np.int64))
                seen[1 - position::2] = out[:len(seen[1 - position::2])]
            if list(seen[:len(taps)]) != list(taps) or seen[len(taps)] != 0:
                errors.append(f"set {velocity_set} stage {stage + 1}: impulse gives "
                              f"{list(seen[:len(taps)])}, expected {list(taps)}")
    return errors


def check(sets):
    errors = []

    for velocity_set, words in enumerate(sets):
        if len(words) != cm.SET_WORDS:
            errors.append(f"set {velocity_set}: {len(words)} words")
        if any(w < -32768 or w > 32767 for w in words):
            errors.append(f"set {velocity_set}: word outside 16 bits")
        for stage, taps in enumerate(cm.expand_set(words)):
            if int(sum(taps)) != 32768:
                errors.append(f"set {velocity_set} stage {stage + 1}: sum {int(sum(taps))}")

    errors.extend(impulse_errors(sets))

    table = rejection_table(sets)
    for velocity_set, row in enumerate(table):
        for stage, value in enumerate(row):
            if value < REJECTION_DB:
                name = "CIC" if stage == 0 else f"stage {stage}"
                errors.append(f"set {velocity_set} {name}: rejection {value:.1f} dB "
                              f"below {REJECTION_DB:.0f} dB")
    return table, errors


def report(sets, table):
    lines = [
        "// Generated by model/gen_cases.py. Do not edit.",
        "",
        "Coefficient sets (Q1.15 words 0 to 31, outer tap first, last word of a stage is its centre tap)",
        "",
    ]
    for velocity_set, words in enumerate(sets):
        lines.append(f"set {velocity_set}  fc5 {stage5_cutoff(velocity_set):.2f}  "
                     + " ".join(f"{w:6d}" for w in words))

    lines += ["", "Sum of all taps of each stage (must be 32768)", "",
              "set   stage1  stage2  stage3  stage4  stage5"]
    for velocity_set, words in enumerate(sets):
        sums = [int(sum(t)) for t in cm.expand_set(words)]
        lines.append(f"{velocity_set:3d}  " + "".join(f"{s:8d}" for s in sums))

    lines += [
        "",
        "Alias rejection in dB (must be at least 35)",
        "",
        "Each figure is the largest gain, relative to DC, from the CIC input to the",
        "output of that decimation over every core-rate band that folds onto the",
        "final passband, the CIC and earlier stages included. The passband edge is",
        "0.25 of the output rate for set 0 and fc5 of the output rate for set v,",
        "that is, it scales with the stage-5 cutoff.",
        "",
        "set  edge/kHz     CIC  stage1  stage2  stage3  stage4  stage5",
    ]
    for velocity_set, row in enumerate(table):
        edge = passband_edge(velocity_set) * cm.OUTPUT_RATE / 1e3
        lines.append(f"{velocity_set:3d}  {edge:8.2f}" + "".join(f"{v:8.1f}" for v in row))
    return "\n".join(lines) + "\n"


def main():
    sets = design_all()
    table, errors = check(sets)
    sys.stdout.write(report(sets, table))
    for error in errors:
        print("FAIL", error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
