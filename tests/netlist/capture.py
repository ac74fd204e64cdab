#!/usr/bin/env python3
"""Scan capture of the final netlist against the synthesized netlist, flop by flop."""

import argparse
import itertools
import json
import random
import re
import sys

import cell_models
import scan_chains

CHAINS = scan_chains.CHAINS
REFERENCE_FLOP = re.compile(r"^DFFHQNx\d+_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\d+_ASAP7_75t_")
SPARE_PREFIX = "spare_"
SPARE_TIE = re.compile(r"^TIELOx\d+_ASAP7_75t_")
MACROS = {
    "fakeregfile_128x64": (128, 64, "rdata_out"),
    "fakeram_32x46": (32, 46, "rd_out"),
}

# Random patterns load every flop and drive every data input with a one at
# the given rate (per mille). Built patterns then fix the flops and inputs
# that open, or close, each enable that no earlier pattern set that way, as
# many as agree in one pattern, with the resets high. The last pattern holds
# all three reset ports low at the capture edge, which opens every gate whose
# enable has a reset term, since test mode bypasses the reset synchronizers.
RANDOM_PATTERNS = [("random", 500), ("dense", 900), ("sparse", 100)]
BUILT_PATTERNS = 30
SEARCH_TRIES = 200
JUSTIFY_STEPS = 20000
JUSTIFY_BRANCHES = 3
BATCH_PATTERNS = 24
RESET_PORTS = ("core_rst_n", "cfg_rst_n", "tp_rst_n")
HELD_PORTS = {"core_clk": 0, "cfg_clk": 0, "scan_clk": 0, "test_mode": 1, "scan_en": 0}


def python_expression(verilog):
    """A cell function from cell_models.expression as a Python expression on 0 and 1."""
    text = verilog.replace("1'b0", "0").replace("1'b1", "1").replace("~~", "")
    # Subtraction binds tighter than &, ^ and |, as ~ does in Verilog.
    return text.replace("~", "1-")


def connected_nets(text):
    if text.startswith("{"):
        return [scan_chains.clean(net) for net in text.strip("{} ").split(",")]
    return [scan_chains.clean(text)]


def input_bits(netlist):
    """Input port bits of the netlist's top module, in declaration order."""
    bits = []
    with open(netlist) as source:
        for line in source:
            match = re.match(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", line)
            if match:
                if match.group(1) is None:
                    bits.append(match.group(3))
                else:
                    high, low = int(match.group(1)), int(match.group(2))
                    bits += [f"{match.group(3)}[{bit}]" for bit in range(low, high + 1)]
            elif re.match(r"^\s*(wire|endmodule)\b", line):
                break
    return bits


class Cones:
    """Combinational cones of the synthesized netlist, evaluated on 0 and 1.

    A cone ends at flop outputs (flop:NAME, the flop's QN), input ports
    (in:BIT) and macro outputs (macro:NET). Macro outputs are not set by a
    pattern, so searches draw them at random.
    """

    def __init__(self, instances, cells, inputs):
        self.instances = instances
        self.functions = {}
        for name, cell in cells.items():
            if cell.storage is None and cell.gating is None:
                self.functions[name] = {pin: python_expression(cell_models.expression(data["function"]))
                                        for pin, data in cell.pins.items()
                                        if data.get("direction") == "output" and "function" in data}
        self.drivers = {bit: ("constant", HELD_PORTS[bit]) if bit in HELD_PORTS else ("free", "in:" + bit)
                        for bit in inputs}
        for name, (cell, pins) in instances.items():
            if cell in MACROS:
                for net in connected_nets(pins.get(MACROS[cell][2], "")):
                    self.drivers[net] = ("free", "macro:" + net)
            elif REFERENCE_FLOP.match(cell):
                self.drivers[pins["QN"]] = ("free", "flop:" + name)
            elif CLOCK_GATE.match(cell):
                self.drivers[pins["GCLK"]] = ("constant", 0)
            elif cell in self.functions:
                for pin in self.functions[cell]:
                    if pin in pins:
                        self.drivers[pins[pin]] = ("cell", name, pin)

    def compile(self, net):
        """A function of a dict of cone inputs, and the list of those inputs."""
        lines = []
        support = []
        names = {}

        def value(current):
            if current in names:
                return names[current]
            driver = self.drivers.get(current, ("free", "macro:" + current))
            if driver[0] == "constant":
                names[current] = str(driver[1])
            elif driver[0] == "free":
                support.append(driver[1])
                names[current] = f"s[{driver[1]!r}]"
            else:
                _kind, instance, pin = driver
                cell, pins = self.instances[instance]
                template = self.functions[cell][pin]
                # Pins in order of appearance, not a set, so that the cone's
                # inputs and every draw from the seed repeat from run to run.
                used = dict.fromkeys(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", template))
                arguments = {name: value(pins[name]) for name in used}
                names[current] = f"v{len(lines)}"
                lines.append(f"  v{len(lines)} = " + re.sub(r"[A-Za-z_][A-Za-z0-9_]*",
                                                            lambda match: arguments[match.group(0)], template))
            return names[current]

        result = value(net)
        namespace = {}
        exec("def cone(s):\n" + "\n".join(lines + [f"  return {result}"]), namespace)
        return namespace["cone"], support


def cubes(template, pins, target):
    """Smallest partial input assignments that force a cell's output to target."""
    function = eval("lambda " + ", ".join(pins) + ": " + template) if pins else (lambda: eval(template))
    found = []
    for size in range(len(pins) + 1):
        for chosen in itertools.combinations(pins, size):
            for values in itertools.product((0, 1), repeat=size):
                cube = dict(zip(chosen, values))
                if any(all(cube.get(pin) == value for pin, value in other.items()) for other in found):
                    continue
                rest = [pin for pin in pins if pin not in cube]
                if all(function(**cube, **dict(zip(rest, completion))) == target
                       for completion in itertools.product((0, 1), repeat=len(rest))):
                    found.append(cube)
    return found


class Justifier:
    """Backtrace of a net to a value through the cells' smallest input cubes."""

    def __init__(self, cones, generator):
        self.cones = cones
        self.generator = generator
        self.cubes = {}
        self.steps = 0

    def cell_cubes(self, cell, pin, target):
        key = (cell, pin, target)
        if key not in self.cubes:
            template = self.cones.functions[cell][pin]
            pins = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", template)))
            self.cubes[key] = sorted(cubes(template, pins, target), key=len)
        return self.cubes[key]

    def justify(self, net, target, assigned):
        self.steps += 1
        if self.steps > JUSTIFY_STEPS:
            return False
        driver = self.cones.drivers.get(net, ("free", "macro:" + net))
        if driver[0] == "constant":
            return driver[1] == target
        if driver[0] == "free":
            if driver[1].startswith("macro:"):
                return False
            if driver[1] in assigned:
                return assigned[driver[1]] == target
            assigned[driver[1]] = target
            return True
        _kind, instance, pin = driver
        cell, pins = self.cones.instances[instance]
        options = self.cell_cubes(cell, pin, target)
        # Small cubes first, in random order within one size.
        order = sorted(options, key=lambda cube: (len(cube), self.generator.random()))
        for cube in order[:JUSTIFY_BRANCHES]:
            saved = dict(assigned)
            if all(self.justify(pins[input_pin], value, assigned) for input_pin, value in cube.items()):
                return True
            assigned.clear()
            assigned.update(saved)
        return False


def search(cone, support, fixed, target, generator, justifier, net):
    """Values of cone inputs, beyond those fixed, that give the target, or None.

    A backtrace proposes values for a few inputs, which are kept if the cone
    gives the target with every other input at random in eight draws. Every
    other attempt loads the whole cone at random instead and keeps it all.
    """
    free = [name for name in support if name not in fixed and not name.startswith("macro:")]
    drawn = [name for name in support if name.startswith("macro:")]

    def holds(chosen, draws):
        for _draw in range(draws):
            trial = dict(fixed)
            trial.update(chosen)
            density = generator.choice((0.1, 0.5, 0.9))
            for name in free:
                trial.setdefault(name, int(generator.random() < density))
            for name in drawn:
                trial[name] = generator.getrandbits(1)
            if cone(trial) != target:
                return False
        return True

    for attempt in range(SEARCH_TRIES):
        if attempt % 2 == 0:
            justifier.steps = 0
            proposed = dict(fixed)
            if justifier.justify(net, target, proposed):
                chosen = {name: value for name, value in proposed.items() if name not in fixed}
                if holds(chosen, 8):
                    return chosen
        else:
            density = generator.choice((0.1, 0.3, 0.5, 0.7, 0.9))
            chosen = {name: int(generator.random() < density) for name in free}
            if holds(chosen, 3):
                return chosen
    return None


def build_patterns(cones, enables, flops, inputs, generator, log):
    """Random, built and reset patterns, each a dict of flop and input values."""
    compiled = {gate: cones.compile(net) for gate, net in enables.items()}
    justifier = Justifier(cones, generator)
    seen = {1: set(), 0: set()}
    patterns = []

    def complete(name, fixed, density, reset):
        values = dict(fixed)
        for flop in flops:
            values.setdefault("flop:" + flop, int(generator.random() * 1000 < density))
        for bit in inputs:
            if bit in RESET_PORTS:
                values["in:" + bit] = 0 if reset else 1
            elif bit not in HELD_PORTS:
                values.setdefault("in:" + bit, int(generator.random() * 1000 < density))
        # predicted enables, with the macro outputs at random
        for gate, (cone, support) in compiled.items():
            trial = {name: values.get(name, generator.getrandbits(1)) for name in support}
            seen[cone(trial)].add(gate)
        patterns.append((name, values))

    for name, density in RANDOM_PATTERNS:
        complete(name, {}, density, False)
    for target, word in ((1, "open"), (0, "closed")):
        for number in range(1, BUILT_PATTERNS + 1):
            missing = sorted(set(enables) - seen[target])
            if not missing:
                break
            fixed = {"in:" + bit: 1 for bit in RESET_PORTS}
            solved = 0
            for gate in missing:
                cone, support = compiled[gate]
                found = search(cone, support, fixed, target, generator, justifier, enables[gate])
                if found is not None:
                    fixed.update(found)
                    solved += 1
            log.append(f"built pattern {word}_{number}: {solved} of {len(missing)} enables not yet {word} "
                       f"set {word} in the search")
            if solved == 0:
                break
            complete(f"{word}_{number}", fixed, 500, False)
    complete("reset", {}, 500, True)
    both = len(seen[1] & seen[0])
    log.append(f"search predicts {len(seen[1])} enables open, {len(seen[0])} closed, {both} both ways "
               f"of {len(enables)}")
    return patterns


def flop_names(instances):
    return {name for name, (cell, _pins) in instances.items() if scan_chains.PATH_CELLS[2][0].match(cell)}


def spare_cells(instances, drivers, reference_instances):
    """Spare instances of the netlist, those that a metal-only change put to
    use, and the ways in which the others are not plain spares.

    A spare must be absent from the synthesized netlist. One whose output
    logic of the design reads has been put to use: it must be a gate, and it
    is compared as part of the cones that read it. Every other spare must
    have each input tied low through a spare tie cell, and its outputs may
    drive only other spares.
    """
    spares = {name for name in instances if name.startswith(SPARE_PREFIX)}
    outputs = {net: name for name in spares for pin, net in instances[name][1].items()
               if pin in scan_chains.OUTPUT_PINS and net}
    read = set()
    for name, (cell, pins) in instances.items():
        if name in spares:
            continue
        for pin, net in pins.items():
            if net in outputs and pin not in scan_chains.OUTPUT_PINS:
                read.add(outputs[net])
    used = set(read)
    # A spare that feeds a used one is in use too.
    grown = True
    while grown:
        grown = False
        for name in spares - used:
            for pin, net in instances[name][1].items():
                if pin in scan_chains.OUTPUT_PINS and net and any(
                        net == other_net and other_pin not in scan_chains.OUTPUT_PINS
                        for other in used for other_pin, other_net in instances[other][1].items()):
                    used.add(name)
                    grown = True
                    break
    faults = []
    for name in sorted(spares):
        cell, pins = instances[name]
        if name in reference_instances:
            faults.append(f"spare {name} is also an instance of the synthesized netlist")
        if name in used:
            if scan_chains.PATH_CELLS[2][0].match(cell) or CLOCK_GATE.match(cell):
                faults.append(f"spare {name} ({cell}) is in use, but only spare gates can be compared")
            continue
        for pin, net in sorted(pins.items()):
            if pin in scan_chains.OUTPUT_PINS:
                continue
            driver = drivers.get(net)
            if driver is None or not driver[0].startswith(SPARE_PREFIX) \
                    or not SPARE_TIE.match(instances[driver[0]][0]):
                faults.append(f"spare {name} ({cell}) input {pin} is on {net or 'no net'}, not a spare tie")
    return spares, used, faults


def escaped(name):
    return "\\" + name + " "


def command_prepare(arguments):
    failures = 0
    instances, drivers = scan_chains.read_netlist(arguments.netlist)
    reference_instances, _reference_drivers = scan_chains.read_netlist(arguments.reference)

    # chains and each flop's parity to its scan output
    chains = []
    for chain in range(CHAINS):
        try:
            members, parity = scan_chains.trace_parities(instances, drivers, chain)
        except ValueError as error:
            print(f"FAIL {error}")
            failures += 1
            members, parity = [], 0
        chains.append(([(name, member_parity) for kind, name, member_parity in members if kind == "flop"], parity))

    try:
        report = scan_chains.read_report(arguments.report)
    except (OSError, ValueError) as error:
        print(f"FAIL stitching report: {error}")
        report = {}
        failures += 1
    for chain, (flops, _parity) in enumerate(chains):
        listed = [name for kind, name in report.get(chain, []) if kind == "flop"]
        if [name for name, _parity in flops] != listed:
            print(f"FAIL chain {chain}: netlist and stitching report list different flops")
            failures += 1

    # spare cells, placed after synthesis and left out of the comparison
    spares, used_spares, spare_faults = spare_cells(instances, drivers, reference_instances)
    print(f"NOTE spare cells in use: {len(used_spares)}, compared within the cones that read them")
    spares -= used_spares
    for fault in spare_faults[:10]:
        print(f"FAIL {fault}")
    if spare_faults:
        print(f"FAIL {len(spare_faults)} faults among the spare cells")
        failures += 1
    spare_flops = sorted(name for name in spares if scan_chains.PATH_CELLS[2][0].match(instances[name][0]))
    spare_gates = sorted(name for name in spares if CLOCK_GATE.match(instances[name][0]))
    print(f"NOTE spare cells left out: {len(spare_flops)} spare flops and {len(spare_gates)} spare clock gates "
          f"(of {len(spares)} spare instances), because they are placed after synthesis, are on no chain and "
          f"have every input tied low")

    # The synthesized netlist must hold every chain flop under the same name,
    # and no flop that is on no chain.
    chained = [name for flops, _parity in chains for name, _parity in flops]
    reference_flops = {name for name, (cell, _pins) in reference_instances.items() if REFERENCE_FLOP.match(cell)}
    missing = [name for name in chained if name not in reference_flops]
    extra = sorted(reference_flops - set(chained))
    unchained = sorted(flop_names(instances) - set(chained) - set(spare_flops))
    for name in missing[:10]:
        print(f"FAIL flop {name} is on a chain but not a flop of the synthesized netlist")
    for name in extra[:10]:
        print(f"FAIL flop {name} of the synthesized netlist is on no chain")
    for name in unchained[:10]:
        print(f"FAIL scan flop {name} is on no chain")
    if missing or extra or unchained:
        print(f"FAIL {len(missing)} chain flops missing from the synthesized netlist, {len(extra)} of its flops "
              f"and {len(unchained)} scan flops on no chain")
        failures += 1
    else:
        print(f"PASS all {len(chained)} chain flops are flops of the synthesized netlist under the same names")

    gates = sorted(name for name, (cell, _pins) in instances.items()
                   if CLOCK_GATE.match(cell) and name not in spares)
    reference_gates = {name for name, (cell, _pins) in reference_instances.items() if CLOCK_GATE.match(cell)}
    if set(gates) != reference_gates:
        print(f"FAIL clock gates differ: {len(set(gates) - reference_gates)} only in the netlist, "
              f"{len(reference_gates - set(gates))} only in the synthesized netlist")
        failures += 1

    macros = sorted((name, cell) for name, (cell, _pins) in instances.items() if cell in MACROS)
    reference_macros = sorted((name, cell) for name, (cell, _pins) in reference_instances.items() if cell in MACROS)
    if macros != reference_macros or len(macros) != 12:
        print(f"FAIL macros differ: {len(macros)} in the netlist, {len(reference_macros)} in the synthesized netlist")
        failures += 1

    # patterns, and the scan input bits that load them
    cells = {}
    wanted = cell_models.used_cells(arguments.reference) - set(MACROS)
    for path in arguments.lib:
        cell_models.read_liberty(path, wanted, cells)
    if wanted - set(cells):
        print(f"FAIL no Liberty cell for {' '.join(sorted(wanted - set(cells))[:10])}")
        return 1
    inputs = input_bits(arguments.reference)
    cones = Cones(reference_instances, cells, inputs)
    enables = {gate: scan_chains.clean(reference_instances[gate][1]["ENA"]) for gate in gates}
    generator = random.Random(arguments.seed)
    notes = []
    patterns = build_patterns(cones, enables, chained, inputs, generator, notes)
    for note in notes:
        print(note)

    index = {name: number for number, name in enumerate(chained)}
    shift_cycles = max((len(flops) for flops, _parity in chains), default=0)
    load_words = []
    values = []
    for _name, assignment in patterns:
        pattern_values = [assignment["flop:" + name] for name in chained]
        words = [[0] * CHAINS for _ in range(shift_cycles)]
        for chain, (flops, total_parity) in enumerate(chains):
            for position, (name, parity) in enumerate(flops):
                # The bit shifted in at edge shift_cycles - position lands in
                # the flop at that position.
                words[shift_cycles - position - 1][chain] = pattern_values[index[name]] ^ total_parity ^ parity
        load_words += words
        values += pattern_values

    folder = arguments.folder
    with open(f"{folder}/load.mem", "w") as output:
        for word in load_words:
            output.write("".join(str(bit) for bit in reversed(word)) + "\n")
    with open(f"{folder}/values.mem", "w") as output:
        output.write("\n".join(str(bit) for bit in values) + "\n")

    # synthesized netlist under its own module name, beside the final one
    with open(arguments.reference) as source:
        text, renamed = re.subn(r"^module sae\s*\(", "module sae_reference(", source.read(), flags=re.M)
    if renamed != 1:
        print(f"FAIL the synthesized netlist has {renamed} modules named sae")
        failures += 1
    with open(f"{folder}/reference.v", "w") as output:
        output.write(text)

    write_access(f"{folder}/capture_access.sv", arguments, chained, gates, macros, shift_cycles, patterns, inputs)

    layout = {
        "flops": chained,
        "chains": [[(index[name], parity) for name, parity in flops] for flops, _parity in chains],
        "gates": gates,
        "patterns": [name for name, _assignment in patterns],
        "shift_cycles": shift_cycles,
    }
    with open(f"{folder}/layout.json", "w") as output:
        json.dump(layout, output)
    with open(f"{folder}/batches", "w") as output:
        for first in range(0, len(patterns), BATCH_PATTERNS):
            output.write(f"{first}:{min(first + BATCH_PATTERNS, len(patterns)) - 1}\n")
    print(f"{len(patterns)} patterns of {len(chained)} flops, {shift_cycles} shift cycles, {len(gates)} clock gates, "
          f"{len(macros)} macros")
    return 1 if failures else 0


def write_access(path, arguments, flops, gates, macros, shift_cycles, patterns, inputs):
    lines = [
        f"// Generated by tests/netlist/capture.py from {arguments.netlist} and {arguments.reference}; do not edit.",
        "package capture_layout;",
        f"  localparam int PATTERNS = {len(patterns)};",
        f"  localparam int FLOPS = {len(flops)};",
        f"  localparam int GATES = {len(gates)};",
        f"  localparam int SHIFT_CYCLES = {shift_cycles};",
        "endpackage",
        "",
        "module capture_access;",
        "  import capture_layout::*;",
        "",
        "  logic deposit_values[FLOPS];",
        "  logic reference_values[FLOPS];",
        "  logic netlist_enables[GATES];",
        "  logic reference_enables[GATES];",
        "",
        "  task automatic deposit();",
    ]
    lines += [f"    capture_tb.reference.{escaped(name)}.IQN = deposit_values[{number}];"
              for number, name in enumerate(flops)]
    lines += ["  endtask", "", "  task automatic read_reference();"]
    lines += [f"    reference_values[{number}] = capture_tb.reference.{escaped(name)}.IQN;"
              for number, name in enumerate(flops)]
    lines += ["  endtask", "", "  task automatic read_enables();"]
    for number, name in enumerate(gates):
        lines.append(f"    netlist_enables[{number}] = capture_tb.dut.{escaped(name)}.ENA;")
        lines.append(f"    reference_enables[{number}] = capture_tb.reference.{escaped(name)}.ENA;")
    lines += ["  endtask", ""]

    # data inputs and resets of each pattern
    ports = {}
    for bit in inputs:
        ports.setdefault(bit.split("[")[0], []).append(bit)
    lines += ["  task automatic drive_inputs(input int pattern);", "    case (pattern)"]
    for number, (_name, assignment) in enumerate(patterns):
        lines.append(f"      {number}: begin")
        for port, bits in ports.items():
            if port in HELD_PORTS or port == "scan_in":
                continue
            word = "".join(str(assignment["in:" + bit]) for bit in reversed(bits))
            lines.append(f"        capture_tb.{port} = {len(bits)}'b{word};")
        lines.append("      end")
    lines += ["    endcase", "  endtask", ""]

    # The load clocks the netlist's macros with whatever the chains hold and
    # leaves unknown words in them. Before each capture both netlists' macros
    # get the same random rows and read data instead.
    lines.append("  task automatic fill_macros();")
    for name, cell in macros:
        rows, width, output = MACROS[cell]
        lines.append(f"    for (int row = 0; row < {rows}; row++)")
        lines.append(f"      capture_tb.dut.{escaped(name)}.memory[row] = {{$urandom, $urandom}};")
        lines.append(f"    capture_tb.dut.{escaped(name)}.{output} = {{$urandom, $urandom}};")
    lines += ["  endtask", "", "  task automatic copy_macros();"]
    for name, cell in macros:
        rows, width, output = MACROS[cell]
        lines.append(f"    for (int row = 0; row < {rows}; row++)")
        lines.append(f"      capture_tb.reference.{escaped(name)}.memory[row] = capture_tb.dut.{escaped(name)}.memory[row];")
        lines.append(f"    capture_tb.reference.{escaped(name)}.{output} = capture_tb.dut.{escaped(name)}.{output};")
    lines += ["  endtask", "", "endmodule", ""]
    with open(path, "w") as output:
        output.write("\n".join(lines))


def command_compare(arguments):
    failures = 0
    with open(arguments.layout) as source:
        layout = json.load(source)
    flops = layout["flops"]
    gates = layout["gates"]
    patterns = layout["patterns"]

    unloaded = {}
    captured = {}
    enables = {}
    with open(arguments.log) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNLOAD" and len(fields) == 4:
                unloaded[(int(fields[1]), int(fields[2]))] = fields[3]
            elif fields[0] == "REFERENCE" and len(fields) == 3:
                captured[int(fields[1])] = fields[2]
            elif fields[0] == "ENABLES" and len(fields) == 4:
                enables[int(fields[1])] = (fields[2], fields[3])

    opened = [0] * len(gates)
    closed = [0] * len(gates)
    unknown_enable = [0] * len(gates)
    compared_total = 0
    for number, name in enumerate(patterns):
        reference = captured.get(number)
        if reference is None or len(reference) != len(flops):
            print(f"FAIL pattern {name}: no reference values for all {len(flops)} flops in the simulation log")
            failures += 1
            continue
        mismatches = []
        unknown = 0
        compared = 0
        for chain, members in enumerate(layout["chains"]):
            samples = unloaded.get((number, chain))
            if samples is None or len(samples) < len(members):
                print(f"FAIL pattern {name}: chain {chain} not unloaded in full")
                failures += 1
                continue
            # The last flop of a chain is unloaded first.
            for position, (flop, parity) in enumerate(members):
                sample = samples[len(members) - 1 - position]
                value = sample if sample not in "01" else str(int(sample) ^ parity)
                expected = reference[flop]
                if expected not in "01":
                    unknown += 1
                    continue
                compared += 1
                if value != expected:
                    mismatches.append((flops[flop], chain, position, expected, value))
        compared_total += compared
        for flop, chain, position, expected, value in sorted(mismatches)[:arguments.listed]:
            print(f"FAIL pattern {name}: {flop} (chain {chain}, position {position}) captured {value}, "
                  f"reference {expected}")
        if mismatches:
            print(f"FAIL pattern {name}: {len(mismatches)} of {compared} flops captured differently "
                  f"({unknown} unknown in the reference, not compared)")
            failures += 1
        elif compared == 0:
            print(f"FAIL pattern {name}: no flop compared")
            failures += 1
        else:
            print(f"PASS pattern {name}: {compared} flops captured as in the reference "
                  f"({unknown} unknown in the reference, not compared)")

        netlist_bits, reference_bits = enables.get(number, ("", ""))
        if len(netlist_bits) != len(gates) or len(reference_bits) != len(gates):
            print(f"FAIL pattern {name}: no gate enables in the simulation log")
            failures += 1
            continue
        differing = [gates[gate] for gate in range(len(gates)) if netlist_bits[gate] != reference_bits[gate]]
        for gate in differing[:arguments.listed]:
            print(f"FAIL pattern {name}: enable of {gate} is {netlist_bits[gates.index(gate)]}, "
                  f"reference {reference_bits[gates.index(gate)]}")
        if differing:
            print(f"FAIL pattern {name}: {len(differing)} gate enables differ from the reference")
            failures += 1
        for gate, bit in enumerate(netlist_bits):
            opened[gate] += bit == "1"
            closed[gate] += bit == "0"
            unknown_enable[gate] += bit not in "01"
        print(f"NOTE pattern {name}: {netlist_bits.count('1')} of {len(gates)} gates open at the capture edge")

    # every gate opened and closed by some pattern
    for gate, name in enumerate(gates):
        print(f"GATE {name} opened {opened[gate]} closed {closed[gate]} unknown {unknown_enable[gate]}")
    never = [gates[gate] for gate in range(len(gates)) if not (opened[gate] and closed[gate])]
    for name in never:
        gate = gates.index(name)
        word = "opened" if not opened[gate] else "closed"
        print(f"FAIL gate {name} never {word} in {len(patterns)} patterns")
    if never:
        failures += 1
    both = len(gates) - len(never)
    print(f"NOTE gate enables over {len(patterns)} patterns: {sum(map(bool, opened))} of {len(gates)} gates "
          f"opened, {sum(map(bool, closed))} closed, {both} both ways, "
          f"{sum(map(bool, unknown_enable))} unknown in some pattern")
    if len(gates) == 0:
        print("FAIL no clock gates found")
        failures += 1
    if failures == 0:
        print(f"PASS {compared_total} captured flop values compared over {len(patterns)} patterns")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    preparing = commands.add_parser("prepare")
    preparing.add_argument("--netlist", required=True)
    preparing.add_argument("--reference", required=True)
    preparing.add_argument("--report", required=True)
    preparing.add_argument("--folder", required=True)
    preparing.add_argument("--lib", action="append", required=True)
    preparing.add_argument("--seed", type=int, default=1)
    comparing = commands.add_parser("compare")
    comparing.add_argument("--layout", required=True)
    comparing.add_argument("--log", required=True)
    comparing.add_argument("--listed", type=int, default=20)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        return command_prepare(arguments)
    return command_compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
