#!/usr/bin/env python3
"""Check that a merged GDS holds a hardened block's own layout at each instance."""

import argparse
import sys

import klayout.db as db


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--block", required=True, help="the block's own GDS")
    parser.add_argument("--count", required=True, type=int, help="instances of the block expected in the top cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    block_layout = db.Layout()
    block_layout.read(args.block)

    failures = []
    tops = layout.top_cells()
    block_tops = block_layout.top_cells()
    if len(tops) != 1 or len(block_tops) != 1:
        sys.exit(f"FAIL expected one top cell in each GDS, found {len(tops)} and {len(block_tops)}")
    top, block_own = tops[0], block_tops[0]
    name = block_own.name

    block = layout.cell(name)
    if block is None:
        sys.exit(f"FAIL {args.gds}: no cell {name}")
    placed = sum(inst.size() for inst in top.each_inst() if inst.cell_index == block.cell_index())
    if placed != args.count:
        failures.append(f"{name} placed {placed} times in {top.name}, expected {args.count}")

    # The block's cell must be the block's layout itself: the same instances,
    # the same shapes and the same outline as in its own GDS.
    merged = (block.child_instances(), shape_count(layout, block), block.dbbox().to_s())
    own = (block_own.child_instances(), shape_count(block_layout, block_own), block_own.dbbox().to_s())
    if merged != own:
        failures.append(f"{name} in {top.name} has {merged[0]} instances, {merged[1]} shapes and outline {merged[2]}, "
                        f"its own GDS {own[0]}, {own[1]} and {own[2]}")

    # The kit ships no layout for the SRAMs, which stay empty cells.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells() > 0)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"{args.gds}: {name} placed {placed} times with its own layout "
          f"({own[0]} instances, {own[1]} shapes, outline {own[2]} um); "
          f"empty cells: {' '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
