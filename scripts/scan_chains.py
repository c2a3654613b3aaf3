#!/usr/bin/env python3
"""Scan chains of a netlist, and the verdict on a shift simulation through them"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHAINS = 16
FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND2 = re.compile(r"^AND2x")


def from_port(design, net, port):
    """True when the net is the port itself or a copy of it through buffers and
    an even number of inverters, as repair builds trees of both"""
    seen = set()
    inverted = False
    while net not in seen:
        seen.add(net)
        if port in design.port_of.get(net, []):
            return not inverted
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return False
        cell = design.cells[drivers[0][0]]
        if INVERTER.match(cell):
            inverted = not inverted
        elif not BUFFER.match(cell):
            return False
        net = design.pins[drivers[0][0]].get("A")
    return False


def trace(design, index):
    """Walks from scan_out back to scan_in: flops from the input end, and the inversion"""
    net = design.ports.get(f"scan_out[{index}]")
    if net is None:
        raise netlist.CheckError(f"no port scan_out[{index}]")
    flops = []
    inverting = False
    seen = set()
    while True:
        if net in seen:
            raise netlist.CheckError(f"chain {index} loops at net {net}")
        seen.add(net)
        ports = [port for port in design.port_of.get(net, []) if design.directions.get(port) == "input"]
        if ports:
            if ports != [f"scan_in[{index}]"]:
                raise netlist.CheckError(f"chain {index} starts at port {ports[0]}, not scan_in[{index}]")
            break
        drivers = design.drivers.get(net, [])
        if net.startswith("const:") or net in design.constants:
            raise netlist.CheckError(f"chain {index} is broken: net {net} is tied to a constant")
        if len(drivers) != 1:
            raise netlist.CheckError(f"chain {index} is broken: net {net} has {len(drivers)} drivers")
        inst, pin = drivers[0]
        master = design.cells[inst]
        connections = design.pins[inst]
        if FLOP.match(master):
            flops.append(inst)
            inverting = not inverting
            net = connections.get("SI")
        elif LATCH.match(master):
            net = connections.get("D")
        elif BUFFER.match(master):
            net = connections.get("A")
        elif INVERTER.match(master):
            inverting = not inverting
            net = connections.get("A")
        elif AND2.match(master) and from_port(design, connections.get("B"), "scan_mode"):
            # scan_out is held low outside test mode by an AND with scan_mode
            net = connections.get("A")
        elif AND2.match(master) and from_port(design, connections.get("A"), "scan_mode"):
            net = connections.get("B")
        else:
            raise netlist.CheckError(f"chain {index} is broken at {inst} ({master}, pin {pin})")
        if net is None:
            raise netlist.CheckError(f"chain {index} is broken: {inst} has an open input")
    flops.reverse()
    return flops, inverting


def stitched_lengths(path):
    """Chain lengths as the flow's stitch step printed them, in chain order"""
    lengths = []
    with netlist.open_text(path) as log:
        for line in log:
            match = re.match(r"^stitch: chain of (\d+) on (\S+)", line)
            if match:
                lengths.append(int(match.group(1)))
    return lengths


def command_trace(arguments):
    masters = netlist.read_lefs(netlist.kit_lefs(arguments.platform))
    design = netlist.read_layout(arguments.netlist, masters, "bae")
    scan_flops = {inst for inst, master in design.cells.items() if FLOP.match(master)}

    chains = []
    chained = set()
    broken = 0
    for index in range(CHAINS):
        try:
            flops, inverting = trace(design, index)
        except netlist.CheckError as error:
            print(f"note: {error}")
            chains.append(None)
            broken += 1
            continue
        chains.append((len(flops), inverting))
        doubled = chained.intersection(flops)
        if doubled:
            print(f"note: chain {index} runs through {len(doubled)} flops of another chain")
            broken += 1
        chained.update(flops)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as output:
        for index, chain in enumerate(chains):
            if chain is None:
                output.write(f"{index} broken\n")
            else:
                output.write(f"{index} {chain[0]} {int(chain[1])}\n")
        output.write(f"unchained {len(scan_flops - chained)}\n")
        output.write(f"flops {len(scan_flops)}\n")
    longest = max([chain[0] for chain in chains if chain is not None] + [0])
    print(f"scan: {len(scan_flops)} scan flops, {len(chained)} on {CHAINS - broken} whole chains, longest {longest}")
    with open(arguments.output + ".cycles", "w") as output:
        output.write(f"{longest + 64}\n")


def measured_length(shifted_in, shifted_out):
    """The delay from input to output at which every known output bit follows the input"""
    cycles = len(shifted_out)
    for delay in range(1, cycles - 16):
        for inverted in (0, 1):
            good = True
            for edge in range(delay, cycles + 1):
                bit = shifted_out[edge - 1]
                expected = str(int(shifted_in[edge - delay]) ^ inverted)
                if bit != expected:
                    good = False
                    break
            if good:
                return delay, inverted
    return None, None


def command_judge(arguments):
    chains = {}
    unchained = None
    with netlist.open_text(arguments.chains) as source:
        for line in source:
            words = line.split()
            if words[0] == "unchained":
                unchained = int(words[1])
            elif words[0].isdigit():
                chains[int(words[0])] = None if words[1] == "broken" else (int(words[1]), int(words[2]))
    if len(chains) != CHAINS or unchained is None:
        netlist.fail_to_run("scan_chains", f"{arguments.chains} does not list {CHAINS} chains")

    expected = {index: chain[0] for index, chain in chains.items() if chain is not None}
    source_name = "netlist"
    if arguments.stitch_log and os.path.isfile(arguments.stitch_log):
        stitched = stitched_lengths(arguments.stitch_log)
        if len(stitched) == CHAINS:
            expected = dict(enumerate(stitched))
            source_name = "stitch report"
        else:
            print(f"note: {arguments.stitch_log} lists {len(stitched)} chains, lengths come from the netlist")
    print(f"note: expected lengths from the {source_name}")

    shifted_in = {}
    shifted_out = {}
    done = False
    with netlist.open_text(arguments.log) as log:
        for line in log:
            words = line.split()
            if len(words) == 4 and words[0] == "SCAN" and words[2] in ("in", "out"):
                target = shifted_in if words[2] == "in" else shifted_out
                target[int(words[1])] = words[3]
            elif len(words) == 3 and words[:2] == ["SCAN", "done"]:
                done = True
    if not done or len(shifted_out) != CHAINS:
        netlist.fail_to_run("scan_shift", f"the simulation log {arguments.log} is incomplete")

    passed = True
    errors = 0
    for index in range(CHAINS):
        length, inverted = measured_length(shifted_in[index], shifted_out[index])
        target = expected.get(index)
        traced = chains[index]
        if traced is not None and target is not None:
            # Every flop inverts from SI to QN, so the chain inverts when its length is odd
            parity = traced[1]
            cycles = len(shifted_out[index])
            for edge in range(target, cycles + 1):
                bit = shifted_out[index][edge - 1]
                if bit != str(int(shifted_in[index][edge - target]) ^ parity):
                    errors += 1
        else:
            errors += len(shifted_out[index])
        good = length is not None and length == target and traced is not None and traced[0] == target
        if length is None:
            print(f"note: chain {index} output never follows its input")
        elif traced is not None and inverted != traced[1]:
            good = False
            print(f"note: chain {index} inverts {'' if inverted else 'not '}against the netlist")
        passed &= netlist.report(f"scan_chain_{index}_length", "none" if length is None else length,
                                 "none" if target is None else target, good)
    passed &= netlist.report("scan_shift_errors", errors, 0, errors == 0)
    passed &= netlist.report("scan_unchained_flops", unchained, 0, unchained == 0)
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("output")
    trace_parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("chains")
    judge_parser.add_argument("log")
    judge_parser.add_argument("--stitch-log")
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            command_trace(arguments)
        else:
            command_judge(arguments)
    except netlist.CheckError as error:
        netlist.fail_to_run(f"scan_{arguments.command}", str(error))


if __name__ == "__main__":
    main()
