import re
import sys

# A copy of a DEF with 5,000 delay cells named as hold repair names its buffers. At 16.3 um2 each
# they take about 11% of the cell area of this design.
source, target = sys.argv[1:3]
text = open(source).read()
header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
if not header:
    sys.exit(f"bad_hold_share: no COMPONENTS in {source}")
place = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;", text[header.end():])
added = "".join(f"    - hold{index} sg13g2_dlygate4sd3_1 + PLACED ( {place.group(1)} {place.group(2)} ) N ;\n"
                for index in range(1, 5001))
count = int(header.group(1)) + 5000
open(target, "w").write(text[:header.start()] + f"COMPONENTS {count} ;\n" + added + text[header.end():])
