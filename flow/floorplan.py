import json
import math
import re
import sys

import openroad
import odb

from flow_settings import read_settings


def master_area(master):
    return master.getWidth() * master.getHeight() / 1e6


def scan_twin(db, master):
    if master.isBlock() or not master.isSequential():
        return None
    name = master.getName()
    if name.startswith("sg13g2_sdf"):
        return master
    return db.findMaster(name.replace("sg13g2_", "sg13g2_s", 1))


def pins_on_low_edge(master):
    low = high = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = mterm.getBBox()
        if box.yMin() < master.getHeight() / 2:
            low += 1
        else:
            high += 1
    return low >= high


def snap_down(value, step, origin=0.0):
    return origin + math.floor((value - origin) / step + 1e-9) * step


def snap_up(value, step, origin=0.0):
    return origin + math.ceil((value - origin) / step - 1e-9) * step


def spread(names, low, high, pitch):
    count = len(names)
    span = (count - 1) * pitch
    middle = (low + high) / 2
    start = max(low, middle - span / 2)
    if start + span > high:
        raise SystemExit(f"floorplan: {count} pins do not fit between {low:.1f} and {high:.1f} um")
    return [(name, start + index * pitch) for index, name in enumerate(names)]


def bus(block, pattern):
    regex = re.compile(pattern)
    found = [bterm.getName() for bterm in block.getBTerms() if regex.fullmatch(bterm.getName())]

    def order(name):
        index = re.search(r"\[(\d+)\]$", name)
        return (re.sub(r"\[\d+\]$", "", name), int(index.group(1)) if index else -1)

    if not found:
        raise SystemExit(f"floorplan: no port matches {pattern}")
    return sorted(found, key=order)


def main():
    netlist, top, plan_tcl, plan_json = sys.argv[1:5]
    views = sys.argv[5:]
    settings = read_settings("flow/settings.tcl")

    tech = openroad.Tech()
    for lef in [view for view in views if view.endswith(".lef")]:
        tech.readLef(lef)
    for lib in [view for view in views if view.endswith(".lib")]:
        tech.readLiberty(lib)
    design = openroad.Design(tech)
    design.readVerilog(netlist)
    design.link(top)
    db = tech.getDB()
    block = design.getBlock()

    site = None
    for lib in db.getLibs():
        for candidate in lib.getSites():
            if candidate.getClass() == "CORE":
                site = candidate
    site_width = site.getWidth() / 1000
    row_height = site.getHeight() / 1000

    # CELL AND MACRO AREA
    counts = {"registers": 0, "buffers": 0, "inverters": 0, "ties": 0, "clock_gates": 0, "logic": 0}
    cell_area = 0.0
    swapped_area = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        area = master_area(master)
        cell_area += area
        twin = scan_twin(db, master)
        name = master.getName()
        if twin is not None:
            counts["registers"] += 1
            swapped_area += master_area(twin)
            continue
        swapped_area += area
        if "_buf_" in name:
            counts["buffers"] += 1
        elif "_inv_" in name:
            counts["inverters"] += 1
        elif "_tie" in name:
            counts["ties"] += 1
        elif "gcp" in name:
            counts["clock_gates"] += 1
        else:
            counts["logic"] += 1
    macro_area = sum(master_area(inst.getMaster()) for inst in macros)

    # OUTLINE
    # The outline was fixed at RTL freeze (specification, Floorplan, Outline) and no longer follows
    # the netlist, so that a changed netlist moves neither the die nor the supply taps. The
    # utilization that the current netlist gives in that outline is printed below.
    margin_x = settings["core_margin_x"]
    margin_y = settings["core_margin_y"]
    share = settings["keepout_share"]
    die_width, die_height = settings["die_size"]
    core_width = die_width - 2 * margin_x
    core_height = die_height - 2 * margin_y
    if abs(core_width / site_width - round(core_width / site_width)) > 1e-6 or \
            abs(core_height / row_height - round(core_height / row_height)) > 1e-6:
        raise SystemExit(f"floorplan: core {core_width:.3f} x {core_height:.3f} um is off the site grid")
    core = [margin_x, margin_y, margin_x + core_width, margin_y + core_height]

    keepout = [
        snap_down(die_width * (1 - share), site_width, margin_x),
        snap_down(die_height * (1 - share), row_height, margin_y),
        die_width,
        die_height,
    ]
    keepout_in_core = (core[2] - keepout[0]) * (core[3] - keepout[1])
    achieved = (swapped_area + macro_area) / (core_width * core_height - keepout_in_core)

    # LINE STORE ROWS
    stores = {}
    tables = {}
    for inst in macros:
        name = inst.getName()
        store = re.search(r"u_store(\d+)\W.*u_macro(\d+)", name)
        table = re.search(r"u_phase(\d+)", name)
        if store:
            stores[(int(store.group(1)), int(store.group(2)))] = inst
        elif table:
            tables[int(table.group(1))] = inst
        else:
            raise SystemExit(f"floorplan: macro {name} belongs to no line store or phase table")
    sensors = sorted({sensor for sensor, _ in stores})
    columns = sorted({column for _, column in stores})
    if sensors != [0, 1, 2, 3] or len(stores) != 12 or sorted(tables) != [0, 1]:
        raise SystemExit("floorplan: expected 12 line-store macros (4 x 3) and 2 phase tables")

    store_master = stores[(0, 0)].getMaster()
    store_width = store_master.getWidth() / 1000
    store_height = store_master.getHeight() / 1000
    gap = settings["macro_gap"]
    channel_heights = [snap_up(height, row_height) for height in settings["channel_heights"]]
    street = snap_up(settings["street_width"], site_width)
    row_x = snap_up(core[0] + settings["west_gap"], site_width, core[0])

    # Rows 0 and 1 face channel A, rows 2 and 3 face channel B, rows 1 and 2 stand back to back.
    row_y = [snap_up(core[1] + settings["south_gap"], row_height, core[1])]
    row_y.append(snap_up(row_y[0] + store_height + channel_heights[0], row_height, core[1]))
    row_y.append(snap_up(row_y[1] + store_height + gap, row_height, core[1]))
    row_y.append(snap_up(row_y[2] + store_height + channel_heights[1], row_height, core[1]))
    faces_up = [True, False, True, False]
    low_pins = pins_on_low_edge(store_master)

    column_x = [row_x]
    for column in columns[1:]:
        column_x.append(snap_up(column_x[-1] + store_width + street, site_width, core[0]))
    places = []
    blockages = []
    for (sensor, column), inst in sorted(stores.items()):
        x = column_x[columns.index(column)]
        orient = "MX" if faces_up[sensor] == low_pins else "R0"
        places.append([inst.getName(), round(x, 3), round(row_y[sensor], 3), orient])
    row_right = column_x[-1] + store_width
    if row_right > core[2] - settings["east_gap_min"]:
        raise SystemExit(f"floorplan: the rows end at {row_right:.2f} um, too near the east core edge")
    blockages.append([row_x, row_y[1] + store_height, row_right, row_y[2]])
    channel_a = [row_y[0] + store_height, row_y[1]]
    channel_b = [row_y[2] + store_height, row_y[3]]

    # STREETS
    # Vertical ways between the macro columns, from the south edge to the north band. Beside the
    # rows they hold no cell row, so no rail or via stack takes their tracks. Inside the channels
    # they are channel.
    streets = []
    street_blockages = []
    for index in range(len(columns) - 1):
        x0 = column_x[index] + store_width
        x1 = column_x[index + 1]
        streets.append([round(x0, 3), round(x1, 3)])
        for low, high in ([core[1], row_y[0] + store_height], [row_y[1], row_y[2] + store_height],
                          [row_y[3], row_y[3] + store_height]):
            street_blockages.append([x0, low, x1, high])

    # PHASE TABLES
    table_master = tables[0].getMaster()
    table_width = table_master.getWidth() / 1000
    table_height = table_master.getHeight() / 1000
    table_gap = settings["table_gap"]
    table_y = snap_down(core[3] - settings["north_gap"] - table_height, row_height, core[1])
    table_orient = "R0" if pins_on_low_edge(table_master) else "MX"
    first_x = snap_up(core[0] + table_gap, site_width, core[0])
    second_x = snap_up(first_x + table_width + table_gap, site_width, core[0])
    places.append([tables[0].getName(), round(first_x, 3), round(table_y, 3), table_orient])
    if second_x + table_width + table_gap <= keepout[0]:
        places.append([tables[1].getName(), round(second_x, 3), round(table_y, 3), table_orient])
    else:
        # Too narrow for both tables west of the keep-out: the second moves below it on the east side.
        east_x = snap_down(core[2] - table_gap - table_width, site_width, core[0])
        east_y = snap_down(keepout[1] - table_gap - table_height, row_height, core[1])
        places.append([tables[1].getName(), round(east_x, 3), round(east_y, 3), table_orient])

    # PINS
    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]
    pitch = settings["pin_pitch"]
    pins = []

    def west(names, low, high):
        pins.extend([name, horizontal, 0.0, round(y, 3)] for name, y in spread(names, low, high, pitch))

    def east(names, low, high):
        pins.extend([name, horizontal, die_width, round(y, 3)] for name, y in spread(names, low, high, pitch))

    def south(names, low, high):
        pins.extend([name, vertical, round(x, 3), 0.0] for name, x in spread(names, low, high, pitch))

    for sensor in sensors:
        names = bus(block, rf"sensor_pixel\[({'|'.join(str(12 * sensor + bit) for bit in range(12))})\]")
        names += [f"sensor_valid[{sensor}]", f"sensor_sol[{sensor}]"]
        mouth = channel_a if sensor < 2 else channel_b
        middle = (mouth[0] + mouth[1]) / 2
        half = [mouth[0] + 2, middle - 1] if sensor % 2 == 0 else [middle + 1, mouth[1] - 2]
        west(names, *half)
    middle = die_height / 2
    west(["pclk", "prst_n"], middle - pitch, middle + 2 * pitch)

    row_top = row_y[3] + store_height
    east(bus(block, r"out_.*"), row_top + 10, keepout[1] - 10)

    # Ring and test pins sit at the foot of the streets, which lead them to the north band.
    ring = bus(block, r"ring_.*") + ["rclk", "rrst_n"]
    south(ring, streets[1][0] + 10, streets[1][1] - 10)
    test = bus(block, r"scan_.*") + ["test_mode"]
    south(test, streets[0][0] + 10, streets[0][1] - 10)

    placed = {name for name, *_ in pins}
    missing = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed]
    if missing:
        raise SystemExit(f"floorplan: ports without a side: {' '.join(missing)}")

    # PLAN
    def tcl_list(rows):
        return " \\\n    ".join("{" + " ".join(str(item) for item in row) + "}" for row in rows)

    with open(plan_tcl, "w") as out:
        out.write(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write("set core_area {" + " ".join(f"{value:.3f}" for value in core) + "}\n")
        out.write("set keepout {" + " ".join(f"{value:.3f}" for value in keepout) + "}\n")
        out.write(f"set macro_places {{\n    {tcl_list(places)}\n}}\n")
        out.write(f"set macro_blockages {{\n    {tcl_list([[round(v, 3) for v in b] for b in blockages])}\n}}\n")
        out.write(f"set street_blockages {{\n    {tcl_list([[round(v, 3) for v in b] for b in street_blockages])}\n}}\n")
        out.write(f"set pin_places {{\n    {tcl_list(pins)}\n}}\n")

    summary = {
        "cells": sum(counts.values()),
        "cell_counts": counts,
        "cell_area_um2": round(cell_area, 1),
        "scan_cell_area_um2": round(swapped_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "die_um": [round(die_width, 3), round(die_height, 3)],
        "core_um": [round(value, 3) for value in core],
        "keepout_um": [round(value, 3) for value in keepout],
        "utilization": round(achieved, 4),
        "channel_a_um": [round(value, 3) for value in channel_a],
        "channel_b_um": [round(value, 3) for value in channel_b],
        "streets_um": streets,
        "rows_um": [round(row_x, 3), round(row_right, 3)],
        "macros": places,
    }
    with open(plan_json, "w") as out:
        json.dump(summary, out, indent=1)
    print(
        f"floorplan: {sum(counts.values())} cells ({counts['registers']} registers), "
        f"{swapped_area:.0f} um2 with scan flops, macros {macro_area:.0f} um2, "
        f"die {die_width:.2f} x {die_height:.2f} um (fixed), starting utilization {achieved:.4f}"
    )


main()
