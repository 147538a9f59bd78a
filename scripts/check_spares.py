#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

from check_floorplan import read_lef, read_settings

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
# Physical-only cells and ties, which no change rewires
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")


# READERS

def read_components(path):
    units = None
    die = None
    declared = None
    components = {}
    statement = []
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line.split()
            if not statement or statement[-1] != ";":
                continue
            words, statement = statement[:-1], []
            if words[0] != "-" or len(words) < 3:
                raise ValueError(f"unparsed component {' '.join(words[:4])}")
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            components[words[1]] = {"master": words[2], "place": place}
        else:
            raise ValueError(f"{path} ends before END COMPONENTS")
    if units is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA before COMPONENTS")
    if len(components) != declared:
        raise ValueError(f"COMPONENTS declares {declared} and holds {len(components)}")
    return units, die, components


def centre(component, macros, units):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x + width * units / 2, y + height * units / 2)


# CHECKS

class Report:
    def __init__(self, level):
        self.level = level
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {self.level} {name}: {detail}")
        if not passed:
            self.failed += 1


def check(report, settings, units, components, macros):
    planned = int(settings["SPARE_GROUPS"])
    reach = float(settings["SPARE_REACH"])

    groups = {}
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)
    unplaced = [name for members in groups.values() for name in members if components[name]["place"] is None]
    if unplaced:
        raise ValueError(f"{len(unplaced)} spare cells unplaced, such as {unplaced[0]}")

    spare_cells = sum(len(members) for members in groups.values())
    spare_area = sum(macros[components[name]["master"]]["size"][0] * macros[components[name]["master"]]["size"][1]
                     for members in groups.values() for name in members)
    sizes = sorted({len(members) for members in groups.values()})
    report.item("groups", len(groups) == planned,
                f"{len(groups)} groups, {planned} planned; {spare_cells} spare cells of "
                f"{'/'.join(str(size) for size in sizes) or 'no'} a group, {spare_area:.1f} um2")

    # A group's centre is the middle of the cells it holds.
    centres = []
    for members in groups.values():
        points = [centre(components[name], macros, units) for name in members]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))

    spares = {name for members in groups.values() for name in members}
    cells = []
    for name, component in components.items():
        master = macros[component["master"]]
        if name in spares or master["class"] == "BLOCK" or PHYSICAL.match(component["master"]):
            continue
        if component["place"] is None:
            raise ValueError(f"{name} is not placed")
        cells.append((name, centre(component, macros, units)))
    if not cells:
        raise ValueError("no standard cells")
    if not centres:
        report.item("reach", False, f"no spare group for {len(cells)} cells, reach {reach:.1f} um planned")
        return

    farthest = (-1.0, None)
    for name, (x, y) in cells:
        nearest = min(abs(x - gx) + abs(y - gy) for gx, gy in centres) / units
        if nearest > farthest[0]:
            farthest = (nearest, name)
    report.item("reach", farthest[0] <= reach,
                f"{farthest[0]:.1f} um (Manhattan) from {farthest[1]} to its nearest group, over {len(cells)} cells, "
                f"{reach:.1f} um planned")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Spare-cell groups of a routed level against the plan.")
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--settings")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    report = Report(args.level)
    try:
        settings = read_settings(args.settings or f"flow/settings/{args.level}.tcl")
        for name in ("SPARE_GROUPS", "SPARE_REACH"):
            if name not in settings:
                raise ValueError(f"the settings give no {name}")
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs.append(os.path.join(platform, "lef", "fakeregfile_128x64.lef"))
        macros = read_lef(lefs + args.lef)
        units, _, components = read_components(args.def_file)
        unknown = {component["master"] for component in components.values()} - set(macros)
        if unknown:
            raise ValueError(f"masters without LEF: {', '.join(sorted(unknown))}")
        check(report, settings, units, components, macros)
    except Exception as error:  # a check that can't run fails
        report.item("read", False, f"{type(error).__name__}: {error}")
    print(f"check-spares {args.level}: {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
