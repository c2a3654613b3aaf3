#!/usr/bin/env python3
"""SLVT share of the standard cells, and flops and clock cells on LVT, from a netlist or DEF"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CLOCK_PORTS = ["clk_core", "clk_emu", "clk_host", "clk_ring"]
LISTED = 10


def threshold(master):
    match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", master)
    return match.group(1) if match else None


def clock_cells(design, masters, ports):
    """Cells that carry a clock from the ports to the clock pins of registers and macros"""
    found = set()
    nets = [design.ports[port] for port in ports if port in design.ports]
    missing = [port for port in ports if port not in design.ports]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.loads.get(net, []):
            master = masters[design.cells[inst]]
            if master.is_block:
                continue
            if SEQUENTIAL.match(master.name) and not master.name.startswith("ICG"):
                continue
            if master.name.startswith("ICG") and pin != "CLK":
                continue
            if inst not in found:
                found.add(inst)
                nets += [output_net for output, output_net in design.pins[inst].items()
                         if output in master.outputs and output_net]
    return found, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    arguments = parser.parse_args()

    try:
        masters = netlist.read_lefs(netlist.kit_lefs(arguments.platform))
        design = netlist.read_layout(arguments.layout, masters, "bae")
    except netlist.CheckError as error:
        netlist.fail_to_run("slvt_share_pct", str(error))

    counts = {"L": 0, "R": 0, "SL": 0}
    wrong_flops = []
    unknown = []
    for inst, name in design.cells.items():
        master = masters[name]
        if not master.is_logic:
            continue
        vt = threshold(name)
        if vt not in counts:
            unknown.append(inst)
            continue
        counts[vt] += 1
        if SEQUENTIAL.match(name) and vt != "L":
            wrong_flops.append(inst)

    clocked, missing = clock_cells(design, masters, CLOCK_PORTS)
    wrong_clock = sorted(inst for inst in clocked if threshold(design.cells[inst]) != "L")

    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 100.0
    print(f"note: {total} cells: {counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT; "
          f"{len(clocked)} cells on clock paths")
    for inst in unknown[:LISTED]:
        print(f"note: no threshold voltage known for {inst} ({design.cells[inst]})")
    for inst in wrong_flops[:LISTED]:
        print(f"note: register or clock gate not on LVT: {inst} ({design.cells[inst]})")
    for inst in wrong_clock[:LISTED]:
        print(f"note: clock cell not on LVT: {inst} ({design.cells[inst]})")
    for port in missing:
        print(f"note: no clock port {port}")

    passed = netlist.report("slvt_share_pct", share, arguments.limit, total > 0 and share <= arguments.limit, 2)
    passed &= netlist.report("registers_not_lvt", len(wrong_flops), 0, not wrong_flops)
    passed &= netlist.report("clock_cells_not_lvt", len(wrong_clock), 0, not wrong_clock and not missing)
    passed &= netlist.report("cells_of_unknown_vt", len(unknown), 0, not unknown)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
