#!/usr/bin/env python3
"""Compare the points found at each release step with the listed ones."""

import argparse
import pathlib
import re
import sys


def expand(name):
    # Expand a bit range, q[0:3] -> q[0] q[1] q[2] q[3]
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    low, high = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]


def read_list(path):
    points = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 3:
            sys.exit(f"release_compare: {path}:{number}: want STEP KIND NAME [PIN]")
        step, kind, name, pin = words[0], words[1], words[2], " ".join(words[3:])
        for bit in expand(name):
            points.setdefault(step, set()).add(" ".join(filter(None, (kind, bit, pin))))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("found", help="folder of STEP.txt files, one point a line")
    parser.add_argument("listed", help="the list of expected points")
    args = parser.parse_args()

    listed = read_list(args.listed)
    found_files = sorted(pathlib.Path(args.found).glob("*.txt"))
    if not found_files:
        sys.exit(f"release_compare: FAIL: no step results in {args.found}")

    # Hold each step's points against the list, both ways
    status = 0
    for path in found_files:
        step = path.stem
        found = {line.strip() for line in open(path) if line.strip()}
        expected = listed.pop(step, set())
        missing = sorted(expected - found)
        extra = sorted(found - expected)
        print(f"release_compare: {step}: {len(found)} points, {len(expected)} listed")
        for point in extra:
            print(f"release_compare:   not listed: {point}")
        for point in missing:
            print(f"release_compare:   listed, not found: {point}")
        if missing or extra:
            status = 1
    for step in sorted(listed):
        print(f"release_compare: {step} is listed but was not checked")
        status = 1

    print("release_compare: PASS" if status == 0 else "release_compare: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
