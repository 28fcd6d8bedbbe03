#!/usr/bin/env python3
"""Fail on negative slack in a stage summary unless signoff/pending lists it."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) or pattern.startswith(key + "/") or pattern.startswith(key + ":")
               for pattern in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--pending", default=Path("signoff/pending"), type=Path)
    args = parser.parse_args()

    if not args.summary.exists():
        print(f"FAIL no stage summary {args.summary}")
        return 1
    text = args.summary.read_text()
    figures = {}
    setup = re.search(r"^wns (-?[\d.]+) ps", text, re.M)
    if not setup:
        print(f"FAIL no setup slack in {args.summary}")
        return 1
    figures["setup"] = float(setup[1])
    for corner, value in re.findall(r"^hold wns (\w+) (-?[\d.]+) ps", text, re.M):
        figures[f"hold/{corner}"] = float(value)
    for corner, value in re.findall(r"^shift hold wns (\w+) (-?[\d.]+) ps", text, re.M):
        figures[f"hold/shift/{corner}"] = float(value)
    plain_hold = re.search(r"^hold wns (-?[\d.]+) ps", text, re.M)
    if plain_hold:
        figures["hold"] = float(plain_hold[1])

    keys = pending_keys(args.pending)
    failures = 0
    for name, slack in figures.items():
        key = f"{args.level}:slack:{name.split('/')[0]}"
        if slack >= 0:
            print(f"PASS {name} {slack:+.1f} ps")
        elif listed(key, keys):
            print(f"OPEN {name} {slack:+.1f} ps, listed as {key}")
        else:
            print(f"FAIL {name} {slack:+.1f} ps, not listed in {args.pending}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
