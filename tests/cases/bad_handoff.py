import json
import os
import re
import shutil
import sys

source, target, plan = sys.argv[1:4]
if os.path.isdir(target):
    shutil.rmtree(target)

# Unchanged views are linked, not copied. Work folders of the checks are left out, so that a bad
# run cannot write through a link into the good run's files.
for folder, _, names in os.walk(source):
    if os.path.abspath(folder).startswith(os.path.abspath(target)):
        continue
    relative = os.path.relpath(folder, source)
    if relative.split(os.sep)[0] in ("bad", "logs", "stamps", "check", "bist"):
        continue
    os.makedirs(os.path.join(target, relative), exist_ok=True)
    for name in names:
        os.symlink(os.path.abspath(os.path.join(folder, name)), os.path.join(target, relative, name))


def rewrite(name, change):
    path = os.path.join(target, name)
    with open(os.path.join(source, name)) as text:
        content = text.read()
    os.remove(path)
    with open(path, "w") as text:
        text.write(change(content))


def once(pattern, replacement, text, flags=re.S):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"bad_handoff: no match for {pattern}")
    return changed


def in_block(start, end, change, text):
    found = re.search(start + r".*?" + end, text, re.S)
    if not found:
        sys.exit(f"bad_handoff: no block from {start} to {end}")
    return text[:found.start()] + change(found.group(0)) + text[found.end():]


# LEF without pclk, with VSS on TopMetal1, without the gate area of sensor_pixel[0], with out_eol on
# the west edge and with Metal3 closed over the keep-out
def broken_lef(lef):
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef).groups()
    lef = once(r"  PIN pclk\n.*?  END pclk\n", "", lef)
    lef = once(r"(PIN VSS.*?LAYER )TopMetal2", r"\1TopMetal1", lef)
    lef = in_block(r"  PIN sensor_pixel\[0\]\n", r"  END sensor_pixel\[0\]\n",
                   lambda pin: once(r"\s*ANTENNAGATEAREA [^\n]*", "", pin), lef)
    lef = in_block(r"  PIN out_eol\n", r"  END out_eol\n",
                   lambda pin: once(r"RECT\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", r"RECT  0 \1 0.72 \2", pin), lef)
    return in_block(r"\n  OBS\n", r"\n  END\n",
                    lambda block: once(r"(LAYER Metal3 ;\n)(\s*RECT[^\n]*\n)+", rf"\g<1>     RECT  0 0 {width} {height} ;\n",
                                       block), lef)


rewrite("stw.lef", broken_lef)

# Typical Liberty with out_eol renamed
rewrite("lib/stw_typ_1p20V_25C.lib", lambda lib: once(r'pin\("out_eol"\)', 'pin("out_eof")', lib))


# Slow Liberty with the hold constraint of sensor_valid[1] 50 ps higher
def later(values):
    return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + 0.050:.5f}", values.group(0))


rewrite("lib/stw_slow_1p08V_125C.lib", lambda lib: in_block(
    r'pin\("sensor_valid\[1\]"\)', r"\n    }\n",
    lambda pin: in_block(r"timing_type : hold_rising;", r"\n      }\n",
                         lambda hold: re.sub(r"values\(.*?\);", later, hold, flags=re.S), pin), lib))

# Netlist with bit 47 of the BIST write data of the first line-store macro tied low
rewrite("stw.v", lambda netlist: in_block(
    r"RM_IHPSG13_1P_256x48_c2_bm_bist \\u_memory_side\.u_store0\.u_macro0\.u_macro ", r"\);\n",
    lambda macro: once(r"(\.A_BIST_DIN\(\{)[^,]+,", r"\g<1>1'b0,", macro), netlist))

# Port timing of the block for the slow model's own session, which writes beside it
timing = os.path.join(source, "check")
if not os.path.isdir(timing):
    sys.exit(f"bad_handoff: no port timing in {timing}, run make check-liberty first")
os.makedirs(os.path.join(target, "check"))
for name in os.listdir(timing):
    if name.startswith(("block_", "wrapper")):
        os.symlink(os.path.abspath(os.path.join(timing, name)), os.path.join(target, "check", name))

# Floorplan with the keep-out moved to the south-west corner, over cells and wires
with open(plan) as text:
    floorplan = json.load(text)
left, bottom, right, top = floorplan["keepout_um"]
floorplan["keepout_um"] = [0.0, 0.0, round(right - left, 3), round(top - bottom, 3)]
with open(os.path.join(target, "floorplan.json"), "w") as text:
    json.dump(floorplan, text, indent=1)

# Empty fast SPEF, no IR map
rewrite("spef/stw_fast_1p32V_m40C.spef", lambda spef: "")
png = os.path.join(target, "ir/vdd_drop.png")
if os.path.lexists(png):
    os.remove(png)

# Manifest with the hash of final.odb changed
rewrite("layout.sha256", lambda manifest: re.sub(r"^(\w)(\w+\s+\S*final\.odb)",
                                                 lambda found: ("0" if found.group(1) != "0" else "1") + found.group(2),
                                                 manifest, flags=re.M))

# Final views without the stage stamps, as while the finish stage runs
os.makedirs(os.path.join(target, "flow"))
with open(os.path.join(source, "layout.sha256")) as text:
    for line in text:
        path = line.split(maxsplit=1)[1].strip()
        os.symlink(os.path.abspath(path), os.path.join(target, "flow", os.path.basename(path)))

# Slow SPEF cut after the first half of its nets, for a timing session of its own
session = os.path.join(target, "session")
for folder in ("cut", "session/lib", "session/spef"):
    os.makedirs(os.path.join(target, folder), exist_ok=True)
with open(os.path.join(source, "spef/stw_slow_1p08V_125C.spef")) as text:
    spef = text.read()
starts = [found.start() for found in re.finditer(r"^\*D_NET ", spef, re.M)]
with open(os.path.join(target, "cut/slow_1p08V_125C.spef"), "w") as text:
    text.write(spef[:starts[len(starts) // 2]])
print(f"bad_handoff: {target} holds a LEF without pclk, with VSS on TopMetal1, without the gate area of "
      f"sensor_pixel[0], with out_eol on the west edge and Metal3 closed over the keep-out, a typical Liberty "
      f"without out_eol, a slow Liberty with the hold of sensor_valid[1] 50 ps up, a netlist with one BIST data "
      f"bit of a line-store macro tied low, a floorplan with the keep-out over the logic, an empty fast SPEF, "
      f"no IR map, "
      f"a changed hash of final.odb, final views without stamps and a slow SPEF cut to {len(starts) // 2} of "
      f"{len(starts)} nets")
