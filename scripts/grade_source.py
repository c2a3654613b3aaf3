#!/usr/bin/env python3
# Sources of a speed grade: a patched copy (scripts/eco_source.py) retimed in place
#
# Only the periods of clk_core and clk_emu change, and with them what the
# constraints derive from those periods: the setup uncertainty (3% of each
# period), the functional budget of the scan ports (40% of the clk_core
# period) and the bounds of one clk_core period on the crossings, the scan
# hops and the reset pins. Each edit must match the expected number of lines,
# and no figure of the old clocks may remain, so that a changed SDC stops the
# build instead of being half retimed.

import argparse
import json
import os
import re
import sys


def number(value):
    text = f"{value:.1f}"
    return text[:-2] if text.endswith(".0") else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--core-ps", type=float, required=True)
    parser.add_argument("--emu-ps", type=float, required=True)
    arguments = parser.parse_args()

    path = os.path.join(arguments.folder, "design.json")
    with open(path) as source:
        design = json.load(source)
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    old_core = round(clocks["clk_core"]["period_ns"] * 1000, 1)
    old_emu = round(clocks["clk_emu"]["period_ns"] * 1000, 1)
    core = arguments.core_ps
    emu = arguments.emu_ps
    if abs(emu - 2 * core) > 0.5:
        sys.exit(f"grade_source: clk_emu ({number(emu)} ps) must be half the rate of clk_core ({number(core)} ps)")

    # Pattern of the line with its figure, new figure, lines it must match
    edits = [
        (r"^(create_clock -name clk_core -period )([\d.]+)( )", core, 1),
        (r"^(create_clock -name clk_emu -period )([\d.]+)( )", emu, 1),
        (r"^(set_clock_uncertainty -setup )([\d.]+)( \[get_clocks clk_core\])", 0.03 * core, 1),
        (r"^(set_clock_uncertainty -setup )([\d.]+)( \[get_clocks clk_emu\])", 0.03 * emu, 1),
        (r"^(set_(?:input|output)_delay \{\*\}\$test_clock -max )([\d.]+)( )", 0.4 * core, 2),
        (r"^(\s*set_max_delay )([\d.]+)( -ignore_clock_latency)", core, 10),
    ]

    sdc_path = os.path.join(arguments.folder, "constraints", "func.sdc")
    with open(sdc_path) as source:
        lines = source.read().split("\n")
    old_figures = {number(old_core), number(old_emu)}
    for pattern, figure, expected in edits:
        matched = 0
        for index, line in enumerate(lines):
            found = re.match(pattern, line)
            if not found:
                continue
            old_figures.add(found.group(2))
            lines[index] = line[:found.start(2)] + number(figure) + line[found.end(2):]
            print(f"grade_source: func.sdc line {index + 1}: {lines[index].strip()}")
            matched += 1
        if matched != expected:
            sys.exit(f"grade_source: {pattern} matched {matched} lines of func.sdc, not {expected}")

    for index, line in enumerate(lines):
        code = line.split("#")[0]
        left = old_figures & set(re.findall(r"(?<![\w.])\d+(?:\.\d+)?(?![\w.])", code))
        if left:
            sys.exit(f"grade_source: func.sdc line {index + 1} still holds {', '.join(sorted(left))}: {line.strip()}")
    with open(sdc_path, "w") as target:
        target.write("\n".join(lines))

    clocks["clk_core"]["period_ns"] = clocks["clk_core"]["target_ns"] = round(core / 1000, 4)
    clocks["clk_emu"]["period_ns"] = clocks["clk_emu"]["target_ns"] = round(emu / 1000, 4)
    with open(path, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    print(f"grade_source: {arguments.folder} retimed to clk_core {number(core)} ps and clk_emu {number(emu)} ps")


if __name__ == "__main__":
    main()
