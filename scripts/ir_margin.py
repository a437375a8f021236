import argparse
import json
import re
import sys


def fail(text):
    print(f"FAIL ir_margin: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()

    try:
        with open(args.report) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report} ({error})")

    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        fail(f"no ir result in {args.report} (status {ir.get('status') if ir else 'not run'})")

    # Each net's drop at the virus power, as the first number of its item
    drops = {}
    for item in ir.get("items", []):
        found = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        number = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%", item.get("text", ""))
        if found and number:
            drops[found.group(1)] = float(number.group(1))
    missing = [net for net in args.nets.split(",") if net not in drops]
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if missing or figure is None:
        fail(f"no ir_drop_pct for {' '.join(missing) or 'the run'} in {args.report}")
    if abs(max(drops.values()) - figure) > 1e-3 * max(1.0, figure):
        fail(f"the per-net drops {drops} disagree with ir_drop_pct {figure} in {args.report}")

    scaled = {net: args.scale * drop for net, drop in drops.items()}
    verdict = "PASS" if max(scaled.values()) <= args.limit_pct else "FAIL"
    nets = ", ".join(f"{net} {drops[net]:.3g}% x {args.scale:g} = {scaled[net]:.3g}%" for net in sorted(drops))
    print(f"{verdict} ir_margin: {nets} (limit {args.limit_pct:g}%) from run {report.get('name')} "
          f"({report.get('verdict')}), {args.report}")
    return 0 if verdict == "PASS" else 1


sys.exit(main())
