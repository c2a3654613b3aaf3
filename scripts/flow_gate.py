#!/usr/bin/env python3
"""Gate on the routed layout: router DRC markers, slack and unrouted nets"""

import argparse
import re
import sys

STAGE = re.compile(r"^route: extracted setup wns +(-?[0-9.]+) ps, tns +(-?[0-9.]+) ps, hold wns +(-?[0-9.]+) ps$")
UNROUTED = re.compile(r"^route: unrouted nets (\d+)$")
MARKER = re.compile(r"^violation type: ")


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the routing stage")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    arguments = parser.parse_args()

    pending = pending_keys(arguments.pending)
    figures = {}
    with open(arguments.log, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = STAGE.match(line)
            if match:
                figures["flow_route_setup_wns_ps"] = float(match.group(1))
                figures["flow_route_hold_wns_ps"] = float(match.group(3))
            match = UNROUTED.match(line)
            if match:
                figures["flow_route_unrouted_nets"] = int(match.group(1))
    with open(arguments.drc, errors="replace") as drc:
        figures["flow_route_drc_markers"] = sum(1 for line in drc if MARKER.match(line))

    passed = True
    for name in ("flow_route_setup_wns_ps", "flow_route_hold_wns_ps", "flow_route_unrouted_nets"):
        if name not in figures:
            print(f"CHECK {name} none - FAIL")
            print(f"note: the routing log has no line for {name}")
            passed = False
    for name, value in sorted(figures.items()):
        if name.endswith("_wns_ps"):
            met = value >= 0.0
            limit = "0"
        else:
            met = value == 0
            limit = "0"
        if met:
            verdict = "PASS"
        elif name in pending:
            verdict = "PASS"
            print(f"note: {name} is listed in {arguments.pending}")
        else:
            verdict = "FAIL"
            passed = False
        print(f"CHECK {name} {value} {limit} {verdict}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
