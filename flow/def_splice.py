#!/usr/bin/env python3

import argparse
import re
import sys


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body_start = text.index("\n", start + 1)
    entries = {}
    for match in re.finditer(r"\n\s*- (\S+).*?;(?=\s*\n)", text[body_start:end], re.S):
        entries[match.group(1)] = (body_start + match.start(), body_start + match.end())
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    # Each changed net's entry of the patched DEF takes its routed entry, and nothing else
    # changes. The names are those of the DEF, with their escapes.
    replacements = []
    for name in names:
        key = re.sub(r"([\[\]])", r"\\\1", name)
        found = [candidate for candidate in (name, key) if candidate in base_entries]
        if not found or found[0] not in routed_entries:
            print(f"SPLICE FAIL: net {name} is missing from a DEF")
            return 1
        start, end = base_entries[found[0]]
        routed_start, routed_end = routed_entries[found[0]]
        replacements.append((start, end, routed[routed_start:routed_end]))
    pieces = []
    position = 0
    for start, end, entry in sorted(replacements):
        pieces.append(base[position:start])
        pieces.append(entry)
        position = end
    pieces.append(base[position:])
    open(args.out, "w").write("".join(pieces))
    print(f"spliced {len(replacements)} routed nets into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
