import argparse
import json
import os
import re
import statistics
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
from flow_settings import read_settings  # noqa: E402

SIDES = [
    (r"sensor_.*|pclk|prst_n", "west"),
    (r"out_.*", "east"),
    (r"ring_.*|scan_.*|test_mode|rclk|rrst_n", "south"),
]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
failures = []


def report(name, good, detail):
    print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
    if not good:
        failures.append(name)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def load(views, def_path):
    for path in views + [def_path]:
        if not os.path.isfile(path):
            print(f"FAIL read: {path} is missing")
            sys.exit(2)
    db = odb.dbDatabase.create()
    for view in views:
        odb.read_lef(db, view)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        print(f"FAIL read: {def_path} holds no design")
        sys.exit(2)
    return chip.getBlock()


def is_flop(inst):
    return re.match(r"sg13g2_s?df", inst.getMaster().getName()) is not None


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|clkbuf)_", inst.getMaster().getName()) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# The clock port behind a flop, traced back through buffers and clock gates
def clock_of(inst, cache):
    name = inst.getName()
    if name in cache:
        return cache[name]
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            break
        if net.getBTerms():
            cache[name] = net.getBTerms()[0].getName()
            return cache[name]
        source = driver(net)
        if source is None:
            break
        cell = source.getInst()
        entry = cell.findITerm("CLK") or cell.findITerm("A")
        if entry is None:
            break
        net = entry.getNet()
    cache[name] = None
    return None


def loads_through_buffers(net):
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                output = inst.getFirstOutput().getNet()
                if output is not None:
                    pending.append(output)
            else:
                found.append(iterm)
        found += [("port", bterm.getName()) for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def source_through_buffers(net):
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms() and driver(net) is None:
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if not is_buffer(inst):
            return inst
        net = inst.findITerm("A").getNet()
    return None


def check_outline(block, settings):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    frozen_width, frozen_height = settings["die_size"]
    report("outline", die[0] == 0 and die[1] == 0 and abs(width - frozen_width) < 0.001
           and abs(height - frozen_height) < 0.001,
           f"die {width:.2f} x {height:.2f} um at ({die[0]:.2f}, {die[1]:.2f}) "
           f"(fixed at RTL freeze: {frozen_width:.2f} x {frozen_height:.2f} um)")
    share = settings["keepout_share"]
    return die, [die[2] - share * width, die[3] - share * height, die[2], die[3]]


def check_utilization(scan_block, block, keepout, settings):
    cells = macros = 0.0
    for inst in scan_block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    core = box_um(block, block.getCoreArea())
    inside = [max(core[0], keepout[0]), max(core[1], keepout[1]), min(core[2], keepout[2]), min(core[3], keepout[3])]
    free = (core[2] - core[0]) * (core[3] - core[1]) - max(0, inside[2] - inside[0]) * max(0, inside[3] - inside[1])
    utilization = (cells + macros) / free
    target = settings["utilization"]
    report("utilization", abs(utilization - target) <= 0.005,
           f"(cells {cells:.0f} + macros {macros:.0f}) / free core {free:.0f} um2 = {utilization:.4f} "
           f"(target {target}, scan flops in, before placement buffering)")


# The keep-out fills a corner of the die, so a routed segment can only enter it with an end point
# inside it, and the points of each wire suffice.
def wire_points(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode == odb.dbWireDecoder.POINT:
            yield decoder.getLayer().getName(), *decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            yield decoder.getLayer().getName(), *decoder.getPoint_ext()[:2]


def check_keepout(block, keepout):
    hard = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    report("keepout", any(covers(box, keepout) for box in hard), "hard placement blockage over the keep-out")
    for layer in LAYERS[:5]:
        obstructions = [box_um(block, obstruction.getBBox()) for obstruction in block.getObstructions()
                        if obstruction.getBBox().getTechLayer().getName() == layer]
        report("keepout", any(covers(box, keepout) for box in obstructions), f"routing blockage on {layer}")
    cells = [inst.getName() for inst in block.getInsts() if overlap(box_um(block, inst.getBBox()), keepout)]
    report("keepout", not cells, f"{len(cells)} cells inside {' '.join(cells[:5])}")
    rows = [row.getName() for row in block.getRows() if overlap(box_um(block, row.getBBox()), keepout)]
    report("keepout", not rows, f"{len(rows)} placement rows inside")
    low = set(LAYERS[:5])
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    layers = {sbox.getTechVia().getBottomLayer().getName(), sbox.getTechVia().getTopLayer().getName()} \
                        if sbox.getTechVia() else set()
                else:
                    layers = {sbox.getTechLayer().getName()}
                if layers & low and overlap(box_um(block, sbox), keepout):
                    shapes += 1
        wire = net.getWire()
        if wire is not None:
            shapes += sum(1 for layer, x, y in wire_points(wire)
                          if layer in low and overlap([microns(block, x), microns(block, y)] * 2, keepout))
    report("keepout", shapes == 0, f"{shapes} rails, straps or wires below TopMetal1 inside")
    pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
            if overlap(box_um(block, bpin.getBBox()), keepout)]
    report("keepout", not pins, f"{len(pins)} pins over it {' '.join(pins[:5])}")


def side_of(block, box, die):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def check_pins(block, die, keepout, plan_channels):
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in SIDES if re.fullmatch(pattern, name)), None)
        bpins = bterm.getBPins()
        if wanted is None or not bpins:
            wrong.append(f"{name}:unplaced" if bpins == [] else f"{name}:no side")
            continue
        box = box_um(block, bpins[0].getBBox())
        side = side_of(block, box, die)
        if side != wanted:
            wrong.append(f"{name}:{side}")
            continue
        sensor = re.fullmatch(r"sensor_(?:pixel\[(\d+)\]|valid\[(\d)\]|sol\[(\d)\])", name)
        if sensor:
            index = int(sensor.group(1)) // 12 if sensor.group(1) else int(sensor.group(2) or sensor.group(3))
            low, high = plan_channels[0] if index < 2 else plan_channels[1]
            middle = (box[1] + box[3]) / 2
            if not low <= middle <= high:
                wrong.append(f"{name}:outside channel {'A' if index < 2 else 'B'}")
        if name.startswith("out_") and box[3] > keepout[1]:
            wrong.append(f"{name}:beside the keep-out")
    report("pins", not wrong, f"signal pins on their sides{'; wrong: ' + ' '.join(wrong[:8]) if wrong else ''}")


def check_supply_pins(block, die, settings):
    width = die[2] - die[0]
    places = {}
    for net in ("VDD", "VSS"):
        bterm = block.findBTerm(net)
        if bterm is None:
            report("supply", False, f"no {net} pin")
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                rect = box_um(block, box)
                side = "north" if (rect[1] + rect[3]) / 2 > (die[1] + die[3]) / 2 else "south"
                places.setdefault((net, side), []).append(((rect[0] + rect[2]) / 2 / width, rect, layer))
    for net in ("VDD", "VSS"):
        for side, key in (("north", "supply_pins_north"), ("south", "supply_pins_south")):
            found = sorted(places.get((net, side), []))
            wanted = settings[key]
            good = len(found) == len(wanted) and all(
                abs(place[0] - fraction) <= 0.01 and place[2] == "TopMetal2" for place, fraction in zip(found, wanted))
            report("supply", good, f"{net} {side}: " + " ".join(f"{place[0]:.3f}/{place[2]}" for place in found))
    beside = all(
        abs(vdd[0] - vss[0]) < 0.005 and abs((vdd[1][1] + vdd[1][3]) - (vss[1][1] + vss[1][3])) / 2 < 30.0
        for side in ("north", "south")
        for vdd, vss in zip(sorted(places.get(("VDD", side), [])), sorted(places.get(("VSS", side), []))))
    report("supply", beside, "VSS pins beside VDD pins")


def check_macros(block, settings):
    core = box_um(block, block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in macros}
    least = 0.9 * min(settings["channel_heights"])
    wrong = []
    for inst in macros:
        box = boxes[inst.getName()]
        pins = [box_um(block, iterm.getBBox()) for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
        middle = statistics.mean((pin[1] + pin[3]) / 2 for pin in pins)
        facing = "north" if middle > (box[1] + box[3]) / 2 else "south"
        if facing == "north":
            room = core[3] - box[3]
            room = min([room] + [other[1] - box[3] for name, other in boxes.items()
                                 if name != inst.getName() and other[1] >= box[3] - 0.01
                                 and other[0] < box[2] and box[0] < other[2]])
        else:
            room = box[1] - core[1]
            room = min([room] + [box[1] - other[3] for name, other in boxes.items()
                                 if name != inst.getName() and other[3] <= box[1] + 0.01
                                 and other[0] < box[2] and box[0] < other[2]])
        if room < least:
            wrong.append(f"{inst.getName()}:{facing}:{room:.1f}um")
    report("macros", not wrong and len(macros) == 14,
           f"{len(macros)} macros, pins facing a channel or the logic (at least {least:.0f} um)"
           f"{'; wrong: ' + ' '.join(wrong) if wrong else ''}")


def check_streets(block, settings):
    boxes = [box_um(block, inst.getBBox()) for inst in block.getInsts()
             if inst.getMaster().isBlock() and "u_store" in inst.getName()]
    rows = {}
    for box in boxes:
        rows.setdefault(round(box[1], 2), []).append(box)
    least = settings["street_width"] - 0.5
    wrong = []
    columns = None
    for y, row in sorted(rows.items()):
        row.sort()
        streets = [(left[2], right[0]) for left, right in zip(row, row[1:])]
        wrong += [f"row at {y:.2f}: {high - low:.2f} um at x {low:.2f}" for low, high in streets if high - low < least]
        lefts = [box[0] for box in row]
        if columns is None:
            columns = lefts
        elif len(lefts) != len(columns) or any(abs(a - b) > 0.5 for a, b in zip(lefts, columns)):
            wrong.append(f"row at {y:.2f}: columns off line")
    report("streets", bool(rows) and not wrong,
           f"{len(rows)} line-store rows, streets of at least {least:.1f} um in line through every row"
           f"{'; wrong: ' + ' '.join(wrong[:4]) if wrong else ''}")


def check_chains(block, settings):
    cache = {}
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    chained = {}
    chains = []
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        found = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not found:
            continue
        index = int(found.group(1))
        members = []
        end = None
        net = bterm.getNet()
        for _ in range(len(flops) + 1):
            loads = loads_through_buffers(net)
            nexts = [iterm.getInst() for iterm in loads
                     if not isinstance(iterm, tuple) and iterm.getMTerm().getName() == "SCD"]
            if len(nexts) != 1:
                gates = [iterm.getInst() for iterm in loads
                         if not isinstance(iterm, tuple) and iterm.getInst().getMaster().getName().startswith("sg13g2_and2")
                         and any(isinstance(load, tuple) and load[1].startswith("scan_out")
                                 for load in loads_through_buffers(iterm.getInst().getFirstOutput().getNet()))]
                end = gates[0] if len(gates) == 1 else None
                break
            members.append(nexts[0])
            net = nexts[0].findITerm("Q").getNet()
        chains.append((index, members, end))
        for member in members:
            chained[member.getName()] = index

    report("chains", len(chains) == settings["scan_chains_pclk"] + settings["scan_chains_rclk"],
           f"{len(chains)} chains")
    missing = [flop.getName() for flop in flops if flop.getName() not in chained]
    report("chains", not missing, f"{len(flops) - len(missing)} of {len(flops)} flops on a chain")

    per_clock = {}
    for index, members, end in chains:
        clocks = {clock_of(member, cache) for member in members}
        if len(clocks) != 1:
            report("chains", False, f"chain {index} mixes clocks {sorted(map(str, clocks))}")
            continue
        clock = clocks.pop()
        per_clock.setdefault(clock, []).append(len(members))
        last = members[-1]
        source = source_through_buffers(last.findITerm("D").getNet())
        first_stage = source is not None and not isinstance(source, str) and is_flop(source) \
            and clock_of(source, cache) != clock
        prefix = last.getName()[:last.getName().rfind(".") + 1]
        if "sync" in prefix and last.findITerm("Q").getNet() is not None:
            first_stage |= any(iterm.getMTerm().getName() == "D" and iterm.getInst().getName() != last.getName()
                               and iterm.getInst().getName().startswith(prefix)
                               for iterm in last.findITerm("Q").getNet().getITerms())
        report("chains", not first_stage, f"chain {index} ({clock}, {len(members)} flops) ends on {last.getName()}")
        good_end = end is not None
        if good_end:
            inputs = {source_through_buffers(iterm.getNet()) for iterm in end.getITerms() if iterm.isInputSignal()}
            names = {item if isinstance(item, str) else item.getName() for item in inputs if item is not None}
            outputs = [load for load in loads_through_buffers(end.getFirstOutput().getNet()) if isinstance(load, tuple)]
            good_end = names == {"scan_en", last.getName()} and outputs == [("port", f"scan_out[{index}]")]
        report("chains", good_end, f"scan_out[{index}] = scan_en AND {last.getName()}")
    pclk = per_clock.get("pclk", [])
    report("chains", len(pclk) == settings["scan_chains_pclk"]
           and len(per_clock.get("rclk", [])) == settings["scan_chains_rclk"],
           f"chains per clock {dict((clock, len(lengths)) for clock, lengths in per_clock.items())}")
    if pclk:
        mean = statistics.mean(pclk)
        spread = max(abs(length - mean) for length in pclk) / mean
        report("chains", spread <= settings["scan_length_tolerance"],
               f"pclk chain lengths {pclk}, {spread:.1%} from their mean")


def check_layers(block, settings):
    low, high = settings["signal_layers"].split("-")
    allowed = LAYERS[:5]
    report("layers", low in allowed and high in allowed and allowed.index(low) <= allowed.index(high),
           f"signal routing {low} to {high} within Metal1 to Metal5")
    above = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() not in allowed:
                    above.append(bterm.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() not in allowed:
                above.append(net.getName())
                break
    report("layers", not above, f"{len(above)} signal pins or wires above Metal5 {' '.join(above[:5])}")


# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side over 50 um
def check_top_metal2(block):
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia() and sbox.getTechLayer().getName() == "TopMetal2":
                    shapes.append((net.getName(), box_um(block, sbox)))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == "TopMetal2":
                    shapes.append((bterm.getNet().getName(), box_um(block, box)))
    close = []
    wide = 0
    for index, (net, first) in enumerate(shapes):
        first_width = min(first[2] - first[0], first[3] - first[1])
        for other_net, second in shapes[index + 1:]:
            second_width = min(second[2] - second[0], second[3] - second[1])
            if max(first_width, second_width) <= 5.0:
                continue
            wide += 1
            run_x = min(first[2], second[2]) - max(first[0], second[0])
            run_y = min(first[3], second[3]) - max(first[1], second[1])
            gap = max(-run_x, -run_y)
            if overlap(first, second) and net == other_net:
                continue
            if max(run_x, run_y) > 50.0 and 0 <= gap < 5.0 or overlap(first, second) and net != other_net:
                close.append(f"{net}/{other_net} at {first[0]:.1f},{first[1]:.1f}")
    report("tm2", not close, f"{len(shapes)} TopMetal2 shapes, {wide} pairs with a line over 5 um, "
           f"{len(close)} closer than 5 um {' '.join(close[:4])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--scan-def", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    for path in (args.plan, args.settings):
        if not os.path.isfile(path):
            print(f"FAIL read: {path} is missing")
            return 2
    settings = read_settings(args.settings)
    with open(args.plan) as text:
        plan = json.load(text)

    lefs = [view for view in args.views if view.endswith(".lef")]
    block = load(lefs, args.def_path)
    die, keepout = check_outline(block, settings)
    check_utilization(load(lefs, args.scan_def), block, keepout, settings)
    check_keepout(block, keepout)
    check_pins(block, die, keepout, [plan["channel_a_um"], plan["channel_b_um"]])
    check_supply_pins(block, die, settings)
    check_macros(block, settings)
    check_streets(block, settings)
    check_chains(block, settings)
    check_layers(block, settings)
    check_top_metal2(block)
    if failures:
        print(f"check_floorplan: FAILED ({', '.join(sorted(set(failures)))})")
        return 1
    print("check_floorplan: all checks passed")
    return 0


sys.exit(main())
