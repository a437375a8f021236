#!/usr/bin/env python3

import argparse
import hashlib
import os
import subprocess
import sys


def digest(command, inputs):
    sha = hashlib.sha256(command.encode())
    for path in inputs:
        sha.update(path.encode())
        if not os.path.isfile(path):
            raise SystemExit(f"stage: input {path} is missing")
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamp-dir", default="build/flow/stamps")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--log")
    if "--" not in sys.argv:
        raise SystemExit("stage: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = " ".join(sys.argv[split + 1:]).strip()
    if not command:
        raise SystemExit("stage: no command")

    os.makedirs(args.stamp_dir, exist_ok=True)
    stamp = os.path.join(args.stamp_dir, args.name)
    wanted = digest(command, sorted(set(args.inputs)))
    if os.path.isfile(stamp) and all(os.path.isfile(path) for path in args.outputs):
        with open(stamp) as text:
            if text.read().strip() == wanted:
                print(f"{args.name}: up to date")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"{args.name}: {command}", flush=True)
    if args.log:
        os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
        with open(args.log, "w") as log:
            result = subprocess.run(["bash", "-o", "pipefail", "-c", command], stdout=log, stderr=subprocess.STDOUT)
        if result.returncode:
            with open(args.log) as log:
                tail = log.readlines()[-30:]
            sys.stdout.write("".join(tail))
            print(f"{args.name}: failed, see {args.log}")
    else:
        result = subprocess.run(["bash", "-o", "pipefail", "-c", command])
    if result.returncode:
        return result.returncode

    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        print(f"{args.name}: did not write {' '.join(missing)}")
        return 1
    with open(stamp, "w") as text:
        text.write(wanted + "\n")
    return 0


sys.exit(main())
