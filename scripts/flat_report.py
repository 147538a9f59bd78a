#!/usr/bin/env python3
"""Reads the flat timing sessions' summaries: the timing verdict, the bank budget table and the clock check."""
import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = {"SS": "setup", "FF": "hold"}
BANKS = ["u_bank_nw", "u_bank_sw", "u_bank_ne", "u_bank_se"]


def read_session(folder):
    path = Path(folder) / "summary.txt"
    if not path.is_file():
        raise ValueError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("session ") or lines[-1] != "end":
        raise ValueError(f"{path}: incomplete (no session line or no end line)")
    session = {"head": lines[0], "worst": None, "boundary": [], "port": {}, "latency": {}, "root": {}}
    for line in lines[1:-1]:
        words = line.split()
        kind = words[0]
        if kind == "worst" and len(words) == 10:
            session["worst"] = (float(words[5]), float(words[7]), int(words[9]))
        elif kind == "boundary" and len(words) >= 7:
            slack = None if words[6] == "none" else float(words[7])
            session["boundary"].append((words[4], words[5], slack, " ".join(words[8:])))
        elif kind == "port" and len(words) == 10:
            value = lambda text: None if text == "none" else float(text)
            session["port"][(words[3], words[4])] = (words[5], value(words[7]), value(words[9]))
        elif kind == "latency" and len(words) == 15:
            # Before the tile's tree, clk_INSTANCE stands for clk at that partition's root.
            clock = "clk" if words[4].startswith("clk_") else words[4]
            session["latency"][(words[3], clock)] = (int(words[6]), float(words[8]), float(words[10]),
                                                     float(words[12]), float(words[14]))
        elif kind == "root" and len(words) == 5:
            session["root"][words[3]] = None if words[4] == "none" else float(words[4])
        else:
            raise ValueError(f"{path}: unread line: {line}")
    if session["worst"] is None:
        raise ValueError(f"{path}: no worst slack line")
    return session


def sessions(folder, corners=CORNERS, modes=MODES):
    found = {}
    for mode in modes:
        for corner in corners:
            found[(mode, corner)] = read_session(Path(folder) / f"{mode}_{corner}")
    return found


# TIMING
def timing(args):
    try:
        found = sessions(args.folder)
    except ValueError as error:
        print(f"flat-timing: FAIL, {error}")
        return 1
    failed = 0
    missing = 0
    print(f"{'mode':6} {'corner':6} {'check':6} {'worst ps':>9} {'tns ps':>10} {'endpoints':>9}")
    for (mode, corner), session in found.items():
        worst, total, count = session["worst"]
        print(f"{mode:6} {corner:6} {CORNERS[corner]:6} {worst:9.1f} {total:10.1f} {count:9d}")
        failed += worst < 0
    print()
    print(f"{'mode':6} {'corner':6} {'from':10} {'to':10} {'slack ps':>9}  worst path")
    for (mode, corner), session in found.items():
        for origin, target, slack, path in session["boundary"]:
            if slack is not None:
                print(f"{mode:6} {corner:6} {origin:10} {target:10} {slack:9.1f}  {path}")
    for (mode, corner), session in found.items():
        pairs = {(origin, target) for origin, target, slack, _ in session["boundary"] if slack is not None}
        for context in BANKS + ["u_txn"]:
            if ("top", context) not in pairs or (context, "top") not in pairs:
                print(f"flat-timing: FAIL, no path between top and {context} in {mode} {corner}")
                missing += 1
    good = failed == 0 and missing == 0
    print(f"flat-timing: {'PASS' if good else 'FAIL'}, {failed} of {len(found)} sessions with negative slack, "
          f"{missing} boundaries without a path")
    return 0 if good else 1


# BUDGET TABLE
def read_budget(sdc):
    text = Path(sdc).read_text()
    figures = {}
    patterns = {
        "period": r"^create_clock -name clk -period (\S+)",
        "latency": r"^set_clock_latency -source (\S+)",
        "setup_uncertainty": r"^set_clock_uncertainty -setup (\S+)",
        "hold_uncertainty": r"^set_clock_uncertainty -hold (\S+)",
        "input_max": r"^set_input_delay \{\*\}\$outside -max (\S+) \$data_inputs",
        "input_min": r"^set_input_delay \{\*\}\$outside -min (\S+) \$data_inputs",
        "output_max": r"^set_output_delay \{\*\}\$outside -max (\S+) \[all_outputs\]",
        "output_min": r"^set_output_delay \{\*\}\$outside -min (\S+) \[all_outputs\]",
    }
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise ValueError(f"{sdc}: no {key.replace('_', ' ')} found")
        figures[key] = float(match.group(1))
    return figures


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def list_table(title, widths, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}".rstrip() for value in row[1:])
    return lines


def port_rows(session, setup, budgets):
    """One row per bus: the worst arrival and requirement in each context, against the bus's budget."""
    pick, other = (max, min) if setup else (min, max)
    rows = {}
    for context in BANKS:
        if (context, "clk") not in session["latency"]:
            raise ValueError(f"no clock figures for {context}")
        reference = session["latency"][(context, "clk")][4]
        for (instance, port), (direction, arrival, required) in session["port"].items():
            if instance != context or port in ("clk", "scan_en"):
                continue
            entry = rows.setdefault((bus(port), direction), {"bits": set(), "contexts": {}})
            entry["bits"].add(port)
            worst = entry["contexts"].setdefault(context, [None, None])
            if arrival is not None:
                value = arrival - reference
                worst[0] = value if worst[0] is None else pick(worst[0], value)
            if required is not None:
                value = required - reference
                worst[1] = value if worst[1] is None else other(worst[1], value)
    if not rows:
        raise ValueError("no bank port times")
    show = lambda value: "--" if value is None else f"{value:.0f}"
    table = []
    for (name, direction), entry in sorted(rows.items()):
        budget_value = budgets[direction]
        margins = {}
        for context, (arrival, required) in entry["contexts"].items():
            # Setup: inputs arrive no later and outputs are needed no earlier than the budget.
            # Hold: inputs change no earlier and outputs are needed no later than the budget.
            if direction == "input" and arrival is not None:
                margins[context] = (budget_value - arrival) if setup else (arrival - budget_value)
            elif direction == "output" and required is not None:
                margins[context] = (required - budget_value) if setup else (budget_value - required)
        worst = min(margins, key=margins.get) if margins else None
        table.append([f"``{name}``", "in" if direction == "input" else "out", str(len(entry["bits"])),
                      f"{budget_value:.0f}",
                      *[" / ".join(map(show, entry["contexts"].get(context, (None, None)))) for context in BANKS],
                      f"``{worst}``" if worst else "--", f"{margins[worst]:.0f}" if worst else "--", ""])
    return table


def earlier_margins(path):
    """The Before rebudget column of an earlier table, by section, port and direction."""
    margins = {}
    section = None
    text = Path(path).read_text()
    for block in re.split(r"\n(?=Setup\n-----|Hold\n----|Clock latency\n)", text):
        if block.startswith("Setup"):
            section = "setup"
        elif block.startswith("Hold"):
            section = "hold"
        else:
            continue
        for row in re.findall(r"   \* - ``(\S+)``\n((?:     -[^\n]*\n){10})", block + "\n"):
            values = [line[6:].strip() for line in row[1].splitlines()]
            if not re.fullmatch(r"-?\d+", values[8]):
                raise ValueError(f"{path}: no earlier margin for {row[0]}")
            margins[(section, row[0], values[0])] = values[8]
    if not margins:
        raise ValueError(f"{path}: no table rows")
    return margins


def budget(args):
    try:
        figures = read_budget(args.sdc)
        setup_session = read_session(Path(args.folder) / "func_SS")
        hold_session = read_session(Path(args.folder) / "func_FF")
        setup_budgets = {"input": figures["input_max"],
                         "output": figures["period"] - figures["output_max"] - figures["setup_uncertainty"]}
        hold_budgets = {"input": figures["input_min"], "output": figures["hold_uncertainty"] - figures["output_min"]}
        setup_table = port_rows(setup_session, True, setup_budgets)
        hold_table = port_rows(hold_session, False, hold_budgets)
        missing = [context for context in BANKS if context not in setup_session["root"]]
        if missing:
            raise ValueError(f"no tree root figure for {' '.join(missing)}")
        # After the rebudget, this run's margins go to the last column and the earlier table's stay.
        if args.before:
            earlier = earlier_margins(args.before)
            for section, table in (("setup", setup_table), ("hold", hold_table)):
                for row in table:
                    key = (section, row[0].strip("`"), row[1])
                    if key not in earlier:
                        raise ValueError(f"{args.before}: no row for {key[1]} ({key[2]}, {section})")
                    row[-1], row[-2] = row[-2], earlier[key]
    except ValueError as error:
        print(f"budget-table: FAIL, {error}")
        return 1

    header = ["Port", "Dir", "Bits", "Budget", *BANKS, "Worst context", "Before rebudget", "After rebudget"]
    widths = [14, 4, 4, 7, 10, 10, 10, 10, 10, 9, 9]
    missing = [context for context in BANKS if context not in hold_session["root"]]
    if missing:
        print(f"budget-table: FAIL, no tree root figure at FF for {' '.join(missing)}")
        return 1
    latency_rows = [[f"``{context}``", f"{figures['latency']:.0f}", f"{setup_session['root'][context]:.0f}",
                     f"{hold_session['root'][context]:.0f}",
                     f"{setup_session['latency'][(context, 'clk')][4]:.0f}",
                     f"{hold_session['latency'][(context, 'clk')][4]:.0f}"] for context in BANKS]
    out = [
        "Bank port budgets in the flat tile",
        "==================================",
        "",
        "This file is generated by scripts/flat_report.py (make budget-table) from the bank's functional",
        f"constraints and the flat timing run {args.run}, in functional mode,",
        "setup at SS and hold at FF.",
        "",
        "Times are in ps and count from the mean clock arrival at the bank's registers, as the bank's",
        "constraints do. Each context gives the worst flat arrival and required time over the bus, against",
        "the same reference in that placement. A negative margin means that the tile takes more than the",
        "bank was promised, in the worst context.",
        *(["",
           "The bank was rebudgeted once. Before rebudget keeps the margins of the first flat run against the",
           "budgets of that time (inputs 571 ps, outputs held 8 ps), and After rebudget gives this run's."]
          if args.before else []),
        "",
        "Setup",
        "-----",
        "",
        f"An input may arrive {setup_budgets['input']:.0f} ps after the reference. An output is required",
        f"{setup_budgets['output']:.0f} ps after it, which is the {figures['period']:.0f} ps period less the",
        f"{figures['output_max']:.0f} ps output delay and {figures['setup_uncertainty']:.0f} ps of setup uncertainty.",
        "Each context shows the latest arrival and the earliest required time. The margin is the budget",
        "less the arrival for inputs, and the required time less the budget for outputs.",
        "",
        *list_table("Setup budget against flat arrival / required time (SS)", widths, header, setup_table),
        "",
        "Hold",
        "----",
        "",
        f"An input may change {hold_budgets['input']:.0f} ps after the reference at the earliest. An output must",
        f"hold until {hold_budgets['output']:.0f} ps after it, which is the {figures['hold_uncertainty']:.0f} ps",
        f"of hold uncertainty less the {figures['output_min']:.0f} ps minimum output delay. Each context shows",
        "the earliest arrival and the latest required time. The margin is the arrival less the budget for",
        "inputs, and the budget less the required time for outputs.",
        "",
        *list_table("Hold budget against flat arrival / required time (FF)", widths, header, hold_table),
        "",
        "Clock latency",
        "-------------",
        "",
        "The bank's constraints assume the clock at its pin after the top's tree. The flat run gives the",
        "clock at the bank's clock pin, where its own tree starts, and the mean arrival at its registers, both",
        "from the tile's clock port.",
        "",
        *list_table("Clock latency behind the budgets", [14, 10, 10, 10, 10, 10],
                    ["Context", "Assumed at the pin", "Flat at the pin (SS)", "Flat at the pin (FF)",
                     "Flat register mean (SS)", "Flat register mean (FF)"], latency_rows),
        "",
    ]
    Path(args.out).write_text("\n".join(out))
    print(f"budget-table: wrote {args.out}, {len(setup_table)} buses in {len(BANKS)} contexts, setup and hold")
    # This run's margin is the last column after a rebudget, else the one before it.
    misses = []
    for section, table in (("setup", setup_table), ("hold", hold_table)):
        for row in table:
            margin = row[-1] if args.before else row[-2]
            if margin != "--" and float(margin) < 0:
                misses.append(f"{row[0].strip('`')} ({section}, {row[-3].strip('`')}, {margin} ps)")
    if misses:
        print(f"budget-table: FAIL, {len(misses)} buses miss their budget: {', '.join(misses)}")
        return 1
    print("budget-table: PASS, every bus meets its budget in every context")
    return 0


# CLOCK WINDOW
def skews(report):
    found = {}
    clock, parts = None, []
    for line in Path(report).read_text().splitlines():
        match = re.match(r"^Clock (\S+)$", line)
        if match:
            clock, parts = match.group(1), []
            continue
        match = re.match(r"^\s*([-0-9.]+) (source latency|target latency|CRPR)", line)
        if match and clock:
            parts.append(float(match.group(1)))
        if re.match(r"^\s*[-0-9.]+ (setup|hold) skew", line) and clock:
            if len(parts) != 3:
                raise ValueError(f"{report}: unread skew of {clock}")
            found[clock] = abs(sum(parts))
    return found


def clocks(args):
    try:
        found = sessions(args.folder, modes=["func"])
    except ValueError as error:
        print(f"check-clock: FAIL, {error}")
        return 1
    failed = 0
    for (mode, corner), session in found.items():
        if not session["latency"]:
            print(f"check-clock: FAIL, no latency lines in {mode} {corner}")
            failed += 1
            continue
        missing = [context for context in BANKS + ["u_txn", "top"] if (context, "clk") not in session["latency"]]
        if missing:
            print(f"check-clock: FAIL, no latency for {' '.join(missing)} in {mode} {corner}")
            failed += 1
            continue
        top_tree = " top_tree 1 " in session["head"]
        try:
            related = skews(Path(args.folder) / f"{mode}_{corner}" / "clock_skew.rpt")
        except (ValueError, FileNotFoundError) as error:
            print(f"check-clock: FAIL, {error}")
            failed += 1
            continue
        for (where, clock), (pins, early, late_min, late, mean) in sorted(session["latency"].items()):
            print(f"{mode} {corner} {clock:9} {where:10} {pins:6d} registers  late {late_min:7.1f} to {late:7.1f}  "
                  f"early from {early:7.1f}  mean {mean:7.1f}")
        for clock, value in sorted(related.items()):
            print(f"{mode} {corner} related-register skew of {clock}: {value:.1f} ps (uncertainty taken off)")
        # The window is read on late arrivals alone, so the early and late derates don't widen it.
        for clock in sorted({clock for _, clock in session["latency"]}):
            figures = [value for (_, name), value in session["latency"].items() if name == clock]
            insertion = max(late for _, _, _, late, _ in figures)
            spread = insertion - min(late_min for _, _, late_min, _, _ in figures)
            verdict = insertion <= args.latency_limit and spread <= args.skew_limit
            print(f"{mode} {corner} {clock}: {'PASS' if verdict else 'FAIL'}, insertion {insertion:.1f} ps "
                  f"(limit {args.latency_limit:.0f}), skew across levels {spread:.1f} ps (limit {args.skew_limit:.0f}), "
                  f"{'tile tree built' if top_tree else 'no tile tree: the top clock is ideal'}")
            failed += not verdict
    print(f"check-clock: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    timing_parser = commands.add_parser("timing")
    timing_parser.add_argument("folder")
    budget_parser = commands.add_parser("budget")
    budget_parser.add_argument("folder")
    budget_parser.add_argument("--sdc", required=True)
    budget_parser.add_argument("--out", required=True)
    budget_parser.add_argument("--run", required=True, help="name of the run, written into the table")
    budget_parser.add_argument("--before", help="the table before the rebudget, whose margins are kept")
    clock_parser = commands.add_parser("clock")
    clock_parser.add_argument("folder")
    clock_parser.add_argument("--latency-limit", type=float, required=True)
    clock_parser.add_argument("--skew-limit", type=float, required=True)
    args = parser.parse_args()
    return {"timing": timing, "budget": budget, "clock": clocks}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
