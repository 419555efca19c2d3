#!/usr/bin/env python3

import re
import sys

# A copy of a finished DEF with its spares damaged in one way:
#   class     every XOR and XNOR spare renamed, so that no cluster holds the class
#   reach     the spares of the clusters named renamed, so that their cells lose their cluster
#   untied    the first spare inverter's input moved from its tie net onto a logic net
kind, path = sys.argv[1], sys.argv[2]
text = open(path).read()

if kind == "class":
    text, count = re.subn(r"\bspare_(\d+)_(XN?OR2x1)_(\d+)\b", r"cut_\1_\2_\3", text)
elif kind == "reach":
    clusters = sys.argv[3].split(",")
    pattern = r"\bspare_(" + "|".join(clusters) + r")_(?!tie\b)(\w+)"
    text, count = re.subn(pattern, r"cut_\1_\2", text)
elif kind == "untied":
    victim = re.search(r"\( (spare_\d+_INVx2_0) A \)", text)
    text = text.replace(victim.group(0), "", 1)
    logic = re.search(r"\n\s*- (_\d+_)\s*\(", text[text.index("\nNETS "):])
    net = logic.group(1)
    text = text.replace(f"- {net} (", f"- {net} {victim.group(0)} (", 1)
    count = 1
else:
    sys.exit(f"unknown damage {kind}")
open(path, "w").write(text)
print(f"spare damage {kind}: {count} changes")
