import argparse
import collections
import json
import os
import re
import sys

# SPARE GROUPS
# Groups per region as the flow's settings give them, and the members of every group as the
# specification's spare-cell plan gives them
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")
REGION_NAMES = {"n": "north", "r": "ring", "a": "channel_a", "b": "channel_b"}


def read_regions(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL spare_reach: cannot read {path} ({error.strerror})")
        sys.exit(1)
    found = re.search(r"^set spare_groups \{([^}]*)\}", text, re.M)
    words = found.group(1).split() if found else []
    if len(words) != 2 * len(REGION_NAMES) or any(not count.isdigit() for count in words[1::2]) \
            or set(words[0::2]) != set(REGION_NAMES):
        print(f"FAIL spare_reach: no spare_groups of the four regions in {path}")
        sys.exit(1)
    counts = dict(zip(words[0::2], words[1::2]))
    return {letter: (name, int(counts[letter])) for letter, name in REGION_NAMES.items()}


REGIONS = read_regions(SETTINGS)
MEMBERS = {
    "flop": "sg13g2_sdfrbpq_1",
    "nand2_0": "sg13g2_nand2_1",
    "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1",
    "nor2_1": "sg13g2_nor2_1",
    "inv_0": "sg13g2_inv_1",
    "inv_1": "sg13g2_inv_1",
    "mux2": "sg13g2_mux2_1",
    "xnor2": "sg13g2_xnor2_1",
    "aoi22": "sg13g2_a22oi_1",
    "buf": "sg13g2_buf_4",
    "tie_0": "sg13g2_tielo",
    "tie_1": "sg13g2_tielo",
    "tie_2": "sg13g2_tiehi",
}
SPARE_NAME = re.compile(r"spare_([nrab])(\d\d)_(\w+)")
REGISTER = re.compile(r"sg13g2_s?df\w*")
RING = "u_ring."
PHYSICAL_MASTERS = re.compile(r"sg13g2_(fill|decap|antenna|tap|endcap)\w*")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
COMPONENT_KEYS = ("SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER", "GENERATE", "FOREIGN",
                  "MASKSHIFT", "PROPERTY")
ROTATED = ("E", "W", "FE", "FW")


def fail(text):
    print(f"FAIL spare_reach: {text}")
    sys.exit(1)


def plan_groups():
    return [f"{letter}{number:02d}" for letter, (_, count) in REGIONS.items() for number in range(1, count + 1)]


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")
        name = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:] == [name]:
                name = None
            elif words[0] == "CLASS":
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and masters[name]["size"] is None:
                try:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}: unparsed SIZE of {name}: {line.strip()}")
    sized = {name: master for name, master in masters.items() if master["size"]}
    if not sized:
        fail("no cell with a SIZE in the LEF files")
    return sized


# DEF
def parse_component(words):
    """Name, master, place status, x, y and orientation of one component statement, or None."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        return None
    name, master = words[1].replace("\\", ""), words[2]
    status = x = y = orient = None
    index = 3
    end = len(words) - 1
    while index < end:
        if words[index] != "+" or index + 1 >= end:
            return None
        key = words[index + 1]
        following = index + 2
        while following < end and words[following] != "+":
            following += 1
        values = words[index + 2:following]
        if key in PLACED:
            if len(values) != 5 or values[0] != "(" or values[3] != ")":
                return None
            try:
                x, y = int(values[1]), int(values[2])
            except ValueError:
                return None
            status, orient = key, values[4]
        elif key == "UNPLACED":
            status = key
        elif key not in COMPONENT_KEYS:
            return None
        index = following
    return name, master, status, x, y, orient


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    units = declared = None
    components = []
    statement = []
    start = 0
    with handle:
        for number, line in enumerate(handle, 1):
            if declared is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        fail(f"{path}: unparsed line {number}: {line.strip()[:80]}")
                    declared = int(words[1])
                continue
            stripped = line.strip()
            if stripped == "END COMPONENTS":
                if statement:
                    fail(f"{path}: unparsed component at line {start}: {' '.join(statement)[:80]}")
                break
            if not stripped:
                continue
            if stripped.startswith("-") and statement:
                fail(f"{path}: unparsed component at line {start}: {' '.join(statement)[:80]}")
            if not statement:
                start = number
            statement += stripped.split()
            if not stripped.endswith(";"):
                continue
            component = parse_component(statement)
            if component is None:
                fail(f"{path}: unparsed component at line {start}: {' '.join(statement)[:80]}")
            components.append(component)
            statement = []
        else:
            fail(f"{path} has no COMPONENTS section" if declared is None else f"{path}: COMPONENTS has no END")
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS before its components")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS {declared} but {len(components)} read")
    unplaced = [name for name, _, status, *_ in components if status not in PLACED]
    if unplaced:
        fail(f"{path}: {len(unplaced)} components without a place, first {', '.join(unplaced[:3])}")
    return [(name, master, x / units, y / units, orient) for name, master, _, x, y, orient in components]


class Cell:
    def __init__(self, name, master, x, y, orient, size):
        width, height = size[::-1] if orient in ROTATED else size
        self.name, self.master, self.x, self.y, self.orient = name, master, x, y, orient
        self.box = (x, y, x + width, y + height)
        self.centre = (x + width / 2, y + height / 2)

    def place(self):
        return f"({self.x:.3f}, {self.y:.3f})"


# FLOORPLAN
def read_plan(path):
    try:
        plan = json.load(open(path))
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    except ValueError:
        fail(f"{path} is not JSON")
    wanted = ("streets_um", "channel_a_um", "channel_b_um", "keepout_um", "core_um", "rows_um")
    missing = [key for key in wanted if key not in plan]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    if not plan["streets_um"]:
        fail(f"{path} has no street")
    return plan


def near(a, b):
    return abs(a - b) < 0.005


def overlaps(box, low_x, low_y, high_x, high_y):
    return box[0] < high_x and box[2] > low_x and box[1] < high_y and box[3] > low_y


def layout_regions(plan, macros):
    # The streets run from the core's south edge up to the top of the line-store rows, where the
    # north band begins. The macros on either side of a street give that top.
    tops = []
    for low, high in plan["streets_um"]:
        beside = [cell.box[3] for cell in macros if near(cell.box[2], low) or near(cell.box[0], high)]
        if not beside:
            fail(f"no macro beside the street at x {low:.2f} to {high:.2f}")
        tops.append(max(beside))
    rows_top = max(tops)
    core = plan["core_um"]
    channels = sorted([plan["channel_a_um"], plan["channel_b_um"]])
    gaps = [(core[1], channels[0][0]), (channels[0][1], channels[1][0]), (channels[1][1], rows_top)]
    streets = [(low, high, gaps) for low, high in plan["streets_um"]]
    bands = {"n": (rows_top, core[3]), "r": (rows_top, core[3]),
             "a": tuple(plan["channel_a_um"]), "b": tuple(plan["channel_b_um"])}
    return streets, bands, rows_top


# REACH
def farthest(cells, targets):
    worst = None
    for cell in cells:
        x, y = cell.centre
        distance, target = min(((abs(x - tx) + abs(y - ty), other) for tx, ty, other in targets), key=lambda item: item[0])
        if worst is None or distance > worst[0]:
            worst = (distance, cell, target)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Spare-cell groups, their places and their reach")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json of the layout")
    parser.add_argument("--bound", type=float, default=400.0, help="reach bound in um")
    parser.add_argument("--list", dest="list_path", help="TSV of the spare cells to write")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    plan = read_plan(args.plan)
    cells = []
    for name, master, x, y, orient in read_def(args.def_path):
        if master not in masters:
            fail(f"no LEF for master {master} of {name}")
        cells.append(Cell(name, master, x, y, orient, masters[master]["size"]))

    # Cells by kind
    macros = []
    spares = []
    functional = []
    for cell in cells:
        kind = masters[cell.master]["class"]
        if kind.startswith("BLOCK"):
            macros.append(cell)
        elif kind.startswith(PHYSICAL_CLASSES) or PHYSICAL_MASTERS.fullmatch(cell.master):
            continue
        elif cell.name.startswith("spare_"):
            spares.append(cell)
        else:
            functional.append(cell)
    registers = [cell for cell in functional if REGISTER.fullmatch(cell.master)]
    ring_registers = [cell for cell in registers if cell.name.startswith(RING)]
    if not functional:
        fail(f"no functional cells in {args.def_path}")
    if not registers:
        fail(f"no functional registers in {args.def_path}")
    if not ring_registers:
        fail(f"no ring-node registers ({RING}*) in {args.def_path}")
    if not spares:
        fail(f"no spare cells (spare_*) in {args.def_path}")
    streets, bands, rows_top = layout_regions(plan, macros)

    # Groups
    problems = []
    groups = collections.defaultdict(dict)
    wrong = set()
    for cell in spares:
        match = SPARE_NAME.fullmatch(cell.name)
        if not match or match.group(1) + match.group(2) not in plan_groups() or match.group(3) not in MEMBERS:
            problems.append(f"{cell.name} is not a spare name of the plan")
            continue
        group, member = match.group(1) + match.group(2), match.group(3)
        if cell.master != MEMBERS[member]:
            problems.append(f"{cell.name} is {cell.master}, the plan has {MEMBERS[member]}")
            wrong.add(cell.name)
            continue
        groups[group][member] = cell
    full = {}
    for group in plan_groups():
        missing = [f"spare_{group}_{member}" for member in MEMBERS if member not in groups[group]]
        absent = [name for name in missing if name not in wrong]
        if len(absent) == len(MEMBERS):
            problems.append(f"group {group} is missing, none of its {len(MEMBERS)} cells is placed")
        elif absent:
            problems.append(f"group {group} lacks {', '.join(absent)}")
        if not missing:
            full[group] = groups[group]

    present = collections.Counter(group[0] for group in plan_groups() if groups[group])
    ties = [cell for cell in spares if re.fullmatch(r"spare_\w+_tie_\d+", cell.name)]
    area = sum(masters[cell.master]["size"][0] * masters[cell.master]["size"][1] for cell in spares)
    print(f"spare_reach: {args.def_path}: {len(spares)} spare cells, {len(spares) - len(ties)} gates and flops, "
          f"{len(ties)} ties, {area:,.2f} um2")
    print("spare_reach: groups by region " + ", ".join(
        f"{letter} {present[letter]} of {count}" for letter, (_, count) in REGIONS.items())
        + f"; {len(full)} of {len(plan_groups())} full")
    print(f"spare_reach: {len(functional):,d} functional cells, {len(registers):,d} registers, "
          f"{len(ring_registers):,d} of them in the ring node")

    failed = False

    def report(good, text):
        nonlocal failed
        print(f"{'PASS' if good else 'FAIL'} spare_reach: {text}")
        failed = failed or not good

    for problem in problems:
        report(False, problem)
    if not problems:
        report(True, f"groups: all {len(plan_groups())} groups of the plan full, every cell as planned")

    # Streets, keep-out and regions
    keepout = plan["keepout_um"]
    misplaced = []
    for cell in spares:
        for low, high, gaps in streets:
            if any(overlaps(cell.box, low, bottom, high, top) for bottom, top in gaps):
                misplaced.append(f"{cell.name} at {cell.place()} is in the street at x {low:.2f} to {high:.2f}")
        if overlaps(cell.box, *keepout):
            misplaced.append(f"{cell.name} at {cell.place()} is in the keep-out")
    for text in misplaced:
        report(False, text)
    if not misplaced:
        report(True, f"streets: no spare cell in a street (below the rows' top at y {rows_top:.2f}) or in the keep-out")
    outside = []
    for group, members in sorted(groups.items()):
        bottom, top = bands[group[0]]
        for member, cell in members.items():
            if not bottom <= cell.centre[1] < top:
                outside.append(f"{cell.name} at {cell.place()} is outside the {REGIONS[group[0]][0]} region "
                               f"(y {bottom:.2f} to {top:.2f})")
    for text in outside:
        report(False, text)
    if not outside:
        report(True, "regions: every spare cell in the region of its group")

    # Reach
    flops = [(*members["flop"].centre, members["flop"]) for members in groups.values() if "flop" in members]
    ring_flops = [flop for flop in flops if flop[2].name.startswith("spare_r")]
    full_flops = [(*members["flop"].centre, members["flop"]) for members in full.values()]
    for label, sources, targets, what in (
            ("registers to the nearest spare flop", registers, flops, "spare flop"),
            ("cells to the nearest full group", functional, full_flops, "full group"),
            ("ring registers to the nearest ring-group flop", ring_registers, ring_flops, "ring-group flop")):
        if not targets:
            report(False, f"{label}: no {what} in {args.def_path}")
            continue
        distance, cell, target = farthest(sources, targets)
        report(distance <= args.bound, f"{label}: farthest {distance:.1f} um (bound {args.bound:g}) "
               f"from {cell.name} ({cell.master}) at {cell.place()} to {target.name}, {len(sources):,d} cells")

    # Spare-cell list
    if args.list_path:
        order = {member: index for index, member in enumerate(MEMBERS)}

        def key(cell):
            match = SPARE_NAME.fullmatch(cell.name)
            if not match:
                return ("~", 0, cell.name)
            return (match.group(1) + match.group(2), order.get(match.group(3), len(order)), cell.name)

        try:
            with open(args.list_path, "w") as out:
                out.write("instance\tcell\tx_um\ty_um\torientation\tgroup\tregion\n")
                for cell in sorted(spares, key=key):
                    match = SPARE_NAME.fullmatch(cell.name)
                    group = match.group(1) + match.group(2) if match else "none"
                    region = REGIONS[match.group(1)][0] if match else "none"
                    out.write(f"{cell.name}\t{cell.master}\t{cell.x:.3f}\t{cell.y:.3f}\t{cell.orient}\t{group}\t{region}\n")
        except OSError as error:
            fail(f"cannot write {args.list_path} ({error.strerror})")
        print(f"spare_reach: {len(spares)} spare cells listed in {args.list_path}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
