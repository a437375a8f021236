import argparse
import itertools
import json
import re
import sys

PREFIX = "stw_tb.dut."
SUFFIX = ".u_count"
CLASSES = ("bist_read", "bist_write", "bist_idle", "read", "write", "idle", "disabled")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# LIBERTY READER
def skip_space(text, position):
    while position < len(text):
        if text[position] in " \t\r\n\\":
            position += 1
        elif text.startswith("/*", position):
            end = text.find("*/", position)
            if end < 0:
                raise LibertyError("comment without end")
            position = end + 2
        elif text.startswith("//", position):
            end = text.find("\n", position)
            position = len(text) if end < 0 else end + 1
        else:
            break
    return position


def parse_block(text, position, group):
    while True:
        position = skip_space(text, position)
        if position >= len(text):
            return position
        if text[position] == "}":
            return position + 1
        found = re.compile(r"[A-Za-z_][\w.]*").match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"unexpected {text[position:position + 20]!r} on line {line}")
        name = found.group(0)
        position = skip_space(text, found.end())
        if text[position] == "(":
            end = text.find(")", position)
            args = text[position + 1:end].replace("\\", " ")
            position = skip_space(text, end + 1)
            if position < len(text) and text[position] == "{":
                child = Group(name, args.strip().strip('"'))
                position = parse_block(text, position + 1, child)
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, []).append(args.strip())
                if position < len(text) and text[position] == ";":
                    position += 1
        elif text[position] == ":":
            position = skip_space(text, position + 1)
            if text[position] == '"':
                end = text.index('"', position + 1)
                value = text[position + 1:end]
                position = end + 1
            else:
                end = re.compile(r"[;\n}]").search(text, position)
                value = text[position:end.start()].strip()
                position = end.start()
            group.attributes.setdefault(name, []).append(value)
            position = skip_space(text, position)
            if position < len(text) and text[position] == ";":
                position += 1
        else:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"attribute {name} without value on line {line}")


def read_liberty(path):
    with open(path) as text:
        content = text.read()
    root = Group("root", "")
    parse_block(content, 0, root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group")
    return libraries[0]


def attribute(group, name, default=None):
    values = group.attributes.get(name)
    if not values:
        if default is None:
            raise LibertyError(f"{group.kind}({group.args}) has no {name}")
        return default
    return values[-1]


def scalar_energy(group, kind):
    tables = group.find(kind)
    if not tables:
        return 0.0
    if len(tables) > 1 or tables[0].args != "scalar":
        raise LibertyError(f"{kind} of {group.args or 'a pin'} is a table, only scalar energies are priced")
    values = attribute(tables[0], "values").strip('"').split(",")
    if len(values) != 1:
        raise LibertyError(f"{kind} holds {len(values)} values where one is expected")
    return float(values[0].strip('"'))


class Arc:
    def __init__(self, when, rise, fall):
        self.when = when
        self.rise = rise
        self.fall = fall


class Macro:
    """Energies of one SRAM master from its Liberty, in pJ and nW."""

    def __init__(self, path, name):
        library = read_liberty(path)
        cells = [cell for cell in library.find("cell") if cell.args == name]
        if len(cells) != 1:
            raise LibertyError(f"{path}: no cell {name}")
        cell = cells[0]
        load = attribute(library, "capacitive_load_unit").split(",")
        scale = {"ff": 1e-3, "pf": 1.0}.get(load[1].strip().lower())
        volts = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(m?)V", attribute(library, "voltage_unit"))
        if scale is None or not volts:
            raise LibertyError(f"{path}: units {load} and {attribute(library, 'voltage_unit')} not handled")
        self.energy_pj = float(load[0]) * scale * (float(volts.group(1)) * (1e-3 if volts.group(2) else 1.0)) ** 2
        leakage = re.fullmatch(r"1(n|u|m)W", attribute(library, "leakage_power_unit"))
        if not leakage:
            raise LibertyError(f"{path}: leakage unit {attribute(library, 'leakage_power_unit')} not handled")
        if cell.find("leakage_power"):
            raise LibertyError(f"{path}: state-dependent leakage is not priced")
        self.leakage_nw = float(attribute(cell, "cell_leakage_power")) * {"n": 1, "u": 1e3, "m": 1e6}[leakage.group(1)]
        self.path = path
        self.clocks = {}
        self.inputs = {}
        self.widths = {}

        pins = [(pin.args, pin, 1) for pin in cell.find("pin")]
        for bus in cell.find("bus"):
            powered = [pin for pin in bus.find("pin") if pin.find("internal_power")]
            ranges = [re.fullmatch(rf"{bus.args}\[(\d+):(\d+)\]", pin.args) for pin in powered]
            if len(powered) > 1 or (powered and not ranges[0]):
                raise LibertyError(f"{path}: bus {bus.args} has per-bit power")
            members = bus.find("pin")
            width = max(int(index) for pin in members for index in re.findall(r"\[(\d+)", pin.args)) + 1
            pins.append((bus.args, powered[0] if powered else bus, width))
            direction = attribute(bus, "direction")
            for pin in members:
                pin.attributes.setdefault("direction", [direction])
            if powered:
                powered[0].attributes.setdefault("direction", [direction])
        for pin_name, pin, width in pins:
            arcs = []
            for power in pin.find("internal_power"):
                if "related_pin" in power.attributes:
                    raise LibertyError(f"{path}: {pin_name} has power related to another pin")
                arcs.append(Arc(power.attributes.get("when", [None])[-1],
                                scalar_energy(power, "rise_power") * self.energy_pj,
                                scalar_energy(power, "fall_power") * self.energy_pj))
            direction = attribute(pin, "direction")
            if direction == "output":
                if any(arc.rise or arc.fall for arc in arcs):
                    raise LibertyError(f"{path}: output {pin_name} has internal power, which is not priced")
                continue
            self.widths[pin_name] = width
            if attribute(pin, "clock", "false").strip('"') == "true":
                self.clocks[pin_name] = arcs
            else:
                self.inputs[pin_name] = arcs


def holds(when, values):
    if when is None:
        return True
    expression = when.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    expression = expression.replace("|", " or ").replace("+", " or ")
    for word in re.findall(r"[A-Za-z_]\w*", expression):
        if word not in ("not", "and", "or") and word not in values:
            raise LibertyError(f"condition {when!r} names {word}, which is not counted")
    try:
        return bool(eval(expression, {"__builtins__": {}}, dict(values)))
    except SyntaxError as error:
        raise LibertyError(f"condition {when!r} not understood") from error


# COUNTS
def read_counts(lines):
    """MACRO lines of the window top, as {instance: {slot: record}}."""
    order = None
    counts = {}
    for line in lines:
        if line.startswith("STATE_ORDER "):
            found = line.split()[1:]
            if order and found != order:
                raise ValueError("two state orders in one log")
            order = found
        if not line.startswith("MACRO "):
            continue
        found = re.fullmatch(r"MACRO (\S+) slot (\d+) cycles (\d+) bist_cycles (\d+) unknown (\d+) states(.*) pins(.*)",
                             line.strip())
        if not found or order is None:
            raise ValueError(f"unparsed count line: {line.strip()[:120]}")
        path, slot, cycles, bist_cycles, unknown, states, pins = found.groups()
        if not path.startswith(PREFIX) or not path.endswith(SUFFIX):
            raise ValueError(f"count from an unexpected scope {path}")
        instance = path[len(PREFIX):-len(SUFFIX)]
        record = {"cycles": int(cycles), "bist_cycles": int(bist_cycles), "unknown": int(unknown),
                  "states": {}, "pins": {}}
        for item in states.split():
            bits, count = item.split(":")
            if len(bits) != len(order):
                raise ValueError(f"state {bits} does not match the state order")
            record["states"][tuple(int(bit) for bit in bits)] = int(count)
        for item in pins.split():
            name, values = item.split(":")
            record["pins"][name] = [int(value) for value in values.split("/")]
        if sum(record["states"].values()) + record["unknown"] != record["cycles"]:
            raise ValueError(f"{instance} slot {slot}: states do not add up to {cycles} cycles")
        counts.setdefault(instance, {})[int(slot)] = record
    return order, counts


def merge(records):
    total = {"cycles": 0, "bist_cycles": 0, "unknown": 0, "states": {}, "pins": {}}
    for record in records:
        for key in ("cycles", "bist_cycles", "unknown"):
            total[key] += record[key]
        for state, count in record["states"].items():
            total["states"][state] = total["states"].get(state, 0) + count
        for name, values in record["pins"].items():
            previous = total["pins"].get(name, [0] * len(values))
            total["pins"][name] = [a + b for a, b in zip(previous, values)]
    return total


def classify(values):
    if values["A_BIST_EN"] and values["A_BIST_MEN"]:
        if values["A_BIST_WEN"]:
            return "bist_write"
        return "bist_read" if values["A_BIST_REN"] else "bist_idle"
    if not values["A_BIST_EN"] and values["A_MEN"]:
        if values["A_WEN"]:
            return "write"
        return "read" if values["A_REN"] else "idle"
    return "disabled"


def enable_of(pin):
    return "A_BIST_MEN" if pin.startswith("A_BIST_") else "A_MEN"


# PRICING
def price(macro, order, record, period_ns):
    """Energy of one macro over a window: exact states, and the same counts with independent pins."""
    cycles = record["cycles"]
    if cycles == 0:
        raise ValueError("no clock cycles in the window")
    if record["unknown"]:
        raise ValueError(f"{record['unknown']} cycles with unknown control pins")
    if record["bist_cycles"] != cycles:
        raise ValueError(f"A_BIST_CLK saw {record['bist_cycles']} edges against {cycles} on A_CLK")
    missing = [name for name in list(macro.inputs) if name not in record["pins"]]
    if missing:
        raise ValueError(f"no toggle count for {' '.join(missing)}")
    unknown = [name for name, values in record["pins"].items() if values[4] and name in macro.inputs
               and any(arc.rise or arc.fall for arc in macro.inputs[name])]
    if unknown:
        raise ValueError(f"unknown values on {' '.join(unknown)}")

    classes = dict.fromkeys(CLASSES, 0)
    clock = 0.0
    duty = dict.fromkeys(order, 0.0)
    for state, count in record["states"].items():
        values = dict(zip(order, state))
        classes[classify(values)] += count
        for arcs in macro.clocks.values():
            clock += count * sum(arc.rise + arc.fall for arc in arcs if holds(arc.when, values))
        for name, value in values.items():
            duty[name] += value * count / cycles

    independent_clock = 0.0
    for state in itertools.product((0, 1), repeat=len(order)):
        values = dict(zip(order, state))
        chance = 1.0
        for name, value in values.items():
            chance *= duty[name] if value else 1 - duty[name]
        if chance:
            for arcs in macro.clocks.values():
                independent_clock += chance * cycles * sum(arc.rise + arc.fall for arc in arcs
                                                           if holds(arc.when, values))

    pins = independent_pins = 0.0
    for name, arcs in macro.inputs.items():
        rises_on, falls_on, rises_off, falls_off, _ = record["pins"][name]
        enable = enable_of(name)
        for arc in arcs:
            on, off = holds(arc.when, {enable: 1}), holds(arc.when, {enable: 0})
            pins += arc.rise * (rises_on * on + rises_off * off) + arc.fall * (falls_on * on + falls_off * off)
            chance = duty[enable] * on + (1 - duty[enable]) * off
            independent_pins += chance * (arc.rise * (rises_on + rises_off) + arc.fall * (falls_on + falls_off))

    window_ns = cycles * period_ns
    leakage_pj = macro.leakage_nw * 1e-9 * window_ns * 1e-9 * 1e12
    return {
        "cycles": cycles,
        "classes": classes,
        "clock_pj": clock,
        "pin_pj": pins,
        "leakage_pj": leakage_pj,
        "power_mw": (clock + pins + leakage_pj) / window_ns,
        "clock_mw": clock / window_ns,
        "pin_mw": pins / window_ns,
        "independent_mw": (independent_clock + independent_pins + leakage_pj) / window_ns,
        "independent_clock_mw": independent_clock / window_ns,
    }


def macro_masters(def_path):
    with open(def_path) as text:
        design = text.read()
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", design, re.S | re.M)
    if not block:
        raise ValueError(f"no COMPONENTS in {def_path}")
    return {name.replace("\\", ""): master
            for name, master in re.findall(r"^\s*- (\S+) (RM_IHPSG13_\w+) ", block.group(1), re.M)}


def price_windows(log_lines, masters, liberty, windows, period_ns):
    """Per window, the priced record of every macro of the layout. windows maps a name to its slots."""
    order, counts = read_counts(log_lines)
    if set(counts) != set(masters):
        extra = sorted(set(counts) - set(masters))
        missing = sorted(set(masters) - set(counts))
        raise ValueError(f"counted macros differ from the layout (missing {missing[:3]}, extra {extra[:3]})")
    models = {master: Macro(path, master) for master, path in liberty.items()}
    result = {}
    for window, slots in windows.items():
        result[window] = {}
        for instance, master in sorted(masters.items()):
            records = [counts[instance][slot] for slot in slots if slot in counts[instance]]
            if len(records) != len(slots):
                raise ValueError(f"{instance}: no count for some of slots {slots}")
            try:
                result[window][instance] = price(models[master], order, merge(records), period_ns)
            except ValueError as error:
                raise ValueError(f"{instance} in window {window}: {error}") from error
            result[window][instance]["master"] = master
    return result


def table(priced):
    lines = [f"{'instance':44} {'bist r/w':>11} {'read':>6} {'write':>6} {'idle':>5} {'disabled':>8} "
             f"{'clock':>7} {'pins':>7} {'mW':>7} {'indep.':>7}"]
    for instance, item in priced.items():
        classes = item["classes"]
        lines.append(f"{instance:44} {classes['bist_read']:>5}/{classes['bist_write']:<5} {classes['read']:>6} "
                     f"{classes['write']:>6} {classes['idle'] + classes['bist_idle']:>5} {classes['disabled']:>8} "
                     f"{item['clock_mw']:7.3f} {item['pin_mw']:7.3f} {item['power_mw']:7.3f} "
                     f"{item['independent_mw']:7.3f}")
    total = sum(item["power_mw"] for item in priced.values())
    independent = sum(item["independent_mw"] for item in priced.values())
    lines.append(f"{'all macros':44} {'':>11} {'':>6} {'':>6} {'':>5} {'':>8} "
                 f"{sum(item['clock_mw'] for item in priced.values()):7.3f} "
                 f"{sum(item['pin_mw'] for item in priced.values()):7.3f} {total:7.3f} {independent:7.3f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Macro energy of a window from the SRAM pin counts and the Liberty")
    parser.add_argument("log", help="simulator log with the MACRO count lines")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="MASTER=LIB")
    parser.add_argument("--slots", default="0", help="comma-separated slots that form the window")
    parser.add_argument("--period", type=float, default=7.5, help="pclk period, ns")
    parser.add_argument("--json")
    args = parser.parse_args()
    try:
        with open(args.log) as text:
            lines = text.readlines()
        liberty = dict(item.split("=", 1) for item in args.liberty)
        priced = price_windows(lines, macro_masters(args.def_file), liberty,
                               {"window": [int(slot) for slot in args.slots.split(",")]}, args.period)
    except (OSError, ValueError, LibertyError, KeyError) as error:
        print(f"FAIL bist_energy: {error}")
        return 1
    print(table(priced["window"]))
    if args.json:
        with open(args.json, "w") as text:
            json.dump(priced, text, indent=1)
    print(f"PASS bist_energy: {len(priced['window'])} macros priced from {args.log} (an estimate from the "
          f"typical Liberty's scalar energies)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
