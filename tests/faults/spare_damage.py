#!/usr/bin/env python3

import re
import sys

# A copy of a finished DEF with its spares damaged in one way:
#   class     every XOR and XNOR spare renamed, so that no cluster holds the class
#   reach     the spares of the clusters named renamed, so that their cells lose their cluster
#   untied    the first spare inverter's input moved from its tie net onto a logic net
#   clock     every spare flop of the clock named but the first moved onto the clock net of a
#             spare flop of another clock, as a metal change might leave them
#   trace     the first spare flop's clock pin moved onto a logic net
kind, path = sys.argv[1], sys.argv[2]
text = open(path).read()


def move_pin(text, pin, net):
    text = text.replace(f" {pin}", "", 1)
    return text.replace(f"\n    - {net} ", f"\n    - {net} {pin} ", 1)


def spare_flop_clocks(lefs, roots):
    sys.path.insert(0, "checks")
    import spares
    components, nets = spares.read_def(path)
    root_of = spares.clock_roots(components, nets, spares.read_outputs(lefs), roots)
    clock_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "CLK" and re.fullmatch(r"spare_\d+_SDF\w+", inst):
                clock_net[inst] = net
    return {name: (roots.get(root_of.get(name)), net) for name, net in sorted(clock_net.items())}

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
elif kind == "clock":
    clock, root = sys.argv[3].split("=")
    flops = spare_flop_clocks(sys.argv[4:], {root: clock})
    victims = [name for name, (found, net) in flops.items() if found == clock][1:]
    others = [net for name, (found, net) in flops.items() if found != clock]
    if not victims or not others:
        sys.exit(f"no spare flops to move off {clock}")
    count = 0
    for name in victims:
        text = move_pin(text, f"( {name} CLK )", others[0])
        count += 1
elif kind == "trace":
    victim = re.search(r"\( (spare_\d+_SDF\w+) CLK \)", text)
    logic = re.search(r"\n\s*- (_\d+_)\s*\(", text[text.index("\nNETS "):])
    text = move_pin(text, victim.group(0), logic.group(1))
    count = 1
else:
    sys.exit(f"unknown damage {kind}")
open(path, "w").write(text)
print(f"spare damage {kind}: {count} changes")
