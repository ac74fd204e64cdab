#!/usr/bin/env python3
"""One register-to-register path in two builds, cell by cell: delays from scripts/path_trace.tcl, places per stage from scripts/cell_list.tcl."""

import argparse
import os

SUMMARY_KEYS = ["launch_insertion", "arrival", "capture_edge", "capture_insertion", "crpr", "uncertainty", "setup", "slack"]


def read_trace(path):
    summary = {}
    points = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            if fields[0] == "point":
                if len(fields) != 10:
                    raise SystemExit(f"{path}: unparsed point line: {line.strip()}")
                _, pin, master, edge, x, y, delay, time, slew, cap = fields
                points.append({"pin": pin, "master": master, "edge": edge, "x": float(x), "y": float(y),
                               "delay": float(delay), "time": float(time), "slew": float(slew)})
            elif fields[0] in SUMMARY_KEYS and len(fields) == 2:
                summary[fields[0]] = float(fields[1])
            elif fields[0] == "Startpoint:":
                break
    for key in SUMMARY_KEYS:
        if key not in summary and key != "capture_edge":
            raise SystemExit(f"{path}: no {key}")
    summary.setdefault("capture_edge", 0.0)
    if not points:
        raise SystemExit(f"{path}: no path points")
    return summary, points


def read_places(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            name, master, kind, unit, x, y = line.split()
            places[name.replace("\\", "")] = (master, float(x), float(y))
    return places


def cells(points):
    """Each cell of the path with the delay of its arc and of the wire into it.

    The points run from the launch register's clock pin, through an input
    and an output pin of each cell, to the capture register's data pin."""
    result = []
    wire = 0.0
    for index, point in enumerate(points[1:], 1):
        instance = point["pin"].rsplit("/", 1)[0]
        previous = points[index - 1]["pin"].rsplit("/", 1)[0]
        if previous == instance:
            result.append({"instance": instance, "master": point["master"], "cell": point["delay"], "wire": wire,
                           "x": point["x"], "y": point["y"]})
            wire = 0.0
        else:
            wire = point["delay"]
            if index == len(points) - 1:
                result.append({"instance": instance, "master": point["master"], "cell": 0.0, "wire": wire,
                               "x": point["x"], "y": point["y"]})
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="trace of the earlier build")
    parser.add_argument("--after", required=True, help="trace of the later build")
    parser.add_argument("--lists", required=True, help="folder of BUILD_STAGE.txt lists")
    parser.add_argument("--names", nargs=2, default=["rel10", "int2"], help="build names in the lists")
    parser.add_argument("--stages", nargs="+", default=["6_scan_chains", "7_detail_place", "12_final"])
    parser.add_argument("--vt-stages", nargs="+", default=["7_detail_place", "8_clock_tree", "9_global_route", "12_final"])
    options = parser.parse_args()

    before_summary, before_points = read_trace(options.before)
    after_summary, after_points = read_trace(options.after)

    def derived(summary):
        return {
            "launch insertion": summary["launch_insertion"],
            "data path": summary["arrival"] - summary["launch_insertion"],
            "capture insertion": summary["capture_insertion"] - summary["capture_edge"],
            "skew (capture - launch)": summary["capture_insertion"] - summary["capture_edge"] - summary["launch_insertion"],
            "pessimism removal": summary["crpr"],
            "uncertainty": summary["uncertainty"],
            "setup time": summary["setup"],
            "slack": summary["slack"],
        }

    first = derived(before_summary)
    second = derived(after_summary)
    print(f"{'':28} {'before':>9} {'after':>9} {'change':>9}")
    for key in first:
        print(f"{key:28} {first[key]:9.2f} {second[key]:9.2f} {second[key] - first[key]:+9.2f}")
    print()

    places = {}
    for name in options.names:
        for stage in options.stages:
            path = os.path.join(options.lists, f"{name}_{stage}.txt")
            places[(name, stage)] = read_places(path)

    before_cells = cells(before_points)
    after_cells = cells(after_points)
    before_by_name = {cell["instance"]: cell for cell in before_cells}
    after_names = {cell["instance"] for cell in after_cells}

    # Cells that the repairs add after detailed placement are numbered in
    # each build on its own, so a name of that kind can stand for two
    # unrelated cells. A place in the earlier build is shown only for a cell
    # of the netlist both builds share at detailed placement, or of the
    # earlier path.
    shared = set(places[(options.names[0], "7_detail_place")]) & set(places[(options.names[1], "7_detail_place")])

    def place(name, stage, instance):
        if name == options.names[0] and instance not in shared and instance not in before_by_name:
            return f"{'-':>14}"
        entry = places[(name, stage)].get(instance)
        return f"{entry[1]:7.2f},{entry[2]:6.2f}" if entry else f"{'-':>14}"

    early, late = options.names
    print("Cells of the later path; places are cell centres in um, delays in ps (cell arc, wire into the cell)")
    header = (f"{'instance':28} {'master after':22} {'master before':22} "
              + " ".join(f"{early + ' ' + stage.split('_')[0]:>14} {late + ' ' + stage.split('_')[0]:>14}" for stage in options.stages)
              + f" {'cell b':>7} {'cell a':>7} {'wire b':>7} {'wire a':>7}")
    print(header)
    moved_at_detail = 0
    for cell in after_cells:
        instance = cell["instance"]
        other = before_by_name.get(instance)
        row = f"{instance[:28]:28} {cell['master']:22} {other['master'] if other else 'not on path':22} "
        row += " ".join(f"{place(early, stage, instance)} {place(late, stage, instance)}" for stage in options.stages)
        if other:
            row += f" {other['cell']:7.2f} {cell['cell']:7.2f} {other['wire']:7.2f} {cell['wire']:7.2f}"
        else:
            row += f" {'-':>7} {cell['cell']:7.2f} {'-':>7} {cell['wire']:7.2f}"
        print(row)
        detail_early = places[(early, "7_detail_place")].get(instance)
        detail_late = places[(late, "7_detail_place")].get(instance)
        if detail_early and detail_late and detail_early[1:] != detail_late[1:]:
            moved_at_detail += 1
    print()
    only_before = [cell["instance"] for cell in before_cells if cell["instance"] not in after_names]
    print(f"Cells of the earlier path that the later one does not hold: {' '.join(only_before) or 'none'}")
    print(f"Cells of the later path placed differently at 7_detail_place in the two builds: {moved_at_detail}")
    same = [cell for cell in after_cells if cell["instance"] in before_by_name]
    changed = [cell for cell in same if cell["master"] != before_by_name[cell["instance"]]["master"]]
    print()
    print("Cells on both paths with another master, and their masters by stage (earlier / later build)")
    masters = {}
    for name in options.names:
        for stage in options.vt_stages:
            masters[(name, stage)] = read_places(os.path.join(options.lists, f"{name}_{stage}.txt"))
    print(f"{'instance':14} " + " ".join(f"{stage:>44}" for stage in options.vt_stages) + f" {'cell b':>7} {'cell a':>7}")
    for cell in changed:
        instance = cell["instance"]
        row = f"{instance[:14]:14} "
        for stage in options.vt_stages:
            pair = [masters[(name, stage)].get(instance, ("-",))[0].replace("_ASAP7_75t", "") for name in options.names]
            row += f" {pair[0] + ' / ' + pair[1]:>44}"
        row += f" {before_by_name[instance]['cell']:7.2f} {cell['cell']:7.2f}"
        print(row)
    print()
    print(f"On both paths: {len(same)} cells, cell arcs {sum(c['cell'] for c in same):.2f} ps after against"
          f" {sum(before_by_name[c['instance']]['cell'] for c in same):.2f} before, wires {sum(c['wire'] for c in same):.2f}"
          f" against {sum(before_by_name[c['instance']]['wire'] for c in same):.2f}")


if __name__ == "__main__":
    main()
