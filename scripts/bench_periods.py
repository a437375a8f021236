import argparse
import json
import os
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor


def fail(text):
    print(f"FAIL bench_periods: {text}")
    sys.exit(1)


def read_config(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path} ({error})")
    for key in ("include", "design"):
        if key not in config:
            fail(f"{path} has no {key}")
    return config


# DESIGN AND CONFIGURATION OF ONE PERIOD
# The design file differs from the configuration's only in the pclk period and target, and the
# configuration keeps its limits and macros.
def write_period(config, period, folder):
    os.makedirs(folder, exist_ok=True)
    design_path = os.path.join(folder, "design.json")
    writer = os.path.join(os.path.dirname(os.path.abspath(__file__)), "grade_design.py")
    written = subprocess.run([sys.executable, writer, config["design"], "--period", f"{period:g}",
                              "--out", design_path], capture_output=True, text=True)
    if written.returncode != 0:
        fail(f"no design file at {period:g} ns: {written.stdout.strip()} {written.stderr.strip()}")

    lines = [f'include = "{config["include"]}"', f'design = "{design_path}"']
    for macro in config.get("macro", []):
        lines += ["", "[[macro]]", f'name = "{macro["name"]}"']
    config_path = os.path.join(folder, "stw.toml")
    with open(config_path, "w") as handle:
        handle.write("# Written by scripts/bench_periods.py\n" + "\n".join(lines) + "\n")
    return config_path


def run_period(arguments, config, period):
    folder = os.path.join(arguments.work, f"{period:g}")
    config_path = write_period(config, period, folder)
    out = os.path.join(folder, "signoff")
    log = os.path.join(folder, "signoff.log")
    with open(log, "w") as handle:
        subprocess.run(["signoff", "run", config_path, "--only", "design,bench", "--out", out,
                        "-j", str(arguments.threads)], stdout=handle, stderr=subprocess.STDOUT)
    return period, os.path.join(out, "report.json"), log


# VERDICT
# A period passes when sign-off's design and bench checks both pass, with every run of the bench
# reported.
def judge(period, report_path, log, runs):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        design = report["checks"]["design"]
        bench = report["checks"]["bench"]
    except (OSError, json.JSONDecodeError, KeyError, TypeError) as error:
        return False, f"no design and bench result in {report_path} ({error}); see {log}", []
    items = {item["name"]: item for item in bench.get("items", [])}
    failed = [name for name, item in items.items() if item.get("status") != "pass"]
    missing = [run for run in runs if f"run/{run}" not in items]
    if missing:
        failed += [f"{run} (not reported)" for run in missing]
    passed = design.get("status") == "pass" and bench.get("status") == "pass" and not failed
    text = (f"design {design.get('status')}, bench {bench.get('status')}, "
            f"{sum(1 for run in runs if items.get(f'run/{run}', {}).get('status') == 'pass')} of {len(runs)} runs pass")
    return passed, text, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--periods", nargs="+", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    try:
        with open(config["design"]) as handle:
            plusargs = json.load(handle)["bench"]["plusargs"]
    except (OSError, json.JSONDecodeError, KeyError) as error:
        fail(f"cannot read the bench's runs from {config['design']} ({error})")
    runs = [",".join(part.lstrip("+") for part in entry.split()) for entry in plusargs]

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda period: run_period(arguments, config, period), arguments.periods))

    failures = 0
    for period, report_path, log in results:
        passed, text, failed = judge(period, report_path, log, runs)
        print(f"{'PASS' if passed else 'FAIL'} {period:g} ns: {text}")
        for name in failed:
            print(f"     failed: {name}")
        failures += not passed
    if failures:
        fail(f"{failures} of {len(results)} periods failed")
    print(f"PASS bench_periods: every run passes at {len(results)} periods")


main()
