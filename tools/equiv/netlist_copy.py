#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence check, with ports taken off."""

import argparse
import re
import sys


def strip_ports(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"no such port: {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # The port's nets stay, so the cells on them keep their connections.
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"port {port} is not declared once as an output")
    return text


def drop_empty_cells(text):
    # Tap and other physical cells have no pins and no function.
    return re.sub(r"^\s*\S+\s+\S+\s*\(\s*\);\s*\n", "", text, flags=re.M)


def plain_register_names(text):
    # Synthesis appends the kind of each register to its name ($_DFF_P_,
    # $_SDFF_PP0_), which can differ between two syntheses of one register.
    return re.sub(r"(\\\S+?)\$_[A-Z0-9_]+_(?=\s)", r"\1", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--plain-register-names", action="store_true",
                        help="take the register kind off the end of each escaped name")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = drop_empty_cells(strip_ports(text, args.remove_port))
    if args.plain_register_names:
        text = plain_register_names(text)
    with open(args.copy, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
