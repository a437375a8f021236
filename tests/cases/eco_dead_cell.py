import json
import re
import sys

# A patch for a routed netlist in which a buffer goes ahead of one scan flop's D, beside an
# inverter on the same net that drives nothing. The layout script must refuse it.
source, target = sys.argv[1:3]
text = open(source).read()
FLOP = re.compile(r"^ sg13g2_sdfrbpq_1 (\\\S+ |\w+) \((.*?)\);", re.M | re.S)
DRIVEN = re.compile(r"\.(?:X|Y|Q)\((\w+)\)")

driven = set(DRIVEN.findall(text))
for flop in FLOP.finditer(text):
    data = re.search(r"\.D\((\w+)\)", flop.group(2))
    if data and data.group(1) in driven and not data.group(1).startswith("shared_tie"):
        break
else:
    sys.exit(f"eco_dead_cell: no scan flop in {source} has a plain, driven D net")

name, net = flop.group(1), data.group(1)
patch = {"old": source, "new": "a patch with one dead cell",
         "changed": [{"inst": name, "pin": "D", "net": "eco_net_1"}],
         "added_registers": [], "removed_registers": [],
         "cells": [{"name": "eco_1", "master": "sg13g2_buf_1",
                    "pins": {"A": {"old": [net]}, "X": {"new": "eco_net_1"}}},
                   {"name": "eco_2", "master": "sg13g2_inv_1",
                    "pins": {"A": {"old": [net]}, "Y": {"new": "eco_net_2"}}}],
         "nets": ["eco_net_1", "eco_net_2"],
         "sweep": []}
with open(target, "w") as out:
    json.dump(patch, out, indent=1)
print(f"eco_dead_cell: a buffer ahead of {name.strip()}/D on {net}, and an inverter on {net} that drives nothing")
