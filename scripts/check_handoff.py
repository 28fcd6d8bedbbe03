#!/usr/bin/env python3
"""Check the hand-off folder file by file, and write its manifest."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

TOP = "vor_top"
BLOCK = "vor_slice"
LEVELS = (TOP, BLOCK)
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
MANIFEST = "MANIFEST.txt"


def expected_files():
    files = [f"gds/{TOP}.gds"]
    for level in LEVELS:
        files.append(f"lef/{level}.lef")
        files += [f"lib/{level}_{corner}.lib" for corner in CORNERS]
        files.append(f"verilog/{level}.v")
        files.append(f"spef/{level}.spef")
        files += [f"sdc/{level}.{mode}.sdc" for mode in MODES]
    files += ["doc/budgets.rst", "reports/flat_timing.txt", "reports/flat_timing.tsv"]
    return files


def level_of(name):
    return next(level for level in LEVELS if name.startswith(level))


def first_match(path, pattern):
    with path.open(errors="replace") as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                return match
    return None


# content checks by kind, each returning a list of problems

def check_gds(path, name):
    with path.open("rb") as data:
        header = data.read(4)
    return [] if header == b"\x00\x06\x00\x02" else ["no GDS header record"]


def check_lef(path, name):
    text = path.read_text(errors="replace")
    level = level_of(name)
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if not macros:
        return ["no MACRO"]
    problems = []
    if macros != [level]:
        problems.append(f"macros {' '.join(macros)}, expected {level} alone")
    if not re.search(rf"^END\s+{level}\s*$", text, re.M):
        problems.append(f"no END {level}")
    return problems


def check_liberty(path, name):
    text = path.read_text(errors="replace")
    expected_library = path.stem
    problems = []
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    if not library:
        problems.append("no library group")
    elif library.group(1) != expected_library:
        problems.append(f"library {library.group(1)}, expected {expected_library}")
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    if not cells:
        problems.append("no cell")
    elif cells != [level_of(name)]:
        problems.append(f"cells {' '.join(cells)}, expected {level_of(name)} alone")
    return problems


def check_verilog(path, name):
    level = level_of(name)
    if not first_match(path, re.compile(rf"^\s*module\s+{level}\b")):
        return [f"no module {level}"]
    return []


def check_spef(path, name):
    level = level_of(name)
    with path.open(errors="replace") as lines:
        if not next(lines, "").startswith("*SPEF"):
            return ["no *SPEF header"]
    problems = []
    design = first_match(path, re.compile(r"^\*DESIGN\s+\"?([^\"\s]+)"))
    if not design or design.group(1) != level:
        problems.append(f"design {design.group(1) if design else 'missing'}, expected {level}")
    if not first_match(path, re.compile(r"^\*D_NET\s")):
        problems.append("no *D_NET")
    return problems


def check_sdc(path, name):
    text = path.read_text(errors="replace")
    problems = []
    if not re.search(r"^\s*create_clock\b", text, re.M):
        problems.append("no create_clock")
    if re.search(r"^\s*source\s+constraints/", text, re.M):
        problems.append("a constraint file is sourced, not written in")
    return problems


def check_flat_report(path, stages):
    text = path.read_text(errors="replace")
    problems = [f"{level} is not at stage {stages[level]}" for level in LEVELS
                if not re.search(rf"^{level}: stage {re.escape(stages[level])},", text, re.M)]
    lines = text.strip().splitlines()
    if not lines or not lines[-1].startswith("flat timing PASS"):
        problems.append("no 'flat timing PASS' verdict")
    return problems


def check_flat_table(path, name):
    rows = path.read_text(errors="replace").splitlines()
    if not rows or not rows[0].startswith("instance\tgroup"):
        return ["no table header"]
    if len(rows) < 2:
        return ["no rows"]
    return []


CHECKS = {".gds": check_gds, ".lef": check_lef, ".lib": check_liberty, ".v": check_verilog,
          ".spef": check_spef, ".sdc": check_sdc, ".tsv": check_flat_table}


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_manifest(folder, files, commit, stage, path):
    rows = [(name, (folder / name).stat().st_size, sha256(folder / name)) for name in files]
    width = max(len(name) for name, _, _ in rows)
    staged = ", ".join(f"{level} {stage[level]}" for level in LEVELS)
    lines = [f"Caorle-VOR hand-off: {TOP} with four {BLOCK}, stages {staged}", f"commit {commit}", "",
             f"{'file':<{width}}  {'bytes':>10}  sha256"]
    lines += [f"{name:<{width}}  {size:>10}  {digest}" for name, size, digest in rows]
    text = "\n".join(lines) + "\n"
    if path.exists() and path.read_text() == text:
        print(f"{path}: unchanged")
    else:
        path.write_text(text)
        print(f"{path}: written")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--stage", action="append", default=[],
                        help="LEVEL=STAGE that the flat timing report must name, or one STAGE for every level")
    parser.add_argument("--manifest", type=Path, help="written when every check passes")
    parser.add_argument("--commit", help="the commit that the manifest names")
    args = parser.parse_args()

    stages = {level: "7_eco" for level in LEVELS}
    for entry in args.stage:
        level, _, stage = entry.rpartition("=")
        for name in ([level] if level else LEVELS):
            stages[name] = stage
    args.stage = stages

    if not args.folder.is_dir():
        print(f"FAIL no hand-off folder {args.folder}")
        return 1

    files = expected_files()
    failures = 0
    for name in files:
        path = args.folder / name
        if not path.is_file():
            problems = ["missing"]
        elif path.stat().st_size == 0:
            problems = ["empty"]
        elif name == "reports/flat_timing.txt":
            problems = check_flat_report(path, args.stage)
        else:
            check = CHECKS.get(path.suffix)
            problems = check(path, path.name) if check else []
        if problems:
            failures += 1
            print(f"FAIL {name}: {', '.join(problems)}")
        else:
            print(f"ok   {name} ({path.stat().st_size} bytes)")

    # A file that the list does not name, such as one left from an older
    # layout of the folder, would go out unchecked.
    known = set(files) | {MANIFEST}
    for path in sorted(args.folder.rglob("*")):
        name = path.relative_to(args.folder).as_posix()
        if path.is_file() and name not in known:
            failures += 1
            print(f"FAIL {name}: not a hand-off file")

    print(f"hand-off check: {len(files)} files, {failures} failed")
    if failures:
        return 1

    if args.manifest:
        if not args.commit:
            print("FAIL no commit for the manifest")
            return 1
        write_manifest(args.folder, files, args.commit, args.stage, args.manifest)
    return 0


if __name__ == "__main__":
    sys.exit(main())
