#!/usr/bin/env python3

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    inside = False
    try:
        with open(path) as text:
            for line in text:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    inside = False
                elif inside and line.lstrip().startswith("-"):
                    match = COMPONENT.match(line)
                    if not match:
                        sys.exit(f"FAIL eco_cells: can't read the component line {line.strip()!r} in {path}")
                    name, master, status, x, y, orient = match.groups()
                    if not master.startswith("sg13g2_fill_"):
                        cells[name] = (master, int(x), int(y), orient)
    except OSError as error:
        sys.exit(f"FAIL eco_cells: {error}")
    if not cells:
        sys.exit(f"FAIL eco_cells: no placed cells in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--added", help="file for the names of the added cells")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = set(start) & set(final)
    resized = sorted(name for name in kept if start[name][0] != final[name][0])
    moved = sorted(name for name in kept if start[name][1:] != final[name][1:])
    print(f"eco_cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved "
          f"(fill cells aside)")
    for label, names in (("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            print(f"  {label}: {' '.join(names[:12])}{' ...' if len(names) > 12 else ''}")
    if args.added:
        with open(args.added, "w") as out:
            out.write("\n".join(added) + "\n")


if __name__ == "__main__":
    main()
