#!/usr/bin/env python3
"""Write an SDC with the project's constraint files that it sources written in."""

import re
import sys
from pathlib import Path

# Only the project's own constraint files are written in. Any other file,
# such as the sign-off helper that the budget procedures come from, stays a
# source line, and the file must be present on this machine.
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def resolve(path, seen):
    if path in seen:
        sys.exit(f"{path} sources itself through {' -> '.join(map(str, seen))}")
    if not path.is_file():
        sys.exit(f"no constraint file {path}")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match and match.group(1).startswith("constraints/"):
            included = Path(match.group(1))
            lines.append(f"# {line.strip()}")
            lines.extend(resolve(included, seen + [path]))
            lines.append(f"# end of {included}")
        elif match and not Path(match.group(1)).is_file():
            sys.exit(f"{path} sources {match.group(1)}, which does not exist")
        else:
            lines.append(line)
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: resolve_sdc.py constraints/NAME.sdc")
    print("\n".join(resolve(Path(sys.argv[1]), [])))


if __name__ == "__main__":
    main()
