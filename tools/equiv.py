#!/usr/bin/env python3
"""Netlist copies for eqcheck (outputs taken off, one gate broken) and a summary of its report."""

import argparse
import json
import re
import sys

# Two-input gates of the kit and a twin of another function with the same pins
TWINS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2", "XOR2": "XNOR2", "XNOR2": "XOR2"}
GATE = re.compile(r"^(\s*)(AND2|OR2|NAND2|NOR2|XOR2|XNOR2)(x\w*_ASAP7_75t_\w+)(\s+)(\\?\S+)(\s*\()", re.M)


def module_span(text, top):
    start = re.search(r"^\s*module\s+\\?%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"equiv: no module {top}")
    return start.start(), text.find("endmodule", start.end())


def remove_ports(text, top, ports):
    first, last = module_span(text, top)
    body = text[first:last]

    header_end = body.index(";") + 1
    header = body[:header_end]
    opening = header.index("(")
    closing = header.rindex(")")
    names = [name.strip() for name in header[opening + 1:closing].split(",")]
    missing = set(ports) - set(names)
    if missing:
        sys.exit(f"equiv: {top} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    header = header[:opening + 1] + ",\n    ".join(kept) + header[closing:]

    # The port stays behind as a wire, so the cells that drive it need no edit
    rest = body[header_end:]
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port)
        rest, count = re.subn(pattern, r"\1wire\g<2>%s;" % port, rest, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no single output declaration of {port}")
    return text[:first] + header + rest + text[last:]


def break_gate(text, top, instance):
    first, last = module_span(text, top)
    for match in GATE.finditer(text, first, last):
        name = match.group(5)
        if instance and name.lstrip("\\") != instance.lstrip("\\"):
            continue
        # Scan and tie cells lie outside the comparison, so a change there goes unseen
        if not instance and re.search(r"scan|tie", name, re.I):
            continue
        twin = TWINS[match.group(2)] + match.group(3)
        print(f"equiv: {name} changed from {match.group(2)}{match.group(3)} to {twin}")
        return text[:match.start(2)] + twin + text[match.end(3):]
    sys.exit(f"equiv: no two-input gate {instance or ''} to change")


def netlist(args):
    with open(args.netlist) as file:
        text = file.read()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    if args.break_gate:
        text = break_gate(text, args.top, args.instance)
    with open(args.output, "w") as file:
        file.write(text)


def summary(args):
    try:
        with open(args.report) as file:
            report = json.load(file)
    except (OSError, ValueError):
        print(f"equiv: {args.name}: no report ({args.report})")
        return

    points = report.get("designs", [{}])[0].get("compare_points", {})
    wall = report.get("resources", {}).get("wall_s") or 0.0
    print(f"equiv: {args.name}: {report.get('verdict')} (exit {report.get('exit_code')}) in {wall:.0f} s")
    if points:
        print(f"equiv: {args.name}: compare points {points.get('common', 0)} of {points.get('collected', 0)},"
              f" open {points.get('open', 0)}, broken {points.get('broken', 0)},"
              f" one-sided {points.get('one_sided', 0)}")
    if report.get("why"):
        print(f"equiv: {args.name}: {report['why']}")
    for difference in report.get("comparison", {}).get("differences", [])[:args.differences]:
        print(f"equiv: {args.name}: differs at {difference.get('golden')} in frame {difference.get('frames')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    edit = commands.add_parser("netlist", help="write a copy of a netlist")
    edit.add_argument("netlist")
    edit.add_argument("output")
    edit.add_argument("--top", required=True)
    edit.add_argument("--remove-port", action="append", default=[])
    edit.add_argument("--break-gate", action="store_true")
    edit.add_argument("--instance")
    edit.set_defaults(run=netlist)

    read = commands.add_parser("summary", help="print the verdict of a report")
    read.add_argument("report")
    read.add_argument("--name", default="equiv")
    read.add_argument("--differences", type=int, default=4)
    read.set_defaults(run=summary)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
