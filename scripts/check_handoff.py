import argparse
import hashlib
import json
import os
import re
import sys

SIDES = [
    (r"sensor_.*|pclk|prst_n", "west"),
    (r"out_.*", "east"),
    (r"ring_.*|scan_.*|test_mode|rclk|rrst_n", "south"),
]
OPEN_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CLOSED_LAYERS = ["TopMetal1", "TopMetal2"]
SUPPLY_TAPS = 5
AREA_TOLERANCE = 0.001    # um2, the LEF prints six decimals
EDGE_TOLERANCE = 0.005    # um
GRADED_CLOCK_MODES = ("func", "mbist")
PERIOD_TOLERANCE = 0.0005    # ns, write_sdc prints four decimals


# LAYOUT
def read_def(path, keepout):
    layout = {"ports": {}, "masters": {}, "port_nets": {}, "inside": [], "units": 1000.0}
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    section = None
    port = None
    net = None
    header = False
    shape = None
    last = (0, 0)

    def inside(x, y):
        return keepout[0] < x <= keepout[2] and keepout[1] < y <= keepout[3]

    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = float(words[3])
                continue
            if words[0] == "DIEAREA":
                values = [float(value) / layout["units"] for value in re.findall(r"-?\d+", line)]
                layout["die"] = [values[0], values[1], values[2], values[3]]
                continue
            if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            units = layout["units"]

            if section == "COMPONENTS" and words[0] == "-":
                layout["masters"][words[1].replace("\\", "")] = words[2]
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed and inside(int(placed.group(1)) / units, int(placed.group(2)) / units):
                    layout["inside"].append(f"cell {words[1]}")

            elif section == "PINS":
                if words[0] == "-":
                    port = {"net": words[4].replace("\\", ""), "use": "SIGNAL", "direction": "INPUT", "shapes": []}
                    layout["ports"][words[1].replace("\\", "")] = port
                    for key in ("USE", "DIRECTION"):
                        if key in words:
                            port[key.lower()] = words[words.index(key) + 1]
                found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    shape = (found.group(1), [int(value) for value in found.groups()[1:]])
                found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and shape:
                    if found.group(3) != "N":
                        raise ValueError(f"pin {line.strip()} is turned {found.group(3)}")
                    x, y = int(found.group(1)), int(found.group(2))
                    layer, (left, bottom, right, top) = shape
                    rect = [(x + left) / units, (y + bottom) / units, (x + right) / units, (y + top) / units]
                    port["shapes"].append((layer, rect))
                    if layer in OPEN_LAYERS and inside((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2):
                        layout["inside"].append(f"pin {port['net']}")

            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    header = section == "NETS"
                    connections = []
                if header:
                    part = line.split(" + ")[0] if words[0] != "+" else ""
                    connections += [(instance.replace("\\", ""), pin)
                                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part)]
                    if " + " in line or words[0] in ("+", "NEW") or line.rstrip().endswith(";"):
                        header = False
                        if any(instance == "PIN" for instance, _ in connections):
                            layout["port_nets"][net] = connections
                if re.search(r"\+ (?:RECT|POLYGON|VIA) ", line):
                    raise ValueError(f"unread shape in {net}: {line.strip()[:80]}")
                found = re.search(r"(?:^|\s)(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) (\S+)", line)
                if found:
                    layer = found.group(1)
                    x, y = last
                    for first, second in point.findall(line[found.end():]):
                        x = x if first == "*" else int(first)
                        y = y if second == "*" else int(second)
                        if layer in OPEN_LAYERS and inside(x / units, y / units):
                            layout["inside"].append(f"{layer} of {net}")
                    last = (x, y)
    return layout


def read_cell_lefs(paths):
    cells = {}
    layers = []
    macro = pin = None
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[:2] == ["TYPE", "ROUTING"] and macro is None:
                    layers.append(layer)
                elif words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    cells[macro][pin] = {"gate": 0.0, "diff": 0.0, "direction": "INPUT"}
                elif words[0] == "DIRECTION" and pin:
                    cells[macro][pin]["direction"] = words[1]
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    cells[macro][pin][kind] += float(words[1])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells, [layer.rstrip(";") for layer in layers]


# ABSTRACT
def read_block_lef(path):
    block = {"pins": {}, "obstructions": {}}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                block["size"] = [float(words[1]), float(words[3])]
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "antenna": [], "shapes": []}
                block["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in block["pins"]:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    block["obstructions"].setdefault(layer, [])
            elif words[0] == "RECT":
                rect = [float(value) for value in words[1:5]]
                if in_obstruction:
                    block["obstructions"][layer].append(rect)
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif pin is not None and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                named = words[3] if len(words) > 3 and words[2] == "LAYER" else None
                pin["antenna"].append((words[0], float(words[1]), named))
    return block


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def same_rect(first, second):
    return all(abs(a - b) <= EDGE_TOLERANCE for a, b in zip(first, second))


def side_of(rect, die):
    gaps = {"west": rect[0] - die[0], "east": die[2] - rect[2], "south": rect[1] - die[1], "north": die[3] - rect[3]}
    return min(gaps, key=gaps.get)


def check_pins(block, layout):
    faults = []
    signals = 0
    for name, port in sorted(layout["ports"].items()):
        if port["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        pin = block["pins"].get(name)
        if pin is None:
            faults.append(f"no pin for {name}")
            continue
        placed = sorted((layer, rect) for layer, rect in port["shapes"])
        drawn = sorted((layer, rect) for layer, rect in pin["shapes"])
        wanted = next((side for pattern, side in SIDES if re.fullmatch(pattern, name)), None)
        sides = {side_of(rect, layout["die"]) for _, rect in drawn}
        touching = all(min(rect[0] - layout["die"][0], layout["die"][2] - rect[2], rect[1] - layout["die"][1],
                           layout["die"][3] - rect[3]) <= EDGE_TOLERANCE for _, rect in drawn)
        if sides != {wanted} or not touching:
            faults.append(f"{name} on the {'/'.join(sorted(sides)) or 'no'} side"
                          f"{'' if touching else ' off the edge'}, wanted {wanted}")
        elif len(placed) != len(drawn) or any(a[0] != b[0] or not same_rect(a[1], b[1])
                                              for a, b in zip(placed, drawn)):
            faults.append(f"{name} drawn {' '.join(f'{layer} {rect}' for layer, rect in drawn)}, "
                          f"placed {' '.join(f'{layer} {rect}' for layer, rect in placed)}")
    return faults, f"{signals} signal pins on their sides and layers as placed"


def check_supply(block, layout):
    faults = []
    for name, port in sorted(layout["ports"].items()):
        if port["use"] not in ("POWER", "GROUND"):
            continue
        pin = block["pins"].get(name)
        if pin is None:
            faults.append(f"no pin for {name}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {"TopMetal2"}:
            faults.append(f"{name} off TopMetal2 ({' '.join(sorted(layers))})")
        drawn = sorted(rect for _, rect in pin["shapes"])
        placed = sorted(rect for _, rect in port["shapes"])
        if len(drawn) != SUPPLY_TAPS or len(placed) != SUPPLY_TAPS:
            faults.append(f"{name} has {len(drawn)} taps in the abstract and {len(placed)} in the layout, "
                          f"wanted {SUPPLY_TAPS}")
        elif not all(same_rect(a, b) for a, b in zip(drawn, placed)):
            faults.append(f"{name} taps differ from the layout")
    supplies = [name for name, port in layout["ports"].items() if port["use"] in ("POWER", "GROUND")]
    if not supplies:
        faults.append("no supply pin in the layout")
    return faults, f"{' and '.join(sorted(supplies))} with {SUPPLY_TAPS} TopMetal2 taps each as placed"


def check_antenna(block, layout, cells, layers):
    faults = []
    diodes = []
    for name, port in sorted(layout["ports"].items()):
        if port["use"] in ("POWER", "GROUND") or name not in block["pins"]:
            continue
        gate = diff = 0.0
        for instance, pin in layout["port_nets"].get(port["net"], []):
            if instance == "PIN":
                continue
            master = layout["masters"].get(instance)
            view = cells.get(master, {}).get(pin)
            if view is None:
                faults.append(f"{name}: no antenna view for {instance}/{pin} ({master})")
                continue
            gate += view["gate"]
            diff += view["diff"]
            if view["direction"] == "INPUT" and view["diff"] > 0:
                diodes.append(name)
        pin_layers = [layers.index(layer) for layer, _ in block["pins"][name]["shapes"] if layer in layers]
        lowest = min(pin_layers) if pin_layers else 0
        for keyword, wanted in (("ANTENNAGATEAREA", gate), ("ANTENNADIFFAREA", diff)):
            given = [(value, layer) for kind, value, layer in block["pins"][name]["antenna"] if kind == keyword]
            if wanted == 0 and not given:
                continue
            if not given:
                faults.append(f"{name} has no {keyword} (layout {wanted:.4f})")
            elif any(layer not in layers or layers.index(layer) < lowest for _, layer in given):
                faults.append(f"{name} {keyword} on {' '.join(str(layer) for _, layer in given)}, "
                              f"not a routing layer at or above the pin")
            elif abs(sum(value for value, _ in given) - wanted) > AREA_TOLERANCE:
                faults.append(f"{name} {keyword} {sum(value for value, _ in given):.4f}, layout {wanted:.4f}")
    note = f"diodes on {' '.join(diodes)}" if diodes else "no diodes on port nets"
    return faults, f"gate and diffusion areas of every signal pin match its net in the layout, {note}"


def check_obstructions(block, layout, keepout):
    faults = []
    die = [0.0, 0.0] + block.get("size", layout["die"][2:])
    outside = (die[2] - die[0]) * (die[3] - die[1]) - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    for layer in OPEN_LAYERS + CLOSED_LAYERS:
        rects = block["obstructions"].get(layer, [])
        if layer in OPEN_LAYERS:
            over = [rect for rect in rects if overlap(rect, keepout)]
            if over:
                faults.append(f"{layer} over the keep-out {over[0]}")
                continue
            wanted = outside
        else:
            wanted = (die[2] - die[0]) * (die[3] - die[1])
        clipped = [[max(rect[0], die[0]), max(rect[1], die[1]), min(rect[2], die[2]), min(rect[3], die[3])]
                   for rect in rects]
        covered = union_area([rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]])
        if covered < wanted - 1.0:
            faults.append(f"{layer} covers {covered:,.0f} of {wanted:,.0f} um2")
    return faults, (f"{', '.join(OPEN_LAYERS)} closed outside the keep-out {keepout}, "
                    f"{' and '.join(CLOSED_LAYERS)} over the outline")


def lef_checks(path, context):
    block = read_block_lef(path)
    layout = context["layout"]
    results = []
    for label, (faults, text) in (
            ("pins", check_pins(block, layout)),
            ("supply", check_supply(block, layout)),
            ("antenna", check_antenna(block, layout, context["cells"], context["layers"])),
            ("obstructions", check_obstructions(block, layout, context["keepout"]))):
        results.append((not faults, label, "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6
                                                                      else "") if faults else text))
    return results


# TIMING MODELS
def liberty_checks(path, context):
    with open(path) as text:
        content = text.read()
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', content))
    supplies = set(re.findall(r'\bpg_pin\s*\(\s*"?([^")\s]+)"?\s*\)', content))
    ports = context["layout"]["ports"]
    missing = sorted(name for name, port in ports.items()
                     if name not in (supplies if port["use"] in ("POWER", "GROUND") else pins))
    if missing:
        return [(False, "ports", f"{len(ports) - len(missing)} of {len(ports)} ports, no pin for "
                                 f"{' '.join(missing[:5])}")]
    return [(True, "ports", f"{len(ports)} of {len(ports)} ports")]


# CONSTRAINTS
# In every mode the crossings and reset releases are bounded to one period of the grade, and in
# func and mbist pclk runs at that period.
def sdc_checks(mode, period):
    def check(path, context):
        with open(path) as text:
            content = text.read().replace("\\\n", " ")
        faults = []
        clocks = [line for line in content.splitlines() if line.startswith("create_clock ")
                  and re.search(r"-name pclk\b", line)]
        found = [re.search(r"-period\s+([\d.]+)", line) for line in clocks]
        if len(clocks) != 1 or not found[0]:
            faults.append(f"{len(clocks)} pclk clocks with a period")
        elif mode in GRADED_CLOCK_MODES and abs(float(found[0].group(1)) - period) > PERIOD_TOLERANCE:
            faults.append(f"pclk period {float(found[0].group(1)):g} ns, grade {context['grade']} wants {period:g} ns")
        bounds = [float(value) for value in re.findall(r"^set_max_delay\b.*?\s([\d.]+)\s*$", content, re.M)]
        if not bounds:
            faults.append("no set_max_delay bound")
        elif any(abs(bound - period) > PERIOD_TOLERANCE for bound in bounds):
            faults.append(f"max delay bounds {' '.join(f'{bound:g}' for bound in sorted(set(bounds)))} ns, "
                          f"grade {context['grade']} wants {period:g} ns")
        if faults:
            return [(False, "grade", "; ".join(faults))]
        clock = f"pclk {float(found[0].group(1)):g} ns, " if mode in GRADED_CLOCK_MODES else ""
        return [(True, "grade", f"{clock}{len(bounds)} max delay bounds of {period:g} ns")]
    return check


def model_sdc_check(path, context):
    with open(path) as text:
        grades = re.findall(r"^set ::SPEED_GRADE (\S+)\s*$", text.read(), re.M)
    if grades != [context["grade"]]:
        return [(False, "grade", f"sets speed grade {' '.join(grades) or 'none'}, not {context['grade']}")]
    return [(True, "grade", f"sets speed grade {context['grade']}")]


def unchanged(manifest):
    changed = []
    with open(manifest) as text:
        for line in text:
            wanted, path = line.split(maxsplit=1)
            path = path.strip()
            sha = hashlib.sha256()
            try:
                with open(path, "rb") as data:
                    for block in iter(lambda: data.read(1 << 20), b""):
                        sha.update(block)
            except OSError:
                changed.append(path)
                continue
            if sha.hexdigest() != wanted:
                changed.append(path)
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json with the keep-out")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--grades", nargs="+", required=True, help="speed grades as GRADE=PERIOD, in ns")
    parser.add_argument("--ir-nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        with open(args.plan) as text:
            keepout = json.load(text)["keepout_um"]
        cells, layers = read_cell_lefs(args.lef)
        layout = read_def(args.def_file, keepout)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL handoff: cannot read the layout ({error})")
        return 1
    if not layout["ports"]:
        print(f"FAIL handoff: no pins in {args.def_file}")
        return 1
    if not layers or not cells:
        print(f"FAIL handoff: no routing layers or cells in {' '.join(args.lef)}")
        return 1
    try:
        grades = {grade: float(period) for grade, period in (pair.split("=") for pair in args.grades)}
    except ValueError:
        print(f"FAIL handoff: speed grades {' '.join(args.grades)} are not GRADE=PERIOD")
        return 1
    context = {"layout": layout, "cells": cells, "layers": layers, "keepout": keepout}

    failed = 0
    inside = layout["inside"]
    print(f"{'FAIL' if inside else 'PASS'} final.def keep-out: "
          f"{len(inside)} shapes below TopMetal1 inside {keepout}{': ' + ', '.join(inside[:5]) if inside else ''}")
    failed += bool(inside)

    views = [("stw.gds", None), ("stw.v", None), ("stw.lef", lef_checks), ("stw_spares.tsv", None)]
    views += [(f"lib/stw_{corner}.lib", liberty_checks) for corner in args.corners]
    views += [(f"spef/stw_{corner}.spef", None) for corner in args.corners]
    views += [(f"lib/stw_func_model_{grade}.sdc", model_sdc_check, grade) for grade in grades]
    views += [(f"sdc/stw_{mode}_{grade}.sdc", sdc_checks(mode, period), grade)
              for grade, period in grades.items() for mode in args.modes]
    views += [(f"ir/{net}.{kind}.csv", None) for net in args.ir_nets for kind in ("voltage", "current")]
    views += [("ir/vdd_drop.png", None), ("ir/vss_drop.png", None)]

    for name, check, *grade in views:
        path = os.path.join(args.dir, name)
        context["grade"] = grade[0] if grade else None
        size = os.path.getsize(path) if os.path.isfile(path) else -1
        if size < 0:
            results = [(False, None, "missing")]
        elif size == 0:
            results = [(False, None, "empty")]
        elif check:
            results = check(path, context)
        else:
            results = [(True, None, f"{size:,} bytes")]
        for passed, label, text in results:
            print(f"{'PASS' if passed else 'FAIL'} {name}{' ' + label if label else ''}: {text}")
            failed += not passed

    # The final layout must still be the one that the views were written from.
    manifest = os.path.join(args.dir, "layout.sha256")
    if not os.path.isfile(manifest):
        print("FAIL layout.sha256: missing")
        failed += 1
    elif changed := unchanged(manifest):
        print(f"FAIL layout.sha256: {' '.join(changed)} changed while the views were written, run make handoff again")
        failed += 1
    else:
        print("PASS layout.sha256: the final layout is the one that the views were written from")

    if failed:
        print(f"FAIL handoff: {failed} faults in {args.dir}")
        return 1
    print(f"PASS handoff: {len(views)} views in {args.dir}, ports from {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
