import collections
import re
import sys

# Copies of a synthesized netlist with one planted change each, for the ECO netlist comparison.
#   gate      A NAND2 that feeds one register's D alone becomes a NOR2. Exactly that D changes.
#   rare      One register's D is XORed with the AND of 32 other registers. Random patterns almost
#             never reach this difference, so only the proof can find it.
#   same      A NAND2 becomes an inverter and a multiplexer of the same function, to be proved equal.
#   unknown   One cell takes a master that the library does not have.
#   undriven  One gate input moves to a net that nothing drives.
#   loop      One gate input moves to the gate's own output.
# The comparison must fail on unknown, undriven and loop.
kind, source, target = sys.argv[1:4]
text = open(source).read()
CELL = re.compile(r"^( +)(sg13g2_\w+|RM_\w+) +(\\\S+|\S+) +\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^(){}]*?)\s*\)")

cells = {}
drivers, loads = {}, collections.defaultdict(list)
for match in CELL.finditer(text):
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
    cells[match.group(3)] = (match, pins)
    for pin, net in pins.items():
        if pin in ("Y", "X", "Q", "L_HI", "L_LO", "GCLK"):
            drivers[net] = match.group(3)
        else:
            loads[net].append((match.group(3), pin))


def register_gate(master):
    for name, (match, pins) in cells.items():
        if match.group(2) != master or len(loads[pins["Y"]]) != 1:
            continue
        user, pin = loads[pins["Y"]][0]
        if cells[user][0].group(2).startswith("sg13g2_dfrbpq") and pin == "D":
            return name, user
    sys.exit(f"eco_bad_patch: no {master} feeds one register D alone")


def ref(net):
    return net + " " if net.startswith("\\") else net


def replace_cell(name, block):
    global text
    match = cells[name][0]
    text = text[:match.start()] + block + text[match.end():]


def add(wires, blocks):
    global text
    first = CELL.search(text).start()
    declared = "".join(f"  wire {wire};\n" for wire in wires)
    text = text[:first] + declared + text[first:]
    text = text.replace("\nendmodule", "\n" + "\n".join(blocks) + "\nendmodule", 1)


def cell(master, name, pins):
    connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
    return f"  {master} {name} (\n{connections}\n  );"


if kind == "gate":
    name, register = register_gate("sg13g2_nand2_1")
    match = cells[name][0]
    replace_cell(name, match.group(0).replace("sg13g2_nand2_1", "sg13g2_nor2_1", 1))
    print(f"eco_bad_patch: {name} is now a NOR2 in the cone of {register}/D")
elif kind == "rare":
    registers = [name for name, (match, pins) in cells.items()
                 if match.group(2).startswith("sg13g2_dfrbpq") and pins.get("Q") and pins["D"] in drivers]
    register, others = registers[0], registers[1:33]
    terms = [ref(cells[name][1]["Q"]) for name in others]
    wires, blocks = [], []
    level = 0
    while len(terms) > 1:
        grouped = []
        for start in range(0, len(terms), 4):
            group = terms[start:start + 4]
            wire = f"eco_case_{level}_{start // 4}"
            pins = dict(zip("ABCD", group))
            pins["X"] = wire
            blocks.append(cell(f"sg13g2_and{len(group)}_1", f"eco_case_and_{level}_{start // 4}", pins))
            wires.append(wire)
            grouped.append(wire)
        terms, level = grouped, level + 1
    data = cells[register][1]["D"]
    blocks.append(cell("sg13g2_xor2_1", "eco_case_xor", {"A": ref(data), "B": terms[0], "X": "eco_case_d"}))
    wires.append("eco_case_d")
    match = cells[register][0]
    replace_cell(register, match.group(0).replace(f".D({data}", ".D(eco_case_d ", 1))
    add(wires, blocks)
    print(f"eco_bad_patch: {register}/D differs only when {len(others)} other registers are all 1")
elif kind == "same":
    name, register = register_gate("sg13g2_nand2_1")
    pins = cells[name][1]
    ties = [net for net, driver in drivers.items() if cells[driver][0].group(2) == "sg13g2_tiehi"]
    if not ties:
        sys.exit("eco_bad_patch: no tie-high cell to reuse")
    block = "\n".join([cell("sg13g2_inv_1", "eco_case_inv", {"A": ref(pins["B"]), "Y": "eco_case_b_n"}),
                       cell("sg13g2_mux2_1", name, {"S": ref(pins["A"]), "A0": ref(ties[0]), "A1": "eco_case_b_n", "X": ref(pins["Y"])})])
    replace_cell(name, block)
    add(["eco_case_b_n"], [])
    print(f"eco_bad_patch: {name} is now an inverter and a multiplexer in the cone of {register}/D")
elif kind == "unknown":
    name, register = register_gate("sg13g2_nand2_1")
    replace_cell(name, cells[name][0].group(0).replace("sg13g2_nand2_1", "sg13g2_nand2_7", 1))
    print(f"eco_bad_patch: {name} has the unknown master sg13g2_nand2_7")
elif kind == "undriven":
    name, register = register_gate("sg13g2_nand2_1")
    match, pins = cells[name]
    replace_cell(name, re.sub(r"\.A\([^()]*\)", ".A(eco_case_floating)", match.group(0), count=1))
    add(["eco_case_floating"], [])
    print(f"eco_bad_patch: {name}/A reads a net that nothing drives")
elif kind == "loop":
    name, register = register_gate("sg13g2_nand2_1")
    match, pins = cells[name]
    replace_cell(name, re.sub(r"\.A\([^()]*\)", f".A({ref(pins['Y'])})", match.group(0), count=1))
    print(f"eco_bad_patch: {name}/A reads its own output")
else:
    sys.exit(f"eco_bad_patch: unknown case {kind}")
open(target, "w").write(text)
