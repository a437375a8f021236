import argparse
import os
import sys

MODES = ["func", "mbist", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
# Checks on the late side, which sign-off lists as setup slack
LATE = {"setup", "recovery", "output setup"}


def fail(text):
    print(f"FAIL timing_correlation: {text}")
    sys.exit(1)


def read_flow(path):
    figures = {}
    endpoints = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not lines or lines[0].split("\t") != ["kind", "side", "value", "endpoint"]:
        fail(f"{path} has no heading")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: cannot read '{line}'")
        kind, side, value, endpoint = fields
        try:
            value = float(value)
        except ValueError:
            fail(f"{path}:{number}: '{value}' is no number")
        if kind in ("wns", "tns"):
            figures[(kind, side)] = value
        elif kind == "endpoint":
            name = endpoint.split(" (")[0]
            endpoints[name] = min(value, endpoints.get(name, value))
        else:
            fail(f"{path}:{number}: unknown kind '{kind}'")
    for key in [("wns", "max"), ("tns", "max"), ("wns", "min"), ("tns", "min")]:
        if key not in figures:
            fail(f"{path} has no {key[0]} for {key[1]}")
    if not endpoints:
        fail(f"{path} lists no endpoints")
    return figures, endpoints


def read_signoff(path):
    late = {}
    early = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 6:
            fail(f"{path}:{number}: cannot read a slack row")
        side, check, slack, endpoint = fields[1], fields[2], fields[4], fields[5]
        try:
            slack = float(slack)
        except ValueError:
            fail(f"{path}:{number}: '{slack}' is no number")
        table = late if side == "max" else early
        if side == "max" and check not in LATE:
            fail(f"{path}:{number}: unknown late check '{check}'")
        table[endpoint] = min(slack, table.get(endpoint, slack))
    if not late or not early:
        fail(f"{path} has no slack rows for both sides")
    return late, early


def summary(table):
    worst = min(table.values())
    total = sum(value for value in table.values() if value < 0)
    return worst, total


def main():
    parser = argparse.ArgumentParser(description="Flow timing against sign-off timing, per mode and corner")
    parser.add_argument("--flow", required=True, help="folder of timing_MODE_CORNER.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=0.020, help="ns")
    args = parser.parse_args()

    print("mode   corner            side   flow WNS  sign-off WNS   diff   flow TNS  sign-off TNS")
    over = []
    for mode in MODES:
        for corner in CORNERS:
            figures, flow_ends = read_flow(os.path.join(args.flow, f"timing_{mode}_{corner}.tsv"))
            late, early = read_signoff(os.path.join(args.signoff, mode, corner, "sta.tsv"))
            for side, table in (("setup", late), ("hold", early)):
                key = "max" if side == "setup" else "min"
                worst, total = summary(table)
                flow_worst = figures[("wns", key)]
                flow_total = figures[("tns", key)]
                difference = flow_worst - worst
                flag = " *" if abs(difference) > args.tolerance else ""
                if flag:
                    over.append(f"{mode} {corner} {side} WNS {difference:+.4f} ns")
                print(f"{mode:6} {corner:17} {side:5} {flow_worst:9.4f} {worst:13.4f} {difference:+7.4f} "
                      f"{flow_total:9.4f} {total:13.4f}{flag}")
            if corner != CORNERS[0]:
                continue
            print(f"\n{mode}, {corner}: the {args.worst} worst setup endpoints of sign-off")
            print("  sign-off     flow     diff  endpoint")
            for endpoint, slack in sorted(late.items(), key=lambda item: item[1])[:args.worst]:
                if endpoint in flow_ends:
                    difference = flow_ends[endpoint] - slack
                    flag = " *" if abs(difference) > args.tolerance else ""
                    if flag:
                        over.append(f"{mode} {corner} {endpoint} {difference:+.4f} ns")
                    print(f"  {slack:8.4f} {flow_ends[endpoint]:8.4f} {difference:+8.4f}  {endpoint}{flag}")
                else:
                    over.append(f"{mode} {corner} {endpoint} not among the flow's listed endpoints")
                    print(f"  {slack:8.4f}        -        -  {endpoint} (not listed by the flow)")
            print()
    print(f"timing_correlation: {len(over)} figures differ by more than {args.tolerance * 1000:.0f} ps")
    for line in over:
        print(f"  {line}")


if __name__ == "__main__":
    main()
