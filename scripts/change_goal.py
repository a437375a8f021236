"""Write a copy of a sign-off configuration with its first goal raised, for the grade comparison's
bad-input test, and print the fault that the comparison must report."""
import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("--add", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.config) as file:
    text = file.read()
goals = tomllib.loads(text).get("goal") or []
if not goals or "max" not in goals[0]:
    sys.exit(f"FAIL change_goal: {args.config} has no first goal with a max")

figure = goals[0]["figure"]
value = goals[0]["max"]
changed = value + args.add
pattern = re.compile(r'(figure = "%s"\nmax = )%s\n' % (re.escape(figure), re.escape(str(value))))
text, count = pattern.subn(r"\g<1>%s\n" % changed, text)
if count != 1:
    sys.exit(f"FAIL change_goal: the goal {figure} = {value} is not written as two plain lines")

if tomllib.loads(text)["goal"][0]["max"] != changed:
    sys.exit(f"FAIL change_goal: the copy's first goal is not {changed}")
with open(args.out, "w") as file:
    file.write(text)
print(f"goal[0].max is {changed}, not {value}")
