#!/usr/bin/env python3
"""Hold cells of a level's final layout against the release targets.

Hold cells are the hold repair's cells (named hold<N>) and delay cells on ports (<name>_hold<N>),
as the cell report counts them. The level's count and area must stay within its targets; at the
top, the block's count, with each partition counted as many times as it is placed, must stay
within the block's target too, and no hold cell may stand on a net into a pin that the option
--no-hold-pins names (the partitions' pipe inputs, whose hold the partition repairs). Fails on a
DEF or LEF that can't be read, a DEF without components or nets, a hold cell whose master has no
size, and any target missed.
"""
import argparse
import re
import sys

HOLD_NAME = re.compile(r"^(hold\d+|.+_hold\d+)$")


def fail(message):
    print(f"FAIL hold cells: {message}")
    sys.exit(1)


def lef_areas(paths):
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
    if not areas:
        fail("no cell sizes in the LEFs")
    return areas


def hold_cells(path, areas):
    """(count, area, components) of a DEF."""
    count = 0
    area = 0.0
    components = 0
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS "):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    inside = False
                    continue
                if not inside or not line.lstrip().startswith("- "):
                    continue
                words = line.split()
                if len(words) < 3:
                    fail(f"{path}: unreadable component line: {line.strip()}")
                components += 1
                name, master = words[1], words[2]
                if HOLD_NAME.match(name):
                    if master not in areas:
                        fail(f"{path}: {name} is a {master}, which no LEF sizes")
                    count += 1
                    area += areas[master]
    except OSError as error:
        fail(str(error))
    if not components:
        fail(f"{path}: no components")
    return count, area


def pins_with_hold(path, pattern):
    """(pins matched, pins whose net holds a hold cell) of a DEF's NETS section."""
    matched = 0
    held = []
    inside = False
    net = []
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("NETS "):
                    inside = True
                    continue
                if line.startswith("END NETS"):
                    break
                if not inside:
                    continue
                net.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(net)
                net = []
                pins = [f"{inst}/{pin}" for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                        if re.fullmatch(pattern, f"{inst}/{pin}")]
                if not pins:
                    continue
                matched += len(pins)
                instances = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text)
                if any(HOLD_NAME.match(inst) for inst in instances):
                    held += pins
    except OSError as error:
        fail(str(error))
    if not inside:
        fail(f"{path}: no nets")
    return matched, held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--max-area", type=float, required=True)
    parser.add_argument("--partition-def", help="the partition's final DEF, at the top")
    parser.add_argument("--partitions", type=int, default=0)
    parser.add_argument("--max-block-cells", type=int)
    parser.add_argument("--no-hold-pins", help="regular expression of instance/pin names")
    args = parser.parse_args()

    areas = lef_areas(args.lef)
    count, area = hold_cells(args.def_file, areas)
    failed = False
    verdict = "PASS" if count <= args.max_cells and area <= args.max_area + 1e-9 else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} hold cells {args.level}: {count} cells (at most {args.max_cells}), "
          f"{area:.1f} um2 (at most {args.max_area:.1f})")
    if args.partition_def:
        if args.max_block_cells is None or args.partitions < 1:
            fail("--partition-def needs --partitions and --max-block-cells")
        inner, _ = hold_cells(args.partition_def, areas)
        block = count + args.partitions * inner
        verdict = "PASS" if block <= args.max_block_cells else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} hold cells of the block: {block} cells ({count} + {args.partitions} x {inner}, "
              f"at most {args.max_block_cells})")
    if args.no_hold_pins:
        matched, held = pins_with_hold(args.def_file, args.no_hold_pins)
        if not matched:
            fail(f"no pin matches {args.no_hold_pins}")
        verdict = "FAIL" if held else "PASS"
        failed |= bool(held)
        print(f"{verdict} hold cells on the nets into {matched} pins that the partitions repair: {len(held)}"
              + (f", such as {held[0]}" if held else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
