#!/usr/bin/env python3
"""Slack and register group of the worst path through each listed cell, from scripts/slvt_paths.tcl reports of two builds."""

import argparse
import collections
import re
import statistics


def read_report(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"{path}: unparsed line: {line.strip()}")
            name, master, slack, start, end = fields
            if master == "-":
                continue
            cells[name] = (master, None if slack == "unconstrained" else float(slack), start, end)
    if not cells:
        raise SystemExit(f"{path}: no cells")
    return cells


def read_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#"):
                names.add(line.split()[0])
    return names


def group(pin):
    """A register group: the endpoint's register with its bit and instance indices taken out."""
    name = re.sub(r"/\w+$", "", pin)
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def spread(values):
    ordered = sorted(values)
    return (f"least {ordered[0]:.1f}, tenth {ordered[len(ordered) // 10]:.1f},"
            f" median {statistics.median(ordered):.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="report of the earlier build")
    parser.add_argument("--after", required=True, help="report of the later build")
    parser.add_argument("--shared", nargs=2, required=True,
                        help="cell lists of both builds at a stage where their netlists agree")
    parser.add_argument("--final", help="report of the later build's final layout")
    options = parser.parse_args()

    before = read_report(options.before)
    after = read_report(options.after)
    both = read_names(options.shared[0]) & read_names(options.shared[1])
    names = [name for name in after if name in both and name in before
             and after[name][1] is not None and before[name][1] is not None]
    print(f"{len(after)} cells listed, {len(names)} of them in both netlists at the shared stage")
    print(f"  worst path through them, later build: {spread(after[n][1] for n in names)}")
    print(f"  worst path through them, earlier build: {spread(before[n][1] for n in names)}")
    def function(master):
        return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)

    print(f"  cells whose master differs between the builds: {sum(1 for n in names if before[n][0] != after[n][0])},"
          f" {sum(1 for n in names if function(before[n][0]) == function(after[n][0]))} of them in threshold flavour only")
    print()

    print("Register group at the end of the worst path, later build")
    for name, count in collections.Counter(group(after[n][3]) for n in names).most_common(12):
        print(f"  {count:5d}  {name}")

    if options.final:
        final = read_report(options.final)
        timed = [name for name in final if final[name][1] is not None]
        print()
        print(f"Final layout of the later build: {len(timed)} of the cells timed, {spread(final[n][1] for n in timed)}")
        for name, count in collections.Counter(group(final[n][3]) for n in timed).most_common(12):
            print(f"  {count:5d}  {name}")


if __name__ == "__main__":
    main()
