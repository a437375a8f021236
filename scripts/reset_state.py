import argparse
import os
import re
import sys

from simulation import design_files, model_files, simulate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="a netlist in place of the RTL")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default="tests/stw_reset_state_tb.sv")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    source = args.netlist or "RTL"
    design = [args.netlist] if args.netlist else design_files(args.design)
    status, output = simulate(args.simulator, "stw_reset_state_tb", model_files(args.design) + design + [args.bench],
                              args.work)
    if status is None:
        print(f"FAIL reset_state: {output} ({source})")
        return 1

    counted = re.search(r"^RESET checked (\d+) cycles after release, (\d+) with an unknown", output, re.M)
    first = re.search(r"RESET FAIL: (.*)", output)
    log = os.path.join(args.work, "stw_reset_state_tb.log")
    if not counted:
        print(f"FAIL reset_state: the bench gave no result (exit {status}); see {log} ({source})")
        return 1
    cycles, unknown = int(counted.group(1)), int(counted.group(2))
    if unknown or status != 0 or "RESET PASS" not in output:
        detail = first.group(1) if first else f"simulator exit {status}; see {log}"
        print(f"FAIL reset_state: {unknown} of {cycles} pclk cycles with an unknown control output, {detail} ({source})")
        return 1
    print(f"PASS reset_state: out_valid, out_sol, out_eol, ring_out_valid and scan_out known in all {cycles} "
          f"pclk cycles after both resets ({source})")
    return 0


sys.exit(main())
