#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

from pysat.solvers import Solver


# LIBERTY
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = pin = None
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}, "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["state"] = True
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input":
                        cell["inputs"].add(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    for cell in cells.values():
        cell["combinational"] = not cell["state"] and cell["outputs"] and all(cell["outputs"].values())
        if cell["combinational"]:
            cell["tree"] = {pin: parse_function(text) for pin, text in cell["outputs"].items()}
    return cells


# VERILOG NETLISTS
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-F_xz]+|\d+|\S")


def tokenize(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    # An escaped name keeps its brackets as the database does, escaped, apart from bus bits.
    return [token[1:].replace("[", "\\[").replace("]", "\\]") if token.startswith("\\") else token
            for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def parse_modules(path):
    tokens = tokenize(path)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        modules[module.name] = module
        index += 2
        if tokens[index] == "(":
            while tokens[index] != ")":
                index += 1
                if tokens[index] not in (",", ")"):
                    module.ports.append(tokens[index])
        index += 2
        while tokens[index] != "endmodule":
            start = index
            while tokens[index] != ";":
                index += 1
            statement = tokens[start:index]
            index += 1
            parse_statement(module, statement)
        index += 1
    return modules


def parse_range(statement, position):
    if position < len(statement) and statement[position] == "[":
        high, low = int(statement[position + 1]), int(statement[position + 3])
        return (high, low), position + 5
    return None, position


def parse_statement(module, statement):
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        width, position = parse_range(statement, 1)
        for name in statement[position:]:
            if name == ",":
                continue
            if keyword != "wire":
                module.directions[name] = keyword
            if width:
                module.widths[name] = width
        return
    if keyword == "assign":
        equal = statement.index("=")
        module.assigns.append((parse_expression(statement[1:equal]), parse_expression(statement[equal + 1:])))
        return
    master, name = statement[0], statement[1]
    connections = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            end = position + 2
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = parse_expression(statement[position + 3:end])
            position = end + 1
        else:
            position += 1
    module.instances.append((master, name, connections))


def parse_expression(tokens):
    """A list of bit items, most significant first: names, ('bus', name) or constants."""
    if not tokens:
        return []
    if tokens[0] == "{":
        items = []
        part = []
        for token in tokens[1:-1]:
            if token == ",":
                items += parse_expression(part)
                part = []
            else:
                part.append(token)
        return items + parse_expression(part)
    if re.match(r"\d+'b", tokens[0]):
        return [("const", int(bit)) for bit in tokens[0].split("b")[1]]
    name = tokens[0]
    if len(tokens) >= 4 and tokens[1] == "[":
        if len(tokens) >= 6 and tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return ["%s[%s]" % (name, tokens[2])]
    return [("bus", name)]


class Netlist:
    """Flat netlist: instances with masters and pin nets, nets with driver and sinks."""

    def __init__(self, library):
        self.library = library
        self.masters = {}
        self.pins = {}
        self.parent = {}
        self.ports = {}
        self.scopes = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        if isinstance(first, tuple) or isinstance(second, tuple):
            constant, other = (first, second) if isinstance(first, tuple) else (second, first)
            if not isinstance(other, tuple):
                self.parent[self.find(other)] = "const%d" % constant[1]
            return
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # The name nearest the top of the hierarchy stands for the net.
        if (first.count("/"), first) > (second.count("/"), second):
            first, second = second, first
        self.parent[second] = first

    def finish(self):
        self.nets = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, pins in self.pins.items():
            cell = self.library.get(self.masters[name])
            for pin, net in list(pins.items()):
                net = self.find(net) if not isinstance(net, tuple) else "const%d" % net[1]
                pins[pin] = net
                if cell and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        for port, direction in self.ports.items():
            net = self.find(port)
            if direction == "input":
                self.driver.setdefault(net, ("port", port))
            else:
                self.sinks[net].append(("port", port))
        for constant in ("const0", "const1"):
            self.driver[constant] = ("const", constant)


def bits(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


def expand(module, items):
    result = []
    for item in items:
        if isinstance(item, tuple) and item[0] == "bus":
            result += bits(module, item[1])
        else:
            result.append(item)
    return result


def flatten(modules, top, library):
    netlist = Netlist(library)
    module = modules[top]
    for port in module.directions:
        for bit in bits(module, port):
            netlist.ports[bit] = module.directions[port]
    flatten_into(netlist, modules, module, "")
    netlist.finish()
    return netlist


def flatten_into(netlist, modules, module, prefix):
    def scoped(item):
        return item if isinstance(item, tuple) else prefix + item

    for left, right in module.assigns:
        for first, second in zip(expand(module, left), expand(module, right)):
            netlist.union(scoped(first), scoped(second))
    for master, name, connections in module.instances:
        if master in modules:
            child = modules[master]
            netlist.scopes[prefix + name] = master
            for pin, items in connections.items():
                inner = bits(child, pin)
                outer = expand(module, items)
                for first, second in zip(inner, outer):
                    netlist.union(prefix + name + "/" + first, scoped(second))
            flatten_into(netlist, modules, child, prefix + name + "/")
            continue
        netlist.masters[prefix + name] = master
        pins = {}
        for pin, items in connections.items():
            items = expand(module, items)
            if len(items) == 1:
                pins[pin] = scoped(items[0])
        netlist.pins[prefix + name] = pins


# CONES AND SAT
class Encoder:
    """Tseitin encoding of cones, sharing a variable for each cut key."""

    def __init__(self):
        self.count = 0
        self.keys = {}
        self.clauses = []

    def new(self):
        self.count += 1
        return self.count

    def key(self, key):
        if key not in self.keys:
            self.keys[key] = self.new()
        return self.keys[key]

    def gate(self, kind, inputs):
        output = self.new()
        if kind == "and":
            for item in inputs:
                self.clauses.append([-output, item])
            self.clauses.append([output] + [-item for item in inputs])
        elif kind == "or":
            for item in inputs:
                self.clauses.append([output, -item])
            self.clauses.append([-output] + list(inputs))
        elif kind == "xor":
            first, second = inputs
            self.clauses += [[-output, first, second], [-output, -first, -second],
                             [output, -first, second], [output, first, -second]]
        return output


class Side:
    """One netlist with its cut keys, encoded on demand."""

    def __init__(self, netlist, cut_key, limit):
        self.netlist = netlist
        self.cut_key = cut_key
        self.limit = limit
        self.override = {}

    def encode(self, encoder, net, memos):
        memo = memos.setdefault(id(self), {})
        stack = [net]
        size = 0
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.override:
                other, other_net = self.override[current]
                memo[current] = other.encode(encoder, other_net, memos)
                stack.pop()
                continue
            key = self.cut_key(current)
            if key is not None:
                memo[current] = encoder.key(key)
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                memo[current] = encoder.key(("undriven", id(self), current))
                stack.pop()
                continue
            name, pin = driver
            cell = self.netlist.library[self.netlist.masters[name]]
            pins = self.netlist.pins[name]
            waiting = [pins[item] for item in cell["inputs"] if item in pins and pins[item] not in memo]
            if waiting:
                stack += waiting
                size += 1
                if size > self.limit:
                    raise RuntimeError("cone of %s exceeds %d gates" % (net, self.limit))
                continue
            stack.pop()
            memo[current] = self.build(encoder, cell["tree"][pin], pins, memo)
        return memo[net]

    def build(self, encoder, tree, pins, memo):
        kind = tree[0]
        if kind == "pin":
            return memo[pins[tree[1]]] if tree[1] in pins else encoder.key(("const", 0))
        if kind == "const":
            return encoder.key(("const", tree[1]))
        if kind == "not":
            return -self.build(encoder, tree[1], pins, memo)
        return encoder.gate(kind, [self.build(encoder, tree[1], pins, memo), self.build(encoder, tree[2], pins, memo)])


def differ(first, first_net, second, second_net):
    """True if the two nets can take different values for the same cut values."""
    encoder = Encoder()
    encoder.clauses.append([-encoder.key(("const", 0))])
    encoder.clauses.append([encoder.key(("const", 1))])
    memos = {}
    one = first.encode(encoder, first_net, memos)
    two = second.encode(encoder, second_net, memos)
    miter = encoder.gate("xor", [one, two])
    with Solver(name="minisat22", bootstrap_with=encoder.clauses) as solver:
        return solver.solve(assumptions=[miter])


def cone(netlist, net, is_cut):
    """Instances of the combinational cone of a net, down to its cut nets."""
    seen = set()
    members = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if is_cut(current):
            continue
        driver = netlist.driver.get(current)
        if driver is None or driver[0] in ("port", "const"):
            continue
        name = driver[0]
        cell = netlist.library[netlist.masters[name]]
        if not cell.get("combinational"):
            continue
        members.append(name)
        stack += [netlist.pins[name][pin] for pin in cell["inputs"] if pin in netlist.pins[name]]
    return members


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="Verilog of the routed database")
    parser.add_argument("--synth", required=True, help="resynthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, action="append", help="instance whose RTL changed")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--limit", type=int, default=20000)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    synth_modules = parse_modules(args.synth)
    new = flatten(synth_modules, args.top, library)
    routed = flatten(parse_modules(args.routed), args.top, library)
    print("netlists: synthesized %d cells, routed %d cells" % (len(new.masters), len(routed.masters)))

    for netlist in (new, routed):
        unknown = sorted({master for master in netlist.masters.values() if master not in library})
        if unknown:
            sys.exit("no Liberty view of %s" % ", ".join(unknown))

    # CUT POINTS
    # Registers, macros and ports match by name; so do the nets into the changed
    # scope, which both netlists keep as top-level wires.
    def anchor_outputs(netlist):
        keys = {}
        for name, master in netlist.masters.items():
            cell = library[master]
            if cell.get("combinational"):
                continue
            for pin, net in netlist.pins[name].items():
                if pin in cell["outputs"]:
                    keys[net] = ("anchor", name, pin)
        for port, direction in netlist.ports.items():
            if direction == "input":
                keys[netlist.find(port)] = ("port", port)
        return keys

    new_keys = anchor_outputs(new)
    routed_keys = anchor_outputs(routed)
    boundary = set()
    top_module = synth_modules[args.top]
    for master, name, connections in top_module.instances:
        if name not in args.scope:
            continue
        for pin, items in connections.items():
            for item in expand(top_module, items):
                if isinstance(item, str) and item not in new.ports:
                    boundary.add(item)
    boundary_shared = {name for name in boundary if name in routed.driver or name in routed.sinks}
    print("scope boundary: %d nets, %d of them in the routed netlist" % (len(boundary), len(boundary_shared)))
    prefixes = tuple(scope + "/" for scope in args.scope)

    def inside(netlist, net):
        driver = netlist.driver.get(net)
        return driver is not None and driver[0].startswith(prefixes)

    for name in boundary_shared:
        if not inside(new, new.find(name)):
            new_keys.setdefault(new.find(name), ("net", name))
            routed_keys.setdefault(routed.find(name), ("net", name))

    new_side = Side(new, new_keys.get, args.limit)
    routed_side = Side(routed, routed_keys.get, args.limit)

    # POINTS TO COMPARE
    # The scope's output nets are compared first. Each that changed gets a new driver
    # and keeps its sinks, so the registers and macros behind it are then compared
    # with its new function on both sides.
    points = []
    for net_name in sorted(boundary_shared):
        if inside(new, new.find(net_name)):
            points.append(("net", net_name, None, new.find(net_name), routed.find(net_name)))
    for name, master in new.masters.items():
        cell = library[master]
        if cell.get("combinational") or not name.startswith(prefixes):
            continue
        if name not in routed.masters:
            sys.exit("register or macro %s is not in the routed netlist; new sequential cells are not supported" % name)
        for pin in sorted(cell["inputs"]):
            if pin in new.pins[name] and pin in routed.pins[name]:
                points.append(("pin", name, pin, new.pins[name][pin], routed.pins[name][pin]))

    changed = []
    for kind, name, pin, new_net, routed_net in points:
        if kind == "net" and differ(new_side, new_net, routed_side, routed_net):
            changed.append((kind, name, pin, new_net, routed_net))
    # A changed output net is read with its new function on the routed side too.
    for kind, name, pin, new_net, routed_net in changed:
        routed_side.override[routed_net] = (new_side, new_net)
    for kind, name, pin, new_net, routed_net in points:
        if kind == "pin" and differ(new_side, new_net, routed_side, routed_net):
            changed.append((kind, name, pin, new_net, routed_net))
    print("points compared: %d, changed: %d" % (len(points), len(changed)))
    for kind, name, pin, new_net, routed_net in changed:
        print("  changed %s %s" % (kind, name if pin is None else name + "/" + pin))

    # ALIASES
    # The routed netlist may compute a changed net's old function more than once (a
    # cloned or merged gate). Such a copy must take the new function too, so its
    # sinks move to the changed net, and the registers behind it may need no patch.
    routed_plain = Side(routed, routed_keys.get, args.limit)

    def support(netlist, keys, net):
        found = set()
        for instance in cone(netlist, net, lambda item: keys.get(item) is not None):
            for item in library[netlist.masters[instance]]["inputs"]:
                value = netlist.pins[instance].get(item)
                if value is not None and keys.get(value) is not None:
                    found.add(keys[value])
        return frozenset(found)

    # A net behind a changed net, through buffers say, takes its new function anyway.
    def reaches(net, targets):
        if net in targets:
            return True
        for instance in cone(routed, net, lambda item: routed_keys.get(item) is not None or item in targets):
            for item in library[routed.masters[instance]]["inputs"]:
                if routed.pins[instance].get(item) in targets:
                    return True
        return False

    roots = [(routed_net, new_net, support(routed, routed_keys, routed_net))
             for kind, name, pin, new_net, routed_net in changed if kind == "net"]
    aliases = {}
    for kind, name, pin, new_net, routed_net in changed:
        if kind != "pin":
            continue
        for instance in cone(routed, routed_net, lambda item: routed_keys.get(item) is not None):
            for item, net in routed.pins[instance].items():
                if item not in library[routed.masters[instance]]["outputs"] or net in routed_side.override:
                    continue
                if reaches(net, {root[0] for root in roots}):
                    continue
                net_support = support(routed, routed_keys, net)
                for root_net, root_new, root_support in roots:
                    if net_support == root_support and not differ(routed_plain, net, routed_plain, root_net):
                        aliases[net] = root_net
                        routed_side.override[net] = (new_side, root_new)
                        break
    changed = [point for point in changed
               if point[0] == "net" or differ(new_side, point[3], routed_side, point[4])]
    print("copies of changed nets: %d; points still changed: %d" % (len(aliases), len(changed)))
    for net, root_net in sorted(aliases.items()):
        print("  %s copies %s" % (net, root_net))


    # REUSE
    # A new gate is not built where a routed net already computes its function:
    # candidates are the nets of the routed cones of the changed points and of
    # their neighbours on the same cut points, old drivers excluded.
    changed_roots = {routed_net for kind, name, pin, new_net, routed_net in changed if kind == "net"}

    candidates = set()
    for kind, name, pin, new_net, routed_net in changed:
        for instance in cone(routed, routed_net, lambda net: routed_keys.get(net) is not None and net != routed_net):
            for output, net in routed.pins[instance].items():
                if output in library[routed.masters[instance]]["outputs"]:
                    candidates.add(net)
    leaves = set()
    for kind, name, pin, new_net, routed_net in changed:
        for instance in cone(new, new_net, lambda net: new_keys.get(net) is not None and net != new_net):
            for item in library[new.masters[instance]]["inputs"]:
                net = new.pins[instance].get(item)
                if net is not None and new_keys.get(net) is not None:
                    leaves.add(new_keys[net])
    for kind, name, pin, new_net, routed_net in points:
        if kind != "net" or routed_net in changed_roots:
            continue
        members = cone(routed, routed_net, lambda net: routed_keys.get(net) is not None and net != routed_net)
        keys = set()
        for instance in members:
            for item in library[routed.masters[instance]]["inputs"]:
                net = routed.pins[instance].get(item)
                if net is not None and routed_keys.get(net) is not None:
                    keys.add(routed_keys[net])
        if keys & leaves:
            for instance in members:
                for output, net in routed.pins[instance].items():
                    if output in library[routed.masters[instance]]["outputs"]:
                        candidates.add(net)
    # A copy of a changed net keeps its old driver until its sinks move, so it is no
    # candidate either.
    candidates -= changed_roots
    candidates -= set(aliases)

    # Candidates may not depend on a changed net, or the patch would close a loop.
    def depends_on_changed(net):
        for instance in cone(routed, net, lambda item: routed_keys.get(item) is not None):
            for item in library[routed.masters[instance]]["inputs"]:
                if routed.pins[instance].get(item) in changed_roots:
                    return True
        return net in changed_roots

    candidates = {net for net in candidates if not depends_on_changed(net)}

    # Random signatures pick the pairs that SAT then proves.
    rng = random.Random(1)
    width = 256
    patterns = {}

    def signature(netlist, net, keys, memo):
        if net in memo:
            return memo[net]
        key = keys.get(net)
        if key is not None:
            if key not in patterns:
                patterns[key] = rng.getrandbits(width)
            memo[net] = patterns[key]
            return memo[net]
        if net in ("const0", "const1"):
            return 0 if net == "const0" else (1 << width) - 1
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in ("port", "const"):
            memo[net] = 0
            return 0
        name, pin = driver
        cell = library[netlist.masters[name]]
        values = {item: signature(netlist, netlist.pins[name][item], keys, memo)
                  for item in cell["inputs"] if item in netlist.pins[name]}
        memo[net] = evaluate(cell["tree"][pin], values, (1 << width) - 1)
        return memo[net]

    sys.setrecursionlimit(100000)
    routed_memo = {}
    new_memo = {}
    by_signature = defaultdict(list)
    for net in sorted(candidates):
        by_signature[signature(routed, net, routed_keys, routed_memo)].append(net)

    # Once its driver is replaced, a changed output net is itself a candidate.
    for kind, name, pin, new_net, routed_net in changed:
        if kind == "net":
            by_signature[signature(new, new_net, new_keys, new_memo)].append(routed_net)

    # PATCH
    root = [None]
    plan_instances = []
    plan_nets = []
    mapped = {}
    counter = [0]
    reused = 0

    def routed_leaf(net):
        key = new_keys.get(net)
        if key is None:
            return None
        if key[0] == "anchor":
            return routed.pins[key[1]][key[2]]
        if key[0] == "port":
            return routed.find(key[1])
        return routed.find(key[1])

    def realize(net):
        nonlocal reused
        if net in mapped:
            return mapped[net]
        leaf = routed_leaf(net)
        if leaf is not None:
            mapped[net] = leaf
            return leaf
        if net in ("const0", "const1"):
            sys.exit("the patch needs a constant; tie cells are not supported")
        sig = signature(new, net, new_keys, new_memo)
        for candidate in by_signature.get(sig, []):
            if candidate != root[0] and not differ(new_side, net, routed_side, candidate):
                mapped[net] = candidate
                reused += 1
                return candidate
        name, pin = new.driver[net]
        cell = library[new.masters[name]]
        counter[0] += 1
        instance = "%s/%scell%d" % (args.scope[0], args.prefix, counter[0])
        output_net = "%s/%snet%d" % (args.scope[0], args.prefix, counter[0])
        mapped[net] = output_net
        connections = {}
        for item in sorted(cell["inputs"]):
            if item in new.pins[name]:
                connections[item] = realize(new.pins[name][item])
        for item in cell["outputs"]:
            if item == pin:
                connections[item] = output_net
            elif item in new.pins[name]:
                sys.exit("gate %s with two used outputs is not supported" % name)
        plan_nets.append(output_net)
        plan_instances.append((instance, new.masters[name], connections))
        return output_net

    # OLD FUNCTION KEPT
    # Where a changed net's new function is its old one or a further term (the fault
    # ordered set added to idle), the routed net and each copy of it keep their old
    # driver and cone, and an OR of the old value and the term takes over their sinks.
    # The old paths then gain one gate, and the term's cone runs beside them. The
    # term is the shallowest net of the new cone that serves, or an AND of nets
    # (below) where that is shallower.
    def depths(netlist, keys):
        memo = {}

        def depth(net):
            if net in memo:
                return memo[net]
            driver = netlist.driver.get(net)
            if keys.get(net) is not None or driver is None or driver[0] in ("port", "const"):
                memo[net] = 0
                return 0
            name = driver[0]
            inputs = [netlist.pins[name][item] for item in library[netlist.masters[name]]["inputs"]
                      if item in netlist.pins[name]]
            memo[net] = 1 + max([depth(item) for item in inputs] or [0])
            return memo[net]

        return depth

    new_depth = depths(new, new_keys)

    def or_term(new_net, routed_net):
        encoder = Encoder()
        encoder.clauses.append([-encoder.key(("const", 0))])
        encoder.clauses.append([encoder.key(("const", 1))])
        memos = {}
        target = new_side.encode(encoder, new_net, memos)
        old_value = routed_plain.encode(encoder, routed_net, memos)
        terms = set()
        for instance in cone(new, new_net, lambda item: new_keys.get(item) is not None and item != new_net):
            for item, net in new.pins[instance].items():
                if item in library[new.masters[instance]]["outputs"] and net != new_net:
                    terms.add(net)
        values = {term: new_side.encode(encoder, term, memos) for term in terms}

        def holds(assumptions):
            with Solver(name="minisat22", bootstrap_with=encoder.clauses) as solver:
                return not solver.solve(assumptions=assumptions)

        single = None
        for term in sorted(terms, key=lambda item: (new_depth(item), item)):
            merged = encoder.gate("or", [old_value, values[term]])
            if holds([encoder.gate("xor", [target, merged])]):
                single = term
                break

        # The term may also be an AND of nets that are 1 wherever the new function
        # adds to the old one. All of them together are tried first, then each is
        # dropped in turn, deepest first, while the AND still implies the new function.
        needed = [term for term in terms if holds([target, -old_value, -values[term]])]
        members = sorted(needed, key=lambda item: (new_depth(item), item))
        if not members or not holds([encoder.gate("and", [values[item] for item in members]), -target]):
            return (single,) if single else None
        for term in reversed(list(members)):
            rest = [item for item in members if item != term]
            if rest and holds([encoder.gate("and", [values[item] for item in rest]), -target]):
                members = rest
        and_depth = 1 + max(new_depth(item) for item in members) if len(members) > 1 else new_depth(members[0])
        if len(members) <= 5 and (single is None or and_depth < new_depth(single)):
            return tuple(members)
        return (single,) if single else None

    kept_points = {}
    for kind, name, pin, new_net, routed_net in changed:
        if kind == "net":
            term = or_term(new_net, routed_net)
            if term is not None:
                kept_points[routed_net] = term
                print("  %s = old value + %s (depth %d of %d)"
                      % (name, " & ".join(term), max(new_depth(item) for item in term) + (len(term) > 1),
                         new_depth(new_net)))
    redirects = []
    for routed_net, term in sorted(kept_points.items()):
        root[0] = routed_net
        inputs = [realize(item) for item in term]
        root[0] = None
        term_net = inputs[0]
        if len(inputs) > 1:
            counter[0] += 1
            term_net = "%s/%snet%d" % (args.scope[0], args.prefix, counter[0])
            plan_nets.append(term_net)
            connections = dict(zip("ABCDE", inputs))
            connections["Y"] = term_net
            master = "AND%dx%d_ASAP7_75t_R" % (len(inputs), 2 if len(inputs) < 3 else 1)
            plan_instances.append(("%s/%scell%d" % (args.scope[0], args.prefix, counter[0]), master, connections))
        copies = [routed_net] + sorted(net for net, root_net in aliases.items() if root_net == routed_net)
        for net in copies:
            driver_name, driver_pin = routed.driver[net]
            counter[0] += 1
            old_net = "%s/%snet%d" % (args.scope[0], args.prefix, counter[0])
            plan_nets.append(old_net)
            redirects.append((driver_name, driver_pin, old_net))
            plan_instances.append(("%s/%scell%d" % (args.scope[0], args.prefix, counter[0]), "OR2x2_ASAP7_75t_R",
                                   {"A": old_net, "B": term_net, "Y": net}))

    moves = []
    drivers_cut = []
    for net, root_net in sorted(aliases.items()):
        if root_net in kept_points:
            continue
        for sink, sink_pin in routed.sinks[net]:
            if sink != "port":
                moves.append((sink, sink_pin, root_net))
    for kind, name, pin, new_net, routed_net in changed:
        if kind == "pin":
            moves.append((name, pin, realize(new_net)))
            continue
        if routed_net in kept_points:
            continue

        # A changed boundary net keeps its name and sinks and gets a new driver.
        root[0] = routed_net
        source = realize(new_net)
        root[0] = None
        drivers_cut.append(routed.driver[routed_net])
        if source in plan_nets:
            plan_nets.remove(source)
            for instance, master, connections in plan_instances:
                for item, value in connections.items():
                    if value == source:
                        connections[item] = routed_net
            for key, value in list(mapped.items()):
                if value == source:
                    mapped[key] = routed_net
        else:
            for sink, sink_pin in routed.sinks[routed_net]:
                if sink != "port":
                    moves.append((sink, sink_pin, source))

    # SWEEP
    # Gates whose outputs no longer reach any sink are removed, cone by cone.
    removed = set()
    detached = {(name, pin) for name, pin in drivers_cut}
    sink_count = {net: len(items) for net, items in routed.sinks.items()}
    for name, pin, source in moves:
        old = routed.pins[name][pin]
        sink_count[old] = sink_count.get(old, 0) - 1
    for instance, master, connections in plan_instances:
        for item, value in connections.items():
            if item in library[master]["inputs"]:
                sink_count[value] = sink_count.get(value, 0) + 1
    for name, pin, source in moves:
        sink_count[source] = sink_count.get(source, 0) + 1
    work = [name for name, pin in drivers_cut]
    work += [routed.driver[routed.pins[name][pin]][0] for name, pin, source in moves
             if routed.driver.get(routed.pins[name][pin], ("port",))[0] not in ("port", "const")]
    while work:
        name = work.pop()
        if name in removed or name not in routed.masters:
            continue
        cell = library[routed.masters[name]]
        if not cell.get("combinational"):
            continue
        outputs = [net for item, net in routed.pins[name].items() if item in cell["outputs"]]
        if any(sink_count.get(net, 0) > 0 and (name, item) not in detached
               for item, net in routed.pins[name].items() if item in cell["outputs"]):
            continue
        removed.add(name)
        for item in cell["inputs"]:
            net = routed.pins[name].get(item)
            if net is None:
                continue
            sink_count[net] = sink_count.get(net, 0) - 1
            driver = routed.driver.get(net)
            if driver and driver[0] not in ("port", "const") and sink_count[net] <= 0:
                work.append(driver[0])

    with open(args.plan, "w") as plan:
        for name, pin in drivers_cut:
            if name not in removed:
                plan.write("disconnect %s %s\n" % (name, pin))
        for net in plan_nets:
            plan.write("net %s\n" % net)
        for name, pin, net in redirects:
            plan.write("connect %s %s %s\n" % (name, pin, net))
        for instance, master, connections in plan_instances:
            plan.write("cell %s %s\n" % (instance, master))
            for item, value in sorted(connections.items()):
                plan.write("connect %s %s %s\n" % (instance, item, value))
        for name, pin, source in moves:
            if name in removed:
                continue
            plan.write("connect %s %s %s\n" % (name, pin, source))
        for name in sorted(removed):
            plan.write("remove %s\n" % name)
    print("patch: %d cells added (%d nets reused), %d removed, %d pins moved, %d drivers kept behind an OR"
          % (len(plan_instances), reused, len(removed), len(moves), len(redirects)))


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values.get(tree[1], 0)
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    first, second = evaluate(tree[1], values, mask), evaluate(tree[2], values, mask)
    if kind == "and":
        return first & second
    if kind == "or":
        return first | second
    return first ^ second


if __name__ == "__main__":
    main()
