#!/usr/bin/env python3
"""Exhaustive check of the FFT bank mapping and of the schedule that acq_fft_ctrl issues."""

import argparse
import sys

POINTS = 2048
EVEN_MASK = 0x555

# Bank offsets of the words a + h, a + T and a + h + T, as acq_fft_ctrl selects them
OFFSETS_EVEN_STAGE = (0, 3, 2, 1)
OFFSETS_ODD_STAGE = (0, 2, 3, 1)


def parity(value):
    return bin(value).count("1") & 1


def brev(address, bits=11):
    return int(f"{address:0{bits}b}"[::-1], 2)


class Checker:
    def __init__(self, mask):
        self.mask = mask
        self.faults = 0

    def bank(self, a):
        return 2 * parity(a) + parity(a & self.mask)

    def fail(self, message):
        self.faults += 1
        if self.faults <= 10:
            print(f"  FAIL: {message}")

    def distinct(self, label, words):
        banks = [self.bank(w) for w in words]
        if len(set(banks)) != len(banks):
            self.fail(f"{label}: words {words} fall in banks {banks}")

    def offsets(self, label, words, table):
        base = self.bank(words[0])
        for word, offset in zip(words, table):
            if self.bank(word) != base ^ offset:
                self.fail(f"{label}: word {word} is not in bank {base} ^ {offset}")

    def covers(self, label, seen):
        if sorted(seen) != list(range(POINTS)):
            self.fail(f"{label}: the pass does not visit every word exactly once")


def stage_words(stage, cycle):
    """Words a, a + h, a + T, a + h + T of one cycle of a stage of span 2**stage."""
    low = 9 if stage == 10 else stage
    a = ((cycle >> low) << (low + 2)) | (cycle & ((1 << low) - 1))
    h = 1 << stage
    t = 1 << (9 if stage == 10 else stage + 1)
    return [a, a + h, a + t, a + h + t]


def twiddle(stage, a):
    return (a % (1 << stage)) << (10 - stage)


def check_stage(checker, label, stage):
    seen = []
    table = OFFSETS_ODD_STAGE if stage % 2 and stage != 10 else OFFSETS_EVEN_STAGE
    for cycle in range(512):
        words = stage_words(stage, cycle)
        seen += words
        checker.distinct(f"{label} cycle {cycle}", words)
        checker.offsets(f"{label} cycle {cycle}", words, table)
        a, _, second, _ = words
        span = 1 << stage
        if a & span or second & span:
            checker.fail(f"{label} cycle {cycle}: word {a} or {second} is the upper word of a butterfly")
        k_first, k_second = twiddle(stage, a), twiddle(stage, second)
        expected = k_first + 512 if stage == 10 else k_first
        if k_second != expected or k_first != (cycle << (10 - stage)) % 1024:
            checker.fail(f"{label} cycle {cycle}: twiddles {k_first}, {k_second}")
    checker.covers(label, seen)


def check_load(checker):
    seen = []
    for cycle in range(512):
        words = [4 * cycle + j for j in range(4)]
        seen += words
        if len({w >> 2 for w in words}) != 1:
            checker.fail(f"load cycle {cycle}: words {words} are not in one row")
        checker.distinct(f"load cycle {cycle}", words)
        checker.offsets(f"load cycle {cycle}", words, OFFSETS_EVEN_STAGE)
    checker.covers("load", seen)


def check_multiply(checker):
    seen = []
    for cycle in range(1024):
        words = [2 * cycle, 2 * cycle + 1]
        seen += words
        checker.distinct(f"multiply cycle {cycle}", words)
        checker.offsets(f"multiply cycle {cycle}", words, (0, 3))
        if words[0] >> 2 != words[1] >> 2:
            checker.fail(f"multiply cycle {cycle}: words {words} are not in one row")
        k = brev(2 * cycle)
        if k != brev(cycle, 10):
            checker.fail(f"multiply cycle {cycle}: bin {k} is not brev10({cycle})")
        mirror = 1024 - k
        if mirror != k and k != 0 and (k >> 9) == (mirror >> 9):
            checker.fail(f"multiply cycle {cycle}: replica words {k} and {mirror} share bank {k >> 9}")
        if brev(2 * cycle + 1) != k + 1024:
            checker.fail(f"multiply cycle {cycle}: word {2 * cycle + 1} does not hold bin {k + 1024}")
    checker.covers("multiply", seen)


def check_write_back(checker):
    bins = []
    for cycle in range(512):
        first = brev(cycle)
        words = [first, first + 2] + ([1] if cycle == 0 else [])
        checker.distinct(f"write-back cycle {cycle}", words)
        checker.offsets(f"write-back cycle {cycle}", words, (0, 2, 3))
        if first >> 2 != (first + 2) >> 2:
            checker.fail(f"write-back cycle {cycle}: words {first} and {first + 2} are not in one row")
        if brev(first) != cycle or brev(first + 2) != cycle + 512:
            checker.fail(f"write-back cycle {cycle}: words {first}, {first + 2} "
                         f"do not hold bins {cycle}, {cycle + 512}")
        bins += [cycle, cycle + 512]
    if sorted(bins) != list(range(1024)):
        checker.fail("write-back does not fill every replica word")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flip-mask-bit", type=int, metavar="BIT",
                        help="toggle one bit of the even-bit mask to corrupt the mapping")
    args = parser.parse_args()

    mask = EVEN_MASK
    if args.flip_mask_bit is not None:
        mask ^= 1 << args.flip_mask_bit
        print(f"corrupted mapping: mask 0x{mask:03x}")
    checker = Checker(mask)

    print("checking the replica load", flush=True)
    check_load(checker)
    for stage in range(10, -1, -1):
        print(f"checking forward stage {stage}", flush=True)
        check_stage(checker, f"forward stage {stage}", stage)
    print("checking the multiply pass", flush=True)
    check_multiply(checker)
    for stage in range(11):
        print(f"checking inverse stage {stage}", flush=True)
        check_stage(checker, f"inverse stage {stage}", stage)
    print("checking the replica write-back", flush=True)
    check_write_back(checker)

    if checker.faults:
        print(f"bank mapping check FAILED with {checker.faults} faults")
        return 1
    print("bank mapping check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
