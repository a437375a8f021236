import argparse
import bisect
import collections
import os
import re
import statistics
import sys

ROUTING_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["Metal1"] + ROUTING_LAYERS
CLASSES = ["read word", "write word", "BIST word", "address and control", "clock", "high-fanout trees",
           "scan chain", "other"]
CONTROL_PINS = ("A_ADDR", "A_MEN", "A_WEN", "A_REN", "A_BM", "A_DLY")
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK", "GATE"}
SCAN_PINS = {"SCD", "SCE"}
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+|sg13g2_dlygate\w+")

# Origins of added cells by name, as the cell breakdown tells them apart
ORIGINS = [
    ("high-fanout trees", r"fanout_tree_\d+(_inverted)?_(\d+|inverter)"),
    ("port buffers", r"(input|output)\d+"),
    ("load, slew and fanout repair", r"fanout\d+|load_slew\d+|max_cap\d+|max_length\d+|wire\d+"),
    ("setup repair, buffering", r"rebuffer\d+|split\d+"),
    ("hold", r"hold\d+|hold_sram\d+"),
    ("clock tree", r"clkbuf_.*|(pclk|rclk)_(trunk_driver|trunk_repeater|region_buffer)_\d+|clock_balance\d*"),
]


def fail(text):
    print(f"FAIL route_regions: {text}")
    sys.exit(1)


def lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def fields(path, kinds):
    for number, line in enumerate(lines(path), 1):
        row = line.split("\t")
        if row[0] not in kinds or len(row) != kinds[row[0]]:
            fail(f"{path}: unparsed line {number}: {line[:80]}")
        yield row


def plain(name):
    return name.replace("\\", "")


# LAYOUT
def read_layout(folder):
    path = os.path.join(folder, "layout.tsv")
    layout = {"layers": {}}
    for row in lines(path):
        row = row.split("\t")
        if row[0] == "units":
            layout["units"] = int(row[1])
        elif row[0] in ("die", "core"):
            layout[row[0]] = [int(value) for value in row[1:5]]
        elif row[0] in ("gcell_x", "gcell_y"):
            layout[row[0]] = [int(value) for value in row[1:]]
        elif row[0] == "layer":
            name, direction, origin, count, step, width, spacing = row[1:8]
            layout["layers"][name] = dict(direction=direction, origin=int(origin), count=int(count),
                                          step=int(step), width=int(width), spacing=int(spacing))
        else:
            fail(f"{path}: unparsed line {row[0]}")
    for key in ("units", "die", "core", "gcell_x", "gcell_y"):
        if key not in layout:
            fail(f"{path} has no {key}")
    missing = [name for name in GRID_LAYERS if name not in layout["layers"]]
    if missing:
        fail(f"{path} has no tracks of {', '.join(missing)}")
    return layout


def read_macros(folder):
    macros, obstructions = [], collections.defaultdict(list)
    for row in fields(os.path.join(folder, "macros.tsv"), {"macro": 7, "obstruction": 7}):
        if row[0] == "macro":
            macros.append(dict(name=row[1], master=row[2], box=[int(value) for value in row[3:7]]))
        else:
            obstructions[row[2]].append([int(value) for value in row[3:7]])
    if not macros:
        fail(f"{folder}/macros.tsv lists no macro")
    return macros, obstructions


# REGIONS
def clusters(spans):
    """Groups (low, high, item) spans that overlap, in rising order"""
    groups = []
    for low, high, item in sorted(spans, key=lambda span: span[:2]):
        if groups and low < groups[-1][1]:
            groups[-1][1] = max(groups[-1][1], high)
            groups[-1][2].append(item)
        else:
            groups.append([low, high, [item]])
    return groups


def build_regions(layout, macros):
    """Named boxes, first match wins, from the macro array and the core"""
    masters = collections.Counter(macro["master"] for macro in macros)
    array_master, count = masters.most_common(1)[0]
    array = [macro for macro in macros if macro["master"] == array_master]
    if count < 2:
        fail("no macro master is placed more than once, so there is no macro array")
    rows = clusters([(macro["box"][1], macro["box"][3], macro) for macro in array])
    left = min(macro["box"][0] for macro in array)
    right = max(macro["box"][2] for macro in array)
    bottom, top = rows[0][0], rows[-1][1]
    core = layout["core"]
    gcell = layout["gcell_x"][1] - layout["gcell_x"][0]
    regions = []
    for macro in array:
        regions.append(("above the macros", macro["box"]))
    for macro in macros:
        if macro["master"] != array_master:
            regions.append(("above other macros", macro["box"]))
    channels = iter("ABCDEFGHIJKLMNOPQRSTUVWXYZ")
    for index, (low, high, members) in enumerate(rows):
        ordered = sorted(members, key=lambda macro: macro["box"][0])
        for first, second in zip(ordered, ordered[1:]):
            if second["box"][0] > first["box"][2]:
                regions.append(("street between columns", [first["box"][2], low, second["box"][0], high]))
        if index + 1 < len(rows):
            gap_top = rows[index + 1][0]
            if gap_top - high >= 2 * gcell:
                name = f"channel {next(channels)} (rows {index}-{index + 1})"
            else:
                name = f"gap between rows {index} and {index + 1}"
            regions.append((name, [left, high, right, gap_top]))
    regions.append(("west end gap", [core[0], core[1], left, top]))
    regions.append(("east end gap", [right, core[1], core[2], top]))
    regions.append(("south edge", [left, core[1], right, bottom]))
    regions.append(("north band", [core[0], top, core[2], core[3]]))
    description = dict(master=array_master, rows=len(rows), columns=len(clusters(
        [(macro["box"][0], macro["box"][2], macro) for macro in array])), box=[left, bottom, right, top])
    return regions, description


def region_of(regions, x, y):
    for name, (x0, y0, x1, y1) in regions:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "outside the core"


def region_names(regions):
    names = []
    for name, _ in regions:
        if name not in names:
            names.append(name)
    return names + ["outside the core"]


# GLOBAL ROUTE BY GCELL
def read_gcells(folder):
    gcells = {}
    for row in fields(os.path.join(folder, "gcells.tsv"), {layer: 5 for layer in ROUTING_LAYERS}):
        gcells[(row[0], int(row[1]), int(row[2]))] = (int(row[3]), int(row[4]))
    if not gcells:
        fail(f"{folder}/gcells.tsv is empty")
    return gcells


def gcell_centre(layout, x, y):
    xs, ys = layout["gcell_x"], layout["gcell_y"]
    step_x, step_y = xs[1] - xs[0], ys[1] - ys[0]
    return xs[x] + step_x // 2, ys[y] + step_y // 2


# ROUTER LOGS
def read_tables(path):
    """The last resource table and the final congestion table of a router log"""
    text = "\n".join(lines(path))
    resources = re.findall(r"Routing resources analysis:\n(.*?)\n-{20,}\n(.*?)\n-{20,}", text, re.S)
    final = re.search(r"Final congestion report:\n.*?\n-{20,}\n(.*?)\n-{20,}\n(Total.*)", text, re.S)
    if not resources or not final:
        fail(f"{path} has no resource analysis or no final congestion report of the global route")
    table = {}
    for line in resources[-1][1].splitlines():
        match = re.fullmatch(r"(\w+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)%", line.strip())
        if not match:
            fail(f"{path}: unparsed line of the resource analysis: {line}")
        table[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    congestion = {}
    for line in final.group(1).splitlines():
        match = re.fullmatch(r"(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)", line.strip())
        if not match:
            fail(f"{path}: unparsed line of the final congestion report: {line}")
        congestion[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(7)))
    summary = re.findall(r"\] (\d+ gcell edges exceed.*)", text) or re.findall(r"\] (Overflow: .*gcell edges.*)", text)
    if all(total == 0 for _, _, total in congestion.values()):
        summary = ["no gcell edge over its adjusted capacity in the final congestion report"]
    return table, congestion, summary[-1] if summary else ""


def read_congestion_report(path, final):
    if not os.path.exists(path):
        # The router writes no report when no gcell edge is over its capacity.
        if final and all(total == 0 for _, _, total in final.values()):
            return []
        fail(f"{path} is missing, and the router's final congestion table is not all zero")
    text = "\n".join(lines(path))
    if not text.strip() and final and all(total == 0 for _, _, total in final.values()):
        return []
    entries = re.findall(r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) "
                         r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)",
                         text)
    if not entries or text.count("violation type") != len(entries):
        fail(f"{path}: read {len(entries)} entries of {text.count('violation type')}")
    return entries


# NETS AND CELLS
def read_nets(folder):
    nets, pins, ports, current = {}, collections.defaultdict(list), collections.defaultdict(list), None
    for row in fields(os.path.join(folder, "nets.tsv"), {"net": 4, "pin": 8, "port": 5}):
        if row[0] == "net":
            current = plain(row[1])
            nets[current] = dict(type=row[2], length=int(row[3]))
        elif current is None:
            fail(f"{folder}/nets.tsv: a pin before the first net")
        elif row[0] == "pin":
            pins[current].append(dict(inst=plain(row[1]), pin=row[2], io=row[3], x=int(row[4]), y=int(row[5]),
                                      low=int(row[6]), high=int(row[7])))
        else:
            ports[current].append(dict(name=plain(row[1]), io=row[2], x=int(row[3]), y=int(row[4])))
    if not nets:
        fail(f"{folder}/nets.tsv lists no net")
    return nets, pins, ports


def read_cells(path):
    cells, masters = {}, collections.defaultdict(dict)
    for row in fields(path, {"cell": 3, "master": 5}):
        if row[0] == "cell":
            cells[plain(row[1])] = row[2]
        else:
            masters[row[1]][row[3]] = dict(type=row[2], layers=row[4].split(",") if row[4] else [])
    if not cells:
        fail(f"{path} lists no cell")
    return cells, masters


def read_guides(path):
    guides, net, inside = collections.defaultdict(list), None, False
    for number, line in enumerate(lines(path), 1):
        if line == "(":
            inside = True
        elif line == ")":
            inside, net = False, None
        elif inside:
            words = line.split()
            if len(words) != 5 or net is None:
                fail(f"{path}: unparsed line {number}: {line[:80]}")
            guides[net].append((words[4], *map(int, words[:4])))
        elif line.strip():
            net = plain(line.strip())
    if not guides:
        fail(f"{path} holds no guide")
    return guides


class Netlist:
    def __init__(self, nets, pins, ports, cells):
        self.nets, self.pins, self.ports, self.cells = nets, pins, ports, cells
        self.output = {}
        self.inputs = collections.defaultdict(list)
        for net, members in pins.items():
            for pin in members:
                if pin["io"] == "OUTPUT":
                    self.output[pin["inst"]] = net
                else:
                    self.inputs[pin["inst"]].append(net)

    def is_buffer(self, inst):
        return bool(BUFFER.fullmatch(self.cells.get(inst, ""))) and len(self.inputs[inst]) == 1 \
            and inst in self.output

    def driver(self, net):
        for pin in self.pins[net]:
            if pin["io"] == "OUTPUT":
                return pin
        return None

    def root(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            pin = self.driver(net)
            if pin is None or not self.is_buffer(pin["inst"]):
                return net
            net = self.inputs[pin["inst"]][0]
        return net

    def tree(self, root):
        """Nets, buffers and real loads below a root net"""
        nets, buffers, loads, stack = [], [], [], [root]
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.append(net)
            for pin in self.pins[net]:
                if pin["io"] == "OUTPUT":
                    continue
                if self.is_buffer(pin["inst"]):
                    buffers.append(pin["inst"])
                    stack.append(self.output[pin["inst"]])
                else:
                    loads.append(pin)
        return nets, buffers, loads


def is_register(name, master):
    return "$_DFF" in name or "$_SDFF" in name or re.match(r"sg13g2_s?df", master) is not None


def classify(netlist, root, net, loads):
    """Class of a net from the real driver of its tree and the real loads below it"""
    driver = netlist.driver(root)
    driver_inst = driver["inst"] if driver else ""
    driver_pin = driver["pin"] if driver else ""
    load_pins = [load["pin"] for load in loads]
    if netlist.nets[root]["type"] == "CLOCK" or any(pin in CLOCK_PINS for pin in load_pins):
        return "clock"
    if net.startswith("fanout_tree_") or root.startswith("fanout_tree_"):
        return "high-fanout trees"
    if load_pins and all(pin in SCAN_PINS for pin in load_pins):
        return "scan chain"
    if any(pin.startswith("A_BIST_") for pin in load_pins):
        return "BIST word"
    if any(pin.startswith("A_DIN") for pin in load_pins):
        return "write word"
    if any(pin.startswith(CONTROL_PINS) for pin in load_pins):
        return "address and control"
    if driver_pin.startswith("A_DOUT") or ".captured[" in driver_inst or ".read_data[" in driver_inst:
        return "read word"
    if ".write_data[" in driver_inst:
        return "write word"
    if "address[" in driver_inst:
        return "address and control"
    window = [load for load in loads if ".u_window." in load["inst"] and load["pin"] == "D"]
    if window and ".u_window." not in driver_inst:
        return "read word"
    return "other"


def origin(name, before):
    for label, pattern in ORIGINS:
        if re.fullmatch(pattern, name):
            kind = label
            break
    else:
        kind = "synthesis" if re.fullmatch(r"_\d+_", name) else "other"
    if before is not None and name not in before:
        return f"{kind}, added at routing"
    return kind


# TRACKS TAKEN
def merged_length(intervals):
    total, end = 0, None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def blocked_tracks(layer, rects, core):
    """Track length under the given shapes, each grown by the layer's spacing and half width"""
    across = layer["spacing"] + layer["width"] // 2
    horizontal = layer["direction"] == "HORIZONTAL"
    per_track = collections.defaultdict(list)
    for x0, y0, x1, y1 in rects:
        if horizontal:
            low, high, start, end, limit = y0 - across, y1 + across, x0 - layer["spacing"], x1 + layer["spacing"], \
                (core[0], core[2])
        else:
            low, high, start, end, limit = x0 - across, x1 + across, y0 - layer["spacing"], y1 + layer["spacing"], \
                (core[1], core[3])
        start, end = max(start, limit[0]), min(end, limit[1])
        if end <= start:
            continue
        first = max(0, -(-(low - layer["origin"]) // layer["step"]))
        last = min(layer["count"] - 1, (high - layer["origin"]) // layer["step"])
        for track in range(first, last + 1):
            per_track[track].append((start, end))
    return per_track


def track_losses(layout, obstructions, power, pin_access):
    core = layout["core"]
    rows = []
    for name in GRID_LAYERS:
        layer = layout["layers"][name]
        horizontal = layer["direction"] == "HORIZONTAL"
        low, high = (core[1], core[3]) if horizontal else (core[0], core[2])
        positions = [layer["origin"] + index * layer["step"] for index in range(layer["count"])]
        tracks = sum(1 for position in positions if low <= position <= high)
        total = tracks * ((core[2] - core[0]) if horizontal else (core[3] - core[1]))
        kinds = {"macros": obstructions.get(name, []), "power grid": power.get(name, []),
                 "pin access": pin_access.get(name, [])}
        shares, union, obstructed = {}, collections.defaultdict(list), collections.defaultdict(list)
        for kind, rects in kinds.items():
            per_track = blocked_tracks(layer, rects, core)
            shares[kind] = sum(merged_length(spans) for spans in per_track.values()) / total
            for track, spans in per_track.items():
                union[track].extend(spans)
                if kind != "pin access":
                    obstructed[track].extend(spans)
        shares["together"] = sum(merged_length(spans) for spans in union.values()) / total
        shares["obstructions"] = sum(merged_length(spans) for spans in obstructed.values()) / total
        rows.append((name, layer["direction"].lower(), tracks, total / layout["units"], shares))
    return rows


# REPORT
def table(out, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule, file=out)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), file=out)
    print(rule, file=out)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip(), file=out)
    print(rule, file=out)
    print(file=out)


def main():
    parser = argparse.ArgumentParser(description="Global route overflow, nets and track losses by region")
    parser.add_argument("dump", help="folder written by route_regions.tcl")
    parser.add_argument("--log", help="router log with the resource analysis (default DUMP/global_route.log)")
    parser.add_argument("--congestion", help="congestion report of the route (default DUMP/congestion.rpt)")
    parser.add_argument("--bare-log", help="router log of the route without adjustments "
                                           "(default DUMP/global_route_bare.log)")
    parser.add_argument("--before", help="cells.tsv of the stage before routing, to mark the cells routing added")
    parser.add_argument("--check-totals", action="store_true",
                        help="fail unless the gcell overflow equals the log's per-layer totals")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    folder = arguments.dump
    log = arguments.log or os.path.join(folder, "global_route.log")
    congestion_path = arguments.congestion or os.path.join(folder, "congestion.rpt")
    bare_log = arguments.bare_log or os.path.join(folder, "global_route_bare.log")

    layout = read_layout(folder)
    macros, obstructions = read_macros(folder)
    regions, array = build_regions(layout, macros)
    names = region_names(regions)
    gcells = read_gcells(folder)
    resources, final, summary = read_tables(log)
    bare = read_tables(bare_log) if os.path.exists(bare_log) or arguments.bare_log else None
    entries = read_congestion_report(congestion_path, final)
    nets, pins, ports = read_nets(folder)
    cells, masters = read_cells(os.path.join(folder, "cells.tsv"))
    before = set(read_cells(arguments.before)[0]) if arguments.before else None
    guides = read_guides(os.path.join(folder, "guides.txt"))
    netlist = Netlist(nets, pins, ports, cells)
    units = layout["units"]
    out = open(arguments.output, "w")

    # a. overflow by region and layer
    over = {}
    by_region = collections.defaultdict(lambda: collections.Counter())
    for (layer, x, y), (capacity, usage) in gcells.items():
        if usage > capacity:
            over[(layer, x, y)] = usage - capacity
            region = region_of(regions, *gcell_centre(layout, x, y))
            by_region[region][(layer, "edges")] += 1
            by_region[region][(layer, "tracks")] += usage - capacity
    totals = collections.Counter()
    for counter in by_region.values():
        totals.update(counter)
    for layer in ROUTING_LAYERS:
        if arguments.check_totals and totals[(layer, "tracks")] != final[layer][2]:
            fail(f"{layer}: the gcells hold {totals[(layer, 'tracks')]} tracks over, the log {final[layer][2]}")

    print(f"Macro array: {array['rows']} rows of {array['columns']} {array['master']}, "
          f"({array['box'][0] / units:.2f}, {array['box'][1] / units:.2f}) to "
          f"({array['box'][2] / units:.2f}, {array['box'][3] / units:.2f}) um", file=out)
    print(f"Router: {summary}", file=out)
    print(file=out)
    print("Over-full gcell edges and tracks over the adjusted capacity, by region and layer", file=out)
    header = ["region"] + [f"{layer} edges/tracks" for layer in ROUTING_LAYERS] + ["edges", "tracks", "share"]
    rows = []
    for region in names + ["total"]:
        counter = totals if region == "total" else by_region.get(region)
        if counter is None:
            continue
        edges = sum(counter[(layer, "edges")] for layer in ROUTING_LAYERS)
        tracks = sum(counter[(layer, "tracks")] for layer in ROUTING_LAYERS)
        rows.append([region] + [f"{counter[(layer, 'edges')]}/{counter[(layer, 'tracks')]}" for layer in ROUTING_LAYERS]
                    + [edges, tracks, f"{100 * tracks / max(1, sum(over.values())):.1f}%"])
    table(out, header, rows)

    two_d = collections.Counter()
    for kind, _, capacity, usage, value, x0, y0, x1, y1, _ in entries:
        region = region_of(regions, (float(x0) + float(x1)) / 2 * units, (float(y0) + float(y1)) / 2 * units)
        two_d[(region, "edges")] += 1
        two_d[(region, "tracks")] += int(value)
    print("The router's congestion report (2-D edges, 'on Layer -'), by region", file=out)
    table(out, ["region", "edges", "tracks"],
          [[region, two_d[(region, "edges")], two_d[(region, "tracks")]] for region in names if two_d[(region, "edges")]]
          + [["total", len(entries), sum(int(entry[4]) for entry in entries)]])

    # b. nets across the over-full edges
    xs, ys = layout["gcell_x"], layout["gcell_y"]
    crossing = collections.defaultdict(collections.Counter)
    for net, boxes in guides.items():
        for layer, x0, y0, x1, y1 in boxes:
            if layer not in ROUTING_LAYERS:
                continue
            first_x, last_x = bisect.bisect_right(xs, x0) - 1, bisect.bisect_left(xs, x1) - 1
            first_y, last_y = bisect.bisect_right(ys, y0) - 1, bisect.bisect_left(ys, y1) - 1
            horizontal = layout["layers"][layer]["direction"] == "HORIZONTAL"
            # An edge is crossed where the guide runs on into the next gcell along the layer.
            for x in range(first_x, (last_x if horizontal else last_x + 1)):
                for y in range(first_y, (last_y + 1 if horizontal else last_y)):
                    if (layer, x, y) in over:
                        crossing[net][layer] += 1
    roots, classes = {}, {}
    for net in crossing:
        if net not in nets:
            fail(f"guide of unknown net {net}")
        # The loads below the net itself, so that a branch of a buffer tree takes its own class
        _, _, loads = netlist.tree(net)
        classes[net] = classify(netlist, netlist.root(net), net, loads)
    by_class = collections.defaultdict(collections.Counter)
    for net, counter in crossing.items():
        by_class[classes[net]]["nets"] += 1
        for layer, count in counter.items():
            by_class[classes[net]][layer] += count
            by_class[classes[net]]["crossings"] += count
    all_crossings = sum(counter["crossings"] for counter in by_class.values())
    print("Nets whose guides cross an over-full edge, by class (crossings are net-edge pairs)", file=out)
    table(out, ["class", "nets", "crossings", "share"] + ROUTING_LAYERS,
          [[kind, by_class[kind]["nets"], by_class[kind]["crossings"],
            f"{100 * by_class[kind]['crossings'] / max(1, all_crossings):.1f}%"]
           + [by_class[kind][layer] for layer in ROUTING_LAYERS] for kind in CLASSES]
          + [["total", len(crossing), all_crossings, "100%"]
             + [sum(by_class[kind][layer] for kind in CLASSES) for layer in ROUTING_LAYERS]])
    print("Nets with the most crossings", file=out)
    worst = sorted(crossing, key=lambda net: -sum(crossing[net].values()))[:15]
    table(out, ["net", "class", "crossings"], [[net, classes[net], sum(crossing[net].values())] for net in worst])

    # c. nets between the channels and the north band
    def guide_length(net):
        total = 0
        for layer, x0, y0, x1, y1 in guides.get(net, []):
            if layer in ROUTING_LAYERS:
                total += max(x1 - x0, y1 - y0) - (xs[1] - xs[0])
        return max(0, total)

    def place(pin):
        return region_of(regions, pin["x"], pin["y"])

    channels = [name for name in names if name.startswith("channel")]
    spans = []
    origins = collections.Counter()
    routed_kind = "detailed routes" if any(nets[net]["length"] for net in nets) else "guides"
    for root in nets:
        if netlist.root(root) != root:
            continue
        driver = netlist.driver(root)
        if driver is None:
            continue
        tree_nets, buffers, loads = netlist.tree(root)
        if not loads:
            continue
        source = place(driver)
        targets = {place(load) for load in loads}
        if not ((source in channels and "north band" in targets) or
                (source == "north band" and targets & set(channels))):
            continue
        length = sum(nets[net]["length"] if routed_kind == "detailed routes" else guide_length(net)
                     for net in tree_nets)
        points = [driver] + loads
        span = (max(point["x"] for point in points) - min(point["x"] for point in points)
                + max(point["y"] for point in points) - min(point["y"] for point in points))
        kind = classify(netlist, root, root, loads)
        spans.append(dict(net=root, length=length, span=span, loads=len(loads), buffers=buffers, kind=kind,
                          source=source))
        for buffer in buffers:
            origins[origin(buffer, before)] += 1
    if not spans:
        fail("no net runs between a channel and the north band")
    print(f"Nets between a channel and the north band, traced through buffers ({routed_kind}; span is the "
          "half perimeter of the driver and real loads, the Manhattan distance for one load)", file=out)
    rows = []
    for label, group in (("all", spans), ("one load", [span for span in spans if span["loads"] == 1]),
                         ("several loads", [span for span in spans if span["loads"] > 1])):
        if not group:
            continue
        ratios = [span["length"] / span["span"] for span in group if span["span"] > 0]
        rows.append([label, len(group), f"{sum(span['length'] for span in group) / units:.0f}",
                     f"{sum(span['span'] for span in group) / units:.0f}",
                     f"{sum(span['length'] for span in group) / max(1, sum(span['span'] for span in group)):.2f}",
                     f"{statistics.median(ratios):.2f}" if ratios else "-",
                     sum(len(span["buffers"]) for span in group)])
    table(out, ["nets", "count", "routed um", "span um", "sum ratio", "median ratio", "buffers on them"], rows)
    kinds = collections.Counter(span["kind"] for span in spans)
    table(out, ["class", "nets"], [[kind, kinds[kind]] for kind in CLASSES if kinds[kind]])
    print("Buffers and inverters on those nets, by origin", file=out)
    table(out, ["origin", "cells"], [[name, count] for name, count in origins.most_common()])

    # d. tracks taken by layer
    power = collections.defaultdict(list)
    for row in fields(os.path.join(folder, "power.tsv"), {layer: 5 for layer in GRID_LAYERS}):
        power[row[0]].append([int(value) for value in row[1:5]])
    pin_access = collections.defaultdict(list)
    pin_count = collections.Counter()
    for net, members in pins.items():
        for pin in members:
            master = cells.get(pin["inst"])
            info = masters.get(master, {}).get(pin["pin"])
            if info is None:
                fail(f"no master pin for {pin['inst']}/{pin['pin']}")
            if info["type"] == "BLOCK":
                continue
            for layer in info["layers"]:
                pin_count[layer] += 1
            # A pin on Metal1 takes its own shape there and a Metal2 track over its height for the
            # via and the wire that reach it.
            if "Metal1" in info["layers"]:
                pin_access["Metal1"].append([pin["x"] - 80, pin["low"], pin["x"] + 80, pin["high"]])
                pin_access["Metal2"].append([pin["x"] - 100, pin["low"], pin["x"] + 100, pin["high"]])
            if "Metal2" in info["layers"]:
                pin_access["Metal2"].append([pin["x"] - 100, pin["low"], pin["x"] + 100, pin["high"]])
    losses = track_losses(layout, obstructions, power, pin_access)
    print(f"Track length taken in the core, by layer (connected cell pins: "
          f"{', '.join(f'{layer} {count}' for layer, count in sorted(pin_count.items()))})", file=out)
    rows = []
    for name, direction, tracks, length, shares in losses:
        free = 1 - shares["together"]
        rows.append([name, direction, tracks, f"{length:.0f}", f"{100 * shares['macros']:.1f}%",
                     f"{100 * shares['power grid']:.1f}%", f"{100 * shares['pin access']:.1f}%",
                     f"{100 * shares['together']:.1f}%", f"{100 * free:.1f}%"])
    table(out, ["layer", "direction", "tracks", "track um", "macros", "power grid", "pin access", "together", "free"],
          rows)

    print("The router's resource analysis (Original has obstructions taken off, Derated the adjustments too)",
          file=out)
    rows = []
    for name, direction, tracks, length, shares in losses:
        if name not in resources or resources[name][0] == 0:
            continue
        original, derated = resources[name]
        raw = sum(gcells.get((name, x, y), (0, 0))[0] for x in range(len(xs)) for y in range(len(ys)))
        without = bare[0].get(name, ("-", "-"))[1] if bare else "-"
        # What the router does not take off as an obstruction, as a share of what it keeps
        derived = (shares["together"] - shares["obstructions"]) / max(1e-9, 1 - shares["obstructions"])
        rows.append([name, raw, original, f"{100 * (1 - original / raw):.1f}%" if raw else "-", derated,
                     f"{100 * (1 - derated / original):.1f}%" if original else "-", without,
                     f"{derived:.2f}"])
    table(out, ["layer", "gcell tracks", "original", "router's obstructions", "derated", "adjustment",
                "derated without adjustments", "derived adjustment"], rows)
    if bare:
        _, bare_final, bare_summary = bare
        print(f"Without adjustments: {bare_summary}", file=out)
        table(out, ["layer", "resource", "demand", "tracks over"],
              [[layer, *bare_final[layer]] for layer in ROUTING_LAYERS if layer in bare_final])
    out.close()
    print(f"route_regions: wrote {arguments.output}")


if __name__ == "__main__":
    main()
