#!/usr/bin/env python3
"""Gate-level simulation models of the kit cells in all three threshold voltages"""

import argparse
import os
import re
import sys

# The kit ships behavioural models for RVT only. LVT and SLVT cells have the same
# function, so their modules are copies under the other suffixes.
SOURCES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
SUFFIXES = ["R", "L", "SL"]


# The delayed_* copies of the inputs are driven only by the timing checks, which
# are left out. Tie each to its pin so the function works without them.
def untimed(module):
    module = re.sub(r"\bspecify\b.*?\bendspecify\b", "", module, flags=re.S)
    delayed = []
    for declaration in re.findall(r"\bwire\s+([^;]*delayed_[^;]*);", module):
        delayed += [name.strip() for name in declaration.split(",") if name.strip().startswith("delayed_")]
    if not delayed:
        return module
    ties = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in delayed)
    return re.sub(r"\bendmodule\b", ties + "endmodule", module, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform")
    parser.add_argument("output")
    arguments = parser.parse_args()

    model_dir = os.path.join(arguments.platform, "verilog", "stdcell")
    text = []
    for name in SOURCES:
        path = os.path.join(model_dir, name)
        if not os.path.isfile(path):
            sys.exit(f"cell_models: no {path}")
        with open(path) as source:
            text.append(source.read())
    text = "\n".join(text)
    text = re.sub(r"\bmodule\b.*?\bendmodule\b", lambda match: untimed(match.group(0)), text, flags=re.S)

    copies = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text) for suffix in SUFFIXES]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write(f"// Written by scripts/cell_models.py from {model_dir}\n")
        output.write("\n".join(copies))


if __name__ == "__main__":
    main()
