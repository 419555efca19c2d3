#!/usr/bin/env python3

import argparse
import collections
import re
import sys

import numpy

# Each cluster must hold a cell of every class, and of every master that the level's spares use.
REQUIRED_CLASSES = {
    "inverter": r"INVx",
    "buffer": r"BUFx",
    "nand2": r"NAND2x",
    "nor2": r"NOR2x",
    "xor": r"X(N)?OR2x",
    "and_or_invert": r"(AOI|OAI)\d+x",
    "mux_capable": r"AO22x",
    "scan_flop": r"SDFHx",
}
NOT_LOGIC = r"(FILLER|TAPCELL|DECAP)"


class CheckError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise CheckError(f"no {name} section")
    return text[start:end]


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError("no UNITS line")
    scale = float(units.group(1))
    components = {}
    for match in re.finditer(r"\n\s*- (\S+) (\S+)([^;]*);", section(text, "COMPONENTS")):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            raise CheckError(f"component {name} is not placed")
        components[name] = (master, int(place.group(2)) / scale, int(place.group(3)) / scale)
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+)((?:\s+\( [^)]* \))*)", section(text, "NETS")):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        nets[match.group(1)] = pins
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--radius", type=float, default=20.0)
    parser.add_argument("--share", type=float, nargs=2, default=(1.0, 3.0))
    parser.add_argument("--map", help="spare map to write, one line a spare")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components, nets = read_def(args.def_file)
    failures = []

    def center(name):
        master, x, y = components[name]
        if master not in sizes:
            raise CheckError(f"no LEF size of {master}")
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    # SPARES AND CLUSTERS
    clusters = collections.defaultdict(list)
    ties = {}
    for name, (master, x, y) in components.items():
        match = re.fullmatch(r"spare_(\d+)_(\S+)", name)
        if not match:
            continue
        if match.group(2) == "tie":
            ties[match.group(1)] = name
        else:
            clusters[match.group(1)].append(name)
    spares = [name for members in clusters.values() for name in members]
    if not spares:
        raise CheckError("no spare cells in the layout")
    masters = {components[name][0] for name in spares}
    for kind, pattern in REQUIRED_CLASSES.items():
        if not any(re.match(pattern, master) for master in masters):
            failures.append(f"no spare of class {kind} at this level")

    # TIES AND OPEN OUTPUTS
    # A spare's inputs are on its cluster's tie net and its outputs on no load, except the
    # flops' clock, which is on the tree.
    pins_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst].append((pin, net))
    tie_nets = {}
    for cluster, tie in ties.items():
        for pin, net in pins_of.get(tie, []):
            tie_nets[net] = cluster
    used = set()
    unclocked = set()
    for cluster, members in clusters.items():
        for name in members:
            if re.match(REQUIRED_CLASSES["scan_flop"], components[name][0]):
                clock = [net for pin, net in pins_of.get(name, []) if pin == "CLK"]
                if not clock or clock[0] in tie_nets or len(nets[clock[0]]) < 2:
                    unclocked.add(name)
            for pin, net in pins_of.get(name, []):
                others = [p for p in nets[net] if p[0] != name]
                if pin == "CLK":
                    continue
                if tie_nets.get(net) == cluster:
                    continue
                if pin in ("Y", "QN", "Q", "CON", "SN") and not others:
                    continue
                used.add(name)
    if used:
        shown = ", ".join(sorted(used)[:5])
        failures.append(f"{len(used)} spares are not tied and open, such as {shown}")

    if unclocked:
        shown = ", ".join(sorted(unclocked)[:5])
        failures.append(f"{len(unclocked)} spare flops have no clock, such as {shown}")

    # COUNT AND SHARE
    logic = [name for name, (master, x, y) in components.items()
             if not _is_block(master) and not re.match(NOT_LOGIC, master) and not name.startswith("spare_")]
    placed = len(logic) + len(spares)
    share = 100.0 * len(spares) / placed
    print(f"FIGURE {args.level} spare_cells {len(spares)} in {len(clusters)} clusters, "
          f"{share:.2f}% of {placed} placed cells")
    if not args.share[0] <= share <= args.share[1]:
        failures.append(f"spare share {share:.2f}% outside {args.share[0]}% to {args.share[1]}%")

    # COVERAGE
    # Distance from a cell's center to a cluster is the Manhattan distance to its farthest member,
    # and only clusters that hold every class and master count.
    complete = []
    for cluster, members in sorted(clusters.items(), key=lambda item: int(item[0])):
        held = {components[name][0] for name in members}
        classes = {kind for kind, pattern in REQUIRED_CLASSES.items() if any(re.match(pattern, m) for m in held)}
        if held != masters or len(classes) != len(REQUIRED_CLASSES):
            missing = sorted(masters - held) + sorted(set(REQUIRED_CLASSES) - classes)
            print(f"NOTE {args.level} cluster {cluster} lacks {' '.join(missing)}")
            continue
        complete.append(numpy.array([center(name) for name in members]))
    if not complete:
        failures.append("no cluster holds every class and master")
    else:
        points = numpy.array([center(name) for name in logic])
        worst = numpy.full(len(points), numpy.inf)
        for members in complete:
            distance = (numpy.abs(points[:, None, 0] - members[None, :, 0]) +
                        numpy.abs(points[:, None, 1] - members[None, :, 1])).max(axis=1)
            worst = numpy.minimum(worst, distance)
        far = int(numpy.argmax(worst))
        far_name = logic[far]
        print(f"FIGURE {args.level} spare_coverage worst {worst[far]:.2f} um from {far_name} at "
              f"({points[far][0]:.2f}, {points[far][1]:.2f}), {len(complete)} of {len(clusters)} clusters complete")
        beyond = int((worst > args.radius).sum())
        if beyond:
            failures.append(f"{beyond} cells lie more than {args.radius} um from a complete cluster")

    if args.map:
        with open(args.map, "w") as out:
            out.write("instance\tmaster\tx_um\ty_um\tcluster\n")
            for cluster, members in sorted(clusters.items(), key=lambda item: int(item[0])):
                for name in sorted(members) + ([ties[cluster]] if cluster in ties else []):
                    master, x, y = components[name]
                    out.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{cluster}\n")

    for failure in failures:
        print(f"FAIL {args.level} spares: {failure}")
    if failures:
        return 1
    print(f"PASS {args.level} spares: {len(spares)} spares, every cell within {args.radius} um of a complete cluster")
    return 0


def _is_block(master):
    return not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R"))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL spares: {error}")
        sys.exit(1)
