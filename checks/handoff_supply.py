#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys
import time

SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}
SHOWN_PER_KIND = 20


class ParseError(Exception):
    pass


class Findings:
    def __init__(self):
        self.count = collections.Counter()

    def add(self, kind, text):
        self.count[kind] += 1
        if self.count[kind] <= SHOWN_PER_KIND:
            print(f"FAULT: {kind}: {text}")

    def close(self):
        for kind, count in sorted(self.count.items()):
            if count > SHOWN_PER_KIND:
                print(f"FAULT: {kind}: {count - SHOWN_PER_KIND} more not shown, {count} in all")
        return sum(self.count.values())


# LEF PINS
# Each master's pins by name, with their use. A bus pin is given bit by bit in the LEF
# (raddr_in[4]) and is kept under its base name with the list of its bits, highest first.
class Master:
    def __init__(self, name):
        self.name = name
        self.use = {}
        self.buses = {}

    def finish(self):
        bits = collections.defaultdict(list)
        for pin in self.use:
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                bits[match.group(1)].append(int(match.group(2)))
        self.buses = {base: [f"{base}[{index}]" for index in sorted(indices, reverse=True)]
                      for base, indices in bits.items()}
        self.supply = {pin: use for pin, use in self.use.items() if use in SUPPLY_NETS}
        self.physical = len(self.supply) == len(self.use)

    def pin_bits(self, pin):
        if pin in self.use:
            return [pin]
        return self.buses.get(pin)


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path, encoding="latin-1") as handle:
            words = re.sub(r"#[^\n]*", "", handle.read()).replace(";", " ; ").split()
        macro = pin = None
        position = 0
        while position < len(words):
            word = words[position]
            following = words[position + 1] if position + 1 < len(words) else None
            if word == "MACRO" and macro is None:
                macro = Master(following)
                position += 1
            elif macro is not None and word == "PIN" and pin is None:
                pin = following
                macro.use[pin] = "SIGNAL"
                position += 1
            elif pin is not None and word == "USE":
                macro.use[pin] = following
                position += 1
            elif word == "END" and pin is not None and following == pin:
                pin = None
                position += 1
            elif word == "END" and macro is not None and pin is None and following == macro.name:
                macro.finish()
                masters[macro.name] = macro
                macro = None
                position += 1
            position += 1
        if macro is not None:
            raise ParseError(f"{path}: MACRO {macro.name} has no END")
    return masters


# STRUCTURAL VERILOG
# A module holds ports, wires, assignments and instances with named connections. Every net is
# taken bit by bit: a bus bit and an escaped name that reads the same (\a[3] and bit 3 of a) are
# the same net.
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
DIRECTIONS = {"input", "output", "inout"}


class Module:
    def __init__(self, name):
        self.name = name
        self.header = []
        self.direction = {}
        self.ranges = {}
        self.wires = set()
        self.assigns = []
        self.instances = {}
        self.position = {}
        self.undeclared = []

    def bus_bits(self, name):
        if name not in self.ranges:
            return None
        first, last = self.ranges[name]
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base in "oh" and not re.search(r"[xXzZ?]", digits):
        bits = bin(int(digits, 8 if base == "o" else 16))[2:]
    elif base == "d" and digits.isdigit():
        bits = bin(int(digits))[2:]
    else:
        raise ParseError(f"constant {text} is not read")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0" if bits[0] in "01" else bits[0])[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="latin-1") as handle:
            self.text = handle.read()
        self.tokens = TOKEN.finditer(self.text)
        self.kind = self.value = None
        self.start = 0
        self.advance()

    def line(self, position=None):
        return self.text.count("\n", 0, self.start if position is None else position) + 1

    def fail(self, text):
        raise ParseError(f"{self.path} line {self.line()}: {text}")

    def advance(self):
        for match in self.tokens:
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            self.start = match.start()
            if kind == "other":
                self.kind, self.value = kind, match.group()
                self.fail(f"unexpected character {match.group()!r}")
            if kind == "escaped":
                kind, value = "name", match.group()[1:]
            else:
                value = match.group()
                if kind == "name" and value in KEYWORDS:
                    kind = "keyword"
            self.kind, self.value = kind, value
            return
        self.kind, self.value = "end", None
        self.start = len(self.text)

    def expect(self, kind, value=None):
        if self.kind != kind or (value is not None and self.value != value):
            found = self.value if self.value is not None else "end of file"
            self.fail(f"expected {value or kind}, found {found!r}")
        value = self.value
        self.advance()
        return value

    def accept(self, value):
        if self.kind in ("symbol", "keyword") and self.value == value:
            self.advance()
            return True
        return False

    def read(self):
        modules = {}
        while self.kind != "end":
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} defined twice")
            modules[module.name] = module
        if not modules:
            self.fail("no module")
        return modules

    def module(self):
        self.expect("keyword", "module")
        module = Module(self.expect("name"))
        if self.accept("("):
            if not self.accept(")"):
                module.header.append(self.expect("name"))
                while self.accept(","):
                    module.header.append(self.expect("name"))
                self.expect("symbol", ")")
        self.expect("symbol", ";")
        while not self.accept("endmodule"):
            if self.kind == "keyword" and self.value in DIRECTIONS | {"wire"}:
                self.declaration(module)
            elif self.kind == "keyword" and self.value == "assign":
                self.advance()
                target = self.expression(module)
                self.expect("symbol", "=")
                source = self.expression(module)
                self.expect("symbol", ";")
                if len(target) != len(source):
                    self.fail(f"assignment of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            elif self.kind == "name":
                self.instance(module)
            else:
                self.fail(f"unexpected {self.value or 'end of file'!r} in module {module.name}")
        return module

    def number(self):
        return int(self.expect("number"))

    def declaration(self, module):
        keyword = self.value
        self.advance()
        span = None
        if self.accept("["):
            first = self.number()
            self.expect("symbol", ":")
            last = self.number()
            self.expect("symbol", "]")
            span = (first, last)
        names = [self.expect("name")]
        while self.accept(","):
            names.append(self.expect("name"))
        self.expect("symbol", ";")
        for name in names:
            if keyword in DIRECTIONS:
                if name in module.direction:
                    self.fail(f"port {name} declared twice")
                module.direction[name] = keyword
            else:
                module.wires.add(name)
            if span is not None:
                if module.ranges.get(name, span) != span:
                    self.fail(f"{name} declared with two ranges")
                module.ranges[name] = span

    def expression(self, module):
        if self.accept("{"):
            bits = self.expression(module)
            while self.accept(","):
                bits = bits + self.expression(module)
            self.expect("symbol", "}")
            return bits
        if self.kind == "constant":
            bits = constant_bits(self.value)
            self.advance()
            return bits
        start = self.start
        name = self.expect("name")
        if name not in module.direction and name not in module.wires:
            module.undeclared.append((name, start))
        if self.accept("["):
            first = self.number()
            if self.accept(":"):
                last = self.number()
                step = -1 if first > last else 1
                indices = range(first, last + step, step)
            else:
                indices = [first]
            self.expect("symbol", "]")
            span = module.ranges.get(name)
            if span is None:
                self.fail(f"{name} is indexed but has no range")
            low, high = min(span), max(span)
            if any(index < low or index > high for index in indices):
                self.fail(f"{name}[{first}] is outside [{span[0]}:{span[1]}]")
            return [f"{name}[{index}]" for index in indices]
        return module.bus_bits(name) or [name]

    def instance(self, module):
        start = self.start
        master = self.expect("name")
        name = self.expect("name")
        if name in module.instances:
            self.fail(f"instance {name} defined twice")
        pins = {}
        self.expect("symbol", "(")
        if not self.accept(")"):
            while True:
                self.expect("symbol", ".")
                pin = self.expect("name")
                if pin in pins:
                    self.fail(f"pin {pin} of {name} connected twice")
                self.expect("symbol", "(")
                pins[pin] = [] if self.kind == "symbol" and self.value == ")" else self.expression(module)
                self.expect("symbol", ")")
                if not self.accept(","):
                    break
            self.expect("symbol", ")")
        self.expect("symbol", ";")
        module.instances[name] = (master, pins)
        module.position[name] = start


def read_netlist(path, level, findings):
    started = time.monotonic()
    reader = Reader(path)
    modules = reader.read()
    if level not in modules:
        raise ParseError(f"{path}: no module {level}, only {', '.join(sorted(modules))}")
    for other in sorted(set(modules) - {level}):
        findings.add("hierarchy", f"{path} holds module {other} beside {level}")
    module = modules[level]
    for name in module.header:
        if name not in module.direction:
            findings.add("port", f"{path}: {name} is in the port list of {level} but has no direction")
    for name in module.direction:
        if name not in module.header:
            findings.add("port", f"{path}: {name} has a direction but is not in the port list of {level}")
    for name, position in module.undeclared:
        findings.add("undeclared net", f"{path} line {reader.line(position)}: net {name} is not declared")
    return module, reader, time.monotonic() - started


# SIGNAL CONNECTIONS
# Each instance as its master and the net of each signal pin bit, supply pins left out. A pin
# written with an empty connection counts as not connected.
def signal_view(module, reader, masters, findings, label):
    view = {}
    for name, (master_name, pins) in module.instances.items():
        master = masters.get(master_name)
        if master is None:
            findings.add("unknown master", f"{label} line {reader.line(module.position[name])}: "
                         f"{name} is of {master_name}, which no LEF holds")
            continue
        bits = []
        for pin, nets in pins.items():
            if pin in master.supply or not nets:
                continue
            pin_bits = master.pin_bits(pin)
            if pin_bits is None:
                findings.add("unknown pin", f"{label}: {name} ({master_name}) has no pin {pin}")
                continue
            if len(pin_bits) != len(nets):
                findings.add("width", f"{label}: {name}/{pin} has {len(pin_bits)} bits and takes {len(nets)} nets")
                continue
            bits.extend(zip(pin_bits, nets))
        view[name] = (master_name, tuple(sorted(bits)))
    return view


def port_view(module):
    return {name: (direction, module.bus_bits(name) or [name])
            for name, direction in module.direction.items() if name not in SUPPLY_NETS.values()}


# SUPPLY PINS
def check_supply(module, masters, findings, label):
    rails = set(SUPPLY_NETS.values())
    connected = 0
    for net in SUPPLY_NETS.values():
        if net not in module.direction:
            findings.add("supply port", f"{label}: {net} is not a port of {module.name}")
        elif net in module.ranges:
            findings.add("supply port", f"{label}: {net} is a bus")
    for name, (master_name, pins) in module.instances.items():
        master = masters.get(master_name)
        if master is None:
            continue
        for pin, use in master.supply.items():
            expected = SUPPLY_NETS[use]
            nets = pins.get(pin)
            if nets == [expected]:
                connected += 1
                continue
            if nets is None:
                state = "is not in the connection list"
            elif not nets:
                state = "is left unconnected"
            else:
                state = f"is on {' '.join(nets)}, not {expected}"
            findings.add("supply pin", f"{label}: {name}/{pin} ({master_name}, {use}) {state}")
        for pin, nets in pins.items():
            if pin not in master.supply and rails.intersection(nets):
                findings.add("signal on supply", f"{label}: signal pin {name}/{pin} ({master_name}) is on {' '.join(nets)}")
    return connected


# COMPARISON
# Instances of the netlist under test that the reference lacks must be physical-only cells
# (every pin a supply pin). Every other instance, port and assignment must match exactly.
def compare(test, reference, masters, findings, label):
    test_ports, reference_ports = port_view(test["module"]), port_view(reference["module"])
    for name in sorted(set(test_ports) | set(reference_ports)):
        if name not in reference_ports:
            findings.add("port", f"{label}: port {name} is not in the reference")
        elif name not in test_ports:
            findings.add("port", f"{label}: port {name} of the reference is missing")
        elif test_ports[name] != reference_ports[name]:
            have, want = test_ports[name], reference_ports[name]
            findings.add("port", f"{label}: port {name} is {have[0]} of {len(have[1])} bits, "
                         f"the reference has {want[0]} of {len(want[1])} bits")

    if collections.Counter(test["module"].assigns) != collections.Counter(reference["module"].assigns):
        findings.add("assign", f"{label}: the assignments differ from the reference's")

    physical = collections.Counter()
    compared = 0
    test_view, reference_view = test["view"], reference["view"]
    for name, (master_name, bits) in test_view.items():
        if name in reference_view:
            continue
        if masters[master_name].physical:
            physical[master_name] += 1
        else:
            findings.add("extra instance", f"{label}: {name} ({master_name}) is not in the reference")
    for name, (master_name, bits) in reference_view.items():
        if name not in test_view:
            findings.add("missing instance", f"{label}: {name} ({master_name}) of the reference is missing")
            continue
        test_master, test_bits = test_view[name]
        compared += len(bits)
        if test_master != master_name:
            findings.add("master", f"{label}: {name} is {test_master}, the reference has {master_name}")
        elif test_bits != bits:
            have, want = dict(test_bits), dict(bits)
            for pin in sorted(set(have) | set(want)):
                if have.get(pin) != want.get(pin):
                    findings.add("connection", f"{label}: {name}/{pin} is on {have.get(pin, 'no net')}, "
                                 f"the reference has {want.get(pin, 'no net')}")
    return physical, compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="netlist with supplies")
    parser.add_argument("--reference", action="append", required=True, help="netlist without supplies")
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()
    started = time.monotonic()
    findings = Findings()

    try:
        for path in [options.netlist, *options.reference, *options.lef]:
            if not os.path.isfile(path):
                raise ParseError(f"{path} is missing")
        masters = read_lefs(options.lef)
        print(f"LEF: {len(masters)} masters, {sum(master.physical for master in masters.values())} "
              f"of them physical-only, from {len(options.lef)} files")

        module, reader, seconds = read_netlist(options.netlist, options.level, findings)
        test = {"module": module, "view": signal_view(module, reader, masters, findings, options.netlist)}
        supply_pins = check_supply(module, masters, findings, options.netlist)
        instances = len(module.instances)
        print(f"{options.netlist}: {instances} instances, {supply_pins} supply pins on VDD/VSS, read in {seconds:.1f} s")
        del reader

        physical_cells = None
        for path in options.reference:
            module, reader, seconds = read_netlist(path, options.level, findings)
            reference = {"module": module, "view": signal_view(module, reader, masters, findings, path)}
            del reader
            physical, compared = compare(test, reference, masters, findings, path)
            masters_shown = ", ".join(f"{name} {count}" for name, count in physical.most_common())
            print(f"{path}: {len(module.instances)} instances, read in {seconds:.1f} s, "
                  f"{sum(physical.values())} physical cells not in it ({masters_shown or 'none'}), "
                  f"{compared} signal pin bits compared by net name")
            if physical_cells is None:
                physical_cells = sum(physical.values())
            del reference, module
    except (ParseError, OSError, UnicodeError) as error:
        findings.add("read", str(error))

    total = findings.close()
    elapsed = time.monotonic() - started
    if total:
        print(f"FAIL supply netlist {options.level}: {total} findings "
              f"({', '.join(f'{kind} {count}' for kind, count in sorted(findings.count.items()))}), {elapsed:.0f} s")
        return 1
    print(f"PASS supply netlist {options.level}: {instances} instances, {supply_pins} supply pins on VDD/VSS, "
          f"{physical_cells} physical cells, equal to {' and '.join(options.reference)} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
