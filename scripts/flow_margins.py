#!/usr/bin/env python3
"""Writes the tile flow's margins beyond its signed-off constraints, from one layout's flat timing and the
tile's own timing of the same layout on its partitions' views (make flow-margins).

The network budgets count from the register nearest the mean clock arrival. The tile's flow sees only its
own registers, so that register is a tile register whose clock path the port registers largely share;
flat, it is a partition register that shares only the trunk, and the ports read worse flat than in the
flow. Three groups get margins:

  network ports, setup: each port gets further delays, one from each partition's clock pin, larger or
                        smaller by the flat clock arrival from that pin to the flat reference register
                        (early for outputs, late for inputs). The flow then reads each port as flat timing
                        does with the reference register in any partition, with the path's own common
                        clock path. The reference register differs from one layout to the next, on either
                        side; the partitions and their trees do not change.
  network inputs, hold: the minimum input delay of each port falls by the views' slack less the flat slack
                        at FF, where the flat check reads hold.
  bank outputs, hold:   the hold uncertainty at the relay register that takes a bank output grows by the
                        views' slack less the flat margin against the bank's own hold budget (the budget
                        table's figure), since the budget, not the bank's layout, binds the tile.

Hold differences are written where positive, rounded up to the next ps. Every added delay comes on top of
the signed-off one (-add_delay), so the flow's constraints are never looser. The signed-off and
handed-over constraints are not changed by this file.
"""
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_report import read_budget, read_session  # noqa: E402

GROUPS = {"network_outputs": "max", "network_inputs": "min", "bank_outputs": "min"}


def read_groups(path, check):
    """{group: {pin: (slack, endpoint)}} of one session's group file; every line is read or it fails."""
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path}: incomplete (no end line)")
    found = {group: {} for group in GROUPS}
    for line in lines[:-1]:
        words = line.split()
        if len(words) not in (5, 6) or words[0] != "group" or words[1] not in GROUPS or words[2] != check:
            raise ValueError(f"{path}: unread line: {line}")
        if words[4] == "none":
            continue
        if len(words) != 6:
            raise ValueError(f"{path}: no endpoint: {line}")
        found[words[1]][words[3]] = (float(words[4]), words[5])
    for group, check_of_group in GROUPS.items():
        if check_of_group == check and not found[group]:
            raise ValueError(f"{path}: no pin of {group} has a path")
    return found


def bank_margins(flat_folder, sdc):
    """{bank/port: margin} of each bank output against its hold budget, as the budget table counts it."""
    figures = read_budget(sdc)
    budget = figures["hold_uncertainty"] - figures["output_min"]
    session = read_session(Path(flat_folder) / "func_FF")
    margins = {}
    for (instance, port), (direction, _arrival, required) in session["port"].items():
        if direction != "output" or required is None:
            continue
        if (instance, "clk") not in session["latency"]:
            raise ValueError(f"no clock figures for {instance}")
        reference = session["latency"][(instance, "clk")][4]
        margins[f"{instance}/{port}"] = budget - (required - reference)
    if not margins:
        raise ValueError("no bank output times in the flat hold session")
    return margins


def tile_figures(sdc):
    """The signed-off output delay, minimum input delay and hold uncertainty that the margins add to."""
    text = Path(sdc).read_text()
    patterns = {
        "output_max": r"^set_output_delay \{\*\}\$core -max (\S+) \$network_outputs",
        "input_min": r"^set_input_delay \{\*\}\$core -min (\S+) \$network_inputs",
        "input_max": r"^set_input_delay \{\*\}\$core -max (\S+) \$network_inputs",
        "hold_uncertainty": r"^set_clock_uncertainty -hold (\S+) \[all_clocks\]",
    }
    figures = {}
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise ValueError(f"{sdc}: no {key.replace('_', ' ')} found")
        figures[key] = float(match.group(1))
    return figures


def read_reference(path):
    """The flat session's budget reference (region, register, early, late) and {partition: (early, late)} at
    each partition's clock pin."""
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"{path}: missing")
    reference, pins = None, {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 6 and words[0] == "reference":
            reference = (words[2], words[3], float(words[4]), float(words[5]))
        elif len(words) == 5 and words[0] == "partition":
            pins[words[2]] = (float(words[3]), float(words[4]))
        else:
            raise ValueError(f"{path}: unread line: {line}")
    if reference is None or not pins:
        raise ValueError(f"{path}: no reference register or no partition pin")
    return reference, pins


def clock_pin(endpoint):
    """The clock pin of the register whose data pin ends a path."""
    instance, _, pin = endpoint.rpartition("/")
    if not instance or pin not in ("D", "SI"):
        raise ValueError(f"endpoint {endpoint} is no register data pin")
    return f"{instance}/CLK"


def margins(args):
    flat_setup = read_groups(Path(args.flat) / "func_SS" / "groups.txt", "max")
    flat_hold = read_groups(Path(args.flat) / "func_FF" / "groups.txt", "min")
    views_setup = read_groups(Path(args.views) / "groups_setup.txt", "max")
    views_hold = read_groups(Path(args.views) / "groups_hold.txt", "min")
    budget = bank_margins(args.flat, args.sdc)
    (region, register, early, late), pins = read_reference(Path(args.flat) / "func_SS" / "reference.txt")
    tile = tile_figures(args.tile_sdc)

    outputs, inputs, registers = {}, {}, {}
    for port, (slack, _end) in views_setup["network_outputs"].items():
        if port in flat_setup["network_outputs"]:
            outputs[port] = (slack - flat_setup["network_outputs"][port][0], slack,
                             flat_setup["network_outputs"][port][0])
    for port, (slack, _end) in views_hold["network_inputs"].items():
        if port in flat_hold["network_inputs"]:
            inputs[port] = (slack - flat_hold["network_inputs"][port][0], slack, flat_hold["network_inputs"][port][0])
    for pin, (slack, end) in views_hold["bank_outputs"].items():
        if pin not in budget:
            raise ValueError(f"bank output {pin} has a path on the views but no flat time")
        difference = slack - budget[pin]
        clock = clock_pin(end)
        if clock not in registers or difference > registers[clock][0]:
            registers[clock] = (difference, slack, budget[pin], pin)
    for name, table in (("network outputs", outputs), ("network inputs", inputs), ("bank outputs", registers)):
        if not table:
            raise ValueError(f"no {name} in both the flat and the views' figures")

    ceil = lambda value: max(0, math.ceil(value - 1e-9))
    lines = [
        f"# Generated by scripts/flow_margins.py (make flow-margins) from {args.run}; do not edit.",
        "# The tile's flow sources it after its functional constraints (FLOW_MARGINS); sign-off and the hand-off",
        "# never read it. Its delays count as described in scripts/flow_margins.py; hold lines give the",
        "# measured figures in ps (views, flat).",
        f"# Output delay {tile['output_max']:g}, input delay {tile['input_max']:g}, minimum input delay"
        f" {tile['input_min']:g}, hold uncertainty {tile['hold_uncertainty']:g}, before these margins.",
        "set flow_margin_core [at_mean_arrival clk]",
        "",
        "# NETWORK OUTPUTS, SETUP",
    ]
    spread = [entry[0] for entry in outputs.values()]
    lines += [
        f"# Flat, the budgets count from {register} ({region}), early {early:.1f} ps and late {late:.1f} ps",
        "# at SS. Each partition's clock pin stands in for that register with the flat arrival between them, so",
        "# that the flow reads every network port as flat timing does with the reference in any partition, each",
        f"# path with its own common clock path. On this layout the views read the outputs {min(spread):.1f} to",
        f"# {max(spread):.1f} ps better than flat.",
    ]
    output_ports = " ".join(sorted(outputs))
    input_ports = " ".join(sorted(set(views_setup["network_inputs"]) & set(flat_setup["network_inputs"])))
    for partition, (pin_early, pin_late) in sorted(pins.items()):
        lines.append(f"set_output_delay -add_delay -clock clk -reference_pin [get_pins {{{partition}/clk}}] "
                     f"-max {tile['output_max'] - (early - pin_early):.1f} [get_ports {{{output_ports}}}]")
    lines += ["", "# NETWORK INPUTS, SETUP (from each partition's clock pin, as above)"]
    for partition, (pin_early, pin_late) in sorted(pins.items()):
        lines.append(f"set_input_delay -add_delay -clock clk -reference_pin [get_pins {{{partition}/clk}}] "
                     f"-max {tile['input_max'] + (late - pin_late):.1f} [get_ports {{{input_ports}}}]")
    lines += ["", "# NETWORK INPUTS, HOLD"]
    for port, (difference, view, flat) in sorted(inputs.items()):
        if ceil(difference) > 0:
            lines.append(f"set_input_delay {{*}}$flow_margin_core -min {tile['input_min'] - ceil(difference):g} "
                         f"[get_ports {{{port}}}] ;# {view:.1f}, {flat:.1f}")
    lines += ["", "# BANK OUTPUTS, HOLD AT THE RELAY REGISTERS (views' slack, flat margin against the budget)"]
    for clock, (difference, view, flat, pin) in sorted(registers.items()):
        if ceil(difference) > 0:
            lines.append(f"set_clock_uncertainty -hold {tile['hold_uncertainty'] + ceil(difference):g} "
                         f"[get_pins {{{clock}}}] ;# {pin}: {view:.1f}, {flat:.1f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = [sum(ceil(entry[0]) > 0 for entry in table.values()) for table in (inputs, registers)]
    worst = [max(entry[0] for entry in table.values()) for table in (inputs, registers)]
    print(f"flow-margins: wrote {args.out}: {len(outputs)} outputs and {len(inputs)} inputs from {len(pins)} partition pins, "
          f"{counts[0]} inputs (up to {worst[0]:.1f} ps), {counts[1]} relay registers (up to {worst[1]:.1f} ps)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--views", required=True, help="folder of the tile's session on its partitions' views")
    parser.add_argument("--sdc", required=True, help="the bank's functional constraints, for its hold budget")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="names the runs that the figures come from")
    parser.add_argument("--tile-sdc", required=True, help="the tile's functional constraints, which the margins add to")
    args = parser.parse_args()
    try:
        return margins(args)
    except ValueError as error:
        print(f"flow-margins: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
