import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
from flow_settings import read_settings  # noqa: E402
from simulation import model_files, simulate  # noqa: E402


def fail(text):
    print(f"FAIL scan_shift: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default="tests/stw_scan_shift_tb.sv")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    # CHAIN ORDER
    if not os.path.isfile(args.chains):
        fail(f"cannot read {args.chains}")
    lengths = {}
    clocks = {}
    with open(args.chains) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            chain = int(row["chain"])
            lengths[chain] = lengths.get(chain, 0) + 1
            clocks.setdefault(chain, set()).add(row["clock"])
    settings = read_settings(args.settings)
    wanted = {"pclk": int(settings["scan_chains_pclk"]), "rclk": int(settings["scan_chains_rclk"])}
    found = {clock: sum(1 for chain in clocks if clocks[chain] == {clock}) for clock in wanted}
    if sorted(lengths) != list(range(sum(wanted.values()))) or found != wanted:
        fail(f"{args.chains} holds chains {sorted(lengths)} with clocks {found}, not {wanted}")

    os.makedirs(args.work, exist_ok=True)
    length_file = os.path.join(args.work, "chain_lengths.txt")
    with open(length_file, "w") as text:
        for chain in sorted(lengths):
            text.write(f"{chain} {lengths[chain]}\n")

    # SHIFT
    files = model_files(args.design) + [args.netlist, args.bench]
    status, output = simulate(args.simulator, "stw_scan_shift_tb", files, args.work, [f"+chains={length_file}"])
    if status is None:
        fail(output)

    results = {int(match[0]): [int(value) for value in match[1:]] for match in
               re.findall(r"^SCAN chain (\d+) length (\d+) checked (\d+) mismatches (\d+) first (-?\d+)", output, re.M)}
    if sorted(results) != sorted(lengths):
        fail(f"the simulator reported chains {sorted(results)} (exit {status}); see {args.work}/stw_scan_shift_tb.log")
    bad = [f"chain {chain}: {wrong} of {checked} bits wrong from bit {first}"
           for chain, (length, checked, wrong, first) in sorted(results.items()) if wrong or checked < length]
    flops = sum(lengths.values())
    if bad or status != 0 or "SCAN PASS" not in output:
        fail(f"{'; '.join(bad) or f'simulator exit {status}'} in {args.netlist}")
    print(f"PASS scan_shift: {len(lengths)} chains ({found['pclk']} pclk, {found['rclk']} rclk, "
          f"{flops} flops) return every bit after their length, {sum(row[1] for row in results.values())} bits "
          f"compared, in {args.netlist}")
    return 0


sys.exit(main())
