import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import spare_reach  # noqa: E402

SITE = 0.48

# Bad copies of the full layout: what each changes in the spare groups
CASES = {
    "full": None,
    "missing": ("drop", "spare_a02_mux2"),
    "street": ("street", "spare_b03_buf"),
    "keepout": ("keepout", "spare_n15_tie_1"),
    "name": ("rename", "spare_n05_inv_1", "spare_n05_inv_2"),
    "cell": ("master", "spare_n06_buf", "sg13g2_buf_2"),
    "garbled": ("garble", "spare_r01_flop"),
}


def split(points, groups):
    """Cuts the points across their longer extent, in proportion to the groups on each side, and
    gives each part's point nearest the middle of its extent."""
    xs = [x for x, _, _ in points]
    ys = [y for _, y, _ in points]
    if groups == 1:
        middle_x = (min(xs) + max(xs)) / 2
        middle_y = (min(ys) + max(ys)) / 2
        return [min(points, key=lambda point: abs(point[0] - middle_x) + abs(point[1] - middle_y))]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    points = sorted(points, key=lambda point: point[axis])
    first = groups // 2
    low, high = points[0][axis], points[-1][axis]
    cut = sum(1 for point in points if point[axis] < low + (high - low) * first / groups)
    cut = min(len(points) - 1, max(1, cut))
    return split(points[:cut], first) + split(points[cut:], groups - first)


def group_cells(cells, plan, masters, core_x):
    macros = [cell for cell in cells if masters[cell.master]["class"].startswith("BLOCK")]
    _, bands, _ = spare_reach.layout_regions(plan, macros)
    points = {letter: [] for letter in spare_reach.REGIONS}
    for cell in cells:
        kind = masters[cell.master]["class"]
        if kind.startswith(("BLOCK",) + spare_reach.PHYSICAL_CLASSES) or spare_reach.PHYSICAL_MASTERS.fullmatch(cell.master):
            continue
        if cell.name.startswith(spare_reach.RING):
            points["r"].append((*cell.centre, cell))
            continue
        for letter in ("n", "a", "b"):
            bottom, top = bands[letter]
            if bottom <= cell.centre[1] < top:
                points[letter].append((*cell.centre, cell))

    added = []
    for letter, (_, count) in spare_reach.REGIONS.items():
        if len(points[letter]) < count:
            raise SystemExit(f"spare_groups: {len(points[letter])} cells in region {letter} for {count} groups")
        for number, (x, _, near) in enumerate(split(points[letter], count), 1):
            width = sum(masters[master]["size"][0] for master in spare_reach.MEMBERS.values())
            left = core_x + round((x - width / 2 - core_x) / SITE) * SITE
            for member, master in spare_reach.MEMBERS.items():
                added.append([f"spare_{letter}{number:02d}_{member}", master, left, near.y, near.orient])
                left += masters[master]["size"][0]
    return added


def write(source, target, added, units, garbled=None):
    # A garbled line lacks the dash that opens a component.
    lines = [f"    {'' if name == garbled else '- '}{name} {master} + PLACED ( {round(x * units)} {round(y * units)} ) "
             f"{orient} ;\n" for name, master, x, y, orient in added]
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if line.startswith("COMPONENTS "):
                line = f"COMPONENTS {int(line.split()[1]) + len(lines)} ;\n"
            elif line.startswith("END COMPONENTS"):
                out.writelines(lines)
            out.write(line)


def main():
    parser = argparse.ArgumentParser(description="Copies of a layout with spare groups added, whole and broken")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the DEF copies")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="cases to write (all by default)")
    args = parser.parse_args()

    masters = spare_reach.read_lef(args.lef)
    plan = spare_reach.read_plan(args.plan)
    cells = [spare_reach.Cell(name, master, x, y, orient, masters[master]["size"])
             for name, master, x, y, orient in spare_reach.read_def(args.def_path)]
    units = next(int(line.split()[3]) for line in open(args.def_path) if line.startswith("UNITS DISTANCE MICRONS"))
    added = group_cells(cells, plan, masters, plan["core_um"][0])

    os.makedirs(args.out, exist_ok=True)
    for case in args.case or CASES:
        change = CASES[case]
        rows = [list(row) for row in added]
        by_name = {row[0]: row for row in rows}
        if change:
            row = by_name[change[1]]
            if change[0] == "drop":
                rows.remove(row)
            elif change[0] == "street":
                low, high = plan["streets_um"][0]
                row[2:4] = [(low + high) / 2, (plan["channel_a_um"][1] + plan["channel_b_um"][0]) / 2]
            elif change[0] == "keepout":
                box = plan["keepout_um"]
                row[2:4] = [(box[0] + box[2]) / 2, (box[1] + box[3]) / 2]
            elif change[0] == "rename":
                row[0] = change[2]
            elif change[0] == "master":
                row[1] = change[2]
        path = os.path.join(args.out, f"{case}.def")
        write(args.def_path, path, rows, units, change[1] if change and change[0] == "garble" else None)
        print(f"spare_groups: {path}, {len(rows)} spare cells")


if __name__ == "__main__":
    main()
