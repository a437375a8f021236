import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(spare_\w+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
TIE_NET = re.compile(r"spare_\w+_tie_\d+_net")


def fail(text):
    print(f"FAIL strip_spares: {text}")
    sys.exit(1)


def net_pattern(name):
    if name.startswith("\\"):
        return re.compile(re.escape(name.rstrip()) + r"(?= )")
    return re.compile(r"(?<![\w\\$.])" + re.escape(name) + r"(?![\w$])")


def main():
    parser = argparse.ArgumentParser(description="Netlist copy without the unused spare flops")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.netlist} ({error.strerror})")

    # UNUSED SPARE FLOPS
    # A spare flop whose data input is still on its tie holds a constant outside shift and feeds
    # only the next scan input. It is taken out and the chain joined across it.
    joins = {}
    spans = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        if "SCD" not in pins:
            continue
        if not TIE_NET.fullmatch(pins.get("D", "")):
            continue
        if "Q" not in pins or "SCD" not in pins:
            fail(f"{match.group(2)} has no scan input or output net")
        joins[pins["Q"].rstrip()] = pins["SCD"].rstrip()
        spans.append(match.span())
    for start, end in reversed(spans):
        text = text[:start] + text[end:]

    # CHAIN JOINS
    # Neighbouring spares in one chain join through each other.
    for output in list(joins):
        source = joins[output]
        seen = {output}
        while source in joins:
            if source in seen:
                fail(f"the scan chain through {output} loops over spare flops")
            seen.add(source)
            source = joins[source]
        joins[output] = source
    for output, source in joins.items():
        if re.search(r"^\s*(input|output)\b[^;]*" + re.escape(output.lstrip("\\")) + r"\b", text, re.M):
            fail(f"spare flop output {output} is a port")
        declaration = re.compile(r"^\s*wire\s+" + re.escape(output) + r"\s*;\s*\n", re.M)
        text = declaration.sub("", text)
        replacement = source + " " if source.startswith("\\") else source
        text = net_pattern(output).sub(lambda found: replacement, text)

    left = [name for name in re.findall(r"^\s*\w+\s+(spare_\w+_flop)\s*\(", text, re.M)]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"strip_spares: {len(spans)} unused spare flops taken out of {args.netlist}, "
          f"{len(left)} used ones kept")


if __name__ == "__main__":
    main()
