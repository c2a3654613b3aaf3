#!/usr/bin/env python3
"""Writes the faulty inputs on which each sign-off script must fail"""

import argparse
import re
import sys


def read(path):
    with open(path) as source:
        return source.read()


def write(path, text):
    with open(path, "w") as output:
        output.write(text)


# Every RVT cell becomes SLVT, and the first scan flop too
def threshold_voltage(arguments):
    text = read(arguments.source)
    text, count = re.subn(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text)
    text, flops = re.subn(r"\b(SDFHx\d)_ASAP7_75t_L\b", r"\1_ASAP7_75t_SL", text, count=1)
    if count == 0 or flops == 0:
        sys.exit("bad_inputs: no RVT cell or scan flop to change")
    write(arguments.output, text)


# The scan enable of one flop in the middle of the netlist is tied low, so that
# flop loads its functional input during shift
def scan_enable(arguments):
    text = read(arguments.source)
    flops = [match for match in re.finditer(r"\bSDF[HL]x\d_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(", text)]
    if not flops:
        sys.exit("bad_inputs: no scan flop")
    flop = flops[len(flops) // 2]
    end = text.index(";", flop.end())
    statement = text[flop.start():end]
    changed, count = re.subn(r"\.SE\(\s*[^)]*\)", ".SE(1'b0)", statement)
    if count != 1:
        sys.exit(f"bad_inputs: no SE pin on {flop.group(1)}")
    print(f"bad_inputs: SE of {flop.group(1)} tied low")
    write(arguments.output, text[:flop.start()] + changed + text[end:])


# The idle window is given the full-load window's times, so idle draws full power
def power_windows(arguments):
    figures = {}
    for line in read(arguments.source).splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = words[2]
    if "full_start_ns" not in figures or "full_end_ns" not in figures:
        sys.exit("bad_inputs: no full-load window in the log")
    lines = [
        f"FIGURE idle_start_ns {figures['full_start_ns']}",
        f"FIGURE idle_end_ns {figures['full_end_ns']}",
        f"FIGURE full_start_ns {figures['full_start_ns']}",
        f"FIGURE full_end_ns {figures['full_end_ns']}",
    ]
    write(arguments.output, "\n".join(lines) + "\n")


# The backdoor also yields to every design read, whether or not they meet on a bank
def backdoor_admit(arguments):
    text = read(arguments.source)
    text, count = re.subn(r"(assign\s+backdoor_admit\s*=[^;]*);", r"\1 & ~design_valid;", text)
    if count != 1:
        sys.exit("bad_inputs: no backdoor_admit assignment")
    write(arguments.output, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["vt", "scan", "power", "admit"])
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()
    {"vt": threshold_voltage, "scan": scan_enable, "power": power_windows,
     "admit": backdoor_admit}[arguments.kind](arguments)


if __name__ == "__main__":
    main()
