#!/usr/bin/env python3
"""Write the testbench cases in tests/cases from the reference model."""

import argparse
import random
import sys
from dataclasses import replace
from pathlib import Path

import egc_model
from egc_model import ELEMENTS, Lookup

# BF16 patterns
ZERO = 0x0000
NEGATIVE_ZERO = 0x8000
ONE = 0x3F80
MINUS_ONE = 0xBF80
TWO = 0x4000
THREE = 0x4040
MINUS_THREE = 0xC040
INFINITY = 0x7F80
MINUS_INFINITY = 0xFF80
MAXIMUM = 0x7F7F
MINUS_MAXIMUM = 0xFF7F
SMALLEST_NORMAL = 0x0080
MINUS_SMALLEST_NORMAL = 0x8080


def power_of_two(exponent, negative=False):
    return (0x8000 if negative else 0) | ((exponent + 127) << 7)


def normal_value(rng, low=-7, high=7):
    sign = rng.getrandbits(1) << 15
    biased = rng.randint(low, high) + 127
    return sign | (biased << 7) | rng.getrandbits(7)


def random_gradient(rng, low=-7, high=7):
    return tuple(normal_value(rng, low, high) for _ in range(ELEMENTS))


def distinct_indices(rng, count):
    return rng.sample(range(1 << 32), count)


def mixed_lengths(rng, total, repeated_share=0.5, longest=8):
    """Segment lengths adding up to total, with about repeated_share of the lookups in repeated rows."""
    lengths = []
    repeated = 0
    while repeated < total * repeated_share and total - repeated >= 2:
        length = min(rng.randint(2, longest), total - repeated)
        lengths.append(length)
        repeated += length
    lengths.extend([1] * (total - repeated))
    rng.shuffle(lengths)
    return lengths


def batch_of_segments(rng, segments, shuffle=True):
    """Lookups for (index, gradients, order) segments whose gradients are listed in key order.

    An "ascending" segment gets rising slots and may arrive in any order. An "equal" segment
    shares one slot, so we hand out its gradients in arrival order and the arrival field decides.
    """
    entries = []
    for number, (index, gradients, order) in enumerate(segments):
        if order == "ascending":
            slots = sorted(rng.sample(range(256), len(gradients)))
        else:
            slots = [rng.randrange(256)] * len(gradients)
        for slot, gradient in zip(slots, gradients):
            entries.append([number, index, slot, gradient])
    if shuffle:
        rng.shuffle(entries)

    # Equal-slot segments take their gradients in arrival order
    pending = {number: list(gradients) for number, (_, gradients, order) in enumerate(segments) if order == "equal"}
    for entry in entries:
        if entry[0] in pending:
            entry[3] = pending[entry[0]].pop(0)
    return [Lookup(index, slot, gradient) for _, index, slot, gradient in entries]


def random_batch(rng, lengths, indices=None):
    if indices is None:
        indices = distinct_indices(rng, len(lengths))
    segments = []
    for index, length in zip(indices, lengths):
        gradients = [random_gradient(rng) for _ in range(length)]
        segments.append((index, gradients, rng.choice(["ascending", "equal"])))
    return batch_of_segments(rng, segments)


def mark(lookups, batch_size=None, flush=False):
    """Set batch_size_before on the first lookup and the flush flag on the last."""
    if batch_size is not None:
        lookups[0] = replace(lookups[0], batch_size_before=batch_size)
    if flush:
        lookups[-1] = replace(lookups[-1], flush=True)
    return lookups


def set_size_at(lookups, position, batch_size):
    lookups[position] = replace(lookups[position], batch_size_before=batch_size)


# Cases

def case_workload(rng):
    lookups = []
    for _ in range(12):
        lookups += random_batch(rng, mixed_lengths(rng, 128))
    return lookups, [128] * 12


def case_distinct(rng):
    lookups = random_batch(rng, [1] * 128)

    top = [0xFFFFFFFF - position for position in range(128)]
    lookups += [Lookup(index, rng.randrange(256), random_gradient(rng)) for index in top]

    edges = {0, 0xFFFFFFFF}
    edges |= {1 << bit for bit in range(32)}
    edges |= {0xFFFFFFFF ^ (1 << bit) for bit in range(32)}
    while len(edges) < 128:
        edges.add(rng.getrandbits(32))
    lookups += random_batch(rng, [1] * 128, indices=sorted(edges))
    return lookups, [128] * 3


def case_same(rng):
    index = rng.getrandbits(32)
    lookups = random_batch(rng, [128], indices=[index])
    lookups += random_batch(rng, [128], indices=[index])
    lookups += random_batch(rng, [128], indices=[0xFFFFFFFF])
    return lookups, [128] * 3


def case_pairs(rng):
    lookups = []
    for _ in range(4):
        lookups += random_batch(rng, [2] * 64)

    # Long segment then single, repeated, once in sorted order and once shuffled
    for base, shuffle in ((0, False), (rng.getrandbits(24) << 8, True)):
        segments = []
        for group in range(42):
            segments.append((base + 10 * group + 5, [random_gradient(rng) for _ in range(2)], "ascending"))
            segments.append((base + 10 * group + 9, [random_gradient(rng)], "ascending"))
        segments.append((base + 425, [random_gradient(rng) for _ in range(2)], "ascending"))
        lookups += batch_of_segments(rng, segments, shuffle)
    return lookups, [128] * 6


def case_short(rng):
    lookups = []
    lookups += mark(random_batch(rng, [1]), batch_size=1)
    lookups += mark(random_batch(rng, mixed_lengths(rng, 16)), batch_size=16)

    # The size written in the middle of the 127 batch applies to the next batch only
    batch = mark(random_batch(rng, mixed_lengths(rng, 127)), batch_size=127)
    set_size_at(batch, 50, 4)
    lookups += batch
    lookups += random_batch(rng, mixed_lengths(rng, 4))

    lookups += mark(random_batch(rng, mixed_lengths(rng, 68)), batch_size=68)

    # Sizes above 128 are ignored, so the register stays at 68
    batch = mark(random_batch(rng, mixed_lengths(rng, 68)), batch_size=200)
    set_size_at(batch, 20, 129)
    lookups += batch

    # Word counts that are not powers of two. Sizes 37 and 45 (10 and 12 words) and then 9 and 11 (3 words)
    # need a copy pass, and each follows a larger batch of its parity whose words are still in the runs SRAM.
    for size in (37, 45, 9, 11, 21, 5):
        lookups += mark(random_batch(rng, mixed_lengths(rng, size)), batch_size=size)

    lookups += mark(random_batch(rng, mixed_lengths(rng, 8)), batch_size=128, flush=True)
    return lookups, [1, 16, 127, 4, 68, 68, 37, 45, 9, 11, 21, 5, 8]


def case_flush(rng):
    lookups = []
    lookups += mark(random_batch(rng, [1]), flush=True)
    lookups += mark(random_batch(rng, mixed_lengths(rng, 37)), flush=True)
    lookups += mark(random_batch(rng, mixed_lengths(rng, 127)), flush=True)

    # A flush after the count has closed the batch must not close the next one
    lookups += mark(random_batch(rng, mixed_lengths(rng, 16)), batch_size=16, flush=True)
    lookups += random_batch(rng, mixed_lengths(rng, 16))

    # 200 lookups at size 128 leave 72 for the flush
    lookups += mark(random_batch(rng, mixed_lengths(rng, 200)), batch_size=128, flush=True)
    return lookups, [1, 37, 127, 16, 16, 128, 72]


def fp_scenarios():
    """Element sequences in key order, grouped by the rule they exercise."""
    tiny = power_of_two(-24)
    return [
        # FP32 rounding, made visible by cancelling the leading 1.0
        [ONE, tiny, MINUS_ONE],
        [ONE, power_of_two(-23), tiny, MINUS_ONE],
        [ONE, 0x3381, MINUS_ONE],
        [ONE, 0x3340, MINUS_ONE],
        [MINUS_ONE, power_of_two(-24, True), ONE],
        [MINUS_ONE, power_of_two(-23, True), power_of_two(-24, True), ONE],
        [ONE, 0xB381, MINUS_ONE],
        [ONE, power_of_two(-25, True), MINUS_ONE],
        [power_of_two(10), power_of_two(-14), power_of_two(10, True)],
        [THREE, power_of_two(-23), MINUS_THREE],
        [THREE, power_of_two(-22), power_of_two(-23), MINUS_THREE],

        # zeros and cancellation
        [NEGATIVE_ZERO, NEGATIVE_ZERO],
        [NEGATIVE_ZERO, ZERO],
        [ZERO, NEGATIVE_ZERO],
        [THREE, MINUS_THREE],
        [MINUS_THREE, THREE],
        [NEGATIVE_ZERO, TWO],
        [NEGATIVE_ZERO, 0xC000],
        [0xC0B0, 0x40B0, NEGATIVE_ZERO],

        # subnormal inputs
        [NEGATIVE_ZERO, 0x8001],
        [0x8001, 0x807F],
        [0x0001, 0x8001],
        [0x807F, 0x007F],
        [SMALLEST_NORMAL, 0x807F],
        [ONE, 0x007F, MINUS_ONE],
        [MINUS_SMALLEST_NORMAL, 0x0040],

        # NaN and infinity
        [0x7FC1, ONE],
        [ONE, 0xFFC0],
        [0x7F81, MINUS_ONE],
        [0xFFFF, 0x7FFF],
        [ONE, 0x7FA5, TWO],
        [INFINITY, MINUS_INFINITY],
        [MINUS_INFINITY, INFINITY],
        [INFINITY, INFINITY],
        [MINUS_INFINITY, MINUS_INFINITY],
        [INFINITY, MINUS_ONE],
        [ONE, MINUS_INFINITY],
        [INFINITY, 0x7F81],
        [INFINITY, MINUS_INFINITY, INFINITY],
        [INFINITY, MINUS_MAXIMUM],
        [MINUS_INFINITY, 0x0001],
        [0xFFC0, MINUS_INFINITY],

        # overflow
        [MAXIMUM, MAXIMUM],
        [MINUS_MAXIMUM, MINUS_MAXIMUM],
        [MAXIMUM, MAXIMUM, MINUS_MAXIMUM],
        [MAXIMUM, 0x7B7F, 0x777F, 0x7300, MINUS_MAXIMUM],
        [MAXIMUM, 0x7B00],
        [MAXIMUM, 0x7A80],

        # sums below 2^-126
        [0x0100, 0x80C0],
        [0x8100, 0x00C0],
        [0x0100, 0x80C0, SMALLEST_NORMAL],
        [0x0100, MINUS_SMALLEST_NORMAL],
        [0x00FF, MINUS_SMALLEST_NORMAL],
        [SMALLEST_NORMAL, SMALLEST_NORMAL],
        [MINUS_SMALLEST_NORMAL, 0x00FF, MINUS_SMALLEST_NORMAL],

        # BF16 output ties
        [ONE, power_of_two(-8)],
        [0x3F81, power_of_two(-8)],
        [ONE, power_of_two(-8), power_of_two(-9)],
        [ONE, power_of_two(-9)],
        [MINUS_ONE, power_of_two(-8, True)],
        [0xBF81, power_of_two(-8, True)],
        [0x3FFF, power_of_two(-8)],
        [ONE, power_of_two(-8), power_of_two(-24)],
        [ONE, power_of_two(-8), power_of_two(-23)],
        [ONE, power_of_two(-8), power_of_two(-23, True)],
    ]


SPECIAL_SINGLES = [
    ZERO, NEGATIVE_ZERO, 0x0001, 0x007F, 0x8001, 0x807F, 0x0040, 0x8040,
    INFINITY, MINUS_INFINITY, 0x7FC0, 0x7FC1, 0xFFC0, 0x7F81, 0xFFFF, 0x7FFF,
    0xFF81, 0xFFA5, SMALLEST_NORMAL, MINUS_SMALLEST_NORMAL, MAXIMUM, MINUS_MAXIMUM, ONE, MINUS_ONE,
]


def special_single(rng):
    specials = SPECIAL_SINGLES[:]
    rng.shuffle(specials)
    return tuple(specials + [normal_value(rng) for _ in range(ELEMENTS - len(specials))])


def scenario_rows(rng, scenarios, reverse):
    """Spread scenarios over the elements of as many rows as needed, with random values in the rest.

    Shorter sequences are padded with -0, which leaves every partial sum unchanged.
    """
    segments = []
    for start in range(0, len(scenarios), ELEMENTS):
        group = scenarios[start:start + ELEMENTS]
        length = max(len(sequence) for sequence in group)
        columns = list(group)
        while len(columns) < ELEMENTS:
            columns.append([normal_value(rng) for _ in range(length)])
        if reverse:
            columns.reverse()
        padded = [sequence + [NEGATIVE_ZERO] * (length - len(sequence)) for sequence in columns]
        gradients = [tuple(column[step] for column in padded) for step in range(length)]
        segments.append(gradients)
    return segments


def spread_gradient(rng, low, high, zero_share=0.0, subnormal_share=0.0):
    elements = []
    for _ in range(ELEMENTS):
        draw = rng.random()
        sign = rng.getrandbits(1) << 15
        if draw < zero_share:
            elements.append(sign)
        elif draw < zero_share + subnormal_share:
            elements.append(sign | rng.randint(1, 0x7F))
        else:
            elements.append(normal_value(rng, low, high))
    return tuple(elements)


def bf16(exponent, fraction=0, negative=False):
    return (0x8000 if negative else 0) | ((exponent + 127) << 7) | fraction


def negate(value):
    return value ^ 0x8000


def sum_side_sequences(rng):
    """Sums with one low bit b that the larger gradient G aligns onto the round position or just below it.

    The sum A + B is built first, G is added, and then G and A are taken away again, so that only the
    rounding of A + B + G is left in the output. Additions round at aligned bit 2 and subtractions, which
    lose the leading bit, at aligned bit 1. The sum's bit b lands on aligned bit b + 3 - d for an exponent
    difference d, so d = b + 1 (add) and d = b + 2 (subtract) put it on the round bit, while d = 24 and 25
    leave A on the round bit and b alone in the sticky bit.
    """
    sequences = []
    for subtract in (False, True):
        for bit in range(22):
            for difference in (bit + 2 if subtract else bit + 1, 25 if subtract else 24):
                if not subtract and difference == 24 and bit > 20:
                    continue
                exponent = rng.randint(-40, 40)
                negative = bool(rng.getrandbits(1))
                first = bf16(exponent, 0, negative)
                large = bf16(exponent + difference, 0, negative != subtract)
                sequences.append([first, bf16(exponent - 23 + bit, 0, negative), large, negate(large), negate(first)])
    return sequences


def gradient_side_sequences(rng):
    """A gradient below a power-of-two sum, with its leading bit and one more bit k around the round position.

    Bit k of the gradient lands on aligned bit 19 + k - d. With d = 24 (add) or 25 (subtract) the leading
    bit is the round bit and bit k alone is lost to sticky. With d = 17 + k bit k is the round bit itself
    and nothing lies below it.
    """
    sequences = []
    for bit in range(6):
        patterns = [(25, True), (17 + bit, False)]
        if bit < 5:
            patterns.append((24, False))
        for difference, subtract in patterns:
            exponent = rng.randint(-40, 40)
            negative = bool(rng.getrandbits(1))
            first = bf16(exponent, 0, negative)
            sequences.append([first, bf16(exponent - difference, 1 << bit, negative != subtract), negate(first)])
    return sequences


def difference_sweep(rng):
    """Exponent differences 0 to 40 both ways with random low bits, made visible by taking A away again."""
    sequences = []
    for difference in range(41):
        for sign in (1, -1):
            exponent = rng.randint(-40, 40)
            first = bf16(exponent, rng.getrandbits(7), bool(rng.getrandbits(1)))
            other = bf16(exponent - sign * difference, rng.getrandbits(7), bool(rng.getrandbits(1)))
            sequences.append([first, other, negate(first)])
    return sequences


def rounder_sequences(rng):
    """FP32 sums whose BF16 rounding is a tie broken by exactly one of the 15 bits below the round bit.

    Element e goes to drain rounder e mod 4. Each sign and parity group takes two rows, which give every
    rounder bits 0 to 14 and a plain tie. Odd sums start from 1 + 2^-7 and round up in every case.
    """
    rows = []
    for odd in (False, True):
        for negative in (False, True):
            for half in range(2):
                columns = []
                for element in range(ELEMENTS):
                    bit = 8 * half + element // 4
                    exponent = rng.randint(-40, 40)
                    column = [bf16(exponent, 0, negative)]
                    if odd:
                        column.append(bf16(exponent - 7, 0, negative))
                    column.append(bf16(exponent - 8, 0, negative))
                    column.append(bf16(exponent - 23 + bit, 0, negative) if bit < 15 else NEGATIVE_ZERO)
                    columns.append(column)
                rows.append([tuple(column[step] for column in columns) for step in range(len(columns[0]))])
    return rows


def lane_rows(sequences, lanes=8, stride=5):
    """Rows that give every sequence once to each of the eight lanes (element mod 8) of the two pipes.

    All sequences of one call must have the same length.
    """
    count = len(sequences)
    per_row = ELEMENTS // lanes
    rows = []
    for row in range((count + per_row - 1) // per_row):
        columns = []
        for element in range(ELEMENTS):
            lane = element % lanes
            columns.append(sequences[(row * per_row + element // lanes + lane * stride) % count])
        rows.append([tuple(column[step] for column in columns) for step in range(len(columns[0]))])
    return rows


def case_fp(rng):
    scenarios = fp_scenarios()
    indices = iter(distinct_indices(rng, 256))
    orders = iter(["ascending", "equal"] * 32)

    # First batch: scenarios, special singles and a long segment, filled up with singles
    segments = []
    for gradients in scenario_rows(rng, scenarios, reverse=False):
        segments.append((next(indices), gradients, next(orders)))
    for _ in range(3):
        segments.append((next(indices), [special_single(rng)], "ascending"))
    segments.append((next(indices), [spread_gradient(rng, -40, 40) for _ in range(40)], next(orders)))
    used = sum(len(gradients) for _, gradients, _ in segments)
    for _ in range(128 - used):
        segments.append((next(indices), [random_gradient(rng)], "ascending"))
    lookups = batch_of_segments(rng, segments)

    # Second batch: mirrored scenarios, -0 starts and wide-range segments, closed by a flush
    segments = []
    for gradients in scenario_rows(rng, scenarios, reverse=True):
        segments.append((next(indices), gradients, next(orders)))
    negative_zero = tuple([NEGATIVE_ZERO] * ELEMENTS)
    segments.append((next(indices), [negative_zero] * 3, "equal"))
    segments.append((next(indices), [negative_zero] + [random_gradient(rng) for _ in range(3)], "ascending"))
    segments.append((next(indices), [negative_zero, tuple([ZERO] * ELEMENTS), negative_zero], "equal"))
    segments.append((next(indices), [spread_gradient(rng, -120, 120, 0.05) for _ in range(40)], next(orders)))
    segments.append((next(indices), [spread_gradient(rng, -126, 127, 0.05, 0.05) for _ in range(40)], next(orders)))
    for _ in range(3):
        segments.append((next(indices), [special_single(rng)], "ascending"))
    second = mark(batch_of_segments(rng, segments), flush=True)

    # Third batch: alignment at the round and sticky bits in every lane, filled up with singles
    indices = iter(distinct_indices(rng, 128))
    segments = []
    for gradients in lane_rows(sum_side_sequences(rng)) + lane_rows(gradient_side_sequences(rng)):
        segments.append((next(indices), gradients, rng.choice(["ascending", "equal"])))
    used = sum(len(gradients) for _, gradients, _ in segments)
    for _ in range(128 - used):
        segments.append((next(indices), [random_gradient(rng)], "ascending"))
    third = batch_of_segments(rng, segments)

    # Fourth batch: the difference sweep and the BF16 ties broken by one low bit, closed by a flush
    indices = iter(distinct_indices(rng, 128))
    segments = []
    for gradients in lane_rows(difference_sweep(rng)) + rounder_sequences(rng):
        segments.append((next(indices), gradients, rng.choice(["ascending", "equal"])))
    for _ in range(3):
        segments.append((next(indices), [special_single(rng)], "ascending"))
    fourth = mark(batch_of_segments(rng, segments), flush=True)
    return lookups + second + third + fourth, [128, len(second), 128, len(fourth)]


def case_lanes2(rng):
    lookups = []
    lengths = []
    while sum(lengths) < 128:
        lengths.append(min(rng.randint(2, 6), 128 - sum(lengths)))
    if lengths[-1] == 1:
        lengths[-2] += 1
        lengths.pop()
    lookups += random_batch(rng, lengths)
    lookups += random_batch(rng, [32, 16, 16, 8, 8, 8, 8, 4, 4, 4, 4, 4, 4, 2, 2, 2, 2])
    return lookups, [128, 128]


def case_idle(rng):
    return random_batch(rng, [128]), [128]


def case_backpressure(rng):
    lookups = []
    lookups += mark(random_batch(rng, [1] * 128), batch_size=128)

    # The batch of one is in before the full odd batch is sorted, so the next odd batch asks for its
    # parking pair while all 128 slots are still taken
    lookups += random_batch(rng, [1] * 128)
    lookups += mark(random_batch(rng, [1]), batch_size=1)

    lookups += mark(random_batch(rng, mixed_lengths(rng, 64, 0.75)), batch_size=64)
    lookups += mark(random_batch(rng, mixed_lengths(rng, 16)), batch_size=16)
    lookups += mark(random_batch(rng, [1] * 4), batch_size=4)
    lookups += mark(random_batch(rng, mixed_lengths(rng, 8)), batch_size=128, flush=True)
    return lookups, [128, 128, 1, 64, 16, 4, 8]


def case_reset(rng):
    lookups = mark(random_batch(rng, mixed_lengths(rng, 32)), batch_size=32)
    lookups += mark(random_batch(rng, mixed_lengths(rng, 20)), batch_size=128, flush=True)
    return lookups, [32, 20]


CASES = {
    "workload": (case_workload, 1),
    "distinct": (case_distinct, 2),
    "same": (case_same, 3),
    "pairs": (case_pairs, 4),
    "short": (case_short, 5),
    "flush": (case_flush, 6),
    "fp": (case_fp, 7),
    "lanes2": (case_lanes2, 8),
    "idle": (case_idle, 9),
    "backpressure": (case_backpressure, 10),
    "reset": (case_reset, 11),
}


def build(name):
    builder, seed = CASES[name]
    lookups, sizes = builder(random.Random(seed))

    batches = egc_model.form_batches(lookups)
    if [len(batch) for batch in batches] != sizes:
        raise AssertionError(f"{name}: batches {[len(batch) for batch in batches]}, intended {sizes}")

    # A case must leave BATCH_SIZE at its reset value so that cases can run back to back
    written = [lookup.batch_size_before for lookup in lookups if 1 <= lookup.batch_size_before <= egc_model.MAX_BATCH_SIZE]
    if written and written[-1] != egc_model.RESET_BATCH_SIZE:
        raise AssertionError(f"{name}: leaves BATCH_SIZE at {written[-1]}")
    return egc_model.case_texts(lookups)


def main():
    parser = argparse.ArgumentParser(description="Write or check the test cases.")
    parser.add_argument("--check", action="store_true", help="exit 1 if any committed case file would change")
    parser.add_argument("--out", type=Path, default=egc_model.CASES, help="case folder")
    arguments = parser.parse_args()

    wanted = {}
    for name in CASES:
        for kind, text in build(name).items():
            wanted[f"{name}.{kind}.hex"] = text

    if arguments.check:
        stale = []
        for file_name, text in wanted.items():
            path = arguments.out / file_name
            if not path.exists() or path.read_text() != text:
                stale.append(file_name)
        extra = sorted(path.name for path in arguments.out.glob("*.hex") if path.name not in wanted)
        for file_name in stale:
            print(f"would change: {file_name}")
        for file_name in extra:
            print(f"not generated: {file_name}")
        if stale or extra:
            return 1
        print(f"{len(wanted)} case files up to date")
        return 0

    arguments.out.mkdir(parents=True, exist_ok=True)
    for file_name, text in wanted.items():
        (arguments.out / file_name).write_text(text)
    print(f"wrote {len(wanted)} files to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
