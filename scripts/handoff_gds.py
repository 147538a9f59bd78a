"""Read the hand-off GDS back and hold it to the tile's LEF."""

import argparse
import re
import sys

import klayout.db as db


def lef_outline(path, macro):
    """SIZE and ORIGIN of one macro in a LEF file, in um."""
    size = None
    origin = (0.0, 0.0)
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                break
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif inside and words[:1] == ["ORIGIN"]:
                origin = (float(words[1]), float(words[2]))
    if size is None:
        raise ValueError(f"no SIZE of macro {macro} in {path}")
    return size, origin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=COUNT:MIRRORED placed under the top")
    parser.add_argument("--overhang", type=float, default=0.05, help="um that shapes may reach past the outline")
    args = parser.parse_args()

    failed = []
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"handoff-gds: {args.gds}, top cells {', '.join(tops)}, {layout.cells()} cells, dbu {layout.dbu} um")
    if tops != [args.top]:
        failed.append(f"top cells are {tops}, not {args.top} alone")
        top = None
    else:
        top = layout.cell(args.top)

    # OUTLINE
    # The rails of the first and last rows, and the vias on them, are centred on the outline, so they
    # reach a few tens of nanometres past it.
    try:
        (width, height), (x_origin, y_origin) = lef_outline(args.lef, args.top)
    except (OSError, ValueError) as error:
        print(f"handoff-gds: FAIL {error}")
        return 1
    expected = db.DBox(-x_origin, -y_origin, width - x_origin, height - y_origin)
    limit = expected.enlarged(args.overhang, args.overhang)
    if top is not None:
        box = top.dbbox()
        gaps = [abs(box.left - expected.left), abs(box.bottom - expected.bottom),
                abs(box.right - expected.right), abs(box.top - expected.top)]
        print(f"handoff-gds: bounding box {box}, LEF outline {expected}, largest gap {max(gaps):.3f} um")
        if max(gaps) > args.overhang:
            failed.append(f"bounding box {box} is not the LEF outline {expected} within {args.overhang} um")

    # PARTITIONS
    for item in args.block:
        match = re.fullmatch(r"(\w+)=(\d+):(\d+)", item)
        if not match:
            raise ValueError(f"--block {item}: expected NAME=COUNT:MIRRORED")
        name, count, mirrored = match.group(1), int(match.group(2)), int(match.group(3))
        if not layout.has_cell(name):
            failed.append(f"no cell {name}")
            continue
        cell = layout.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            failed.append(f"cell {name} is empty")
        if top is None:
            continue
        placed = [instance for instance in top.each_inst() if instance.cell.name == name]
        flipped = sum(1 for instance in placed if instance.dcplx_trans.is_mirror())
        print(f"handoff-gds: {name} placed {len(placed)} times, {flipped} mirrored, outline {cell.dbbox()}")
        if len(placed) != count or flipped != mirrored:
            failed.append(f"{name} placed {len(placed)} times ({flipped} mirrored), not {count} ({mirrored})")
        for instance in placed:
            if (limit & instance.dbbox()) != instance.dbbox():
                failed.append(f"{name} at {instance.dcplx_trans} reaches outside the top")

    for line in failed:
        print(f"handoff-gds: FAIL {line}")
    if failed:
        return 1
    print(f"handoff-gds: {args.top} read, outline and partitions as in the LEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
