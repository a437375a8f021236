import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Supply pins of a DEF as the [power] sources of a sign-off configuration")
parser.add_argument("def_file")
parser.add_argument("--check", metavar="TOML", help="fail unless this configuration holds the same sources")
args = parser.parse_args()

try:
    with open(args.def_file) as text:
        design = text.read()
except OSError as error:
    sys.exit(f"FAIL supply_sources: cannot read {args.def_file}: {error.strerror}")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", design, re.S | re.M).group(1)
lines = []
for net in ("VDD", "VSS"):
    block = re.search(r"- %s \+ NET %s .*?;" % (net, net), pins, re.S)
    if not block:
        sys.exit(f"FAIL supply_sources: no {net} pin in {args.def_file}")
    ports = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ \w+ \( (-?\d+) (-?\d+) \)",
                       block.group(0))
    points = []
    for layer, x0, y0, x1, y1, x, y in ports:
        middle_x = (int(x) + (int(x0) + int(x1)) / 2) / units
        middle_y = (int(y) + (int(y0) + int(y1)) / 2) / units
        points.append(f'["{layer}", {middle_x:.2f}, {middle_y:.2f}]')
    lines.append(f"sources.{net} = [" + ", ".join(points) + "]")

if not args.check:
    print("\n".join(lines))
    sys.exit(0)
with open(args.check) as text:
    written = [line.strip() for line in text if line.startswith("sources.")]
if written != lines:
    print(f"FAIL supply_sources: {args.check} does not hold the supply pins of {args.def_file}; they are")
    print("\n".join(lines))
    sys.exit(1)
print(f"PASS supply_sources: {args.check} holds the supply pins of {args.def_file}")
