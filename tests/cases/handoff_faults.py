"""Bad hand-off views for the read-back self-test."""

import argparse
import re


def truncate(source, target):
    with open(source) as file:
        lines = file.readlines()
    with open(target, "w") as file:
        file.writelines(lines[: len(lines) // 2])


def rename(source, target, name):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    layout.top_cell().name = name
    layout.write(target)


def edit_sdc(source, target, fault):
    with open(source) as file:
        text = file.read()
    if fault == "unmatched":
        text += "set_load 5 [get_ports {no_such_port}]\n"
    elif fault == "unknown":
        text += "set outside [at_mean_arrival clk]\n"
    elif fault == "no_output":
        text, count = re.subn(r"^set_output_delay .* -max .*\n", "", text, flags=re.M)
        if not count:
            raise SystemExit(f"{source}: no output budget to take out")
    with open(target, "w") as file:
        file.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["truncate", "rename", "sdc-unmatched", "sdc-unknown", "sdc-no_output"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("name", nargs="?")
    args = parser.parse_args()
    if args.fault == "truncate":
        truncate(args.source, args.target)
    elif args.fault == "rename":
        rename(args.source, args.target, args.name)
    else:
        edit_sdc(args.source, args.target, args.fault[4:])


if __name__ == "__main__":
    main()
