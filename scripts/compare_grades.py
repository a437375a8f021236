import argparse
import sys
import tomllib


def fail(message):
    print(f"FAIL compare_grades: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path, "rb") as text:
            return tomllib.load(text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# The keys that follow the grade are checked and taken out, and what is left must be equal.
def strip_grade(path, config, include, design, grade):
    faults = []
    if config.pop("include", None) != include:
        faults.append(f"{path} does not include {include}")
    if config.pop("design", None) != design:
        faults.append(f"{path} does not name the design file {design}")
    modes = config.get("mode") or []
    if not modes:
        faults.append(f"{path} has no modes")
    for mode in modes:
        wanted = {"SPEED_GRADE": grade}
        if mode.pop("vars", None) != wanted:
            faults.append(f"{path} mode {mode.get('name')} does not set SPEED_GRADE = \"{grade}\" alone")
    return faults


def differences(base, other, where=""):
    if isinstance(base, dict) and isinstance(other, dict):
        found = []
        for key in sorted(set(base) | set(other)):
            place = f"{where}.{key}" if where else key
            if key not in other:
                found.append(f"{place} is missing")
            elif key not in base:
                found.append(f"{place} is extra")
            else:
                found += differences(base[key], other[key], place)
        return found
    if isinstance(base, list) and isinstance(other, list):
        if len(base) != len(other):
            return [f"{where} has {len(other)} entries, not {len(base)}"]
        found = []
        for index, (first, second) in enumerate(zip(base, other)):
            found += differences(first, second, f"{where}[{index}]")
        return found
    return [] if base == other else [f"{where} is {other!r}, not {base!r}"]


# The power goal is held per cycle: the grade's goal is the base goal scaled by the clock rate and
# rounded to 0.1 mW. Every other goal must be equal.
def scale_power_goal(base, config, base_period, period):
    faults = []
    goals = {goal.get("figure"): goal for goal in base.get("goal") or []}
    if "power_mw" not in goals:
        return ["the base configuration has no power_mw goal"]
    wanted = round(goals["power_mw"]["max"] * base_period / period, 1)
    found = [goal for goal in config.get("goal") or [] if goal.get("figure") == "power_mw"]
    if len(found) != 1:
        return [f"{len(found)} power_mw goals, not one"]
    if found[0].get("max") != wanted:
        faults.append(f"power_mw goal is {found[0].get('max')!r}, not {wanted} "
                      f"({goals['power_mw']['max']} mW at {base_period} ns scaled to {period} ns)")
    found[0]["max"] = goals["power_mw"]["max"]
    return faults


parser = argparse.ArgumentParser(description="A speed grade's sign-off configuration against the 133 MHz grade's")
parser.add_argument("--base", default="signoff/stw.toml")
parser.add_argument("--base-grade", default="133")
parser.add_argument("--config", required=True)
parser.add_argument("--grade", required=True)
parser.add_argument("--design", required=True, help="the grade's design file, as the configuration names it")
parser.add_argument("--base-period", type=float, required=True, help="pclk period of the base grade, ns")
parser.add_argument("--period", type=float, required=True, help="pclk period of the grade, ns")
args = parser.parse_args()

base = read(args.base)
config = read(args.config)
faults = strip_grade(args.base, base, "signoff/stw.limits.toml", "design.json", args.base_grade)
faults += strip_grade(args.config, config, f"signoff/stw{args.grade}.limits.toml", args.design, args.grade)
faults += [f"{args.config}: {fault}" for fault in scale_power_goal(base, config, args.base_period, args.period)]
faults += [f"{args.config}: {fault}" for fault in differences(base, config)]
if faults:
    print("\n".join(f"FAIL compare_grades: {fault}" for fault in faults))
    sys.exit(1)
print(f"PASS compare_grades: {args.config} equals {args.base} but for the limits, the design file, "
      f"SPEED_GRADE {args.grade} in its {len(config['mode'])} modes and the power goal per cycle")
