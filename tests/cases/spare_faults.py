#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"\s*- (spare_(\d+)_(\d+)_\w+) ")
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def components(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    return start, end


def groups(lines, start, end):
    found = {}
    for index in range(start + 1, end):
        match = SPARE.match(lines[index])
        if match:
            place = PLACE.search(lines[index])
            found.setdefault((int(match.group(2)), int(match.group(3))), []).append(
                (index, int(place.group(1)), int(place.group(2))))
    return found


def main():
    parser = argparse.ArgumentParser(description="Removes spare groups from a DEF for the spare check's self-test.")
    parser.add_argument("def_file")
    parser.add_argument("out")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--drop-one", action="store_true", help="remove the group nearest the middle of the die")
    mode.add_argument("--drop-quadrant", action="store_true", help="remove every group in the south-west quarter")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()
    start, end = components(lines)
    found = groups(lines, start, end)
    if not found:
        sys.exit("spare_faults: no spare group in the DEF")
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "".join(lines[:start])).groups()]
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2

    def centre(members):
        return (sum(x for _, x, _ in members) / len(members), sum(y for _, _, y in members) / len(members))

    if args.drop_one:
        dropped = [min(found, key=lambda key: abs(centre(found[key])[0] - middle_x) + abs(centre(found[key])[1] - middle_y))]
    else:
        dropped = [key for key, members in found.items() if centre(members)[0] < middle_x and centre(members)[1] < middle_y]
    removed = {index for key in dropped for index, _, _ in found[key]}

    # The tie nets of the dropped groups keep their names, and the check reads no nets.
    count = int(lines[start].split()[1]) - len(removed)
    lines[start] = f"COMPONENTS {count} ;\n"
    with open(args.out, "w") as handle:
        handle.writelines(line for index, line in enumerate(lines) if index not in removed)
    names = ", ".join(f"spare_{row}_{column}" for row, column in sorted(dropped))
    print(f"spare_faults: {len(dropped)} of {len(found)} groups removed ({names}), {len(removed)} cells")


if __name__ == "__main__":
    main()
