#!/usr/bin/env python3

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "design.json"]


def fail(message):
    print(f"FAIL eco_design: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # COPY AND PATCH
    if not os.path.isfile(args.patch):
        fail(f"{args.patch} is missing")
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for item in COPIED:
        if os.path.isdir(item):
            shutil.copytree(item, os.path.join(args.out, item))
        else:
            shutil.copy(item, os.path.join(args.out, item))
    with open(args.patch) as text:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", args.out],
                                stdin=text, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    if result.returncode:
        fail(f"{args.patch} does not apply to this checkout")

    # DESIGN DESCRIPTION
    # The copy's sources are named from the project's root, where sign-off and the simulator run.
    # Test cases stay where they are committed.
    path = os.path.join(args.out, "design.json")
    with open(path) as text:
        design = json.load(text)

    def moved(name):
        copy = os.path.join(args.out, name)
        if not os.path.exists(copy):
            fail(f"{name} is named in the patched design.json but not in the copy")
        return copy

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    for folder in design["bench"]["data"]:
        if not os.path.isdir(folder):
            fail(f"test data {folder} is missing")
    with open(path, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")
    print(f"eco_design: {args.patch} applied to a copy in {args.out}, {len(design['files'])} RTL files, "
          f"{len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
