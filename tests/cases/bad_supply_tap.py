import re
import sys

# A copy of a DEF with the third northern VDD tap moved from 0.65 to 0.85 of the die width, which
# puts it off its place and over the keep-out.
source, target = sys.argv[1:3]
text = open(source).read()
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
width = int(die.group(3))
vdd = re.search(r"- VDD \+ NET VDD .*?;", text, re.S)
places = list(re.finditer(r"\+ FIXED \( (\d+) (\d+) \)", vdd.group(0)))
north = sorted((place for place in places if int(place.group(2)) > int(die.group(4)) // 2),
               key=lambda place: int(place.group(1)))
if len(north) != 3:
    sys.exit(f"bad_supply_tap: found {len(north)} northern VDD taps")
third = north[2]
start, end = vdd.start() + third.start(), vdd.start() + third.end()
moved = f"+ FIXED ( {round(0.85 * width)} {third.group(2)} )"
open(target, "w").write(text[:start] + moved + text[end:])
