import argparse
import os
import re
import sys


def fail(text):
    print(f"FAIL hold_share: {text}")
    sys.exit(1)


# Cell sizes in um2, fill and decap (class CORE SPACER) and macros left out
def cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
        name = kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, kind = words[1], None
            elif words[0] == "CLASS" and name:
                kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and name and kind not in ("BLOCK", "CORE SPACER"):
                areas[name] = float(words[1]) * float(words[3])
    return areas


def components(def_path):
    if not os.path.isfile(def_path):
        fail(f"cannot read {def_path}")
    inside = False
    found = []
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return found
        elif inside:
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                found.append((words[1].lstrip("\\"), words[2]))
    fail(f"{def_path} has no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--limit-pct", type=float, default=10.0)
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    areas = cell_areas(args.lefs)
    total = hold = 0.0
    count = 0
    unknown = set()
    for name, master in components(args.def_path):
        if master not in areas:
            if not master.startswith("RM_") and not re.match(r"sg13g2_(fill|decap)_", master):
                unknown.add(master)
            continue
        total += areas[master]
        if name.startswith(args.prefix):
            hold += areas[master]
            count += 1
    if unknown:
        fail(f"no size for {' '.join(sorted(unknown)[:5])}")
    if total == 0:
        fail(f"no standard cells in {args.def_path}")

    share = 100 * hold / total
    verdict = "PASS" if share < args.limit_pct else "FAIL"
    print(f"{verdict} hold_share: {count} hold buffers ({args.prefix}*), {hold:,.0f} of {total:,.0f} um2 cell area "
          f"= {share:.2f}% (limit under {args.limit_pct:g}%) in {args.def_path}")
    return 0 if verdict == "PASS" else 1


sys.exit(main())
