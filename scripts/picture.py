#!/usr/bin/env python3
"""Draw a DEF of bae as a PNG with OpenROAD's save_image."""

import argparse
import os
import subprocess
import sys
import tempfile

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeregfile_64x64.lef",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--no-power", action="store_true", help="leave the power grid out")
    parser.add_argument("--floorplan", action="store_true",
                        help="macros and cells only, with every net left out")
    args = parser.parse_args()

    lines = [f"read_lef {os.path.join(PLATFORM, lef)}" for lef in LEFS]
    lines.append(f"read_def {os.path.abspath(args.def_file)}")
    options = ""
    if args.no_power or args.floorplan:
        options = "-display_option {Nets/Power false} -display_option {Nets/Ground false}"
    if args.floorplan:
        options += " -display_option {Nets/Signal false} -display_option {Nets/Clock false}"
    lines.append(f"save_image -width {args.width} {options} {os.path.abspath(args.png_file)}")

    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", script.name],
                                env=environment, capture_output=True, text=True, check=False)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not os.path.exists(args.png_file):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
