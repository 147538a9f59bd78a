"""Traces the scan chains of the flow's netlists from each scan input port to its scan output port."""
import re
from collections import deque
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) +(\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\w+)", re.M)
TOKEN = re.compile(r"\\\S+|[^\s,]+")
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
LOOKAHEAD = 32


def name(text):
    return text.strip().lstrip("\\")


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.module = MODULE.search(text).group(1)
        self.cells = []
        self.loads = {}
        for match in INSTANCE.finditer(text):
            pins = {}
            for pin, value in PIN.findall(match.group(3)):
                if value.startswith("{"):
                    bits = [name(token) for token in TOKEN.findall(value[1:-1])]
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                elif value:
                    pins[pin] = name(value)
            index = len(self.cells)
            self.cells.append((match.group(1), name(match.group(2)), pins))
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((index, pin))
        self.aliases = {name(port): name(net) for port, net in ASSIGN.findall(text)}

    def steps(self, net, ends, partitions):
        """The next elements of a chain behind net, through buffers and inverters: (kind, item, inversions, net after)."""
        found = []
        queue = deque([(net, 0, 0)])
        seen = {net}
        while queue:
            current, inversions, depth = queue.popleft()
            if current in ends:
                found.append(("end", ends[current], inversions, None))
            for index, pin in self.loads.get(current, []):
                cell, instance, pins = self.cells[index]
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", instance, inversions, pins.get("QN")))
                elif cell in partitions and pin.startswith("scan_in["):
                    bit = pin[len("scan_in["):-1]
                    found.append(("partition", (instance, cell, int(bit)), inversions, pins.get(f"scan_out[{bit}]")))
                elif depth < LOOKAHEAD and pin == "A" and (BUFFERS.match(cell) or INVERTERS.match(cell)):
                    after = pins.get("Y")
                    if after and after not in seen:
                        seen.add(after)
                        queue.append((after, inversions + bool(INVERTERS.match(cell)), depth + 1))
        return found

    def trace(self, starts, outputs, partitions=None):
        """Follows each chain: {start port: (registers, inversions, end port)}, or a string saying where it stops."""
        partitions = partitions or {}
        ends = {self.aliases.get(port, port): port for port in outputs}
        return {start: self.follow(start, ends, partitions) for start in starts}

    def follow(self, start, ends, partitions):
        net, registers, inversions = start, 0, 0
        while registers <= 100000:
            found = self.steps(net, ends, partitions)
            if len(found) != 1:
                return f"{start} stops after {registers} registers at net {net}, {len(found)} continuations"
            kind, item, extra, after = found[0]
            inversions += extra
            if kind == "end":
                return (registers, inversions, item)
            if kind == "flop":
                registers += 1
                inversions += 1
            else:
                instance, module, bit = item
                inner = partitions[module].get(f"scan_in[{bit}]")
                if not isinstance(inner, tuple):
                    return f"{start} passes {instance}, whose chain {bit} is broken"
                registers += inner[0]
                inversions += inner[1]
            if after is None:
                return f"{start}: {item} has no output net"
            net = after
        return f"{start} does not end"
