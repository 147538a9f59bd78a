#!/usr/bin/env python3
"""Lists, for each port bit of a partition's netlist, the pins just inside its boundary, as a Tcl dict."""
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^ (\w+) +(\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def tcl_word(text):
    return "{" + text + "}"


def main():
    netlist, out = sys.argv[1], sys.argv[2]
    text = Path(netlist).read_text()
    ports = {}
    for direction, high, low, name in HEADER.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    aliases = {port: net for port, net in ASSIGN.findall(text)}
    loads, drivers = {}, {}
    for match in INSTANCE.finditer(text):
        instance = match.group(2).strip().lstrip("\\")
        for pin, net in PIN.findall(match.group(3)):
            net = net.strip()
            if pin in OUTPUTS or pin == "rdata_out":
                drivers[net] = f"{instance}/{pin}"
            else:
                loads.setdefault(net, []).append(f"{instance}/{pin}")
    lines = []
    missing = []
    for port, direction in ports.items():
        if direction == "input":
            pins = loads.get(port, [])
        else:
            driver = drivers.get(aliases.get(port, port))
            pins = [driver] if driver else []
        if not pins:
            missing.append(port)
            continue
        lines.append(f"{tcl_word(port)} {{{direction} {{{' '.join(tcl_word(pin) for pin in pins)}}}}}")
    Path(out).write_text("\n".join(lines) + "\n")
    if missing:
        print(f"boundary_pins: no pins for {len(missing)} ports: {' '.join(missing[:8])}", file=sys.stderr)
    print(f"boundary_pins: {len(lines)} port bits of {netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
