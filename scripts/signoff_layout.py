import argparse
import hashlib
import json
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


parser = argparse.ArgumentParser(description="Passes if a sign-off run judged this DEF")
parser.add_argument("report")
parser.add_argument("def_file")
args = parser.parse_args()

try:
    with open(args.report) as text:
        inputs = json.load(text).get("inputs", {})
except (OSError, ValueError) as error:
    sys.exit(f"FAIL signoff_layout: no finished sign-off run, {args.report} cannot be read ({error})")

# A report of an ECO also names its start layout, so the DEF must stand under its own path.
judged = {path: sha for path, sha in inputs.items() if path.endswith(".def")}
if not judged:
    sys.exit(f"FAIL signoff_layout: {args.report} names no DEF")
if judged.get(os.path.normpath(args.def_file)) != digest(args.def_file):
    sys.exit(f"FAIL signoff_layout: the sign-off in {args.report} judged {' '.join(judged)}, not {args.def_file}")
print(f"PASS signoff_layout: {args.report} judged {args.def_file}")
