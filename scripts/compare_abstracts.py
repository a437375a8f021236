import argparse
import re
import sys


def fail(text):
    print(f"FAIL compare_abstracts: {text}")
    sys.exit(1)


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)", text)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for found in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1\b", text, re.S):
        name, body = found.groups()
        direction = re.search(r"DIRECTION (\S+)", body)
        use = re.search(r"USE (\S+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            named = re.match(r"\s*LAYER (\S+)", line)
            rect = re.match(r"\s*RECT (.+);", line)
            if named:
                layer = named.group(1)
            if rect:
                if layer is None:
                    fail(f"{path}: a shape of pin {name} has no layer")
                shapes.append((layer, " ".join(rect.group(1).split())))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "", sorted(shapes))
    if not pins:
        fail(f"{path} has no pins")
    blockage = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", text, re.S)
    blocked = sorted(set(re.findall(r"LAYER (\S+)", blockage.group(1)))) if blockage else []
    return size.groups(), pins, blocked


def main():
    parser = argparse.ArgumentParser(description="Outline, pins, pin layers, supply taps and blocked layers of two abstracts")
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old_size, old_pins, old_blocked = read_abstract(args.old)
    new_size, new_pins, new_blocked = read_abstract(args.new)

    differences = []
    if old_size != new_size:
        differences.append(f"size {' x '.join(old_size)} against {' x '.join(new_size)}")
    for name in sorted(set(old_pins) ^ set(new_pins)):
        differences.append(f"pin {name} is in only one abstract")
    for name in sorted(set(old_pins) & set(new_pins)):
        if old_pins[name] != new_pins[name]:
            differences.append(f"pin {name} differs in direction, use, layer or shape")
    if old_blocked != new_blocked:
        differences.append(f"blocked layers {old_blocked} against {new_blocked}")

    supplies = sorted(name for name, pin in new_pins.items() if pin[1] in ("POWER", "GROUND"))
    layers = sorted({shape[0] for pin in new_pins.values() for shape in pin[2]})
    taps = ", ".join(f"{name} {len(new_pins[name][2])} on {'/'.join(sorted({s[0] for s in new_pins[name][2]}))}"
                     for name in supplies)
    print(f"compare_abstracts: {len(new_pins)} pins on {', '.join(layers)}; supply taps {taps}; "
          f"blocked {', '.join(new_blocked)}")
    if differences:
        for line in differences:
            print(f"  {line}")
        fail(f"{len(differences)} differences between {args.old} and {args.new}")
    print(f"PASS compare_abstracts: {args.new} has the outline, pins, pin layers, supply taps and blocked layers of {args.old}")


if __name__ == "__main__":
    main()
