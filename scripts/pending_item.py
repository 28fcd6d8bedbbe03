#!/usr/bin/env python3
"""Pass a failed check of the project's own only if signoff/pending lists its key."""

import sys
from pathlib import Path

key = sys.argv[1]
pending = Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/pending")
rows = {}
if pending.exists():
    for line in pending.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            name, _, reason = line.strip().partition(" ")
            rows[name] = reason.strip()
if key in rows:
    print(f"OPEN {key}: {rows[key]}")
    sys.exit(0)
print(f"FAIL {key} failed and {pending} does not list it")
sys.exit(1)
