#!/usr/bin/env python3
"""Plants one fault in a netlist for the self-tests of the scan and reset checks."""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) +(\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match, match.group(1), dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)))


def replace_pin(text, match, pin, net):
    body = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", match.group(0), count=1)
    return text[:match.start()] + body + text[match.end():]


def break_chain(text, index):
    """Ties the scan input of the index-th scan flop low, which cuts its chain."""
    flops = [(match, pins) for match, cell, pins in instances(text) if cell.startswith("SDFH")]
    if len(flops) <= index:
        raise SystemExit(f"netlist_faults: only {len(flops)} scan flops")
    match, pins = flops[index]
    print(f"netlist_faults: SI of {match.group(2).strip()} ({pins['SI']}) tied low")
    return replace_pin(text, match, "SI", "1'b0")


def unreset(text, port):
    """Feeds the register behind an output back onto itself, so that it keeps its unknown start value."""
    drivers = {}
    for match, cell, pins in instances(text):
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (match, cell, pins)
    net = port
    for _ in range(16):
        if net not in drivers:
            raise SystemExit(f"netlist_faults: no driver of {net}")
        match, cell, pins = drivers[net]
        if cell.startswith("SDFH"):
            print(f"netlist_faults: {match.group(2).strip()} behind {port} holds its own output")
            return replace_pin(text, match, "D", pins["QN"])
        if not re.match(r"(BUF|INV|HB)", cell):
            raise SystemExit(f"netlist_faults: {port} comes from {cell}, not from a register")
        net = pins["A"]
    raise SystemExit(f"netlist_faults: no register within 16 cells of {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--break-chain", type=int, metavar="INDEX")
    group.add_argument("--unreset", metavar="PORT")
    group.add_argument("--slvt", action="store_true", help="every cell becomes its SLVT twin")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    if args.break_chain is not None:
        text = break_chain(text, args.break_chain)
    elif args.unreset:
        text = unreset(text, args.unreset)
    else:
        text = re.sub(r"^( [A-Za-z0-9_]+_ASAP7_75t_)(R|L) ", r"\1SL ", text, flags=re.M)
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
