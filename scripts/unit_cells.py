import argparse
import collections
import json
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.S | re.X)


def fail(text):
    print(f"FAIL unit_cells: {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# LIBERTY
def group_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", read(path), flags=re.S)
        found = 0
        for head in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
            end = group_end(text, head.end() - 1)
            if end is None:
                fail(f"{path}: cell {head.group(1)} is not closed")
            body = text[head.end():end - 1]
            area = re.search(r"^\s*area\s*:\s*([\d.eE+-]+)", body, re.M)
            if not area:
                fail(f"{path}: cell {head.group(1)} has no area")
            pins = {}
            clocks = set()
            for pin in re.finditer(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body, re.M):
                pin_end = group_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)", pin_body, re.M)
                if direction:
                    pins.setdefault(pin.group(1), direction.group(1))
                if re.search(r"^\s*clock\s*:\s*\"?true", pin_body, re.M):
                    clocks.add(pin.group(1))
            stateful = bool(clocks) or bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M))
            cells[head.group(1)] = {"area": float(area.group(1)), "pins": pins, "clocks": clocks,
                                    "boundary": stateful}
            found += 1
        if not found:
            fail(f"{path} holds no cell")
    return cells


# NETLIST
def tokens(path):
    text = read(path)
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f"{path}: unreadable text at line {line}: {text[position:position + 40]!r}")
        line += match.group().count("\n")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        yield (kind, value[1:] if kind == "escaped" else value, line)
    if position != len(text):
        fail(f"{path}: unreadable text at line {line}: {text[position:position + 40]!r}")


class Parser:
    def __init__(self, path):
        self.path = path
        self.stream = list(tokens(path))
        self.index = 0

    def peek(self):
        return self.stream[self.index] if self.index < len(self.stream) else ("end", "", 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            fail(f"{self.path}: the netlist ends inside a statement")
        if value is not None and token[1] != value:
            fail(f"{self.path}: line {token[2]}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            fail(f"{self.path}: line {line}: expected a name, found '{value}'")
        return value

    def until(self, value):
        while self.peek()[1] != value:
            self.take()
        self.take(value)


def parse_range(parser):
    if parser.peek()[1] != "[":
        return None
    parser.take("[")
    high = int(parser.take()[1])
    parser.take(":")
    low = int(parser.take()[1])
    parser.take("]")
    return high, low


def expand(name, ranges):
    span = ranges.get(name)
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def parse_bits(parser, ranges):
    kind, value, line = parser.peek()
    if value == "{":
        parser.take("{")
        bits = []
        while True:
            bits.extend(parse_bits(parser, ranges))
            if parser.take()[1] == "}":
                return bits
    if value == ")":
        return []
    if kind == "constant":
        parser.take()
        size = value.split("'")[0]
        return ["'const"] * (int(size) if size else 1)
    name = parser.identifier()
    if parser.peek()[1] == "[":
        parser.take("[")
        high = int(parser.take()[1])
        if parser.peek()[1] == ":":
            parser.take(":")
            low = int(parser.take()[1])
            parser.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        parser.take("]")
        return [f"{name}[{high}]"]
    return expand(name, ranges)


def read_netlist(path, cells):
    parser = Parser(path)
    if parser.peek()[1] != "module":
        fail(f"{path}: no module at the start")
    parser.take("module")
    top = parser.identifier()
    parser.until(";")
    ranges = {}
    inputs, outputs = set(), set()
    instances = {}
    aliases = []
    while True:
        kind, word, line = parser.peek()
        if kind == "end":
            fail(f"{path}: no endmodule")
        if word == "endmodule":
            parser.take()
            break
        if word in ("input", "output", "inout", "wire"):
            parser.take()
            span = parse_range(parser)
            while True:
                name = parser.identifier()
                if span:
                    ranges[name] = span
                if word == "input":
                    inputs.update(expand(name, ranges))
                elif word != "wire":
                    outputs.update(expand(name, ranges))
                if parser.take()[1] == ";":
                    break
            continue
        if word == "assign":
            parser.take()
            left = parse_bits(parser, ranges)
            parser.take("=")
            right = parse_bits(parser, ranges)
            parser.take(";")
            if len(left) != len(right):
                fail(f"{path}: line {line}: assign of {len(right)} bits to {len(left)}")
            aliases.extend(zip(left, right))
            continue
        if kind not in ("name", "escaped"):
            fail(f"{path}: line {line}: unparsed statement at '{word}'")
        master = parser.identifier()
        name = parser.identifier()
        if master not in cells:
            fail(f"{path}: line {line}: instance {name} of unknown cell {master}")
        parser.take("(")
        connections = {}
        while parser.peek()[1] != ")":
            parser.take(".")
            pin = parser.identifier()
            if pin not in cells[master]["pins"]:
                fail(f"{path}: line {line}: {master} has no pin {pin} ({name})")
            parser.take("(")
            connections[pin] = parse_bits(parser, ranges)
            parser.take(")")
            if parser.peek()[1] == ",":
                parser.take(",")
        parser.take(")")
        parser.take(";")
        if name in instances:
            fail(f"{path}: line {line}: instance {name} given twice")
        instances[name] = (master, connections)
    if not instances:
        fail(f"{path}: module {top} holds no instance")
    return {"top": top, "inputs": inputs, "outputs": outputs, "instances": instances, "aliases": aliases}


# UNITS AND CONES
def unit_of(name, depth):
    base = re.sub(r"\$.*$", "", name)
    parts = re.findall(r"(?:[^.\[\]]+|\[[^\]]*\])+", base)
    owner = [index for index, part in enumerate(parts[:-1]) if part.startswith("u_")]
    if depth:
        owner = owner[:depth]
    return ".".join(parts[:owner[-1] + 1]) if owner else "(top)"


def size_of(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 1


def analyse(netlist, cells, depth):
    alias = {}

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in netlist["aliases"]:
        if resolve(left) != resolve(right):
            alias[resolve(left)] = resolve(right)

    driver = {}
    for name, (master, connections) in netlist["instances"].items():
        for pin, bits in connections.items():
            if cells[master]["pins"][pin] != "output":
                continue
            for bit in bits:
                bit = resolve(bit)
                if bit == "'const":
                    continue
                if bit in driver:
                    fail(f"net {bit} is driven by {driver[bit]} and {name}")
                driver[bit] = name

    roots = collections.defaultdict(list)
    registers = collections.Counter()
    for name, (master, connections) in netlist["instances"].items():
        library = cells[master]
        if not library["boundary"]:
            continue
        unit = unit_of(name, depth)
        registers[unit] += 1
        for pin, bits in connections.items():
            if library["pins"][pin] == "input" and pin not in library["clocks"]:
                roots[unit].extend(resolve(bit) for bit in bits)
    for port in netlist["outputs"]:
        roots["(ports)"].append(resolve(port))

    members = collections.defaultdict(set)
    logic_level = {}
    for unit, nets in roots.items():
        seen = members[unit]
        stack = list(nets)
        while stack:
            net = stack.pop()
            name = driver.get(net)
            if name is None or name in seen:
                continue
            master, connections = netlist["instances"][name]
            if cells[master]["boundary"]:
                continue
            seen.add(name)
            for pin, bits in connections.items():
                if cells[master]["pins"][pin] == "input":
                    stack.extend(resolve(bit) for bit in bits)

    def sources(name):
        master, connections = netlist["instances"][name]
        found = []
        for pin, bits in connections.items():
            if cells[master]["pins"][pin] != "input":
                continue
            for bit in bits:
                source = driver.get(resolve(bit))
                if source is not None and not cells[netlist["instances"][source][0]]["boundary"]:
                    found.append(source)
        return found

    def level(name):
        stack = [(name, False)]
        open_cells = set()
        while stack:
            current, expanded = stack.pop()
            if current in logic_level:
                continue
            if expanded:
                logic_level[current] = 1 + max((logic_level[source] for source in sources(current)), default=0)
                open_cells.discard(current)
                continue
            if current in open_cells:
                fail(f"combinational loop through {current}")
            open_cells.add(current)
            stack.append((current, True))
            stack.extend((source, False) for source in sources(current) if source not in logic_level)
        return logic_level[name]

    owners = collections.Counter()
    for seen in members.values():
        owners.update(seen)
    units = {}
    for unit in sorted(set(registers) | set(members)):
        seen = members[unit]
        mapping = collections.Counter(re.sub(r"_\d+$", "", netlist["instances"][name][0]) for name in seen)
        levels = [level(driver[net]) for net in roots[unit] if net in driver and driver[net] in seen]
        units[unit] = {
            "registers": registers[unit],
            "cone_cells": len(seen),
            "own_cells": sum(1 for name in seen if owners[name] == 1),
            "cone_area": round(sum(cells[netlist["instances"][name][0]]["area"] for name in seen), 3),
            "buffers": sum(count for kind, count in mapping.items() if kind in ("sg13g2_buf", "sg13g2_inv")),
            "upsized": sum(1 for name in seen if size_of(netlist["instances"][name][0]) > 1),
            "levels": max(levels, default=0),
            "mapping": dict(mapping),
        }
    logic = [name for name, (master, _) in netlist["instances"].items() if not cells[master]["boundary"]]
    outside = [name for name in logic if not owners[name]]
    totals = {
        "cells": len(netlist["instances"]),
        "boundary_cells": sum(registers.values()),
        "logic_cells": len(logic),
        "shared_cells": sum(1 for name in logic if owners[name] > 1),
        "outside_cones": len(outside),
        "area": round(sum(cells[master]["area"] for master, _ in netlist["instances"].values()), 3),
    }
    return units, totals


# REPORT
def table(results, labels, detail):
    names = sorted(set().union(*(units for units, _ in results)))
    columns = [("registers", "regs"), ("cone_cells", "cone"), ("own_cells", "own"), ("cone_area", "area"),
               ("buffers", "buf/inv"), ("upsized", "upsized"), ("levels", "levels")]
    lines = []
    header = f"{'unit':40s}" + "".join(f"{short + ' ' + label:>{14 if key == 'cone_area' else 12}s}"
                                       for key, short in columns for label in labels)
    if len(results) == 2:
        header += f"{'cone +/-':>10s}"
    lines.append(header)
    for name in names:
        row = f"{name:40s}"
        for key, _ in columns:
            for units, _ in results:
                value = units.get(name, {}).get(key, 0)
                row += f"{value:>14,.1f}" if key == "cone_area" else f"{value:>12,d}"
        if len(results) == 2:
            change = results[1][0].get(name, {}).get("cone_cells", 0) - results[0][0].get(name, {}).get("cone_cells", 0)
            row += f"{change:>+10,d}"
        lines.append(row)
    lines.append("")
    for key in results[0][1]:
        lines.append(f"{key:40s}" + "".join(f"{totals[key]:>16,}" for _, totals in results))
    for pattern in detail:
        for name in names:
            if not re.search(pattern, name):
                continue
            kinds = sorted(set().union(*(units.get(name, {}).get("mapping", {}) for units, _ in results)))
            lines.append("")
            lines.append(f"cell kinds in the cone of {name}")
            for kind in kinds:
                counts = [units.get(name, {}).get("mapping", {}).get(kind, 0) for units, _ in results]
                if len(set(counts)) > 1 or len(results) == 1:
                    lines.append(f"  {kind:38s}" + "".join(f"{count:>10,d}" for count in counts))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cells and area of a flat netlist by unit and register cone")
    parser.add_argument("netlists", nargs="+", metavar="[LABEL=]NETLIST", help="one netlist, or two to compare")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--detail", action="append", default=[], metavar="REGEX",
                        help="list the cell kinds in the cones of the units that match")
    parser.add_argument("--depth", type=int, default=0,
                        help="keep this many levels of units and join deeper ones into their parents (0: keep all)")
    parser.add_argument("--json", help="write the figures as JSON")
    arguments = parser.parse_args()
    if len(arguments.netlists) > 2:
        fail("give one netlist, or two to compare")
    cells = read_liberty(arguments.liberty)
    labels, results = [], []
    for given in arguments.netlists:
        label, _, path = given.rpartition("=")
        labels.append(label or f"#{len(labels) + 1}")
        results.append(analyse(read_netlist(path, cells), cells, arguments.depth))
    print(table(results, labels, arguments.detail))
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({label: {"units": units, "totals": totals} for label, (units, totals) in zip(labels, results)},
                      handle, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
