"""Stream a routed DEF to GDS, with each cell's own layout from the given GDS files."""

import argparse
import re
import sys

import klayout.db as db


def copy_cell(source, cell_index, target, done):
    """Copy a cell and its children into target by name, each cell once."""
    cell = source.cell(cell_index)
    name = cell.name
    if name in done:
        return done[name]
    if target.has_cell(name):
        copy = target.cell(name)
        copy.clear()
    else:
        copy = target.create_cell(name)
    done[name] = copy.cell_index()
    for layer in source.layer_indexes():
        info = source.get_info(layer)
        copy.shapes(target.layer(info.layer, info.datatype)).insert(cell.shapes(layer))
    for instance in cell.each_inst():
        child = copy_cell(source, instance.cell_index, target, done)
        array = instance.cell_inst.dup()
        array.cell_index = child
        copy.insert(array)
    return done[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="^$")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    library = db.Layout()
    library.dbu = layout.dbu
    done = {}
    for path in args.gds:
        part = db.Layout()
        part.read(path)
        if abs(part.dbu - layout.dbu) > 1e-9:
            part.dbu = layout.dbu
        for cell in part.each_cell():
            if not library.has_cell(cell.name):
                copy_cell(part, cell.cell_index(), library, done)

    # MERGE
    # The DEF reader draws each cell from its LEF; that view is replaced by the cell's GDS.
    empty = re.compile(args.allow_empty)
    missing = []
    merged = {}
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    # MIRRORED BLOCKS
    # Depending on what it has read of a hard block's LEF, the DEF reader may place a mirrored block
    # (the east banks, FN) about its location without the block's width, one width west of its place.
    # Every block instance whose LEF outline does not start at a DEF location of that block is moved
    # so that it does, and one that can't be matched stops the stream.
    blocks = {}
    for path in args.lef:
        with open(path) as lef:
            for name, body in re.findall(r"^MACRO\s+(\S+)\n(.*?)^END \1", lef.read(), re.MULTILINE | re.DOTALL):
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.MULTILINE)
                if re.search(r"^\s*CLASS\s+BLOCK", body, re.MULTILINE) and size:
                    blocks[name] = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
    with open(args.def_file) as def_file:
        text = def_file.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    places = [(master, int(x) / units, int(y) / units) for master, x, y in
              re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
              if master in blocks]
    moved = 0
    for instance in list(top.each_inst()):
        name = layout.cell(instance.cell_index).name
        if name not in blocks:
            continue
        trans = instance.dcplx_trans
        placed = trans * blocks[name]
        candidates = [(x, y) for master, x, y in places if master == name]
        if any(abs(placed.left - x) < 1e-3 and abs(placed.bottom - y) < 1e-3 for x, y in candidates):
            continue
        if not any(abs(trans.disp.x - x) < 1e-3 and abs(trans.disp.y - y) < 1e-3 for x, y in candidates):
            print(f"gds: a {name} at {placed} matches no DEF location", file=sys.stderr)
            return 1
        shift = db.DVector(trans.disp.x - placed.left, trans.disp.y - placed.bottom)
        instance.dcplx_trans = db.DCplxTrans(shift) * trans
        moved += 1
    print(f"gds: {moved} blocks moved onto their DEF locations")

    used = set()
    for cell_index in top.each_child_cell():
        name = layout.cell(cell_index).name
        if name in macros:
            used.add(name)
    for name in sorted(used):
        if not library.has_cell(name):
            if empty.match(name):
                layout.cell(name).clear()
                print(f"gds: {name} has no layout and stays empty")
            else:
                missing.append(name)
            continue
        copy_cell(library, library.cell(name).cell_index(), layout, merged)
    if missing:
        print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}", file=sys.stderr)
        return 1

    layout.cleanup()
    layout.write(args.gds_file)
    print(f"gds: {top.name} with {len(used)} cells written to {args.gds_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
