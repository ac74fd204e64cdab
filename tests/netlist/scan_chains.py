#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan output back to its scan input."""

import argparse
import re
import sys

CHAINS = 16
LOCKUP_LATCHES = 2

# Markers are shifted in at 16 + 8c (see the testbench), and every chain must
# show its marker with some margin before the shift ends.
MARKER_LAST = 16 + 8 * (CHAINS - 1)
SHIFT_MARGIN = 64

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out", "rd_out"}

# cells that a chain may pass through: input pin, inverts, kind
PATH_CELLS = [
    (re.compile(r"^(BUF|HB)"), "A", False, "buffer"),
    (re.compile(r"^(INV|CKINV)"), "A", True, "inverter"),
    (re.compile(r"^SDF[HL]x"), "SI", True, "flop"),
    (re.compile(r"^D[HL]Lx"), "D", False, "latch"),
]

STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and net -> driving (instance, pin)."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    instances = {}
    drivers = {}
    for statement in text.split(";"):
        statement = statement.replace("endmodule", "")
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    raise ValueError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    return instances, drivers


def trace(instances, drivers, chain):
    """Flops and latches of one chain in shift order, and its inversion parity."""
    members, parity = trace_parities(instances, drivers, chain)
    return [(kind, name) for kind, name, _parity in members], parity


def trace_parities(instances, drivers, chain):
    """As trace, with each member's parity from its output to the scan output."""
    net = f"scan_out[{chain}]"
    members = []
    inversions = 0
    for _ in range(1000000):
        port = re.match(r"^scan_in\[(\d+)\]$", net)
        if port:
            if int(port.group(1)) != chain:
                raise ValueError(f"chain {chain} starts at scan_in[{port.group(1)}]")
            return list(reversed(members)), inversions % 2
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        name, _pin = drivers[net]
        cell, pins = instances[name]
        for pattern, input_pin, inverts, kind in PATH_CELLS:
            if pattern.match(cell):
                break
        else:
            raise ValueError(f"chain {chain} passes through {cell} {name}")
        if kind in ("flop", "latch"):
            members.append((kind, name, inversions % 2))
        inversions += inverts
        if input_pin not in pins:
            raise ValueError(f"chain {chain}: {cell} {name} has no {input_pin} connection")
        net = pins[input_pin]
    raise ValueError(f"chain {chain} does not end")


def read_report(path):
    chains = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            kind = "latch" if fields[1] == "lockup" else "flop"
            chains.setdefault(int(fields[0]), []).append((kind, fields[2].replace("\\", "")))
    return chains


def command_trace(arguments):
    failures = 0
    instances, drivers = read_netlist(arguments.netlist)
    traced = {}
    for chain in range(CHAINS):
        try:
            traced[chain] = trace(instances, drivers, chain)
        except ValueError as error:
            print(f"FAIL {error}")
            failures += 1

    # Spare flip-flops are tied off and stay off the chains.
    flops_in_netlist = sum(1 for name, (cell, _pins) in instances.items()
                           if PATH_CELLS[2][0].match(cell) and not name.startswith("spare_"))
    flops_in_chains = sum(kind == "flop" for members, _parity in traced.values() for kind, _name in members)
    latches = sum(kind == "latch" for members, _parity in traced.values() for kind, _name in members)
    if len(traced) == CHAINS and flops_in_chains != flops_in_netlist:
        print(f"FAIL chains hold {flops_in_chains} of the netlist's {flops_in_netlist} scan flops")
        failures += 1
    if latches != LOCKUP_LATCHES:
        print(f"FAIL {latches} lockup latches in the chains, the interface names {LOCKUP_LATCHES}")
        failures += 1
    lengths = [sum(kind == "flop" for kind, _name in members) for members, _parity in traced.values()]
    if lengths and max(lengths) - min(lengths) > 1:
        print(f"FAIL chain lengths range from {min(lengths)} to {max(lengths)}, more than one apart")
        failures += 1

    # cross-check with the stitching report
    try:
        report = read_report(arguments.report)
    except (OSError, ValueError) as error:
        print(f"FAIL stitching report: {error}")
        report = None
        failures += 1
    if report is not None:
        if sorted(report) != list(range(CHAINS)):
            print(f"FAIL stitching report lists chains {sorted(report)}")
            failures += 1
        for chain, (members, _parity) in sorted(traced.items()):
            listed = report.get(chain, [])
            if members != listed:
                first = next((i for i, pair in enumerate(zip(members, listed)) if pair[0] != pair[1]),
                             min(len(members), len(listed)))
                print(f"FAIL chain {chain}: netlist and stitching report differ from position {first} "
                      f"({len(members)} and {len(listed)} members)")
                failures += 1

    with open(arguments.expected, "w") as output:
        for chain, (members, parity) in sorted(traced.items()):
            length = sum(kind == "flop" for kind, _name in members)
            output.write(f"chain {chain} length {length} parity {parity}\n")
            print(f"chain {chain}: {length} flops, {len(members) - length} lockup latches, "
                  f"scan_out is scan_in {'inverted' if parity else 'as shifted in'}")
        if lengths:
            output.write(f"shift_cycles {max(lengths) + MARKER_LAST + SHIFT_MARGIN}\n")
    if failures == 0:
        print(f"PASS {CHAINS} chains traced in {arguments.netlist}, {flops_in_chains} flops and {latches} "
              f"lockup latches, lengths {min(lengths)} to {max(lengths)}, as the stitching report lists them")
    return 1 if failures else 0


def command_compare(arguments):
    failures = 0
    expected = {}
    with open(arguments.expected) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "chain":
                expected[int(fields[1])] = (int(fields[3]), int(fields[5]))
    observed = {}
    with open(arguments.log) as source:
        for line in source:
            if line.startswith("CHAIN "):
                fields = line.split()
                chain = int(fields[1])
                if chain in observed:
                    print(f"FAIL chain {chain} reported twice by the simulation")
                    failures += 1
                observed[chain] = (fields[3], fields[5])

    for chain in range(CHAINS):
        if chain not in expected:
            print(f"FAIL chain {chain}: no length traced from the netlist")
            failures += 1
            continue
        length, parity = expected[chain]
        if chain not in observed:
            print(f"FAIL chain {chain}: not reported by the simulation")
            failures += 1
            continue
        seen_length, seen_parity = observed[chain]
        if seen_length != str(length) or seen_parity != str(parity):
            print(f"FAIL chain {chain}: shifted with length {seen_length} and parity {seen_parity}, "
                  f"the netlist gives {length} and {parity}")
            failures += 1
        else:
            print(f"PASS chain {chain}: length {length}, parity {parity}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--netlist", required=True)
    tracing.add_argument("--report", required=True)
    tracing.add_argument("--expected", required=True)
    comparing = commands.add_parser("compare")
    comparing.add_argument("--expected", required=True)
    comparing.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    return command_compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
