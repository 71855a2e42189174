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
outputs = {}
gates = []
for match in instance.finditer(text):
    master, name, body = match.groups()
    pins = {port: net.strip() for port, net in pin.findall(body)}
    cell = name.lstrip("\\").strip()
    for port, net in pins.items():
        readers.setdefault(net, []).append((master, port, cell))
    outputs[cell] = [pins[port] for port in ("Q", "X", "Y") if port in pins]
    if master == "sg13g2_nand2_1" and "Y" in pins:
        gates.append((match, name, pins["Y"]))

# FAN-OUT CONE
# Scan, clock and reset pins are left out, since the proof holds scan_en at 0.
SIDE_PINS = ("Q", "X", "Y", "SCD", "SCE", "CLK", "RESET_B")


def cone(net, limit):
    seen = {net}
    pending = [net]
    registers = 0
    while pending:
        for master, port, reader in readers.get(pending.pop(), []):
            if port in SIDE_PINS:
                continue
            if master.startswith("RM_"):
                return None
            registers += master.startswith("sg13g2_sdf")
            if registers > limit:
                return None
            for out in outputs.get(reader, []):
                if out not in seen:
                    seen.add(out)
                    pending.append(out)
    return registers


# One NAND2 becomes a NOR2 on the same pins, so exactly one gate computes another function.
# The gate feeds a register's data pin, and its whole fan-out cone holds no macro and at most
# 64 registers, so the difference shows at a register that the proof pairs by name rather
# than at a macro's pin far down the cone or behind a macro's clock-gate copy.
for match, name, net in gates:
    loads = [load for load in readers.get(net, []) if load[1] != "Y"]
    registers = [reader for master, port, reader in loads if port == "D" and master.startswith("sg13g2_sdf")]
    if registers and cone(net, 64) is not None:
        break
else:
    sys.exit("no sg13g2_nand2_1 that feeds a register alone in %s" % source)
start = match.start(1)
text = text[:start] + "sg13g2_nor2_1" + text[match.end(1):]
open(output, "w").write(text)
print("%s: %s turned from sg13g2_nand2_1 into sg13g2_nor2_1" % (output, name.lstrip("\\")))
print("registers it feeds: %s" % " ".join(registers))
