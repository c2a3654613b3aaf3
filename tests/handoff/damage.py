#!/usr/bin/env python3
"""Writes damaged copies of the hand-off views, on which each read-back check must fail"""

import argparse
import re
import sys


def read(path):
    with open(path) as source:
        return source.read()


def write(path, text):
    with open(path, "w") as output:
        output.write(text)


def group_end(text, start):
    """Index just past the brace that closes the first group opened at or after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("damage: unbalanced braces")


def timing_group(text, pin, timing_type):
    """Start and end of the timing group of a given type on a pin of a Liberty cell"""
    match = re.search(rf'\bpin\("{re.escape(pin)}"\)\s*\{{', text)
    if match is None:
        sys.exit(f"damage: no pin {pin} in the Liberty file")
    pin_end = group_end(text, match.start())
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[match.start():pin_end]):
        start = match.start() + timing.start()
        end = group_end(text, start)
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[start:end]):
            return start, end
    sys.exit(f"damage: pin {pin} has no {timing_type} group")


# A signal pin of the abstract is dropped
def lef_pin(arguments):
    text = read(arguments.source)
    match = re.search(rf"^\s*PIN {re.escape(arguments.pin)}\s*$.*?^\s*END {re.escape(arguments.pin)}\s*$\n?",
                      text, re.MULTILINE | re.DOTALL)
    if match is None:
        sys.exit(f"damage: no pin {arguments.pin} in the LEF file")
    write(arguments.output, text[:match.start()] + text[match.end():])
    print(f"damage: pin {arguments.pin} dropped from the abstract")


# The setup arc of an input is dropped from the model
def lib_arc(arguments):
    text = read(arguments.source)
    start, end = timing_group(text, arguments.pin, "setup_rising")
    write(arguments.output, text[:start] + text[end:])
    print(f"damage: setup arc of {arguments.pin} dropped from the model")


# The setup arc of an input is made 50 ps longer in every table entry
def lib_slower(arguments):
    text = read(arguments.source)
    start, end = timing_group(text, arguments.pin, "setup_rising")

    def longer(values):
        return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                      lambda number: f"{float(number.group(0)) + 50:g}", values.group(0))

    group, count = re.subn(r"values\s*\([^)]*\)", longer, text[start:end])
    if count == 0:
        sys.exit(f"damage: the setup arc of {arguments.pin} has no table")
    write(arguments.output, text[:start] + group + text[end:])
    print(f"damage: setup arc of {arguments.pin} made 50 ps longer in {count} tables")


# The parasitics of one net with a driver and a load are dropped
def spef_net(arguments):
    text = read(arguments.source)
    for match in re.finditer(r"^\*D_NET .*?^\*END\s*$\n?", text, re.MULTILINE | re.DOTALL):
        block = match.group(0)
        connections = re.search(r"^\*CONN\s*$(.*?)^\*(CAP|RES)", block, re.MULTILINE | re.DOTALL)
        if connections and len([line for line in connections.group(1).splitlines() if line.strip()]) >= 2:
            write(arguments.output, text[:match.start()] + text[match.end():])
            print(f"damage: net {block.split()[1]} dropped from the parasitics")
            return
    sys.exit("damage: no net with a driver and a load")


# One port is renamed wherever the constraints name it
def sdc_port(arguments):
    text = read(arguments.source)
    renamed = arguments.pin + "_renamed"
    text, count = re.subn(rf"(get_ports \{{){re.escape(arguments.pin)}(\}})", rf"\g<1>{renamed}\g<2>", text)
    if count == 0:
        sys.exit(f"damage: the constraints never name port {arguments.pin}")
    write(arguments.output, text)
    print(f"damage: port {arguments.pin} renamed in {count} places of the constraints")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef-pin", "lib-arc", "lib-slower", "spef-net", "sdc-port"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--pin", default="emu_req_valid", help="pin or port to damage")
    arguments = parser.parse_args()
    {"lef-pin": lef_pin, "lib-arc": lib_arc, "lib-slower": lib_slower, "spef-net": spef_net,
     "sdc-port": sdc_port}[arguments.kind](arguments)


if __name__ == "__main__":
    main()
