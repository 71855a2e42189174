#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("arguments: NETLIST TOP PORT")
path, top, port = sys.argv[1:]
text = open(path).read()

# PORT LIST
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if header is None:
    sys.exit("no module %s in %s" % (top, path))
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit("module %s has no port %s" % (top, port))
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# DECLARATION
declaration = r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port)
text, count = re.subn(declaration, lambda match: "wire" + match.group(1) + port + ";", text, count=1)
if count != 1:
    sys.exit("no output declaration of %s in %s" % (port, path))

open(path, "w").write(text)
