import json
import os
import sys

# Tables of a clean rebuild for its run record: verdicts and slacks from each level's sign-off
# report, cells by class from the final layouts, and wall time and peak memory of every stage.
build = sys.argv[1] if len(sys.argv) > 1 else "build"
signoff = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build, "signoff")
levels = ["dgm_pipe", "dgm_top"]
partitions = 8


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def ps(value):
    return f"{value * 1000:+.1f}"


# VERDICTS AND SLACKS
rows = []
for level in levels:
    path = os.path.join(signoff, level, "report.json")
    if not os.path.exists(path):
        sys.exit(f"missing {path}")
    report = json.load(open(path))
    figures = report["figures"]
    for mode in ("func", "shift"):
        rows.append([level, report["verdict"], mode,
                     ps(figures[f"setup_slack_{mode}_SS_ns"]), ps(figures[f"setup_slack_{mode}_FF_ns"]),
                     ps(figures[f"hold_slack_{mode}_SS_ns"]), ps(figures[f"hold_slack_{mode}_FF_ns"]),
                     f"{figures['die_area_um2']:.1f}", f"{figures['ir_drop_pct']:.2f}"])
print(table(["level", "verdict", "mode", "setup SS (ps)", "setup FF (ps)", "hold SS (ps)", "hold FF (ps)",
             "die (um2)", "IR (%)"], rows))

# CELLS
classes = {}
for level in levels:
    path = os.path.join(build, level, "finish", "cells.rpt")
    if not os.path.exists(path):
        sys.exit(f"missing {path}")
    for line in open(path):
        fields = line.split()
        if len(fields) >= 2 and fields[0] != "level":
            classes.setdefault(fields[0], {})[level] = (int(fields[1]), float(fields[2]) if len(fields) > 2 else None)
rows = []
for name, values in classes.items():
    pipe_count, pipe_area = values.get("dgm_pipe", (0, None))
    top_count, top_area = values.get("dgm_top", (0, None))
    chip = top_count + partitions * pipe_count if name != "partition" else top_count
    area = lambda value: "" if value is None else f"{value:.1f}"
    rows.append([name, pipe_count, area(pipe_area), top_count, area(top_area), chip])
print(table(["class", "dgm_pipe", "area (um2)", "dgm_top", "area (um2)", "chip (8 partitions)"], rows))

# WALL TIME AND MEMORY
path = os.path.join(build, "usage.log")
if not os.path.exists(path):
    sys.exit(f"missing {path}")
rows = []
for line in open(path):
    fields = line.split()
    if len(fields) < 3 or fields[0].startswith("Command"):
        continue
    target, wall, peak = fields[0], float(fields[-2]), int(fields[-1])
    step = fields[1] if len(fields) == 4 else ""
    rows.append([target.replace(build + "/", ""), step, f"{wall:.1f}", f"{peak / 1024:.0f}"])
print(table(["target", "step", "wall (s)", "peak (MB)"], rows))
