import csv
import sys

from flow_settings import read_settings

BAND = 40.0


# Horizontal bands, each run in the other direction from the one before
def snake(flops, upward):
    bands = {}
    for flop in flops:
        bands.setdefault(int(flop["y"] // BAND), []).append(flop)
    ordered = []
    for index, key in enumerate(sorted(bands, reverse=not upward)):
        ordered += sorted(bands[key], key=lambda flop: flop["x"], reverse=index % 2 == 1)
    return ordered


# Up the west half of the strip and down the east half, so both ends lie at the south edge
def chain_order(flops):
    by_x = sorted(flops, key=lambda flop: flop["x"])
    half = len(by_x) // 2
    return snake(by_x[:half], True) + snake(by_x[half:], False)


def strips(flops, count):
    by_x = sorted(flops, key=lambda flop: flop["x"])
    size, extra = divmod(len(by_x), count)
    groups = []
    start = 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        groups.append(by_x[start:end])
        start = end
    return groups


def move_first_stage_off_end(chain):
    for index in range(len(chain) - 1, -1, -1):
        if not chain[index]["first_stage"]:
            chain.append(chain.pop(index))
            return chain
    raise SystemExit("scan_chains: a chain holds only synchronizer first stages")


def main():
    flops_tsv, chains_tsv = sys.argv[1:3]
    settings = read_settings("flow/settings.tcl")
    with open(flops_tsv) as text:
        flops = list(csv.DictReader(text, delimiter="\t"))
    if not flops:
        raise SystemExit(f"scan_chains: no scan flops in {flops_tsv}")
    for flop in flops:
        flop["x"] = float(flop["x"])
        flop["y"] = float(flop["y"])
        flop["first_stage"] = flop["first_stage"] == "1"

    chains = []
    for clock, count in (("pclk", int(settings["scan_chains_pclk"])), ("rclk", int(settings["scan_chains_rclk"]))):
        members = [flop for flop in flops if flop["clock"] == clock]
        if len(members) < count:
            raise SystemExit(f"scan_chains: {len(members)} {clock} flops for {count} chains")
        for group in strips(members, count):
            chains.append((clock, move_first_stage_off_end(chain_order(group))))
    clocks = {flop["clock"] for flop in flops} - {"pclk", "rclk"}
    if clocks:
        raise SystemExit(f"scan_chains: flops on unexpected clocks {sorted(clocks)}")

    with open(chains_tsv, "w") as out:
        out.write("chain\tposition\tname\tclock\n")
        for index, (clock, chain) in enumerate(chains):
            for position, flop in enumerate(chain):
                out.write(f"{index}\t{position}\t{flop['name']}\t{clock}\n")
    print("scan_chains: " + ", ".join(f"{index}:{clock}:{len(chain)}" for index, (clock, chain) in enumerate(chains)))


main()
