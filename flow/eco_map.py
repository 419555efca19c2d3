#!/usr/bin/env python3

import argparse
import collections
import gzip
import itertools
import json
import math
import random
import re
import sys

sys.setrecursionlimit(100000)

# Four groups of patterns: leaf bits 1 with odds of one half, one sixteenth, fifteen sixteenths
# and one half again. The skewed groups make compares against sparse constants, and compares of
# two registers, come true often enough to be seen.
GROUP = 16384
PATTERNS = 4 * GROUP
MASK = (1 << PATTERNS) - 1

# A net that is 1 (or 0) on fewer patterns than this, such as a wide compare, is told apart from
# others by too few patterns: it is never matched to a layout net and never taken as constant.
WEAK_ONES = 64
REACH_UM = 40.0
# A spare flop's QN drove 267 um of a rehearsal's net at 411 ps of slew at SS, over the 320 ps
# limit, and 117 um within it.
LONG_NET_UM = 150.0


def weak(value):
    ones = bin(value).count("1")
    return ones < WEAK_ONES or PATTERNS - ones < WEAK_ONES


class EcoError(Exception):
    pass


# LIBERTY FUNCTIONS
# Each cell's output functions, and whether it holds state. Only the cells that the netlists
# use are parsed.
def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise EcoError("unbalanced Liberty group")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.state_vars = None


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = block_end(text, match.end() - 1)
            body = text[match.end():end]
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell|memory)\b", body))
            state = re.search(r"\b(?:ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            cell.state_vars = state.groups() if state else None
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_end = block_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    missing = set(wanted) - set(cells)
    if missing:
        raise EcoError(f"no Liberty cell for {', '.join(sorted(missing)[:5])}")
    return cells


class Expression:
    """A Liberty function, parsed into a tree of (operator, operands)."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise EcoError(f"cannot parse function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise EcoError("unbalanced parentheses in a function")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise EcoError(f"unexpected token {token} in a function")
        return ("pin", token)

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        if kind == "not":
            return self.evaluate(values, node[1]) ^ MASK
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def verilog(self, names, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return names[node[1]]
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "not":
            return f"~({self.verilog(names, node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.verilog(names, node[1])} {operator} {self.verilog(names, node[2])})"


# NETLISTS
# Flat structural Verilog: ports, wires, assigns and cell instances with named pins.
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
        if not module:
            raise EcoError(f"no module in {path}")
        self.name = module.group(1)
        body = module.group(3)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        statements = self.statements(body)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, words[1] if len(words) > 1 else "")
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.assigns.append((self.reference(left), self.reference(right)))
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        # Split on semicolons that are not inside an escaped identifier.
        parts = []
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if char == ";":
                parts.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        return parts

    def declare(self, keyword, text):
        bus = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        names = bus.group(3) if bus else text
        for name in re.findall(IDENTIFIER, names):
            name = clean(name)
            bits = [name]
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                step = -1 if high >= low else 1
                bits = [f"{name}[{k}]" for k in range(high, low + step, step)]
            if keyword == "input":
                self.inputs.extend(bits)
            elif keyword == "output":
                self.outputs.extend(bits)

    def reference(self, text):
        text = text.strip()
        if not text:
            return None
        constant = re.fullmatch(r"1'b([01])", text)
        if constant:
            return int(constant.group(1))
        match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?", text)
        if not match:
            raise EcoError(f"cannot read connection {text[:60]}")
        return clean(match.group(1)) + (match.group(2) or "")

    def instance(self, statement):
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise EcoError(f"cannot read statement {statement[:80]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            text = pin.group(2).strip()
            if text.startswith("{"):
                # A bus pin joined bit by bit, highest bit first.
                parts = re.findall(r"\\\S+|[^,{}\s][^,{}]*", text)
                for index, part in enumerate(parts):
                    pins[f"{pin.group(1)}[{len(parts) - 1 - index}]"] = self.reference(part)
            else:
                pins[pin.group(1)] = self.reference(text)
        self.instances[name] = Instance(name, master, pins)


# SIGNATURES
# Every net as a function of the leaves: register states, input ports and the outputs of
# macros and other state-holding cells, each leaf a random word of PATTERNS bits. A register's
# outputs are its state and its complement, keyed by the register's name, so that the same
# register has the same leaf in every netlist.
class Signatures:
    def __init__(self, netlist, cells, seed_words):
        self.netlist = netlist
        self.cells = cells
        self.seed_words = seed_words
        self.driver = {}
        self.values = {}
        self.expressions = {}
        for instance in netlist.instances.values():
            if not instance.pins:
                continue
            cell = cells[instance.master]
            for pin, net in instance.pins.items():
                if isinstance(net, str) and base(pin) in cell.outputs:
                    self.driver[net] = (instance, pin)
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right

    def leaf(self, key):
        if key not in self.seed_words:
            even = random.getrandbits(GROUP)
            sparse = random.getrandbits(GROUP) & random.getrandbits(GROUP) & random.getrandbits(GROUP) & random.getrandbits(GROUP)
            dense = random.getrandbits(GROUP) | random.getrandbits(GROUP) | random.getrandbits(GROUP) | random.getrandbits(GROUP)
            last = random.getrandbits(GROUP)
            self.seed_words[key] = even | (sparse << GROUP) | (dense << (2 * GROUP)) | (last << (3 * GROUP))
        return self.seed_words[key]

    def register_state(self, name):
        return self.leaf(("register", name))

    def value(self, net):
        if net is None:
            return 0
        if isinstance(net, int):
            return MASK if net else 0
        if net in self.values:
            return self.values[net]
        if net in self.alias:
            result = self.value(self.alias[net])
        elif net in self.driver:
            instance, pin = self.driver[net]
            result = self.output(instance, pin)
        elif net in self.netlist.inputs:
            result = self.leaf(("port", net))
        else:
            result = 0
        self.values[net] = result
        return result

    def output(self, instance, pin):
        cell = self.cells[instance.master]
        function = cell.outputs[base(pin)]
        if cell.sequential or function is None:
            if cell.state_vars and function:
                state = self.register_state(instance.name)
                text = re.sub(r"[\s()]", "", function)
                true_var, false_var = cell.state_vars
                if text in (false_var, "!" + true_var):
                    return state ^ MASK
                if text == true_var:
                    return state
            return self.leaf(("macro", instance.name, pin))
        expression = self.expressions.get((cell.name, pin))
        if expression is None:
            expression = self.expressions[(cell.name, pin)] = Expression(function)
        values = {name: self.value(instance.pins.get(name)) for name in cell.inputs}
        return expression.evaluate(values)


def clock_root(netlist, cells, driver, net):
    # The port or the output of a cell other than a buffer that a clock net comes from.
    seen = set()
    while isinstance(net, str) and net not in seen:
        seen.add(net)
        if net in netlist.inputs:
            return f"port:{net}"
        if net not in driver:
            return f"net:{net}"
        instance, pin = driver[net]
        cell = cells[instance.master]
        function = re.sub(r"[\s()]", "", cell.outputs.get(base(pin)) or "")
        if cell.sequential or len(cell.inputs) != 1 or function != cell.inputs[0]:
            return f"pin:{instance.name}/{pin}"
        net = instance.pins.get(cell.inputs[0])
    return f"net:{net}"


def base(pin):
    return pin.split("[", 1)[0]


def masters_of(netlist):
    return {instance.master for instance in netlist.instances.values() if instance.pins}


def flops(netlist, cells):
    return {name: instance for name, instance in netlist.instances.items()
            if instance.master in cells and cells[instance.master].sequential and "D" in instance.pins}


# CUT
def cut(args):
    random.seed(1)
    patched = Netlist(args.patched)
    layout = Netlist(args.layout)
    wanted = masters_of(patched) | masters_of(layout)
    cells = read_liberty(args.liberty, wanted | set(args.spare_masters))
    seeds = {}
    new_sig = Signatures(patched, cells, seeds)
    old_sig = Signatures(layout, cells, seeds)
    # A second, independent set of leaf words: two nets count as equal only if they agree on both
    # sets. One set alone let a net that differs from another only on rare patterns pass as equal.
    second_seeds = {}
    new_second = Signatures(patched, cells, second_seeds)
    old_second = Signatures(layout, cells, second_seeds)

    patched_flops = flops(patched, cells)
    layout_flops = flops(layout, cells)
    changed = []
    new = []
    undecided = []
    new_leaves = {net for name, instance in patched_flops.items() if name not in layout_flops
                  for pin, net in instance.pins.items() if isinstance(net, str) and pin in cells[instance.master].outputs}

    def reads_new(net, seen):
        # Whether a net of the patched netlist depends on a register that only it has.
        if not isinstance(net, str) or net in seen:
            return False
        seen.add(net)
        if net in new_leaves:
            return True
        net = new_sig.alias.get(net, net)
        driver = new_sig.driver.get(net)
        if driver is None:
            return False
        cell = cells[driver[0].master]
        if cell.sequential or not cell.inputs:
            return False
        return any(reads_new(driver[0].pins.get(pin), seen) for pin in cell.inputs)

    for name, instance in sorted(patched_flops.items()):
        if name not in layout_flops:
            new.append(name)
            continue
        if reads_new(instance.pins.get("D"), set()):
            changed.append(name)
            continue
        new_value = new_sig.value(instance.pins.get("D"))
        if (new_value != old_sig.value(layout_flops[name].pins.get("D"))
                or new_second.value(instance.pins.get("D")) != old_second.value(layout_flops[name].pins.get("D"))):
            changed.append(name)
        elif weak(new_value):
            undecided.append(name)
    removed = sorted(name for name in layout_flops if name not in patched_flops
                     and not name.startswith("spare_") and not name.startswith("scan_lockup"))
    for port in patched.outputs:
        if port.startswith("scan_out"):
            continue
        if new_sig.value(port) != old_sig.value(port) or new_second.value(port) != old_second.value(port):
            target = new_sig.driver.get(port)
            if not (target and target[0].name in changed + new):
                raise EcoError(f"output {port} changes outside a register, which this flow does not patch")
    if removed:
        raise EcoError(f"registers removed by the change: {', '.join(removed[:5])}")
    if not changed and not new:
        raise EcoError("the patched netlist has no changed register")
    print(f"changed registers: {len(changed)}, new registers: {len(new)}, "
          f"{len(undecided)} registers equal on too few patterns to tell, left to the equivalence proof")
    for name in changed:
        print(f"  changed {name}")
    for name in new:
        print(f"  new {name}")

    # Every layout net by signature, with a driver that stays. The new registers' outputs will
    # exist once their spares are connected.
    # A net with wiring on a layer that the change may not touch is never tapped, since a tapped
    # net is routed again whole; the cone then reaches further back.
    wiring = net_layers(args.def_file) if args.def_file else {}
    allowed = set(args.layers)
    held = {net for net, layers in wiring.items() if allowed and layers - allowed}
    table = collections.defaultdict(list)
    for net in list(old_sig.driver) + layout.inputs:
        if net.startswith("spare_") or net.replace("\\", "") in held:
            continue
        value = old_sig.value(net)
        second = old_second.value(net)
        if not weak(value) and not weak(second):
            table[(value, second)].append(net)
    new_outputs = {}
    for name in new:
        instance = patched_flops[name]
        for pin, net in instance.pins.items():
            if isinstance(net, str) and pin in cells[instance.master].outputs:
                new_outputs[net] = (name, pin)
    constants = {0: 0, MASK: 1}

    # Cone of each target, cut where the layout already has the net or its complement.
    cost = {}

    def solve(net):
        if isinstance(net, int) or net is None:
            return 0
        if net in cost:
            return cost[net][0]
        if net in new_outputs:
            cost[net] = (0, "new", net)
            return 0
        value = new_sig.value(net)
        pair = (value, new_second.value(net))
        if pair in table:
            cost[net] = (0, "same", table[pair])
            return 0
        if (pair[0] ^ MASK, pair[1] ^ MASK) in table:
            cost[net] = (0.5, "complement", table[(pair[0] ^ MASK, pair[1] ^ MASK)])
            return 0.5
        if net in new_sig.alias:
            total = solve(new_sig.alias[net])
            cost[net] = (total, "alias", new_sig.alias[net])
            return total
        if net not in new_sig.driver:
            raise EcoError(f"net {net} of the patched netlist has no driver and no match in the layout")
        instance, pin = new_sig.driver[net]
        cell = cells.get(instance.master)
        if cell is None or cell.sequential:
            raise EcoError(f"net {net} comes from {instance.master} {instance.name}, which the layout lacks")
        if not cell.inputs:
            constant = constants.get(value)
            if constant is None:
                raise EcoError(f"net {net} comes from {instance.master}, a cell without inputs")
            cost[net] = (0, "constant", constant)
            return 0
        total = 1 + sum(solve(instance.pins.get(name)) for name in cell.inputs)
        cost[net] = (total, "gate", (instance, pin))
        return total

    targets = {}
    for name in changed + new:
        d_net = patched_flops[name].pins.get("D")
        solve(d_net)
        targets[name] = d_net

    # CHANGE AGAINST THE OLD D
    # Where a changed register's new next state only adds ones to the old (or only takes some
    # away), and the difference is an AND of at most four nets that the layout has, the patch keeps
    # the old D net and ORs that term in (or ANDs its complement). A read multiplexer that gains
    # one source then costs two or three gates instead of its whole cone.
    def cone_nets(net, depth, found):
        net = new_sig.alias.get(net, net)
        if not isinstance(net, str) or net in found or depth < 0:
            return found
        found.add(net)
        driver = new_sig.driver.get(net)
        if driver is not None:
            cell = cells[driver[0].master]
            if not cell.sequential:
                for pin in cell.inputs:
                    cone_nets(driver[0].pins.get(pin), depth - 1, found)
        return found

    def literals_of(d_net):
        found = []
        for net in sorted(cone_nets(d_net, 8, set()) | set(new_outputs)):
            solve(net)
            entry = cost[net]
            while entry[1] == "alias":
                entry = cost[entry[2]] if entry[2] in cost else (1, "gate")
            if entry[1] not in ("same", "complement", "new"):
                continue
            first, second = new_sig.value(net), new_second.value(net)
            found.append((net, 1, first, second))
            found.append((net, 0, first ^ MASK, second ^ MASK))
        return found

    def term_between(low, high, literals):
        # The fewest literals whose AND covers low and lies inside high, on both pattern sets.
        # Of several such terms the one with the fewest ones is taken, the nearest to low: a term
        # whose extra ones lie where the patterns seldom reach passes them and fails the proof.
        useful = [lit for lit in literals if lit[2] & low[0] == low[0] and lit[3] & low[1] == low[1]]
        for size in range(1, 5):
            passing = []
            for chosen in itertools.combinations(useful, size):
                first, second = MASK, MASK
                for lit in chosen:
                    first &= lit[2]
                    second &= lit[3]
                if first & ~high[0] & MASK == 0 and second & ~high[1] & MASK == 0:
                    passing.append((bin(first).count("1") + bin(second).count("1"), chosen))
            if passing:
                return min(passing, key=lambda item: item[0])[1]
        return None

    kept_old = {}
    for name in changed:
        old_d = layout_flops[name].pins.get("D")
        if not isinstance(old_d, str) or old_d in held or old_d.replace("\\", "") in held:
            continue
        d_net = targets[name]
        new_pair = (new_sig.value(d_net), new_second.value(d_net))
        old_pair = (old_sig.value(old_d), old_second.value(old_d))
        literals = None
        for mode in ("or", "and"):
            if mode == "or" and all(o & ~n & MASK == 0 for n, o in zip(new_pair, old_pair)):
                low = tuple(n & ~o & MASK for n, o in zip(new_pair, old_pair))
                high = new_pair
            elif mode == "and" and all(n & ~o & MASK == 0 for n, o in zip(new_pair, old_pair)):
                low = tuple(o & ~n & MASK for n, o in zip(new_pair, old_pair))
                high = tuple(n ^ MASK for n in new_pair)
            else:
                continue
            if not any(low):
                break
            if literals is None:
                literals = literals_of(d_net)
            chosen = term_between(low, high, literals)
            if chosen is not None:
                kept_old[name] = (mode, old_d, chosen)
                break

    # PATCH MODULE
    inputs = {}
    sources = {}
    assigns = []
    done = set()

    def emit(net):
        if isinstance(net, int):
            return f"1'b{net}"
        if net is None:
            return "1'b0"
        entry = cost[net]
        kind = entry[1]
        if kind == "new":
            return inputs.setdefault((entry[2],), f"in_{len(inputs)}")
        if kind == "same":
            sources.setdefault(tuple(entry[2]), (net, False))
            return inputs.setdefault(tuple(entry[2]), f"in_{len(inputs)}")
        if kind == "complement":
            sources.setdefault(tuple(entry[2]), (net, True))
            return "~" + inputs.setdefault(tuple(entry[2]), f"in_{len(inputs)}")
        if kind == "alias":
            return emit(entry[2])
        if kind == "constant":
            return f"1'b{entry[2]}"
        instance, pin = entry[2]
        wire = f"w_{len(done)}_{re.sub(r'[^A-Za-z0-9_]', '_', net)[:40]}"
        if net in done:
            return done_names[net]
        cell = cells[instance.master]
        names = {name: emit(instance.pins.get(name)) for name in cell.inputs}
        done.add(net)
        done_names[net] = wire
        expression = Expression(cell.outputs[pin])
        assigns.append(f"  assign {wire} = {expression.verilog(names)};")
        return wire

    done_names = {}
    outputs = {}
    for index, (name, d_net) in enumerate(sorted(targets.items())):
        outputs[name] = f"out_{index}"
        if name in kept_old:
            mode, old_d, chosen = kept_old[name]
            term = " & ".join(emit(net) if polarity else f"~{emit(net)}" for net, polarity, _, _ in chosen)
            old_input = inputs.setdefault((old_d,), f"in_{len(inputs)}")
            if mode == "or":
                assigns.append(f"  assign out_{index} = {old_input} | ({term});")
            else:
                assigns.append(f"  assign out_{index} = {old_input} & ~({term});")
            print(f"  {name}: old D {mode.upper()} a term of {len(chosen)} nets")
            continue
        assigns.append(f"  assign out_{index} = {emit(d_net)};")
    ports = list(inputs.values()) + list(outputs.values())
    with open(f"{args.out}/patch.v", "w") as handle:
        handle.write(f"module eco_patch ({', '.join(ports)});\n")
        for port in inputs.values():
            handle.write(f"  input {port};\n")
        for port in outputs.values():
            handle.write(f"  output {port};\n")
        for net in sorted(done):
            handle.write(f"  wire {done_names[net]};\n")
        handle.write("\n".join(assigns) + "\nendmodule\n")
    # CONFIRMATION
    # Two more independent sets of leaf words keep, of the layout nets that carry each patch
    # input, only those that still equal its net of the patched netlist. On the top one net of
    # eleven that the first two sets took as the inverted reset differed on one pattern in 65,536,
    # and the equivalence proof failed on the register that read it.
    # A net that a register of both netlists drives is taken at that register's own pin, which
    # is exact.
    confirm = []
    for _ in range(4):
        words = {}
        confirm.append((Signatures(patched, cells, words), Signatures(layout, cells, words)))
    confirmed = {}
    for key, port in inputs.items():
        if key not in sources:
            confirmed[port] = list(key)
            continue
        net, inverted = sources[key]
        driver = new_sig.driver.get(new_sig.alias.get(net, net))
        if driver is not None and cells[driver[0].master].sequential and driver[0].name in layout_flops:
            same_pin = layout_flops[driver[0].name].pins.get(driver[1])
            if same_pin in key:
                confirmed[port] = [same_pin]
                continue
        kept = []
        for candidate in key:
            if all(layout_sig.value(candidate) == patched_sig.value(net) ^ (MASK if inverted else 0)
                   for patched_sig, layout_sig in confirm):
                kept.append(candidate)
        if not kept:
            raise EcoError(f"no layout net equals {net} of the patched netlist on every set of patterns")
        if len(kept) < len(key):
            print(f"  {port}: {len(key) - len(kept)} of {len(key)} layout nets for {net} dropped on more patterns")
        confirmed[port] = kept

    cut_data = {
        "changed": changed,
        "new": new,
        "new_outputs": {net: list(value) for net, value in new_outputs.items()},
        "inputs": confirmed,
        "outputs": outputs,
        "old_d": {name: layout_flops[name].pins.get("D") for name in changed},
        "new_clock": {name: clock_root(patched, cells, new_sig.driver, patched_flops[name].pins.get("CLK")) for name in new},
        "cone_gates": len(done),
    }
    with open(f"{args.out}/cut.json", "w") as handle:
        json.dump(cut_data, handle, indent=1)
    print(f"patch: {len(inputs)} inputs, {len(outputs)} outputs, {len(done)} gates before mapping")
    return 0


# ASSIGNMENT
def read_components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    places = {}
    for match in re.finditer(r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text[start:end]):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def net_layers(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    layers = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
        found = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2)))
        # A via reaches the metal above the wire that it stands on.
        found |= {f"M{upper}" for upper in re.findall(r"\bVIA\d(\d)\w*", match.group(2))}
        layers[match.group(1).replace("\\", "")] = found
    return layers


def assign(args):
    with open(f"{args.out}/cut.json") as handle:
        cut_data = json.load(handle)
    wiring = net_layers(args.def_file)
    allowed = set(args.layers)
    if not allowed:
        raise EcoError("no layers given for the change")

    def held_layers(net):
        return sorted(wiring.get(net, set()) - allowed)
    mapped = Netlist(args.mapped)
    layout = Netlist(args.layout)
    places = read_components(args.def_file)
    cells = read_liberty(args.liberty, masters_of(mapped) | set(args.spare_masters))
    for instance in mapped.instances.values():
        if instance.master not in args.spare_masters:
            raise EcoError(f"the mapped patch uses {instance.master}, which is no spare master")

    # Drivers and clock roots of the layout.
    layout_cells = read_liberty(args.liberty, masters_of(layout))
    layout_driver = {}
    layout_driver_pins = {}
    for instance in layout.instances.values():
        cell = layout_cells.get(instance.master)
        for pin, net in instance.pins.items():
            if isinstance(net, str) and cell is not None and base(pin) in cell.outputs:
                layout_driver[net] = instance.name
                layout_driver_pins[net] = (instance, pin)

    def mean(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def distance(place, point):
        return abs(place[0] - point[0]) + abs(place[1] - point[1])

    # CONES OF THE PATCH OUTPUTS
    # The patch cells and input ports behind each register's D, walked back from its output.
    mapped_driver = {}
    for instance in mapped.instances.values():
        cell = cells[instance.master]
        for pin, net in instance.pins.items():
            if isinstance(net, str) and base(pin) in cell.outputs:
                mapped_driver[net] = instance
    aliases = dict(mapped.assigns)

    def walk(net, gates, ports):
        while net in aliases:
            net = aliases[net]
        if net in cut_data["inputs"]:
            ports.add(net)
        instance = mapped_driver.get(net)
        if instance is None or instance.name in gates:
            return
        gates.add(instance.name)
        for pin in cells[instance.master].inputs:
            walk(instance.pins.get(pin), gates, ports)

    cone_gates = {}
    cone_ports = {}
    for name, port in cut_data["outputs"].items():
        cone_gates[name], cone_ports[name] = set(), set()
        walk(port, cone_gates[name], cone_ports[name])

    # ANCHORS
    # Each register's cone is placed at its own point: a changed register's place, or for a new
    # register the mean place of the drivers of the layout nets that its cone reads, since a new
    # register of another clock usually sits far from the registers that read it. A patch cell
    # takes the mean point of the registers whose cones hold it.
    anchors = {}
    for name in cut_data["changed"]:
        if name in places:
            anchors[name] = places[name][1:]
    for name in cut_data["new"]:
        points = []
        for port in cone_ports[name]:
            for net in cut_data["inputs"][port]:
                # A new register's output only shares its name with a layout net by chance.
                if net in cut_data["new_outputs"]:
                    continue
                driver = layout_driver.get(net)
                if driver in places:
                    points.append(places[driver][1:])
        if points:
            anchors[name] = mean(points)
    if not anchors:
        raise EcoError("no placed register or driver to anchor the patch")
    fallback = mean(list(anchors.values()))
    for name in cut_data["outputs"]:
        anchors.setdefault(name, fallback)
    gate_anchor = {}
    for instance in mapped.instances.values():
        owners = [name for name in cut_data["outputs"] if instance.name in cone_gates[name]]
        gate_anchor[instance.name] = mean([anchors[name] for name in owners]) if owners else fallback
    port_anchor = {}
    for port in cut_data["inputs"]:
        owners = [name for name in cut_data["outputs"] if port in cone_ports[name]]
        port_anchor[port] = mean([anchors[name] for name in owners]) if owners else fallback

    # Of the layout nets that carry a patch input, one whose wiring lies on the layers that the
    # change may touch, and of those the one whose driver is nearest the cone that reads it,
    # since each is routed again whole.
    def reach(net, point):
        driver = layout_driver.get(net)
        if driver not in places:
            return math.inf
        return distance(places[driver][1:], point)

    chosen_input = {}
    for port, nets in cut_data["inputs"].items():
        if len(nets) == 1 and nets[0] in cut_data["new_outputs"]:
            chosen_input[port] = nets[0]
        else:
            chosen_input[port] = min(nets, key=lambda net: (bool(held_layers(net)), reach(net, port_anchor[port]), net))
    cut_data["inputs"] = chosen_input

    # Free spares: every pin but the clock on the cluster's tie net, or open.
    free = collections.defaultdict(list)
    for instance in layout.instances.values():
        match = re.fullmatch(r"spare_(\d+)_(\S+)", instance.name)
        if not match or match.group(2) == "tie":
            continue
        tie = f"spare_{match.group(1)}_low"
        if all(net in (None, tie) or pin == "CLK" for pin, net in instance.pins.items()):
            master, x, y = places[instance.name]
            free[master].append(((x, y), instance.name, match.group(1)))

    def take(master, point, allowed_spares=None):
        entries = [entry for entry in free[master] if allowed_spares is None or entry[1] in allowed_spares]
        if not entries:
            return None
        entry = min(entries, key=lambda entry: (distance(entry[0], point), entry[1]))
        free[master].remove(entry)
        return entry

    # New registers first, each on the nearest free spare flop whose clock comes from the same
    # port or gate.
    for instance in mapped.instances.values():
        if cells[instance.master].sequential:
            raise EcoError("the mapped patch holds flops; new registers must stay outside it")
    chosen = {}
    report = []
    new_reg_spare = {}
    changed_nets = set()
    roots = {entry[1]: clock_root(layout, layout_cells, layout_driver_pins, layout.instances[entry[1]].pins.get("CLK"))
             for entry in free.get(args.flop_master, [])}
    for name in cut_data["new"]:
        wanted = cut_data["new_clock"][name]
        entry = take(args.flop_master, anchors[name], {spare for spare, root in roots.items() if root == wanted})
        if entry is None:
            found = collections.Counter(roots.values())
            raise EcoError(f"no free spare flop is left on the clock of {name} ({wanted}); free spare flops by clock: "
                           + ", ".join(f"{root} {count}" for root, count in sorted(found.items())))
        new_reg_spare[name] = entry[1]
        report.append((entry[1], args.flop_master, entry[2], distance(entry[0], anchors[name]), name))
        changed_nets.add(f"spare_{entry[2]}_low")
        for master in free:
            free[master] = [other for other in free[master] if other[1] != entry[1]]

    # The patch cells of each master take spares so that the farthest one lies as near its anchor
    # as can be: the smallest radius at which every cell finds its own spare, by matching.
    def match(names, spares, radius):
        options = {name: sorted((index for index, entry in enumerate(spares)
                                 if distance(entry[0], gate_anchor[name]) <= radius),
                                key=lambda index: distance(spares[index][0], gate_anchor[name]))
                   for name in names}
        owner_of = {}

        def place(name, seen):
            for index in options[name]:
                if index in seen:
                    continue
                seen.add(index)
                if index not in owner_of or place(owner_of[index], seen):
                    owner_of[index] = name
                    return True
            return False
        for name in names:
            if not place(name, set()):
                return None
        return {name: spares[index] for index, name in owner_of.items()}

    def smallest_match(names, spares):
        radii = sorted({distance(entry[0], gate_anchor[name]) for name in names for entry in spares})
        low, high = 0, len(radii) - 1
        while low < high:
            middle = (low + high) // 2
            if match(names, spares, radii[middle]) is None:
                low = middle + 1
            else:
                high = middle
        return radii[low], match(names, spares, radii[low])

    # Inverters go last. Where the inverters alone would reach beyond REACH_UM, a spare NAND2 or
    # NOR2 left over with both inputs on one net serves as an inverter too, since a cluster holds
    # a single inverter.
    by_master = collections.defaultdict(list)
    for instance in mapped.instances.values():
        by_master[instance.master].append(instance.name)
    # Likewise a NAND2 or NOR2 that would reach beyond REACH_UM may take a spare AOI22 or OAI22
    # left over with its B pair on the nets of its A pair: !(A.B + A.B) is a NAND2 and
    # !((A + B).(A + B)) a NOR2. These two go after the other masters, so that they take only
    # what the patch's own AOI22 and OAI22 leave.
    inverter_stand_ins = [master for master in args.spare_masters if re.match(r"(NAND2|NOR2)x", master)]
    pair_stand_ins = {"NAND2": "AOI22", "NOR2": "OAI22"}
    substitute = {}

    def order(item):
        master = item[0]
        return (master.startswith("INV"), bool(re.match(r"(NAND2|NOR2)x", master)), master)
    for master, names in sorted(by_master.items(), key=order):
        spares = list(free[master])
        if len(spares) < len(names):
            raise EcoError(f"no free spare {master} is left")
        radius, matched = smallest_match(names, spares)
        if master.startswith("INV") and radius > REACH_UM:
            spares += [entry for other in inverter_stand_ins for entry in free[other]]
            radius, matched = smallest_match(names, spares)
        pair = re.match(r"(NAND2|NOR2)x", master)
        if pair and radius > REACH_UM:
            spares += [entry for other in args.spare_masters if other.startswith(pair_stand_ins[pair.group(1)] + "x")
                       for entry in free[other]]
            radius, matched = smallest_match(names, spares)
        for name, entry in sorted(matched.items()):
            spare_master = next(other for other in free if entry in free[other])
            free[spare_master].remove(entry)
            chosen[name] = entry[1]
            if spare_master != master:
                substitute[name] = spare_master
            owner = next((register for register in sorted(cut_data["outputs"]) if name in cone_gates[register]), "")
            report.append((entry[1], spare_master, entry[2], distance(entry[0], gate_anchor[name]), owner))

    # PORT BUFFERS
    # A patch input that is an input port without a driver in the layout takes a free spare buffer
    # near the cones that read it, since no logic may meet a port without a buffer between.
    buffer_master = next((master for master in args.spare_masters if master.startswith("BUF")), None)
    port_buffer = {}
    port_edits = []
    for port, net in sorted(cut_data["inputs"].items()):
        if net in cut_data["new_outputs"] or net not in layout.inputs or net in layout_driver:
            continue
        found = [(distance(entry[0], port_anchor[port]), entry) for entry in free[buffer_master]] if buffer_master else []
        if not found:
            raise EcoError(f"no free spare buffer is left for input port {net}")
        reach_um, entry = min(found, key=lambda item: (item[0], item[1][1]))
        free[buffer_master].remove(entry)
        buffered = f"eco_{re.sub(r'[^A-Za-z0-9_]', '_', net)}_buffer"
        port_buffer[net] = buffered
        port_edits.append((entry[1], "A", ("net", net)))
        port_edits.append((entry[1], "Y", ("net", buffered)))
        changed_nets.add(f"spare_{entry[2]}_low")
        report.append((entry[1], buffer_master, entry[2], reach_um, f"port {net}"))

    # Nets of the patch in the layout: its inputs, its outputs at the registers' D pins, and new
    # nets for what lies between.
    net_name = {}

    def layout_net(net):
        while net in aliases:
            net = aliases[net]
        if isinstance(net, int):
            raise EcoError("the mapped patch drives a constant, which this flow does not tie")
        if net in cut_data["inputs"]:
            target = cut_data["inputs"][net]
            if target in cut_data["new_outputs"]:
                register, pin = cut_data["new_outputs"][target]
                return ("new_register", register, pin)
            return ("net", port_buffer.get(target, target))
        if net not in net_name:
            net_name[net] = f"eco_net_{len(net_name)}"
        return ("net", net_name[net])

    edits = list(port_edits)
    register_of_output = {port: name for name, port in cut_data["outputs"].items()}
    for instance in mapped.instances.values():
        spare = chosen[instance.name]
        cluster = re.fullmatch(r"spare_(\d+)_\S+", spare).group(1)
        changed_nets.add(f"spare_{cluster}_low")
        for pin, net in instance.pins.items():
            if pin == "CLK":
                continue
            if net in register_of_output:
                register = register_of_output[net]
                net_name[net] = f"eco_{re.sub(r'[^A-Za-z0-9_]', '_', register)}_d"
            pins = [pin]
            if instance.name in substitute:
                if instance.master.startswith("INV") and pin == "A":
                    pins = ["A", "B"]
                elif not instance.master.startswith("INV") and pin in ("A", "B"):
                    pins = [f"A{'1' if pin == 'A' else '2'}", f"B{'1' if pin == 'A' else '2'}"]
            for spare_pin in pins:
                edits.append((spare, spare_pin, layout_net(net)))
    # HOLD DELAY
    # A register named with --delay takes its D through that many free spare cells in series, the
    # nearest to its flop: buffers, and XOR2 whose B input stays on the tie net. They stand in for
    # the hold cells that the base has on a path from a port, where the change goes past them.
    delay_masters = [master for master in args.spare_masters if re.match(r"(BUF|XOR2)", master)]
    delays = {}
    for item in args.delay:
        register, count = item.rsplit("=", 1)
        if register not in cut_data["outputs"]:
            raise EcoError(f"--delay names {register}, which the patch does not drive")
        flop = new_reg_spare.get(register, register)
        point = places[flop][1:]
        chain = []
        for _ in range(int(count)):
            found = [(distance(entry[0], point), master, entry) for master in delay_masters for entry in free[master]]
            if not found:
                raise EcoError(f"no free spare buffer or XOR2 is left for the delay of {register}")
            reach_um, master, entry = min(found, key=lambda item: (item[0], item[2][1]))
            free[master].remove(entry)
            chain.append(entry[1])
            changed_nets.add(f"spare_{entry[2]}_low")
            report.append((entry[1], master, entry[2], reach_um, register))
        delays[register] = chain

    def connect_d(flop, register, resolved):
        chain = delays.get(register, [])
        source = resolved
        for index, buffer in enumerate(chain):
            edits.append((buffer, "A", source))
            source = ("net", f"eco_{re.sub(r'[^A-Za-z0-9_]', '_', register)}_delay_{index}")
            edits.append((buffer, "Y", source))
        edits.append((flop, "D", source))

    for name, port in cut_data["outputs"].items():
        resolved = layout_net(port)
        if name in cut_data["new"]:
            continue
        connect_d(name, name, resolved)
        changed_nets.add(cut_data["old_d"][name])

    for name, spare in new_reg_spare.items():
        connect_d(spare, name, layout_net(cut_data["outputs"][name]))

    # RESOLVE
    lines = ["set block [ord::get_db_block]", ""]
    lines.append("# A net of the layout may stand with its brackets escaped. Only the patch's own nets are new.")
    lines.append("proc eco_net {name} {")
    lines.append("  global block")
    lines.append("  set net [$block findNet $name]")
    lines.append("  if {$net eq \"NULL\"} {")
    lines.append("    set net [$block findNet [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]]")
    lines.append("  }")
    lines.append("  if {$net eq \"NULL\" && [string match eco_* $name]} {")
    lines.append("    set net [odb::dbNet_create $block $name]")
    lines.append("  }")
    lines.append("  if {$net eq \"NULL\"} {")
    lines.append("    error \"no net $name\"")
    lines.append("  }")
    lines.append("  return $net")
    lines.append("}")
    lines.append("")
    lines.append("proc eco_connect {inst_name pin net_name} {")
    lines.append("  global block")
    lines.append("  set inst [$block findInst $inst_name]")
    lines.append("  if {$inst eq \"NULL\"} {")
    lines.append("    error \"no instance $inst_name\"")
    lines.append("  }")
    lines.append("  set iterm [$inst findITerm $pin]")
    lines.append("  set kept [$inst isDoNotTouch]")
    lines.append("  set old [$iterm getNet]")
    lines.append("  set old_kept [expr {$old ne \"NULL\" && [$old isDoNotTouch]}]")
    lines.append("  $inst setDoNotTouch 0")
    lines.append("  if {$old_kept} {")
    lines.append("    $old setDoNotTouch 0")
    lines.append("  }")
    lines.append("  $iterm disconnect")
    lines.append("  $iterm connect [eco_net $net_name]")
    lines.append("  $inst setDoNotTouch $kept")
    lines.append("  if {$old_kept} {")
    lines.append("    $old setDoNotTouch 1")
    lines.append("  }")
    lines.append("}")
    lines.append("")
    new_output_nets = {}
    for name, spare in new_reg_spare.items():
        new_output_nets[name] = f"eco_{re.sub(r'[^A-Za-z0-9_]', '_', name)}_qn"
        lines.append(f"eco_connect {{{spare}}} QN {{{new_output_nets[name]}}}")
        changed_nets.add(new_output_nets[name])

    # REPEATERS
    # A new net whose loads lie more than LONG_NET_UM from its driver gives those loads to the
    # free spare buffer nearest the middle of the way, which drives them as a repeater.
    def edit_net(target):
        return new_output_nets[target[1]] if target[0] == "new_register" else target[1]
    net_driver = {net: new_reg_spare[name] for name, net in new_output_nets.items()}
    net_loads = collections.defaultdict(list)
    for index, (instance_name, pin, target) in enumerate(edits):
        if pin in ("Y", "QN"):
            net_driver[edit_net(target)] = instance_name
        else:
            net_loads[edit_net(target)].append(index)
    repeater_master = next((master for master in args.spare_masters if master.startswith("BUF")), None)
    for net, indexes in sorted(net_loads.items()):
        if not net.startswith("eco_") or net not in net_driver:
            continue
        start = places[net_driver[net]][1:]
        far = [index for index in indexes if distance(places[edits[index][0]][1:], start) > LONG_NET_UM]
        if not far:
            continue
        end = mean([places[edits[index][0]][1:] for index in far])
        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        entry = take(repeater_master, middle) if repeater_master else None
        if entry is None:
            raise EcoError(f"no free spare buffer is left to repeat {net}")
        repeated = f"{net}_far"
        for index in far:
            edits[index] = (edits[index][0], edits[index][1], ("net", repeated))
        edits.append((entry[1], "A", ("net", net)))
        edits.append((entry[1], "Y", ("net", repeated)))
        changed_nets.add(f"spare_{entry[2]}_low")
        report.append((entry[1], repeater_master, entry[2], distance(entry[0], middle), f"repeater of {net}"))
        print(f"{net}: {len(far)} loads {distance(start, end):.1f} um from the driver, repeated by {entry[1]}")
    for instance_name, pin, target in edits:
        if target[0] == "new_register":
            net = new_output_nets[target[1]]
            if target[2] != "QN":
                raise EcoError(f"new register {target[1]} is read from pin {target[2]}, and spares have QN only")
        else:
            net = target[1]
        changed_nets.add(net)
        lines.append(f"eco_connect {{{instance_name}}} {pin} {{{net}}}")
    # Each spare flop that becomes a new register takes the register's name, so that the
    # equivalence check pairs it with the register of the patched netlist.
    for name, spare in new_reg_spare.items():
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"[$block findInst {{{spare}}}] rename {{{escaped}}}")
    lines.append("")
    with open(f"{args.out}/edit.tcl", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for net in sorted(changed_nets):
        if held_layers(net):
            print(f"note: changed net {net} has wiring on {' '.join(held_layers(net))}, which its new route leaves")
    with open(f"{args.out}/changed_nets.txt", "w") as handle:
        handle.write("\n".join(sorted(changed_nets)) + "\n")
    with open(f"{args.out}/spares_used.tsv", "w") as handle:
        handle.write("spare\tmaster\tcluster\tdistance_um\tregister\n")
        for spare, master, cluster, reach_um, register in sorted(report, key=lambda entry: entry[3]):
            handle.write(f"{spare}\t{master}\t{cluster}\t{reach_um:.2f}\t{register}\n")
    with open(f"{args.out}/new_registers.tsv", "w") as handle:
        handle.write("register\tspare\tclock\n")
        for name, spare in sorted(new_reg_spare.items()):
            handle.write(f"{name}\t{spare}\t{cut_data['new_clock'][name]}\n")
    for name in sorted(cut_data["outputs"]):
        used = [entry for entry in report if entry[4] == name]
        farthest = max((entry[3] for entry in used), default=0.0)
        print(f"{name}: anchor ({anchors[name][0]:.2f}, {anchors[name][1]:.2f}) um, {len(used)} spares, farthest {farthest:.2f} um")
    far = [entry for entry in report if entry[3] > REACH_UM]
    if far:
        raise EcoError(f"{len(far)} spares lie beyond {REACH_UM} um of their anchor, such as {far[0][0]} at {far[0][3]:.1f} um")
    gates = sum(1 for entry in report if entry[1] != args.flop_master)
    flops_used = sum(1 for entry in report if entry[1] == args.flop_master)
    print(f"{gates} spare gates and {flops_used} spare flops, farthest {max(entry[3] for entry in report):.2f} um "
          f"from its anchor, {len(changed_nets)} nets changed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["cut", "assign"])
    parser.add_argument("--patched")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--mapped")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-masters", nargs="+", required=True)
    parser.add_argument("--flop-master", required=True)
    parser.add_argument("--layers", nargs="+", default=[])
    parser.add_argument("--delay", nargs="*", default=[], help="REGISTER=BUFFERS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    return cut(args) if args.step == "cut" else assign(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (EcoError, OSError, KeyError) as error:
        print(f"ECO FAIL: {error}")
        sys.exit(1)
