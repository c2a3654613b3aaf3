#!/usr/bin/env python3
"""Idle and full-load windows of the workload run, for the activity dump and the power check"""

import argparse
import sys

NAMES = ["idle_start_ns", "idle_end_ns", "full_start_ns", "full_end_ns"]
MARGIN_NS = 20


def figures(path):
    found = {}
    errors = 0
    dumped = None
    with open(path, errors="replace") as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE" and words[1] in NAMES:
                found[words[1]] = int(words[2])
            elif len(words) == 4 and words[:2] == ["DUMP", "done"]:
                dumped = (int(words[2]), int(words[3]))
            elif "ERROR" in line or line.startswith("BENCH FAIL"):
                errors += 1
    return found, errors, dumped


def fail(message):
    print(f"note: {message}", file=sys.stderr)
    print("CHECK idle_power_ratio_pct none 15 FAIL", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["dump", "windows"])
    parser.add_argument("log", help="log of the workload run that printed the windows")
    parser.add_argument("--dump-log", help="log of the run that wrote the activity dump")
    arguments = parser.parse_args()

    found, errors, _ = figures(arguments.log)
    missing = [name for name in NAMES if name not in found]
    if missing:
        fail(f"{arguments.log} gives no {', '.join(missing)}")
    if arguments.command == "dump":
        start = min(found["idle_start_ns"], found["full_start_ns"]) - MARGIN_NS
        end = max(found["idle_end_ns"], found["full_end_ns"]) + MARGIN_NS
        print(f"+dump_start_ns={start} +dump_end_ns={end}")
        return

    if errors:
        print(f"note: the workload run printed {errors} error lines", file=sys.stderr)
    _, _, dumped = figures(arguments.dump_log or arguments.log)
    if dumped is None:
        fail("the activity dump was not finished")
    for name in NAMES:
        if not dumped[0] <= found[name] <= dumped[1]:
            fail(f"{name} {found[name]} lies outside the dump, {dumped[0]} to {dumped[1]} ns")
    print(" ".join(str(found[name]) for name in NAMES))


if __name__ == "__main__":
    main()
