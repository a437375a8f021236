import csv
import re
import sys

# Copies of a stitched netlist with one planted fault each:
#   scan   the scan input of the flop halfway along chain 2 is tied low, which cuts the chain;
#   reset  the flop behind out_valid gets no clock and no reset, so out_valid stays unknown.
kind, source, chains, target = sys.argv[1:5]
text = open(source).read()


def instance(pattern):
    found = re.search(r"\n *sg13g2_\w+ +" + pattern + r" *\(.*?\);", text, re.S)
    if not found:
        sys.exit(f"bad_netlist: no instance matches {pattern}")
    return found


def replace_pin(block, pin, value):
    changed, count = re.subn(r"\." + pin + r"\([^()]*(\([^()]*\))?[^()]*\)", f".{pin}({value})", block, count=1)
    if count != 1:
        sys.exit(f"bad_netlist: no pin {pin} in {block[:80]}")
    return changed


if kind == "scan":
    with open(chains) as rows:
        order = [row for row in csv.DictReader(rows, delimiter="\t") if row["chain"] == "2"]
    name = order[len(order) // 2]["name"].replace("\\", "")
    found = instance(re.escape("\\" + name))
    block = replace_pin(found.group(0), "SCD", "1'b0")
elif kind == "reset":
    # The flop may sit behind a port buffer.
    net = "out_valid"
    buffer = re.search(r"\n *sg13g2_buf_\d+ +\S+ *\(\s*\.A\(([^()]+)\)\s*,\s*\.X\(out_valid\)\);", text)
    if buffer:
        net = buffer.group(1).strip()
    found = instance(r"\S+(?= *\(\.Q\(" + re.escape(net) + r"\)\s*,)")
    block = replace_pin(replace_pin(found.group(0), "CLK", "1'b0"), "RESET_B", "1'b1")
else:
    sys.exit(f"bad_netlist: unknown fault {kind}")

open(target, "w").write(text[:found.start()] + block + text[found.end():])
