import argparse
import hashlib
import os
import re
import sys


def top_ports(def_path):
    ports = {}
    inside = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) \+ NET .*\+ USE (\w+)", line)
                if found:
                    ports[found.group(1).replace("\\", "")] = found.group(2)
    return ports


def lef_view(path, ports):
    pins = {}
    name = None
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*PIN (\S+)", line)
            if found:
                name = found.group(1)
                pins[name] = set()
            elif re.match(r"\s*END (\S+)", line) and name and line.split()[1] == name:
                name = None
            elif name:
                layer = re.match(r"\s*LAYER (\S+)", line)
                if layer:
                    pins[name].add(layer.group(1))
    missing = sorted(set(ports) - set(pins))
    supplies = sorted(port for port, use in ports.items() if use in ("POWER", "GROUND"))
    off = [port for port in supplies if port in pins and pins[port] != {"TopMetal2"}]
    faults = []
    if missing:
        faults.append(f"no pin for {' '.join(missing[:5])}")
    if off or not supplies:
        faults.append(f"{' '.join(off) or 'no supply pin'} off TopMetal2")
    if faults:
        return False, f"{len(ports) - len(missing)} of {len(ports)} ports, " + ", ".join(faults)
    return True, f"{len(ports)} of {len(ports)} ports, {' and '.join(supplies)} on TopMetal2"


def liberty_view(path, ports):
    with open(path) as text:
        content = text.read()
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', content))
    supplies = set(re.findall(r'\bpg_pin\s*\(\s*"?([^")\s]+)"?\s*\)', content))
    missing = sorted(port for port, use in ports.items()
                     if port not in (supplies if use in ("POWER", "GROUND") else pins))
    if missing:
        return False, f"{len(ports) - len(missing)} of {len(ports)} ports, no pin for {' '.join(missing[:5])}"
    return True, f"{len(ports)} of {len(ports)} ports"


def unchanged(manifest):
    changed = []
    with open(manifest) as text:
        for line in text:
            wanted, path = line.split(maxsplit=1)
            path = path.strip()
            sha = hashlib.sha256()
            try:
                with open(path, "rb") as data:
                    for block in iter(lambda: data.read(1 << 20), b""):
                        sha.update(block)
            except OSError:
                changed.append(path)
                continue
            if sha.hexdigest() != wanted:
                changed.append(path)
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--ir-nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        ports = top_ports(args.def_file)
    except OSError as error:
        print(f"FAIL handoff: cannot read {args.def_file} ({error.strerror})")
        return 1
    if not ports:
        print(f"FAIL handoff: no pins in {args.def_file}")
        return 1

    views = [("stw.gds", None), ("stw.v", None), ("stw.lef", lef_view)]
    views += [(f"lib/stw_{corner}.lib", liberty_view) for corner in args.corners]
    views += [(f"spef/stw_{corner}.spef", None) for corner in args.corners]
    views += [(f"sdc/stw_{mode}.sdc", None) for mode in args.modes]
    views += [(f"ir/{net}.{kind}.csv", None) for net in args.ir_nets for kind in ("voltage", "current")]
    views += [("ir/vdd_drop.png", None)]

    failed = 0
    for name, check in views:
        path = os.path.join(args.dir, name)
        size = os.path.getsize(path) if os.path.isfile(path) else -1
        if size < 0:
            passed, text = False, "missing"
        elif size == 0:
            passed, text = False, "empty"
        elif check:
            passed, text = check(path, ports)
            text = f"{size:,} bytes, {text}"
        else:
            passed, text = True, f"{size:,} bytes"
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        failed += not passed

    # The final layout must still be the one that the views were written from.
    manifest = os.path.join(args.dir, "layout.sha256")
    if not os.path.isfile(manifest):
        print("FAIL layout.sha256: missing")
        failed += 1
    elif changed := unchanged(manifest):
        print(f"FAIL layout.sha256: {' '.join(changed)} changed while the views were written, run make handoff again")
        failed += 1
    else:
        print("PASS layout.sha256: the final layout is the one that the views were written from")

    if failed:
        print(f"FAIL handoff: {failed} faults in {args.dir}")
        return 1
    print(f"PASS handoff: {len(views)} views in {args.dir}, ports from {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
