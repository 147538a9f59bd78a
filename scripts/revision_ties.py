#!/usr/bin/env python3
"""Revision tie pairs of a layout against the revision that the RTL package names."""
import argparse
import re
import sys
from pathlib import Path

REVISION = re.compile(r"\bID_REVISION\s*=\s*8'h([0-9A-Fa-f]{2})\s*;")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
MASTERS = {"high": ("TIEHIx1_ASAP7_75t_R", "H"), "low": ("TIELOx1_ASAP7_75t_R", "L")}


def package_revision(path):
    found = REVISION.findall(Path(path).read_text())
    if len(found) != 1:
        raise SystemExit(f"revision ties: FAIL, {len(found)} ID_REVISION values in {path}")
    return int(found[0], 16)


def cell_widths(lef, names):
    widths = {}
    current = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            current = words[1]
        elif words[:1] == ["SIZE"] and current in names:
            widths[current] = float(words[1])
    missing = sorted(set(names) - set(widths))
    if missing:
        raise SystemExit(f"revision ties: FAIL, no size for {' '.join(missing)} in {lef}")
    return widths


def read_def(path, prefix):
    units = None
    components = {}
    pins = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "END" and len(words) > 1:
                section = None
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] in ("SPECIALNETS", "PINS", "BLOCKAGES", "VIAS"):
                section = None
            elif section == "COMPONENTS" and prefix in line:
                match = COMPONENT.match(line)
                if match is None:
                    raise SystemExit(f"revision ties: FAIL, unparsed component line: {line.strip()}")
                name, master, status, x, y, orient = match.groups()
                components[name] = (master, status, int(x), int(y), orient)
            elif section == "NETS":
                if words[0] == "-":
                    net = {"name": words[1], "connections": [], "open": True}
                if net is not None and net["open"]:
                    text = line.split("+", 1)[0] if "+" in line else line
                    if words[0] == "-":
                        text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
                    net["connections"] += CONNECTION.findall(text)
                    if "+" in line or ";" in line:
                        net["open"] = False
                        if any(inst.startswith(prefix) for inst, _ in net["connections"]):
                            for inst, pin in net["connections"]:
                                pins[(inst, pin)] = (net["name"], len(net["connections"]) - 1)
    if units is None:
        raise SystemExit(f"revision ties: FAIL, no UNITS line in {path}")
    return units, components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--package", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--instance", default="u_revision")
    args = parser.parse_args()
    if not Path(args.def_file).is_file():
        raise SystemExit(f"revision ties: FAIL, no layout {args.def_file}")

    revision = package_revision(args.package)
    widths = cell_widths(args.lef, [master for master, _ in MASTERS.values()])
    units, components, pins = read_def(args.def_file, args.instance + ".")
    faults = []

    # PAIRS
    for bit in range(8):
        ties = {}
        for kind, (master, pin) in MASTERS.items():
            name = f"{args.instance}.u_tie_{kind}_{bit}"
            if name not in components:
                faults.append(f"bit {bit}: no {name}")
                continue
            if components[name][0] != master:
                faults.append(f"bit {bit}: {name} is a {components[name][0]}, not a {master}")
                continue
            ties[kind] = components[name]
        if len(ties) != 2:
            continue
        _, _, high_x, high_y, high_orient = ties["high"]
        _, _, low_x, low_y, low_orient = ties["low"]
        high_width = round(widths[MASTERS["high"][0]] * units)
        low_width = round(widths[MASTERS["low"][0]] * units)
        abutting = low_x == high_x + high_width or high_x == low_x + low_width
        if high_y != low_y or high_orient != low_orient or not abutting:
            faults.append(f"bit {bit}: the pair does not abut in one row "
                          f"(high at {high_x} {high_y} {high_orient}, low at {low_x} {low_y} {low_orient})")

        # CONNECTIONS
        expected = "high" if revision >> bit & 1 else "low"
        loads = {}
        for kind, (master, pin) in MASTERS.items():
            net = pins.get((f"{args.instance}.u_tie_{kind}_{bit}", pin))
            loads[kind] = net[1] if net else 0
        other = "low" if expected == "high" else "high"
        if loads[expected] == 0 or loads[other] != 0:
            faults.append(f"bit {bit}: the tie-{expected} should drive it, but the tie-high has "
                          f"{loads['high']} loads and the tie-low {loads['low']}")
            continue
        net_name = pins[(f"{args.instance}.u_tie_{expected}_{bit}", MASTERS[expected][1])][0]
        print(f"bit {bit}: tie-{expected} drives {net_name} ({loads[expected]} loads), tie-{other} open, "
              f"pair at {high_x / units:.3f} {high_y / units:.3f} um")

    if faults:
        for fault in faults:
            print(fault)
        print(f"revision ties: FAIL, {len(faults)} faults against revision 0x{revision:02X}")
        sys.exit(1)
    print(f"revision ties: PASS, 16 ties in 8 abutting pairs, revision 0x{revision:02X} as connected")


if __name__ == "__main__":
    main()
