#!/usr/bin/env python3
"""Four-state simulation models of the standard cells that a netlist uses, from the Liberty functions."""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
GROUP = re.compile(r"^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_]+)\s*:\s*"?([^";]*)"?\s*;')


def used_cells(netlist):
    cells = set()
    with open(netlist) as source:
        for line in source:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "reg", "assign"):
                cells.add(match.group(1))
    return cells


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.storage = None
        self.gating = None


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    with opener(path, "rt") as source:
        for line in source:
            opens = line.count("{")
            closes = line.count("}")
            depth = len(stack)

            # Timing and power tables sit below the pin level and are skipped.
            if depth > 3 and not opens and not closes:
                continue

            if opens:
                match = GROUP.match(line)
                kind, argument = (match.group(1), match.group(2).strip()) if match else ("", "")
                if kind == "cell" and depth == 1:
                    name = argument.strip('"')
                    cell = Cell(name) if name in wanted else None
                    if cell:
                        cells[name] = cell
                elif cell and depth == 2 and kind == "pin":
                    cell.pins[argument.strip('"')] = {}
                elif cell and depth == 2 and kind in ("ff", "latch"):
                    variables = [item.strip() for item in argument.split(",")]
                    cell.storage = {"kind": kind, "variables": variables}
                stack.append((kind, argument.strip('"')))
                for _ in range(opens - 1):
                    stack.append(("", ""))
            elif cell and not closes:
                match = ATTRIBUTE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell.gating = value
                    elif depth == 3 and stack[-1][0] == "pin":
                        cell.pins[stack[-1][1]][key] = value
                    elif depth == 3 and stack[-1][0] in ("ff", "latch"):
                        cell.storage[key] = value

            for _ in range(closes):
                if stack:
                    kind, _argument = stack.pop()
                    if kind == "cell":
                        cell = None


def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&|+^()]", text)


def expression(text):
    """Translate a Liberty Boolean expression into Verilog."""
    items = tokens(text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        item = take()
        if item == "!":
            return "~" + primary()
        if item == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced expression: {text}")
            value = "(" + inner + ")"
        elif item in ("0", "1"):
            value = "1'b" + item
        elif re.match(r"[A-Za-z_]", item):
            value = item
        else:
            raise ValueError(f"unexpected '{item}' in {text}")
        while peek() == "'":
            take()
            value = "~" + value
        return value

    # Liberty binds ^ tighter than AND, and Verilog the other way round, so
    # every XOR is written in parentheses.
    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and (re.match(r"[A-Za-z_01!(]", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return " & ".join(terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return " | ".join(terms)

    result = disjunction()
    if peek() is not None:
        raise ValueError(f"trailing text in {text}")
    return result


def model(cell):
    inputs = sorted(pin for pin, data in cell.pins.items() if data.get("direction") == "input")
    outputs = sorted(pin for pin, data in cell.pins.items() if data.get("direction") == "output")
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    for pin in outputs:
        lines.append(f"  output {pin};")
    for pin in inputs:
        lines.append(f"  input {pin};")

    # A clock edge to or from X updates the state only where the new value
    # agrees with the old, and an enable at X does the same for a latch.
    if cell.gating is not None:
        if cell.gating != "latch_posedge_precontrol":
            raise ValueError(f"{cell.name}: clock gate of kind {cell.gating}")
        clock = next(pin for pin, data in cell.pins.items() if data.get("clock_gate_clock_pin") == "true")
        enables = [pin for pin, data in cell.pins.items()
                   if data.get("clock_gate_enable_pin") == "true" or data.get("clock_gate_test_pin") == "true"]
        state = next(pin for pin, data in cell.pins.items() if data.get("direction") == "internal")
        lines.append(f"  reg {state};")
        lines.append(f"  wire enable_next = {' | '.join(sorted(enables))};")
        lines.append(f"  always @(*)")
        lines.append(f"    if ({clock} === 1'b0) {state} = enable_next;")
        lines.append(f"    else if ({clock} !== 1'b1 && {state} !== enable_next) {state} = 1'bx;")
    elif cell.storage is not None:
        first, second = cell.storage["variables"]
        lines.append(f"  reg {first};")
        lines.append(f"  wire {second} = ~{first};")
        # Flip-flops update through nonblocking assignments, so a zero-delay
        # clock tree settles completely before any register changes.
        if cell.storage["kind"] == "ff":
            clock = expression(cell.storage["clocked_on"])
            lines.append(f"  wire clock_event = {clock};")
            lines.append(f"  wire next_value = {expression(cell.storage['next_state'])};")
            lines.append(f"  always @(posedge clock_event)")
            lines.append(f"    {first} <= (clock_event === 1'b1) ? next_value : (({first} === next_value) ? {first} : 1'bx);")
        else:
            lines.append(f"  wire enable = {expression(cell.storage['enable'])};")
            lines.append(f"  wire next_value = {expression(cell.storage['data_in'])};")
            lines.append(f"  always @(*)")
            lines.append(f"    if (enable === 1'b1) {first} = next_value;")
            lines.append(f"    else if (enable !== 1'b0 && {first} !== next_value) {first} = 1'bx;")
        for key in ("clear", "preset"):
            if key in cell.storage:
                raise ValueError(f"{cell.name}: {key} is not modelled")

    for pin in outputs:
        function = cell.pins[pin].get("function") or cell.pins[pin].get("state_function")
        if function is None:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--external", action="append", default=[], help="cells modelled elsewhere (macros)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    wanted = set().union(*(used_cells(netlist) for netlist in arguments.netlist)) - set(arguments.external)
    cells = {}
    for path in arguments.lib:
        read_liberty(path, wanted, cells)
    missing = sorted(wanted - set(cells))
    if missing:
        print(f"FAIL no Liberty cell for {len(missing)} netlist cells: {' '.join(missing[:10])}")
        return 1

    with open(arguments.output, "w") as output:
        output.write("// Generated by tests/netlist/cell_models.py from the Liberty files below; do not edit.\n")
        for path in arguments.lib:
            output.write(f"//   {path}\n")
        for name in sorted(cells):
            output.write("\n" + model(cells[name]))
    print(f"cell models: {len(cells)} cells written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
