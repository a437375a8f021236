import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

import numpy


class Failure(Exception):
    pass


# LIBERTY

STATEMENT = re.compile(r'\s*(?:(?P<close>\})|(?P<name>[A-Za-z_][\w.]*)\s*'
                       r'(?:\((?P<args>[^)]*)\)\s*(?P<open>\{|;)?|:[ \t]*(?P<value>"[^"]*"|[^;"{}\n]*)[ \t]*;?))')


def read_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    root = {"kind": "root", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    position, end = 0, len(text.rstrip())
    while position < end:
        match = STATEMENT.match(text, position)
        if not match:
            raise Failure(f"{path}: unparsed Liberty text '{text[position:position + 60].strip()}'")
        position = match.end()
        if match["close"]:
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
        elif match["open"] == "{":
            group = {"kind": match["name"], "args": match["args"].strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match["value"] is not None:
            stack[-1]["attrs"][match["name"]] = match["value"].strip().strip('"')
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\].]*|[01]|[!'()*&+|^]|\s+", text)
    if "".join(tokens) != text:
        raise Failure(f"unparsed Liberty function '{text}'")
    # Juxtaposed operands mean AND.
    merged = []
    for token in tokens:
        if token.isspace():
            continue
        if merged and (merged[-1][0].isalnum() or merged[-1][0] in "_)'") and (token[0].isalnum() or token[0] in "_(!"):
            merged.append("*")
        merged.append(token)
    tokens = merged
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def union():
        terms = [intersection()]
        while peek() in ("+", "|"):
            take()
            terms.append(intersection())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def intersection():
        terms = [exclusive()]
        while peek() in ("*", "&"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        term = unary()
        while peek() == "^":
            take()
            term = ("xor", term, unary())
        return term

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take() if peek() is not None else None
        if token == "(":
            term = union()
            if take() != ")":
                raise Failure(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            term = ("const", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            term = ("var", token)
        else:
            raise Failure(f"unparsed Liberty function '{text}'")
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    tree = union()
    if position != len(tokens):
        raise Failure(f"unparsed Liberty function '{text}'")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] in ("and", "or"):
        return set().union(*(variables(term) for term in tree[1]))
    return set().union(*(variables(term) for term in tree[1:]))


class Master:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind            # logic, register, clock_gate, macro, passive, unsupported
        self.inputs = []
        self.outputs = {}           # pin -> function tree, or state name for registers
        self.clocks = set()
        self.buses = {}             # pin -> bit pin names, MSB first
        self.data = None            # register next state without scan
        self.next_state = None      # register next state as built
        self.controls = []          # register clear and preset pins
        self.enable = self.test = None

    def plain_buffer(self):
        return (self.kind == "logic" and len(self.inputs) == 1 and len(self.outputs) == 1
                and next(iter(self.outputs.values())) == ("var", self.inputs[0]))


def read_cells(path, library, macro=False):
    root = read_groups(path)
    for top in children(root, "library"):
        types = {}
        for group in children(top, "type"):
            first, last = int(group["attrs"].get("bit_from", 0)), int(group["attrs"].get("bit_to", 0))
            types[group["args"]] = (first, last)
        for cell in children(top, "cell"):
            library[cell["args"]] = build_master(cell, types, macro)


def build_master(cell, types, macro):
    name = cell["args"]
    flops = children(cell, "ff")
    if macro:
        kind = "macro"
    elif "clock_gating_integrated_cell" in cell["attrs"]:
        kind = "clock_gate"
    elif flops:
        kind = "register"
    elif children(cell, "latch") or children(cell, "statetable"):
        kind = "unsupported"
    else:
        kind = "logic"
    master = Master(name, kind)
    pins = [(group, None) for group in children(cell, "pin")]
    for bus in children(cell, "bus"):
        first, last = types.get(bus["attrs"].get("bus_type"), (None, None))
        if first is None:
            raise Failure(f"{name}: bus {bus['args']} has no known bus_type")
        step = -1 if first >= last else 1
        master.buses[bus["args"]] = [f"{bus['args']}[{index}]" for index in range(first, last + step, step)]
        pins.append((bus, master.buses[bus["args"]]))
    states = {}
    for flop in flops:
        names = [part.strip() for part in flop["args"].split(",")]
        states[names[0]] = ("state", False)
        if len(names) > 1:
            states[names[1]] = ("state", True)
    for group, bits in pins:
        attrs = group["attrs"]
        direction = attrs.get("direction", "").strip('"')
        names = bits or [group["args"]]
        if direction == "internal":
            continue
        if direction not in ("input", "output") or "three_state" in attrs:
            master.kind = "unsupported"
            continue
        if direction == "input":
            master.inputs.extend(names)
            if attrs.get("clock") == "true":
                master.clocks.update(names)
            if attrs.get("clock_gate_enable_pin") == "true":
                master.enable = names[0]
            if attrs.get("clock_gate_test_pin") == "true":
                master.test = names[0]
            continue
        for pin in names:
            if kind == "macro":
                master.outputs[pin] = ("macro",)
            elif attrs.get("clock_gate_out_pin") == "true":
                master.outputs[pin] = ("clock",)
            elif "function" in attrs and attrs["function"] in states:
                master.outputs[pin] = states[attrs["function"]]
            elif "function" in attrs and kind == "logic":
                master.outputs[pin] = parse_function(attrs["function"])
            else:
                master.kind = "unsupported"
    if master.kind == "logic" and not master.outputs:
        master.kind = "passive"
    if master.kind == "register":
        flop = flops[0]
        master.next_state = parse_function(flop["attrs"]["next_state"])
        tests = [child for test in children(cell, "test_cell") for child in children(test, "ff")]
        master.data = parse_function(tests[0]["attrs"]["next_state"]) if tests else master.next_state
        for control in ("clear", "preset"):
            if control in flop["attrs"]:
                master.controls.extend(sorted(variables(parse_function(flop["attrs"][control]))))
        master.clocks.update(variables(parse_function(flop["attrs"]["clocked_on"])))
    if master.kind == "clock_gate" and (master.enable is None or not master.clocks):
        master.kind = "unsupported"
    return master


def read_library(liberty, macro_folder, masters):
    library = {}
    read_cells(liberty, library)
    for name in sorted(masters):
        if name in library:
            continue
        path = os.path.join(macro_folder, f"{name}_slow_1p08V_125C.lib")
        if os.path.exists(path):
            read_cells(path, library, macro=True)
    return library


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")


class Instance:
    def __init__(self, name, master_name, pins):
        self.name = name
        self.master_name = master_name
        self.pins = pins            # pin -> nets, MSB first
        self.master = None
        self.connections = {}       # bit pin -> net


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}             # port -> (direction, bits)
        self.vectors = {}
        self.instances = []
        self.assigns = []
        self.spelling = {}          # name -> escaped form in the file

    def spell(self, name):
        return self.spelling.get(name, name)


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").strip()
    if any(char in "xXzZ?" for char in digits):
        if base != "b":
            raise Failure(f"unsupported constant {token}")
        bits = ["1'bx" if char not in "01" else f"1'b{char}" for char in digits]
    else:
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        width = int(size) if size else max(1, value.bit_length())
        bits = [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
    width = int(size) if size else len(bits)
    return (["1'b0"] * width + bits)[-width:]


def read_netlist(path):
    if not os.path.exists(path):
        raise Failure(f"no netlist {path}")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected '{expected}' but found '{token}' near token {position}")
        position += 1
        return token

    def name(token):
        if token.startswith("\\"):
            netlist.spelling[token[1:]] = token
            return token[1:]
        return token

    def number():
        token = take()
        if not token.isdigit():
            raise Failure(f"{path}: expected a number but found '{token}'")
        return int(token)

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                if tokens[position].isdigit() and tokens[position + 1] == "{":
                    count = number()
                    take("{")
                    inner = expression()
                    take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(expression())
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if token[0] in "\\_" or token[0].isalpha():
            base = name(token)
            if tokens[position] == "[":
                take()
                high = number()
                low = high
                if tokens[position] == ":":
                    take()
                    low = number()
                take("]")
                step = -1 if high >= low else 1
                return [f"{base}[{index}]" for index in range(high, low + step, step)]
            if base in netlist.vectors:
                high, low = netlist.vectors[base]
                step = -1 if high >= low else 1
                return [f"{base}[{index}]" for index in range(high, low + step, step)]
            return [base]
        raise Failure(f"{path}: unexpected '{token}' in a connection")

    while position < len(tokens) and tokens[position] != "module":
        position += 1
    take("module")
    take()
    if tokens[position] == "(":
        while take() != ")":
            pass
    take(";")
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            if tokens[position] in ("wire", "reg", "logic"):
                take()
            span = None
            if tokens[position] == "[":
                take()
                high = number()
                take(":")
                low = number()
                take("]")
                span = (high, low)
            while True:
                declared = name(take())
                if span:
                    netlist.vectors[declared] = span
                if token in ("input", "output", "inout"):
                    if span:
                        step = -1 if span[0] >= span[1] else 1
                        bits = [f"{declared}[{index}]" for index in range(span[0], span[1] + step, step)]
                    else:
                        bits = [declared]
                    netlist.ports[declared] = (token, bits)
                if take() == ";":
                    break
            continue
        if token == "assign":
            while True:
                left = expression()
                take("=")
                right = expression()
                if len(left) != len(right):
                    raise Failure(f"{path}: assign of {len(right)} bits to {len(left)}")
                netlist.assigns.extend(zip(left, right))
                if take() == ";":
                    break
            continue
        master = name(token)
        if tokens[position] == "#":
            take()
            take("(")
            depth = 1
            while depth:
                symbol = take()
                depth += (symbol == "(") - (symbol == ")")
        instance = name(take())
        take("(")
        pins = {}
        while tokens[position] != ")":
            if take() != ".":
                raise Failure(f"{path}: {instance} connects by position, which is not supported")
            pin = name(take())
            take("(")
            pins[pin] = [] if tokens[position] == ")" else expression()
            take(")")
            if tokens[position] == ",":
                take()
        take(")")
        take(";")
        netlist.instances.append(Instance(instance, master, pins))
    for base, (high, low) in netlist.vectors.items():
        step = -1 if high >= low else 1
        for index in range(high, low + step, step):
            if f"{base}[{index}]" in netlist.spelling:
                raise Failure(f"{path}: escaped name {netlist.spelling[f'{base}[{index}]']} clashes with a bus bit")
    return netlist


def bind(netlist, library):
    alias = {}
    for left, right in netlist.assigns:
        if left in alias:
            raise Failure(f"{netlist.path}: {left} is assigned twice")
        alias[left] = right

    def canonical(net):
        seen = set()
        while net in alias:
            if net in seen:
                raise Failure(f"{netlist.path}: assign loop through {net}")
            seen.add(net)
            net = alias[net]
        return net

    netlist.canonical = canonical
    netlist.driver = {}
    netlist.loads = collections.defaultdict(list)
    netlist.by_name = {}
    for port, (direction, bits) in netlist.ports.items():
        if direction == "inout":
            raise Failure(f"{netlist.path}: inout port {port} is not supported")
        for bit in bits:
            net = canonical(bit)
            if direction == "input":
                if bit in alias:
                    raise Failure(f"{netlist.path}: input port {bit} is assigned")
                netlist.driver[net] = ("port", bit)
            else:
                netlist.loads[net].append(("port", bit))
    for instance in netlist.instances:
        master = library.get(instance.master_name)
        if master is None:
            raise Failure(f"{netlist.path}: unknown cell {instance.master_name} ({instance.name})")
        if master.kind == "unsupported":
            raise Failure(f"{netlist.path}: cell {master.name} ({instance.name}) is not supported")
        if instance.name in netlist.by_name:
            raise Failure(f"{netlist.path}: instance {instance.name} appears twice")
        netlist.by_name[instance.name] = instance
        instance.master = master
        for pin, nets in instance.pins.items():
            bits = master.buses.get(pin, [pin])
            if nets and len(nets) != len(bits):
                raise Failure(f"{netlist.path}: {instance.name} pin {pin} has {len(nets)} bits, "
                              f"{master.name} has {len(bits)}")
            if nets and bits[0] not in master.inputs and bits[0] not in master.outputs:
                raise Failure(f"{netlist.path}: {instance.name} has no pin {pin} on {master.name}")
            for bit, net in zip(bits, nets):
                net = canonical(net)
                instance.connections[bit] = net
                if bit in master.outputs:
                    if net.startswith("1'b"):
                        raise Failure(f"{netlist.path}: {instance.name} pin {bit} drives a constant")
                    if net in netlist.driver:
                        raise Failure(f"{netlist.path}: net {net} has two drivers")
                    netlist.driver[net] = (instance, bit)
                elif master.kind != "passive":
                    netlist.loads[net].append((instance, bit))
    for left, right in alias.items():
        if left in netlist.driver:
            raise Failure(f"{netlist.path}: assigned net {left} also has a driver")


# FUNCTIONS

# A literal is twice its node number, plus one where it is inverted. Node 0 is constant 0.
class Graph:
    def __init__(self):
        self.left = [0]
        self.right = [0]
        self.table = {}
        self.names = {}
        self.named = {}

    def variable(self, name):
        if name not in self.named:
            node = len(self.left)
            self.left.append(-1)
            self.right.append(-1)
            self.named[name] = 2 * node
            self.names[node] = name
        return self.named[name]

    def conjoin(self, first, second):
        if first > second:
            first, second = second, first
        if first == 0 or first ^ second == 1:
            return 0
        if first == 1 or first == second:
            return second
        node = self.table.get((first, second))
        if node is None:
            node = len(self.left)
            self.left.append(first)
            self.right.append(second)
            self.table[(first, second)] = node
        return 2 * node

    def conjoin_all(self, literals):
        literals = sorted(set(literals))
        result = 1
        for literal in literals:
            result = self.conjoin(result, literal)
        return result

    def exclusive(self, first, second):
        flip = (first ^ second) & 1
        first, second = sorted((first & ~1, second & ~1))
        if first == second:
            return flip
        if first == 0:
            return second ^ flip
        both = self.conjoin(first, second ^ 1) ^ 1, self.conjoin(first ^ 1, second) ^ 1
        return self.conjoin(*both) ^ 1 ^ flip

    def build(self, tree, pins):
        kind = tree[0]
        if kind == "var":
            return pins[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], pins) ^ 1
        if kind == "and":
            return self.conjoin_all([self.build(term, pins) for term in tree[1]])
        if kind == "or":
            return self.conjoin_all([self.build(term, pins) ^ 1 for term in tree[1]]) ^ 1
        return self.exclusive(self.build(tree[1], pins), self.build(tree[2], pins))

    def cone(self, literals):
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if node and self.left[node] >= 0:
                stack.append(self.left[node] >> 1)
                stack.append(self.right[node] >> 1)
        return sorted(seen)


class Design:
    def __init__(self, netlist, graph, inactive):
        self.netlist = netlist
        self.graph = graph
        self.inactive = inactive
        self.literal = {}
        self.roots = {}
        self.clock_cells = set()
        self.clock_nets = set()
        self.origin = {}

    def source(self, net):
        if net.startswith("1'b"):
            if net not in ("1'b0", "1'b1"):
                raise Failure(f"{self.netlist.path}: undefined constant {net} reaches data")
            return int(net[-1])
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise Failure(f"{self.netlist.path}: net {net} has no driver (unmatched source)")
        instance, pin = driver
        if instance == "port":
            if pin in self.inactive:
                return 0
            literal = self.graph.variable(f"port:{pin}")
        else:
            kind = instance.master.kind
            function = instance.master.outputs[pin]
            if kind == "logic":
                return None
            if kind == "clock_gate":
                raise Failure(f"{self.netlist.path}: clock gate output {instance.name}/{pin} reaches data")
            if kind == "register":
                literal = self.graph.variable(f"register:{instance.name}") ^ int(function[1])
            else:
                literal = self.graph.variable(f"macro:{instance.name}/{pin}")
        self.roots.setdefault(literal, net)
        return literal

    def inputs(self, net):
        instance, pin = self.netlist.driver[net]
        nets = []
        for name in sorted(variables(instance.master.outputs[pin])):
            connected = instance.connections.get(name)
            if connected is None:
                raise Failure(f"{self.netlist.path}: input {instance.name}/{name} is unconnected")
            nets.append(connected)
        return nets

    def evaluate(self, start):
        if start in self.literal:
            return self.literal[start]
        value = self.source(start)
        if value is not None:
            self.literal[start] = value
            return value
        frames = [(start, iter(self.inputs(start)))]
        path = {start}
        while frames:
            net, pending = frames[-1]
            descended = False
            for child in pending:
                if child in self.literal:
                    continue
                if child in path:
                    raise Failure(f"{self.netlist.path}: combinational loop through net {child}")
                value = self.source(child)
                if value is not None:
                    self.literal[child] = value
                    continue
                path.add(child)
                frames.append((child, iter(self.inputs(child))))
                descended = True
                break
            if descended:
                continue
            instance, pin = self.netlist.driver[net]
            pins = {name: self.literal[instance.connections[name]]
                    for name in variables(instance.master.outputs[pin])}
            self.literal[net] = self.graph.build(instance.master.outputs[pin], pins)
            path.discard(net)
            frames.pop()
        return self.literal[start]

    def trace_clock(self, net):
        chain = []
        while True:
            if net in self.origin:
                found = self.origin[net]
                break
            chain.append(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise Failure(f"{self.netlist.path}: clock net {net} has no driver")
            instance, pin = driver
            if instance == "port":
                found = ("port", pin)
                break
            if instance.master.kind == "clock_gate":
                found = ("gate", instance.name)
                break
            if instance.master.kind != "logic" or len(instance.master.inputs) != 1:
                raise Failure(f"{self.netlist.path}: clock net {net} passes through "
                              f"{instance.master.name} {instance.name}")
            self.clock_cells.add(instance.name)
            net = instance.connections[instance.master.inputs[0]]
        for net in chain:
            self.origin[net] = found
            self.clock_nets.add(net)
        return found


# ENDPOINTS

def endpoints(design):
    netlist, graph = design.netlist, design.graph
    found = {}
    registers, gates, clocked = {}, {}, {}

    def connected(instance, pin):
        net = instance.connections.get(pin)
        if net is None:
            raise Failure(f"{netlist.path}: endpoint {instance.name}/{pin} is unconnected")
        return net

    for instance in netlist.instances:
        master = instance.master
        for pin in sorted(master.clocks):
            if pin in instance.connections:
                clocked[(instance.name, pin)] = design.trace_clock(instance.connections[pin])
    for instance in netlist.instances:
        master = instance.master
        if master.kind == "register":
            registers[instance.name] = instance
            pins = {}
            for pin in sorted(variables(master.data) | set(master.controls)):
                net = connected(instance, pin)
                pins[pin] = design.evaluate(net)
                found[("register", instance.name, pin)] = (pins[pin], net, [(instance.name, pin)])
            for pin in variables(master.next_state) - set(pins):
                pins[pin] = design.evaluate(connected(instance, pin))
            if graph.build(master.next_state, pins) != graph.build(master.data, pins):
                raise Failure(f"{netlist.path}: scan enable of {instance.name} is not inactive with "
                              f"{' and '.join(sorted(design.inactive))} at 0")
        elif master.kind == "clock_gate":
            gates[instance.name] = instance
            if master.test:
                test = design.evaluate(connected(instance, master.test))
                if test != 0:
                    raise Failure(f"{netlist.path}: test enable of clock gate {instance.name} is not inactive")
        elif master.kind == "macro":
            for pin in master.inputs:
                if pin in master.clocks:
                    continue
                net = connected(instance, pin)
                found[("macro", instance.name, pin)] = (design.evaluate(net), net, [(instance.name, pin)])
    for port, (direction, bits) in netlist.ports.items():
        if direction == "output":
            for bit in bits:
                net = netlist.canonical(bit)
                found[("port", bit)] = (design.evaluate(net), net, [("port", bit)])
    return found, registers, gates, clocked


def match_gates(old_gates, new_gates, old_clocked, new_clocked):
    votes = collections.defaultdict(set)
    for key, origin in old_clocked.items():
        if origin[0] == "gate" and key in new_clocked:
            votes[origin[1]].add(new_clocked[key])
    mapping = {}
    for gate in sorted(old_gates):
        choices = votes.get(gate, set())
        if len(choices) > 1:
            raise Failure(f"clock gate {gate} clocks registers that sit under "
                          f"{len(choices)} clocks in the new netlist")
        if choices:
            origin = next(iter(choices))
            if origin[0] != "gate":
                raise Failure(f"clock gate {gate} is replaced by the ungated clock {origin[1]}")
            mapping[gate] = origin[1]
            continue
        base = re.sub(r"_\d+$", "", gate)
        for candidate in (gate, base):
            if candidate in new_gates:
                mapping[gate] = candidate
                break

    def mapped(origin):
        if origin[0] == "gate":
            return ("gate", mapping.get(origin[1], f"unmatched {origin[1]}"))
        return origin

    for key, origin in sorted(old_clocked.items()):
        if key in new_clocked and mapped(origin) != new_clocked[key]:
            raise Failure(f"clock of {key[0]}/{key[1]} changes from {origin[1]} to {new_clocked[key][1]}")
    for gate, target in mapping.items():
        clock = next(iter(old_gates[gate].master.clocks))
        target_clock = next(iter(new_gates[target].master.clocks))
        before = mapped(old_clocked.get((gate, clock), ("none", "")))
        after = new_clocked.get((target, target_clock), ("none", ""))
        if before != after:
            raise Failure(f"clock of gate {gate} changes from {before[1]} to {after[1]}")
    return mapping


def root_clock(origin, clocked):
    while origin[0] == "gate":
        origin = next(found for (name, pin), found in clocked.items() if name == origin[1])
    return origin[1]


def describe(key):
    return "/".join(key[1:]) if key[0] != "gate" else f"{key[2]}/GATE"


# SIGNATURES

def signatures(graph, literals, words, seed):
    nodes = graph.cone(literals)
    left = numpy.array(graph.left, dtype=numpy.int64)
    right = numpy.array(graph.right, dtype=numpy.int64)
    index = numpy.full(len(graph.left), -1, dtype=numpy.int64)
    index[nodes] = numpy.arange(len(nodes))
    values = numpy.zeros((len(nodes), words), dtype=numpy.uint64)
    level = numpy.zeros(len(nodes), dtype=numpy.int64)
    gates = []
    for position, node in enumerate(nodes):
        if node == 0:
            continue
        if graph.left[node] < 0:
            # Each source draws from its own stream, so that both netlists see the same pattern.
            name = graph.names[node]
            stream = numpy.random.default_rng([seed, *name.encode()])
            values[position] = numpy.frombuffer(stream.bytes(8 * words), dtype=numpy.uint64)
            continue
        level[position] = 1 + max(level[index[graph.left[node] >> 1]], level[index[graph.right[node] >> 1]])
        gates.append(position)
    gates = numpy.array(gates, dtype=numpy.int64)
    if len(gates):
        node_ids = numpy.array(nodes, dtype=numpy.int64)[gates]
        first, second = left[node_ids], right[node_ids]
        first_at, second_at = index[first >> 1], index[second >> 1]
        first_mask = (first & 1).astype(numpy.uint64) * numpy.uint64(2 ** 64 - 1)
        second_mask = (second & 1).astype(numpy.uint64) * numpy.uint64(2 ** 64 - 1)
        order = numpy.argsort(level[gates], kind="stable")
        levels = level[gates][order]
        bounds = numpy.flatnonzero(numpy.diff(levels)) + 1
        for chunk in numpy.split(order, bounds):
            values[gates[chunk]] = ((values[first_at[chunk]] ^ first_mask[chunk, None])
                                    & (values[second_at[chunk]] ^ second_mask[chunk, None]))

    def signature(literal):
        row = values[index[literal >> 1]]
        return (row ^ numpy.uint64(2 ** 64 - 1)) if literal & 1 else row

    return signature


# PROOFS

def smt_term(graph, literal):
    node = literal >> 1
    term = "false" if node == 0 else (f"v{node}" if graph.left[node] < 0 else f"n{node}")
    return f"(not {term})" if literal & 1 else term


def prove_batch(graph, pairs, solver, timeout):
    nodes = graph.cone([literal for pair in pairs for literal in pair])
    lines = ["(set-option :print-success false)", f"(set-option :timeout {int(timeout * 1000)})"]
    for node in nodes:
        if node == 0:
            continue
        if graph.left[node] < 0:
            lines.append(f"(declare-const v{node} Bool)")
        else:
            lines.append(f"(define-fun n{node} () Bool (and {smt_term(graph, graph.left[node])} "
                         f"{smt_term(graph, graph.right[node])}))")
    for first, second in pairs:
        lines.append(f"(push 1)(assert (distinct {smt_term(graph, first)} {smt_term(graph, second)}))"
                     f"(check-sat)(pop 1)")
    try:
        run = subprocess.run(solver + ["-in"], input="\n".join(lines) + "\n", capture_output=True, text=True,
                             timeout=timeout * len(pairs) + 60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"solver did not finish: {error}")
    answers = run.stdout.split()
    if run.returncode != 0 or len(answers) != len(pairs) or not set(answers) <= {"sat", "unsat", "unknown"}:
        detail = (run.stdout + run.stderr).strip().splitlines()[:3]
        raise Failure(f"solver exit {run.returncode}, {len(answers)} answers for {len(pairs)} proofs: {detail}")
    return answers


def prove(graph, pairs, solver, timeout, jobs, batch=64):
    batches = [pairs[start:start + batch] for start in range(0, len(pairs), batch)]
    answers = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for result in pool.map(lambda chunk: prove_batch(graph, chunk, solver, timeout), batches):
            answers.extend(result)
    return answers


# PATCH

class Patch:
    def __init__(self, old, new, new_clocked, gate_copies, sources_only):
        self.old, self.new = old, new
        self.new_clocked = new_clocked
        self.gate_copies = gate_copies
        self.sources_only = sources_only
        self.net_ids = {}
        self.resolved = {}
        self.cells = []
        self.added = set()
        self.protected = set()
        self.added_names = set()
        self.numbered = 0
        self.equal = {}
        self.candidates = self.old_candidates()

    def old_candidates(self):
        netlist = self.old.netlist
        self.port_nets = {netlist.canonical(bit) for direction, bits in netlist.ports.values()
                          if direction == "output" for bit in bits}
        by_literal = collections.defaultdict(list)
        for net, literal in self.old.literal.items():
            if literal > 1 and net not in self.old.clock_nets and net not in self.port_nets \
                    and not net.startswith("1'b"):
                by_literal[literal].append(net)
        return by_literal

    def copies(self, root):
        netlist = self.old.netlist
        order, queue = [root], [root]
        while queue:
            net = queue.pop(0)
            for instance, pin in netlist.loads.get(net, []):
                if instance != "port" and instance.master.plain_buffer() and instance.name not in self.old.clock_cells:
                    output = next(iter(instance.master.outputs))
                    driven = instance.connections.get(output)
                    if driven and driven not in order and driven not in self.old.clock_nets \
                            and driven not in self.port_nets:
                        order.append(driven)
                        queue.append(driven)
        return order

    def fresh(self, net):
        if net not in self.net_ids:
            self.net_ids[net] = f"eco_net_{len(self.net_ids) + 1}"
        return self.net_ids[net]

    def boundary(self, net):
        netlist = self.new.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            raise Failure(f"{netlist.path}: net {net} has no driver (unmatched source)")
        instance, pin = driver
        if instance == "port":
            return self.copies(self.old.netlist.canonical(pin))
        if instance.master.kind in ("register", "macro") and instance.name not in self.added_names:
            partner = self.old.netlist.by_name.get(instance.name)
            root = partner.connections.get(pin) if partner else None
            if root is None:
                raise Failure(f"{netlist.path}: source {instance.name}/{pin} has no partner in the routed netlist")
            return self.copies(root)
        if self.sources_only:
            return None
        literal = self.new.literal.get(net)
        if literal is None or literal < 2:
            return None
        if literal not in self.old.roots and literal not in self.candidates:
            literal = self.equal.get(literal)
        if literal in self.old.roots:
            return self.copies(self.old.roots[literal])
        nets = self.candidates.get(literal)
        if not nets:
            return None
        roots = [candidate for candidate in sorted(nets)
                 if not self.old_driver_is_buffer(candidate)] or sorted(nets)
        ordered = []
        for root in roots:
            ordered.extend(net for net in self.copies(root) if net not in ordered)
        ordered.extend(net for net in sorted(nets) if net not in ordered)
        return ordered

    def old_driver_is_buffer(self, net):
        driver = self.old.netlist.driver.get(net)
        return driver is not None and driver[0] != "port" and driver[0].master.plain_buffer()

    def resolve(self, net, endpoint=False):
        if endpoint:
            # The patch joins a changed pin to a new net, so the cell that drives it is added even where
            # the routed netlist holds the same function.
            driver = self.new.netlist.driver.get(net)
            if driver and driver[0] != "port" and driver[0].master.kind == "logic":
                self.add(driver[0])
                return self.resolved[net]
        if net in self.resolved:
            return self.resolved[net]
        if net.startswith("1'b"):
            self.resolved[net] = {"const": int(net[-1])}
            return self.resolved[net]
        nets = self.boundary(net)
        if nets is not None:
            # New logic on an input port goes behind the port's own buffer, which is listed first and kept.
            # The sweep keeps the first net of every list alive.
            driver = self.old.netlist.driver.get(nets[0])
            if driver and driver[0] == "port" and len(nets) > 1:
                nets = [nets[1], nets[0]] + nets[2:]
            self.protected.add(nets[0])
            self.resolved[net] = {"old": nets}
            return self.resolved[net]
        instance, pin = self.new.netlist.driver[net]
        self.resolved[net] = {"new": self.fresh(net)}
        if instance.master.kind == "clock_gate":
            raise Failure(f"{self.new.netlist.path}: clock gate output {instance.name}/{pin} reaches data")
        self.add(instance)
        return self.resolved[net]

    def add(self, instance, name=None):
        if instance.name in self.added:
            return
        self.added.add(instance.name)
        master = instance.master
        for pin in master.outputs:
            if pin in instance.connections:
                self.resolved[instance.connections[pin]] = {"new": self.fresh(instance.connections[pin])}
        pins = {}
        for pin in sorted(instance.connections):
            net = instance.connections[pin]
            if pin in master.outputs:
                pins[pin] = {"new": self.fresh(net)}
            elif pin in master.clocks:
                origin = self.new_clocked[(instance.name, pin)]
                clock = {"clock": root_clock(origin, self.new_clocked)}
                if origin[0] == "gate":
                    clock["gate"] = origin[1]
                    if self.gate_copies.get(origin[1]):
                        clock["old_gates"] = self.gate_copies[origin[1]]
                pins[pin] = clock
            else:
                pins[pin] = self.resolve(net)
        if name is None:
            self.numbered += 1
            name = f"eco_{self.numbered}"
        self.cells.append({"name": name, "master": master.name, "new_name": instance.name, "pins": pins})


def match_by_proof(patch, starts, args):
    new, old, graph = patch.new, patch.old, patch.old.graph
    wanted, seen, stack = set(), set(), list(starts)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.netlist.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0].master.kind != "logic":
            continue
        literal = new.literal.get(net)
        if literal is None or literal in patch.candidates or literal in old.roots:
            continue
        if literal > 1:
            wanted.add(literal)
        instance = driver[0]
        stack.extend(instance.connections[pin] for pin in instance.master.inputs if pin in instance.connections)
    if not wanted:
        return {}, 0
    known = sorted(patch.candidates)
    signature = signatures(graph, known + sorted(wanted), args.words, args.seed)
    table = collections.defaultdict(list)
    for literal in known:
        table[signature(literal).tobytes()].append(literal)
    pairs = []
    for literal in sorted(wanted):
        row = signature(literal)
        # A net that the random patterns leave constant would pair with many routed nets, so it is skipped.
        if not row.any() or not (~row).any():
            continue
        pairs.extend((literal, candidate) for candidate in table.get(row.tobytes(), [])[:4])
    equal = {}
    for (literal, candidate), answer in zip(pairs, prove(graph, pairs, args.solver, args.proof_timeout, args.jobs)):
        if answer == "unsat":
            equal.setdefault(literal, candidate)
    return equal, len({literal for literal, candidate in pairs})


def sweep(old, disconnected, removed, protected):
    netlist = old.netlist

    def dead_cells(cut, gone):
        loads = collections.Counter()
        for net, users in netlist.loads.items():
            for instance, pin in users:
                if instance == "port":
                    loads[net] += 1
                elif instance.name not in gone and (instance.name, pin) not in cut:
                    loads[net] += 1
        for net in protected:
            loads[net] += 1
        dead = set()
        queue = [instance for instance in netlist.instances if sweepable(instance)]
        while queue:
            instance = queue.pop()
            if instance.name in dead or not sweepable(instance):
                continue
            outputs = [instance.connections[pin] for pin in instance.master.outputs if pin in instance.connections]
            if any(loads[net] for net in outputs):
                continue
            dead.add(instance.name)
            for pin in instance.master.inputs:
                net = instance.connections.get(pin)
                if net is None:
                    continue
                loads[net] -= 1
                driver = netlist.driver.get(net)
                if loads[net] == 0 and driver and driver[0] != "port":
                    queue.append(driver[0])
        return dead

    def sweepable(instance):
        return instance.master.kind == "logic" and instance.name not in old.clock_cells

    dead = dead_cells(disconnected, removed) - dead_cells(set(), set())
    diodes = []
    for instance in netlist.instances:
        if instance.master.kind == "passive" and instance.connections:
            drivers = [netlist.driver.get(net) for net in instance.connections.values()]
            if all(driver and driver[0] != "port" and driver[0].name in dead for driver in drivers):
                diodes.append(instance.name)
    return sorted(dead) + sorted(diodes)


def spell(result, old, new):
    for entry in result["changed"]:
        entry["inst"] = old.spell(entry["inst"])
    for key in ("sweep", "removed_registers", "removed_clock_gates"):
        result[key] = [old.spell(name) for name in result.get(key, [])]
    for key in ("added_registers", "added_clock_gates"):
        result[key] = [new.spell(name) for name in result.get(key, [])]
    for key in ("removed_clock_gates", "added_clock_gates"):
        if not result[key]:
            del result[key]
    connections = [entry for entry in result["changed"]]
    for cell in result["cells"]:
        if cell["name"] == cell["new_name"]:
            cell["name"] = new.spell(cell["name"])
        cell["new_name"] = new.spell(cell["new_name"])
        connections.extend(cell["pins"].values())
    done = set()
    for connection in connections:
        if id(connection) in done:
            continue
        done.add(id(connection))
        if "old" in connection:
            connection["old"] = [old.spell(net) for net in connection["old"]]
        if "gate" in connection:
            connection["gate"] = new.spell(connection["gate"])
        if "old_gates" in connection:
            connection["old_gates"] = [old.spell(name) for name in connection["old_gates"]]


def port_buffer(old, port):
    netlist = old.netlist
    net = netlist.canonical(port)
    driver = netlist.driver.get(net)
    others = [load for load in netlist.loads.get(net, []) if load != ("port", port)]
    if driver and driver[0] != "port" and driver[0].master.plain_buffer() and not others:
        return driver[0].name, driver[0].master.inputs[0]
    raise Failure(f"{netlist.path}: output port {port} has no buffer of its own to reconnect")


# MAIN

def compare(args):
    started = time.time()
    old_netlist = read_netlist(args.old)
    new_netlist = read_netlist(args.new)
    masters = {instance.master_name for netlist in (old_netlist, new_netlist) for instance in netlist.instances}
    library = read_library(args.liberty, args.macros, masters)
    bind(old_netlist, library)
    bind(new_netlist, library)

    # ports and macros
    old_ports = {port: direction for port, (direction, bits) in old_netlist.ports.items()}
    new_ports = {port: direction for port, (direction, bits) in new_netlist.ports.items()}
    if old_ports != new_ports:
        raise Failure(f"ports differ: {sorted(set(old_ports.items()) ^ set(new_ports.items()))[:5]}")
    old_macros = {i.name: i.master_name for i in old_netlist.instances if i.master.kind == "macro"}
    new_macros = {i.name: i.master_name for i in new_netlist.instances if i.master.kind == "macro"}
    if old_macros != new_macros:
        raise Failure(f"macros differ: {sorted(set(old_macros.items()) ^ set(new_macros.items()))[:5]}")

    # endpoints
    graph = Graph()
    inactive = set(args.inactive)
    old = Design(old_netlist, graph, inactive)
    new = Design(new_netlist, graph, inactive)
    old_found, old_registers, old_gates, old_clocked = endpoints(old)
    new_found, new_registers, new_gates, new_clocked = endpoints(new)
    mapping = match_gates(old_gates, new_gates, old_clocked, new_clocked)

    # clock gate copies
    gate_copies = collections.defaultdict(list)
    for gate, target in sorted(mapping.items()):
        gate_copies[target].append(gate)
        key = ("gate", target, gate)
        for design, instance, found in ((old, old_gates[gate], old_found), (new, new_gates[target], new_found)):
            net = instance.connections.get(instance.master.enable)
            if net is None:
                raise Failure(f"{design.netlist.path}: enable of clock gate {instance.name} is unconnected")
            found[key] = (design.evaluate(net), net, [(gate, instance.master.enable)])

    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    added_gates = sorted(set(new_gates) - set(gate_copies))
    removed_gates = sorted(set(old_gates) - set(mapping))
    for key in list(old_found):
        if key[0] == "register" and key[1] in removed:
            del old_found[key]
    for key in list(new_found):
        if key[0] == "register" and key[1] in added:
            del new_found[key]
    if set(old_found) != set(new_found):
        strays = sorted(set(old_found) ^ set(new_found))
        raise Failure(f"{len(strays)} endpoints have no partner, such as {describe(strays[0])}")

    # comparison
    keys = sorted(old_found)
    counts = collections.Counter()
    differing = [key for key in keys if old_found[key][0] != new_found[key][0]]
    counts["structure"] = len(keys) - len(differing)
    changed = []
    if differing:
        signature = signatures(graph, [old_found[key][0] for key in differing] +
                               [new_found[key][0] for key in differing], args.words, args.seed)
        unsure = []
        for key in differing:
            if numpy.array_equal(signature(old_found[key][0]), signature(new_found[key][0])):
                unsure.append(key)
            else:
                changed.append(key)
        counts["simulation"] = len(changed)
        if unsure:
            answers = prove(graph, [(old_found[key][0], new_found[key][0]) for key in unsure],
                            args.solver, args.proof_timeout, args.jobs)
            for key, answer in zip(unsure, answers):
                if answer == "unknown":
                    raise Failure(f"proof of endpoint {describe(key)} is undecided")
                if answer == "sat":
                    changed.append(key)
                    counts["proof, differs"] += 1
                else:
                    counts["proof, equal"] += 1
    changed.sort()

    # cones and reconnections
    matched = tried = 0
    patch = Patch(old, new, new_clocked, gate_copies, args.sources_only)
    patch.added_names = set(added)
    if not args.sources_only:
        starts = [new_found[key][1] for key in changed]
        for instance in [new_registers[name] for name in added] + [new_gates[name] for name in added_gates]:
            starts.extend(instance.connections[pin] for pin in instance.master.inputs
                          if pin in instance.connections and pin not in instance.master.clocks)
        patch.equal, tried = match_by_proof(patch, starts, args)
        matched = len(patch.equal)
    for name in added:
        instance = new_registers[name]
        for pin in instance.master.outputs:
            if pin in instance.connections:
                patch.resolved[instance.connections[pin]] = {"new": patch.fresh(instance.connections[pin])}
    entries = []
    disconnected = set()
    for key in changed:
        net = new_found[key][1]
        target = patch.resolve(net, endpoint=True)
        for inst, pin in old_found[key][2]:
            if inst == "port":
                inst, pin = port_buffer(old, pin)
            entry = {"inst": inst, "pin": pin}
            if "new" in target:
                entry["net"] = target["new"]
            else:
                entry.update(target)
            entries.append(entry)
            disconnected.add((inst, pin))
    for name in added:
        patch.add(new_registers[name], name=name)
    for name in added_gates:
        patch.add(new_gates[name], name=name)

    # patch
    result = {
        "old": args.old, "new": args.new,
        "changed": entries,
        "added_registers": added, "removed_registers": removed,
        "cells": patch.cells,
        "nets": sorted(patch.net_ids.values(), key=lambda net: int(net.rsplit("_", 1)[1])),
        "sweep": sweep(old, disconnected, set(removed), patch.protected),
    }
    if added_gates:
        result["added_clock_gates"] = added_gates
    if removed_gates:
        result["removed_clock_gates"] = removed_gates
    swept = set(result["sweep"])
    for pins in [cell["pins"] for cell in patch.cells] + [{"": entry} for entry in entries]:
        for connection in pins.values():
            if "old" in connection:
                connection["old"] = [net for net in connection["old"]
                                     if net not in old.netlist.driver or old.netlist.driver[net][0] == "port"
                                     or old.netlist.driver[net][0].name not in swept]
    spell(result, old.netlist, new.netlist)
    for name in removed:
        instance = old_registers[name]
        for pin in instance.master.outputs:
            net = instance.connections.get(pin)
            users = [user for user in old.netlist.loads.get(net, [])
                     if user[0] == "port" or (user[0].name not in swept and user[0].name not in removed)]
            if users:
                raise Failure(f"removed register {name} still drives {len(users)} live pins on {net}")
    return result, counts, len(keys), (matched, tried), time.time() - started


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", default=os.path.join(kit, "sg13g2_stdcell", "lib",
                                                          "sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--macros", default=os.path.join(kit, "sg13g2_sram", "lib"))
    parser.add_argument("--inactive", nargs="*", default=["scan_en", "test_mode"])
    parser.add_argument("--sources-only", action="store_true", help="stop cones at shared sources only")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--proof-timeout", type=float, default=120.0, help="seconds for each proof")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--words", type=int, default=32, help="64-pattern words of random simulation")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.solver = args.solver.split()
    args.jobs = max(1, min(args.jobs, 4))
    sys.setrecursionlimit(100000)

    # A patch left from an earlier run must not outlive a failed one.
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        result, counts, compared, (matched, tried), elapsed = compare(args)
    except Failure as error:
        print(f"FAIL eco_netlist: {error}")
        return 1
    except Exception as error:
        print(f"FAIL eco_netlist: {type(error).__name__}: {error}")
        return 1
    with open(args.out, "w") as output:
        json.dump(result, output, indent=1)
        output.write("\n")
    masters = collections.Counter(cell["master"] for cell in result["cells"])
    cells = ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) or "none"
    pins = collections.Counter(entry["pin"].split("[")[0] for entry in result["changed"])
    pins = ", ".join(f"{count} {pin}" for pin, count in sorted(pins.items())) or "none"
    methods = ", ".join(f"{count} by {method}" for method, count in counts.items() if count)
    print(f"eco_netlist: {len(result['changed'])} changed endpoints ({pins}), "
          f"{len(result['added_registers'])} added and {len(result['removed_registers'])} removed registers, "
          f"{len(result['cells'])} cells added ({cells}), {len(result['sweep'])} cells swept; "
          f"{compared} endpoints compared ({methods}), {matched} of {tried} cone nets matched to routed nets "
          f"by proof, in {elapsed:.1f} s; {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
