#!/usr/bin/env python3
"""Netlist copy without one output port"""

import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

# Drop the port from the module header
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header[1].split(",")]
if port not in names:
    sys.exit(f"{source}: no port {port}")
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

# Declare it as a wire
text, found = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
if not found:
    sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
print(f"{target}: {port} is an inner wire")
