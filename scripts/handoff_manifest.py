#!/usr/bin/env python3
"""Writes the manifest of the hand-off folder: each view, its size and checksum"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

CORNERS = {"SS": "slow corner (SS)", "TT": "typical corner (TT)", "FF": "fast corner (FF)"}
MODES = {"func": "functional mode", "shift": "scan shift mode"}


def describe(name, design):
    """What a file of the folder holds, or None for a file that is no view"""
    fixed = {
        f"{design}.gds": "layout stream of the final database",
        f"{design}.lef": "abstract: size, signal pins, VDD and VSS on the M8 and M9 straps, obstructions on M1 to M7",
        f"{design}.v": "final netlist, without fill and tap cells",
        f"{design}.pg.v": "final netlist with supply connections, without fill and tap cells",
        "hold_buffers.log": "hold-buffer area against the standard-cell area (own check)",
        "power_ratio.log": "idle to full-load standard-cell power at TT (own check)",
        "ports.txt": "timing models against flat timing on ports of each interface",
    }
    if name in fixed:
        return fixed[name]
    corner = "|".join(CORNERS)
    match = re.fullmatch(rf"{design}_({corner})\.lib", name)
    if match:
        return f"timing model in functional mode, {CORNERS[match.group(1)]}"
    match = re.fullmatch(rf"{design}_({corner})\.spef", name)
    if match:
        return f"parasitics with the kit's rules, {CORNERS[match.group(1)]}"
    match = re.fullmatch(rf"{design}_({'|'.join(MODES)})_({corner})\.sdc", name)
    if match:
        return f"constraints of the {MODES[match.group(1)]}, resolved at the {CORNERS[match.group(2)]}"
    return None


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--design", default="bae")
    parser.add_argument("--layout", required=True, help="final database the views come from")
    parser.add_argument("--expect", nargs="+", required=True, help="views that must be present")
    arguments = parser.parse_args()

    missing = [name for name in arguments.expect if not os.path.isfile(os.path.join(arguments.folder, name))]
    if missing:
        sys.exit(f"handoff_manifest: missing {' '.join(missing)}")

    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"

    rows = []
    for name in sorted(os.listdir(arguments.folder)):
        path = os.path.join(arguments.folder, name)
        description = describe(name, arguments.design)
        if name == "MANIFEST.txt" or description is None or not os.path.isfile(path):
            continue
        rows.append((name, f"{os.path.getsize(path):,}", checksum(path)[:16], description))

    lines = [
        f"Hand-off views of {arguments.design}",
        "",
        f"Made from {arguments.layout} (database sha256 {checksum(arguments.layout)[:16]}),",
        f"with the scripts of commit {commit}. Liberty and SDC files count in ps and fF,",
        "SPEF files in ns and pF.",
        "",
    ]
    header = ("file", "bytes", "sha256", "contents")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join([row[0].ljust(widths[0]), row[1].rjust(widths[1]), row[2].ljust(widths[2]), row[3]]))
    with open(os.path.join(arguments.folder, "MANIFEST.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} views listed")


if __name__ == "__main__":
    main()
