#!/usr/bin/env python3
"""SLVT logic cells per stage of two builds, and where the two builds part, from the lists of scripts/cell_list.tcl."""

import argparse
import collections
import math
import os
import re

STAGES = ["5_global_place", "6_scan_chains", "7_detail_place", "8_clock_tree",
          "9_global_route", "10_detail_route", "11_eco", "12_final"]


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"{path}: unparsed line: {line.strip()}")
            name, master, kind, unit, x, y = fields
            if kind == "physical":
                continue
            cells[name] = (master, kind, unit, float(x), float(y))
    if not cells:
        raise SystemExit(f"{path}: no logic cells")
    return cells


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        raise SystemExit(f"master without a threshold flavour: {master}")
    return match.group(1)


def function(master):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)


# Names that the layout tool and the flow give to the cells they add, and
# synthesis to its own cells; registers and gates keep their RTL names.
NAME_PATTERNS = [
    ("input buffer", r"^input\d+$"),
    ("output buffer", r"^output\d+$"),
    ("repair buffer", r"^(rebuffer|split|wire|max_length|buffer|load_slew)\d+$"),
    ("logic rebuilt by repair", r"^remap\d+$"),
    ("hold cell", r"^hold\d+$"),
    ("clock tree", r"^(clkbuf|clock_|cts)"),
    ("synthesis cell", r"^_\d+_$"),
    ("register or named cell", r"^u_"),
]


def name_class(name):
    for label, pattern in NAME_PATTERNS:
        if re.match(pattern, name):
            return label
    return "other"


def counts(cells):
    slvt = sum(1 for master, *_ in cells.values() if flavour(master) == "SL")
    return len(cells), slvt


def changes(before, after):
    """Vt swaps of cells kept from one stage to the next, and SLVT cells added and removed."""
    to_slvt = to_lvt = added = removed = 0
    for name, (master, *_rest) in after.items():
        if name in before:
            old = flavour(before[name][0])
            new = flavour(master)
            if old != "SL" and new == "SL":
                to_slvt += 1
            elif old == "SL" and new != "SL":
                to_lvt += 1
        elif flavour(master) == "SL":
            added += 1
    for name, (master, *_rest) in before.items():
        if name not in after and flavour(master) == "SL":
            removed += 1
    return to_slvt, to_lvt, added, removed


def nearest_cluster(x, y, clusters):
    return min(abs(x - cx) + abs(y - cy) for cx, cy in clusters)


def spare_clusters(cells):
    members = collections.defaultdict(list)
    for name, (_master, kind, _unit, x, y) in cells.items():
        if kind == "spare":
            members[name.split("_")[1]].append((x, y))
    return [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            for points in members.values()]


def table(title, rows, header):
    print(title)
    print("  " + "  ".join(f"{column:>14}" if index else f"{column:<28}" for index, column in enumerate(header)))
    for row in rows:
        print("  " + "  ".join(f"{value:>14}" if index else f"{value:<28}" for index, value in enumerate(row)))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lists", required=True, help="folder of BUILD_STAGE.txt lists")
    parser.add_argument("--before", required=True, help="name of the earlier build")
    parser.add_argument("--after", required=True, help="name of the later build")
    parser.add_argument("--split", default="8_clock_tree", help="stage at which the builds are compared cell by cell")
    parser.add_argument("--names", help="write the cells that are SLVT only in the later build at --split to this file")
    options = parser.parse_args()

    builds = {}
    for build in (options.before, options.after):
        builds[build] = {stage: read_cells(os.path.join(options.lists, f"{build}_{stage}.txt")) for stage in STAGES}

    rows = []
    for index, stage in enumerate(STAGES):
        row = [stage]
        for build in (options.before, options.after):
            total, slvt = counts(builds[build][stage])
            if index:
                to_slvt, to_lvt, added, removed = changes(builds[build][STAGES[index - 1]], builds[build][stage])
                row += [f"{slvt} of {total}", f"+{to_slvt + added} -{to_lvt + removed}"]
            else:
                row += [f"{slvt} of {total}", "-"]
        rows.append(row)
    table("SLVT logic cells per stage (net change: swapped or added, swapped back or removed)", rows,
          ["Stage", f"{options.before} SLVT", f"{options.before} change", f"{options.after} SLVT", f"{options.after} change"])

    rows = []
    for index, stage in enumerate(STAGES[1:], 1):
        row = [stage]
        for build in (options.before, options.after):
            row += ["{} {} {} {}".format(*changes(builds[build][STAGES[index - 1]], builds[build][stage]))]
        rows.append(row)
    table("Changes from the stage before: to SLVT, to LVT, added as SLVT, SLVT removed", rows,
          ["Stage", options.before, options.after])

    # cell by cell at the split stage
    stage = options.split
    previous = STAGES[STAGES.index(stage) - 1]
    early = builds[options.before][stage]
    late = builds[options.after][stage]
    origin = builds[options.before][previous]
    only_late = sorted(name for name, cell in late.items()
                       if flavour(cell[0]) == "SL" and (name not in early or flavour(early[name][0]) != "SL"))
    only_early = sorted(name for name, cell in early.items()
                        if flavour(cell[0]) == "SL" and (name not in late or flavour(late[name][0]) != "SL"))
    print(f"At {stage}: {len(only_late)} cells SLVT in {options.after} only, {len(only_early)} in {options.before} only")
    kept = [name for name in only_late if name in origin and name in early]
    print(f"  of the first, {len(kept)} exist in both builds and in {previous};"
          f" SLVT at {previous}: {sum(1 for n in kept if flavour(origin[n][0]) == 'SL')}")
    print()

    def breakdown(label, names, key):
        tally = collections.Counter(key(name) for name in names)
        rows = [[item, str(number)] for item, number in tally.most_common(12)]
        table(label, rows, ["", "cells"])

    breakdown(f"SLVT in {options.after} only, by name", only_late, name_class)
    breakdown(f"SLVT in {options.before} only, by name", only_early, name_class)
    breakdown(f"SLVT in {options.after} only, by unit", only_late, lambda n: late[n][2])
    breakdown(f"SLVT in {options.before} only, by unit", only_early, lambda n: early[n][2])
    breakdown(f"SLVT in {options.after} only, by function", only_late, lambda n: function(late[n][0]))
    breakdown(f"SLVT in {options.after} only, master in {options.before}", only_late,
              lambda n: early[n][0] if n in early else "not in " + options.before)

    # place: distance to the nearest spare cluster, and the legalizer's move
    clusters = spare_clusters(late)
    all_logic = [name for name, cell in late.items() if cell[1] == "logic"]

    def reach(names):
        distances = sorted(nearest_cluster(late[n][3], late[n][4], clusters) for n in names)
        return distances[len(distances) // 2], sum(1 for d in distances if d <= 3.0) / len(distances)

    median, near = reach(only_late)
    median_all, near_all = reach(all_logic)
    print(f"Distance to the nearest spare cluster in {options.after}: median {median:.1f} um for these cells,"
          f" {median_all:.1f} um for all logic cells; within 3 um: {100 * near:.1f}% against {100 * near_all:.1f}%")

    detail = builds[options.after]["7_detail_place"]
    detail_before = builds[options.before]["7_detail_place"]

    def moved(names):
        shifts = [abs(detail[n][3] - detail_before[n][3]) + abs(detail[n][4] - detail_before[n][4])
                  for n in names if n in detail and n in detail_before]
        return len(shifts), sum(1 for s in shifts if s > 0.001)

    placed, shifted = moved(only_late)
    placed_all, shifted_all = moved(all_logic)
    print(f"Placed differently at 7_detail_place in the two builds: {shifted} of {placed} of these cells"
          f" ({100 * shifted / max(placed, 1):.1f}%), {shifted_all} of {placed_all} logic cells"
          f" ({100 * shifted_all / max(placed_all, 1):.1f}%)")

    # coarse map, 10 by 8 bins over the outline
    bins = collections.Counter()
    for name in only_late:
        bins[(min(int(late[name][3] / 23.4), 9), min(int(late[name][4] / 21.94), 7))] += 1
    print(f"\nSLVT in {options.after} only, by place (bins of 23.4 by 21.9 um, north at the top)")
    for row in range(7, -1, -1):
        print("  " + " ".join(f"{bins[(column, row)]:5d}" for column in range(10)))

    if options.names:
        with open(options.names, "w") as handle:
            handle.write(f"# generated by scripts/slvt_stages.py: SLVT at {stage} in {options.after} only\n")
            for name in only_late:
                handle.write(name + "\n")


if __name__ == "__main__":
    main()
