#!/usr/bin/env python3
"""Fail on negative slack in a stage summary unless signoff/pending lists it."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

# summary lines that carry a slack figure, and the name that each gives it
FIGURES = [
    (re.compile(r"^wns (-?[\d.]+) ps$"), lambda match: "setup"),
    (re.compile(r"^hold wns (-?[\d.]+) ps$"), lambda match: "hold"),
    (re.compile(r"^hold wns (\w+) (-?[\d.]+) ps$"), lambda match: f"hold/{match[1]}"),
    (re.compile(r"^shift hold wns (\w+) (-?[\d.]+) ps$"), lambda match: f"hold/shift/{match[1]}"),
]


def pending_patterns(path):
    patterns = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            patterns.append(line.split()[0])
    return patterns


def read_figures(text):
    """Each slack figure by name, and the lines that name a slack but fit no form."""
    figures = {}
    unread = []
    for line in text.splitlines():
        line = line.strip()
        if "wns" not in line:
            continue
        for form, name in FIGURES:
            match = form.match(line)
            if match:
                figures[name(match)] = float(match[match.lastindex])
                break
        else:
            unread.append(line)
    return figures, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--pending", default=Path("signoff/pending"), type=Path)
    args = parser.parse_args()

    for path, what in ((args.summary, "stage summary"), (args.pending, "pending list")):
        if not path.exists():
            print(f"FAIL no {what} {path}")
            return 1
    figures, unread = read_figures(args.summary.read_text())
    for line in unread:
        print(f"FAIL unread slack line in {args.summary}: {line}")
    if "setup" not in figures:
        print(f"FAIL no setup slack in {args.summary}")
        return 1

    # A row excuses a figure only when its pattern matches the figure's
    # whole key, so vor_top:slack:hold/shift/* leaves hold/slow failing.
    # The summary rounds to 0.1 ps, and -0.0 stands for a small miss.
    patterns = pending_patterns(args.pending)
    failures = len(unread)
    for name, slack in figures.items():
        key = f"{args.level}:slack:{name}"
        rows = [pattern for pattern in patterns if fnmatch.fnmatchcase(key, pattern)]
        if math.copysign(1, slack) > 0:
            print(f"PASS {key} {slack:+.1f} ps")
        elif rows:
            print(f"OPEN {key} {slack:+.1f} ps, listed as {rows[0]}")
        else:
            print(f"FAIL {key} {slack:+.1f} ps, not listed in {args.pending}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
