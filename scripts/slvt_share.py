#!/usr/bin/env python3
"""Share of SLVT cells in each level's netlist, against a limit in percent."""
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^ ([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL) ", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="LEVEL=NETLIST")
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()
    failed = 0
    for item in args.netlists:
        level, _, path = item.partition("=")
        if not path or not Path(path).is_file():
            print(f"check-slvt {level}: FAIL, no netlist {path!r}")
            failed += 1
            continue
        counts = {"R": 0, "L": 0, "SL": 0}
        for base, flavour in CELL.findall(Path(path).read_text()):
            if not base.startswith(PHYSICAL):
                counts[flavour] += 1
        total = sum(counts.values())
        if total == 0:
            print(f"check-slvt {level}: FAIL, no standard cells read from {path}")
            failed += 1
            continue
        share = 100.0 * counts["SL"] / total
        good = share <= args.limit
        failed += not good
        print(f"check-slvt {level}: {'PASS' if good else 'FAIL'}, {counts['SL']} SLVT of {total} cells, {share:.1f}% "
              f"(limit {args.limit:.0f}%), RVT {counts['R']}, LVT {counts['L']} ({path})")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
