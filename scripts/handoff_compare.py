#!/usr/bin/env python3
"""Port requirements of the timing models against flat timing of the routed block"""

import argparse
import re
import sys

LINE = re.compile(r"^PORT (\S+) (setup|hold|output_max|output_min) (-?\d+(?:\.\d+)?)$")
CHECKS = ("setup", "hold", "output_max", "output_min")


def read_ports(path):
    """{(port, check): ps} from a session log, or None when the run did not finish"""
    figures = {}
    finished = False
    try:
        with open(path, errors="replace") as log:
            for line in log:
                line = line.rstrip("\n")
                if line == "PORTS done":
                    finished = True
                elif line.startswith("PORT "):
                    match = LINE.match(line)
                    if match is None:
                        print(f"note: unreadable line in {path}: {line}")
                        return None
                    figures[(match.group(1), match.group(2))] = float(match.group(3))
                elif line.startswith("note:"):
                    print(line)
    except OSError as error:
        print(f"note: {error}")
        return None
    if not finished:
        print(f"note: {path} did not finish")
        return None
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder with flat_CORNER.log and model_CORNER.log")
    parser.add_argument("table", help="text table to write")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed, ps")
    arguments = parser.parse_args()

    rows = {}
    passed = True
    for corner in arguments.corners:
        flat = read_ports(f"{arguments.folder}/flat_{corner}.log")
        model = read_ports(f"{arguments.folder}/model_{corner}.log")
        name = f"model_port_error_{corner}_ps"
        if flat is None or model is None or not flat or set(flat) != set(model):
            if flat is not None and model is not None and set(flat) != set(model):
                print(f"note: the views time different ports at {corner}")
            print(f"CHECK {name} none {arguments.limit:g} FAIL")
            passed = False
            continue
        worst = 0.0
        for key in flat:
            difference = model[key] - flat[key]
            rows.setdefault(key, {})[corner] = (flat[key], model[key], difference)
            worst = max(worst, abs(difference))
        verdict = "PASS" if worst <= arguments.limit else "FAIL"
        passed &= verdict == "PASS"
        print(f"CHECK {name} {worst:.1f} {arguments.limit:g} {verdict}")

    header = ["port", "check"]
    for corner in arguments.corners:
        header += [f"{corner} flat", f"{corner} model", f"{corner} diff"]
    lines = [
        "Timing models of bae against flat timing of the routed block, functional mode (ps)",
        "",
        "Each port is timed from its interface clock's edge at zero delay, with no driving cell",
        "and the output load of the constraints. The model is read on a wrapper with the",
        "design-wide derates of the constraints. diff is model less flat.",
        "",
    ]
    table = [header]
    ports = []
    for port, _ in rows:
        if port not in ports:
            ports.append(port)
    for port in ports:
        for check in CHECKS:
            if (port, check) not in rows:
                continue
            row = [port, check]
            for corner in arguments.corners:
                if corner in rows[(port, check)]:
                    flat, model, difference = rows[(port, check)][corner]
                    row += [f"{flat:.1f}", f"{model:.1f}", f"{difference:+.1f}"]
                else:
                    row += ["-", "-", "-"]
            table.append(row)
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for index, row in enumerate(table):
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
        cells += [cell.rjust(width) for cell, width in zip(row[2:], widths[2:])]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    with open(arguments.table, "w") as output:
        output.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
