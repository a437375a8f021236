import argparse
import csv
import re
import sys

import numpy

CLOCK_CELL = re.compile(r"clkbuf|clock_balance|_trunk_driver_|_trunk_repeater_|_region_buffer_|_gate")


def fail(text):
    print(f"FAIL ir_spots: {text}")
    sys.exit(1)


def read_def(path):
    try:
        with open(path) as text:
            design = text.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", design, re.S | re.M)
    if not components:
        fail(f"{path} has no COMPONENTS section")
    masters = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        masters[name.replace("\\", "")] = master

    # TopMetal1 straps of each supply net, by their x range
    straps = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", design, re.S | re.M)
    if not special:
        fail(f"{path} has no SPECIALNETS section")
    net = None
    for line in special.group(1).splitlines():
        found = re.match(r"\s*- (\S+)", line)
        if found:
            net = found.group(1)
        strap = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( (-?\d+|\*) -?\d+ \)", line)
        if net and strap and strap.group(2) in ("*", strap.group(1)):
            straps.setdefault(net, set()).add(int(strap.group(1)) / units)
    if not straps.get("VDD") or not straps.get("VSS"):
        fail(f"{path} has no TopMetal1 straps on VDD and VSS")
    return masters, {net: sorted(values) for net, values in straps.items()}


def main():
    parser = argparse.ArgumentParser(description="Worst local drops of a sign-off voltage CSV, with the cells under them")
    parser.add_argument("voltages")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--spots", type=int, default=6)
    parser.add_argument("--bin", type=float, default=20.0, help="side of a spot, um")
    parser.add_argument("--ring", type=float, default=150.0, help="radius of the surroundings, um")
    parser.add_argument("--apart", type=float, default=100.0, help="least distance between two spots, um")
    args = parser.parse_args()

    masters, straps = read_def(args.def_file)
    try:
        with open(args.voltages) as text:
            rows = list(csv.DictReader(text))
    except OSError as error:
        fail(f"cannot read {args.voltages} ({error.strerror})")
    if not rows or "Instance" not in rows[0]:
        fail(f"{args.voltages} has no instance rows")
    names = [row["Instance"].replace("\\", "") for row in rows]
    x = numpy.array([float(row["X location"]) for row in rows])
    y = numpy.array([float(row["Y location"]) for row in rows])
    drop = numpy.abs(args.supply - numpy.array([float(row["Voltage"]) for row in rows])) * 1e3
    unknown = [name for name in names if name not in masters]
    if unknown:
        fail(f"{len(unknown)} instances of {args.voltages} are not in {args.def_file}, first {unknown[0]}")

    # Spots: the worst point of each bin, against the median of its surroundings
    keys = (x // args.bin).astype(int) * 100000 + (y // args.bin).astype(int)
    order = numpy.argsort(-drop)
    seen = set()
    candidates = []
    for index in order:
        if keys[index] in seen:
            continue
        seen.add(keys[index])
        distance = numpy.hypot(x - x[index], y - y[index])
        around = drop[(distance > args.bin) & (distance < args.ring)]
        if len(around) == 0:
            continue
        candidates.append((drop[index] - float(numpy.median(around)), index, float(numpy.median(around))))
        if len(candidates) > 400:
            break
    candidates.sort(reverse=True)

    spots = []
    for excess, index, background in candidates:
        if any(numpy.hypot(x[index] - x[other], y[index] - y[other]) < args.apart for _, other, _ in spots):
            continue
        spots.append((excess, index, background))
        if len(spots) == args.spots:
            break

    print(f"ir_spots: {args.net}, worst drop {drop.max():.3f} mV, {len(drop)} points, spots of {args.bin:g} um "
          f"against the median within {args.ring:g} um")
    print(f"{'x':>7} {'y':>7} {'drop':>6} {'around':>6} {'excess':>6} {'strap':>6}  clock cells within 30 um")
    for excess, index, background in spots:
        near = numpy.hypot(x - x[index], y - y[index]) < 30
        clock = sorted({f"{names[i]} ({masters[names[i]].replace('sg13g2_', '')})"
                        for i in numpy.nonzero(near)[0] if CLOCK_CELL.search(names[i])})
        strap = min(abs(x[index] - value) for value in straps[args.net])
        print(f"{x[index]:7.1f} {y[index]:7.1f} {drop[index]:6.3f} {background:6.3f} {excess:6.3f} {strap:6.1f}  "
              f"{', '.join(clock) if clock else '-'}")


if __name__ == "__main__":
    main()
