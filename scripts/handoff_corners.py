"""Compare the arcs that the views read-back reported at SS, TT and FF."""

import sys


def arcs(path):
    found = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if words and words[0] == "arc":
                found[tuple(words[1:4])] = float(words[4])
    if not found:
        raise SystemExit(f"handoff-corners: FAIL, no arc in {path}")
    return found


def main():
    slow, typical, fast = (arcs(path) for path in sys.argv[1:4])
    failed = 0
    for key in sorted(slow):
        if key not in typical or key not in fast:
            print(f"handoff-corners: FAIL {' '.join(key)} missing at TT or FF")
            failed += 1
            continue
        print(f"handoff-corners: {key[0]} {key[1]} to {key[2]}: {slow[key]:.1f} / {typical[key]:.1f} / {fast[key]:.1f} ps")
        if not slow[key] > typical[key]:
            print(f"handoff-corners: FAIL {' '.join(key)} not faster at TT")
            failed += 1
        if not typical[key] > fast[key]:
            print(f"handoff-corners: FAIL {' '.join(key)} not faster at FF")
            failed += 1
    if failed:
        sys.exit(1)
    print(f"handoff-corners: {len(slow)} arcs, each faster from SS to TT to FF")


if __name__ == "__main__":
    main()
