#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

HEADER = re.compile(r"module\s+\w+\s*\((.*?)\);", re.S)
INSTANCE = r"^[ \t]*({cells})[ \t]+(\\\S+[ \t]|\S+)\s*\((.*?)\);[ \t]*\n?"


def fail(message):
    sys.exit(f"eq_netlist: {message}")


def remove_outputs(text, ports, path):
    header = HEADER.search(text)
    if not header:
        fail(f"no module header in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"no port {port} in the header of {path}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s[^;]*?\b" + re.escape(port) + r"\s*;)", r"\1wire\2", text,
                              count=1, flags=re.M)
        if count != 1:
            fail(f"no output {port} in {path}")
    return text


def pin_widths(boxes_path, modules, pin):
    text = Path(boxes_path).read_text()
    widths = {}
    for module in modules:
        body = re.search(r"module\s+" + re.escape(module) + r"\s*\(.*?\);(.*?)endmodule", text, re.S)
        if not body:
            fail(f"no box {module} in {boxes_path}")
        declaration = re.search(r"^\s*input\s*(?:\[(\d+):(\d+)\])?\s*" + re.escape(pin) + r"\s*;", body.group(1), re.M)
        if not declaration:
            fail(f"box {module} has no input {pin}")
        high, low = declaration.group(1), declaration.group(2)
        widths[module] = abs(int(high) - int(low)) + 1 if high is not None else 1
    return widths


# Every instance of a box must have the pin connected once; it is then tied low.
def tie_box_pin(text, modules, pin, widths, path):
    instances = Counter()
    tied = Counter()

    def tie(match):
        module = match.group(1)
        instances[module] += 1
        body, count = re.subn(r"\.\s*" + re.escape(pin) + r"\s*\((\{[^}]*\}|[^()]*)\)",
                              f".{pin}({widths[module]}'b0)", match.group(0))
        if count != 1:
            fail(f"instance {match.group(2).strip()} of {module} in {path} has {count} connections of {pin}")
        tied[module] += 1
        return body

    pattern = INSTANCE.format(cells="|".join(re.escape(module) for module in modules))
    text = re.sub(pattern, tie, text, flags=re.M | re.S)
    if not instances:
        fail(f"no instance of {' '.join(modules)} in {path}")
    for module, count in sorted(instances.items()):
        print(f"eq_netlist: {path}: {pin} of {count} {module} tied low")
    return text


# A physical-only cell has power pins alone, which the netlist does not write; any signal connection
# means the cell list is wrong, so the run stops rather than drop it.
def remove_physical(text, cells, path):
    removed = Counter()

    def remove(match):
        if match.group(3).strip():
            fail(f"{match.group(1)} {match.group(2).strip()} in {path} has signal connections")
        removed[match.group(1)] += 1
        return ""

    pattern = INSTANCE.format(cells="|".join(re.escape(cell) for cell in sorted(cells, key=len, reverse=True)))
    text = re.sub(pattern, remove, text, flags=re.M | re.S)
    for cell, count in sorted(removed.items()):
        print(f"eq_netlist: {path}: {count} {cell} removed")
    print(f"eq_netlist: {path}: {sum(removed.values())} physical-only instances removed")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--remove-output", nargs="*", default=[], metavar="PORT")
    parser.add_argument("--boxes", metavar="FILE")
    parser.add_argument("--box-modules", nargs="*", default=[], metavar="MODULE")
    parser.add_argument("--tie-low", metavar="PIN")
    parser.add_argument("--physical", nargs="*", default=[], metavar="CELL")
    args = parser.parse_args()
    if args.tie_low and not (args.boxes and args.box_modules):
        fail("--tie-low needs --boxes and --box-modules")

    widths = pin_widths(args.boxes, args.box_modules, args.tie_low) if args.tie_low else {}
    for path in args.netlist:
        text = Path(path).read_text()
        if args.remove_output:
            text = remove_outputs(text, args.remove_output, path)
        if args.tie_low:
            text = tie_box_pin(text, args.box_modules, args.tie_low, widths, path)
        if args.physical:
            text = remove_physical(text, args.physical, path)
        Path(path).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
