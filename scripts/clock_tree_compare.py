import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import parse_liberty, plain, read, read_netlist  # noqa: E402

VOLTAGE = 1.2
LEVELS = ["trunk drivers", "band buffers", "SRAM pin buffers", "clock gates", "branch buffers", "leaf buffers", "other"]


def fail(text):
    print(f"FAIL clock_tree_compare: {text}")
    sys.exit(1)


# LIBERTY
def read_cells(paths):
    cells = {}
    for path in paths:
        for kind, arguments, body in parse_liberty(path):
            if kind != "cell":
                continue
            attributes = {key: value for key, args, value in body if args is None}
            pins = {}
            for item, names, content in body:
                if item not in ("pin", "bus") or content is None:
                    continue
                values = {key: value for key, args, value in content if args is None}
                for pin in names:
                    pins[pin] = (values.get("direction", ""), float(values.get("capacitance", 0.0)))
                    if item == "bus":
                        for sub, subnames, subcontent in content:
                            if sub == "pin" and subcontent is not None:
                                subvalues = {key: value for key, args, value in subcontent if args is None}
                                for subname in subnames:
                                    pins[subname] = (subvalues.get("direction", values.get("direction", "")),
                                                     float(subvalues.get("capacitance", values.get("capacitance", 0.0))))
            sequential = any(item in ("ff", "latch", "memory") for item, _, _ in body)
            cells[arguments[0]] = {
                "area": float(attributes.get("area", 0.0)),
                "gate": "clock_gating_integrated_cell" in attributes,
                "sequential": sequential,
                "pins": pins,
            }
    return cells


def pin_entry(cells, cell, pin):
    pins = cells.get(cell, {}).get("pins", {})
    if pin in pins:
        return pins[pin]
    bus = re.sub(r"\[\d+\]$", "", pin)
    return pins.get(bus, ("", 0.0))


# PARASITICS
def read_wire_caps(path, wanted):
    names = {}
    caps = {}
    with open(path) as spef:
        section = None
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    section = "nets"
                else:
                    words = line.split()
                    if len(words) == 2:
                        names[words[0]] = plain(words[1])
                    continue
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], plain(words[1]))
                if net in wanted:
                    caps[net] = float(words[2])
    if not caps:
        fail(f"{path}: no clock net found")
    return caps


# ACTIVITY AND POWER
def read_activity(path):
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read(path).splitlines():
        match = pattern.match(line)
        if match:
            density[plain(match.group(1))] = float(match.group(2))
    if not density:
        fail(f"{path} holds no activity")
    return density


def read_power(path):
    rows = {}
    lines = read(path).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: unparsed line {number}")
        rows[fields[0]] = [float(value) for value in fields[2:5]]
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_groups(path):
    group = set()
    periods = {}
    for line in read(path).splitlines():
        words = line.split(" ")
        if words[0] == "GROUP" and words[1] == "clock":
            group.add(" ".join(words[2:]))
        elif words[0] == "CLOCK":
            periods[words[1]] = float(words[2])
    if not group:
        fail(f"{path} names no clock-group instance")
    return group, periods


def read_slews(path):
    slews = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "register" and len(fields) == 8:
            slews[fields[1]] = max(float(fields[6]), float(fields[7]))
    if not slews:
        fail(f"{path} holds no register rows")
    return slews


# LAYOUT
class Layout:
    def __init__(self, name, flow, signoff, cells):
        self.name = name
        self.cells = cells
        instances, pins = read_netlist(os.path.join(flow, "final.v"), connections=True)
        self.instances = instances
        self.group, self.periods = read_groups(os.path.join(signoff, "power", "clocks.log"))
        self.power = read_power(os.path.join(signoff, "power", "instances.tsv"))
        self.density = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
        self.slews = read_slews(os.path.join(signoff, "timing", "func", "slow_1p08V_125C", "sta.tsv"))
        missing = sorted({cell for cell in instances.values() if cell not in cells and not cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))})
        if missing:
            fail(f"{name}: no Liberty for {', '.join(missing[:5])}")

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance, connection in pins.items():
            cell = instances[instance]
            for pin, net in connection.items():
                direction, cap = pin_entry(cells, cell, pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin, cap))
        self.output = {}
        for net, (instance, pin) in self.driver.items():
            if instance in self.group:
                self.output[instance] = (net, pin)
        absent = self.group - set(self.output)
        if absent:
            fail(f"{name}: no output net for {len(absent)} clock-group instances, such as {sorted(absent)[0]}")

        nets = {net for net, _ in self.output.values()}
        self.wire = read_wire_caps(os.path.join(signoff, "parasitics", "typ_1p20V_25C.spef"), nets)
        self.classify()
        self.trace_gates()

    def kind(self, instance):
        return self.cells.get(self.instances[instance], {})

    def classify(self):
        self.level = {}
        for instance in self.group:
            cell = self.instances[instance]
            net, _ = self.output[instance]
            register_loads = [load for load in self.loads[net] if self.kind(load[0]).get("sequential") and not self.kind(load[0]).get("gate")]
            if self.kind(instance).get("gate"):
                level = "clock gates"
            elif re.fullmatch(r"(pclk|rclk)_trunk_(driver|repeater)_\d+", instance):
                level = "trunk drivers"
            elif re.fullmatch(r"(pclk|rclk)_region_buffer_\d+", instance) or (instance.startswith("clock_balance") and cell == "sg13g2_buf_16"):
                level = "band buffers"
            elif instance.startswith("clock_balance"):
                level = "SRAM pin buffers"
            elif instance.startswith("clkbuf") and register_loads:
                level = "leaf buffers"
            elif instance.startswith("clkbuf"):
                level = "branch buffers"
            else:
                level = "other"
            self.level[instance] = level

    def trace_gates(self):
        inputs = collections.defaultdict(list)
        for net, loads in self.loads.items():
            for load, _, _ in loads:
                if load in self.group and net in self.driver:
                    inputs[load].append(self.driver[net][0])
        self.gate_of = {}
        self.leaf_of = {}
        for instance, (net, _) in self.output.items():
            for load, _, _ in self.loads[net]:
                view = self.kind(load)
                if view.get("sequential") and not view.get("gate") and load not in self.group:
                    self.leaf_of[load] = instance
        for register, leaf in self.leaf_of.items():
            seen = set()
            current = leaf
            gate = None
            while current and current not in seen:
                seen.add(current)
                if self.kind(current).get("gate"):
                    gate = current
                    break
                current = next((driver for driver in inputs[current] if driver in self.group), None)
            self.gate_of[register] = gate

    def net_row(self, instance):
        net, pin = self.output[instance]
        pins = sum(cap for _, _, cap in self.loads[net])
        wire = self.wire.get(net, 0.0)
        density = self.density.get(f"{instance}.{pin}", 0.0)
        internal, switching, leakage = self.power.get(instance, (0.0, 0.0, 0.0))
        return {
            "net": net, "wire": wire, "pins": pins, "density": density,
            "internal": internal, "switching": switching, "leakage": leakage,
            "sinks": len(self.loads[net]),
        }


# REPORT
def mw(value):
    return value * 1000.0


def table(title, keys, layouts, measure, heading):
    print()
    print(title)
    print(f"  {'':30}" + "".join(f"{layout.name:>42}" for layout in layouts) + f"{'difference':>42}")
    print(f"  {'':30}" + heading * (len(layouts) + 1))
    totals = [collections.Counter() for _ in layouts]
    for key in keys:
        values = [measure(layout, key) for layout in layouts]
        if not any(value["count"] for value in values):
            continue
        for total, value in zip(totals, values):
            total.update(value)
        print(f"  {key:30}" + "".join(format_row(value) for value in values) + format_row(difference(values[-1], values[0])))
    print(f"  {'all':30}" + "".join(format_row(total) for total in totals) + format_row(difference(totals[-1], totals[0])))


def difference(last, first):
    return {key: last.get(key, 0) - first.get(key, 0) for key in set(last) | set(first)}


HEADING = f"{'cells':>7}{'um2':>9}{'int mW':>9}{'sw mW':>9}{'wire pF':>8}"


def format_row(value):
    return f"{value.get('count', 0):>7,d}{value.get('area', 0):>9,.0f}{mw(value.get('internal', 0)):>9.3f}{mw(value.get('switching', 0)):>9.3f}{value.get('wire', 0):>8.2f}"


def measure_by(attribute):
    def measure(layout, key):
        value = collections.Counter()
        for instance in layout.group:
            if attribute(layout, instance) != key:
                continue
            row = layout.net_row(instance)
            value["count"] += 1
            value["area"] += layout.kind(instance).get("area", 0.0)
            value["internal"] += row["internal"] + row["leakage"]
            value["switching"] += row["switching"]
            value["wire"] += row["wire"]
        return value
    return measure


def print_switching(layouts):
    print()
    print("switching of the clock-group nets, split by load (mW, 0.5 C V^2 at each driver's own toggle rate)")
    print(f"  {'':20}" + "".join(f"{layout.name:>36}" for layout in layouts))
    print(f"  {'':20}" + f"{'wire':>9}{'tree pins':>10}{'sinks':>9}{'table':>8}" * len(layouts))
    for level in LEVELS + ["all"]:
        cells = []
        for layout in layouts:
            parts = collections.Counter()
            for instance in layout.group:
                if level != "all" and layout.level[instance] != level:
                    continue
                row = layout.net_row(instance)
                scale = 0.5 * VOLTAGE * VOLTAGE * row["density"] * 1e-12
                tree = sum(cap for load, _, cap in layout.loads[row["net"]] if load in layout.group)
                parts["wire"] += scale * row["wire"]
                parts["tree"] += scale * tree
                parts["sinks"] += scale * (row["pins"] - tree)
                parts["table"] += row["switching"]
            cells.append(parts)
        print(f"  {level:20}" + "".join(f"{mw(p['wire']):>9.3f}{mw(p['tree']):>10.3f}{mw(p['sinks']):>9.3f}{mw(p['table']):>8.3f}" for p in cells))


def print_leaves(layouts):
    print()
    print("leaf buffers: sinks per leaf, wire per leaf, leaf slew at the slow corner")
    for layout in layouts:
        leaves = [instance for instance in layout.group if layout.level[instance] == "leaf buffers"]
        sinks = [layout.net_row(instance)["sinks"] for instance in leaves]
        wires = [layout.net_row(instance)["wire"] for instance in leaves]
        histogram = collections.Counter(sinks)
        slews = sorted(value for value in layout.slews.values() if value > 0)
        middle = slews[len(slews) // 2] if slews else 0.0
        high = slews[int(len(slews) * 0.99)] if slews else 0.0
        print(f"  {layout.name}: {len(leaves)} leaves, {sum(sinks)} sinks, {sum(sinks) / max(len(leaves), 1):.2f} per leaf, "
              f"{sum(wires) / max(len(leaves), 1) * 1000:.1f} fF wire per leaf")
        print(f"    sinks per leaf: " + ", ".join(f"{count}:{histogram[count]}" for count in sorted(histogram)))
        print(f"    register clock slew, slow corner: median {middle * 1000:.1f} ps, 99th {high * 1000:.1f} ps, worst {slews[-1] * 1000 if slews else 0:.1f} ps")


def print_gating(layouts):
    print()
    print("clock gating of the registers")
    for layout in layouts:
        gated = sum(1 for gate in layout.gate_of.values() if gate)
        gates = collections.Counter(re.sub(r"_\d+$", "", gate) for gate in layout.gate_of.values() if gate)
        print(f"  {layout.name}: {len(layout.gate_of)} sinks behind the tree, {gated} behind a gate, "
              f"{len(layout.gate_of) - gated} on ungated branches, {len(gates)} gates, "
              f"{sum(1 for instance in layout.group if layout.level[instance] == 'clock gates')} gate cells with copies")
    first, last = layouts[0], layouts[-1]
    common = set(first.gate_of) & set(last.gate_of)
    lost = sorted(name for name in common if first.gate_of[name] and not last.gate_of[name])
    won = sorted(name for name in common if not first.gate_of[name] and last.gate_of[name])
    print(f"  gated in {first.name}, ungated in {last.name}: {len(lost)}" + (f" (such as {lost[0]})" if lost else ""))
    print(f"  ungated in {first.name}, gated in {last.name}: {len(won)}" + (f" (such as {won[0]})" if won else ""))


def print_rates(layouts):
    print()
    print("internal power by level and cell, against the toggle rate of each cell's output")
    print(f"  {'':18}{'':16}" + "".join(f"{layout.name:>28}" for layout in layouts) + f"{'difference':>12}")
    print(f"  {'':18}{'':16}" + f"{'cells':>7}{'full rate':>11}{'uW each':>10}" * len(layouts) + f"{'int mW':>12}")
    rows = collections.defaultdict(lambda: [collections.Counter() for _ in layouts])
    for index, layout in enumerate(layouts):
        full = 2.0 / layout.periods.get("pclk", 1.0)
        for instance in layout.group:
            row = layout.net_row(instance)
            value = rows[(layout.level[instance], layout.instances[instance])][index]
            value["count"] += 1
            value["rate"] += row["density"] / full
            value["internal"] += row["internal"] + row["leakage"]
    for key in sorted(rows, key=lambda key: (LEVELS.index(key[0]), key[1])):
        values = rows[key]
        text = "".join(f"{value['count']:>7}{value['rate']:>11.1f}"
                       f"{value['internal'] / value['rate'] * 1e6 if value['rate'] else 0:>10.2f}" for value in values)
        print(f"  {key[0]:18}{key[1]:16}" + text + f"{mw(values[-1]['internal'] - values[0]['internal']):>12.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs=3, action="append", metavar=("NAME", "FLOW", "SIGNOFF"), required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    if len(args.layout) < 2:
        fail("two layouts are needed")
    cells = read_cells(args.liberty)
    layouts = []
    for name, flow, signoff in args.layout:
        if not os.path.isdir(os.path.join(signoff, "power")):
            fail(f"{signoff} has no power folder")
        extra = [os.path.join(signoff, "power", library) for library in sorted(os.listdir(os.path.join(signoff, "power"))) if library.endswith(".lib")]
        layout_cells = dict(cells)
        layout_cells.update(read_cells(extra))
        layouts.append(Layout(name, flow, signoff, layout_cells))

    for layout in layouts:
        total = sum(sum(layout.power[instance]) for instance in layout.group if instance in layout.power)
        print(f"{layout.name}: {len(layout.group)} clock-group instances, {mw(total):.3f} mW")

    table("clock group by level", LEVELS, layouts, measure_by(lambda layout, instance: layout.level[instance]), HEADING)
    names = sorted({layout.instances[instance] for layout in layouts for instance in layout.group})
    table("clock group by cell", names, layouts, measure_by(lambda layout, instance: layout.instances[instance]), HEADING)
    print_rates(layouts)
    print_switching(layouts)
    print_leaves(layouts)
    print_gating(layouts)


if __name__ == "__main__":
    main()
