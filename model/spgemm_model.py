#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

RESERVED_INDEX = 0xFFFFFFFF
QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000
MIN_LEAVES = 4
MAX_LEAVES = 8

ERR_LONG_ROW = 1 << 0
ERR_RESERVED_INDEX = 1 << 1
ERR_UNSORTED = 1 << 3


# fp32 fields

def _sign(x):
    return x >> 31


def _exponent(x):
    return (x >> 23) & 0xFF


def _fraction(x):
    return x & 0x7FFFFF


def is_nan(x):
    return _exponent(x) == 0xFF and _fraction(x) != 0


def is_infinity(x):
    return _exponent(x) == 0xFF and _fraction(x) == 0


def reads_as_zero(x):
    # a subnormal operand is read as a zero of its sign
    return _exponent(x) == 0


def round_pack(sign, mantissa, exponent):
    """Pack (-1)**sign * mantissa * 2**exponent as binary32.

    The value is rounded to 24 significant bits, to nearest even, with an
    unbounded exponent.  A rounded magnitude below 2**-126 becomes a zero of
    the given sign and one of 2**128 or more becomes infinity.
    """
    if mantissa == 0:
        return sign << 31

    width = mantissa.bit_length()
    if width > 24:
        shift = width - 24
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        exponent += shift
        if kept == 1 << 24:
            kept >>= 1
            exponent += 1
    else:
        kept = mantissa << (24 - width)
        exponent -= 24 - width

    biased = exponent + 23 + 127
    if biased >= 0xFF:
        return (sign << 31) | POSITIVE_INFINITY
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fp_mul(a, b):
    sign = _sign(a) ^ _sign(b)

    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_infinity(a) or is_infinity(b):
        if reads_as_zero(a) or reads_as_zero(b):
            return QUIET_NAN
        return (sign << 31) | POSITIVE_INFINITY
    if reads_as_zero(a) or reads_as_zero(b):
        return sign << 31

    mantissa = (_fraction(a) | 0x800000) * (_fraction(b) | 0x800000)
    exponent = _exponent(a) + _exponent(b) - 2 * (127 + 23)
    return round_pack(sign, mantissa, exponent)


def fp_add(a, b):
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_infinity(a) and is_infinity(b):
        return a if _sign(a) == _sign(b) else QUIET_NAN
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b

    zero_a = reads_as_zero(a)
    zero_b = reads_as_zero(b)
    if zero_a and zero_b:
        return (_sign(a) & _sign(b)) << 31
    if zero_a:
        return b
    if zero_b:
        return a

    exponent_a = _exponent(a)
    exponent_b = _exponent(b)
    base = min(exponent_a, exponent_b)
    term_a = (_fraction(a) | 0x800000) << (exponent_a - base)
    term_b = (_fraction(b) | 0x800000) << (exponent_b - base)
    if _sign(a):
        term_a = -term_a
    if _sign(b):
        term_b = -term_b
    total = term_a + term_b

    # an exact zero sum is +0 in round to nearest
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), base - 127 - 23)


# merge tree

def tree_children(position):
    return 2 * position + 1, 2 * position + 2


def tree_shape(leaves):
    """Nested pairs of leaf numbers, left child first, as the heap places them."""
    check_leaves(leaves)

    def build(position):
        if position >= leaves - 1:
            return position - (leaves - 1)
        left, right = tree_children(position)
        return (build(left), build(right))

    return build(0)


def check_leaves(leaves):
    if not MIN_LEAVES <= leaves <= MAX_LEAVES:
        raise ValueError(f"LEAVES must lie in {MIN_LEAVES}..{MAX_LEAVES}, not {leaves}")


def leaf_stream(scale, b_row):
    """Scale one B row as a leaf does.

    Returns the leaf's (index, value) elements and whether an unsorted element
    was dropped.  Elements with the reserved index are dropped silently.
    """
    elements = []
    unsorted = False
    previous = None
    for index, value in b_row:
        if index == RESERVED_INDEX:
            continue
        if previous is not None and index <= previous:
            unsorted = True
            continue
        previous = index
        elements.append((index, fp_mul(scale, value)))
    return elements, unsorted


def merge(left, right):
    """One node: the smaller index passes, equal indices give left + right."""
    out = []
    i = 0
    j = 0
    while i < len(left) and j < len(right):
        left_index, left_value = left[i]
        right_index, right_value = right[j]
        if left_index < right_index:
            out.append(left[i])
            i += 1
        elif right_index < left_index:
            out.append(right[j])
            j += 1
        else:
            out.append((left_index, fp_add(left_value, right_value)))
            i += 1
            j += 1
    out.extend(left[i:])
    out.extend(right[j:])
    return out


def tree_row(leaves, streams):
    """Merge LEAVES leaf streams (leaf i at heap position LEAVES-1+i)."""
    check_leaves(leaves)
    if len(streams) != leaves:
        raise ValueError("one stream per leaf is needed")

    def visit(position):
        if position >= leaves - 1:
            return streams[position - (leaves - 1)]
        left, right = tree_children(position)
        return merge(visit(left), visit(right))

    return visit(0)


# rows and registers

@dataclass
class ARow:
    nonzeros: list = field(default_factory=list)
    long: bool = False
    reserved: int = 0


@dataclass
class Result:
    beats: list = field(default_factory=list)
    rows_in: int = 0
    rows_out: int = 0
    elems_out: int = 0
    err: int = 0
    err_long_count: int = 0
    err_stray_count: int = 0

    def registers(self):
        values = [self.rows_in, self.rows_out, self.elems_out, self.err,
                  self.err_long_count, self.err_stray_count]
        return [value & 0xFFFFFFFF for value in values]


def split_a_rows(leaves, beats):
    """Group A beats (index, value, last) into rows as the sequencer does."""
    if beats and not beats[-1][2]:
        raise ValueError("the A beats must end with a last beat")
    rows = []
    row = ARow()
    for index, value, last in beats:
        if index == RESERVED_INDEX:
            if not last:
                row.reserved += 1
                continue
        elif len(row.nonzeros) < leaves:
            row.nonzeros.append((index, value))
        else:
            row.long = True
        if last:
            rows.append(row)
            row = ARow()
    return rows


def c_row(leaves, nonzeros, b_rows):
    """The C row for one A row's kept nonzeros, and whether a B row was unsorted."""
    streams = []
    unsorted = False
    for leaf in range(leaves):
        if leaf < len(nonzeros):
            index, scale = nonzeros[leaf]
            stream, dropped = leaf_stream(scale, b_rows.get(index, []))
            unsorted = unsorted or dropped
        else:
            stream = []
        streams.append(stream)
    return tree_row(leaves, streams), unsorted


def c_beats(elements):
    if not elements:
        return [(RESERVED_INDEX, 0, 1)]
    beats = [(index, value, 0) for index, value in elements]
    index, value, _ = beats[-1]
    beats[-1] = (index, value, 1)
    return beats


def run(leaves, a_beats, b_rows):
    """Whole block: A beats and B rows in, C beats and register values out.

    b_rows maps a B row number to its list of (index, value) elements, in the
    order that the fetch unit delivers them.  A row that is not listed is
    empty.  The fetch unit is taken to follow every fill rule, so the stray
    and short-fragment errors stay clear.
    """
    check_leaves(leaves)
    result = Result()
    for row in split_a_rows(leaves, a_beats):
        result.rows_in += 1
        if row.reserved:
            result.err |= ERR_RESERVED_INDEX
        if row.long:
            result.err |= ERR_LONG_ROW
            result.err_long_count += 1

        elements, unsorted = c_row(leaves, row.nonzeros, b_rows)
        if unsorted:
            result.err |= ERR_UNSORTED

        beats = c_beats(elements)
        result.beats.extend(beats)
        result.rows_out += 1
        result.elems_out += len(elements)
    return result


# hex files

def read_words(path):
    words = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//", 1)[0]
            words.extend(int(token, 16) for token in line.split())
    return words


def read_a(path):
    words = read_words(path)
    count = words[0]
    body = words[1:]
    if len(body) != 3 * count:
        raise ValueError(f"{path}: {count} beats announced, {len(body)} words follow")
    return [(body[3 * n + 1], body[3 * n + 2], body[3 * n] & 1) for n in range(count)]


def read_b(path):
    words = read_words(path)
    rows = {}
    position = 1
    for _ in range(words[0]):
        number = words[position]
        length = words[position + 1]
        position += 2
        elements = []
        for _ in range(length):
            elements.append((words[position], words[position + 1]))
            position += 2
        if number in rows:
            raise ValueError(f"{path}: B row {number} is listed twice")
        rows[number] = elements
    if position != len(words):
        raise ValueError(f"{path}: {len(words) - position} words after the last row")
    return rows


def _comments(comments):
    return [f"// {text}" for text in comments]


def format_a(beats, *comments):
    lines = _comments(comments) + [f"{len(beats):08X}"]
    lines += [f"{last:08X} {index:08X} {value:08X}" for index, value, last in beats]
    return "\n".join(lines) + "\n"


def format_b(b_rows, *comments):
    lines = _comments(comments) + [f"{len(b_rows):08X}"]
    for number in sorted(b_rows):
        elements = b_rows[number]
        lines.append(f"{number:08X} {len(elements):08X}")
        lines += [f"{index:08X} {value:08X}" for index, value in elements]
    return "\n".join(lines) + "\n"


def format_c(result, *comments):
    lines = _comments(comments) + [f"{len(result.beats):08X}"]
    lines.append(" ".join(f"{word:08X}" for word in result.registers()))
    lines += [f"{last:08X} {index:08X} {value:08X}" for index, value, last in result.beats]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Chemung-SPGEMM reference model")
    parser.add_argument("--leaves", type=int, default=MAX_LEAVES)
    parser.add_argument("--output", "-o", help="C file (standard output if absent)")
    parser.add_argument("--mul", nargs=2, metavar="HEX", help="print the product of two words")
    parser.add_argument("--add", nargs=2, metavar="HEX", help="print the sum of two words")
    parser.add_argument("a_file", nargs="?")
    parser.add_argument("b_file", nargs="?")
    args = parser.parse_args(argv)

    if args.mul:
        print(f"{fp_mul(*(int(word, 16) for word in args.mul)):08X}")
        return 0
    if args.add:
        print(f"{fp_add(*(int(word, 16) for word in args.add)):08X}")
        return 0
    if not (args.a_file and args.b_file):
        parser.error("an A file and a B file are needed")

    result = run(args.leaves, read_a(args.a_file), read_b(args.b_file))
    text = format_c(result, f"C rows for LEAVES = {args.leaves}")
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
