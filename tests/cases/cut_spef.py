import sys

# The SPEF without the parasitics of its first net that a cell output drives
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as out:
    block = []
    cut = None
    for line in source:
        if line.startswith("*D_NET") or block:
            block.append(line)
            if line.startswith("*END"):
                text = "".join(block)
                if cut is None and "*CONN" in text and " O " in text.split("*CAP")[0] and "*P " not in text:
                    cut = block[0].split()[1]
                else:
                    out.write(text)
                block = []
            continue
        out.write(line)
if cut is None:
    print(f"FAIL cut_spef: no net driven by a cell in {sys.argv[1]}")
    sys.exit(1)
print(f"cut_spef: {cut} left out")
