#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 7:
    sys.exit("arguments: LEF LEF_OUTPUT PIN LIBERTY LIBERTY_OUTPUT OUTPUT_PIN")
lef_source, lef_output, moved_pin, liberty_source, liberty_output, output_pin = sys.argv[1:]


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces after offset %d" % start)


# LEF: the pin is mirrored onto the opposite edge, on its own layers.
lef = open(lef_source).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
pin = re.search(r"^\s*PIN\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(moved_pin), re.escape(moved_pin)), lef, re.M | re.S)
if size is None or pin is None:
    sys.exit("%s: no SIZE or no PIN %s" % (lef_source, moved_pin))
width, height = float(size.group(1)), float(size.group(2))
rects = [[float(value) for value in match] for match in re.findall(r"\bRECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(1))]
if not rects:
    sys.exit("%s: PIN %s has no RECT" % (lef_source, moved_pin))
vertical = any(abs(rect[1]) < 1e-4 or abs(rect[3] - height) < 1e-4 for rect in rects)


def mirror(match):
    x_low, y_low, x_high, y_high = (float(value) for value in match.groups())
    if vertical:
        y_low, y_high = height - y_high, height - y_low
    else:
        x_low, x_high = width - x_high, width - x_low
    return "RECT %.3f %.3f %.3f %.3f" % (x_low, y_low, x_high, y_high)


body = re.sub(r"\bRECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", mirror, pin.group(1))
open(lef_output, "w").write(lef[:pin.start(1)] + body + lef[pin.end(1):])
print("%s: pin %s mirrored onto the opposite edge" % (lef_output, moved_pin))

# LIBERTY: the output's clock-to-output groups are dropped.
liberty = open(liberty_source).read()
start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(output_pin), liberty)
if start is None:
    sys.exit("%s: no pin %s" % (liberty_source, output_pin))
end = block_end(liberty, start.start())
pin_text = liberty[start.start():end]
kept = []
position = 0
dropped = 0
for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_text):
    if timing.start() < position:
        continue
    close = block_end(pin_text, timing.start())
    if re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", pin_text[timing.start():close]):
        kept.append(pin_text[position:timing.start()])
        position = close
        dropped += 1
kept.append(pin_text[position:])
if not dropped:
    sys.exit("%s: pin %s has no clock-to-output group" % (liberty_source, output_pin))
open(liberty_output, "w").write(liberty[:start.start()] + "".join(kept) + liberty[end:])
print("%s: %d clock-to-output groups of %s dropped" % (liberty_output, dropped, output_pin))
