import re
import sys

# The first spare flop's scan input joined to its own output, a chain that loops
text = open(sys.argv[1]).read()
found = re.search(r"(sg13g2_sdfrbpq_\d\s+spare_\w+_flop\s*\()(.*?)(\);)", text, re.S)
if not found:
    print(f"FAIL spare_loop: no spare flop in {sys.argv[1]}")
    sys.exit(1)
pins = found.group(2)
output = re.search(r"\.Q\(([^()]*)\)", pins).group(1)
pins = re.sub(r"\.SCD\([^()]*\)", f".SCD({output})", pins)
text = text[:found.start(2)] + pins + text[found.end(2):]
open(sys.argv[2], "w").write(text)
