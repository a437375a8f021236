#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter


def fail(message):
    print(f"FAIL metal_wires: {message}")
    sys.exit(1)


def sections(path):
    """The DEF's COMPONENTS, PINS, SPECIALNETS and NETS sections as lists of statements."""
    found = {}
    name = None
    statement = []
    with open(path) as text:
        for line in text:
            head = re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", line)
            if head:
                name = head.group(1)
                found[name] = []
                continue
            if name and line.startswith(f"END {name}"):
                name = None
                continue
            if name:
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    found[name].append(" ".join(statement))
                    statement = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in found:
            fail(f"{path} has no {name} section")
    return found


def nets(statements):
    """Pins and wire pieces of each net, by name. A piece is one ROUTED or NEW stretch."""
    result = {}
    for statement in statements:
        match = re.match(r"- (\S+)(.*);$", statement)
        if not match:
            fail(f"unparsed net statement: {statement[:80]}")
        name, body = match.groups()
        parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", body, maxsplit=1)
        pins = frozenset(re.findall(r"\( (\S+ \S+) \)", re.split(r"\+ ", parts[0])[0]))
        pieces = Counter()
        if len(parts) == 2:
            for piece in re.split(r" NEW ", parts[1].split(" + ")[0]):
                pieces[" ".join(piece.split())] += 1
        result[name] = (pins, pieces)
    return result


def layers_of(piece):
    """Metal layer of a wire piece, and the cut layer of the via that it holds, if any."""
    words = piece.split()
    cuts = [word.split("_")[0] for word in words[1:] if re.match(r"(Top)?Via\d", word)]
    return [words[0]] + cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    lines = []

    # CELLS, PINS AND SUPPLY
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before, after = Counter(start[name]), Counter(final[name])
        if before != after:
            lines.append(f"metal_wires: {name} differs, {sum((before - after).values())} statements "
                         f"only at the start and {sum((after - before).values())} only now")
        else:
            lines.append(f"metal_wires: {name} unchanged, {len(start[name])} statements")

    # SIGNAL NETS
    start_nets, final_nets = nets(start["NETS"]), nets(final["NETS"])
    added = sorted(set(final_nets) - set(start_nets))
    removed = sorted(set(start_nets) - set(final_nets))
    rejoined = []
    rewired = []
    layers = Counter()
    for name in sorted(set(start_nets) & set(final_nets)):
        (pins_before, pieces_before), (pins_after, pieces_after) = start_nets[name], final_nets[name]
        if pins_before != pins_after:
            rejoined.append(name)
        elif pieces_before != pieces_after:
            rewired.append(name)
        for piece in (pieces_before - pieces_after) + (pieces_after - pieces_before):
            layers.update(layers_of(piece))
    for name in added:
        for piece in final_nets[name][1].elements():
            layers.update(layers_of(piece))
    if removed:
        lines.append(f"metal_wires: {len(removed)} nets of the start are gone: {' '.join(removed[:10])}")
    lines.append(f"metal_wires: {len(added)} new nets: {' '.join(added) if added else 'none'}")
    lines.append(f"metal_wires: {len(rejoined)} nets with changed pins, routed again: {' '.join(rejoined) if rejoined else 'none'}")
    lines.append(f"metal_wires: {len(rewired)} other nets with changed wires: {' '.join(rewired[:40]) if rewired else 'none'}"
                 + (" ..." if len(rewired) > 40 else ""))
    lines.append(f"metal_wires: layers with changed wires or vias: {' '.join(sorted(layers)) if layers else 'none'}")
    for layer in sorted(layers):
        lines.append(f"  {layer}: {layers[layer]} pieces added or removed")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
