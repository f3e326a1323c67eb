# Kimono-ACQ reference model

import math
from dataclasses import dataclass
from typing import NamedTuple

import numpy as np

WORDS = 2048
SAMPLES = 8 * WORDS
POINTS = 2048
CODE_CHIPS = 8192
SUBCARRIER = np.array([0, 0, 1, 1, 0, 0, 1, 1], dtype=np.int64)

WIPE_COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
WIPE_SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

TWIDDLE_COS = np.array([math.floor(16384 * math.cos(2 * math.pi * k / 2048) + 0.5) for k in range(1024)],
                       dtype=np.int64)
TWIDDLE_SIN = np.array([math.floor(16384 * math.sin(2 * math.pi * k / 2048) + 0.5) for k in range(1024)],
                       dtype=np.int64)

RECORD_BIN = 1
RECORD_PEAK = 2
RECORD_RUNNER = 3
RECORD_TAP = 4
RECORD_PASS = 5


@dataclass(frozen=True)
class Settings:
    srch_offset: int
    dopp_start: int
    dopp_step: int
    bins: int
    ref_centre: int
    ref_nco: int
    ref_passes: int
    taps: int

    def __post_init__(self):
        limits = {"srch_offset": 13, "dopp_start": 32, "dopp_step": 32, "bins": 8,
                  "ref_centre": 13, "ref_nco": 32, "ref_passes": 4}
        for name, width in limits.items():
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                raise ValueError(f"{name} = {value} does not fit {width} bits")
        if self.taps % 8 or not 8 <= self.taps <= 80:
            raise ValueError(f"TAPS = {self.taps} is not a multiple of 8 from 8 to 80")

    def config_words(self):
        return [self.srch_offset, self.dopp_start, self.dopp_step, self.bins,
                self.ref_centre, self.ref_nco, self.ref_passes, self.taps]


class Cell(NamedTuple):
    metric: int
    phase: int
    bin: int


EMPTY_CELL = Cell(0, 0, 0)


def brev(address):
    result = 0
    for bit in range(11):
        result |= ((address >> bit) & 1) << (10 - bit)
    return result


BREV = np.array([brev(a) for a in range(POINTS)], dtype=np.int64)


def sat(values):
    return np.clip(values, -32768, 32767)


# Code store words

def code_words(chips):
    chips = np.asarray(chips, dtype=np.int64)
    words = []
    for word in range(CODE_CHIPS // 32):
        value = 0
        for bit in range(32):
            value |= int(chips[32 * word + bit]) << bit
        words.append(value)
    return words


def code_chips_from_words(words):
    return np.array([(words[chip // 32] >> (chip % 32)) & 1 for chip in range(CODE_CHIPS)], dtype=np.int64)


# Sample decode

def decode_burst(burst_words):
    words = np.asarray(burst_words, dtype=np.int64)
    if words.shape != (WORDS,):
        raise ValueError(f"a burst holds {WORDS} words, got {words.shape}")
    nibbles = (words[:, None] >> (4 * np.arange(8))) & 0xF
    nibbles = nibbles.reshape(SAMPLES)
    i_part = np.where(nibbles & 0x4, 3, 1) * np.where(nibbles & 0x8, -1, 1)
    q_part = np.where(nibbles & 0x1, 3, 1) * np.where(nibbles & 0x2, -1, 1)
    return i_part, q_part


# Carrier wipe

def nco_phase(step):
    theta = (np.arange(SAMPLES, dtype=np.int64) * (step & 0xFFFFFFFF)) & 0xFFFFFFFF
    return theta >> 29


def wipe(i_part, q_part, step):
    phase = nco_phase(step)
    cos = WIPE_COS[phase]
    sin = WIPE_SIN[phase]
    return i_part * cos + q_part * sin, q_part * cos - i_part * sin


# Sideband averager

def average(wiped_i, wiped_q, sideband):
    position = np.arange(SAMPLES) % 4
    if sideband == "upper":
        turn = position
    elif sideband == "lower":
        turn = (4 - position) % 4
    else:
        raise ValueError(sideband)

    # Rotate by (-j)**turn
    rotated_re = np.select([turn == 0, turn == 1, turn == 2, turn == 3],
                           [wiped_i, wiped_q, -wiped_i, -wiped_q])
    rotated_im = np.select([turn == 0, turn == 1, turn == 2, turn == 3],
                           [wiped_q, -wiped_i, -wiped_q, wiped_i])

    points_re = rotated_re.reshape(WORDS, 8).sum(axis=1)
    points_im = rotated_im.reshape(WORDS, 8).sum(axis=1)
    return 256 * points_re, 256 * points_im


# Transforms

def _stage_pairs(stage):
    span = 1 << stage
    first = np.array([a for a in range(POINTS) if not a & span], dtype=np.int64)
    twiddle = (first % span) << (10 - stage)
    return span, first, twiddle


STAGES = [_stage_pairs(stage) for stage in range(11)]


def check_words(re, im):
    for part in (re, im):
        if part.min() < -32768 or part.max() > 32767:
            raise ValueError("working word outside 16 bits")


def forward_transform(re, im):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    check_words(re, im)
    for stage in range(10, -1, -1):
        span, first, twiddle = STAGES[stage]
        second = first + span
        cos = TWIDDLE_COS[twiddle]
        sin = TWIDDLE_SIN[twiddle]
        u_re, u_im = re[first], im[first]
        v_re, v_im = re[second], im[second]

        re[first] = sat((u_re + v_re + 1) >> 1)
        im[first] = sat((u_im + v_im + 1) >> 1)

        d_re = u_re - v_re
        d_im = u_im - v_im
        y_re = d_re * cos + d_im * sin
        y_im = d_im * cos - d_re * sin
        re[second] = sat((y_re + (1 << 14)) >> 15)
        im[second] = sat((y_im + (1 << 14)) >> 15)
    return re, im


def inverse_transform(re, im):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    check_words(re, im)
    for stage in range(11):
        span, first, twiddle = STAGES[stage]
        second = first + span
        cos = TWIDDLE_COS[twiddle]
        sin = TWIDDLE_SIN[twiddle]
        u_re, u_im = re[first], im[first]
        v_re, v_im = re[second], im[second]

        t_re = v_re * cos - v_im * sin
        t_im = v_im * cos + v_re * sin
        re[first] = sat((16384 * u_re + t_re + (1 << 14)) >> 15)
        im[first] = sat((16384 * u_im + t_im + (1 << 14)) >> 15)
        re[second] = sat((16384 * u_re - t_re + (1 << 14)) >> 15)
        im[second] = sat((16384 * u_im - t_im + (1 << 14)) >> 15)
    return re, im


# Replica spectrum

def replica_spectrum(code_chips, srch_offset):
    code = np.asarray(code_chips, dtype=np.int64)
    chips = code[(srch_offset + np.arange(POINTS)) % CODE_CHIPS]
    re, im = forward_transform(np.where(chips == 0, 16384, -16384), np.zeros(POINTS, dtype=np.int64))

    # Keep bins 0 to 1024 and mirror the rest
    spectrum_re = np.zeros(POINTS, dtype=np.int64)
    spectrum_im = np.zeros(POINTS, dtype=np.int64)
    for k in range(1025):
        spectrum_re[k] = re[BREV[k]]
        spectrum_im[k] = im[BREV[k]]
    spectrum_im[0] = 0
    spectrum_im[1024] = 0
    for k in range(1025, POINTS):
        spectrum_re[k] = spectrum_re[POINTS - k]
        spectrum_im[k] = -spectrum_im[POINTS - k]
    return spectrum_re, spectrum_im


# Correlation of a sideband

def multiply(re, im, replica):
    replica_re = replica[0][BREV]
    replica_im = replica[1][BREV]
    z_re = re * replica_re + im * replica_im
    z_im = im * replica_re - re * replica_im
    return sat((z_re + 8) >> 4), sat((z_im + 8) >> 4)


def correlate(points_re, points_im, replica):
    re, im = forward_transform(points_re, points_im)
    re, im = multiply(re, im, replica)
    return inverse_transform(re, im)


# Sideband combiner

def magnitude(re, im):
    return np.abs(re) + np.abs(im)


def bin_metrics(wiped_i, wiped_q, replica):
    upper = correlate(*average(wiped_i, wiped_q, "upper"), replica)
    kept = magnitude(*upper) >> 1
    lower = correlate(*average(wiped_i, wiped_q, "lower"), replica)
    return 2 * kept + magnitude(*lower)


def tournament(metrics):
    # Rank by metric, then by the lower phase on equal metrics
    for cycle in range(POINTS // 4):
        group = [(int(metrics[phase]), phase) for phase in (cycle, cycle + 512, cycle + 1024, cycle + 1536)]
        group.sort(key=lambda entry: (-entry[0], entry[1]))
        yield group[0]
        yield group[1]


# Peak tracker

def phase_distance(first, second):
    distance = (first - second) % POINTS
    return min(distance, POINTS - distance)


def in_neighbourhood(candidate, peak):
    return phase_distance(candidate.phase, peak.phase) <= 2 and abs(candidate.bin - peak.bin) <= 1


class PeakTracker:
    def __init__(self):
        self.peak = EMPTY_CELL
        self.runner = EMPTY_CELL

    def offer(self, candidate):
        if candidate.metric > self.peak.metric:
            if not in_neighbourhood(candidate, self.peak):
                self.runner = self.peak
            self.peak = candidate
        elif candidate.metric > self.runner.metric and not in_neighbourhood(candidate, self.peak):
            self.runner = candidate


# Records

def field(value, width):
    if not 0 <= value < 1 << width:
        raise ValueError(f"record field {value} does not fit {width} bits")
    return value


def bin_record(bin_index, metric, step):
    return RECORD_BIN << 60 | field(bin_index, 8) << 52 | field(metric, 18) << 34 | field(step, 32)


def cell_record(kind, cell):
    return kind << 60 | field(cell.bin, 8) << 52 | field(cell.metric, 18) << 34 | field(cell.phase, 11) << 23


def pass_record(pass_index, best_tap, centre, metric):
    return (RECORD_PASS << 60 | field(pass_index, 4) << 56 | field(best_tap, 7) << 49 | field(centre, 13) << 36
            | field(metric, 21))


def tap_record(pass_index, tap, sum_i, sum_q):
    return (RECORD_TAP << 60 | field(pass_index, 4) << 56 | field(tap, 7) << 49
            | field(sum_i & 0xFFFFF, 20) << 20 | field(sum_q & 0xFFFFF, 20))


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def decode_record(record):
    kind = record >> 60
    if kind == RECORD_BIN:
        return {"type": "BIN", "bin": record >> 52 & 0xFF, "metric": record >> 34 & 0x3FFFF,
                "step": record & 0xFFFFFFFF}
    if kind in (RECORD_PEAK, RECORD_RUNNER):
        return {"type": "PEAK" if kind == RECORD_PEAK else "RUNNER", "bin": record >> 52 & 0xFF,
                "metric": record >> 34 & 0x3FFFF, "phase": record >> 23 & 0x7FF}
    if kind == RECORD_TAP:
        return {"type": "TAP", "pass": record >> 56 & 0xF, "tap": record >> 49 & 0x7F,
                "i": signed(record >> 20 & 0xFFFFF, 20), "q": signed(record & 0xFFFFF, 20)}
    if kind == RECORD_PASS:
        return {"type": "PASS", "pass": record >> 56 & 0xF, "best_tap": record >> 49 & 0x7F,
                "centre": record >> 36 & 0x1FFF, "metric": record & 0x1FFFFF}
    raise ValueError(f"unknown record type {kind}")


# Search

@dataclass
class SearchResult:
    records: list
    metrics: list
    steps: list
    peak: Cell
    runner: Cell


def bin_step(settings, bin_index):
    return (settings.dopp_start + bin_index * settings.dopp_step) & 0xFFFFFFFF


def search(code_chips, burst_words, settings):
    i_part, q_part = decode_burst(burst_words)
    replica = replica_spectrum(code_chips, settings.srch_offset)
    tracker = PeakTracker()
    records, metrics, steps = [], [], []
    for bin_index in range(settings.bins + 1):
        step = bin_step(settings, bin_index)
        metric = bin_metrics(*wipe(i_part, q_part, step), replica)
        for value, phase in tournament(metric):
            tracker.offer(Cell(value, phase, bin_index))
        records.append(bin_record(bin_index, tracker.peak.metric, step))
        metrics.append(metric)
        steps.append(step)
    records.append(cell_record(RECORD_PEAK, tracker.peak))
    records.append(cell_record(RECORD_RUNNER, tracker.runner))
    return SearchResult(records, metrics, steps, tracker.peak, tracker.runner)


def run_search(code_chips, burst_words, settings):
    return search(code_chips, burst_words, settings).records


# Refine bank

def refine_sums(wiped_i, wiped_q, code_chips, centre, taps):
    code = np.asarray(code_chips, dtype=np.int64)
    half = taps // 8 // 2
    base = 8 * (centre + half)

    # Build r(q) for q from base - (taps - 1) to base + 16383
    first = base - (taps - 1)
    position = np.arange(first, base + SAMPLES, dtype=np.int64)
    chip = code[(position // 8) % CODE_CHIPS] ^ SUBCARRIER[position % 8]
    replica = 1 - 2 * chip

    sums = []
    for tap in range(taps):
        window = replica[base - tap - first:base - tap - first + SAMPLES]
        sum_i = int(np.dot(wiped_i, window))
        sum_q = int(np.dot(wiped_q, window))
        for value in (sum_i, sum_q):
            if not -(1 << 19) <= value < 1 << 19:
                raise ValueError("tap sum outside 20 bits")
        sums.append((sum_i, sum_q))
    return sums


def best_tap(sums):
    metrics = [abs(sum_i) + abs(sum_q) for sum_i, sum_q in sums]
    best = max(range(len(metrics)), key=lambda tap: (metrics[tap], -tap))
    return best, metrics[best]


def next_centre(centre, best, taps):
    half = taps // 8 // 2
    return (centre + half - (best + 4) // 8) % CODE_CHIPS


def run_refine(code_chips, burst_words, settings):
    wiped = wipe(*decode_burst(burst_words), settings.ref_nco)
    centre = settings.ref_centre
    records = []
    for pass_index in range(settings.ref_passes + 1):
        sums = refine_sums(*wiped, code_chips, centre, settings.taps)
        best, metric = best_tap(sums)
        records.append(pass_record(pass_index, best, centre, metric))
        for tap, (sum_i, sum_q) in enumerate(sums):
            records.append(tap_record(pass_index, tap, sum_i, sum_q))
        centre = next_centre(centre, best, settings.taps)
    return records
