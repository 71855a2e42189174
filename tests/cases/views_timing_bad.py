#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 5:
    sys.exit("arguments: LIBERTY LIBERTY_OUTPUT PIN DELAY_NS")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit("unbalanced braces after offset %d" % start)


def shifted(match, delay):
    rows = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                  lambda number: "%.5f" % (float(number.group(0)) + delay), match.group(1))
    return "values(%s)" % rows


def main():
    source, target, pin, delay = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    text = open(source).read()
    head = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not head:
        sys.exit("%s has no pin %s" % (source, pin))
    end = group_end(text, head.start())
    body = text[head.start():end]
    arcs = 0
    pieces, last = [], 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        stop = group_end(body, timing.start())
        group = body[timing.start():stop]
        if not re.search(r"timing_type\s*:\s*setup_rising\s*;", group):
            continue
        pieces += [body[last:timing.start()], re.sub(r"values\s*\((.*?)\)", lambda match: shifted(match, delay), group, flags=re.S)]
        last = stop
        arcs += 1
    if not arcs:
        sys.exit("%s: pin %s has no setup arc" % (source, pin))
    pieces.append(body[last:])
    open(target, "w").write(text[:head.start()] + "".join(pieces) + text[end:])
    print("%s: %d setup arcs of %s moved by %+.3f ns" % (target, arcs, pin, delay))


if __name__ == "__main__":
    main()
