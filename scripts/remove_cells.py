#!/usr/bin/env python3
import argparse
import fnmatch
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("top")
parser.add_argument("patterns", nargs="+")
parser.add_argument("--liberty", action="append", default=[], required=True)
arguments = parser.parse_args()

# OUTPUT PINS
outputs = {}
for path in arguments.liberty:
    cell = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        if cell and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs.setdefault(cell, set()).add(pin)

text = open(arguments.netlist).read()
module = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(arguments.top), text, re.M | re.S)
if module is None:
    raise SystemExit("no module %s in %s" % (arguments.top, arguments.netlist))

# INSTANCES
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*?)\);\n", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
removed = []
driven = set()
def drop(match):
    master, name, body = match.groups()
    if not any(fnmatch.fnmatchcase(name.lstrip("\\").strip(), pattern) for pattern in arguments.patterns):
        return match.group(0)
    if master not in outputs:
        raise SystemExit("no output pins of %s in the Liberty files" % master)
    removed.append(name)
    for pin, net in connection.findall(body):
        if pin in outputs[master]:
            driven.add(net.strip())
    return ""
body = instance.sub(drop, module.group(0))
if not removed:
    raise SystemExit("no cell of %s matches %s" % (arguments.top, " ".join(arguments.patterns)))

# A net that a removed cell drove and that something else still reads is held at 0.
read = set(net.strip() for _, net in connection.findall(body))
held = sorted(net for net in driven if net in read)
ties = "".join("  assign %s = 1'b0;\n" % net for net in held)
body = re.sub(r"^endmodule", lambda match: ties + "endmodule", body, count=1, flags=re.M)
open(arguments.netlist, "w").write(text[:module.start()] + body + text[module.end():])
print("%s: %d cells matching %s removed, %d of their output nets held at 0"
      % (arguments.netlist, len(removed), " ".join(arguments.patterns), len(held)))
