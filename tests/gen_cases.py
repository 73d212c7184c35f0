#!/usr/bin/env python3
import argparse
import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import spgemm_model as model  # noqa: E402

GENERATED = "tests/gen_cases.py generates this file"
RESERVED = model.RESERVED_INDEX


def bits(number):
    return struct.unpack(">I", struct.pack(">f", number))[0]


ONE = bits(1.0)


# hand-checked fp32 vectors

MUL_KNOWN = [
    (0x3F800000, 0x3F800000, 0x3F800000),
    (0x40000000, 0x40400000, 0x40C00000),
    (0xBF800000, 0x40000000, 0xC0000000),
    (0x3FC00000, 0x3FC00000, 0x40100000),
    (0x3F800001, 0x3F800001, 0x3F800002),
    (0x3F800001, 0x3F7FFFFF, 0x3F800000),
    (0x3F800001, 0x3FC00000, 0x3FC00002),
    (0x3F800003, 0x3FC00000, 0x3FC00004),
    (0x00800001, 0x3F7FFFFE, 0x00800000),
    (0x80800001, 0x3F7FFFFE, 0x80800000),
    (0x00800001, 0xBF7FFFFE, 0x80800000),
    (0x00800001, 0x3F7FFFFF, 0x00800000),
    (0x00800001, 0x3F7FFFFD, 0x00000000),
    (0x00800000, 0x3F7FFFFF, 0x00000000),
    (0x00800000, 0xBF7FFFFF, 0x80000000),
    (0x00800000, 0x3F800000, 0x00800000),
    (0x00800000, 0x3F000000, 0x00000000),
    (0x007FFFFF, 0x3F800000, 0x00000000),
    (0x807FFFFF, 0x3F800000, 0x80000000),
    (0x00000001, 0x7F800000, 0x7FC00000),
    (0x00000000, 0x7F800000, 0x7FC00000),
    (0x80000000, 0xFF800000, 0x7FC00000),
    (0x7F800000, 0x3F800000, 0x7F800000),
    (0x7F800000, 0xBF800000, 0xFF800000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0x7F800000, 0xFF800000),
    (0x7FC00000, 0x3F800000, 0x7FC00000),
    (0x7F800001, 0x3F800000, 0x7FC00000),
    (0xFFFFFFFF, 0x00000000, 0x7FC00000),
    (0x3F800000, 0xFFC00001, 0x7FC00000),
    (0x7F7FFFFF, 0x40000000, 0x7F800000),
    (0xFF7FFFFF, 0x40000000, 0xFF800000),
    (0x7F7FFFFF, 0x3F800000, 0x7F7FFFFF),
    (0x5F800000, 0x5F800000, 0x7F800000),
    (0x5F7FFFFF, 0x5F800000, 0x7F7FFFFF),
    (0x00000000, 0x80000000, 0x80000000),
    (0x80000000, 0x80000000, 0x00000000),
    (0x80000000, 0x3F800000, 0x80000000),
]

ADD_KNOWN = [
    (0x3F800000, 0x3F800000, 0x40000000),
    (0x40400000, 0xC0000000, 0x3F800000),
    (0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x807FFFFF, 0x80000000, 0x80000000),
    (0x807FFFFF, 0x007FFFFF, 0x00000000),
    (0x007FFFFF, 0x3F800000, 0x3F800000),
    (0x00000001, 0x80800000, 0x80800000),
    (0x00800001, 0x80800000, 0x00000000),
    (0x80800001, 0x00800000, 0x80000000),
    (0x00800000, 0x00800000, 0x01000000),
    (0x01000001, 0x81000000, 0x00000000),
    (0x00FFFFFF, 0x80800000, 0x00000000),
    (0x00800001, 0x00000000, 0x00800001),
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0x33800001, 0x3F800001),
    (0x4B800000, 0x3F800000, 0x4B800000),
    (0x4B7FFFFF, 0x3F000000, 0x4B800000),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0xFF7FFFFF, 0xF3000000, 0xFF800000),
    (0x7F800000, 0xFF800000, 0x7FC00000),
    (0xFF800000, 0x7F800000, 0x7FC00000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0xFF800000, 0xFF800000),
    (0x7F800000, 0xFF7FFFFF, 0x7F800000),
    (0x7F800000, 0x00000001, 0x7F800000),
    (0x7FC00000, 0x3F800000, 0x7FC00000),
    (0x3F800000, 0xFFC00001, 0x7FC00000),
    (0x7F800001, 0x7F800000, 0x7FC00000),
]


def edge_values():
    values = [0x7FC00000, 0x00000001]
    for exponent in (0x00, 0x01, 0x3F, 0x7F, 0xC0, 0xFE, 0xFF):
        for fraction in (0x000000, 0x7FFFFF):
            values.append((exponent << 23) | fraction)
    return values + [value | model.SIGN_BIT for value in values[2::3]]


def tiny_product_pairs():
    # the smallest normals against factors just under and over one
    pairs = []
    for a in range(0x00800000, 0x00800004):
        for b in range(0x3F7FFFFC, 0x3F800002):
            pairs.append((a, b))
            pairs.append((a | model.SIGN_BIT, b))
    return pairs


def near_boundary_pairs(generator, count):
    # products and sums whose exact result lies within a few ulps of 2**-126
    pairs = []
    while len(pairs) < count:
        exponent_a = generator.randint(1, 126)
        fraction_a = generator.getrandbits(23)
        exponent_b = 127 - exponent_a + generator.choice((-1, 0))
        fraction_b = generator.getrandbits(23)
        if 1 <= exponent_b <= 254:
            pairs.append(((exponent_a << 23) | fraction_a, (exponent_b << 23) | fraction_b))
    return pairs


def near_cancel_pairs(generator, count):
    pairs = []
    for _ in range(count):
        a = generator.choice((generator.randint(1, 3), generator.randint(1, 254))) << 23
        a |= generator.getrandbits(23)
        b = (a ^ model.SIGN_BIT) + generator.randint(-3, 3)
        pairs.append((a, b))
    return pairs


def fp_vectors():
    for a, b, expected in MUL_KNOWN:
        assert model.fp_mul(a, b) == expected, f"mul {a:08X} {b:08X}"
    for a, b, expected in ADD_KNOWN:
        assert model.fp_add(a, b) == expected, f"add {a:08X} {b:08X}"

    generator = random.Random(1)
    edges = edge_values()
    edge_pairs = [(a, b) for a in edges for b in edges]

    mul = list(MUL_KNOWN)
    mul += [(a, b, model.fp_mul(a, b)) for a, b in tiny_product_pairs()]
    mul += [(a, b, model.fp_mul(a, b)) for a, b in near_boundary_pairs(generator, 200)]
    mul += [(a, b, model.fp_mul(a, b)) for a, b in edge_pairs]

    add = list(ADD_KNOWN)
    add += [(a, b, model.fp_add(a, b)) for a, b in near_cancel_pairs(generator, 200)]
    add += [(a, b, model.fp_add(a, b)) for a, b in edge_pairs]
    return mul, add


def format_vectors(vectors, operation):
    lines = [f"// {GENERATED}", f"// {operation}: a b expected", f"{len(vectors):08X}"]
    lines += [f"{a:08X} {b:08X} {expected:08X}" for a, b, expected in vectors]
    return "\n".join(lines) + "\n"


# end-to-end cases

def a_rows(rows):
    """Beats from rows of (k, value); an empty row becomes the reserved end beat."""
    beats = []
    for row in rows:
        if not row:
            beats.append((RESERVED, 0, 1))
            continue
        for position, (k, value) in enumerate(row):
            beats.append((k, value, int(position == len(row) - 1)))
    return beats


def case_basic():
    b_rows = {
        0: [(0, bits(1.0)), (2, bits(2.0)), (5, bits(3.0))],
        1: [(1, bits(4.0)), (2, bits(-1.0)), (7, bits(0.5))],
        2: [(2, bits(1.5)), (3, bits(2.5)), (5, bits(-3.0)), (9, bits(8.0))],
        3: [(0, bits(-2.0)), (9, bits(0.25))],
        10: [(4, bits(6.0))],
    }
    rows = [
        [(0, bits(1.0))],
        [(0, bits(2.0)), (1, bits(3.0))],
        [(1, bits(-1.0)), (2, bits(0.5)), (3, bits(4.0))],
        [(3, bits(1.0)), (2, bits(1.0)), (1, bits(1.0)), (0, bits(1.0))],
        [(10, bits(0.125)), (0, bits(-1.0))],
        [(2, bits(3.0)), (2, bits(-3.0))],
    ]
    return a_rows(rows), b_rows


def case_order():
    # values whose sum depends on the grouping, so a wrong tree order shows
    values = [5.0, 2.0 ** 30, -(2.0 ** 30), 1e-3, 0.75, 3.0, 1.5, 1e8]
    b_rows = {k: [(5, bits(value)), (6 + k, bits(1.0))] for k, value in enumerate(values)}
    b_rows[8] = [(5, bits(0.1)), (20, bits(2.0))]
    rows = [
        [(k, ONE) for k in range(8)],
        [(k, ONE) for k in range(4)],
        [(k, ONE) for k in (7, 6, 5, 4, 3, 2, 1, 0)],
        [(k, ONE) for k in (2, 4, 6, 8, 0)],
        [(k, ONE) for k in (0, 2, 5, 6, 7, 8)],
        [(k, ONE) for k in (1, 3, 5, 7, 8, 0, 2)],
    ]
    return a_rows(rows), b_rows


def case_empty():
    b_rows = {
        1: [],
        2: [(3, bits(2.0))],
        3: [(3, bits(-2.0))],
        4: [(RESERVED, 0)],
        5: [(0, 0x00000000), (1, 0x80000000)],
    }
    rows = [
        [],
        [(1, ONE)],
        [(99, ONE)],
        [(4, ONE)],
        [(2, ONE), (3, ONE)],
        [(2, bits(0.0))],
        [(5, bits(-1.0))],
        [(1, ONE), (4, ONE), (99, ONE)],
        [],
        [(2, bits(3.0))],
    ]
    return a_rows(rows), b_rows


def case_errors():
    b_rows = {
        0: [(1, bits(1.0)), (1, bits(2.0)), (3, bits(3.0)), (2, bits(4.0)), (4, bits(5.0))],
        1: [(2, bits(1.0)), (RESERVED, bits(9.0)), (5, bits(1.0)), (RESERVED, bits(9.0))],
        2: [(RESERVED, 0), (0, bits(1.0)), (6, bits(1.0))],
    }
    b_rows.update({k: [(k, bits(float(k)))] for k in range(10, 22)})

    beats = []
    beats += [(RESERVED, bits(1.0), 0), (2, ONE, 1)]
    beats += [(10 + k, ONE, int(k == 8)) for k in range(9)]
    beats += [(10 + k, ONE, 0) for k in range(12)] + [(RESERVED, 0, 1)]
    beats += [(0, ONE, 1)]
    beats += [(1, ONE, 0), (RESERVED, 0, 0), (RESERVED, 0, 0), (1, bits(2.0), 1)]
    beats += [(10 + k, ONE, int(k == 4)) for k in range(5)]
    beats += [(RESERVED, 0, 0), (RESERVED, 0, 1)]
    beats += [(10 + k, bits(2.0), 0) for k in range(8)] + [(RESERVED, 0, 1)]
    return beats, b_rows


def case_special():
    b_rows = {
        0: [(0, 0x7F800000), (1, 0xFF800000), (2, 0x7FC00000), (3, 0x00000001), (4, 0x3F7FFFFE)],
        1: [(0, 0xFF800000), (1, 0xFF800000), (2, 0x3F800000), (3, 0x80000001), (4, 0x00800000)],
        2: [(0, 0x00000000), (5, 0x7F7FFFFF), (6, 0x00800001), (7, 0x7F800001)],
        3: [(5, 0x7F7FFFFF), (6, 0x80800000), (7, 0x3F800000)],
        4: [(4, 0x80800001)],
    }
    rows = [
        [(0, ONE), (1, ONE)],
        [(0, ONE), (1, bits(-1.0))],
        [(0, 0x00800001), (4, ONE)],
        [(0, 0x00800001)],
        [(2, ONE), (3, ONE)],
        [(2, 0x7F800000)],
        [(0, 0x00000000)],
        [(2, bits(2.0)), (3, bits(2.0))],
        [(0, 0x007FFFFF), (2, 0x807FFFFF)],
        [(0, 0xFFC00000)],
    ]
    return a_rows(rows), b_rows


def case_long_b():
    lengths = [1, 4, 5, 63, 64, 65, 128, 129, 257]
    generator = random.Random(6)
    b_rows = {}
    for k, length in enumerate(lengths):
        indices = sorted(generator.sample(range(2 * length + 8), length))
        b_rows[k] = [(index, bits(generator.uniform(-4.0, 4.0))) for index in indices]
    rows = [
        [(8, bits(1.25))],
        [(3, bits(0.5)), (4, bits(-2.0)), (5, ONE), (0, bits(3.0)), (1, ONE), (2, bits(0.75))],
        [(6, ONE), (7, bits(-0.5))],
    ]
    return a_rows(rows), b_rows


def random_value(generator):
    value = generator.uniform(0.5, 1.0) * 2.0 ** generator.randint(-20, 20)
    return bits(-value if generator.random() < 0.5 else value)


def case_random():
    generator = random.Random(7)
    b_rows = {}
    for k in range(24):
        length = generator.choice((0, 1, 2, 5, 8, 16, 24, 40))
        window = generator.randint(0, 40)
        indices = sorted(generator.sample(range(window, window + 2 * length + 4), length))
        b_rows[k] = [(index, random_value(generator)) for index in indices]
    rows = []
    for _ in range(16):
        nonzeros = generator.randint(1, 8)
        rows.append([(generator.randrange(26), random_value(generator)) for _ in range(nonzeros)])
    return a_rows(rows), b_rows


ALL_LEAVES = range(model.MIN_LEAVES, model.MAX_LEAVES + 1)

# the two large cases carry C files for the smallest and largest tree only
CASES = {
    "basic": ("small rows with exact sums", case_basic, ALL_LEAVES),
    "order": ("sums that depend on the order of addition", case_order, ALL_LEAVES),
    "empty": ("empty A, B and C rows and zero sums", case_empty, ALL_LEAVES),
    "errors": ("long A rows, reserved A indices, unsorted B rows", case_errors, ALL_LEAVES),
    "special": ("NaN, infinity, flushing and overflow in the tree", case_special, ALL_LEAVES),
    "long_b": ("B rows across fragment boundaries", case_long_b, (4, 8)),
    "random": ("random rows with frequent adds", case_random, (4, 8)),
}


def case_files():
    files = {}
    mul, add = fp_vectors()
    files["fp_mul.hex"] = format_vectors(mul, "products")
    files["fp_add.hex"] = format_vectors(add, "sums")

    for name, (description, build, leaves_list) in CASES.items():
        beats, b_rows = build()
        files[f"{name}_a.hex"] = model.format_a(beats, GENERATED, f"{name}: A beats, {description}")
        files[f"{name}_b.hex"] = model.format_b(b_rows, GENERATED, f"{name}: B rows")
        for leaves in leaves_list:
            result = model.run(leaves, beats, b_rows)
            title = f"{name}: C beats for LEAVES = {leaves}"
            files[f"{name}_c{leaves}.hex"] = model.format_c(result, GENERATED, title)
    return files


def main():
    parser = argparse.ArgumentParser(description="write the test cases")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing")
    args = parser.parse_args()

    out = Path(args.out)
    files = case_files()
    if args.check:
        stale = [name for name, text in files.items()
                 if not (out / name).is_file() or (out / name).read_text() != text]
        known = set(files) | {"README.rst"}
        extra = sorted(path.name for path in out.iterdir() if path.name not in known)
        for name in stale:
            print(f"differs from the generator: {name}")
        for name in extra:
            print(f"not written by the generator: {name}")
        return 1 if stale or extra else 0

    out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (out / name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
