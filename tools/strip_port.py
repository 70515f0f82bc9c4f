"""Copy a flat netlist with one output port turned into an inner wire."""
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");")
header = re.sub(rf",\s*{port}\b|\b{port}\s*,", "", text[:header_end], count=1)
body = re.sub(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text[header_end:], count=1, flags=re.M)
if header == text[:header_end] or body == text[header_end:]:
    sys.exit(f"{port} is not an output port of {source}")
open(target, "w").write(header + body)
