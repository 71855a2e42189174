#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("arguments: NETLIST OUTPUT")
source, output = sys.argv[1:]
text = open(source).read()

# INSTANCES
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
readers = {}
gates = []
for match in instance.finditer(text):
    master, name, body = match.groups()
    pins = {port: net.strip() for port, net in pin.findall(body)}
    for port, net in pins.items():
        readers.setdefault(net, []).append((master, port, name.lstrip("\\").strip()))
    if master == "sg13g2_nand2_1" and "Y" in pins:
        gates.append((match, name, pins["Y"]))

# One NAND2 becomes a NOR2 on the same pins, so exactly one gate computes another function.
# The gate feeds a register's data pin and no macro, so the difference shows at a register
# that the proof pairs by name rather than behind a macro's clock-gate copy.
for match, name, net in gates:
    loads = [load for load in readers.get(net, []) if load[1] != "Y"]
    registers = [reader for master, port, reader in loads if port == "D" and master.startswith("sg13g2_sdf")]
    if registers and not any(master.startswith("RM_") for master, _, _ in loads):
        break
else:
    sys.exit("no sg13g2_nand2_1 that feeds a register alone in %s" % source)
start = match.start(1)
text = text[:start] + "sg13g2_nor2_1" + text[match.end(1):]
open(output, "w").write(text)
print("%s: %s turned from sg13g2_nand2_1 into sg13g2_nor2_1" % (output, name.lstrip("\\")))
print("registers it feeds: %s" % " ".join(registers))
