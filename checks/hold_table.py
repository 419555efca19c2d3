#!/usr/bin/env python3
"""Hold cells of one level by class, from the sessions of checks/hold_cells.tcl.

Each cell is put in the session (mode and corner) where its path has the least slack with the
level's hold cells bypassed: that is the session that needed it. The class table gives, for each
class, the cells, their area, the slack of their paths at the fast corner with the cells bypassed
(worst and median over the cells), and their power from the sign-off's power run (its activity,
its corner). Then the level's sign-off power is split into SRAMs, hold cells and other logic, and
at the top also for the block, with each partition counted at its own run.

Fails on a missing or unreadable session, power run or report, and on a session whose cell list
differs from the others. A cell on no timed path in any session is
listed in the class 'untimed'.
"""
import argparse
import statistics
import sys

FIELDS = ["cell", "master", "class", "start", "end", "launch", "capture", "slack_ps", "bypassed_ps",
          "own_delay_ps", "partition_delay_ps", "cells_on_path", "mode", "corner"]


def fail(message):
    print(f"FAIL hold table: {message}")
    sys.exit(1)


def read_session(path):
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != FIELDS:
                fail(f"{path}: unexpected header")
            for number, line in enumerate(handle, 2):
                parts = line.rstrip("\n").split("\t")
                if len(parts) != len(FIELDS):
                    fail(f"{path}:{number}: {len(parts)} fields")
                row = dict(zip(FIELDS, parts))
                for key in ("slack_ps", "bypassed_ps", "own_delay_ps", "partition_delay_ps"):
                    row[key] = float("inf") if row["class"] == "untimed" else float(row[key])
                rows[row["cell"]] = row
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path}: no cells")
    return rows


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE":
                        areas[macro] = float(words[1]) * float(words[3])
        except OSError as error:
            fail(str(error))
    return areas


def read_power(path):
    """{instance: (cell, internal W, switching W, leakage W)}"""
    power = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: unexpected header")
            for number, line in enumerate(handle, 2):
                parts = line.rstrip("\n").split("\t")
                try:
                    power[parts[0]] = (parts[1], float(parts[2]), float(parts[3]), float(parts[4]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unreadable line")
    except OSError as error:
        fail(str(error))
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="per-cell table to write")
    parser.add_argument("--report", required=True, help="the level's sign-off report.json")
    parser.add_argument("--partition-table", help="the partition's table, at the top")
    parser.add_argument("--partitions", type=int, default=8)
    args = parser.parse_args()

    sessions = [read_session(path) for path in args.sessions]
    names = set(sessions[0])
    for path, rows in zip(args.sessions, sessions):
        if set(rows) != names:
            fail(f"{path}: its hold cells differ from those of {args.sessions[0]}")
    areas = read_lef_areas(args.lef)
    power = read_power(args.power)

    chosen = {}
    fast_bypassed = {}
    for name in sorted(names):
        rows = [rows[name] for rows in sessions]
        chosen[name] = min(rows, key=lambda row: (row["bypassed_ps"], row["mode"], row["corner"]))
        if not [row for row in rows if row["corner"] == "fast"]:
            fail("no session at the fast corner")
        fast_bypassed[name] = min(row["bypassed_ps"] for row in rows if row["corner"] == "fast")

    classes = {}
    missing_power = 0
    for name, row in chosen.items():
        entry = classes.setdefault(row["class"], {"cells": [], "area": 0.0, "leak": 0.0, "dyn": 0.0, "sessions": {}})
        entry["cells"].append(name)
        if row["master"] not in areas:
            fail(f"{row['master']}: no size in the LEFs")
        entry["area"] += areas[row["master"]]
        key = power.get(name) or power.get(name.replace("\\", ""))
        if key is None:
            missing_power += 1
        else:
            entry["leak"] += key[3]
            entry["dyn"] += key[1] + key[2]
        session = f"{row['mode']}/{row['corner']}"
        entry["sessions"][session] = entry["sessions"].get(session, 0) + 1
    if missing_power:
        fail(f"{missing_power} hold cells are missing from the power run {args.power}")

    with open(args.cells, "w") as handle:
        handle.write("\t".join(FIELDS + ["bypassed_fast_ps"]) + "\n")
        for name in sorted(chosen):
            row = chosen[name]
            handle.write("\t".join(str(row[key]) if not isinstance(row[key], float) else f"{row[key]:.2f}"
                                   for key in FIELDS) + f"\t{fast_bypassed[name]:.2f}\n")

    total_cells = sum(len(entry["cells"]) for entry in classes.values())
    total_area = sum(entry["area"] for entry in classes.values())
    print(f"HOLD CELLS {args.level}: {total_cells} cells, {total_area:.1f} um2")
    print(f"{'class':34s} {'cells':>6s} {'area um2':>9s} {'FF bypassed worst':>18s} {'median':>7s} "
          f"{'leak uW':>8s} {'dyn uW':>8s}  needed in")
    for name in sorted(classes, key=lambda key: -len(classes[key]["cells"])):
        entry = classes[name]
        slacks = [fast_bypassed[cell] for cell in entry["cells"]]
        needed = ", ".join(f"{key} {count}" for key, count in sorted(entry["sessions"].items()))
        print(f"{name:34s} {len(entry['cells']):6d} {entry['area']:9.1f} {min(slacks):18.1f} "
              f"{statistics.median(slacks):7.1f} {entry['leak'] * 1e6:8.2f} {entry['dyn'] * 1e6:8.2f}  {needed}")

    # POWER OF THE LEVEL
    # The sign-off's total holds what Liberty and the settings add for the SRAMs and, at the top,
    # each partition at the power of its own run; the instances' figures split the rest.
    report = read_report(args.report)
    total = report["power_mw"]
    macros = report["macro_power_mw"]
    hold = sum(sum(power[name][1:]) for name in chosen if name in power) * 1e3
    partitions = 0.0
    partition_split = None
    if args.partition_table:
        partition_split = read_split(args.partition_table)
        partitions = args.partitions * partition_split["total"]
    sram = macros - partitions
    logic = total - macros - hold
    print(f"POWER {args.level}: total {total:.3f} mW (sign-off power run)")
    print(f"  SRAM {sram:.3f} mW")
    print(f"  hold {hold:.3f} mW")
    print(f"  logic {logic:.3f} mW")
    if partition_split:
        print(f"  partitions {partitions:.3f} mW ({args.partitions} x {partition_split['total']:.3f})")
        block = {"SRAM": sram + args.partitions * partition_split["SRAM"],
                 "hold": hold + args.partitions * partition_split["hold"],
                 "logic": logic + args.partitions * partition_split["logic"]}
        print(f"BLOCK POWER: total {total:.3f} mW, each partition counted {args.partitions} times at its own run")
        for key in ("SRAM", "hold", "logic"):
            print(f"  {key} {block[key]:.3f} mW {100 * block[key] / total:.2f}%")


def read_report(path):
    import json
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return {key: float(figures[key]) for key in ("power_mw", "macro_power_mw")}
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"{path}: no power figures ({error})")


def read_split(path):
    split = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if line.startswith("POWER "):
                    split["total"] = float(words[3])
                elif len(words) == 3 and words[0] in ("SRAM", "hold", "logic") and words[2] == "mW":
                    split[words[0]] = float(words[1])
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if set(split) != {"total", "SRAM", "hold", "logic"}:
        fail(f"{path}: no power split")
    return split

if __name__ == "__main__":
    main()
