#!/usr/bin/env python3
# Patched copy of the frozen sources for an ECO, with its own design.json
#
# The RTL, testbench, model and constraints of the frozen release stay as they
# are. The copy takes rtl/, tb/ and constraints/, applies the ECO's patch, and
# gets a design.json whose paths point into the copy, so that synthesis and
# sign-off read the patched files from the project's root.

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    folder = arguments.folder
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for tree in ("rtl", "tb", "constraints"):
        shutil.copytree(tree, os.path.join(folder, tree))
    shutil.copy("design.json", os.path.join(folder, "design.json"))

    with open(arguments.patch) as patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", folder],
                                stdin=patch, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or "FAILED" in result.stdout or "rejects" in result.stdout:
        sys.stderr.write(result.stderr)
        sys.exit(f"eco_source: {arguments.patch} does not apply to the frozen sources")

    # Paths in the copy, seen from the project's root
    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            return os.path.join(folder, path)
        return path

    path = os.path.join(folder, "design.json")
    with open(path) as source:
        design = json.load(source)
    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for name in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not os.path.isfile(name):
            sys.exit(f"eco_source: {name} is missing from the copy")
    with open(path, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    print(f"eco_source: {arguments.patch} applied in {folder}")


if __name__ == "__main__":
    main()
