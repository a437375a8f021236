#!/usr/bin/env python3

import argparse
import json
import sys


def fail(message):
    print(f"FAIL eco_tcl: {message}")
    sys.exit(1)


def database_name(name):
    # The netlist escapes a name that holds brackets or dots; the database keeps such a name with
    # its brackets escaped, and a plain bus bit as it is.
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name.strip()


def word(text):
    if any(character in text for character in "{}") or text.endswith("\\"):
        fail(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def net_reference(pin, reference):
    if set(reference) == {"new"}:
        return f"new {word(reference['new'])}"
    if set(reference) == {"old"}:
        if not reference["old"]:
            fail(f"pin {pin} has no net to join")
        return "old {" + " ".join(word(database_name(net)) for net in reference["old"]) + "}"
    if set(reference) == {"clock"}:
        return f"clock {word(reference['clock'])}"
    fail(f"pin {pin} has an unknown net reference {reference}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.patch) as text:
            patch = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"can't read {args.patch}: {error}")
    for key in ("changed", "added_registers", "removed_registers", "cells", "nets", "sweep"):
        if key not in patch:
            fail(f"{args.patch} has no {key}")
    if patch["removed_registers"]:
        fail(f"the patch removes registers, which this stage does not handle: {patch['removed_registers'][:5]}")

    lines = []
    lines.append("set eco_nets {" + " ".join(word(net) for net in patch["nets"]) + "}")
    lines.append("set eco_sweep {" + " ".join(word(database_name(name)) for name in patch["sweep"]) + "}")
    lines.append("set eco_added {" + " ".join(word(database_name(name)) for name in patch["added_registers"]) + "}")
    lines.append("set eco_changed {")
    for item in patch["changed"]:
        lines.append(f"  {{{word(database_name(item['inst']))} {word(item['pin'])} {word(item['net'])}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in patch["cells"]:
        pins = " ".join(f"{word(pin)} {{{net_reference(pin, reference)}}}" for pin, reference in sorted(cell["pins"].items()))
        lines.append(f"  {{{word(database_name(cell['name']))} {word(cell['master'])} {{{pins}}}}}")
    lines.append("}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_tcl: {len(patch['cells'])} cells, {len(patch['nets'])} nets, {len(patch['changed'])} changed pins, "
          f"{len(patch['sweep'])} swept, {len(patch['added_registers'])} added registers")


if __name__ == "__main__":
    main()
