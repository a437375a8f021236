import argparse
import json
import os
import sys


def fail(message):
    print(f"FAIL grade_design: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="design.json with the pclk period and target of a speed grade")
parser.add_argument("design")
parser.add_argument("--period", required=True, help="pclk period of the grade in ns, as constraints/grades.sdc gives it")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    period = float(args.period)
except ValueError:
    fail(f"the period '{args.period}' is not a number")
if not 0 < period < 40:
    fail(f"the period {period} ns is out of range")
try:
    with open(args.design) as text:
        design = json.load(text)
except (OSError, ValueError) as error:
    fail(f"cannot read {args.design}: {error}")

clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == "pclk"]
if len(clocks) != 1:
    fail(f"{args.design} has {len(clocks)} pclk clocks, not one")
for key in ("period_ns", "target_ns"):
    if not isinstance(clocks[0].get(key), (int, float)):
        fail(f"{args.design} gives pclk no {key}")
    clocks[0][key] = period

# The file is written whole or not at all, so that sign-off never reads half of it.
partial = args.out + ".partial"
with open(partial, "w") as text:
    json.dump(design, text, indent=2)
    text.write("\n")
os.replace(partial, args.out)
print(f"grade_design: {args.out} is {args.design} with pclk at {period:g} ns")
