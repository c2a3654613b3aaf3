#!/usr/bin/env python3
# Sources of a derivative at another slice count: a patched copy (scripts/eco_source.py)
# whose top level takes a new default of SLICES
#
# Exactly one line may change, the default of the top's parameter, and it must
# hold the release's value. Any other form of that line stops the build, so a
# changed top is looked at instead of being half converted.

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--slices", type=int, required=True)
    parser.add_argument("--from-slices", type=int, default=4)
    arguments = parser.parse_args()
    if not 2 <= arguments.slices <= 4:
        sys.exit(f"slices_source: {arguments.slices} slices is outside the accepted range of 2 to 4")

    with open(os.path.join(arguments.folder, "design.json")) as source:
        design = json.load(source)
    top = [name for name in design["files"] if os.path.basename(name) == design["top"] + ".sv"]
    if len(top) != 1:
        sys.exit(f"slices_source: no single file holds the top level {design['top']}")

    with open(top[0]) as source:
        lines = source.read().split("\n")
    pattern = re.compile(r"^(\s*parameter int SLICES = )(\d+)(\s*)$")
    matched = [index for index, line in enumerate(lines) if "SLICES =" in line]
    if len(matched) != 1:
        sys.exit(f"slices_source: {top[0]} sets SLICES on {len(matched)} lines, not one")
    index = matched[0]
    found = pattern.match(lines[index])
    if not found:
        sys.exit(f"slices_source: {top[0]} line {index + 1} is not the expected default: {lines[index].strip()}")
    if int(found.group(2)) != arguments.from_slices:
        sys.exit(f"slices_source: {top[0]} line {index + 1} holds {found.group(2)} slices, not {arguments.from_slices}")
    lines[index] = found.group(1) + str(arguments.slices) + found.group(3)

    with open(top[0], "w") as target:
        target.write("\n".join(lines))
    print(f"slices_source: {top[0]} line {index + 1}: {lines[index].strip()}")


if __name__ == "__main__":
    main()
