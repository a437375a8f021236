#!/usr/bin/env python3

import argparse
import json
import re
import sys

BEGIN = "# FROZEN EXCEPTIONS (written by scripts/eco_frozen.py from the ECO patch)"
END = "# END OF FROZEN EXCEPTIONS"


def fail(message):
    print(f"FAIL eco_frozen: {message}")
    sys.exit(1)


def layout_name(name):
    # As the layout and the sign-off report write it: brackets of an escaped name keep a backslash.
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name.strip()


def block(patch):
    swept = sorted(layout_name(name) for name in patch["sweep"])
    added = sorted(layout_name(name) for name in patch["added_registers"])
    lines = [BEGIN,
             f"# {len(swept)} swept gates and {len(added)} added flops",
             "except = ["]
    for name in swept + added:
        lines.append(f"  {json.dumps(name)},")
    lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true", help="replace the block in the configuration")
    args = parser.parse_args()

    try:
        with open(args.patch) as text:
            patch = json.load(text)
        with open(args.config) as text:
            config = text.read()
    except (OSError, ValueError) as error:
        fail(str(error))
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    found = pattern.findall(config)
    if len(found) != 1:
        fail(f"{args.config} has {len(found)} blocks of frozen exceptions, wanted 1")
    wanted = block(patch)
    if args.write:
        with open(args.config, "w") as text:
            text.write(pattern.sub(lambda match: wanted, config))
        print(f"eco_frozen: wrote {len(patch['sweep'])} swept and {len(patch['added_registers'])} added into {args.config}")
    elif found[0] != wanted:
        fail(f"the exceptions in {args.config} are not those of {args.patch}; run with --write and commit")
    else:
        print(f"PASS eco_frozen: {args.config} lists the {len(patch['sweep'])} swept gates and "
              f"{len(patch['added_registers'])} added flops of {args.patch}")


if __name__ == "__main__":
    main()
