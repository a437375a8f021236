import re
import sys

source, target = sys.argv[1:3]
ports = sys.argv[3:]
with open(source) as text:
    netlist = text.read()
header_end = netlist.index(");")
header = netlist[:header_end]
for port in ports:
    header, count = re.subn(r"\n\s*%s,|,\s*\n\s*%s(?=\s*$)" % (re.escape(port), re.escape(port)), "", header)
    if count != 1:
        raise SystemExit(f"remove_port: {port} is not a port of the first module")
# The output becomes a wire, so the gates that drive it stay in the netlist.
body = netlist[header_end:]
for port in ports:
    body, count = re.subn(r"^(\s*)output(\s+(\[\d+:\d+\]\s+)?%s;)" % re.escape(port), r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"remove_port: no output declaration of {port}")
with open(target, "w") as out:
    out.write(header + body)
