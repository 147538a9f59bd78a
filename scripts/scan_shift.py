#!/usr/bin/env python3
"""Scan shift simulation of one level's stitched netlist: every chain must shift its pattern intact."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_trace  # noqa: E402
import sim_files  # noqa: E402

PARTITION_CHAINS = 4

def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"(scan_in\[(\d+)\]|scan_ring_in) (\d+)", line.strip())
        if not match:
            raise SystemExit(f"scan_shift: unread line in {path}: {line!r}")
        port = 8 if match.group(1) == "scan_ring_in" else int(match.group(2))
        chains.append((port, int(match.group(3))))
    if not chains:
        raise SystemExit(f"scan_shift: no chain in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(sim_files.DEFINES))
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--sim", required=True, help="simulator command for zero-delay netlists, ending before the top's name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)

    # STRUCTURE
    # Each chain is traced in the netlists, through the partitions' own chains at the tile. Its
    # length must match the stitching list, and the traced inversions give the expected polarity.
    netlists = [scan_trace.Netlist(path) for path in args.netlist]
    partitions = {netlist.module: netlist.trace([f"scan_in[{bit}]" for bit in range(PARTITION_CHAINS)],
                                                [f"scan_out[{bit}]" for bit in range(PARTITION_CHAINS)])
                  for netlist in netlists[1:]}
    starts = {port: ("scan_ring_in" if port == 8 else f"scan_in[{port}]") for port, _ in chains}
    outputs = [("scan_ring_out" if port == 8 else f"scan_out[{port}]") for port, _ in chains]
    traced = netlists[0].trace(list(starts.values()), outputs, partitions)
    mismatches = 0
    polarity = {}
    for port, length in chains:
        start = starts[port]
        result = traced[start]
        if isinstance(result, str):
            print(f"{args.level}: TRACE FAIL {result}")
            mismatches += 1
            polarity[port] = 0
            continue
        registers, inversions, end = result
        good = registers == length and end == start.replace("_in", "_out")
        print(f"{args.level}: TRACE {'PASS' if good else 'FAIL'} {start} to {end}, {registers} registers "
              f"(list {length}), {inversions} inversions")
        mismatches += not good
        polarity[port] = inversions % 2
    plusargs = [f"+chain{index}={port},{length},{polarity[port]}" for index, (port, length) in enumerate(chains)]
    returncode, text, seconds = sim_files.run_bench(args.level, "scan_shift_tb", args.netlist, args.macro_model,
                                                    args.sim, args.out, plusargs)

    # VERDICT
    passed = re.findall(r"^SCAN PASS chain (\d+) .*$", text, re.M)
    failed = re.findall(r"^SCAN FAIL chain .*$", text, re.M)
    for line in re.findall(r"^SCAN .*$", text, re.M):
        print(f"{args.level}: {line}")
    good = (returncode == 0 and not failed and len(passed) == len(chains) and mismatches == 0
            and re.search(rf"^SCAN PASS {len(chains)} chains$", text, re.M))
    verdict = "PASS" if good else "FAIL"
    print(f"check-scan {args.level}: {verdict}, {len(passed)} of {len(chains)} chains shifted, "
          f"{len(chains) - mismatches} of {len(chains)} traced as listed, "
          f"simulator exit {returncode}, {seconds:.0f} s ({args.out}/sim.log)")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
