#!/usr/bin/env python3
import argparse
import re
import sys

# CLOCK ENERGY
# The register file's view charges 1.345 pJ on every edge of both clocks. The sign-off copy leaves that out,
# because the power runs count the specification's 1.2 mW for each macro (power.macro_mw).
CLOCK_PINS = ("rclk", "wclk")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("macro_power_view: unbalanced braces")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    text = open(args.source).read()
    for pin in CLOCK_PINS:
        found = re.search(r"\bpin\(\s*%s\s*\)\s*\{" % pin, text)
        if not found:
            sys.exit(f"macro_power_view: no pin {pin} in {args.source}")
        end = group_end(text, found.start())
        body = text[found.start():end]
        power = re.search(r"\binternal_power\s*\(\s*\)\s*\{", body)
        if not power:
            sys.exit(f"macro_power_view: pin {pin} has no internal_power group")
        body = body[:power.start()] + body[group_end(body, power.start()):]
        if "internal_power" in body:
            sys.exit(f"macro_power_view: pin {pin} has more than one internal_power group")
        text = text[:found.start()] + body + text[end:]
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
