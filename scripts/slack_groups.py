import argparse
import glob
import os
import re
import sys

# Path groups of the README's target table: ports by their budget, registers by their clock
GROUPS = [
    ("sensor inputs", lambda start, end, clock: re.match(r"sensor_", start)),
    ("ring inputs", lambda start, end, clock: re.match(r"ring_in", start)),
    ("pixel outputs", lambda start, end, clock: re.match(r"out_", end)),
    ("ring outputs", lambda start, end, clock: re.match(r"ring_out", end)),
    ("resets", lambda start, end, clock: re.match(r"[pr]rst_n$", start)),
    ("scan ports", lambda start, end, clock: re.match(r"scan_|test_mode", start) or re.match(r"scan_", end)),
    ("pclk registers", lambda start, end, clock: clock == "pclk"),
    ("rclk registers", lambda start, end, clock: clock == "rclk"),
]


def fail(text):
    print(f"FAIL slack_groups: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Worst slack per port budget and clock from a sign-off run")
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--modes", nargs="*", default=["*"])
    args = parser.parse_args()

    files = sorted(path for mode in args.modes
                   for path in glob.glob(os.path.join(args.run, "timing", mode, "*", "sta.tsv")))
    if not files:
        fail(f"no timing/MODE/CORNER/sta.tsv under {args.run}")
    worst = {}
    for path in files:
        mode, corner = path.split(os.sep)[-3:-1]
        clocks = {}
        slacks = []
        with open(path) as text:
            for line in text:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sink":
                    clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
                elif fields[0] == "slack":
                    slacks.append(fields)
        if not slacks or not clocks:
            fail(f"{path} has no slack or sink lines")
        for _, side, check, _, value, end, start in slacks:
            # Clock of the capturing register, or of the launching one where the end is a macro or
            # clock gate pin
            clock = clocks.get(end.rsplit("/", 1)[0]) or clocks.get(start.rsplit("/", 1)[0])
            for group, test in GROUPS:
                if test(start, end, clock):
                    key = (group, "setup" if side == "max" else "hold")
                    if key not in worst or float(value) < worst[key][0]:
                        worst[key] = (float(value), mode, corner, check, start, end)
                    break
            else:
                fail(f"{path}: no group for {start} to {end}")

    print(f"slack_groups: {len(files)} mode and corner views of {args.run}")
    for group, _ in GROUPS:
        for side in ("setup", "hold"):
            if (group, side) not in worst:
                print(f"  {group:15} {side:5} no path")
                continue
            value, mode, corner, check, start, end = worst[(group, side)]
            print(f"  {group:15} {side:5} {value:+8.3f} ns  {mode}/{corner} {check}, {start} to {end}")


if __name__ == "__main__":
    main()
