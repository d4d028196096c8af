#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

import layout


def own_shapes(cell, layout_db):
    return sum(cell.shapes(index).size() for index in layout_db.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description="Check that a block's GDS holds its hardened sub-block with its layout")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--lef", required=True, help="the sub-block's abstract, for its size")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    problems = []
    try:
        gds = db.Layout()
        gds.read(args.gds)
        tops = [cell.name for cell in gds.top_cells()]
        if tops != [args.top]:
            problems.append(f"top cells {tops}, expected only {args.top}")
        top = gds.cell(args.top)
        macro = gds.cell(args.macro)
        if top is None or macro is None:
            raise ValueError(f"no cell {args.top if top is None else args.macro} in {args.gds}")

        copies = sum(1 for instance in top.each_inst() if instance.cell_index == macro.cell_index())
        lines.append(f"{args.macro}: {copies} placements in {args.top}")
        if copies != args.copies:
            problems.append(f"{copies} placements of {args.macro}, expected {args.copies}")

        size = layout.read_lef(args.lef)[args.macro].size
        box = macro.dbbox()
        lines.append(f"{args.macro}: extent {box.width():.3f} x {box.height():.3f} um, abstract {size[0]:.3f} x {size[1]:.3f} um")
        if box.width() > size[0] + 0.001 or box.height() > size[1] + 0.001 or box.width() < 0.9 * size[0]:
            problems.append(f"{args.macro} extends {box.width():.3f} x {box.height():.3f} um against its abstract "
                            f"of {size[0]:.3f} x {size[1]:.3f} um")

        # A cell that came from an abstract alone has no shapes of its own and no children.
        empty = []
        macro_cells = 0
        for index in macro.each_child_cell():
            child = gds.cell(index)
            macro_cells += 1
            if own_shapes(child, gds) == 0 and child.child_cells() == 0:
                empty.append(child.name)
        for index in top.each_child_cell():
            child = gds.cell(index)
            if own_shapes(child, gds) == 0 and child.child_cells() == 0:
                empty.append(child.name)
        macro_shapes = own_shapes(macro, gds)
        lines.append(f"{args.macro}: {macro_shapes} shapes of its own and {macro_cells} kinds of cell")
        if macro_shapes == 0 or macro_cells == 0:
            problems.append(f"{args.macro} holds no layout of its own: the merge did not take its GDS")
        if empty:
            problems.append(f"{len(set(empty))} cells without layout: {', '.join(sorted(set(empty))[:8])}")
    except (OSError, RuntimeError, ValueError, KeyError, layout.FormatError) as error:
        problems.append(f"cannot check: {error}")

    lines.extend(f"FAIL {problem}" for problem in problems)
    lines.append("FAIL gds" if problems else f"PASS gds: {args.top} holds {args.copies} copies of {args.macro} "
                                             "with their layout")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
