import argparse
import re
import sys

# Name patterns of the cells that the flow adds, in the order they are matched
ADDED = [
    ("scan ties", r"shared_tie_\d+"),
    ("high-fanout trees", r"fanout_tree_\d+(_inverted)?_(\d+|inverter)"),
    ("clock tree", r"clkbuf_.*|(pclk|rclk)_(trunk_driver|trunk_repeater|region_buffer)_.*|clock_balance\d*"),
    ("port buffers", r"(input|output)\d+"),
    ("hold buffers", r"hold\d+|hold_sram\d+"),
    ("setup repair", r"rebuffer\d+|split\d+|remap\d+"),
    ("load, slew and fanout repair", r"fanout\d+|load_slew\d+|max_cap\d+|max_length\d+|wire\d+"),
    ("antenna diodes", r"ANTENNA_\d+"),
    ("scan outputs", r"scan_out_gate_\d+"),
]
PHYSICAL = re.compile(r"FILLER_.*|TAP_.*|PHY_.*")


def fail(text):
    print(f"FAIL cell_budget: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Placed cells of a final DEF by origin")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True, help="synthesis netlist")
    args = parser.parse_args()

    try:
        design = open(args.def_file).read()
        netlist = open(args.synth).read()
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", design, re.S | re.M)
    if not components:
        fail(f"{args.def_file} has no COMPONENTS section")
    placed = re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M)
    synthesized = set()
    for name in re.findall(r"^\s*sg13g2_\w+\s+(\\\S+|\S+)\s*\(", netlist, re.M):
        synthesized.add(name.lstrip("\\"))
    macros = sum(1 for _, master in placed if master.startswith("RM_IHPSG13"))

    counts = {label: 0 for label, _ in ADDED}
    counts["synthesis cells kept"] = 0
    counts["clock gate copies"] = 0
    unknown = []
    for name, master in placed:
        name = name.replace("\\", "")
        if PHYSICAL.fullmatch(name) or master.startswith("RM_IHPSG13"):
            continue
        if name in synthesized:
            counts["synthesis cells kept"] += 1
            continue
        for label, pattern in ADDED:
            if re.fullmatch(pattern, name):
                counts[label] += 1
                break
        else:
            if name.rsplit("_", 1)[0] in synthesized and "gcp" in master:
                counts["clock gate copies"] += 1
            else:
                unknown.append(name)
    if unknown:
        fail(f"{len(unknown)} placed cells of unknown origin, first {', '.join(unknown[:5])}")

    total = sum(counts.values())
    print(f"cell_budget: {args.def_file}, {len(synthesized)} cells in {args.synth}, {macros} macros")
    for label, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"  {label:36} {count:7,d}  {100 * count / total:5.1f}%")
    print(f"  {'placed cells, without fill and macros':36} {total:7,d}")


if __name__ == "__main__":
    main()
