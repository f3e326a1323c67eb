#!/usr/bin/env python3
"""Refine bank reference and vectors for the unit testbench of acq_refine."""

import argparse
import pathlib
import re
import sys

import numpy as np

WORDS = 2048
SAMPLES = 8 * WORDS
CODE_CHIPS = 8192
SUBCARRIER = np.array([0, 0, 1, 1, 0, 0, 1, 1], dtype=np.int64)
COSINE = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SINE = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

MODE_RANDOM = 0
MODE_HOLD = 1
MODE_READY = 2


def read_taps(package):
    text = pathlib.Path(package).read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if not match:
        sys.exit(f"refine_reference: no TAPS in {package}")
    taps = int(match.group(1))
    if taps % 8 or not 8 <= taps <= 80:
        sys.exit(f"refine_reference: TAPS = {taps} is not a multiple of 8 from 8 to 80")
    return taps


def wiped_samples(words, step):
    """Wiped sample w_m = (I*C + Q*S) + j(Q*C - I*S) for m = 0 to 16,383."""
    m = np.arange(SAMPLES, dtype=np.uint64)
    phase = ((m * np.uint64(step)) & np.uint64(0xFFFFFFFF)) >> np.uint64(29)
    phase = phase.astype(np.int64)
    nibble = (words[m // 8].astype(np.int64) >> (4 * (m % 8)).astype(np.int64)) & 0xF
    part_i = np.where(nibble & 8, -1, 1) * np.where(nibble & 4, 3, 1)
    part_q = np.where(nibble & 2, -1, 1) * np.where(nibble & 1, 3, 1)
    cosine = COSINE[phase]
    sine = SINE[phase]
    return part_i * cosine + part_q * sine, part_q * cosine - part_i * sine


def replica(code, first_position, count):
    """r(q) for q = first_position to first_position + count - 1."""
    q = first_position + np.arange(count, dtype=np.int64)
    chip = code[(q // 8) % CODE_CHIPS]
    return 1 - 2 * (chip ^ SUBCARRIER[q % 8])


def pass_sums(words, code, step, centre, taps):
    """I_k + j Q_k = sum over m of w_m * r(8 * (centre + H) + m - k)."""
    half = (taps // 8) // 2
    wiped_i, wiped_q = wiped_samples(words, step)
    reference = replica(code, 8 * (centre + half) - (taps - 1), SAMPLES + taps - 1)
    sums_i = np.zeros(taps, dtype=np.int64)
    sums_q = np.zeros(taps, dtype=np.int64)
    for k in range(taps):
        window = reference[taps - 1 - k:taps - 1 - k + SAMPLES]
        sums_i[k] = int(np.dot(wiped_i, window))
        sums_q[k] = int(np.dot(wiped_q, window))
    limit = 1 << 19
    if np.any(np.abs(sums_i) >= limit) or np.any(np.abs(sums_q) >= limit):
        sys.exit("refine_reference: a tap sum does not fit 20 bits")
    return sums_i, sums_q


def best_tap(sums_i, sums_q):
    metric = np.abs(sums_i) + np.abs(sums_q)
    # argmax returns the first of equal maxima, which is the lowest tap
    tap = int(np.argmax(metric))
    return tap, int(metric[tap]), int(np.count_nonzero(metric == metric[tap]))


def next_centre(centre, tap, taps):
    half = (taps // 8) // 2
    return (centre + half - (tap + 4) // 8) % CODE_CHIPS


def make_code(rng, zero_first, zero_count):
    code = rng.integers(0, 2, CODE_CHIPS, dtype=np.int64)
    code[zero_first:zero_first + zero_count] = 0
    return code


def make_burst(rng, code, start_chip, step, amplitude):
    """Quantized BOC signal starting at start_chip, on a carrier of step, in noise."""
    m = np.arange(SAMPLES, dtype=np.int64)
    signal = replica(code, 8 * start_chip, SAMPLES).astype(float)
    angle = 2 * np.pi * ((m.astype(np.uint64) * np.uint64(step)) & np.uint64(0xFFFFFFFF)) / 2.0**32
    value = amplitude * signal * np.exp(1j * angle)
    value += rng.normal(size=SAMPLES) + 1j * rng.normal(size=SAMPLES)
    nibble = ((value.real < 0).astype(np.int64) << 3) | ((np.abs(value.real) > 1.0).astype(np.int64) << 2)
    nibble |= ((value.imag < 0).astype(np.int64) << 1) | (np.abs(value.imag) > 1.0).astype(np.int64)
    words = np.zeros(WORDS, dtype=np.int64)
    for position in range(8):
        words |= nibble[position::8] << (4 * position)
    return words


def code_words(code):
    words = []
    for index in range(CODE_CHIPS // 32):
        chips = code[32 * index:32 * index + 32]
        words.append(sum(int(chip) << bit for bit, chip in enumerate(chips)))
    return words


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", default=str(pathlib.Path(__file__).resolve().parents[2] / "rtl" / "acq_pkg.sv"),
                        help="package that sets TAPS (default: rtl/acq_pkg.sv)")
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    taps = read_taps(args.package)
    groups = taps // 8
    half = groups // 2
    rng = np.random.default_rng(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"refine_reference: TAPS {taps}, G {groups}, H {half}, seed {args.seed}, into {out}")

    # Signal at start chip 1000, random code but for an all-zero stretch for the tie case
    zero_first, zero_count = 4000, 2400
    code = make_code(rng, zero_first, zero_count)
    start_chip = 1000
    doppler = int(rng.integers(0, 1 << 32))
    words = make_burst(rng, code, start_chip, doppler, amplitude=0.5)
    print(f"refine_reference: burst of {WORDS} words from chip {start_chip}, NCO step 0x{doppler:08x}")

    # Find a step at which an odd tap wins the all-zero stretch, so that the tie rule is tested away from tap 0
    for attempt in range(100):
        tie_step = int(rng.integers(0, 1 << 32))
        sums_i, sums_q = pass_sums(words, code, tie_step, zero_first + 100, taps)
        if best_tap(sums_i, sums_q)[0] % 2 == 1:
            break
    else:
        sys.exit("refine_reference: no step found for the tie case")
    print(f"refine_reference: tie case step 0x{tie_step:08x} after {attempt + 1} tries")

    # Passes as (step, centre or None for the re-centring rule, readout mode, reset at word)
    passes = [
        (doppler, start_chip - min(2, half), MODE_RANDOM, 0),
        (doppler, None, MODE_HOLD, 0),
        (doppler, None, MODE_READY, 0),
        (tie_step, zero_first + 100, MODE_RANDOM, 0),
        (0, 0, MODE_READY, 0),
        (doppler, start_chip, MODE_READY, 1000),
        (0x9E3779B9, CODE_CHIPS - 100, MODE_RANDOM, 0),
        (doppler, None, MODE_HOLD, 0),
        (doppler, None, MODE_RANDOM, 0),
    ]

    steps, centres, modes, resets, expect_taps, expect_best = [], [], [], [], [], []
    centre = 0
    previous_tap = None
    for index, (step, planned, mode, reset_word) in enumerate(passes):
        if planned is None:
            centre = next_centre(centre, previous_tap, taps)
        else:
            centre = planned
        sums_i, sums_q = pass_sums(words, code, step, centre, taps)
        tap, metric, ties = best_tap(sums_i, sums_q)
        steps.append(step)
        centres.append(centre)
        modes.append(mode)
        resets.append(reset_word)
        expect_taps.extend(((int(i) & 0xFFFFF) << 20) | (int(q) & 0xFFFFF) for i, q in zip(sums_i, sums_q))
        expect_best.append((tap << 24) | metric)
        note = f", reset at word {reset_word}" if reset_word else ""
        print(f"refine_reference: pass {index} step 0x{step:08x} centre {centre} best tap {tap} metric {metric}"
              f" ({ties} taps share it), mode {mode}{note}")
        if reset_word == 0:
            previous_tap = tap

    write_hex(out / "burst.hex", words, 8)
    write_hex(out / "code.hex", code_words(code), 8)
    write_hex(out / "pass_count.hex", [len(passes)], 2)
    write_hex(out / "pass_step.hex", steps, 8)
    write_hex(out / "pass_centre.hex", centres, 4)
    write_hex(out / "pass_mode.hex", modes, 1)
    write_hex(out / "pass_reset.hex", resets, 3)
    write_hex(out / "expect_tap.hex", expect_taps, 10)
    write_hex(out / "expect_best.hex", expect_best, 8)
    print(f"refine_reference: wrote {len(passes)} passes of {taps} taps")


if __name__ == "__main__":
    main()
