#!/usr/bin/env python3
"""Mutant equivalence proofs: is a mutant of a unit told apart from it?

Each row of mutants.csv names a mutant of one unit (a line of its RTL and
a replacement), the method, and what is expected: 'equivalent', a complete
proof that no input sequence after a reset tells the unit and its mutant
apart; 'differs', a counterexample from reset; or 'unproved', no proof.
The rows that don't expect a proof are the check's bad inputs: mutants
that the bench catches, a proof with an assumption left out, and one with
too few invariants. For each row the script writes the mutant, builds the
miter (the *_miter.sv files), writes the clock gates as load enables
(ungate.py), flattens it, lets both copies leave the
first reset cycle in one common state (pair_states.py), and runs the model
checker under SymbiYosys: property-directed reachability (abc pdr), or
k-induction (smtbmc with Yices, or z3 where a unit says so, depth 4) with
the invariants of a file in invariants/ (invariants.py), which are proved
with the rest. A proof that ends in neither PASS nor a counterexample from
reset, or runs out of time, is undecided, and fails a row that expects
'equivalent' or 'differs'.
"""
import argparse
import concurrent.futures
import csv
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

UNITS = {
    "window": {
        "module": "sae_window",
        "source": "rtl/sae_window.v",
        "rtl": ["rtl/sae_window.v"],
        "miter": ["tests/formal/window_miter.sv"],
        "top": "window_miter",
        "parameters": {},
        "overrides": ["-G", "WINDOW=4"],
    },
    "bank": {
        "module": "sae_bank",
        "source": "rtl/sae_bank.v",
        "rtl": ["rtl/sae_bank.v", "rtl/sae_fpadd.v"],
        "miter": ["tests/formal/memory_pair.sv", "tests/formal/bank_miter.sv"],
        "top": "bank_miter",
        "parameters": {},
        "overrides": [],
    },
}
UNITS["bank_fill_held"] = dict(UNITS["bank"], parameters={"FILL_ROWS_HELD": 1})
UNITS["window_read_valid"] = dict(UNITS["window"], parameters={"READ_WHEN_VALID": 1})
UNITS["lane"] = {
    "module": "sae_lane",
    "source": "rtl/sae_lane.v",
    "rtl": ["rtl/sae_lane.v"],
    "miter": ["tests/formal/lane_miter.sv"],
    "top": "lane_miter",
    "parameters": {},
    "overrides": [],
}
UNITS["lane_any_push"] = dict(UNITS["lane"], parameters={"PUSH_WHEN_SPACE": 0})
UNITS["map"] = {
    "module": "sae_map",
    "source": "rtl/sae_map.v",
    "rtl": ["rtl/sae_map.v"],
    "miter": ["tests/formal/map_miter.sv"],
    "top": "map_miter",
    "parameters": {},
    "overrides": [],
    # The table lookups are indexed part-selects, which leave undefined bits
    # past the table once lowered, and the AIG writer refuses them. No
    # descriptor number reaches past the table, so those bits are set to
    # zero, the same in both copies.
    "lowering": "techmap\nopt -fast\nsetundef -zero\n",
    # The line address is a 44-bit sum, so induction runs on z3 rather than
    # Yices, which has passed false properties over wide sums.
    "induction_engine": "smtbmc z3",
}
UNITS["map_any_use"] = dict(UNITS["map"], parameters={"LOADED_BEFORE_USE": 0})
for unit in UNITS.values():
    unit["kind"] = "miter"
# Properties of one design, on which the mutant proofs rely
UNITS["bank_sequencer"] = {
    "kind": "property", "module": "sae_bank", "source": "rtl/sae_bank.v",
    "rtl": ["rtl/sae_bank.v", "rtl/sae_fpadd.v"], "miter": ["tests/formal/bank_sequencer.sv"],
    "top": "bank_sequencer", "parameters": {}, "overrides": [],
}
UNITS["memport_fill"] = {
    "kind": "property", "module": "sae_memport", "source": "rtl/sae_memport.v",
    "rtl": ["rtl/sae_memport.v"], "miter": ["tests/formal/memport_fill.sv"],
    "top": "memport_fill", "parameters": {}, "overrides": [],
}
EXPECT = {"equivalent": "proved", "holds": "proved", "differs": "counterexample",
          "fails": "counterexample", "unproved": None}


def run(command, log, cwd, timeout=None):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                              timeout=timeout).returncode


def prove(row, build, timeout):
    name = row["name"]
    unit = UNITS[row["unit"]]
    folder = os.path.join(build, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.time()

    mutant = os.path.join(folder, "mutant.v")
    property_unit = unit["kind"] == "property"
    rename = unit["module"] if property_unit else unit["module"] + "_mutant"
    rtl_files = [os.path.join(ROOT, path) for path in unit["rtl"]]
    if not row["line"]:
        if not property_unit:
            return name, "error", "a mutant proof needs a mutation", 0.0
    elif run([sys.executable, os.path.join(HERE, "mutate.py"),
            "--source", os.path.join(ROOT, unit["source"]), "--line", row["line"],
            "--old", row["old"], "--new", row["new"], "--module", unit["module"],
            "--rename", rename, "--output", mutant],
           os.path.join(folder, "mutate.log"), folder) != 0:
        return name, "error", "the mutant could not be written (mutate.log)", 0.0
    if row["line"]:
        if property_unit:
            rtl_files = [mutant if path.endswith(unit["source"]) else path for path in rtl_files]
        else:
            rtl_files.append(mutant)
    tops = f"--top {unit['module']}" + ("" if property_unit else f" --top {rename}")

    # clock gates as load enables, since the proofs run in one clock
    ungated = []
    for index, path in enumerate(rtl_files):
        copy = os.path.join(folder, f"ungated_{index}_{os.path.basename(path)}")
        if run([sys.executable, os.path.join(HERE, "ungate.py"), path, copy],
               os.path.join(folder, f"ungate_{index}.log"), folder) != 0:
            return name, "error", f"the clock gates of {path} could not be written as enables", 0.0
        ungated.append(copy)
    rtl_files = ungated

    rtl = " ".join(rtl_files)
    miter = " ".join(os.path.join(ROOT, path) for path in unit["miter"])
    parameters = "".join(f"chparam -set {key} {value} {unit['top']}\n"
                         for key, value in unit["parameters"].items())
    with open(os.path.join(folder, "flatten.ys"), "w") as handle:
        handle.write(
            f"read_slang {rtl} {tops}"
            f" --ignore-assertions {' '.join(unit['overrides'])}\n"
            f"read_verilog -formal {miter}\n"
            f"{parameters}"
            f"prep -top {unit['top']}\n"
            "flatten\n"
            "memory_map\n"
            "opt_clean\n"
            "write_verilog -norename flat.v\n")
    if run(["yosys", "-q", "-l", "flatten.log", "flatten.ys"],
           os.path.join(folder, "flatten.out"), folder) != 0:
        return name, "error", "the miter could not be flattened (flatten.log)", time.time() - start
    warnings = [line.strip() for line in open(os.path.join(folder, "flatten.log"))
                if line.startswith("Warning")]
    if warnings:
        return name, "error", f"flattening warned: {warnings[0]}", time.time() - start
    if property_unit:
        shutil.copy(os.path.join(folder, "flat.v"), os.path.join(folder, "paired.v"))
    elif run([sys.executable, os.path.join(HERE, "pair_states.py"), "flat.v", "paired.v"],
           os.path.join(folder, "pair_states.log"), folder) != 0:
        return name, "error", "the common start state could not be set (pair_states.log)", time.time() - start

    model = "paired.v"
    if row["method"] == "induction":
        table = os.path.join(HERE, "invariants", row["invariants"])
        if run([sys.executable, os.path.join(HERE, "invariants.py"), "paired.v", table,
                "invariants.v"], os.path.join(folder, "invariants.log"), folder) != 0:
            return name, "error", "the invariants could not be added (invariants.log)", time.time() - start
        model = "invariants.v"
        options, engine = "mode prove\ndepth 4\n", unit.get("induction_engine", "smtbmc yices")
    else:
        options, engine = "mode prove\n", "abc pdr"
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write(f"[options]\n{options}\n[engines]\n{engine}\n\n[script]\n"
                     f"read_verilog -formal -icells {model}\nprep -top {unit['top']}\n"
                     f"{unit.get('lowering', '')}\n"
                     f"[files]\n{model}\n")
    try:
        run(["sby", "-f", "proof.sby"], os.path.join(folder, "proof.log"), folder, timeout)
    except subprocess.TimeoutExpired:
        return name, "undecided", f"no answer in {timeout} s", time.time() - start
    status_file = os.path.join(folder, "proof", "status")
    status = open(status_file).read().split()[0] if os.path.exists(status_file) else "ERROR"
    seconds = time.time() - start
    if status == "PASS":
        return name, "proved", "PASS", seconds
    log = open(os.path.join(folder, "proof.log")).read().splitlines()
    from_reset = row["method"] == "pdr" or any("returned FAIL for basecase" in line for line in log)
    if status == "FAIL" and from_reset:
        detail = [line.split("summary:")[-1].strip() for line in log if "failed assertion" in line]
        return name, "counterexample", "; ".join(detail[:1]) or "from reset", seconds
    if status == "FAIL":
        return name, "undecided", "the induction step failed, with no counterexample from reset", seconds
    return name, "undecided", f"the model checker ended with {status} (proof.log)", seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/formal")
    parser.add_argument("--table", default=os.path.join(HERE, "mutants.csv"))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    for tool in ("yosys", "sby", "yosys-abc"):
        if shutil.which(tool) is None:
            sys.exit(f"prove: {tool} is not on PATH, so no proof can run")
    rows = list(csv.DictReader(open(args.table)))
    if args.only:
        rows = [row for row in rows if row["name"] in args.only]
        if not rows:
            sys.exit("prove: no row of the table matches --only")
    for row in rows:
        if (row["expect"] not in EXPECT or row["unit"] not in UNITS
                or row["method"] not in ("pdr", "induction")
                or (row["method"] == "induction") != bool(row["invariants"])):
            sys.exit(f"prove: row {row['name']} has an unknown expectation, unit or method")
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: prove(row, build, args.timeout), rows))

    failed = 0
    lines = []
    for row, (name, outcome, detail, seconds) in zip(rows, results):
        want = EXPECT[row["expect"]]
        good = outcome in ("counterexample", "undecided") if want is None else outcome == want
        failed += not good
        lines.append(f"{'ok  ' if good else 'FAIL'} {name}: {outcome} (expected {row['expect']}), "
                     f"{detail}, {seconds:.0f} s")
    lines.append(f"{len(rows) - failed} of {len(rows)} as expected")
    report = "\n".join(lines) + "\n"
    open(os.path.join(build, "report.txt"), "w").write(report)
    sys.stdout.write(report)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
