#!/usr/bin/env python3
"""Writes a wrapper module that holds one instance of the block, with every port brought out"""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of the block, whose port declarations are copied")
    parser.add_argument("output")
    parser.add_argument("--module", default="bae")
    parser.add_argument("--wrapper", default="bae_wrapper")
    arguments = parser.parse_args()

    declarations = []
    inside = False
    with open(arguments.netlist) as netlist:
        for line in netlist:
            if line.startswith(f"module {arguments.module} ") or line.startswith(f"module {arguments.module}("):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = DECLARATION.match(line)
                if match:
                    declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not declarations:
        sys.exit(f"handoff_wrapper: no ports of module {arguments.module} in {arguments.netlist}")

    names = [name for _, _, name in declarations]
    lines = [f"module {arguments.wrapper} ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  {arguments.module} u_block ({connections});", "endmodule", ""]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"handoff_wrapper: {len(names)} ports of {arguments.module}")


if __name__ == "__main__":
    main()
