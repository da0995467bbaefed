# Hand-worked checks of the reference model
import random
import struct
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import egc_model  # noqa: E402
from egc_model import Lookup, bf16_round, coalesce, fadd, form_batches, segment_sum  # noqa: E402

ONE32 = 0x3F800000
NAN32 = 0x7FC00000


def gradient(value):
    return tuple([value] * 32)


# FP32 accumulation

def test_fp32_ties_to_even():
    # 1 + 2^-24 is halfway between 1 and 1 + 2^-23 and goes to the even 1.0
    assert fadd(ONE32, 0x3380) == ONE32
    # 1 + 2^-23 + 2^-24 is halfway again, now the even neighbour is 1 + 2^-22
    assert fadd(0x3F800001, 0x3380) == 0x3F800002
    # 1 - 2^-25 lies between 1 - 2^-24 (odd) and 1.0 (even)
    assert fadd(ONE32, 0xB300) == ONE32


def test_fp32_rounding_off_the_tie():
    # 1 + (1 + 2^-7) * 2^-24 is just above half an ulp
    assert fadd(ONE32, 0x3381) == 0x3F800001
    # 1 + 1.5 * 2^-25 is below half an ulp
    assert fadd(ONE32, 0x3340) == ONE32
    # 1 - (1 + 2^-7) * 2^-24 renormalizes into the binade below and rounds to 1 - 2^-24
    assert fadd(ONE32, 0xB381) == 0x3F7FFFFF


def test_zero_signs():
    assert fadd(0x40400000, 0xC040) == 0x00000000
    assert fadd(0xC0400000, 0x4040) == 0x00000000
    assert fadd(0x80000000, 0x8000) == 0x80000000
    assert fadd(0x00000000, 0x8000) == 0x00000000
    assert fadd(0x80000000, 0x0000) == 0x00000000


def test_nan_and_infinity():
    assert fadd(0x7F800000, 0xFF80) == NAN32
    assert fadd(0xFF800000, 0x7F80) == NAN32
    assert fadd(0x7F800000, 0x7F80) == 0x7F800000
    assert fadd(0x7F800000, 0xFF7F) == 0x7F800000
    assert fadd(ONE32, 0xFF80) == 0xFF800000
    assert fadd(ONE32, 0x7F81) == NAN32
    assert fadd(ONE32, 0xFFC5) == NAN32
    assert fadd(0x7FC00000, 0xFF80) == NAN32


def test_subnormal_inputs_flushed():
    assert fadd(ONE32, 0x0001) == ONE32
    assert fadd(0x80000000, 0x8001) == 0x80000000
    assert fadd(0x00000000, 0x807F) == 0x00000000
    # 2^-126 plus a negative subnormal stays 2^-126 because the subnormal counts as -0
    assert fadd(0x00800000, 0x807F) == 0x00800000
    # a subnormal partial sum is flushed too
    assert fadd(0x00000001, 0x8000) == 0x00000000


def test_overflow_to_infinity():
    assert fadd(0x7F7F0000, 0x7F7F) == 0x7F800000
    assert fadd(0xFF7F0000, 0xFF7F) == 0xFF800000
    # the largest FP32 plus 2^103 is a tie whose even neighbour is 2^128
    assert fadd(0x7F7FFFFF, 0x7300) == 0x7F800000
    assert fadd(0x7F7FFFFF, 0x7280) == 0x7F7FFFFF


def test_sum_below_smallest_normal():
    # 2^-125 - 1.5 * 2^-126 = 2^-127
    assert fadd(0x01000000, 0x80C0) == 0x00000000
    assert fadd(0x81000000, 0x00C0) == 0x80000000
    # 2^-125 - 2^-126 lands exactly on 2^-126 and is kept
    assert fadd(0x01000000, 0x8080) == 0x00800000


# BF16 output

def test_bf16_rounding_ties():
    assert bf16_round(0x3F808000) == 0x3F80
    assert bf16_round(0x3F818000) == 0x3F82
    assert bf16_round(0xBF818000) == 0xBF82
    assert bf16_round(0x3F808001) == 0x3F81
    assert bf16_round(0x3F807FFF) == 0x3F80


def test_bf16_rounding_carries():
    assert bf16_round(0x3FFF8000) == 0x4000
    assert bf16_round(0x7F7F8000) == 0x7F80
    assert bf16_round(0x7F7F7FFF) == 0x7F7F
    assert bf16_round(0xFF800000) == 0xFF80


def test_bf16_nan_is_canonical():
    assert bf16_round(0x7FC00000) == 0x7FC0
    assert bf16_round(0xFFC12345) == 0x7FC0
    assert bf16_round(0x7F800001) == 0x7FC0


# Segments

def test_first_gradient_start():
    assert segment_sum([0x8000]) == 0x80000000
    assert segment_sum([0x8001]) == 0x80000000
    assert segment_sum([0x0042]) == 0x00000000
    assert segment_sum([0xFFC1]) == NAN32
    assert segment_sum([0x8000, 0x8000, 0x8000]) == 0x80000000
    assert segment_sum([0x8000, 0x4000]) == 0x40000000


def test_rounding_shows_through_cancellation():
    # FP32 rounding is invisible in BF16 until the leading 1.0 cancels
    assert bf16_round(segment_sum([0x3F80, 0x3380, 0xBF80])) == 0x0000
    assert bf16_round(segment_sum([0x3F80, 0x3400, 0x3380, 0xBF80])) == 0x3480


def test_sum_follows_key_order():
    # Slot decides before arrival, so the 1.0 in slot 0 is added first and both ties round away the 2^-24 terms
    stream = [
        Lookup(7, 2, gradient(0x3380)),
        Lookup(7, 3, gradient(0x3380)),
        Lookup(7, 0, gradient(0x3F80)),
        Lookup(7, 9, gradient(0xBF80), flush=True),
    ]
    assert coalesce(stream)[0].data == gradient(0x0000)

    # With the small terms first they add exactly to 2^-23, which survives
    stream = [
        Lookup(7, 2, gradient(0x3380)),
        Lookup(7, 3, gradient(0x3380)),
        Lookup(7, 5, gradient(0x3F80)),
        Lookup(7, 9, gradient(0xBF80), flush=True),
    ]
    assert coalesce(stream)[0].data == gradient(0x3400)

    # Equal slots fall back to arrival order
    stream = [
        Lookup(7, 4, gradient(0x3F80)),
        Lookup(7, 4, gradient(0x3380)),
        Lookup(7, 4, gradient(0x3380)),
        Lookup(7, 4, gradient(0xBF80), flush=True),
    ]
    assert coalesce(stream)[0].data == gradient(0x0000)


def test_rows_in_index_order_with_batch_end():
    stream = [
        Lookup(0x90000000, 1, gradient(0x4000)),
        Lookup(5, 1, gradient(0x3F80)),
        Lookup(0x90000000, 0, gradient(0x3F80), flush=True),
    ]
    rows = coalesce(stream)
    assert [row.index for row in rows] == [5, 0x90000000]
    assert [row.batch_end for row in rows] == [False, True]
    assert rows[1].data == gradient(0x4040)


# Batching

def lookups(count, sizes=None, flushes=()):
    sizes = sizes or {}
    return [
        Lookup(position, 0, gradient(0x3F80), sizes.get(position, 0), position in flushes)
        for position in range(count)
    ]


def batch_lengths(stream):
    return [len(batch) for batch in form_batches(stream)]


def test_batches_by_count():
    assert batch_lengths(lookups(256)) == [128, 128]
    assert batch_lengths(lookups(20, {0: 4})) == [4] * 5


def test_batch_size_taken_at_open():
    assert batch_lengths(lookups(20, {0: 8, 3: 4})) == [8, 4, 4, 4]


def test_invalid_batch_sizes_ignored():
    assert batch_lengths(lookups(24, {0: 8, 8: 200, 16: 129})) == [8, 8, 8]


def test_flush_closes_partial_batch():
    assert batch_lengths(lookups(200, flushes={199})) == [128, 72]
    assert batch_lengths(lookups(10, flushes={2, 9})) == [3, 7]


def test_flush_after_count_is_dropped():
    assert batch_lengths(lookups(8, {0: 4}, flushes={3, 7})) == [4, 4]
    assert batch_lengths(lookups(256, flushes={127, 255})) == [128, 128]


def test_unclosed_batch_is_rejected():
    with pytest.raises(ValueError):
        form_batches(lookups(5))


# Independent check against IEEE single precision

def float32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def float32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def test_agrees_with_ieee_single_in_normal_range():
    # The double sum is exact while the exponents are within 28 of each other, and struct rounds it to nearest even
    rng = random.Random(12)
    for _ in range(5000):
        accumulator = (rng.getrandbits(1) << 31) | (rng.randint(60, 190) << 23) | rng.getrandbits(23)
        biased = ((accumulator >> 23) & 0xFF) + rng.randint(-28, 28)
        addend = (rng.getrandbits(1) << 15) | (biased << 7) | rng.getrandbits(7)
        exact = float32_value(accumulator) + float32_value(addend << 16)
        expected = float32_bits(exact) if exact != 0 else 0
        assert fadd(accumulator, addend) == expected


# Wrong variant and the case checker

def shift_right_ties_away(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def test_wrong_rounding_is_caught(monkeypatch):
    monkeypatch.setattr(egc_model, "shift_right_rounded", shift_right_ties_away)
    with pytest.raises(AssertionError):
        test_fp32_ties_to_even()
    with pytest.raises(AssertionError):
        test_bf16_rounding_ties()


def test_case_checker_finds_a_changed_row(tmp_path, capsys):
    stream = [
        Lookup(3, 0, gradient(0x3F80)),
        Lookup(3, 1, gradient(0x3F80)),
        Lookup(1, 0, gradient(0x4000), flush=True),
    ]
    stem = tmp_path / "small"
    for kind, text in egc_model.case_texts(stream).items():
        Path(f"{stem}.{kind}.hex").write_text(text)
    assert egc_model.check_case(stem)

    out_file = Path(f"{stem}.out.hex")
    lines = out_file.read_text().splitlines()
    lines[-1] = lines[-1][:-1] + ("1" if lines[-1][-1] != "1" else "2")
    out_file.write_text("\n".join(lines) + "\n")
    assert not egc_model.check_case(stem)
    assert "row 1 differs" in capsys.readouterr().out
