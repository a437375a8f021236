import argparse
import json
import os
import re
import sys

from simulation import model_files, simulate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--test", required=True, help="a test of the testbench, as in +test=NAME")
    parser.add_argument("--expect", required=True, help="a line that only a run of this test prints")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period", required=True, help="pclk period in ns, passed last as +period_ns")
    args = parser.parse_args()

    with open(args.design) as text:
        bench = json.load(text)["bench"]
    if f"+test={args.test}" not in bench["plusargs"]:
        print(f"FAIL bench_netlist: the testbench has no run +test={args.test}")
        return 1
    files = model_files(args.design) + [args.netlist] + bench["files"]
    status, output = simulate(args.simulator, bench["top"], files, args.work,
                              [f"+test={args.test}", f"+period_ns={args.period}"], timeout=1800)
    log = os.path.join(args.work, f"{bench['top']}.log")
    if status is None:
        print(f"FAIL bench_netlist: {output} ({args.test} on {args.netlist})")
        return 1

    verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", output, re.M)
    ran = re.search(args.expect, output, re.M)
    if status != 0 or verdicts != ["PASS"] or not ran:
        detail = next((verdict for verdict in verdicts if verdict != "PASS"), None)
        if detail is None:
            detail = f"no line matching '{args.expect}'" if not ran else f"verdicts {verdicts or 'none'}"
        print(f"FAIL bench_netlist: {args.test} on {args.netlist}: {detail}, simulator exit {status}; see {log}")
        return 1
    print(f"PASS bench_netlist: {args.test} on {args.netlist}: BENCH PASS, '{ran.group(0)}'; log {log}")
    return 0


sys.exit(main())
