import re
import sys

# A copy of the netlist in which the buffer that drives one output port becomes an inverter of
# the same size. The equivalence check must find the port inverted.
source, target = sys.argv[1:3]
text = open(source).read()
outputs = set()
for declaration in re.finditer(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+);", text, re.M):
    outputs.add(declaration.group(1))

for cell in re.finditer(r"^ sg13g2_buf_(\d+) (\S+) \(([^;]*)\);", text, re.M):
    driven = re.search(r"\.X\((\w+)(?:\[\d+\])?\)", cell.group(3))
    if driven and driven.group(1) in outputs:
        pins = cell.group(3).replace(".X(", ".Y(")
        changed = f" sg13g2_inv_{cell.group(1)} {cell.group(2)} ({pins});"
        text = text[:cell.start()] + changed + text[cell.end():]
        print(f"bad_gate: {cell.group(2)} drives {driven.group(1)} and is now an inverter")
        break
else:
    sys.exit("bad_gate: no buffer drives an output port")
open(target, "w").write(text)
