import argparse
import json
import os
import re
import subprocess
import sys

from simulation import design_files, model_files, simulate

BENCH = ["tb/stw_ring_host.sv", "tb/stw_tb.sv", "scripts/bist_window.sv"]
MACROS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
CORNER = "typ_1p20V_25C"


def fail(text):
    print(f"FAIL bist_power: {text}")
    sys.exit(1)


def virus_figures(path):
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path} ({error})")
    power = report.get("checks", {}).get("power", {})
    figures = power.get("figures", {})
    values = {name: figures.get(name, {}).get("value") for name in ("power_mw", "macro_power_mw")}
    if power.get("status") != "pass" or None in values.values():
        fail(f"no virus power in {path} (status {power.get('status', 'not run')})")
    ir = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct", {}).get("value")
    return values["power_mw"], values["macro_power_mw"], ir


def count_activity(vcd_path, start_ps, end_ps, scope):
    """Toggles and high time of every bit under the scope, between the two times."""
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
                if path[:len(scope)] != scope:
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

        state = {code: ["x"] * width for code, width in widths.items()}
        toggles = {code: [0] * width for code, width in widths.items()}
        high = {code: [0] * width for code, width in widths.items()}
        since = {code: [start_ps] * width for code, width in widths.items()}
        now = 0

        def change(code, values):
            values = values.rjust(widths[code], "0" if values[0] in "01" else values[0])[-widths[code]:]
            old = state[code]
            for bit, value in enumerate(values):
                if value == old[bit]:
                    continue
                if start_ps <= now <= end_ps:
                    if old[bit] == "1":
                        high[code][bit] += now - since[code][bit]
                    if value in "01" and old[bit] in "01":
                        toggles[code][bit] += 1
                since[code][bit] = max(now, start_ps)
                old[bit] = value

        for line in vcd:
            if line[0] == "#":
                now = int(line[1:])
                if now > end_ps:
                    break
            elif line[0] in "01xzXZ":
                code = line[1:].strip()
                if code in state:
                    change(code, line[0].lower())
            elif line[0] in "bB":
                values, code = line[1:].split()
                if code in state:
                    change(code, values.lower())

    window_ns = (end_ps - start_ps) / 1000.0
    rows = []
    for code, groups in names.items():
        for bit in range(widths[code]):
            on = high[code][bit] + (end_ps - since[code][bit] if state[code][bit] == "1" else 0)
            for bits in groups:
                rows.append((bits[bit], toggles[code][bit] / window_ns, on / (end_ps - start_ps)))
    return rows


def supply_sources(def_path, net, size):
    result = subprocess.run([sys.executable, "scripts/supply_sources.py", def_path], capture_output=True, text=True)
    line = next((line for line in result.stdout.splitlines() if line.startswith(f"sources.{net} = ")), None)
    if result.returncode or not line:
        return None
    points = json.loads(line.split("=", 1)[1])
    return [f"{x:.2f}, {y:.2f}, {size:g}, 1.2" for _layer, x, y in points]


def power_mw(path, instances=False):
    with open(path) as text:
        report = json.load(text)
    if instances:
        return 1e3 * sum(item["total"] for item in report), len(report)
    return 1e3 * report["Total"]["total"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--source-size", type=float, default=10.0)
    parser.add_argument("--no-ir", action="store_true")
    parser.add_argument("--timeout", type=int, default=2400)
    args = parser.parse_args()

    # INPUTS
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    views = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_{CORNER}.lib"]
    views += [f"{kit}/sg13g2_sram/lib/{macro}_{CORNER}.lib" for macro in MACROS]
    missing = [path for path in [args.def_file, args.spef, args.report, "constraints/func.sdc"] + views
               if not os.path.isfile(path)]
    if missing:
        fail(f"missing {' '.join(missing)}")
    virus_total, virus_macro, virus_ir = virus_figures(args.report)

    # SIMULATION
    os.makedirs(args.work, exist_ok=True)
    vcd = os.path.join(args.work, "bist.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    files = model_files(args.design) + design_files(args.design) + BENCH
    status, output = simulate(args.simulator, "stw_tb", files, args.work,
                              ["+incdir+tb", "--top", "stw_bist_window", "+test=bist", f"+vcd={vcd}"])
    if status is None:
        fail(output)
    window = {key: float(value) for key, value in re.findall(r"^WINDOW (\w+)_ns ([\d.]+)", output, re.M)}
    if status != 0 or "BENCH PASS" not in output:
        fail(f"the BIST run did not pass (exit {status}), see {args.work}/stw_tb.log")
    if set(window) != {"start", "end"} or not os.path.isfile(vcd):
        fail(f"no BIST window or dump, see {args.work}/stw_tb.log")
    start_ps, end_ps = round(window["start"] * 1000), round(window["end"] * 1000)

    rows = count_activity(vcd, start_ps, end_ps, ["stw_tb", "dut"])
    activity = os.path.join(args.work, "activity.txt")
    with open(activity, "w") as text:
        for name, density, duty in rows:
            text.write(f"{{{name}}} {density:.6g} {duty:.6g}\n")

    # POWER AND IR
    sources = supply_sources(args.def_file, "VDD", args.source_size)
    if sources is None:
        fail(f"no VDD supply pins in {args.def_file}")
    vsrc = os.path.join(args.work, "VDD.vsrc")
    with open(vsrc, "w") as text:
        text.write("\n".join(sources) + "\n")
    for stale in ("power.json", "macro_power.json", "VDD.voltage.csv"):
        if os.path.exists(os.path.join(args.work, stale)):
            os.remove(os.path.join(args.work, stale))
    environment = dict(os.environ, BIST_WORK=args.work, BIST_DEF=args.def_file, BIST_SPEF=args.spef,
                       BIST_ACTIVITY=activity, BIST_VSRC=vsrc, BIST_IR="0" if args.no_ir else "1")
    log_path = os.path.join(args.work, "power.log")
    timed_out = False
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(args.pnr.split() + ["scripts/bist_power.tcl"], stdout=log,
                                    stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            timed_out, returncode = True, None
    with open(log_path) as log:
        text = log.read()
    try:
        total = power_mw(os.path.join(args.work, "power.json"))
        macro, macro_count = power_mw(os.path.join(args.work, "macro_power.json"), instances=True)
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no power report from the BIST window ({error}), see {log_path}")
    if macro_count != 14:
        fail(f"{macro_count} macros in the power report, expected 14, see {log_path}")

    annotated = re.search(r"^BIST activity: .*", text, re.M)
    ir_line = re.search(r"Worstcase IR drop:\s*([\d.eE+-]+)\s*V", text)
    if args.no_ir:
        ir_text = "IR not computed (--no-ir)"
    elif timed_out:
        ir_text = f"IR not computed (the router ran past {args.timeout} s)"
    elif ir_line and returncode == 0:
        drop_mv = float(ir_line.group(1)) * 1e3
        virus = f"{virus_ir:.3g}%" if virus_ir is not None else "not in the report"
        ir_text = f"VDD drop {drop_mv:.3g} mV ({drop_mv / 12:.3g}%, virus run {virus})"
    else:
        ir_text = f"IR not computed (exit {returncode}), see {log_path}"

    # VERDICT
    window_ns = (end_ps - start_ps) / 1000
    limit_total, limit_macro = args.scale * virus_total, args.scale * virus_macro
    verdict = "PASS" if total <= limit_total and macro <= limit_macro else "FAIL"
    print(f"{verdict} bist_power: BIST window {window['start']:.1f} to {window['end']:.1f} ns "
          f"({window_ns / 7.5:.0f} pclk cycles): total {total:.2f} mW (limit {virus_total:.2f} x {args.scale:g} = "
          f"{limit_total:.2f}), macros {macro:.2f} mW (limit {virus_macro:.2f} x {args.scale:g} = {limit_macro:.2f}); "
          f"{ir_text}; {annotated.group(0)[5:] if annotated else 'no activity count'}; "
          f"{args.def_file}, {args.report}")
    return 0 if verdict == "PASS" else 1


sys.exit(main())
