import argparse
import re
import sys


def pin_block(text, port):
    """Span of the pin group of a port, braces matched."""
    match = re.search(r'^(\s*)pin\("%s"\)\s*\{' % re.escape(port), text, re.M)
    if not match:
        sys.exit(f"view_header: no pin {port}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), index + 1
    sys.exit(f"view_header: pin {port} is not closed")


def templates(text):
    """Template groups of a library by name."""
    found = {}
    for match in re.finditer(r'^(\s*)lu_table_template\((\w+)\)\s*\{.*?^\1\}\n', text, re.M | re.S):
        found[match.group(2)] = match.group(0)
    return found


def splice(view, ideal, ports):
    """Give each port the pin group of the ideal-clock view, with its templates renamed."""
    ideal_templates = templates(ideal)
    added = {}
    for port in ports:
        start, end = pin_block(ideal, port)
        block = ideal[start:end]
        if "timing()" not in block:
            sys.exit(f"view_header: pin {port} has no arc in the ideal-clock view")
        for name in sorted(set(re.findall(r'\((template_\d+)\)', block))):
            renamed = f"ideal_{name}"
            block = re.sub(r'\(%s\)' % name, f"({renamed})", block)
            added[renamed] = ideal_templates[name].replace(f"({name})", f"({renamed})", 1)
        start, end = pin_block(view, port)
        view = view[:start] + block + view[end:]
    first = re.search(r'^\s*lu_table_template\(', view, re.M)
    if not first:
        sys.exit("view_header: the view has no table template")
    return view[:first.start()] + "".join(added[name] for name in sorted(added)) + view[first.start():]


def margins(path):
    rows = []
    with open(path) as listing:
        for line in listing:
            if line.strip() and not line.startswith("#"):
                group, direction, margin, reason = line.rstrip("\n").split("\t")
                rows.append((group, direction, float(margin), reason))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--ideal")
    parser.add_argument("--ports", default="")
    parser.add_argument("--margins")
    arguments = parser.parse_args()

    with open(arguments.view) as source:
        view = source.read()
    ports = arguments.ports.split()
    if ports:
        with open(arguments.ideal) as source:
            view = splice(view, source.read(), ports)

    lines = [
        f"{arguments.level} at the {arguments.corner} corner, from the routed layout and the sign-off's parasitics.",
        "Delay arcs (clock to output, input to output) are nominal. The parent applies its on-chip",
        "variation derate to them as to any cell. The block was signed off at 0.95 early and 1.05 late.",
        "Setup and hold arcs already hold the block's own derate and take no further check derate.",
    ]
    if ports:
        lines.append(f"Setup arcs of {', '.join(ports)} count no clock latency inside the block, for the")
        lines.append("maximum delays with -ignore_clock_latency of the hand-off constraints.")
    if arguments.margins:
        rows = margins(arguments.margins)
        other = [row for row in rows if row[:2] == ("*", "*")]
        if not other:
            sys.exit(f"view_header: {arguments.margins} states no margin for every other port")
        lines.append("Pessimistic against the routed block by at most (ps):")
        for group, direction, margin, reason in rows:
            if (group, direction) != ("*", "*"):
                lines.append(f"  {group} {direction}s: {margin:g}, {reason}")
        rest = "every other port" if len(rows) > 1 else "every port"
        lines.append(f"  {rest}: {other[0][2]:g}, {other[0][3]}")
        lines.append(f"No port is optimistic against the routed block by more than {other[0][2]:g} ps.")
    header = "/*\n" + "".join(f"  {line}\n" for line in lines) + "*/\n"
    library = re.search(r'^library\s*\(', view, re.M)
    if not library:
        sys.exit("view_header: no library group")
    view = view[:library.start()] + header + view[library.start():]
    with open(arguments.view, "w") as target:
        target.write(view)


if __name__ == "__main__":
    main()
