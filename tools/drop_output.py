# ==============================================================================
# drop_output.py
# Copies a netlist with one output port made a wire
# ==============================================================================
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# Port list of the first module
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{source}: no port {port}")
kept = ", ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# Declaration
text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
