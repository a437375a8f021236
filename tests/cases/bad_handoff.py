import os
import re
import shutil
import sys

source, target = sys.argv[1:3]
if os.path.isdir(target):
    shutil.rmtree(target)

# Unchanged views are linked, not copied.
for folder, _, names in os.walk(source):
    if os.path.abspath(folder).startswith(os.path.abspath(target)):
        continue
    relative = os.path.relpath(folder, source)
    if relative.split(os.sep)[0] in ("bad", "logs", "stamps"):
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


# LEF without pclk, and with VSS on TopMetal1
rewrite("stw.lef", lambda lef: re.sub(
    r"(PIN VSS.*?LAYER )TopMetal2", r"\1TopMetal1",
    re.sub(r"  PIN pclk\n.*?  END pclk\n", "", lef, flags=re.S), count=1, flags=re.S))

# Typical Liberty with out_eol renamed
rewrite("lib/stw_typ_1p20V_25C.lib", lambda lib: lib.replace('pin("out_eol")', 'pin("out_eof")'))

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
print(f"bad_handoff: {target} holds a LEF without pclk and with VSS on TopMetal1, a typical Liberty without "
      f"out_eol, an empty fast SPEF, no IR map, a changed hash of final.odb, final views without stamps and a slow SPEF cut to {len(starts) // 2} of {len(starts)} nets")
