#!/usr/bin/env python3
# Functional patch as edits for the layout, from the patched netlist
#
# The registers whose next state the patch changes are named in a list that
# goes with the patch; registers that the layout lacks are new. For each, the
# patched netlist's cone in front of its data inputs is copied back to
# registers, macros, ports and constants, which the layout has under the same
# names, and the edits are written as Tcl data for flow/eco1_edits.tcl. Gates
# and nets of the copy get a prefix, since synthesis numbers them anew. The
# equivalence proof of the final netlist against the patched RTL shows whether
# the list was complete.

import argparse
import os
import re
import sys

import netlist


def sequential(master):
    return master.is_block or bool(master.clocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("layout", help="netlist of the frozen release's final layout")
    parser.add_argument("registers", help="patterns of the registers whose logic changes, * as wildcard")
    parser.add_argument("output", help="Tcl file of the edits")
    parser.add_argument("--top", default="bae")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    arguments = parser.parse_args()
    prefix = arguments.prefix

    masters = netlist.read_lefs(netlist.kit_lefs(arguments.platform))
    patched = netlist.read_verilog(arguments.patched, arguments.top)
    patched.connect_graph(masters)
    layout = netlist.read_verilog(arguments.layout, arguments.top)

    registers_in = {inst for inst, cell in patched.cells.items()
                    if sequential(masters[cell]) and not masters[cell].is_block and not cell.startswith("ICG")}
    added = {inst for inst in registers_in if inst not in layout.cells}
    for inst, cell in patched.cells.items():
        if sequential(masters[cell]) and inst not in registers_in and inst not in layout.cells:
            sys.exit(f"eco_cones: the patch adds {inst} ({cell}), which the ECO does not handle")
    # Lockup latches and the clock tree's gates are the layout's own
    for inst, cell in layout.cells.items():
        if (cell in masters and sequential(masters[cell]) and not masters[cell].is_block
                and not cell.startswith("ICG") and not inst.startswith(("scan_lockup_", "scan_hop_"))
                and inst not in patched.cells):
            sys.exit(f"eco_cones: the patch removes or renames {inst} ({cell}), which the ECO does not handle")

    patterns = []
    with open(arguments.registers) as source:
        for line in source:
            line = line.split("#")[0].strip()
            if line:
                patterns.append((line, re.compile(re.escape(line).replace(r"\*", ".*") + "$")))
    changed = {}
    for text, pattern in patterns:
        matched = [inst for inst in registers_in - added if pattern.match(inst)]
        if not matched:
            sys.exit(f"eco_cones: {text} matches no register of the layout")
        for inst in matched:
            master = masters[patched.cells[inst]]
            changed[inst] = sorted(pin for pin, net in patched.pins[inst].items()
                                   if pin not in master.outputs and pin not in master.clocks and net is not None)

    cells = {}
    nets = set()
    connections = []

    def inputs_of(inst):
        master = masters[patched.cells[inst]]
        return sorted((pin, net) for pin, net in patched.pins[inst].items() if pin not in master.outputs)

    def reference(net):
        """The layout's name for a net of the patched netlist, copying its cone as needed"""
        if net is None:
            sys.exit("eco_cones: an input of the cone is open")
        if net.startswith("const:"):
            return "const:" + ("1" if net.endswith("1") else "0")
        if net in patched.constants:
            return "const:" + ("1" if patched.constants[net].endswith("1") else "0")
        drivers = patched.drivers.get(net, [])
        if not drivers:
            if net in patched.port_of:
                return "port:" + patched.port_of[net][0]
            sys.exit(f"eco_cones: net {net} has no driver")
        inst, pin = drivers[0]
        if sequential(masters[patched.cells[inst]]):
            if inst in added:
                nets.add(prefix + net)
                return "new:" + prefix + net
            return f"pin:{inst}/{pin}"
        if inst not in cells:
            cells[inst] = patched.cells[inst]
            for output_pin, output_net in patched.pins[inst].items():
                if output_pin in masters[patched.cells[inst]].outputs and output_net is not None:
                    nets.add(prefix + output_net)
                    connections.append((prefix + inst, output_pin, "new:" + prefix + output_net))
            for input_pin, input_net in inputs_of(inst):
                connections.append((prefix + inst, input_pin, reference(input_net)))
        return "new:" + prefix + net

    sys.setrecursionlimit(100000)
    rewired = []
    for inst in sorted(changed):
        for pin in changed[inst]:
            rewired.append((inst, pin, reference(patched.pins[inst][pin])))

    # New registers, and the existing registers on each one's clock net
    clock_groups = {}
    for inst, cell in patched.cells.items():
        for pin in masters[cell].clocks:
            net = patched.pins[inst].get(pin)
            if net is not None and inst not in added and not masters[cell].name.startswith("ICG"):
                clock_groups.setdefault(net, []).append(inst)
    registers = []
    for inst in sorted(added):
        master = masters[patched.cells[inst]]
        pins = []
        clock = None
        for pin, net in inputs_of(inst):
            if pin in master.clocks:
                clock = net
            else:
                pins.append((pin, reference(net)))
        for pin, net in patched.pins[inst].items():
            if pin in master.outputs and net is not None:
                nets.add(prefix + net)
                pins.append((pin, "new:" + prefix + net))
        if not clock_groups.get(clock):
            sys.exit(f"eco_cones: no existing register shares the clock {clock} of {inst}")
        registers.append((inst, patched.cells[inst], pins, clock))

    def braced(text):
        return "{" + text + "}"

    with open(arguments.output, "w") as target:
        target.write(f"# Generated by scripts/eco_cones.py from {arguments.patched}, {arguments.layout} "
                     f"and {arguments.registers}\n")
        target.write(f"# {len(rewired)} inputs rewired, {len(registers)} new registers, {len(cells)} new gates\n")
        target.write("set eco_cells {\n")
        for inst in sorted(cells):
            target.write(f"    {braced(prefix + inst)} {cells[inst]}\n")
        target.write("}\nset eco_nets {\n")
        for net in sorted(nets):
            target.write(f"    {braced(net)}\n")
        target.write("}\nset eco_connections {\n")
        for inst, pin, ref in connections:
            target.write(f"    {braced(inst)} {braced(pin)} {braced(ref)}\n")
        target.write("}\nset eco_rewired {\n")
        for inst, pin, ref in rewired:
            target.write(f"    {braced(inst)} {braced(pin)} {braced(ref)}\n")
        target.write("}\nset eco_registers {\n")
        for inst, cell, pins, clock in registers:
            text = " ".join(f"{braced(pin)} {braced(ref)}" for pin, ref in pins)
            target.write(f"    {braced(inst)} {cell} {braced(text)} {braced(clock)}\n")
        target.write("}\nset eco_clock_groups {\n")
        for clock in sorted({entry[3] for entry in registers}):
            target.write(f"    {braced(clock)} {braced(' '.join(braced(name) for name in sorted(clock_groups[clock])))}\n")
        target.write("}\n")
    print(f"eco_cones: {len(rewired)} inputs rewired on {len(changed)} registers, "
          f"{len(registers)} new registers, {len(cells)} new gates")


if __name__ == "__main__":
    main()
