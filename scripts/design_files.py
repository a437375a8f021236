import json
import os
import sys

if not os.path.isfile(sys.argv[1]):
    sys.exit(f"design_files: {sys.argv[1]} is missing")
with open(sys.argv[1]) as text:
    design = json.load(text)
files = design.get("files")
if isinstance(files, dict):
    files = files.get("rtl", [])
print(" ".join(files or []))
