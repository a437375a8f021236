import argparse
import hashlib
import json
import os
import re
import sys

# Units of the registers, clock gates and macros by instance name, first match wins
UNITS = [
    ("SRAM macros", r"u_memory_side\.(u_store\d\.u_macro\d|u_phase\d\.u_macro)\.u_macro$"),
    ("SRAM capture registers", r"u_memory_side\.(u_store\d\.gen_capture\[\d+\]\.|u_phase\d\.read_data\[)"),
    ("line store read mux", r"u_memory_side\.u_store\d\.read_data\["),
    ("mapper", r"u_line_path\.u_mapper\d\."),
    ("window bank", r"u_line_path\.gen_window\[\d+\]\."),
    ("tap select and FIR", r"u_line_path\.gen_lane\[\d+\]\.(u_tap_select|u_fir)\."),
    ("blend", r"u_line_path\.u_blend\."),
    ("memory BIST", r"u_memory_side\.u_mbist\."),
    ("memory side logic", r"u_memory_side\.(u_sensor\d\.|u_row_align\.|u_store\d\.|u_phase\d\.|table_select_delay\[)"),
    ("control and ring side",
     r"(u_line_path\.u_sequencer|u_regs|u_ring|u_sync_\w+|u_[pr]rst_sync)\.|pclk_reset_level\$"),
    ("spare cells", r"spare_"),
]
PORTS = [
    ("sensor inputs", r"sensor_"),
    ("pixel outputs", r"out_"),
    ("ring ports", r"ring_"),
    ("scan ports", r"scan_|test_mode$"),
    ("clocks and resets", r"[pr]clk$|[pr]rst_n$"),
]
SEQUENTIAL = r"sg13g2_(sdf|df|dlh|dll|slgcp)\w*$|RM_IHPSG13_\w+$"

# Path classes in table order. A path is classed by its ports and macros first, then by the unit of
# its endpoint.
CLASSES = ["SRAM read", "SRAM inputs", "line store read mux", "mapper", "window bank", "tap select and FIR",
           "blend", "sensor input", "pixel output", "memory side logic", "memory BIST", "control and ring side",
           "reset recovery", "scan data inputs", "crossings and reset ports"]
# A path into a capture register that does not start at a macro ends at a clock gate enable.
# A spare flop's data input is tied, so it ends only scan paths.
UNIT_CLASS = {"SRAM capture registers": "memory side logic", "spare cells": "scan data inputs"}

SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER = "fast_1p32V_m40C"
UNCERTAINTY = 0.225
DERATE = 1.05
BUDGETS = {"sensor_": 3.0, "out_": 3.75}


def fail(text):
    print(f"FAIL speed_study: {text}")
    sys.exit(1)


def read_rows(path, heading):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not lines or lines[0].split("\t") != heading:
        fail(f"{path} has no heading {' '.join(heading)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(heading):
            fail(f"{path}:{number}: cannot read '{line}'")
        rows.append((number, fields))
    return rows


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line}: '{text}' is no number")


def unit_of(name, table):
    for unit, pattern in table:
        if re.match(pattern, name):
            return unit
    return None


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    instances = re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    ports = re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M)
    if not instances or not ports:
        fail(f"{path} has no cell instances or no ports")
    units = {unit: 0 for unit, _ in UNITS + PORTS}
    macros = {}
    unclassified = []
    for master, name in instances:
        name = name.lstrip("\\")
        if not re.match(SEQUENTIAL, master):
            continue
        unit = unit_of(name, UNITS)
        if unit is None:
            unclassified.append(f"{name} ({master})")
            continue
        units[unit] += 1
        if master.startswith("RM_"):
            if unit != "SRAM macros":
                fail(f"macro {name} is not named as a macro")
            macros[name] = master
    for high, low, name in ports:
        unit = unit_of(name, PORTS)
        if unit is None:
            unclassified.append(f"port {name}")
            continue
        units[unit] += abs(int(high) - int(low)) + 1 if high else 1
    return units, macros, unclassified


def path_class(start, end, start_clock, end_clock, macros):
    start_cell = start.rsplit("/", 1)[0] if "/" in start else None
    end_cell = end.rsplit("/", 1)[0] if "/" in end else None
    if start_cell is None and re.match(r"[pr]rst_n$", start):
        return "crossings and reset ports"
    if start_clock and end_clock and start_clock != end_clock:
        return "crossings and reset ports"
    if start_cell in macros:
        return "SRAM read"
    if end_cell in macros:
        return "SRAM inputs"
    # The scan flops' data and reset pins are timed in every mode, and form classes of their own.
    if end.endswith("/SCD"):
        return "scan data inputs"
    if end.endswith("/RESET_B"):
        return "reset recovery"
    if start_cell is None and start.startswith("sensor_"):
        return "sensor input"
    if end_cell is None and end.startswith("out_"):
        return "pixel output"
    if (start_cell is None and start.startswith("ring_")) or (end_cell is None and end.startswith("ring_")):
        return "control and ring side"
    if end_cell is None:
        return None
    unit = unit_of(end_cell, UNITS)
    return UNIT_CLASS.get(unit, unit)


def read_session(work, mode, corner, periods):
    path = os.path.join(work, f"session_{mode}_{corner}.tsv")
    rows = read_rows(path, ["kind", "period", "name", "value", "detail"])
    if not rows or rows[-1][1][0] != "end":
        fail(f"{path} does not end, the session stopped")
    session = {"wns": {}, "tns": {}, "paths": {}, "budget": [], "sram": []}
    for line, (kind, period, name, value, detail) in rows[:-1]:
        if kind in ("wns", "tns", "paths"):
            session[kind][(period, name)] = number(path, line, value)
        elif kind == "budget":
            found = re.fullmatch(r"uncertainty (\S+)", detail)
            if not found:
                fail(f"{path}:{line}: cannot read '{detail}'")
            session["budget"].append((period, name, number(path, line, value), number(path, line, found.group(1))))
        elif kind == "sram":
            found = re.fullmatch(r"(\S+) (\S+) rise (\S+) fall (\S+) slew (\S+) load (\S+)", detail)
            if not found:
                fail(f"{path}:{line}: cannot read '{detail}'")
            session["sram"].append((name, found.group(1), found.group(2), number(path, line, value),
                                    *(number(path, line, text) for text in found.groups()[2:])))
        else:
            fail(f"{path}:{line}: unknown kind '{kind}'")
    for period in periods:
        for check in ("max", "min"):
            for kind in ("wns", "tns", "paths"):
                if (period, check) not in session[kind]:
                    fail(f"{path} has no {kind} {check} at {period} ns")
    return session


def read_endpoints(work, mode, corner, periods, macros, session):
    path = os.path.join(work, f"endpoints_{mode}_{corner}.tsv")
    rows = read_rows(path, ["period", "check", "slack", "start", "end", "start_clock", "end_clock"])
    worst = {}
    counts = {}
    for line, (period, check, slack, start, end, start_clock, end_clock) in rows:
        if period not in periods or check not in ("max", "min"):
            fail(f"{path}:{line}: unknown period or check")
        slack = number(path, line, slack)
        kind = path_class(start, end, start_clock, end_clock, macros)
        if kind is None:
            fail(f"{path}:{line}: no class for {start} to {end}")
        counts[(period, check)] = counts.get((period, check), 0) + 1
        key = (period, check, end, kind)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, start)
    for period in periods:
        for check in ("max", "min"):
            if counts.get((period, check), 0) != session["paths"][(period, check)]:
                fail(f"{path} has {counts.get((period, check), 0)} {check} paths at {period} ns, the session wrote "
                     f"{session['paths'][(period, check)]:.0f}")
    return worst


def class_table(worst, period, check):
    table = {kind: [None, 0, 0, "", "", ""] for kind in CLASSES}
    for (at, side, end, kind), (slack, start) in worst.items():
        if at != period or side != check:
            continue
        entry = table[kind]
        if entry[0] is None or slack < entry[0]:
            entry[0] = slack
            entry[3] = f"{start} to {end}"
            entry[4:] = [start, end]
        entry[1] += slack < 0
        entry[2] += 1
    return table


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Worst slack and failing endpoints per path class at each pclk period")
    parser.add_argument("--work", required=True, help="folder of the timing sessions")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True, help="DEF that the sessions timed")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run of that layout")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--control", required=True, help="period of the sign-off run")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    args = parser.parse_args()
    if args.control not in args.periods:
        fail(f"the control period {args.control} is not among {' '.join(args.periods)}")

    units, macros, unclassified = read_netlist(args.netlist)
    out = []
    out.append(f"Registers, clock gates, macros and ports of {args.netlist} by name")
    for unit, count in units.items():
        out.append(f"  {unit:24} {count:6}")
    out.append(f"  {'unclassified':24} {len(unclassified):6}")
    if unclassified:
        print("\n".join(out + [f"    {name}" for name in unclassified]))
        fail(f"{len(unclassified)} instances or ports of {args.netlist} match no unit")

    # CONTROL AGAINST SIGN-OFF
    try:
        report = json.load(open(args.signoff))
        figures = report["figures"]
        judged = [sha for path, sha in report.get("inputs", {}).items() if path.endswith(".def")]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {args.signoff} ({error})")
    if digest(args.layout) not in judged:
        fail(f"{args.signoff} did not judge {args.layout}")

    sessions = {}
    worst = {}
    for mode in args.modes:
        for corner in (SETUP_CORNER, HOLD_CORNER):
            sessions[(mode, corner)] = read_session(args.work, mode, corner, args.periods)
            worst[(mode, corner)] = read_endpoints(args.work, mode, corner, args.periods, macros,
                                                   sessions[(mode, corner)])

    out.append("")
    out.append(f"Control at {args.control} ns against {args.signoff}")
    for mode in args.modes:
        for check, corner, name in (("max", SETUP_CORNER, "setup"), ("min", SETUP_CORNER, "hold"),
                                    ("min", HOLD_CORNER, "hold")):
            key = f"{name}_slack_{mode}_{corner}_ns"
            if key not in figures:
                fail(f"{args.signoff} has no figure {key}")
            ours = sessions[(mode, corner)]["wns"][(args.control, check)]
            gap = (ours - figures[key]) * 1000
            out.append(f"  {mode:6} {name:5} {corner:16} {ours:+.4f} ns, sign-off {figures[key]:+.4f} ns, "
                       f"{gap:+.1f} ps")
            if abs(gap) > args.tolerance_ps:
                print("\n".join(out))
                fail(f"{mode} {name} at {corner} is {gap:+.1f} ps from sign-off, over {args.tolerance_ps} ps")

    # PORT BUDGETS
    for (mode, corner), session in sessions.items():
        for period in args.periods:
            ports = [row for row in session["budget"] if row[0] == period]
            if len(ports) != units["sensor inputs"] + units["pixel outputs"]:
                fail(f"{mode} {corner} at {period} ns read the budget of {len(ports)} ports, the netlist has "
                     f"{units['sensor inputs'] + units['pixel outputs']}")
            for _, port, delay, uncertainty in ports:
                budget = next(value for prefix, value in BUDGETS.items() if port.startswith(prefix))
                if abs(delay - budget) > 1e-4 or abs(uncertainty - UNCERTAINTY) > 1e-4:
                    fail(f"{mode} {corner} at {period} ns: {port} has {delay} ns external delay and {uncertainty} ns "
                         f"uncertainty, not {budget} and {UNCERTAINTY}")
    out.append("")
    out.append(f"Every sensor input and pixel output kept {BUDGETS['sensor_']} and {BUDGETS['out_']} ns of external "
               f"delay and {UNCERTAINTY} ns of setup uncertainty at every period")

    # SRAM CLOCK TO OUTPUT
    out.append("")
    out.append(f"SRAM clock to output at {SETUP_CORNER}, worst pin of each macro type (Liberty at this layout's "
               f"slew and load), and what it leaves of each period after {UNCERTAINTY} ns uncertainty and the "
               f"{DERATE} derate")
    arcs = {}
    for (mode, corner), session in sessions.items():
        for name, master, pin, delay, rise, fall, slew, load in session["sram"]:
            if name not in macros:
                fail(f"{mode} {corner}: {name} is no macro of the netlist")
            if master not in arcs or delay > arcs[master][0]:
                arcs[master] = (delay, pin, slew, load)
    if set(arcs) != set(macros.values()):
        fail(f"no clock-to-output arc for {' '.join(sorted(set(macros.values()) - set(arcs)))}")
    for master, (delay, pin, slew, load) in sorted(arcs.items()):
        left = "  ".join(f"{period} ns {float(period) - UNCERTAINTY - DERATE * delay:+.3f}" for period in args.periods)
        out.append(f"  {master} {delay:.3f} ns ({DERATE * delay:.3f} derated) at {pin}, clock slew {slew:.3f} ns, "
                   f"load {load * 1000:.1f} fF")
        out.append(f"      left: {left}")
        for mode in args.modes:
            reads = []
            for period in args.periods:
                slacks = [slack for (at, side, _, kind), (slack, start) in worst[(mode, SETUP_CORNER)].items()
                          if at == period and side == "max" and kind == "SRAM read"
                          and macros.get(start.rsplit("/", 1)[0]) == master]
                reads.append(f"{period} ns {min(slacks):+.3f}" if slacks else f"{period} ns none")
            out.append(f"      worst read to capture in {mode}: {'  '.join(reads)}")

    # CLASS TABLES
    # The worst path of every class also goes to worst_paths.tsv, for make speed-paths.
    worst_rows = ["mode\tcheck\tperiod\tclass\tslack\tstart\tend"]
    for mode in args.modes:
        for check, corner, name in (("max", SETUP_CORNER, "setup"), ("min", HOLD_CORNER, "hold")):
            tables = {period: class_table(worst[(mode, corner)], period, check) for period in args.periods}
            out.append("")
            out.append(f"{mode} {name} at {corner}: worst slack (ns), failing and timed endpoints")
            out.append(f"  {'class':26}" + "".join(f"{period + ' ns':>24}" for period in args.periods))
            for kind in CLASSES:
                cells = []
                for period in args.periods:
                    slack, failing, timed, _, start, end = tables[period][kind]
                    cells.append("no path" if slack is None else f"{slack:+.3f} {failing:5}/{timed:<5}")
                    if slack is not None:
                        worst_rows.append(f"{mode}\t{check}\t{period}\t{kind}\t{slack:.4f}\t{start}\t{end}")
                out.append(f"  {kind:26}" + "".join(f"{cell:>24}" for cell in cells))
            session = sessions[(mode, corner)]
            out.append(f"  {'worst, total':26}" + "".join(
                f"{session['wns'][(period, check)]:+.3f} {session['tns'][(period, check)]:+9.3f}".rjust(24)
                for period in args.periods))
            for period in args.periods:
                failing = [kind for kind in CLASSES if tables[period][kind][1]]
                if failing:
                    out.append(f"  worst path of each failing class at {period} ns")
                for kind in failing:
                    out.append(f"    {kind:26} {tables[period][kind][0]:+.3f}  {tables[period][kind][3]}")

    text = "\n".join(out)
    print(text)
    with open(os.path.join(args.work, "summary.txt"), "w") as summary:
        summary.write(text + "\n")
    with open(os.path.join(args.work, "worst_paths.tsv"), "w") as table:
        table.write("\n".join(worst_rows) + "\n")
    print(f"speed_study: {len(sessions)} sessions at {' '.join(args.periods)} ns, summary in "
          f"{os.path.join(args.work, 'summary.txt')}")


if __name__ == "__main__":
    main()
