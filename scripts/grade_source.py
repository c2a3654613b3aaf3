#!/usr/bin/env python3
# Sources of a speed grade: a patched copy (scripts/eco_source.py) retimed in place
#
# The periods of clk_core and clk_emu change, and with them what the
# constraints derive from those periods: the setup uncertainty (3% of each
# period), the functional budget of the scan ports (40% of the clk_core
# period), and the bounds that must stay within one clk_core period, those
# of the FIFOs' Gray pointers and of the reset pins. The other bounds of the
# release's period (the ring handshake, the error events, the scan inputs
# and the scan hops) do not depend on it, and keep its figure. Each edit must
# match the expected number of lines, and no other figure of the old clocks
# may remain, so that a changed SDC stops the build instead of being half
# retimed.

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
    ]
    bound = r"^(\s*set_max_delay )([\d.]+)( -ignore_clock_latency)"
    retimed_bounds = (r"\$reset_pins", r"\$fifo\.")
    bounds_expected = {"retimed": 3, "kept": 7}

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

    # Bounds of one period, each taken with its continuation lines
    kept_lines = set()
    bounds_found = {"retimed": 0, "kept": 0}
    for index, line in enumerate(lines):
        found = re.match(bound, line)
        if not found:
            continue
        if found.group(2) != number(old_core):
            sys.exit(f"grade_source: func.sdc line {index + 1} bounds {found.group(2)}, not the period: {line.strip()}")
        statement = line
        last = index
        while lines[last].rstrip().endswith("\\") and last + 1 < len(lines):
            last += 1
            statement += " " + lines[last].strip()
        if any(re.search(name, statement) for name in retimed_bounds):
            lines[index] = line[:found.start(2)] + number(core) + line[found.end(2):]
            bounds_found["retimed"] += 1
            print(f"grade_source: func.sdc line {index + 1}: {lines[index].strip()}")
        else:
            kept_lines.add(index)
            bounds_found["kept"] += 1
            print(f"grade_source: func.sdc line {index + 1} kept: {statement.strip()}")
    if bounds_found != bounds_expected:
        sys.exit(f"grade_source: bounds of func.sdc {bounds_found}, not {bounds_expected}")

    for index, line in enumerate(lines):
        if index in kept_lines:
            continue
        code = line.split("#")[0]
        left = old_figures & set(re.findall(r"(?<![\w.])\d+(?:\.\d+)?(?![\w.])", code))
        if left:
            sys.exit(f"grade_source: func.sdc line {index + 1} still holds {', '.join(sorted(left))}: {line.strip()}")

    # Say so in the copy, whose comments speak of one clk_core period
    note = [f"# Speed grade at clk_core {number(core)} ps and clk_emu {number(emu)} ps, retimed from the release's",
            f"# constraints by scripts/grade_source.py. The bounds of the ring handshake, the error",
            f"# events, the scan inputs and the scan hops keep the release's {number(old_core)} ps, since none",
            f"# of them depends on the clk_core period."]
    lines[1:1] = note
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
