import re
import sys

# A copy of the placed DEF with six faults the floorplan check must catch: a line-store macro
# turned to face the die edge, a sensor pin moved to the east edge, a cell moved into the keep-out,
# a VDD pin widened to 12 um, which brings it within 5 um of the VSS strap beside it, a die
# 0.96 um taller than the outline fixed at RTL freeze, and a macro of row 1 moved 60 um west into
# the street beside it.
source, target = sys.argv[1:3]
text = open(source).read()

die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
width, height = int(die.group(3)), int(die.group(4))

text, turned = re.subn(r"(- \S*u_store0\S*u_macro0\S* RM_IHPSG13_1P_256x48_c2_bm_bist \+ \w+ \( \d+ \d+ \) )FS",
                       r"\1N", text, count=1)
text, moved = re.subn(r"(- sensor_pixel\[0\] \+ NET .*?\+ FIXED \( )\d+( \d+ \) )",
                      rf"\g<1>{width - 360}\g<2>", text, count=1, flags=re.S)
text, intruded = re.subn(r"(- \S+ sg13g2_\w+ \+ PLACED \( )\d+ \d+( \) \w+ ;)",
                         rf"\g<1>{width - 20000} {height - 20000}\2", text, count=1)
text, widened = re.subn(r"(- VDD \+ NET VDD .*?\+ LAYER TopMetal2 )\( -?\d+ -?\d+ \) \( \d+ \d+ \)",
                        r"\1( -40000 -6000 ) ( 40000 6000 )", text, count=1, flags=re.S)
text, narrowed = re.subn(r"(- \S*u_store1\S*u_macro1\S* RM_IHPSG13_1P_256x48_c2_bm_bist \+ \w+ \( )(\d+)( \d+ \) )",
                         lambda found: f"{found.group(1)}{int(found.group(2)) - 60000}{found.group(3)}", text, count=1)
text, grown = re.subn(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
                      f"DIEAREA ( 0 0 ) ( {width} {height + 960} )", text, count=1)
if not (turned and moved and intruded and widened and grown and narrowed):
    sys.exit(f"bad_floorplan: could not plant every fault ({turned}, {moved}, {intruded}, {widened}, {grown}, "
             f"{narrowed})")
open(target, "w").write(text)
