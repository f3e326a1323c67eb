#!/usr/bin/env python3
"""Sideband combiner reference and vectors."""

import argparse
import random
import sys
from collections import Counter

PHASES = 2048
ROWS = 512
MAX_PART = 32767
MIN_PART = -32768


def magnitude(re, im):
    return abs(re) + abs(im)


def stored_value(mag_upper):
    return mag_upper >> 1


def combined_metric(stored, mag_lower):
    return 2 * stored + mag_lower


def best_two(metrics, a):
    order = sorted(range(4), key=lambda k: (-metrics[k], k))
    return [(metrics[k], a + ROWS * k) for k in order[:2]]


def near(phase, cell_bin, centre_phase, centre_bin):
    step = (phase - centre_phase) % PHASES
    return min(step, PHASES - step) <= 2 and abs(cell_bin - centre_bin) <= 1


def bank_words(stored):
    """Return the two bank words of each row: U[a], U[a+512] in bank 0, U[a+1024], U[a+1536] in bank 1."""
    rows = []
    for a in range(ROWS):
        low = stored[a] | stored[a + ROWS] << 16
        high = stored[a + 2 * ROWS] | stored[a + 3 * ROWS] << 16
        rows.append((low, high))
    return rows


class Tracker:
    EMPTY = (0, 0, 0)

    def __init__(self):
        self.peak = self.EMPTY
        self.runner = self.EMPTY
        self.branches = Counter()

    def clear(self):
        self.peak = self.EMPTY
        self.runner = self.EMPTY

    def offer(self, cell):
        metric, phase, cell_bin = cell
        close = near(phase, cell_bin, self.peak[1], self.peak[2])
        if metric > self.peak[0]:
            if not close:
                self.runner = self.peak
            self.peak = cell
            return "peak_near" if close else "peak_far"
        if metric > self.runner[0] and not close:
            self.runner = cell
            return "runner"
        if metric > self.runner[0]:
            return "runner_blocked"
        return "none"

    def offer_pair(self, pair, cell_bin):
        first = self.offer((pair[0][0], pair[0][1], cell_bin))
        second = self.offer((pair[1][0], pair[1][1], cell_bin))
        self.branches[(first, second)] += 1


def to_hex16(value):
    assert MIN_PART <= value <= MAX_PART
    return f"{value & 0xFFFF:04x}"


class Vectors:
    """Model of one combiner that writes the stimulus and the expected results."""

    def __init__(self, path):
        self.file = open(path, "w")
        self.tracker = Tracker()
        self.stored = [0] * PHASES
        self.bin = 0
        self.count = Counter()

    def close(self):
        self.file.write("end\n")
        self.file.close()

    def case(self, name):
        print(f"  case {name}", flush=True)
        self.file.write(f"case {name}\n")

    def start(self):
        self.tracker.clear()
        self.file.write("start\n")

    def set_bin(self, value):
        self.bin = value
        self.file.write(f"bin {value}\n")

    def sideband(self, sideband, points, gaps=None, limit=ROWS):
        """Send cycles 0 to limit - 1 of a sideband given as 2048 (re, im) pairs by phase."""
        self.file.write(f"side {sideband} {limit}\n")
        for a in range(limit):
            gap = gaps[a] if gaps else 0
            parts = []
            for k in range(4):
                re, im = points[a + ROWS * k]
                parts += [to_hex16(re), to_hex16(im)]
            if sideband == 0:
                for k in range(4):
                    self.stored[a + ROWS * k] = stored_value(magnitude(*points[a + ROWS * k]))
                expected = [0, 0, 0, 0]
            else:
                metrics = [combined_metric(self.stored[a + ROWS * k], magnitude(*points[a + ROWS * k]))
                           for k in range(4)]
                pair = best_two(metrics, a)
                self.tracker.offer_pair(pair, self.bin)
                expected = [pair[0][0], pair[0][1], pair[1][0], pair[1][1]]
            self.file.write(f"{gap} {a} {' '.join(parts)} {' '.join(str(v) for v in expected)}\n")
        self.count["points"] += limit

    def drain(self):
        self.file.write("drain\n")

    def memory(self):
        self.file.write("memory\n")
        for low, high in bank_words(self.stored):
            self.file.write(f"{low:08x} {high:08x}\n")
        self.count["memory"] += 1

    def expect(self, peak=None, runner=None):
        """Write the tracker state, checking it first against a hand-derived value where one is given."""
        if peak is not None:
            assert self.tracker.peak == peak, (self.tracker.peak, peak)
        if runner is not None:
            assert self.tracker.runner == runner, (self.tracker.runner, runner)
        values = self.tracker.peak + self.tracker.runner
        self.file.write("expect " + " ".join(str(v) for v in values) + "\n")
        self.count["expect"] += 1

    def reset(self):
        self.tracker.clear()
        self.file.write("reset\n")

    def idle(self, cycles):
        self.file.write(f"idle {cycles}\n")

    def run_bin(self, bin_index, upper, lower, gaps=None, peak=None, runner=None):
        self.set_bin(bin_index)
        self.sideband(0, upper, gaps)
        self.drain()
        self.memory()
        self.sideband(1, lower, gaps)
        self.drain()
        self.expect(peak, runner)


def blank():
    return [(0, 0)] * PHASES


def place(upper, lower, phase, metric, rng=None):
    """Set one phase to an exact metric, splitting it over both sidebands and both parts."""
    quarter = metric // 4
    lower_size = metric - 2 * quarter
    flip = rng.random() < 0.5 if rng else False
    upper[phase] = (-quarter, -quarter) if flip else (2 * quarter, 0)
    lower[phase] = (lower_size // 3, -(lower_size - lower_size // 3)) if flip else (0, lower_size)


def noise(rng, size):
    return [(rng.randint(-size, size), rng.randint(-size, size)) for _ in range(PHASES)]


def random_gaps(rng, share):
    return [rng.randint(1, 3) if rng.random() < share else 0 for _ in range(ROWS)]


def case_equal_points(vectors):
    vectors.case("equal_points")
    vectors.start()
    upper = [(3, -4)] * PHASES
    lower = [(-3, 4)] * PHASES
    vectors.run_bin(0, upper, lower, peak=(13, 0, 0), runner=(13, 512, 0))


def case_tie_order(vectors):
    vectors.case("tie_order")
    vectors.start()
    upper, lower = blank(), blank()
    patterns = {20: [500, 700, 700, 700], 40: [700, 700, 500, 500], 60: [300, 300, 300, 900],
                80: [900, 300, 900, 300], 100: [650, 650, 650, 650]}
    for a, metrics in patterns.items():
        for k, metric in enumerate(metrics):
            place(upper, lower, a + ROWS * k, metric)
    checks = {20: [(700, 532), (700, 1044)], 40: [(700, 40), (700, 552)], 60: [(900, 1596), (300, 60)],
              80: [(900, 80), (900, 1104)], 100: [(650, 100), (650, 612)]}
    for a, pair in checks.items():
        metrics = [combined_metric(stored_value(magnitude(*upper[a + ROWS * k])),
                                   magnitude(*lower[a + ROWS * k])) for k in range(4)]
        assert best_two(metrics, a) == pair, (a, best_two(metrics, a))
    vectors.run_bin(3, upper, lower, peak=(900, 1596, 3), runner=(900, 80, 3))

    # Equal to the peak and to the runner-up changes nothing
    upper, lower = blank(), blank()
    place(upper, lower, 700, 900)
    place(upper, lower, 900, 900)
    vectors.run_bin(4, upper, lower, peak=(900, 1596, 3), runner=(900, 80, 3))


def case_two_strong(vectors, rng):
    vectors.case("two_strong")
    vectors.start()
    upper, lower = noise(rng, 10), noise(rng, 10)
    place(upper, lower, 100, 5000, rng)
    place(upper, lower, 612, 4800, rng)
    vectors.run_bin(0, upper, lower, peak=(5000, 100, 0), runner=(4800, 612, 0))

    upper, lower = noise(rng, 10), noise(rng, 10)
    place(upper, lower, 100, 5500, rng)
    place(upper, lower, 1636, 6000, rng)
    vectors.run_bin(1, upper, lower, peak=(6000, 1636, 1), runner=(5500, 100, 1))


def case_pair_paths(vectors):
    vectors.case("pair_paths")
    vectors.start()

    # Set a peak far from what follows
    upper, lower = blank(), blank()
    place(upper, lower, 1000, 3000)
    place(upper, lower, 1300, 1000)
    vectors.run_bin(0, upper, lower, peak=(3000, 1000, 0), runner=(1000, 1300, 0))

    # Move the peak away with a second candidate under the old peak
    upper, lower = blank(), blank()
    place(upper, lower, 50, 4000)
    place(upper, lower, 562, 2000)
    vectors.run_bin(5, upper, lower, peak=(4000, 50, 5), runner=(3000, 1000, 0))

    # Move the peak next door with a second candidate over the runner-up
    upper, lower = blank(), blank()
    place(upper, lower, 52, 4500)
    place(upper, lower, 1076, 3500)
    vectors.run_bin(6, upper, lower, peak=(4500, 52, 6), runner=(3500, 1076, 6))

    # Move the peak next door with a second candidate under the runner-up
    upper, lower = blank(), blank()
    place(upper, lower, 53, 4700)
    place(upper, lower, 565, 3400)
    vectors.run_bin(7, upper, lower, peak=(4700, 53, 7), runner=(3500, 1076, 6))

    # Skip a first next to the peak and take the second
    upper, lower = blank(), blank()
    place(upper, lower, 54, 4600)
    place(upper, lower, 566, 4100)
    vectors.run_bin(8, upper, lower, peak=(4700, 53, 7), runner=(4100, 566, 8))

    # Take the first as runner-up
    upper, lower = blank(), blank()
    place(upper, lower, 300, 4300)
    place(upper, lower, 812, 4200)
    vectors.run_bin(9, upper, lower, peak=(4700, 53, 7), runner=(4300, 300, 9))


def case_chain(vectors):
    vectors.case("chain")
    vectors.start()
    for bin_index, (phase, metric) in enumerate([(10, 900), (12, 950), (14, 1000)]):
        upper, lower = blank(), blank()
        place(upper, lower, phase, metric)
        vectors.run_bin(bin_index, upper, lower, peak=(metric, phase, bin_index), runner=(0, 0, 0))


def case_wrap(vectors):
    vectors.case("wrap")
    vectors.start()
    steps = [
        (5, [(2047, 3000)], (3000, 2047, 5), (0, 0, 0)),
        (6, [(1, 2900), (2, 2800), (2045, 3500)], (3500, 2045, 6), (2800, 2, 6)),
        (7, [(0, 4000), (2045, 3800), (2046, 3900)], (4000, 0, 7), (3800, 2045, 7)),
        (9, [(0, 4100)], (4100, 0, 9), (4000, 0, 7)),
    ]
    for bin_index, cells, peak, runner in steps:
        upper, lower = blank(), blank()
        for phase, metric in cells:
            place(upper, lower, phase, metric)
        vectors.run_bin(bin_index, upper, lower, peak=peak, runner=runner)
    vectors.idle(40)
    vectors.expect((4100, 0, 9), (4000, 0, 7))


def case_bin_edges(vectors):
    vectors.case("bin_edges")
    vectors.start()
    steps = [
        (254, 500, (500, 100, 254), (0, 0, 0)),
        (255, 600, (600, 101, 255), (0, 0, 0)),
        (0, 700, (700, 101, 0), (600, 101, 255)),
    ]
    for bin_index, metric, peak, runner in steps:
        upper, lower = blank(), blank()
        place(upper, lower, 100 if bin_index == 254 else 101, metric)
        vectors.run_bin(bin_index, upper, lower, peak=peak, runner=runner)


def case_extremes(vectors, rng):
    vectors.case("extremes")
    vectors.start()
    upper, lower = noise(rng, MAX_PART), noise(rng, MAX_PART)
    for phase in rng.sample(range(PHASES), 40):
        upper[phase] = (MIN_PART, rng.choice([MAX_PART, 0]))
        lower[phase] = (rng.choice([MAX_PART, 0]), MIN_PART)
    upper[777] = lower[777] = (MIN_PART, MIN_PART)
    vectors.run_bin(0, upper, lower, peak=(131072, 777, 0))


def case_random_full(vectors, rng, bins):
    vectors.case("random_full")
    vectors.start()
    bin_index = rng.randint(0, 20)
    for _ in range(bins):
        vectors.run_bin(bin_index, noise(rng, MAX_PART), noise(rng, MAX_PART), random_gaps(rng, 0.05))
        bin_index += 1


def case_random_small(vectors, rng, bins):
    vectors.case("random_small")
    vectors.start()
    for bin_index in range(bins):
        vectors.run_bin(bin_index, noise(rng, 2), noise(rng, 2), random_gaps(rng, 0.05))


def case_random_sparse(vectors, rng, bins):
    vectors.case("random_sparse")
    vectors.start()
    centres = [rng.randrange(PHASES) for _ in range(3)] + [0, 2047]
    for bin_index in range(bins):
        upper, lower = noise(rng, 3), noise(rng, 3)
        for _ in range(30):
            phase = (rng.choice(centres) + rng.randint(-4, 4) + ROWS * rng.randint(0, 3)) % PHASES
            place(upper, lower, phase, rng.randint(2000, 2080), rng)
        vectors.run_bin(bin_index, upper, lower, random_gaps(rng, 0.2))


def case_reset(vectors, rng):
    vectors.case("reset")
    vectors.start()
    vectors.run_bin(0, noise(rng, 500), noise(rng, 500))
    vectors.set_bin(1)
    vectors.sideband(0, noise(rng, 500))
    vectors.drain()
    vectors.sideband(1, noise(rng, 500), limit=200)
    vectors.reset()
    vectors.expect((0, 0, 0), (0, 0, 0))
    vectors.start()
    vectors.run_bin(1, noise(rng, 500), noise(rng, 500))


def main():
    parser = argparse.ArgumentParser(description="Write the combiner testbench vectors.")
    parser.add_argument("--out", required=True, help="vector file to write")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = Vectors(args.out)
    print(f"combiner_reference: writing {args.out} (seed {args.seed})", flush=True)
    case_equal_points(vectors)
    case_tie_order(vectors)
    case_two_strong(vectors, rng)
    case_pair_paths(vectors)
    case_chain(vectors)
    case_wrap(vectors)
    case_bin_edges(vectors)
    case_extremes(vectors, rng)
    case_random_full(vectors, rng, 3)
    case_random_small(vectors, rng, 3)
    for _ in range(3):
        case_random_sparse(vectors, rng, 8)
    case_reset(vectors, rng)
    vectors.close()

    # Report which pairs of tracker steps the vectors reach
    print("combiner_reference: tracker steps (first, second) reached:")
    for (first, second), count in sorted(vectors.tracker.branches.items()):
        print(f"  {first:15s} {second:15s} {count}")
    wanted = {("peak_far", "runner"), ("peak_far", "none"), ("peak_near", "runner"), ("peak_near", "none"),
              ("runner", "none"), ("runner_blocked", "runner"), ("runner_blocked", "none"), ("none", "none")}
    missing = wanted - set(vectors.tracker.branches)
    print(f"combiner_reference: {vectors.count['points']} points, {vectors.count['memory']} bank images, "
          f"{vectors.count['expect']} tracker states")
    if missing:
        print(f"combiner_reference: steps not reached: {sorted(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
