import os
import re
import sys

# Four spare patches that the metal-only stage must refuse, made from a routed netlist: a spare row
# on a functional inverter, a spare row on a missing instance, a functional input moved to an old
# net, and one moved to a new net that nothing drives.
source, folder = sys.argv[1:3]
text = open(source).read()
INVERTER = re.compile(r"^ sg13g2_inv_1 (\w+) \((.*?)\);", re.M | re.S)

inverters = []
for found in INVERTER.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\((\w+)\)", found.group(2)))
    if not found.group(1).startswith("spare_") and "A" in pins and "Y" in pins:
        inverters.append((found.group(1), pins))
if len(inverters) < 2:
    sys.exit(f"metal_bad_patch: fewer than two functional inverters with plain names in {source}")
(name, pins), (_, other_pins) = inverters[:2]
input_net, other_net = pins["A"], other_pins["Y"]

patches = {
    "functional": f"spare {name} A {other_net}\n",
    "missing": f"spare spare_z99_nand2_0 A {other_net}\n",
    "old_net": f"move {name} A {other_net}\n",
    "undriven": f"new metal_bad_net\nmove {name} A metal_bad_net\n",
}
os.makedirs(folder, exist_ok=True)
for kind, rows in patches.items():
    with open(os.path.join(folder, f"{kind}.metal"), "w") as out:
        out.write(rows)
print(f"metal_bad_patch: {len(patches)} patches on {name} (A on {input_net}) and {other_net} in {folder}")
