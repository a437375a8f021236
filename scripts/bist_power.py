import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

import bist_energy
from simulation import design_files, model_files, simulate

WINDOW = "scripts/bist_window.sv"
MACROS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
CORNER = "typ_1p20V_25C"
SUPPLY = 1.2
GROUPS = ["sensor 0 line stores", "sensor 1 line stores", "sensor 2 line stores", "sensor 3 line stores",
          "both phase tables"]


class CheckError(Exception):
    pass


def read_report(path, def_path):
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path} ({error})")
    checks = report.get("checks", {})
    power = checks.get("power", {})
    figures = power.get("figures", {})
    values = {name: figures.get(name, {}).get("value") for name in ("power_mw", "macro_power_mw")}
    if power.get("status") not in ("pass", "fail") or None in values.values():
        raise CheckError(f"no virus power in {path} (power check {power.get('status', 'not run')})")
    window = [report.get("figures", {}).get(name) for name in ("bench_virus_start_ns", "bench_virus_end_ns")]
    if None in window:
        raise CheckError(f"no virus window in {path}")
    drops = {}
    ir = checks.get("ir", {})
    for item in ir.get("items", []):
        found = re.fullmatch(r"drop/(VDD|VSS)", item.get("name", ""))
        value = re.search(r"([\d.]+) mV", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    if ir.get("status") not in ("pass", "fail") or set(drops) != {"VDD", "VSS"}:
        raise CheckError(f"no virus drop per rail in {path} (ir check {ir.get('status', 'not run')})")
    # A report of an ECO also names its start layout, so the layout is found by its path.
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    signed = os.path.normpath(def_path)
    if signed not in layouts:
        raise CheckError(f"{path} names {' '.join(layouts) or 'no layout'} among its inputs, not {def_path}")
    with open(def_path, "rb") as layout:
        digest = hashlib.sha256(layout.read()).hexdigest()
    if digest != report["inputs"][signed]:
        raise CheckError(f"{def_path} is not the layout that {path} signed")
    return values["power_mw"], values["macro_power_mw"], window, drops


def count_activity(vcd_path, windows, scope):
    """Toggles and high time of every bit under the scope, in each window (start_ps, end_ps]."""
    names = {}
    widths = {}
    path = []
    with open(vcd_path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var" and words[1] != "parameter":
                if path[:len(scope)] != scope or "u_count" in path:
                    continue
                width, code, name = int(words[2]), words[3], words[4]
                prefix = ".".join(path[len(scope):] + [name])
                if width == 1 and (len(words) < 7 or words[5] == "$end"):
                    bits = [prefix]
                else:
                    found = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", words[5])
                    high, low = (int(found.group(1)), int(found.group(2))) if found else (width - 1, 0)
                    step = -1 if high >= low else 1
                    bits = [f"{prefix}[{index}]" for index in range(high, low + step, step)]
                names.setdefault(code, []).append(bits)
                widths[code] = width
            elif words[0] == "$enddefinitions":
                break

        first = min(start for start, _ in windows)
        last = max(end for _, end in windows)
        state = {code: ["x"] * width for code, width in widths.items()}
        toggles = {code: [[0] * width for _ in windows] for code, width in widths.items()}
        high = {code: [[0] * width for _ in windows] for code, width in widths.items()}
        since = {code: [first] * width for code, width in widths.items()}
        now = 0

        def change(code, values):
            values = values.rjust(widths[code], "0" if values[0] in "01" else values[0])[-widths[code]:]
            old = state[code]
            for bit, value in enumerate(values):
                if value == old[bit]:
                    continue
                for index, (start, end) in enumerate(windows):
                    if old[bit] == "1":
                        high[code][index][bit] += max(0, min(now, end) - max(since[code][bit], start))
                    if start < now <= end and value in "01" and old[bit] in "01":
                        toggles[code][index][bit] += 1
                since[code][bit] = now
                old[bit] = value

        for line in vcd:
            if line[0] == "#":
                now = int(line[1:])
                if now > last:
                    break
            elif line[0] in "01xzXZ":
                code = line[1:].strip()
                if code in state:
                    change(code, line[0].lower())
            elif line[0] in "bB":
                values, code = line[1:].split()
                if code in state:
                    change(code, values.lower())
        if now < last:
            raise CheckError(f"{vcd_path} ends at {now} ps, before the window ends at {last} ps")

    tables = []
    for index, (start, end) in enumerate(windows):
        rows = []
        for code, groups in names.items():
            for bit in range(widths[code]):
                on = high[code][index][bit]
                if state[code][bit] == "1":
                    on += max(0, end - max(since[code][bit], start))
                for bits in groups:
                    rows.append((bits[bit], toggles[code][index][bit] * 1000.0 / (end - start), on / (end - start)))
        tables.append(rows)
    return tables


def supply_sources(def_path, size):
    result = subprocess.run([sys.executable, "scripts/supply_sources.py", def_path], capture_output=True, text=True)
    sources = {}
    for net, volts in (("VDD", SUPPLY), ("VSS", 0.0)):
        line = next((line for line in result.stdout.splitlines() if line.startswith(f"sources.{net} = ")), None)
        if result.returncode or not line:
            raise CheckError(f"no {net} supply pins in {def_path} ({result.stdout.strip() or result.stderr.strip()})")
        points = json.loads(line.split("=", 1)[1])
        if len(points) != 5 or any(layer != "TopMetal2" for layer, _x, _y in points):
            raise CheckError(f"{def_path}: {net} has {len(points)} pins, expected five on TopMetal2")
        sources[net] = [f"{x:.2f}, {y:.2f}, {size:g}, {volts:g}" for _layer, x, y in points]
    return sources


def worst_drop(path, net):
    try:
        with open(path) as text:
            rows = list(csv.DictReader(text))
        volts = [float(row["Voltage"]) for row in rows]
    except (OSError, KeyError, ValueError) as error:
        raise CheckError(f"no voltages in {path} ({error})")
    if not volts:
        raise CheckError(f"no voltages in {path}")
    rail = SUPPLY if net == "VDD" else 0.0
    return max(abs(rail - value) for value in volts) * 1e3


def run_simulation(args, name, plusargs):
    work = os.path.join(args.work, name)
    with open(args.design) as text:
        bench = json.load(text)["bench"]
    files = model_files(args.design) + design_files(args.design) + bench["files"] + [WINDOW]
    folders = [f"+incdir+{folder}" for folder in bench["inc"]]
    status, output = simulate(args.simulator, "stw_tb", files, work,
                              folders + ["--top", "stw_bist_window"] + plusargs + [f"+period_ns={args.period:g}"])
    if status is None:
        raise CheckError(output)
    if status != 0 or "BENCH PASS" not in output:
        raise CheckError(f"the {name} run did not pass (exit {status}), see {work}/stw_tb.log")
    window = {key: float(value) for key, value in re.findall(r"^WINDOW (\w+)_ns ([\d.]+)", output, re.M)}
    slots = {int(slot): float(value) for slot, value in re.findall(r"^SLOT (\d+) start_ns ([\d.]+)", output, re.M)}
    if set(window) != {"start", "end"} or not slots:
        raise CheckError(f"no window in the {name} run, see {work}/stw_tb.log")
    return output, window, slots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period", type=float, required=True, help="pclk period in ns, passed last as +period_ns")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--source-size", type=float, default=10.0)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        return check(args)
    except CheckError as error:
        print(f"FAIL bist_power: {error}")
        return 1


def check(args):
    # INPUTS
    # The platform's Liberty, as sign-off's power check reads it
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
    liberty = {macro: f"{folder}/{macro}_{CORNER}.lib" for macro in MACROS}
    views = [f"{folder}/sg13g2_stdcell_{CORNER}.lib"] + list(liberty.values())
    missing = [path for path in [args.def_file, args.spef, args.report, "constraints/func.sdc"] + views
               if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing {' '.join(missing)}")
    virus_total, virus_macro_timer, virus_window, virus_drops = read_report(args.report, args.def_file)
    sources = supply_sources(args.def_file, args.source_size)
    try:
        masters = bist_energy.macro_masters(args.def_file)
    except ValueError as error:
        raise CheckError(str(error))
    os.makedirs(args.work, exist_ok=True)

    # SIMULATION
    vcd = os.path.join(args.work, "bist", "bist.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    bist_log, window, slots = run_simulation(args, "bist", ["+test=bist", f"+vcd={vcd}"])
    if sorted(slots) != list(range(len(GROUPS))) or not os.path.isfile(vcd):
        raise CheckError(f"the BIST run gave slots {sorted(slots)} and {'a' if os.path.isfile(vcd) else 'no'} dump")
    virus_log, _, _ = run_simulation(args, "virus", ["+test=workload", f"+from_ns={virus_window[0]}",
                                                             f"+to_ns={virus_window[1]}"])
    figures = [float(value) for value in re.findall(r"^FIGURE virus_(?:start|end)_ns ([\d.]+)", virus_log, re.M)]
    if figures != virus_window:
        raise CheckError(f"the workload run's virus window {figures} differs from the report's {virus_window}")

    # WINDOWS
    bounds = [slots[slot] for slot in range(len(GROUPS))] + [window["end"]]
    windows = {"bist": (window["start"], window["end"], list(range(len(GROUPS))))}
    for slot in range(len(GROUPS)):
        windows[f"group{slot}"] = (bounds[slot], bounds[slot + 1], [slot])

    # MACRO ENERGY
    try:
        priced = bist_energy.price_windows(bist_log.splitlines(), masters, liberty,
                                           {name: span[2] for name, span in windows.items()}, args.period)
        virus = bist_energy.price_windows(virus_log.splitlines(), masters, liberty, {"virus": [0]}, args.period)["virus"]
    except (ValueError, bist_energy.LibertyError, OSError) as error:
        raise CheckError(f"macro pricing: {error}")
    spans = {name: span[:2] for name, span in windows.items()}
    spans["virus"] = virus_window
    for name, (start, end) in spans.items():
        expected = round((end - start) / args.period)
        counted = {item["cycles"] for item in (virus if name == "virus" else priced[name]).values()}
        if counted != {expected}:
            raise CheckError(f"window {name}: macros counted {sorted(counted)} cycles, the window holds {expected}")
    with open(os.path.join(args.work, "macro_energy.json"), "w") as text:
        json.dump({"virus": virus, **priced}, text, indent=1)

    # ACTIVITY
    names = list(windows)
    tables = count_activity(vcd, [(round(windows[name][0] * 1000), round(windows[name][1] * 1000)) for name in names],
                            ["stw_tb", "dut"])
    for name, rows in zip(names, tables):
        with open(os.path.join(args.work, f"{name}.activity"), "w") as text:
            for signal, density, duty in rows:
                text.write(f"{{{signal}}} {density:.6g} {duty:.6g}\n")
        with open(os.path.join(args.work, f"{name}.macros"), "w") as text:
            for instance, item in priced[name].items():
                text.write(f"{{{instance}}} {item['power_mw'] * 1e-3:.6e}\n")
    for net, lines in sources.items():
        with open(os.path.join(args.work, f"{net}.vsrc"), "w") as text:
            text.write("\n".join(lines) + "\n")

    # POWER AND IR
    for name in names:
        for stale in (f"{name}.power.rpt", f"{name}.power.json", f"{name}.timer_macros.json", f"{name}.VDD.csv",
                      f"{name}.VSS.csv"):
            if os.path.exists(os.path.join(args.work, stale)):
                os.remove(os.path.join(args.work, stale))
    environment = dict(os.environ, BIST_WORK=args.work, BIST_DEF=args.def_file, BIST_SPEF=args.spef,
                       BIST_WINDOWS=" ".join(names), BIST_THREADS=str(args.threads))
    log_path = os.path.join(args.work, "power.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(args.pnr.split() + ["scripts/bist_power.tcl"], stdout=log,
                                    stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the timer ran past {args.timeout} s, see {log_path}")
        except OSError as error:
            raise CheckError(f"cannot start the timer ({error})")
    with open(log_path) as log:
        text = log.read()
    if result.returncode or "BIST power done" not in text:
        raise CheckError(f"the timer stopped (exit {result.returncode}), see {log_path}")
    annotated = dict(re.findall(r"^BIST activity (\w+): (.*)$", text, re.M))
    for name in names:
        counts = re.fullmatch(r"(\d+) signal bits, (\d+) on nets, (\d+) of (\d+) macro pins", annotated.get(name, ""))
        if not counts or counts.group(3) != counts.group(4):
            raise CheckError(f"window {name}: macro pins not all annotated ({annotated.get(name)}), see {log_path}")
    solved = {}
    for part in text.split("\nBIST ir ")[1:]:
        loaded = re.search(r"^Total power\s*:\s*([\d.eE+-]+) W", part, re.M)
        if loaded:
            solved[" ".join(part.split()[:2])] = float(loaded.group(1))

    results = {}
    for name in names:
        try:
            with open(os.path.join(args.work, f"{name}.power.json")) as report:
                total_timer = 1e3 * json.load(report)["Total"]["total"]
            with open(os.path.join(args.work, f"{name}.timer_macros.json")) as report:
                macros_timer = {item["name"].replace("\\", ""): 1e3 * item["total"] for item in json.load(report)}
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise CheckError(f"no power report for window {name} ({error}), see {log_path}")
        if set(macros_timer) != set(priced[name]):
            raise CheckError(f"window {name}: the timer reports {len(macros_timer)} macros, the count has "
                             f"{len(priced[name])}")
        macro_timer = sum(macros_timer.values())
        macro = sum(item["power_mw"] for item in priced[name].values())
        total = total_timer - macro_timer + macro
        drops = {}
        for net in ("VDD", "VSS"):
            injected = solved.get(f"{name} {net}")
            if injected is None or abs(injected * 1e3 - total) > 0.01 * total:
                raise CheckError(f"window {name} {net}: the grid solver loaded {injected} W, expected "
                                 f"{total * 1e-3:.4g} W, see {log_path}")
            drops[net] = args.scale * worst_drop(os.path.join(args.work, f"{name}.{net}.csv"), net)
        results[name] = {"total_mw": total, "macro_mw": macro, "macro_timer_mw": macro_timer,
                         "total_timer_mw": total_timer, "drop_mv": drops,
                         "start_ns": windows[name][0], "end_ns": windows[name][1]}

    # MAPS
    groups = [f"group{slot}" for slot in range(len(GROUPS))]
    busiest = max(groups, key=lambda name: results[name]["total_mw"])
    worst_group = max(groups, key=lambda name: max(results[name]["drop_mv"].values()))
    for name in ("bist", worst_group):
        label = "WHOLE BIST RUN" if name == "bist" else f"BIST {GROUPS[int(name[5:])].upper()}"
        for net in ("VDD", "VSS"):
            picture = subprocess.run(
                [sys.executable, "scripts/bist_ir_map.py", os.path.join(args.work, f"{name}.{net}.csv"),
                 os.path.join(args.work, f"{name}_{net.lower()}_drop.png"), "--def", args.def_file, "--net", net,
                 "--scale", f"{args.scale:g}", "--title", f"{net} DROP AT {args.scale:g} x POWER, {label}"],
                capture_output=True, text=True)
            if picture.returncode:
                raise CheckError(f"no map of {name} {net}: {picture.stdout.strip() or picture.stderr.strip()}")

    # VERDICT
    virus_macro = sum(item["power_mw"] for item in virus.values())
    limit_mv = args.limit_pct / 100 * SUPPLY * 1e3
    summary = {"windows": results, "busiest": busiest, "worst_group": worst_group, "virus": {
        "total_mw": virus_total, "macro_timer_mw": virus_macro_timer, "macro_mw": virus_macro,
        "drop_mv": {net: args.scale * value for net, value in virus_drops.items()}}, "limit_mv": limit_mv,
        "scale": args.scale, "def": args.def_file, "report": args.report}
    with open(os.path.join(args.work, "summary.json"), "w") as text:
        json.dump(summary, text, indent=1)

    print(f"{'window':8} {'from ns':>10} {'to ns':>10} {'total mW':>9} {'macros mW':>10} {'timer':>7} "
          f"{'VDD mV':>7} {'VDD %':>6} {'VSS mV':>7} {'VSS %':>6}")
    for name, item in results.items():
        print(f"{name:8} {item['start_ns']:10.1f} {item['end_ns']:10.1f} {item['total_mw']:9.2f} "
              f"{item['macro_mw']:10.2f} {item['macro_timer_mw']:7.2f} "
              + " ".join(f"{item['drop_mv'][net]:7.2f} {100 * item['drop_mv'][net] / (SUPPLY * 1e3):6.3f}"
                         for net in ("VDD", "VSS")))
    print(f"{'virus':8} {virus_window[0]:10.1f} {virus_window[1]:10.1f} {virus_total:9.2f} {virus_macro:10.2f} "
          f"{virus_macro_timer:7.2f} "
          + " ".join(f"{args.scale * virus_drops[net]:7.2f} {100 * args.scale * virus_drops[net] / (SUPPLY * 1e3):6.3f}"
                     for net in ("VDD", "VSS")))
    print(f"activity of the whole run: {annotated['bist']}")
    worst = max(((name, net) for name in results for net in ("VDD", "VSS")),
                key=lambda key: results[key[0]]["drop_mv"][key[1]])
    worst_mv = results[worst[0]]["drop_mv"][worst[1]]
    verdict = "PASS" if worst_mv <= limit_mv else "FAIL"
    bist = results["bist"]
    print(f"{verdict} bist_power: static drop at {args.scale:g} x BIST power, worst {worst_mv:.2f} mV "
          f"({100 * worst_mv / (SUPPLY * 1e3):.3f}%, limit {args.limit_pct:g}% = {limit_mv:.1f} mV) on {worst[1]} in "
          f"{worst[0]}; whole run VDD {bist['drop_mv']['VDD']:.2f} mV, VSS {bist['drop_mv']['VSS']:.2f} mV; "
          f"busiest {busiest} ({results[busiest]['total_mw']:.2f} mW) VDD {results[busiest]['drop_mv']['VDD']:.2f} "
          f"mV, VSS {results[busiest]['drop_mv']['VSS']:.2f} mV; {args.def_file}")
    timer_ratio = bist["macro_timer_mw"] / virus_macro_timer
    print(f"BIST macro power {bist['macro_mw']:.2f} mW against the virus's {virus_macro:.2f} mW, ratio "
          f"{bist['macro_mw'] / virus_macro:.2f} (estimate from pin states and the typical Liberty; the timer's "
          f"{bist['macro_timer_mw']:.2f} and {virus_macro_timer:.2f} mW, ratio {timer_ratio:.2f})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
