#!/usr/bin/env python3

import re
import sys

netlist, instance, damage = sys.argv[1:]

# ONE INSTANCE OF THE NETLIST WITH SUPPLIES
# open drops the VDD connection from the list, unconnected empties the VSS connection, tied puts
# VDD on VSS, deleted removes the whole instance, renamed gives it a master that no LEF holds, and
# stray puts a supply declaration, which the reader does not take, in front of it.
with open(netlist) as stream:
    text = stream.read()
start = text.find(f" {instance} ")
if start < 0:
    sys.exit(f"no instance {instance} in {netlist}")
start = text.rfind("\n", 0, start) + 1
end = text.index(";", start) + 1
statement = text[start:end]

if damage == "deleted":
    changed = ""
    end += 1
elif damage == "renamed":
    master = statement.split()[0]
    changed = statement.replace(master, master + "_UNKNOWN", 1)
elif damage == "stray":
    changed = " supply1 VDD;\n" + statement
else:
    pattern, replacement = {
        "open": (r",\s*\.VDD\(VDD\)", ""),
        "unconnected": (r"\.VSS\(VSS\)", ".VSS()"),
        "tied": (r"\.VDD\(VDD\)", ".VDD(VSS)"),
    }[damage]
    changed, count = re.subn(pattern, replacement, statement)
    if count != 1:
        sys.exit(f"no supply connection to change on {instance}")

with open(netlist, "w") as stream:
    stream.write(text[:start] + changed + text[end:])
print(f"{instance} {damage} in {netlist}")
