#!/usr/bin/env python3
"""Copies of a netlist with one fault, for the bad-input cases of the netlist checks."""

import argparse
import re
import sys

import scan_chains


def flop_at(instances, drivers, chain, position):
    members, _parity = scan_chains.trace(instances, drivers, chain)
    flops = [name for kind, name in members if kind == "flop"]
    return flops[position]


def set_pin(statements, instance, pin, value):
    """Connect one pin of one instance to value, and return the net it had."""
    for index, statement in enumerate(statements):
        match = scan_chains.STATEMENT.match(statement.replace("endmodule", ""))
        if not match or scan_chains.clean(match.group(2)) != instance:
            continue
        connection = re.compile(r"(\." + pin + r"\s*\(\s*)((?:\\\S+\s*)|[^()]*?)(\s*\))")
        found = connection.search(statement)
        if not found:
            raise ValueError(f"{instance} has no {pin} connection")
        statements[index] = statement[:found.start(2)] + value + statement[found.end(2):]
        return found.group(2)
    raise ValueError(f"no instance {instance}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("edit", choices=["tie_scan_enable", "swap_scan_inputs", "tie_pin"])
    parser.add_argument("places", nargs="+",
                        help="chain and position of each flop, or for tie_pin an instance, its pin and 0 or 1")
    arguments = parser.parse_args()

    instances, drivers = scan_chains.read_netlist(arguments.netlist)
    with open(arguments.netlist) as source:
        statements = source.read().split(";")

    if arguments.edit == "tie_pin":
        instance, pin, value = arguments.places
        if value not in ("0", "1"):
            raise ValueError(f"tie_pin value {value} is neither 0 nor 1")
        net = set_pin(statements, instance, pin, "1'b" + value)
        print(f"{pin} of {instance} tied to {value}, cut from {net}")
    elif arguments.edit == "tie_scan_enable":
        chain, position = map(int, arguments.places)
        flop = flop_at(instances, drivers, chain, position)
        set_pin(statements, flop, "SE", "1'b0")
        print(f"scan enable of {flop} (chain {chain}, position {position}) tied low")
    else:
        places = list(map(int, arguments.places))
        first = flop_at(instances, drivers, *places[0:2])
        second = flop_at(instances, drivers, *places[2:4])
        first_input = set_pin(statements, first, "SI", "1'b0")
        second_input = set_pin(statements, second, "SI", first_input)
        set_pin(statements, first, "SI", second_input)
        print(f"scan inputs of {first} and {second} swapped")

    with open(arguments.output, "w") as output:
        output.write(";".join(statements))
    return 0


if __name__ == "__main__":
    sys.exit(main())
