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
REGISTER = r"(SDF|DFF)"
PASS_THROUGH = r"(BUFx|HB\d)"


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


def read_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                outputs[master].add(pin)
    return outputs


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


# Root of every register's clock pin, traced back through buffers, or None where the trace ends
# at a cell or port that is not one of the roots.
def clock_roots(components, nets, outputs, roots):
    pins_of = collections.defaultdict(dict)
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                driver.setdefault(net, f"PIN:{pin}")
            else:
                pins_of[inst][pin] = net
                if inst in components and pin in outputs.get(components[inst][0], ()):
                    driver[net] = inst
    cache = {}
    found_of = {}
    for name, (master, x, y) in components.items():
        if not re.match(REGISTER, master):
            continue
        net = pins_of[name].get("CLK")
        path = []
        source = None
        while net is not None and net not in cache and net not in path:
            path.append(net)
            source = driver.get(net)
            if (source is None or source in roots or source.startswith("PIN:")
                    or not re.match(PASS_THROUGH, components[source][0])):
                break
            net = pins_of[source].get("A")
            source = None
        found = cache[net] if net in cache else (source if source in roots else None)
        for step in path:
            cache[step] = found
        found_of[name] = found
    return found_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--radius", type=float, default=20.0)
    parser.add_argument("--share", type=float, nargs=2, default=(1.0, 3.0))
    parser.add_argument("--map", help="spare map to write, one line a spare")
    parser.add_argument("--clock", nargs="+", default=[], metavar="NAME=ROOT",
                        help="a clock and its root, an instance or PIN:port, reached through buffers")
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

    # REACH PER CLOCK
    # Every register of a clock must lie within the radius of a free spare flop on that clock,
    # Manhattan from center to center. A clock pin is traced through buffers to its root, and a
    # register or spare flop whose root is none of the clocks named fails.
    if args.clock:
        roots = {}
        for entry in args.clock:
            name, _, root = entry.partition("=")
            roots[root] = name
        root_of = clock_roots(components, nets, read_outputs(args.lef), roots)

        registers = collections.defaultdict(list)
        untraced = []
        for name, (master, x, y) in components.items():
            if re.match(REGISTER, master) and not name.startswith("spare_"):
                root = root_of.get(name)
                if root is None:
                    untraced.append(name)
                else:
                    registers[roots[root]].append(center(name))
        spare_flops = collections.defaultdict(list)
        untraced_spares = []
        for name in spares:
            if re.match(REGISTER, components[name][0]) and name not in used:
                root = root_of.get(name)
                if root is None:
                    untraced_spares.append(name)
                else:
                    spare_flops[roots[root]].append(center(name))
        if untraced:
            failures.append(f"{len(untraced)} registers reach none of the clocks named, such as {', '.join(sorted(untraced)[:5])}")
        if untraced_spares:
            failures.append(f"{len(untraced_spares)} spare flops reach none of the clocks named, such as "
                            f"{', '.join(sorted(untraced_spares)[:5])}")
        for name in roots.values():
            points = numpy.array(registers[name]).reshape(-1, 2)
            flops = numpy.array(spare_flops[name]).reshape(-1, 2)
            if not len(points):
                failures.append(f"clock {name} reaches no register")
                continue
            if not len(flops):
                print(f"FIGURE {args.level} spare_reach {name}: {len(points)} registers, no free spare flop")
                failures.append(f"clock {name} has no free spare flop for its {len(points)} registers")
                continue
            nearest = numpy.full(len(points), numpy.inf)
            for start in range(0, len(flops), 256):
                block = flops[start:start + 256]
                nearest = numpy.minimum(nearest, (numpy.abs(points[:, None, 0] - block[None, :, 0]) +
                                                  numpy.abs(points[:, None, 1] - block[None, :, 1])).min(axis=1))
            far = int(numpy.argmax(nearest))
            print(f"FIGURE {args.level} spare_reach {name}: {len(points)} registers, {len(flops)} free spare flops, "
                  f"worst {nearest[far]:.2f} um at ({points[far][0]:.2f}, {points[far][1]:.2f}), "
                  f"median {numpy.median(nearest):.2f} um")
            beyond = int((nearest > args.radius).sum())
            if beyond:
                failures.append(f"{beyond} registers of clock {name} lie more than {args.radius} um from a free spare flop on it")

    if args.map:
        with open(args.map, "w") as out:
            out.write("instance\tmaster\tx_um\ty_um\tcluster\tclock\n")
            for cluster, members in sorted(clusters.items(), key=lambda item: int(item[0])):
                for name in sorted(members) + ([ties[cluster]] if cluster in ties else []):
                    master, x, y = components[name]
                    clock = roots.get(root_of.get(name), "") if args.clock else ""
                    out.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{cluster}\t{clock}\n")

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
