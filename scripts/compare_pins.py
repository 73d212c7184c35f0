#!/usr/bin/env python3
"""Compare the PINS sections of two DEF files: names, nets, directions,
layers, shapes, places and orientations must agree."""
import re
import sys


def pins(path):
    text = open(path).read()
    match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not match:
        sys.exit(f"compare pins: no PINS section in {path}")
    entries = {}
    for entry in match.group(1).split(";\n"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            sys.exit(f"compare pins: unparsed entry in {path}: {entry.strip()[:80]}")
        entries[words[1]] = " ".join(words[2:])
    return entries


def main():
    first, second = sys.argv[1:3]
    ours, theirs = pins(first), pins(second)
    missing = sorted(set(ours) - set(theirs))
    extra = sorted(set(theirs) - set(ours))
    differ = sorted(name for name in set(ours) & set(theirs) if ours[name] != theirs[name])
    for name in missing[:5]:
        print(f"compare pins: {name} is only in {first}")
    for name in extra[:5]:
        print(f"compare pins: {name} is only in {second}")
    for name in differ[:5]:
        print(f"compare pins: {name} differs: {ours[name]} | {theirs[name]}")
    if missing or extra or differ:
        print(f"compare pins: FAIL {len(missing)} missing, {len(extra)} extra, {len(differ)} different of {len(ours)}")
        sys.exit(1)
    print(f"compare pins: PASS {len(ours)} pins agree between {first} and {second}")


main()
