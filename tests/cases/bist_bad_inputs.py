import hashlib
import json
import os
import re
import sys

# A copy of the layout whose Metal5, TopMetal1 and TopMetal2 straps are 0.08 um wide, with a copy of
# its report that signs the thin layout instead, and a copy of the report without its IR section.
source_def, source_report, folder = sys.argv[1:4]
os.makedirs(folder, exist_ok=True)
text = open(source_def).read()
thin, count = re.subn(r"((?:ROUTED|NEW) (?:Metal5|TopMetal1|TopMetal2)) [1-9]\d* (\+ SHAPE STRIPE)", r"\1 80 \2", text)
if count < 100:
    sys.exit(f"bist_bad_inputs: only {count} straps found in {source_def}")
thin_def = os.path.join(folder, "thin_grid.def")
open(thin_def, "w").write(thin)

report = json.load(open(source_report))
layouts = [name for name in report["inputs"] if name.endswith(".def")]
if len(layouts) != 1:
    sys.exit(f"bist_bad_inputs: {source_report} names {len(layouts)} layouts")
del report["inputs"][layouts[0]]
report["inputs"][thin_def] = hashlib.sha256(thin.encode()).hexdigest()
json.dump(report, open(os.path.join(folder, "thin_grid.json"), "w"), indent=1)

report = json.load(open(source_report))
del report["checks"]["ir"]
json.dump(report, open(os.path.join(folder, "no_ir.json"), "w"), indent=1)
print(f"bist_bad_inputs: {count} straps narrowed, reports written to {folder}")
