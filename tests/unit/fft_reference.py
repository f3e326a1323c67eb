#!/usr/bin/env python3
"""FFT correlator reference for the acq_fft unit testbench, bit-exact to the specification."""

import argparse
import math
import random
import sys
from pathlib import Path

POINTS = 2048
WORDS = 2048
CODE_WORDS = 256
CODE_CHIPS = 8192

WIPE_COS = (2, 1, -1, -2, -2, -1, 1, 2)
WIPE_SIN = (1, 2, 2, 1, -1, -2, -2, -1)

TWIDDLE = [(math.floor(16384 * math.cos(2 * math.pi * k / 2048) + 0.5),
            math.floor(16384 * math.sin(2 * math.pi * k / 2048) + 0.5)) for k in range(1024)]

# Saturated parts of each step, counted for the case report
CLIPPED = {"forward": 0, "multiply": 0, "inverse": 0}


def sat(value, step=None):
    clipped = max(-32768, min(32767, value))
    if step and clipped != value:
        CLIPPED[step] += 1
    return clipped


def brev(address):
    return int(f"{address:011b}"[::-1], 2)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack(point):
    return (point[1] & 0xFFFF) << 16 | (point[0] & 0xFFFF)


# Transforms

def forward(points):
    x = list(points)
    for stage in range(10, -1, -1):
        span = 1 << stage
        for a in range(POINTS):
            if a & span:
                continue
            cos, sin = TWIDDLE[(a % span) << (10 - stage)]
            (u_re, u_im), (v_re, v_im) = x[a], x[a + span]
            d_re, d_im = u_re - v_re, u_im - v_im
            y_re = d_re * cos + d_im * sin
            y_im = d_im * cos - d_re * sin
            x[a] = (sat((u_re + v_re + 1) >> 1), sat((u_im + v_im + 1) >> 1))
            x[a + span] = (sat((y_re + (1 << 14)) >> 15, "forward"), sat((y_im + (1 << 14)) >> 15, "forward"))
    return x


def inverse(points):
    x = list(points)
    for stage in range(11):
        span = 1 << stage
        for a in range(POINTS):
            if a & span:
                continue
            cos, sin = TWIDDLE[(a % span) << (10 - stage)]
            (u_re, u_im), (v_re, v_im) = x[a], x[a + span]
            t_re = v_re * cos - v_im * sin
            t_im = v_im * cos + v_re * sin
            x[a] = (sat((16384 * u_re + t_re + (1 << 14)) >> 15, "inverse"),
                    sat((16384 * u_im + t_im + (1 << 14)) >> 15, "inverse"))
            x[a + span] = (sat((16384 * u_re - t_re + (1 << 14)) >> 15, "inverse"),
                           sat((16384 * u_im - t_im + (1 << 14)) >> 15, "inverse"))
    return x


# Replica spectrum

def code_chip(code_words, chip):
    chip %= CODE_CHIPS
    return (code_words[chip // 32] >> (chip % 32)) & 1


def replica(code_words, srch_offset):
    points = [(-16384 if code_chip(code_words, srch_offset + a) else 16384, 0) for a in range(POINTS)]
    spectrum = forward(points)
    bins = [spectrum[brev(k)] for k in range(1025)]
    bins[0] = (bins[0][0], 0)
    bins[1024] = (bins[1024][0], 0)
    full = bins + [(bins[POINTS - k][0], -bins[POINTS - k][1]) for k in range(1025, POINTS)]
    return full


def replica_words(spectrum):
    """Contents of the two replica banks as 1,024 words: word 0 holds R_0 and R_1024."""
    words = [pack(spectrum[k]) for k in range(1024)]
    words[0] = (spectrum[1024][0] & 0xFFFF) << 16 | (spectrum[0][0] & 0xFFFF)
    return words


# Carrier wipe and sideband averager

def sample_part(sign, magnitude):
    value = 3 if magnitude else 1
    return -value if sign else value


def rotate(re, im, turns, sideband):
    for _ in range(turns % 4):
        re, im = (im, -re) if sideband == "upper" else (-im, re)
    return re, im


def averaged_points(burst_words, step, sideband):
    points = []
    for n in range(WORDS):
        total_re = total_im = 0
        for i in range(8):
            m = 8 * n + i
            nibble = (burst_words[n] >> (4 * i)) & 0xF
            s_i = sample_part(nibble >> 3 & 1, nibble >> 2 & 1)
            s_q = sample_part(nibble >> 1 & 1, nibble & 1)
            p = ((m * step) & 0xFFFFFFFF) >> 29
            c, s = WIPE_COS[p], WIPE_SIN[p]
            r_re, r_im = rotate(s_i * c + s_q * s, s_q * c - s_i * s, i, sideband)
            total_re += r_re
            total_im += r_im
        points.append((256 * total_re, 256 * total_im))
    return points


# Correlation of a sideband

def correlate(points, spectrum):
    x = forward(points)
    for a in range(POINTS):
        r_re, r_im = spectrum[brev(a)]
        x_re, x_im = x[a]
        z_re = x_re * r_re + x_im * r_im
        z_im = x_im * r_re - x_re * r_im
        x[a] = (sat((z_re + 8) >> 4, "multiply"), sat((z_im + 8) >> 4, "multiply"))
    return inverse(x)


def output_lines(result):
    """One line a cycle of the last inverse stage: phases a, a+512, a+1024, a+1536."""
    lines = []
    for a in range(512):
        words = [pack(result[a + 512 * j]) for j in range(4)]
        lines.append("".join(f"{word:08x}" for word in reversed(words)))
    return lines


# Stimulus

def random_burst(rng):
    return [rng.getrandbits(32) for _ in range(WORDS)]


def signal_burst(rng, code_words, start_chip, step):
    """A strong BOC(10,5) burst that starts at code chip start_chip, at the carrier of step."""
    subcarrier = (0, 0, 1, 1, 0, 0, 1, 1)
    words = []
    for n in range(WORDS):
        word = 0
        for i in range(8):
            m = 8 * n + i
            chip = code_chip(code_words, start_chip + m // 8) ^ subcarrier[m % 8]
            value = -1.0 if chip else 1.0
            angle = 2 * math.pi * ((m * step) & 0xFFFFFFFF) / 2 ** 32 + rng.uniform(-0.3, 0.3)
            s_i = value * math.cos(angle) + rng.gauss(0, 0.3)
            s_q = value * math.sin(angle) + rng.gauss(0, 0.3)
            nibble = (s_i < 0) << 3 | (abs(s_i) > 0.9) << 2 | (s_q < 0) << 1 | (abs(s_q) > 0.9)
            word |= nibble << (4 * i)
        words.append(word)
    return words


def write_hex(path, values, width=8):
    path.write_text("".join(f"{value:0{width}x}\n" for value in values))


def make_case(folder, seed, kind):
    rng = random.Random(seed)
    code_words = [rng.getrandbits(32) for _ in range(CODE_WORDS)]
    srch_offset = rng.randrange(CODE_CHIPS)
    if kind == "wrap":
        srch_offset = CODE_CHIPS - 1 - rng.randrange(40)
    step = rng.getrandbits(32)
    if kind == "signal":
        step = rng.randrange(-40000, 40000) & 0xFFFFFFFF
        start_chip = (srch_offset - rng.randrange(200)) % CODE_CHIPS
        burst = signal_burst(rng, code_words, start_chip, step)
    elif kind == "extreme":
        # A flat code and a burst at the upper subcarrier put full scale into bin 0 and saturate the multiply
        code_words = [0] * CODE_WORDS
        step = 0
        burst = [0x7FD57FD5] * WORDS
    else:
        burst = random_burst(rng)

    print(f"case {folder.name}: seed {seed}, {kind}, SRCH_OFFSET {srch_offset}, step 0x{step:08x}", flush=True)
    spectrum = replica(code_words, srch_offset)
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "code.hex", code_words)
    write_hex(folder / "burst.hex", burst)
    write_hex(folder / "settings.hex", [srch_offset, step])
    write_hex(folder / "replica.hex", replica_words(spectrum))
    for sideband in ("upper", "lower"):
        print(f"  {sideband} sideband", flush=True)
        for step_name in CLIPPED:
            CLIPPED[step_name] = 0
        result = correlate(averaged_points(burst, step, sideband), spectrum)
        clipped = ", ".join(f"{name} {count}" for name, count in CLIPPED.items())
        print(f"    saturated parts: {clipped}", flush=True)
        (folder / f"{sideband}.hex").write_text("\n".join(output_lines(result)) + "\n")
        magnitude = [abs(re) + abs(im) for re, im in result]
        peak = max(range(POINTS), key=lambda tau: magnitude[tau])
        print(f"    peak at phase {peak}, magnitude {magnitude[peak]}", flush=True)
        if kind == "signal":
            expected = (srch_offset - start_chip) % POINTS
            print(f"    signal starts at chip {start_chip}, expected phase {expected}", flush=True)


# Butterfly vectors

BUTTERFLY_FORWARD, BUTTERFLY_INVERSE, BUTTERFLY_MULTIPLY = 0, 1, 2


def butterfly(mode, u, v, cos, sin, negate_cos, negate_sin):
    """One butterfly as acq_butterfly computes it: m * (C - jS) with the coefficient signs applied."""
    c = -cos if negate_cos else cos
    s = -sin if negate_sin else sin
    m = (u[0] - v[0], u[1] - v[1]) if mode == BUTTERFLY_FORWARD else v if mode == BUTTERFLY_INVERSE else u
    p_re = m[0] * c + m[1] * s
    p_im = m[1] * c - m[0] * s
    if mode == BUTTERFLY_FORWARD:
        first = (sat((u[0] + v[0] + 1) >> 1), sat((u[1] + v[1] + 1) >> 1))
        second = (sat((p_re + (1 << 14)) >> 15, "forward"), sat((p_im + (1 << 14)) >> 15, "forward"))
    elif mode == BUTTERFLY_INVERSE:
        first = (sat((16384 * u[0] + p_re + (1 << 14)) >> 15, "inverse"),
                 sat((16384 * u[1] + p_im + (1 << 14)) >> 15, "inverse"))
        second = (sat((16384 * u[0] - p_re + (1 << 14)) >> 15, "inverse"),
                  sat((16384 * u[1] - p_im + (1 << 14)) >> 15, "inverse"))
    else:
        first = (sat((p_re + 8) >> 4, "multiply"), sat((p_im + 8) >> 4, "multiply"))
        second = (0, 0)
    return first, second


def butterfly_vectors(path, count, seed):
    rng = random.Random(seed)
    corners = (-32768, -32767, -16384, -1, 0, 1, 16384, 32767)

    def part():
        return rng.choice(corners) if rng.random() < 0.3 else rng.randrange(-32768, 32768)

    lines = []
    for _ in range(count):
        mode = rng.choice((BUTTERFLY_FORWARD, BUTTERFLY_INVERSE, BUTTERFLY_MULTIPLY))
        u, v = (part(), part()), (part(), part())
        if mode == BUTTERFLY_MULTIPLY:
            cos, sin = part(), part()
        else:
            cos, sin = TWIDDLE[rng.randrange(1024)]
            if rng.random() < 0.3:
                cos, sin = rng.choice(((16384, 16384), (-16384, 16384), (11585, 11585), (-11585, 11585)))
        negate_cos, negate_sin = rng.getrandbits(1), rng.getrandbits(1)
        first, second = butterfly(mode, u, v, cos, sin, negate_cos, negate_sin)
        fields = (mode << 8 | negate_cos << 4 | negate_sin, pack(u), pack(v), cos & 0xFFFF, sin & 0xFFFF,
                  pack(first), pack(second))
        lines.append(f"{fields[0]:03x}{fields[1]:08x}{fields[2]:08x}{fields[3]:04x}{fields[4]:04x}"
                     f"{fields[5]:08x}{fields[6]:08x}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print(f"butterfly vectors: {count} written to {path}, saturated parts {dict(CLIPPED)}", flush=True)


# Self-test of the reference

def self_test():
    failures = 0

    # Check the transform pair on a tone against the exact DFT
    print("self-test: forward transform of a tone", flush=True)
    angle = [2 * math.pi * 37 * n / POINTS for n in range(POINTS)]
    tone = [(round(8000 * math.cos(a)), round(8000 * math.sin(a))) for a in angle]
    spectrum = forward(tone)
    ordered = [spectrum[brev(k)] for k in range(POINTS)]
    peak = max(range(POINTS), key=lambda k: abs(ordered[k][0]) + abs(ordered[k][1]))
    if peak != 37 or abs(ordered[37][0] - 8000) > 8:
        print(f"  FAIL: tone bin {peak}, value {ordered[peak]}")
        failures += 1

    # Check a noiseless signal correlates at the stated code phase
    print("self-test: correlation peak of a clean signal", flush=True)
    rng = random.Random(7)
    code_words = [rng.getrandbits(32) for _ in range(CODE_WORDS)]
    start_chip, srch_offset = 1000, 1300
    burst = []
    for n in range(WORDS):
        word = 0
        for i in range(8):
            chip = code_chip(code_words, start_chip + n) ^ (0, 0, 1, 1, 0, 0, 1, 1)[i]
            word |= (0xF if chip else 0x5) << (4 * i)
        burst.append(word)
    spectrum = replica(code_words, srch_offset)
    for sideband in ("upper", "lower"):
        result = correlate(averaged_points(burst, 0, sideband), spectrum)
        peak = max(range(POINTS), key=lambda tau: abs(result[tau][0]) + abs(result[tau][1]))
        if peak != (srch_offset - start_chip) % POINTS:
            print(f"  FAIL: {sideband} peak at {peak}, expected {(srch_offset - start_chip) % POINTS}")
            failures += 1

    # Check the twiddle symmetries that the hardware table relies on
    print("self-test: twiddle symmetries", flush=True)
    cos = [math.floor(16384 * math.cos(2 * math.pi * k / 2048) + 0.5) for k in range(1025)]
    for k in range(1024):
        c, s = TWIDDLE[k]
        if k <= 512:
            folded = (cos[k], cos[512 - k])
        else:
            folded = (-cos[1024 - k], cos[k - 512])
        if folded != (c, s):
            print(f"  FAIL: twiddle {k}")
            failures += 1
        if k < 512 and TWIDDLE[k + 512] != (-s, c):
            print(f"  FAIL: twiddle {k} + 512")
            failures += 1

    print("self-test:", "FAIL" if failures else "PASS", flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, help="folder for the case files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kind", choices=("random", "signal", "wrap", "extreme"), default="random")
    parser.add_argument("--self-test", action="store_true", help="check the reference itself")
    parser.add_argument("--butterfly", type=int, metavar="COUNT", help="write COUNT butterfly vectors instead")
    args = parser.parse_args()
    if args.self_test:
        return 1 if self_test() else 0
    if args.butterfly:
        if args.out is None:
            parser.error("--out is required")
        butterfly_vectors(args.out / "butterfly.hex", args.butterfly, args.seed)
        return 0
    if args.out is None:
        parser.error("--out is required")
    make_case(args.out, args.seed, args.kind)
    return 0


if __name__ == "__main__":
    sys.exit(main())
