import argparse
import collections
import json
import re
import sys

# Name patterns of the cells that the flow adds, in the order they are matched
ADDED = [
    ("tie cells", r"shared_tie_\d+"),
    ("high-fanout trees", r"fanout_tree_\d+(_inverted)?_(\d+|inverter)"),
    ("port buffers", r"(input|output)\d+"),
    ("load, slew and fanout repair", r"fanout\d+|load_slew\d+|max_cap\d+|max_length\d+|wire\d+"),
    ("setup repair, buffering", r"rebuffer\d+|split\d+"),
    ("setup repair, remapping", r"remap\d+"),
    ("clock tree", r"clkbuf_.*|(pclk|rclk)_(trunk_driver|trunk_repeater|region_buffer)_\d+|clock_balance\d*"),
    ("hold", r"hold\d+|hold_sram\d+"),
    ("antenna", r"ANTENNA_\d+"),
    ("scan outputs", r"scan_out_gate_\d+"),
    ("ECO patch cells", r"eco_\d+"),
    ("spare gates and flops", r"spare_(?!.*_tie_\d+$).*"),
    ("spare tie cells", r"spare_.*_tie_\d+"),
]
SPARES = ("spare gates and flops", "spare tie cells")
REPAIR = {"port buffers", "high-fanout trees", "load, slew and fanout repair", "setup repair, buffering", "setup repair, remapping"}
SETUP_BUFFERS = "setup repair, buffering"
SLACK_BINS = [0.25, 0.5, 1.0, 2.0]
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def fail(text):
    print(f"FAIL cell_breakdown: {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = read(path)
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+)(?: (\w+))? ;", body, re.M)
            if not size or not kind:
                fail(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[match.group(1)] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "class": " ".join(word for word in kind.groups() if word),
                "pins": pins,
            }
    if not masters:
        fail("no cell in the LEF files")
    return masters


# DEF
def read_components(path):
    text = read(path)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = {}
    for number, line in enumerate(section.group(2).splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("+") or stripped == ";":
            continue
        match = re.fullmatch(r"- (\S+) (\S+)( .*)?", stripped)
        if not match:
            fail(f"{path}: unparsed line {number} of COMPONENTS: {stripped[:80]}")
        components[plain(match.group(1))] = match.group(2)
    if len(components) != int(section.group(1)):
        fail(f"{path}: COMPONENTS {section.group(1)} but {len(components)} read")
    return components


# NETLIST
def read_netlist(path, connections=False):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read(path), flags=re.S)
    instances = {}
    pins = {}
    for statement in re.split(r";(?=\s)|;$", text):
        words = statement.split()
        if words[:1] == ["endmodule"]:
            words = words[1:]
            statement = statement.split("endmodule", 1)[1]
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {' '.join(words)[:80]}")
        name = plain(match.group(2))
        instances[name] = match.group(1)
        if connections:
            connection = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
                if net.startswith("{"):
                    bits = [plain(bit).strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        if not re.fullmatch(r"\d*'[bh][01xz]+", bit):
                            connection[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    connection[pin] = plain(net).strip()
            pins[name] = connection
    if not instances:
        fail(f"{path} holds no instance")
    return instances, pins


def is_physical(master, masters):
    return masters[master]["class"].startswith("CORE SPACER") or master.startswith("sg13g2_fill") \
        or master.startswith("sg13g2_decap")


def is_macro(master, masters):
    return masters[master]["class"].startswith("BLOCK")


def family(master):
    return re.sub(r"_\d+$", "", master)


# CLASSIFICATION
def classify(stages, synthesized, patch_synthesized, masters):
    final_name, final = stages[-1]
    for _, components in stages:
        for master in components.values():
            if master not in masters:
                fail(f"no LEF for master {master}")
    first_stage = {}
    for stage, components in stages:
        for name in components:
            first_stage.setdefault(name, stage)

    reasons = {}
    unknown = []
    for name, master in final.items():
        if is_physical(master, masters) or is_macro(master, masters):
            continue
        if name in synthesized:
            reasons[name] = "synthesis"
        elif name in patch_synthesized:
            reasons[name] = "ECO patch cells"
        else:
            for label, pattern in ADDED:
                if re.fullmatch(pattern, name):
                    reasons[name] = label
                    break
            else:
                # The clock tree clones a clock gate under its own name with a count appended.
                if "gcp" in master and name.rsplit("_", 1)[0] in synthesized:
                    reasons[name] = "clock tree"
                else:
                    unknown.append(name)
    if unknown:
        fail(f"{len(unknown)} placed cells of unknown origin, first {', '.join(unknown[:5])}")

    # Master changes of synthesis cells, at the first stage that shows them
    changes = {}
    for name, master in synthesized.items():
        if name not in final or is_macro(master, masters):
            continue
        for stage, components in stages:
            if name in components and components[name] != master:
                new = final[name]
                if family(new) == "sg13g2_s" + family(master)[len("sg13g2_"):] and \
                        new[-2:] == master[-2:]:
                    kind = "scan swap"
                elif family(new).replace("sg13g2_s", "sg13g2_", 1) == family(master) or family(new) == family(master):
                    kind = "setup repair, sizing"
                else:
                    kind = "remapped in place"
                changes[name] = (stage, kind, masters[new]["area"] - masters[master]["area"])
                break
    removed = {}
    for name, master in synthesized.items():
        if name in final or is_macro(master, masters):
            continue
        stage = next((stage for stage, components in stages if name not in components), final_name)
        removed[name] = (stage, master)
    return first_stage, reasons, changes, removed


def print_cells(stages, synthesized, masters, first_stage, reasons, changes, removed):
    final_name, final = stages[-1]
    stage_names = [stage for stage, _ in stages]
    synth_area = sum(masters[master]["area"] for master in synthesized.values() if not is_macro(master, masters))
    synth_cells = sum(1 for master in synthesized.values() if not is_macro(master, masters))
    buffers = [master for master in synthesized.values() if re.fullmatch(r"sg13g2_buf_\d+", master)]
    placed = [name for name in reasons]
    area = sum(masters[final[name]]["area"] for name in placed)
    spares = [name for name in placed if reasons[name] in SPARES]
    print(f"cell_breakdown: {len(placed):,d} placed cells, {area:,.1f} um2 in {final_name}; "
          f"synthesis {synth_cells:,d} cells, {synth_area:,.1f} um2, of them {len(buffers):,d} buffers, "
          f"{sum(masters[master]['area'] for master in buffers):,.1f} um2")
    print(f"cell_breakdown: {len(placed) - len(spares):,d} functional cells and {len(spares):,d} spare cells, "
          f"{sum(masters[final[name]]['area'] for name in spares):,.1f} um2")

    # Added cells by reason and stage
    table = collections.defaultdict(lambda: collections.Counter())
    area_by = collections.defaultdict(float)
    for name, reason in reasons.items():
        if reason == "synthesis":
            continue
        table[reason][first_stage[name]] += 1
        area_by[reason] += masters[final[name]]["area"]
    for name, (stage, kind, delta) in changes.items():
        table[kind][stage] += 1
        area_by[kind] += delta
    kept_buffers = [name for name, master in synthesized.items() if name in final and re.fullmatch(r"sg13g2_buf_\d+", master)]
    for name, (stage, master) in removed.items():
        label = "synthesis buffers removed" if re.fullmatch(r"sg13g2_buf_\d+", master) else "synthesis cells removed"
        table[label][stage] -= 1
        area_by[label] -= masters[master]["area"]

    print()
    print("cells over synthesis by reason (count and area) and by the stage that first shows them")
    header = f"  {'reason':32} {'count':>7} {'area um2':>11}  " + " ".join(f"{stage[:10]:>10}" for stage in stage_names)
    print(header)
    order = [label for label, _ in ADDED] + ["clock tree", "setup repair, sizing", "scan swap", "remapped in place",
                                              "synthesis buffers removed", "synthesis cells removed"]
    seen = set()
    total_count = 0
    for label in order:
        if label in seen or label not in table:
            continue
        seen.add(label)
        count = sum(table[label].values())
        resized = label in ("setup repair, sizing", "scan swap", "remapped in place")
        if not resized:
            total_count += count
        cells = " ".join(f"{table[label][stage]:>10,d}" for stage in stage_names)
        print(f"  {label + (' (resized)' if resized else ''):32} {count:>7,d} {area_by[label]:>11,.1f}  {cells}")
    total_area = area - synth_area
    print(f"  {'net change over synthesis':32} {total_count:>7,d} {total_area:>11,.1f}")
    print(f"  synthesis buffers kept {len(kept_buffers):,d}; cells added in all {sum(1 for r in reasons.values() if r != 'synthesis'):,d}")
    stage_area = collections.defaultdict(float)
    stage_count = collections.Counter()
    for name, reason in reasons.items():
        if reason != "synthesis":
            stage_count[first_stage[name]] += 1
            stage_area[first_stage[name]] += masters[final[name]]["area"]
    print()
    print("cells added by stage")
    for stage in stage_names:
        print(f"  {stage:32} {stage_count[stage]:>7,d} {stage_area[stage]:>11,.1f}")
    return table, area_by


# SIGN-OFF POWER
def read_instances(path):
    rows = {}
    lines = read(path).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows[fields[0]] = (fields[1], float(fields[5]))
        except ValueError:
            fail(f"{path}: unparsed line {number}: {line[:80]}")
    return rows


def read_report(path):
    try:
        figures = json.loads(read(path))["figures"]
    except (ValueError, KeyError):
        fail(f"{path} has no figures")
    groups = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]
    wanted = ["power_mw", "placed_cells", "cell_area_um2"] + [f"{group}_power_mw" for group in groups]
    missing = [key for key in wanted if key not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures, groups


# Graph of the final netlist: each net with its driver and loads
def build_graph(pins, instances, masters):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, connection in pins.items():
        master = instances[name]
        if master not in masters:
            fail(f"no LEF for master {master}")
        for pin, net in connection.items():
            if not net:
                continue
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                fail(f"{name}: pin {pin} not in the LEF of {master}")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def sequential(master, masters):
    return "CLK" in masters[master]["pins"] or is_macro(master, masters)


def outputs(name, pins, instances, masters):
    return [net for pin, net in pins[name].items() if masters[instances[name]]["pins"].get(pin) == "OUTPUT" and net]


def forward_minimum(start_nets, pins, instances, masters, loads, value_of_end, cache):
    """Smallest end value reached from each net, through combinational cells only."""
    for start in start_nets:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in cache and not expanded:
                continue
            following = []
            for name, pin in loads.get(net, []):
                if name == "":
                    continue
                if sequential(instances[name], masters):
                    continue
                following += outputs(name, pins, instances, masters)
            if not expanded:
                cache[net] = None
                stack.append((net, True))
                stack += [(other, False) for other in following if other not in cache]
                continue
            best = value_of_end(net)
            for other in following:
                value = cache.get(other)
                if value is not None and (best is None or value < best):
                    best = value
            cache[net] = best
    return cache


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def infer_units(names, pins, instances, masters, loads):
    """Unit of a cell without hierarchy in its name: the commonest unit among the cells that its outputs reach."""
    cache = {}

    def net_units(net):
        units = collections.Counter()
        for load, _ in loads.get(net, []):
            if unit_of(load):
                units[unit_of(load)] += 1
        return units

    found = {}
    for name in names:
        units = collections.Counter()
        queue = outputs(name, pins, instances, masters)
        visited = set(queue)
        while queue and not units and len(visited) < 20000:
            ahead = []
            for net in queue:
                if net in cache:
                    units.update(cache[net])
                    continue
                units.update(net_units(net))
                for load, _ in loads.get(net, []):
                    if not unit_of(load) and not sequential(instances[load], masters):
                        for other in outputs(load, pins, instances, masters):
                            if other not in visited:
                                visited.add(other)
                                ahead.append(other)
            queue = ahead
        for net in outputs(name, pins, instances, masters):
            cache[net] = units
        found[name] = units.most_common(1)[0][0] if units else None
    return found


def print_power(figures, groups, rows, reasons, final, masters, pins, instances, loads):
    total = figures["power_mw"]
    print()
    print(f"virus-window power by group, sign-off report: {total:.2f} mW")
    for group in groups:
        value = figures[f"{group}_power_mw"]
        print(f"  {group:32} {value:8.3f} mW {100 * value / total:5.1f}%")

    for name in rows:
        if name not in final:
            fail(f"{name} of the power table is not in the final DEF")
    named = {}
    added = collections.Counter()
    flat = [name for name, reason in reasons.items() if reason in ("synthesis", "ECO patch cells") and not unit_of(name)]
    inferred = infer_units(flat, pins, instances, masters, loads) if pins else {}
    for name, (cell, power) in rows.items():
        master = final[name]
        if is_physical(master, masters):
            row = "fill"
        elif is_macro(master, masters):
            row = "SRAM macros"
        elif reasons[name] == "clock tree":
            row = "clock tree"
        elif reasons[name] in REPAIR:
            row = "repair buffers"
        elif reasons[name] == "hold":
            row = "hold buffers"
        elif reasons[name] in ("tie cells", "antenna", "scan outputs"):
            row = "ties, diodes and scan outputs"
        elif unit_of(name):
            row = unit_of(name)
        elif inferred.get(name):
            row = inferred[name]
        else:
            row = "logic of no unit"
        if reasons.get(name, "synthesis") != "synthesis":
            added[reasons[name]] += power * 1000
        named.setdefault(row, [0, 0.0])
        named[row][0] += 1
        named[row][1] += power * 1000
    summed = sum(value for _, value in named.values())
    if abs(summed - total) > 0.01 * total:
        fail(f"instances sum to {summed:.3f} mW, the report gives {total:.3f} mW")
    print()
    print(f"virus-window power by unit, sum of the instance table: {summed:.2f} mW")
    for row, (count, value) in sorted(named.items(), key=lambda item: -item[1][1]):
        print(f"  {row:32} {count:>7,d} {value:8.3f} mW {100 * value / total:5.1f}%")
    print()
    print("virus-window power of the added cells by reason")
    for reason, value in added.most_common():
        print(f"  {reason:32} {value:8.3f} mW")


# SIGN-OFF SLACK
def read_slacks(paths):
    ends = {}
    for path in paths:
        for number, line in enumerate(read(path).splitlines(), 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.split("\t")
            try:
                if len(fields) != 7:
                    raise ValueError
                side, slack, pin = fields[1], float(fields[4]), fields[5]
            except ValueError:
                fail(f"{path}: unparsed slack line {number}: {line[:80]}")
            if side == "max":
                ends[pin] = min(slack, ends.get(pin, slack))
    if not ends:
        fail("no setup slack in the timing tables")
    return ends


def print_slack(ends, reasons, pins, instances, masters, loads, rows):
    end_nets = collections.defaultdict(list)
    for name, connection in pins.items():
        for pin, net in connection.items():
            key = f"{name}/{pin}"
            if key in ends:
                end_nets[net].append(ends[key])
    for port in ends:
        if "/" not in port:
            end_nets[port].append(ends[port])
    pin_names = {f"{name}/{pin}" for name, connection in pins.items() for pin in connection}
    lost = [end for end in ends if "/" in end and end not in pin_names]
    if lost:
        fail(f"{len(lost)} timed ends not in the netlist, first {', '.join(lost[:3])}")

    def value_of_end(net):
        values = end_nets.get(net)
        return min(values) if values else None

    buffers = [name for name, reason in reasons.items() if reason == SETUP_BUFFERS]
    cache = {}
    starts = [net for name in buffers for net in outputs(name, pins, instances, masters)]
    forward_minimum(starts, pins, instances, masters, loads, value_of_end, cache)
    bins = collections.Counter()
    area = collections.Counter()
    power = collections.Counter()
    for name in buffers:
        values = [cache.get(net) for net in outputs(name, pins, instances, masters)]
        values = [value for value in values if value is not None]
        if not values:
            label = "reaches no timed end"
        else:
            slack = min(values)
            label = next((f"below {edge:.2f} ns" for edge in SLACK_BINS if slack < edge), f"{SLACK_BINS[-1]:.2f} ns or more")
        bins[label] += 1
        area[label] += masters[instances[name]]["area"]
        power[label] += rows[name][1] * 1000 if name in rows else 0.0
    print()
    print(f"setup-repair buffers by the worst sign-off setup slack of the ends they reach ({len(buffers):,d} buffers)")
    for label in [f"below {edge:.2f} ns" for edge in SLACK_BINS] + [f"{SLACK_BINS[-1]:.2f} ns or more", "reaches no timed end"]:
        print(f"  {label:32} {bins[label]:>7,d} {area[label]:>11,.1f} um2" + (f" {power[label]:8.3f} mW" if rows else ""))


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read(path), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "}":
                return items
            if token == ";":
                continue
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                items.append((token, None, " ".join(value).strip('"')))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((token, arguments, group()))
                else:
                    items.append((token, arguments, None))
            else:
                fail(f"{path}: unparsed Liberty near '{token} {tokens[position]}'")
        return items

    try:
        library = group()
    except IndexError:
        fail(f"{path}: Liberty ends inside a group")
    if not library or library[0][0] != "library":
        fail(f"{path} holds no library group")
    return library[0][2]


def liberty_entries(path):
    cells = {}
    for kind, arguments, body in parse_liberty(path):
        if kind != "cell":
            continue
        entries = {}
        for item, names, content in body:
            if item not in ("pin", "bus") or content is None:
                continue
            attributes = {key: value for key, args, value in content if args is None}
            for pin in names:
                if "capacitance" in attributes:
                    entries[(pin, "capacitance")] = [float(attributes["capacitance"])]
                count = collections.Counter()
                for sub, _, table in content:
                    if sub not in ("timing", "internal_power") or table is None:
                        continue
                    keys = {key: value for key, args, value in table if args is None}
                    arc = (pin, sub, keys.get("related_pin", ""), keys.get("timing_type", ""), keys.get("when", ""))
                    count[arc] += 1
                    for name, _, values in table:
                        if values is None or isinstance(values, str):
                            continue
                        numbers = []
                        for key, rows, _ in values:
                            if key == "values":
                                numbers += [float(word) for row in rows for word in row.split(",") if word.strip()]
                        entries[arc + (count[arc], name)] = numbers
        cells[arguments[0]] = entries
    return cells


def print_liberty(flow_path, signoff_path, used):
    flow = liberty_entries(flow_path)
    signoff = liberty_entries(signoff_path)
    print()
    print(f"Liberty, flow {flow_path.rsplit('/', 1)[-1]} against sign-off's copy")
    if set(flow) != set(signoff):
        print(f"  cells in one only: {', '.join(sorted(set(flow) ^ set(signoff)))}")
    differing = 0
    for cell in sorted(set(flow) & set(signoff)):
        worst = {}
        for key in set(flow[cell]) | set(signoff[cell]):
            a, b = flow[cell].get(key), signoff[cell].get(key)
            if a == b:
                continue
            kind = "missing" if a is None or b is None or len(a) != len(b) else \
                ("capacitance" if key[-1] == "capacitance" else "power" if key[1] == "internal_power" else
                 "constraint" if "constraint" in key[-1] else "transition" if "transition" in key[-1] else "delay")
            if kind == "missing":
                worst[kind] = (0, key)
                continue
            index = max(range(len(a)), key=lambda i: abs(b[i] - a[i]))
            change = b[index] - a[index]
            if abs(change) > abs(worst.get(kind, (0, None))[0]):
                worst[kind] = (change, key)
        if not worst:
            continue
        differing += 1
        parts = []
        for kind in ("delay", "transition", "constraint", "capacitance", "power", "missing"):
            if kind in worst:
                change, key = worst[kind]
                where = f"{key[0]}" + (f" from {key[2]}" if len(key) > 2 and key[2] else "")
                if kind in ("capacitance", "power"):
                    base = flow[cell][key]
                    index = max(range(len(base)), key=lambda i: abs(signoff[cell][key][i] - base[i]))
                    change = 100 * change / base[index] if base[index] else 0.0
                    parts.append(f"{kind} {change:+.1f}% ({where})")
                    continue
                parts.append(f"{kind} {change * 1000:+.2f} ps ({where})" if kind != "missing" else f"arc missing ({where})")
        print(f"  {cell:20} {used.get(cell, 0):>6,d} used  " + ", ".join(parts))
    print(f"  {differing} cells differ")


def main():
    parser = argparse.ArgumentParser(description="Cells and power of a layout by origin, against its synthesis")
    parser.add_argument("--synth", required=True, help="synthesis netlist")
    parser.add_argument("--patch-synth", help="synthesis of a patched RTL whose new cells an ECO placed")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="stage DEF, in flow order, the last being the layout to break down")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", help="final netlist, for the units of flat names and the slack cones")
    parser.add_argument("--power", help="sign-off's power/instances.tsv")
    parser.add_argument("--report", help="sign-off's report.json")
    parser.add_argument("--timing", action="append", default=[], help="sign-off's timing table (sta.tsv)")
    parser.add_argument("--liberty", nargs=2, metavar=("FLOW", "SIGNOFF"), action="append", default=[])
    parser.add_argument("--max-functional", type=int, help="most functional cells (placed less spares)")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    stages = []
    for item in args.stage:
        if "=" not in item:
            fail(f"--stage {item}: NAME=DEF expected")
        name, path = item.split("=", 1)
        stages.append((name, read_components(path)))
    synthesized, _ = read_netlist(args.synth)
    patch_synthesized = read_netlist(args.patch_synth)[0] if args.patch_synth else {}
    for name, master in list(synthesized.items()) + list(patch_synthesized.items()):
        if master not in masters:
            fail(f"no LEF for master {master} of {name}")

    first_stage, reasons, changes, removed = classify(stages, synthesized, patch_synthesized, masters)
    print_cells(stages, synthesized, masters, first_stage, reasons, changes, removed)
    final = stages[-1][1]

    # Functional cells against the goal
    over = False
    if args.max_functional is not None:
        spares = sum(1 for reason in reasons.values() if reason in SPARES)
        functional = len(reasons) - spares
        over = functional > args.max_functional
        print()
        print(f"{'FAIL' if over else 'PASS'} cell_breakdown: {functional:,d} functional cells "
              f"({len(reasons):,d} placed less {spares:,d} spares), at most {args.max_functional:,d}, in {stages[-1][0]}")

    if args.report and (figures := read_report(args.report)):
        placed = len(reasons)
        area = sum(masters[final[name]]["area"] for name in reasons)
        print(f"  sign-off figures: placed_cells {figures[0]['placed_cells']:,d} (here {placed:,d}), "
              f"cell_area_um2 {figures[0]['cell_area_um2']:,.1f} (here {area:,.1f})")

    pins = instances = loads = None
    if args.netlist:
        instances, pins = read_netlist(args.netlist, connections=True)
        _, loads = build_graph(pins, instances, masters)
    rows = read_instances(args.power) if args.power else {}
    if args.power:
        if not args.report:
            fail("--power needs --report")
        figures, groups = read_report(args.report)
        print_power(figures, groups, rows, reasons, final, masters, pins or {}, instances or {}, loads or {})
    if args.timing:
        if not args.netlist:
            fail("--timing needs --netlist")
        print_slack(read_slacks(args.timing), reasons, pins, instances, masters, loads, rows)
    used = collections.Counter(final[name] for name in reasons)
    for flow_path, signoff_path in args.liberty:
        print_liberty(flow_path, signoff_path, used)
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()
