#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import re
import sys

from simulation import model_files, simulate


def run(args, bench, plusarg):
    name = plusarg.lstrip("+").replace("=", "_")
    work = os.path.join(args.work, name)
    files = model_files(args.design) + [args.netlist] + bench["files"]
    status, output = simulate(args.simulator, bench["top"], files, work, [plusarg, f"+period_ns={args.period}"],
                              timeout=args.timeout)
    if status is None:
        return plusarg, f"did not run: {output}"
    verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", output, re.M)
    if len(verdicts) != 1:
        return plusarg, f"verdicts {verdicts or 'none'}, simulator exit {status}, see {work}"
    if verdicts[0] == "PASS" and status != 0:
        return plusarg, f"BENCH PASS with simulator exit {status}, see {work}"
    return plusarg, "BENCH " + verdicts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="design.json", help="the design whose testbench runs")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect", action="append", default=[], metavar="TEST=VERDICT",
                        help="a run whose verdict differs from BENCH PASS on purpose")
    parser.add_argument("--expect-file", help="lines of TEST=VERDICT, as --expect gives them")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period", required=True, help="pclk period in ns, passed last as +period_ns")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    with open(args.design) as text:
        bench = json.load(text)["bench"]
    if args.expect_file:
        try:
            with open(args.expect_file) as text:
                args.expect += [line.strip() for line in text if line.strip() and not line.startswith("#")]
        except OSError as error:
            print(f"FAIL released_runs: {error}")
            return 1
    expected = {}
    for item in args.expect:
        test, _, verdict = item.partition("=")
        expected[f"+test={test}"] = verdict
    runs = [plusarg for plusarg in bench["plusargs"]
            if not args.only or plusarg.removeprefix("+test=") in args.only]
    unknown = set(expected) - set(runs)
    if not runs or unknown:
        print(f"FAIL released_runs: no run {' '.join(sorted(unknown)) or 'selected'} in {args.design}")
        return 1

    # RUNS
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = dict(pool.map(lambda plusarg: run(args, bench, plusarg), runs))

    faults = []
    for plusarg in runs:
        wanted = expected.get(plusarg, "BENCH PASS")
        seen = results[plusarg]
        mark = "as expected" if seen == wanted else f"expected {wanted}"
        print(f"  {plusarg}: {seen} ({mark})")
        if seen != wanted:
            faults.append(plusarg)
    if faults:
        print(f"FAIL released_runs: {len(faults)} of {len(runs)} runs differ from what was expected on "
              f"{args.netlist}: {' '.join(faults)}")
        return 1
    print(f"PASS released_runs: {len(runs)} runs of {args.design} on {args.netlist}, "
          f"{len(expected)} of them with their listed difference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
