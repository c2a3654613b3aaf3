#!/usr/bin/env python3
"""Verdict on the CHECK lines that a simulation or layout session printed"""

import argparse
import re
import sys

LINE = re.compile(r"^CHECK (\S+) (\S+) (\S+) (PASS|FAIL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--status", type=int, required=True, help="exit status of the run")
    parser.add_argument("--expect", nargs="+", required=True, help="names of the checks that must appear")
    parser.add_argument("--done", help="line that the run prints at its normal end")
    arguments = parser.parse_args()

    passed = True
    seen = {}
    done = arguments.done is None
    try:
        with open(arguments.log, errors="replace") as log:
            for line in log:
                line = line.rstrip("\n")
                if line.startswith("note:"):
                    print(line)
                elif line.startswith("CHECK"):
                    match = LINE.match(line)
                    if match is None:
                        print(f"note: unreadable line: {line}")
                        passed = False
                        continue
                    print(line)
                    seen[match.group(1)] = match.group(4)
                elif arguments.done is not None and line.strip() == arguments.done:
                    done = True
    except OSError as error:
        print(f"note: {error}")
        passed = False

    # A check that fails exits non-zero, so the status alone tells of a crash only without a FAIL line
    run_ok = done and (arguments.status == 0 or "FAIL" in seen.values())
    if not run_ok and arguments.status != 0:
        print(f"note: the run ended with status {arguments.status}")
    if not done:
        print(f"note: the run never printed '{arguments.done}'")
    missing = [name for name in arguments.expect if name not in seen]
    for name in missing:
        print(f"CHECK {name} none - FAIL")
    print(f"CHECK run_finished {int(run_ok)} 1 {'PASS' if run_ok else 'FAIL'}")
    passed &= run_ok and not missing and all(verdict == "PASS" for verdict in seen.values())
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
