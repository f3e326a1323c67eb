# Reference model self-checks

import math
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import acq_model as model  # noqa: E402
import gen_cases  # noqa: E402

Cell = model.Cell


# Literal transforms, one butterfly at a time

def literal_sat(value):
    return max(-32768, min(32767, value))


def literal_forward(points):
    x = [list(point) for point in points]
    for stage in range(10, -1, -1):
        span = 1 << stage
        for a in range(2048):
            if a & span:
                continue
            k = (a % span) * 2 ** (10 - stage)
            cos, sin = int(model.TWIDDLE_COS[k]), int(model.TWIDDLE_SIN[k])
            u, v = x[a], x[a + span]
            d = (u[0] - v[0], u[1] - v[1])
            y = (d[0] * cos + d[1] * sin, d[1] * cos - d[0] * sin)
            x[a] = [literal_sat((u[0] + v[0] + 1) >> 1), literal_sat((u[1] + v[1] + 1) >> 1)]
            x[a + span] = [literal_sat((y[0] + 2 ** 14) >> 15), literal_sat((y[1] + 2 ** 14) >> 15)]
    return x


def literal_inverse(points):
    x = [list(point) for point in points]
    for stage in range(11):
        span = 1 << stage
        for a in range(2048):
            if a & span:
                continue
            k = (a % span) * 2 ** (10 - stage)
            cos, sin = int(model.TWIDDLE_COS[k]), int(model.TWIDDLE_SIN[k])
            u, v = x[a], x[a + span]
            t = (v[0] * cos - v[1] * sin, v[1] * cos + v[0] * sin)
            x[a] = [literal_sat((16384 * u[0] + t[0] + 2 ** 14) >> 15),
                    literal_sat((16384 * u[1] + t[1] + 2 ** 14) >> 15)]
            x[a + span] = [literal_sat((16384 * u[0] - t[0] + 2 ** 14) >> 15),
                           literal_sat((16384 * u[1] - t[1] + 2 ** 14) >> 15)]
    return x


def random_points(seed, limit):
    rng = np.random.RandomState(seed)
    return rng.randint(-limit, limit + 1, 2048), rng.randint(-limit, limit + 1, 2048)


def natural_order(re, im):
    return (re + 1j * im)[model.BREV]


# Wipe and averager

WIPE_TABLE = [(2, 1), (1, 2), (-1, 2), (-2, 1), (-2, -1), (-1, -2), (1, -2), (2, -1)]


def test_averager_matches_literal_loop():
    rng = np.random.RandomState(6)
    burst = [int(word) for word in rng.randint(0, 2 ** 32, 2048, dtype=np.int64)]
    step = 0xDEADBEEF
    wiped = model.wipe(*model.decode_burst(burst), step)
    upper = model.average(*wiped, "upper")
    lower = model.average(*wiped, "lower")
    for n in range(2048):
        upper_sum, lower_sum = 0, 0
        for i in range(8):
            nibble = burst[n] >> 4 * i & 0xF
            sample_i = (3 if nibble & 4 else 1) * (-1 if nibble & 8 else 1)
            sample_q = (3 if nibble & 1 else 1) * (-1 if nibble & 2 else 1)
            cos, sin = WIPE_TABLE[((8 * n + i) * step % 2 ** 32) >> 29]
            wiped_sample = complex(sample_i * cos + sample_q * sin, sample_q * cos - sample_i * sin)
            upper_sum += wiped_sample * (-1j) ** i
            lower_sum += wiped_sample * 1j ** i
        assert complex(upper[0][n], upper[1][n]) == 256 * upper_sum
        assert complex(lower[0][n], lower[1][n]) == 256 * lower_sum


# Twiddles

def test_twiddle_values():
    assert model.TWIDDLE_COS[0] == 16384 and model.TWIDDLE_SIN[0] == 0
    assert model.TWIDDLE_COS[256] == 11585 and model.TWIDDLE_SIN[256] == 11585
    assert model.TWIDDLE_COS[512] == 0 and model.TWIDDLE_SIN[512] == 16384
    assert model.TWIDDLE_COS[1023] == -16384

    # Check that no rounding lies near a tie, so the table does not depend on the maths library
    for k in range(1024):
        for value in (16384 * math.cos(2 * math.pi * k / 2048), 16384 * math.sin(2 * math.pi * k / 2048)):
            fraction = (value + 0.5) % 1
            assert min(fraction, 1 - fraction) > 1e-6, k


# Transforms

def test_forward_matches_literal_loop():
    re, im = random_points(1, 32768 - 1)
    got = model.forward_transform(re, im)
    want = literal_forward(list(zip(re.tolist(), im.tolist())))
    assert got[0].tolist() == [point[0] for point in want]
    assert got[1].tolist() == [point[1] for point in want]


def test_inverse_matches_literal_loop():
    re, im = random_points(2, 32768 - 1)
    got = model.inverse_transform(re, im)
    want = literal_inverse(list(zip(re.tolist(), im.tolist())))
    assert got[0].tolist() == [point[0] for point in want]
    assert got[1].tolist() == [point[1] for point in want]


# Allow 6 LSB against the exact transform because the sum path rounds half up in every stage.
# That bias adds up to about 0.25 LSB a stage in the bins whose butterflies take the sum path most often.

def test_forward_scale():
    re, im = random_points(3, 16000)
    spectrum = natural_order(*model.forward_transform(re, im))
    error = np.abs(spectrum - np.fft.fft(re + 1j * im) / 2048)
    assert error.max() < 6


def test_inverse_scale():
    re, im = random_points(4, 16000)
    result = model.inverse_transform(re, im)
    error = np.abs(result[0] + 1j * result[1] - np.fft.ifft(natural_order(re, im)))
    assert error.max() < 6


def test_pair_inverts():
    re, im = random_points(5, 15)
    result = model.inverse_transform(*model.forward_transform(2048 * re, 2048 * im))
    assert np.abs(result[0] - re).max() <= 4
    assert np.abs(result[1] - im).max() <= 4


# Search and refine on clean signals

def clean_case(start_chip, step, seed):
    rng = np.random.RandomState(seed)
    code = rng.randint(0, 2, model.CODE_CHIPS).astype(np.int64)
    burst, _ = gen_cases.make_burst(code, [gen_cases.Signal(start_chip, step, 1.0)], 0.0, rng)
    return code, burst


@pytest.mark.parametrize("offset, start_chip, step", [
    (1000, 1248, 131072), (8150, 8191, -300000 & 0xFFFFFFFF), (0, 8000, 0), (3000, 2900, 393216)])
def test_search_peak_phase(offset, start_chip, step):
    code, burst = clean_case(start_chip, step, offset + start_chip)
    settings = model.Settings(offset, step, 0, 0, 0, 0, 0, 64)
    result = model.search(code, burst, settings)
    assert result.peak.phase == (offset - start_chip) % 2048
    assert result.peak.bin == 0
    assert result.runner.metric < result.peak.metric // 2


@pytest.mark.parametrize("taps", sorted({16, 64, 72, 80, gen_cases.read_taps()}))
@pytest.mark.parametrize("start_chip", [1248, 8191, 0])
def test_refine_centre_tap(taps, start_chip):
    code, burst = clean_case(start_chip, 131072, start_chip + taps)
    half = taps // 8 // 2
    settings = model.Settings(0, 0, 0, 0, start_chip, 131072, 1, taps)
    passes = [model.decode_record(record) for record in model.run_refine(code, burst, settings)]
    passes = [fields for fields in passes if fields["type"] == "PASS"]
    assert [fields["centre"] for fields in passes] == [start_chip, start_chip]
    assert [fields["best_tap"] for fields in passes] == [8 * half, 8 * half]
    if taps // 8 % 2 == 0:
        assert passes[0]["best_tap"] == taps // 2


def test_refine_sums_match_literal_loop():
    rng = np.random.RandomState(8)
    code = rng.randint(0, 2, model.CODE_CHIPS).astype(np.int64)
    burst = [int(word) for word in rng.randint(0, 2 ** 32, 2048, dtype=np.int64)]
    wiped_i, wiped_q = model.wipe(*model.decode_burst(burst), 131072)
    sums = model.refine_sums(wiped_i, wiped_q, code, 0, 64)
    subcarrier = [0, 0, 1, 1, 0, 0, 1, 1]
    for tap in (0, 31, 63):
        sum_i, sum_q = 0, 0
        for m in range(16384):
            position = 8 * (0 + 4) + m - tap
            replica = 1 - 2 * (int(code[math.floor(position / 8) % 8192]) ^ subcarrier[position % 8])
            sum_i += int(wiped_i[m]) * replica
            sum_q += int(wiped_q[m]) * replica
        assert sums[tap] == (sum_i, sum_q)


def test_refine_recentres():
    code, burst = clean_case(1248, 131072, 7)
    settings = model.Settings(0, 0, 0, 0, 1250, 131072, 2, 64)
    passes = [model.decode_record(record) for record in model.run_refine(code, burst, settings)]
    passes = [fields for fields in passes if fields["type"] == "PASS"]
    assert [fields["centre"] for fields in passes] == [1250, 1248, 1248]
    assert [fields["best_tap"] for fields in passes] == [48, 32, 32]


# Tournament and peak tracker

def track(cells):
    tracker = model.PeakTracker()
    for cell in cells:
        tracker.offer(cell)
    return tracker


def test_tracker_chain():
    tracker = track([Cell(900, 10, 0), Cell(950, 12, 1), Cell(1000, 14, 2)])
    assert tracker.peak == Cell(1000, 14, 2)
    assert tracker.runner == model.EMPTY_CELL
    assert model.cell_record(model.RECORD_RUNNER, tracker.runner) == 3 << 60


def test_tracker_keeps_accepted_runner():
    tracker = track([Cell(900, 10, 0), Cell(800, 20, 0), Cell(1000, 19, 0)])
    assert tracker.peak == Cell(1000, 19, 0)
    assert tracker.runner == Cell(900, 10, 0)


@pytest.mark.parametrize("first, second", [(1000, 900), (900, 1000), (1000, 1000)])
def test_two_in_one_cycle(first, second):
    metrics = np.zeros(2048, dtype=np.int64)
    metrics[100] = first
    metrics[612] = second
    metrics[1124] = 50
    stream = list(model.tournament(metrics))
    larger, smaller = sorted([(first, 100), (second, 612)], key=lambda entry: (-entry[0], entry[1]))
    assert stream[200:202] == [larger, smaller]

    tracker = track(Cell(metric, phase, 0) for metric, phase in stream)
    assert tracker.peak == Cell(larger[0], larger[1], 0)
    assert tracker.runner == Cell(smaller[0], smaller[1], 0)


def test_neighbourhood():
    peak = Cell(100, 2047, 3)
    assert model.in_neighbourhood(Cell(1, 1, 2), peak)
    assert model.in_neighbourhood(Cell(1, 2045, 4), peak)
    assert not model.in_neighbourhood(Cell(1, 2, 3), peak)
    assert not model.in_neighbourhood(Cell(1, 2047, 5), peak)


# Records

def test_record_fields():
    assert model.decode_record(model.bin_record(4, 131071, 0xFFFE0000)) == {
        "type": "BIN", "bin": 4, "metric": 131071, "step": 0xFFFE0000}
    assert model.decode_record(model.cell_record(model.RECORD_PEAK, Cell(262143, 2047, 255))) == {
        "type": "PEAK", "bin": 255, "metric": 262143, "phase": 2047}
    assert model.decode_record(model.tap_record(15, 79, -524288, 524287)) == {
        "type": "TAP", "pass": 15, "tap": 79, "i": -524288, "q": 524287}
    assert model.decode_record(model.pass_record(2, 32, 8191, (1 << 21) - 1)) == {
        "type": "PASS", "pass": 2, "best_tap": 32, "centre": 8191, "metric": (1 << 21) - 1}
