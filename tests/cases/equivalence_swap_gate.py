#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("arguments: NETLIST OUTPUT")
source, output = sys.argv[1:]
text = open(source).read()

# One NAND2 becomes a NOR2 on the same pins, so exactly one gate computes another function.
match = re.search(r"^(\s*)sg13g2_nand2_1(\s+(\S+)\s*\()", text, re.M)
if match is None:
    sys.exit("no sg13g2_nand2_1 in %s" % source)
text = text[:match.start()] + match.group(1) + "sg13g2_nor2_1" + match.group(2) + text[match.end():]
open(output, "w").write(text)
print("%s: %s turned from sg13g2_nand2_1 into sg13g2_nor2_1" % (output, match.group(3).lstrip("\\")))
