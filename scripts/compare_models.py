#!/usr/bin/env python3
"""Largest change of any timing table between two Liberty models of one block."""
import argparse
import bisect
import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:e-?\d+)?")
TABLES = "cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint"
ITEM = re.compile(r'pin\("?([^")]+)"?\)\s*\{|related_pin\s*:\s*"?([^";]+)"?|timing_type\s*:\s*"?([^";]+)"?'
                  r"|(" + TABLES + r")\((\w+)\)\s*\{\s*values\(([^;]*)\);")


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def read_model(path):
    text = open(path).read()
    templates = {"scalar": {"variables": [], "index_1": [0.0], "index_2": [0.0]}}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        template = {"variables": re.findall(r"variable_\d\s*:\s*(\w+)", body)}
        for index in ("index_1", "index_2"):
            found = re.search(index + r'\("([^"]*)"\)', body)
            template[index] = numbers(found.group(1)) if found else [0.0]
        templates[match.group(1)] = template
    tables = {}
    pin = related = kind = None
    for match in ITEM.finditer(text):
        if match.group(1):
            pin = match.group(1)
        elif match.group(2):
            related = match.group(2)
        elif match.group(3):
            kind = match.group(3)
        else:
            if match.group(5) not in templates:
                sys.exit("%s: table of %s uses the unknown template %s" % (path, pin, match.group(5)))
            key = (pin, related, kind, match.group(4))
            tables.setdefault(key, []).append((templates[match.group(5)], numbers(match.group(6))))
    if not tables:
        sys.exit("%s: no timing table found" % path)
    return tables


def value(table, first, second, order):
    template, values = table
    if template["variables"] and order and template["variables"][0] != order[0]:
        first, second = second, first
    index_1, index_2 = template["index_1"], template["index_2"]

    def bracket(index, point):
        if len(index) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(index) - 2, bisect.bisect_right(index, point) - 1))
        return low, low + 1, (point - index[low]) / (index[low + 1] - index[low])

    row_low, row_high, row_share = bracket(index_1, first)
    if len(index_2) == 1 or len(values) == len(index_1):
        return values[row_low] * (1 - row_share) + values[row_high] * row_share
    column_low, column_high, column_share = bracket(index_2, second)
    width = len(index_2)

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) * (1 - column_share) + at(row_low, column_high) * column_share
    high = at(row_high, column_low) * (1 - column_share) + at(row_high, column_high) * column_share
    return low * (1 - row_share) + high * row_share


# The change of one table of the first model, at its own grid points that both tables
# cover, against the closest table of the same arc in the second.
def change(table, other):
    template, other_template = table[0], other[0]
    other_1, other_2 = other_template["index_1"], other_template["index_2"]
    if other_template["variables"] and template["variables"] and other_template["variables"][0] != template["variables"][0]:
        other_1, other_2 = other_2, other_1
    worst = (0.0, None)
    for first in template["index_1"]:
        if not min(other_1) <= first <= max(other_1):
            continue
        for second in template["index_2"]:
            if not min(other_2) <= second <= max(other_2):
                continue
            difference = abs(value(table, first, second, None) - value(other, first, second, template["variables"]))
            if difference > worst[0]:
                worst = (difference, (first, second))
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
arguments = parser.parse_args()
before = read_model(arguments.before)
after = read_model(arguments.after)
missing = [key for key in before if key not in after] + [key for key in after if key not in before]
worst = (0.0, None, None)
for key, tables in before.items():
    if key not in after:
        continue
    for table in tables:
        difference, point = min((change(table, other) for other in after[key]), key=lambda item: item[0])
        if difference > worst[0]:
            worst = (difference, key, point)
count = sum(len(tables) for tables in before.values())
print("%d tables, %d arcs in one model only" % (count, len(missing)))
for key in missing:
    print("only in one model: %s" % " ".join(str(part) for part in key))
if worst[1]:
    pin, related, kind, table = worst[1]
    print("largest change %.3f ns: %s from %s, %s %s, at %s" % (worst[0], pin, related, kind, table,
                                                               ", ".join("%g" % part for part in worst[2])))
else:
    print("largest change 0.000 ns")
sys.exit(1 if missing else 0)
