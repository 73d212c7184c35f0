import ctypes
import random
import struct
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import spgemm_model as model  # noqa: E402

NAN = 0x7FC00000
INF = 0x7F800000
RESERVED = 0xFFFFFFFF
ONE = 0x3F800000


def bits(number):
    return struct.unpack(">I", struct.pack(">f", number))[0]


# independent fp32 reference on exact rationals

def decode(x):
    sign = -1 if x >> 31 else 1
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan", None) if fraction else ("inf", sign)
    if exponent == 0:
        return ("zero", sign)
    return ("number", sign * Fraction(0x800000 | fraction) * Fraction(2) ** (exponent - 150))


def zero(sign):
    return 0x80000000 if sign < 0 else 0


def infinity(sign):
    return 0xFF800000 if sign < 0 else INF


def to_float32(value):
    """Round an exact nonzero rational to binary32 with an unbounded exponent, then flush."""
    sign = -1 if value < 0 else 1
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    assert Fraction(2) ** exponent <= magnitude < Fraction(2) ** (exponent + 1)

    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    if exponent > 127:
        return infinity(sign)
    if exponent < -126:
        return zero(sign)
    word = ((exponent + 127) << 23) | (significand - 0x800000)
    return word | (0x80000000 if sign < 0 else 0)


def reference_mul(a, b):
    kind_a, value_a = decode(a)
    kind_b, value_b = decode(b)
    kinds = {kind_a, kind_b}
    if "nan" in kinds:
        return NAN
    if kinds == {"inf", "zero"}:
        return NAN
    sign = 1
    for kind, value in ((kind_a, value_a), (kind_b, value_b)):
        sign *= value if kind != "number" else (1 if value > 0 else -1)
    if "inf" in kinds:
        return infinity(sign)
    if "zero" in kinds:
        return zero(sign)
    return to_float32(value_a * value_b)


def reference_add(a, b):
    kind_a, value_a = decode(a)
    kind_b, value_b = decode(b)
    if "nan" in (kind_a, kind_b):
        return NAN
    if kind_a == "inf" and kind_b == "inf":
        return infinity(value_a) if value_a == value_b else NAN
    if kind_a == "inf":
        return infinity(value_a)
    if kind_b == "inf":
        return infinity(value_b)
    if kind_a == "zero" and kind_b == "zero":
        return zero(-1 if value_a < 0 and value_b < 0 else 1)
    if kind_a == "zero":
        return b
    if kind_b == "zero":
        return a
    total = value_a + value_b
    if total == 0:
        return 0
    return to_float32(total)


def as_float(word):
    return struct.unpack(">f", struct.pack(">I", word))[0]


def hardware_float32(number):
    return struct.unpack(">I", struct.pack(">f", ctypes.c_float(number).value))[0]


# random operands with weight on the edges

EDGE_EXPONENTS = [0, 1, 2, 3, 62, 63, 64, 125, 126, 127, 128, 129, 190, 191, 252, 253, 254, 255]
EDGE_FRACTIONS = [0, 1, 2, 0x400000, 0x7FFFFE, 0x7FFFFF]


def random_word(generator):
    choice = generator.random()
    if choice < 0.3:
        return generator.getrandbits(32)
    sign = generator.getrandbits(1) << 31
    if choice < 0.4:
        return sign | generator.randint(1, 0x7FFFFF)
    exponent = generator.choice(EDGE_EXPONENTS) if choice < 0.7 else generator.randint(1, 254)
    fraction = generator.choice(EDGE_FRACTIONS) if generator.random() < 0.3 else generator.getrandbits(23)
    return sign | (exponent << 23) | fraction


def random_mul_pair(generator):
    a = random_word(generator)
    if generator.random() < 0.5:
        return a, random_word(generator)
    # exponent sums near the flush and overflow limits
    target = generator.choice((126, 127, 128, 380, 381, 382))
    exponent_b = target - ((a >> 23) & 0xFF)
    if not 1 <= exponent_b <= 254:
        return a, random_word(generator)
    fraction = generator.choice(EDGE_FRACTIONS) if generator.random() < 0.3 else generator.getrandbits(23)
    return a, (generator.getrandbits(1) << 31) | (exponent_b << 23) | fraction


def random_add_pair(generator):
    a = random_word(generator)
    choice = generator.random()
    if choice < 0.4:
        return a, random_word(generator)
    if choice < 0.7:
        # near cancellation
        b = (a ^ 0x80000000) + generator.randint(-4, 4)
        return a, b & 0xFFFFFFFF
    # exponent gaps around the rounding position
    gap = generator.choice((0, 1, 2, 23, 24, 25, 26, 30))
    exponent = ((a >> 23) & 0xFF) - gap
    if not 1 <= exponent <= 254:
        return a, random_word(generator)
    sign = generator.getrandbits(1) << 31
    fraction = generator.choice(EDGE_FRACTIONS) if generator.random() < 0.5 else generator.getrandbits(23)
    return a, sign | (exponent << 23) | fraction


PAIRS = 200_000


def test_mul_matches_exact_reference():
    generator = random.Random(11)
    seen = {"tiny rounded up": 0, "tiny flushed": 0, "overflow": 0, "nan": 0, "subnormal operand": 0}
    for _ in range(PAIRS):
        a, b = random_mul_pair(generator)
        result = model.fp_mul(a, b)
        assert result == reference_mul(a, b), f"{a:08X} x {b:08X}"

        kind_a, value_a = decode(a)
        kind_b, value_b = decode(b)
        if kind_a == "zero" and a & 0x7FFFFFFF or kind_b == "zero" and b & 0x7FFFFFFF:
            seen["subnormal operand"] += 1
        if result == NAN:
            seen["nan"] += 1
        if kind_a == kind_b == "number":
            exact = abs(value_a * value_b)
            if exact < Fraction(2) ** -126:
                seen["tiny rounded up" if result & 0x7FFFFFFF else "tiny flushed"] += 1
            elif result & 0x7FFFFFFF == INF:
                seen["overflow"] += 1
            if exact >= Fraction(2) ** -125:
                # the product is exact in double, so the host's conversion rounds once
                product = as_float(a) * as_float(b)
                assert result == hardware_float32(product), f"{a:08X} x {b:08X}"
    for name, count in seen.items():
        assert count >= 20, f"only {count} products of the kind '{name}'"


def test_add_matches_exact_reference():
    generator = random.Random(12)
    seen = {"cancelled to zero": 0, "tiny flushed": 0, "overflow": 0, "nan": 0, "subnormal operand": 0}
    for _ in range(PAIRS):
        a, b = random_add_pair(generator)
        result = model.fp_add(a, b)
        assert result == reference_add(a, b), f"{a:08X} + {b:08X}"

        kind_a, value_a = decode(a)
        kind_b, value_b = decode(b)
        if kind_a == "zero" and a & 0x7FFFFFFF or kind_b == "zero" and b & 0x7FFFFFFF:
            seen["subnormal operand"] += 1
        if result == NAN:
            seen["nan"] += 1
        if kind_a == kind_b == "number":
            exact = value_a + value_b
            if exact == 0:
                seen["cancelled to zero"] += 1
            elif abs(exact) < Fraction(2) ** -126:
                seen["tiny flushed"] += 1
            elif result & 0x7FFFFFFF == INF:
                seen["overflow"] += 1
            total = as_float(a) + as_float(b)
            if abs(exact) >= Fraction(2) ** -125 and Fraction(total) == exact:
                assert result == hardware_float32(total), f"{a:08X} + {b:08X}"
    for name, count in seen.items():
        assert count >= 20, f"only {count} sums of the kind '{name}'"


# known values

def read_vectors(name):
    words = model.read_words(CASES / name)
    count = words[0]
    assert len(words) == 1 + 3 * count
    return [tuple(words[1 + 3 * n:4 + 3 * n]) for n in range(count)]


def hex_id(word):
    return f"{word:08X}"


@pytest.mark.parametrize("a, b, expected", read_vectors("fp_mul.hex"), ids=hex_id)
def test_mul_vectors(a, b, expected):
    assert model.fp_mul(a, b) == expected
    assert reference_mul(a, b) == expected


@pytest.mark.parametrize("a, b, expected", read_vectors("fp_add.hex"), ids=hex_id)
def test_add_vectors(a, b, expected):
    assert model.fp_add(a, b) == expected
    assert reference_add(a, b) == expected


@pytest.mark.parametrize("a, b, expected", [
    (bits(1.5), bits(2.0), bits(3.0)),
    (bits(-0.75), bits(4.0), bits(-3.0)),
    (bits(3.0), bits(1.0 / 3.0), 0x3F800000),
    (bits(0.1), bits(10.0), 0x3F800000),
    (bits(1e20), bits(1e20), INF),
    (bits(1e-20), bits(1e-20), 0x00000000),
    (bits(-1e-20), bits(1e-20), 0x80000000),
])
def test_mul_known(a, b, expected):
    assert model.fp_mul(a, b) == expected


@pytest.mark.parametrize("a, b, expected", [
    (bits(1.5), bits(2.25), bits(3.75)),
    (bits(0.1), bits(0.2), 0x3E99999A),
    (bits(1e30), bits(-1e30), 0x00000000),
    (bits(-1e30), bits(1e30), 0x00000000),
    (bits(16777216.0), bits(1.0), bits(16777216.0)),
    (bits(16777216.0), bits(3.0), bits(16777220.0)),
])
def test_add_known(a, b, expected):
    assert model.fp_add(a, b) == expected


def test_tininess_after_rounding():
    assert model.fp_mul(0x00800001, 0x3F7FFFFE) == 0x00800000
    assert model.fp_mul(0x3F7FFFFE, 0x00800001) == 0x00800000
    assert model.fp_mul(0x80800001, 0x3F7FFFFE) == 0x80800000


@pytest.mark.parametrize("a, b, expected", [
    (0x00800001, 0x3F7FFFFF, 0x00800000),
    (0x00800001, 0x3F7FFFFD, 0x00000000),
    (0x00800001, 0x3F7FFFFC, 0x00000000),
    (0x00800001, 0x3F800000, 0x00800001),
    (0x00800000, 0x3F7FFFFF, 0x00000000),
    (0x00800000, 0x3F7FFFFE, 0x00000000),
    (0x00800002, 0x3F7FFFFE, 0x00800001),
    (0x00800002, 0x3F7FFFFC, 0x00800000),
    (0x00800002, 0x3F7FFFFB, 0x00000000),
    (0x80800001, 0x3F7FFFFD, 0x80000000),
])
def test_tininess_neighbours(a, b, expected):
    assert model.fp_mul(a, b) == expected
    assert reference_mul(a, b) == expected


def test_flush_rules():
    # subnormal operands read as zeros of their sign
    assert model.fp_mul(0x00000001, ONE) == 0x00000000
    assert model.fp_mul(0x807FFFFF, ONE) == 0x80000000
    assert model.fp_add(0x007FFFFF, 0x807FFFFF) == 0x00000000
    assert model.fp_add(0x807FFFFF, 0x80000001) == 0x80000000
    assert model.fp_add(0x00000001, bits(2.0)) == bits(2.0)

    # results below 2**-126 become zeros of their sign
    assert model.fp_mul(0x00800000, 0x3F000000) == 0x00000000
    assert model.fp_mul(0x80800000, 0x3F000000) == 0x80000000
    assert model.fp_add(0x00800001, 0x80800000) == 0x00000000
    assert model.fp_add(0x80800001, 0x00800000) == 0x80000000

    # the smallest normal survives
    assert model.fp_add(0x01000000, 0x80800000) == 0x00800000
    assert model.fp_mul(0x00800000, ONE) == 0x00800000


def test_nan_and_infinity():
    for nan in (0x7F800001, 0x7FC00000, 0xFFC00000, 0xFFFFFFFF, 0x7FBFFFFF):
        assert model.fp_mul(nan, ONE) == NAN
        assert model.fp_mul(ONE, nan) == NAN
        assert model.fp_add(nan, INF) == NAN
        assert model.fp_add(0, nan) == NAN
    assert model.fp_mul(INF, 0x00000000) == NAN
    assert model.fp_mul(0x80000000, INF) == NAN
    assert model.fp_mul(INF, 0x00000001) == NAN
    assert model.fp_mul(0xFF800000, bits(-2.0)) == INF
    assert model.fp_add(INF, 0xFF800000) == NAN
    assert model.fp_add(0xFF800000, 0xFF800000) == 0xFF800000
    assert model.fp_add(INF, 0xFF7FFFFF) == INF
    assert model.fp_mul(0x7F7FFFFF, bits(2.0)) == INF
    assert model.fp_add(0xFF7FFFFF, 0xFF7FFFFF) == 0xFF800000


def test_sum_of_opposites_is_positive_zero():
    generator = random.Random(3)
    for _ in range(2000):
        x = generator.getrandbits(32)
        if model.is_nan(x) or model.is_infinity(x):
            continue
        assert model.fp_add(x, x ^ 0x80000000) == 0x00000000
    assert model.fp_add(0x80000000, 0x00000000) == 0x00000000
    assert model.fp_add(0x80000000, 0x80000000) == 0x80000000


# tree order

EXPECTED_SHAPES = {
    4: ((0, 1), (2, 3)),
    5: (((3, 4), 0), (1, 2)),
    6: (((2, 3), (4, 5)), (0, 1)),
    7: (((1, 2), (3, 4)), ((5, 6), 0)),
    8: (((0, 1), (2, 3)), ((4, 5), (6, 7))),
}

ORDER_VALUES = [5.0, 2.0 ** 30, -(2.0 ** 30), 1e-3, 0.75, 3.0, 1.5, 1e8]


def evaluate(shape, values):
    if isinstance(shape, int):
        return values[shape]
    return model.fp_add(evaluate(shape[0], values), evaluate(shape[1], values))


@pytest.mark.parametrize("leaves", range(4, 9))
def test_heap_shape(leaves):
    assert model.tree_shape(leaves) == EXPECTED_SHAPES[leaves]


@pytest.mark.parametrize("leaves", range(4, 9))
def test_order_of_addition(leaves):
    values = [bits(value) for value in ORDER_VALUES[:leaves]]
    streams = [[(5, value)] for value in values]
    [(index, total)] = model.tree_row(leaves, streams)
    assert index == 5
    assert total == evaluate(EXPECTED_SHAPES[leaves], values)

    # the values must tell the heap order from other plausible orders
    def running(terms):
        result = terms[0]
        for term in terms[1:]:
            result = model.fp_add(result, term)
        return result

    def pairwise(shape):
        while len(shape) > 1:
            shape = [tuple(shape[i:i + 2]) if i + 1 < len(shape) else shape[i]
                     for i in range(0, len(shape), 2)]
        return shape[0]

    others = [running(values), running(values[::-1])]
    if leaves not in (4, 8):
        others.append(evaluate(pairwise(list(range(leaves))), values))
    assert total not in others


@pytest.mark.parametrize("leaves", range(4, 9))
def test_partial_sums_follow_the_tree(leaves):
    # only some leaves hold the index, and a node passes a lone element unchanged
    generator = random.Random(leaves)
    for _ in range(300):
        present = [generator.random() < 0.6 for _ in range(leaves)]
        values = [bits(generator.choice(ORDER_VALUES) * generator.choice((1.0, -1.0, 0.5)))
                  for _ in range(leaves)]
        streams = [[(9, values[leaf])] if present[leaf] else [] for leaf in range(leaves)]

        def expected(shape):
            if isinstance(shape, int):
                return values[shape] if present[shape] else None
            left, right = expected(shape[0]), expected(shape[1])
            if left is None or right is None:
                return right if left is None else left
            return model.fp_add(left, right)

        total = expected(EXPECTED_SHAPES[leaves])
        assert model.tree_row(leaves, streams) == ([] if total is None else [(9, total)])


def test_row_sums_follow_the_leaf_numbers():
    # the i-th nonzero of an A row feeds leaf i
    b_rows = {k: [(0, bits(value))] for k, value in enumerate(ORDER_VALUES)}
    for leaves in range(4, 9):
        beats = [(k, ONE, int(k == leaves - 1)) for k in range(leaves)]
        result = model.run(leaves, beats, b_rows)
        values = [bits(value) for value in ORDER_VALUES[:leaves]]
        assert result.beats == [(0, evaluate(EXPECTED_SHAPES[leaves], values), 1)]


@pytest.mark.parametrize("leaves, expected", [(7, ONE), (8, 0x00000000)])
def test_three_nonzeros_add_in_tree_order(leaves, expected):
    # seven leaves add (v1 + v2) + v0, eight leaves (v0 + v1) + v2
    b_rows = {0: [(3, ONE)], 1: [(3, bits(2.0 ** 24))], 2: [(3, bits(-(2.0 ** 24)))]}
    beats = [(0, ONE, 0), (1, ONE, 0), (2, ONE, 1)]
    assert model.run(leaves, beats, b_rows).beats == [(3, expected, 1)]


# merging

def test_merge_interleaves_and_adds():
    left = [(1, bits(1.0)), (4, bits(2.0)), (9, bits(3.0))]
    right = [(0, bits(5.0)), (4, bits(6.0)), (10, bits(7.0))]
    assert model.merge(left, right) == [
        (0, bits(5.0)), (1, bits(1.0)), (4, bits(8.0)), (9, bits(3.0)), (10, bits(7.0))]
    assert model.merge(left, []) == left
    assert model.merge([], right) == right


def test_merge_adds_left_first():
    # the sum is commutative, so only the sign of a NaN or zero could tell; both are fixed
    assert model.merge([(3, 0x80000000)], [(3, 0x00000000)]) == [(3, 0x00000000)]
    assert model.merge([(3, 0x7FC00001)], [(3, ONE)]) == [(3, NAN)]


def test_random_rows_against_dictionary_sums():
    generator = random.Random(21)
    for _ in range(200):
        leaves = generator.randint(4, 8)
        streams = []
        for _ in range(leaves):
            indices = sorted(generator.sample(range(60), generator.randint(0, 20)))
            streams.append([(index, bits(generator.uniform(-8, 8))) for index in indices])
        row = model.tree_row(leaves, streams)

        indices = [index for index, _ in row]
        assert indices == sorted(set(indices))
        assert set(indices) == {index for stream in streams for index, _ in stream}
        for index, total in row:
            values = [dict(stream).get(index) for stream in streams]

            def expected(shape):
                if isinstance(shape, int):
                    return values[shape]
                left, right = expected(shape[0]), expected(shape[1])
                if left is None or right is None:
                    return right if left is None else left
                return model.fp_add(left, right)

            assert total == expected(EXPECTED_SHAPES[leaves])


def test_leaf_scales_by_a_value_first():
    elements, unsorted = model.leaf_stream(bits(2.0), [(0, bits(3.0)), (1, 0x00800001)])
    assert elements == [(0, bits(6.0)), (1, 0x01000001)]
    assert not unsorted


# rows

def test_empty_a_row_gives_the_empty_beat():
    result = model.run(8, [(RESERVED, 0x12345678, 1)], {})
    assert result.beats == [(RESERVED, 0x00000000, 1)]
    assert (result.rows_in, result.rows_out, result.elems_out, result.err) == (1, 1, 0, 0)


def test_empty_b_rows_give_the_empty_beat():
    result = model.run(4, [(7, ONE, 0), (8, ONE, 1)], {7: []})
    assert result.beats == [(RESERVED, 0x00000000, 1)]


def test_zero_sums_stay():
    b_rows = {0: [(4, bits(2.0))], 1: [(4, bits(-2.0))]}
    result = model.run(8, [(0, ONE, 0), (1, ONE, 1)], b_rows)
    assert result.beats == [(4, 0x00000000, 1)]
    assert result.elems_out == 1


def test_zero_products_stay():
    result = model.run(8, [(0, 0x00000000, 1)], {0: [(1, bits(5.0)), (2, bits(-5.0))]})
    assert result.beats == [(1, 0x00000000, 0), (2, 0x80000000, 1)]


def test_last_beat_marks_each_row():
    b_rows = {0: [(1, ONE), (2, ONE)], 1: [(3, ONE)]}
    beats = [(0, ONE, 1), (RESERVED, 0, 1), (1, ONE, 0), (0, ONE, 1)]
    result = model.run(8, beats, b_rows)
    assert result.beats == [
        (1, ONE, 0), (2, ONE, 1),
        (RESERVED, 0, 1),
        (1, ONE, 0), (2, ONE, 0), (3, ONE, 1)]
    assert (result.rows_in, result.rows_out, result.elems_out) == (3, 3, 5)


# reserved index and error rules

def test_reserved_a_beat_without_last_is_dropped():
    b_rows = {0: [(1, ONE)]}
    result = model.run(8, [(RESERVED, ONE, 0), (0, ONE, 1)], b_rows)
    assert result.beats == [(1, ONE, 1)]
    assert result.err == model.ERR_RESERVED_INDEX


def test_reserved_a_beat_with_last_ends_the_row():
    b_rows = {0: [(1, ONE)]}
    result = model.run(8, [(0, ONE, 0), (RESERVED, bits(5.0), 1)], b_rows)
    assert result.beats == [(1, ONE, 1)]
    assert result.err == 0


def test_reserved_b_element_is_dropped_silently():
    b_rows = {0: [(1, ONE), (RESERVED, bits(9.0)), (2, ONE)], 1: [(RESERVED, 0)]}
    result = model.run(8, [(0, ONE, 0), (1, ONE, 1)], b_rows)
    assert result.beats == [(1, ONE, 0), (2, ONE, 1)]
    assert result.err == 0


def test_unsorted_b_elements_are_dropped():
    b_rows = {0: [(2, bits(1.0)), (2, bits(2.0)), (1, bits(3.0)), (3, bits(4.0)), (5, bits(5.0))]}
    result = model.run(8, [(0, ONE, 1)], b_rows)
    assert result.beats == [(2, bits(1.0), 0), (3, bits(4.0), 0), (5, bits(5.0), 1)]
    assert result.err == model.ERR_UNSORTED


def test_unsorted_compares_with_the_previous_kept_element():
    b_rows = {0: [(5, bits(1.0)), (3, bits(2.0)), (4, bits(3.0)), (6, bits(4.0))]}
    elements, unsorted = model.leaf_stream(ONE, b_rows[0])
    assert elements == [(5, bits(1.0)), (6, bits(4.0))]
    assert unsorted


@pytest.mark.parametrize("leaves", range(4, 9))
def test_long_row_keeps_its_first_nonzeros(leaves):
    b_rows = {k: [(k, bits(float(k + 1)))] for k in range(12)}
    beats = [(k, ONE, int(k == 11)) for k in range(12)]
    beats += [(0, ONE, 1)]
    result = model.run(leaves, beats, b_rows)
    expected = [(k, bits(float(k + 1)), int(k == leaves - 1)) for k in range(leaves)]
    assert result.beats == expected + [(0, ONE, 1)]
    assert result.err == model.ERR_LONG_ROW
    assert result.err_long_count == 1
    assert result.rows_in == result.rows_out == 2


def test_row_of_exactly_leaves_nonzeros_is_not_long():
    b_rows = {k: [(k, ONE)] for k in range(8)}
    beats = [(k, ONE, 0) for k in range(8)] + [(RESERVED, 0, 1)]
    result = model.run(8, beats, b_rows)
    assert result.err == 0
    assert len(result.beats) == 8


def test_reserved_beats_do_not_take_a_leaf():
    b_rows = {k: [(k, ONE)] for k in range(5)}
    beats = [(RESERVED, 0, 0)] * 3 + [(k, ONE, int(k == 3)) for k in range(4)]
    result = model.run(4, beats, b_rows)
    assert result.err == model.ERR_RESERVED_INDEX
    assert [index for index, _, _ in result.beats] == [0, 1, 2, 3]


def test_leaves_out_of_range_are_refused():
    for leaves in (3, 9):
        with pytest.raises(ValueError):
            model.run(leaves, [(0, ONE, 1)], {})


def test_unfinished_a_row_is_refused():
    with pytest.raises(ValueError):
        model.run(8, [(0, ONE, 0)], {})


# case files

def test_cases_match_the_generator():
    command = [sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--check"]
    completed = subprocess.run(command, capture_output=True, text=True)
    assert completed.returncode == 0, completed.stdout + completed.stderr


def test_cases_are_small():
    total = sum(path.stat().st_size for path in CASES.iterdir())
    assert total < 200_000


def test_cases_say_they_are_generated():
    for path in CASES.glob("*.hex"):
        assert path.read_text().startswith("// tests/gen_cases.py generates this file\n"), path.name


C_FILES = sorted(CASES.glob("*_c[4-8].hex"))


@pytest.mark.parametrize("c_file", C_FILES, ids=[path.name for path in C_FILES])
def test_command_line_reproduces_case(c_file, tmp_path):
    name, leaves = c_file.stem.rsplit("_c", 1)
    output = tmp_path / "c.hex"
    command = [sys.executable, str(ROOT / "model" / "spgemm_model.py"), "--leaves", leaves,
               "-o", str(output), str(CASES / f"{name}_a.hex"), str(CASES / f"{name}_b.hex")]
    subprocess.run(command, check=True)
    assert model.read_words(output) == model.read_words(c_file)

    words = model.read_words(c_file)
    count = words[0]
    assert len(words) == 7 + 3 * count
    rows_in, rows_out, elements_out = words[1:4]
    beats = [words[7 + 3 * n:10 + 3 * n] for n in range(count)]
    assert rows_out == sum(last for last, _, _ in beats)
    assert elements_out == sum(1 for _, index, _ in beats if index != RESERVED)
    assert rows_in == rows_out


def test_every_case_has_c_files_for_four_and_eight_leaves():
    for a_file in CASES.glob("*_a.hex"):
        name = a_file.name[:-len("_a.hex")]
        for leaves in (4, 8):
            assert (CASES / f"{name}_c{leaves}.hex").is_file()


def test_command_line_arithmetic():
    script = str(ROOT / "model" / "spgemm_model.py")
    product = subprocess.run([sys.executable, script, "--mul", "00800001", "3F7FFFFE"],
                             capture_output=True, text=True, check=True)
    total = subprocess.run([sys.executable, script, "--add", "3F800000", "BF800000"],
                           capture_output=True, text=True, check=True)
    assert product.stdout.strip() == "00800000"
    assert total.stdout.strip() == "00000000"
