#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings of its level to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
import tomllib


# READERS

def tokens(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            yield from line.split()


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        words = list(tokens(path))
        for index, word in enumerate(words):
            if word == "MACRO":
                name = words[index + 1]
                macros[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif word == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[index + 1]), float(words[index + 3]))
            elif word == "CLASS" and pin is None and macros[name]["class"] is None:
                macros[name]["class"] = words[index + 1]
            elif word == "PIN":
                pin = words[index + 1]
                macros[name]["pins"][pin] = {"direction": None, "rects": []}
            elif word == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin]["direction"] = words[index + 1]
            elif word == "RECT" and pin is not None:
                macros[name]["pins"][pin]["rects"].append(tuple(float(v) for v in words[index + 1:index + 5]))
            elif word == "END" and pin is not None and index + 1 < len(words) and words[index + 1] == pin:
                pin = None
            elif word == "END" and index + 1 < len(words) and words[index + 1] == name:
                name = None
    return macros


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": set(), "wire_layers": set()}
    words = list(tokens(path))
    index = 0
    section = None
    while index < len(words):
        word = words[index]
        if section is None:
            if word == "UNITS":
                design["units"] = float(words[index + 3])
                index += 4
                continue
            if word == "DIEAREA":
                points = []
                cursor = index + 1
                while words[cursor] != ";":
                    if words[cursor] == "(":
                        points.append((int(words[cursor + 1]), int(words[cursor + 2])))
                        cursor += 4
                    else:
                        cursor += 1
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
                index = cursor + 1
                continue
            if word == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy ;
                x, y = int(words[index + 3]), int(words[index + 4])
                count_x, count_y = int(words[index + 7]), int(words[index + 9])
                step_x = int(words[index + 11]) if words[index + 10] == "STEP" else 0
                design["rows"].append((words[index + 1], x, y, count_x, count_y, step_x))
                index = words.index(";", index) + 1
                continue
            if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and words[index + 2] == ";":
                section = word
                index += 3
                continue
            index += 1
            continue
        if word == "END" and words[index + 1] == section:
            section = None
            index += 2
            continue
        if word != "-":
            raise ValueError(f"unparsed word {word!r} in {section}")
        end = words.index(";", index)
        statement = words[index + 1:end]
        index = end + 1
        if section == "COMPONENTS":
            name, master = statement[0], statement[1]
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if "+" in statement and status in statement:
                    at = statement.index(status)
                    place = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
            design["components"][name] = {"master": master, "place": place}
        elif section == "PINS":
            name = statement[0]
            pin = {"net": None, "layer": None, "rect": None, "place": None, "direction": None, "use": None}
            for at, item in enumerate(statement):
                if item == "NET":
                    pin["net"] = statement[at + 1]
                elif item == "DIRECTION":
                    pin["direction"] = statement[at + 1]
                elif item == "USE":
                    pin["use"] = statement[at + 1]
                elif item == "LAYER" and pin["layer"] is None:
                    pin["layer"] = statement[at + 1]
                    pin["rect"] = (int(statement[at + 3]), int(statement[at + 4]),
                                   int(statement[at + 7]), int(statement[at + 8]))
                elif item in ("PLACED", "FIXED"):
                    pin["place"] = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
            design["pins"][name] = pin
        elif section == "NETS":
            name = statement[0]
            connections = []
            at = 1
            while at < len(statement) and statement[at] == "(":
                connections.append((statement[at + 1], statement[at + 2]))
                at += 4
            design["nets"][name] = connections
            for at, item in enumerate(statement):
                if item in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(statement):
                    design["wire_layers"].add(statement[at + 1])
        elif section == "SPECIALNETS":
            for at, item in enumerate(statement):
                if item in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 1 < len(statement):
                    layer = statement[at + 1]
                    if re.fullmatch(r"M\d+|Pad", layer):
                        design["special_layers"].add(layer)
    if design["units"] is None or design["die"] is None:
        raise ValueError("no UNITS or DIEAREA")
    return design


def read_settings(path):
    # The settings are Tcl: tclsh sources them and prints what they set.
    script = ("array set before [array get env]\n"
              f"source {{{path}}}\n"
              "foreach name [lsort [array names env]] {\n"
              "  if {![info exists before($name)] || $before($name) ne $env($name)} {\n"
              "    puts -nonewline \"$name\\x1f$env($name)\\x1e\"\n"
              "  }\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for record in result.stdout.split("\x1e"):
        if record:
            name, value = record.split("\x1f", 1)
            settings[name] = value
    if not settings:
        raise ValueError(f"{path} sets nothing")
    return settings


def tcl_list(value):
    result = subprocess.run(["tclsh"], input=f"foreach item {{{value}}} {{puts $item}}\n",
                            capture_output=True, text=True, check=True)
    return result.stdout.splitlines()


# GEOMETRY

def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def box(component, macros, units):
    x, y, orient = component["place"]
    width, height = oriented_size(macros[component["master"]]["size"], orient)
    return (x, y, x + round(width * units), y + round(height * units))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if match is None:
        raise ValueError(f"unknown layer {layer}")
    return int(match.group(1))


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def check_utilization(report, design, macros, settings, routed=False):
    # The outline is sized for the cells at routing, so the growth allowance still to come is added
    # to the placed cells. A routed layout is taken as it stands, without its fill.
    units = design["units"]
    die = design["die"]
    core = (die[2] - die[0]) * (die[3] - die[1]) / units / units
    fixed = 0.0
    cells = 0.0
    fill_cells = settings.get("FILL_CELLS", "").split()
    if routed and not fill_cells:
        raise ValueError("the settings name no FILL_CELLS, so fill can't be told from cells")
    for component in design["components"].values():
        master = macros[component["master"]]
        area = master["size"][0] * master["size"][1]
        if component["master"] in fill_cells:
            continue
        if master["class"] == "BLOCK" or component["master"].startswith("TAPCELL"):
            fixed += area
        else:
            cells += area
    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    if routed:
        measured = 100.0 * (fixed + cells) / core
        report.item("utilization", abs(measured - target) <= tolerance,
                    f"{measured:.1f}% of {core:.0f} um2 routed (cells {cells:.0f}, taps and macros {fixed:.0f} um2, "
                    f"no fill), target {target:.0f}% within {tolerance:.0f} points")
        return
    growth = float(settings["PLACE_GROWTH"])
    placed = 100.0 * (fixed + cells) / core
    projected = 100.0 * (fixed + cells * growth) / core
    report.item("utilization", abs(projected - target) <= tolerance,
                f"{placed:.1f}% of {core:.0f} um2 placed, {projected:.1f}% with the {growth:.2f} growth allowance, "
                f"target {target:.0f}% within {tolerance:.0f} points")


def check_channels(report, design, macros, settings, partitions):
    units = design["units"]
    limit = float(settings["CHANNEL_MAX"])
    boxes = {name: box(design["components"][name], macros, units) for name in partitions}
    widest = 0.0
    pairs = 0
    for first in boxes:
        for second in boxes:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            # Two partitions face each other across a channel when one gap is open and the other closed.
            if gap_x >= 0 and gap_y < 0:
                gap = gap_x
            elif gap_y >= 0 and gap_x < 0:
                gap = gap_y
            else:
                continue
            # A third partition between the two makes it no channel of theirs.
            between = False
            for third, c in boxes.items():
                if third in (first, second):
                    continue
                span = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                inner = ((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])) if gap == gap_x and b[0] >= a[2] else
                         (b[2], max(a[1], b[1]), a[0], min(a[3], b[3])) if gap == gap_x else
                         (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]) if b[1] >= a[3] else
                         (max(a[0], b[0]), b[3], min(a[2], b[2]), a[1]))
                if overlap(c, inner) and overlap(c, span):
                    between = True
            if between:
                continue
            pairs += 1
            widest = max(widest, gap / units)
            report.item(f"channel {first} {second}", gap / units <= limit, f"{gap / units:.2f} um, limit {limit:.0f} um")
    report.item("channels", pairs > 0, f"{pairs} channels, widest {widest:.2f} um")


def check_aspect(report, design, settings):
    die = design["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    target = float(settings["TILE_ASPECT"])
    report.item("aspect ratio", abs(ratio - target) <= 0.01 * target,
                f"{(die[2] - die[0]) / design['units']:.2f} x {(die[3] - die[1]) / design['units']:.2f} um, "
                f"{ratio:.3f} : 1, target {target} within 1%")


def check_keepouts(report, design, macros, settings):
    units = design["units"]
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * units)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * units)
    blocks = {}
    cells = {}
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if component["place"] is None:
            report.item("placed", False, f"{name} is not placed")
            continue
        if master["class"] == "BLOCK":
            blocks[name] = box(component, macros, units)
        else:
            cells[name] = box(component, macros, units)
    if not blocks:
        report.item("keep-outs", False, "no macro in the DEF")
        return
    names = sorted(blocks)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(blocks[a], blocks[b])]
    report.item("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs of {len(blocks)} macros")
    zones = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in blocks.values()]
    # A coarse grid keeps the search short.
    grid = 20 * units
    buckets = {}
    for zone in zones:
        for gx in range(int(zone[0] // grid), int(zone[2] // grid) + 1):
            for gy in range(int(zone[1] // grid), int(zone[3] // grid) + 1):
                buckets.setdefault((gx, gy), []).append(zone)
    intruders = []
    for name, cell in cells.items():
        for zone in buckets.get((int(cell[0] // grid), int(cell[1] // grid)), []):
            if overlap(cell, zone):
                intruders.append(name)
                break
    row_intruders = 0
    for row in design["rows"]:
        _, x, y, count_x, count_y, step_x = row
        site_width = step_x
        row_box = (x, y, x + count_x * site_width, y + 1)
        if any(overlap(row_box, zone) for zone in zones):
            row_intruders += 1
    report.item("macro keep-outs", not intruders and row_intruders == 0,
                f"{len(intruders)} cells and {row_intruders} rows inside the {halo_x / units:.2f} x "
                f"{halo_y / units:.2f} um halos of {len(blocks)} macros"
                + (f", such as {intruders[0]}" if intruders else ""))


def check_rows(report, design, macros, settings):
    units = design["units"]
    die = design["die"]
    core = (die[2] - die[0]) * (die[3] - die[1])
    halo_x = float(settings["MACRO_ROWS_HALO_X"]) * units
    halo_y = float(settings["MACRO_ROWS_HALO_Y"]) * units
    zones = []
    for component in design["components"].values():
        if macros[component["master"]]["class"] == "BLOCK":
            extent = box(component, macros, units)
            zones.append((max(die[0], extent[0] - halo_x), max(die[1], extent[1] - halo_y),
                          min(die[2], extent[2] + halo_x), min(die[3], extent[3] + halo_y)))
    xs = sorted({z[0] for z in zones} | {z[2] for z in zones})
    ys = sorted({z[1] for z in zones} | {z[3] for z in zones})
    blocked = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(z[0] <= x0 and x1 <= z[2] and z[1] <= y0 and y1 <= z[3] for z in zones):
                blocked += (x1 - x0) * (y1 - y0)
    row_height = 270
    covered = sum(row[3] * row[5] * row_height for row in design["rows"])
    coverage = covered / (core - blocked)
    minimum_coverage = float(settings["ROW_COVERAGE_MIN"])
    report.item("row coverage", coverage >= minimum_coverage,
                f"rows cover {100 * coverage:.1f}% of the core outside the macro halos, "
                f"at least {100 * minimum_coverage:.0f}% wanted")
    minimum = float(settings["ROW_MIN_SEGMENT"])
    short = [row for row in design["rows"] if row[3] * row[5] / units < minimum - 1e-6]
    report.item("row segments", design["rows"] and not short,
                f"{len(design['rows'])} rows, {len(short)} under {minimum:.0f} um"
                + (f", such as {short[0][0]} ({short[0][3] * short[0][5] / units:.2f} um)" if short else ""))


def pin_edge(pin, die):
    x, y, _ = pin["place"]
    sides = {"left": abs(x - die[0]), "right": abs(x - die[2]), "bottom": abs(y - die[1]), "top": abs(y - die[3])}
    side = min(sides, key=sides.get)
    return side if sides[side] <= 1000 else "inside"


def check_pins(report, design, settings):
    rules = tcl_list(settings["PIN_SIDES"])
    if len(rules) % 2:
        raise ValueError("PIN_SIDES holds pattern and edge pairs")
    # An edge may name the end of it that holds the stretch (left:high); the check judges the edge.
    rules = [(pattern, side.split(":")[0]) for pattern, side in zip(rules[0::2], rules[1::2])]
    misplaced = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        if pin["place"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        edge = pin_edge(pin, design["die"])
        wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            misplaced.append(f"{name} has no rule")
        elif edge != wanted:
            misplaced.append(f"{name} on {edge}, wanted {wanted}")
    report.item("pin sides", signal_pins and not misplaced,
                f"{len(signal_pins)} signal pins, {len(misplaced)} off their edge"
                + (f", such as {misplaced[0]}" if misplaced else ""))


def check_orientations(report, design, macros, settings, partitions):
    units = design["units"]
    die = design["die"]
    minimum = float(settings["ROW_MIN_SEGMENT"]) * units
    blocks = {name: box(component, macros, units) for name, component in design["components"].items()
              if macros[component["master"]]["class"] == "BLOCK" and name not in partitions}
    faults = []
    for name, extent in blocks.items():
        component = design["components"][name]
        orient = component["place"][2]
        master = macros[component["master"]]
        if orient not in ("N", "FN"):
            faults.append(f"{name} turned {orient}")
            continue
        # Every signal pin of the register file is on its west edge in the LEF.
        west = all(rect[0] <= 0.05 for pin in master["pins"].values() if pin["direction"] for rect in pin["rects"])
        if not west:
            raise ValueError(f"{component['master']} has signal pins off its west edge")
        facing_west = orient == "N"
        edge = extent[0] if facing_west else extent[2]
        if facing_west:
            space = edge - max([die[0]] + [b[2] for other, b in blocks.items()
                                         if other != name and b[2] <= edge and b[1] < extent[3] and extent[1] < b[3]])
        else:
            space = min([die[2]] + [b[0] for other, b in blocks.items()
                                    if other != name and b[0] >= edge and b[1] < extent[3] and extent[1] < b[3]]) - edge
        if space < minimum:
            faults.append(f"{name} pins face {space / units:.2f} um")
    if not blocks and partitions:
        report.item("macro orientation", True, "no register file at this level")
    else:
        report.item("macro orientation", blocks and not faults,
                    f"{len(blocks)} register files in R0 or MY, pins facing at least {minimum / units:.0f} um, "
                    f"{len(faults)} faults" + (f", such as {faults[0]}" if faults else ""))
    if partitions:
        centre = (die[0] + die[2]) / 2
        wrong = []
        for name in partitions:
            component = design["components"][name]
            extent = box(component, macros, units)
            wanted = "N" if extent[2] <= centre + units or extent[0] < centre < extent[2] else "FN"
            if component["place"][2] != wanted:
                wrong.append(f"{name} {component['place'][2]}")
        report.item("partition orientation", not wrong,
                    f"{len(partitions)} partitions, west and centre R0, east MY, {len(wrong)} wrong"
                    + (f": {', '.join(wrong)}" if wrong else ""))


def check_layers(report, design, settings, limits):
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"].get("top_supply_layer", settings.get("PDN_TOP_LAYER", top))
    setting = settings["MAX_ROUTING_LAYER"]
    report.item("routing layer setting", layer_number(setting) <= layer_number(top),
                f"signals {settings['MIN_ROUTING_LAYER']} to {setting}, limit {top}")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"] and pin["use"] not in ("POWER", "GROUND")}
    high = sorted(layer for layer in pin_layers | design["wire_layers"] if layer_number(layer) > layer_number(top))
    report.item("signal layers", not high,
                f"pins on {', '.join(sorted(pin_layers))}, wires on {', '.join(sorted(design['wire_layers'])) or 'none yet'}")
    supply_high = sorted(layer for layer in design["special_layers"] if layer_number(layer) > layer_number(top_supply))
    report.item("supply layers", design["special_layers"] and not supply_high,
                f"{', '.join(sorted(design['special_layers'], key=layer_number))}, limit {top_supply}")


def check_scan(report, design, macros, settings, partitions):
    components = design["components"]
    pin_nets = {}
    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))

    def direction(inst, pin):
        if inst == "PIN":
            return design["pins"][pin]["direction"]
        return macros[components[inst]["master"]]["pins"][pin]["direction"]

    def next_stops(net):
        stops = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_") and direction(inst, pin) == "OUTPUT":
                        stops.append((inst, pin))
                    continue
                master = components[inst]["master"]
                if direction(inst, pin) != "INPUT":
                    continue
                if re.match(r"(BUF|HB|INV|CKINV)\w*_ASAP7", master) and pin == "A":
                    pending.append(pin_nets.get((inst, "Y")))
                elif (master.startswith("SDFH") and pin == "SI") or (inst in partitions and pin.startswith("scan_in")):
                    stops.append((inst, pin))
        return [stop for stop in stops if stop[0] is not None]

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in components.items() if re.match(r"DFF", component["master"])]
    report.item("scan flops", flops and not plain, f"{len(flops)} scan flops, {len(plain)} plain flops left")

    expected = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(int(settings["SCAN_CHAINS"]))]
    if int(settings["SCAN_RING_CHAIN"]):
        expected.append(("scan_ring_in", "scan_ring_out"))
    first_stage = settings["SCAN_SYNC_FIRST_STAGE"]
    reached = set()
    good = 0
    for scan_in, scan_out in expected:
        if scan_in not in design["pins"] or scan_out not in design["pins"]:
            report.item(f"chain {scan_in}", False, f"no port {scan_in} or {scan_out}")
            continue
        net = design["pins"][scan_in]["net"]
        length = 0
        passed = []
        last = None
        fault = None
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                fault = f"{len(stops)} scan loads after {last or scan_in}"
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin != scan_out:
                    fault = f"reaches {pin}"
                break
            if inst in partitions:
                index = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if index is None:
                    fault = f"enters {inst} at {pin}"
                    break
                passed.append(inst)
                net = pin_nets.get((inst, f"scan_out[{index.group(1)}]"))
            else:
                if inst in reached:
                    fault = f"loops at {inst}"
                    break
                reached.add(inst)
                length += 1
                last = inst
                net = pin_nets.get((inst, "QN"))
            if net is None:
                fault = f"stops at {inst}"
                break
        if fault is None and last is not None and fnmatch.fnmatchcase(last.replace("\\", ""), first_stage):
            fault = f"ends on the synchronizer stage {last}"
        detail = f"{length} registers" + (f" through {', '.join(passed)}" if passed else "")
        report.item(f"chain {scan_in}", fault is None, detail + (f", {fault}" if fault else ""))
        good += fault is None
    # A spare flop stays off the chains with its scan pins on a tie cell.
    tie_nets = {net for net, connections in design["nets"].items()
                if any(inst != "PIN" and re.match(r"TIE(LO|HI)", components[inst]["master"]) for inst, _ in connections)}
    spares = {name for name in flops - reached if re.fullmatch(r"spare_\d+_\d+_\w+", name)
              and pin_nets.get((name, "SI")) in tie_nets and pin_nets.get((name, "SE")) in tie_nets}
    missing = len(flops - reached - spares)
    report.item("scan chains", good == len(expected) and missing == 0,
                f"{good} of {len(expected)} chains complete, {missing} scan flops on no chain, "
                f"{len(spares)} spare flops tied off")


# MAIN

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--settings")
    parser.add_argument("--limits")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--routed", action="store_true",
                        help="judge the utilization of a routed layout as it stands, without fill")
    args = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(args.settings or f"flow/settings/{args.level}.tcl")
        with open(args.limits or f"signoff/{args.level}.limits.toml", "rb") as handle:
            limits = tomllib.load(handle)
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs.append(os.path.join(platform, "lef", "fakeregfile_128x64.lef"))
        macros = read_lef(lefs + args.lef)
        design = read_def(args.def_file)
        unknown = {c["master"] for c in design["components"].values()} - set(macros)
        if unknown:
            raise ValueError(f"masters without LEF: {', '.join(sorted(unknown))}")
        partitions = sorted(name for name, c in design["components"].items()
                            if macros[c["master"]]["class"] == "BLOCK" and c["master"] != "fakeregfile_128x64")
        print(f"{args.level}: {len(design['components'])} components, {len(design['pins'])} pins, "
              f"{len(design['nets'])} nets")

        if "CORE_UTILIZATION" in settings:
            check_utilization(report, design, macros, settings, args.routed)
        if "CHANNEL_MAX" in settings:
            check_channels(report, design, macros, settings, partitions)
            check_aspect(report, design, settings)
        check_keepouts(report, design, macros, settings)
        check_rows(report, design, macros, settings)
        check_pins(report, design, settings)
        check_orientations(report, design, macros, settings, partitions)
        check_layers(report, design, settings, limits)
        check_scan(report, design, macros, settings, partitions)
    except Exception as error:  # a check that can't run fails
        report.item("read", False, f"{type(error).__name__}: {error}")
    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
