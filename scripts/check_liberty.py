import argparse
import csv
import os
import re
import sys

# The SDC bounds the reset ports with set_max_delay -ignore_clock_latency, which no Liberty arc can
# carry, so their model arcs are recovery checks against the clock pin instead.
BOUNDED = {"prst_n", "rrst_n"}
KINDS = {("input", "max"): "setup", ("input", "min"): "hold",
         ("output", "max"): "clock-to-output max", ("output", "min"): "clock-to-output min"}


def port_arcs(path):
    # Setup and hold constraints of inputs and clock-to-output times, from the clock pin's edge
    arcs = {}
    untimed = set()
    with open(path) as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} holds no ports")
    for row in rows:
        if row["direction"] == "clock":
            continue
        if not row["clock"]:
            untimed.add(row["port"])
            continue
        slack, arrival = float(row["slack"]), float(row["arrival"])
        if row["direction"] == "input":
            value = float(row["period"]) - slack - arrival if row["check"] == "max" else arrival - slack
        else:
            value = arrival
        arcs[(row["port"], row["check"])] = (row["clock"], value, KINDS[(row["direction"], row["check"])])
    return arcs, untimed


def library_corner(path):
    with open(path) as text:
        found = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text.read(4096), re.M)
    if not found:
        raise ValueError(f"{path} has no library group")
    return found.group(1)


def compare(corner, library, block_path, model_path, tolerance):
    block, untimed = port_arcs(block_path)
    model, _ = port_arcs(model_path)
    faults = []
    name = library_corner(library)
    if not name.endswith(corner):
        faults.append(f"{library} is the library {name}, not of {corner}")
    worst = {kind: (0.0, "") for kind in KINDS.values()}
    compared = 0
    for key in sorted(set(block) | set(model)):
        port, _ = key
        if port in BOUNDED:
            continue
        if key not in model:
            faults.append(f"{port} {block[key][2]}: no arc in the model, {block[key][1]:.4f} ns in the block")
            continue
        if key not in block:
            faults.append(f"{port} {model[key][2]}: {model[key][1]:.4f} ns in the model, no path in the block")
            continue
        clock, value, kind = block[key]
        related, modelled, _ = model[key]
        if related != clock:
            faults.append(f"{port} {kind}: clocked by {related} in the model, {clock} in the block")
            continue
        compared += 1
        difference = modelled - value
        if abs(difference) >= abs(worst[kind][0]):
            worst[kind] = (difference, port)
        if abs(difference) > tolerance:
            faults.append(f"{port} {kind}: model {modelled:.4f} ns, block {value:.4f} ns, {difference * 1000:+.1f} ps")
    return compared, worst, faults, sorted(untimed - BOUNDED)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True, help="folder of stw_CORNER.lib")
    parser.add_argument("--work", required=True, help="folder of block_CORNER.tsv and model_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=20.0)
    args = parser.parse_args()

    tolerance = args.tolerance_ps / 1000
    failed = 0
    print(f"liberty: model in a wrapper against the block on the same parasitics and constraints, "
          f"tolerance {args.tolerance_ps:.0f} ps, worst difference (model - block) per kind of arc")
    print(f"{'corner':<17}{'arcs':>5}" + "".join(f"{kind:>30}" for kind in KINDS.values()))
    for corner in args.corners:
        library = os.path.join(args.lib_dir, f"stw_{corner}.lib")
        block_path = os.path.join(args.work, f"block_{corner}.tsv")
        model_path = os.path.join(args.work, f"model_{corner}.tsv")
        try:
            compared, worst, faults, untimed = compare(corner, library, block_path, model_path, tolerance)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL liberty {corner}: cannot compare ({error})")
            failed += 1
            continue
        if not compared:
            faults.append("no arc compared")
        print(f"{corner:<17}{compared:>5}" + "".join(
            f"{f'{difference * 1000:+.1f} ps {port}':>30}" for difference, port in worst.values()))
        for fault in faults:
            print(f"FAIL liberty {corner}: {fault}")
        failed += bool(faults)
        if untimed:
            print(f"liberty {corner}: no timed path in func on either side: {' '.join(untimed)}")
    print(f"liberty: {' '.join(sorted(BOUNDED))} not compared, bounded by set_max_delay in the SDC")

    if failed:
        print(f"FAIL liberty: {failed} of {len(args.corners)} corners with an arc off the block by more than "
              f"{args.tolerance_ps:.0f} ps or not compared")
        return 1
    print(f"PASS liberty: every port arc at {len(args.corners)} corners within {args.tolerance_ps:.0f} ps of the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
