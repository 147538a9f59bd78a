#!/usr/bin/env python3
"""Four-state reset simulation of one level's netlist: no control output may be unknown after the reset."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_files  # noqa: E402

CONTROLS = {
    "lock_tile": ["req0_ready", "req1_ready", "rsp0_valid", "rsp1_valid", "ring_out_frame"],
    "lock_bank": ["req_credit", "evt_valid", "cfg_ready"],
    "txn_table": ["evt0_credit", "evt1_credit", "evt2_credit", "evt3_credit", "rsp0_valid", "rsp1_valid", "cfg_ready"],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CONTROLS))
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--sim", required=True, help="simulator command for zero-delay netlists, ending before the top's name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    returncode, text, seconds = sim_files.run_bench(args.level, "reset_x_tb", args.netlist, args.macro_model,
                                                    args.sim, args.out)

    # VERDICT
    controls = CONTROLS[args.level]
    passed = re.findall(r"^XPROP PASS (\S+) unknown in 0 of \d+ cycles$", text, re.M)
    failed = re.findall(r"^XPROP FAIL (\S+) .*$", text, re.M)
    for line in re.findall(r"^XPROP .*$", text, re.M):
        print(f"{args.level}: {line}")
    good = (returncode == 0 and not failed and sorted(passed) == sorted(controls)
            and re.search(rf"^XPROP PASS {len(controls)} control outputs$", text, re.M))
    print(f"check-xprop {args.level}: {'PASS' if good else 'FAIL'}, {len(passed)} of {len(controls)} control outputs "
          f"known after reset, simulator exit {returncode}, {seconds:.0f} s ({args.out}/sim.log)")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
