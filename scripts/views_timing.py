#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import ViewError, read_clock_sinks  # noqa: E402

TOP = "views_top"
BLOCK_INSTANCE = "u_block"


def need(condition, text):
    if not condition:
        raise ViewError(text)


# BLOCK PORTS
# [(direction, name, width)] in the order of the netlist's declarations.
def read_block_ports(path, module):
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), open(path).read(), re.S)
    need(match, "%s holds no module %s" % (path, module))
    ports = []
    declaration = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, first, last, names in re.findall(declaration, match.group(1), re.M):
        need(direction != "inout", "%s: inout ports are not modelled" % path)
        need(not first or int(last) == 0, "%s: bus %s does not end at bit 0" % (path, names))
        for name in filter(None, (name.strip() for name in names.split(","))):
            ports.append((direction, name, int(first) + 1 if first else 0))
    need(ports, "%s: module %s declares no port" % (path, module))
    return ports


def bits(name, width):
    return [(name, None)] if not width else [(name, bit) for bit in range(width)]


def bit_name(name, bit):
    return name if bit is None else "%s[%d]" % (name, bit)


def flat_name(name, bit):
    return name if bit is None else "%s_%d" % (name, bit)


# CONSTRAINTS
def read_sdc_ports(path, command):
    found = []
    for line in open(path):
        match = re.match(r"\s*%s\s+(.*)\[get_ports\s+\{?([^\]\}]+)\}?\]" % command, line)
        if match:
            found += [(match.group(1).split(), port) for port in match.group(2).split()]
    return found


def read_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    timing = limits.get("timing", {})
    clocks = {}
    for clock in timing.get("clock", []):
        if "func" in clock.get("modes", []) and "period_ns" in clock and "*" not in clock["name"]:
            clocks[clock["name"]] = (clock["period_ns"], clock["uncertainty_ns"])
    budgets, drive = [], {}
    for port in timing.get("port", []):
        if "func" in port.get("modes", []) and "input_ns" in port:
            budgets.append((port["name"], port["input_ns"], port["output_ns"]))
        if "driver" in port:
            drive = {"driver": port["driver"], "load_ff": port["load_ff"]}
    need(clocks and budgets and drive, "%s lacks functional clocks, port budgets or the port driver and load" % path)
    return clocks, budgets, drive


def budget_of(budgets, name, direction):
    for patterns, input_ns, output_ns in budgets:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            low, high = input_ns if direction == "input" else output_ns
            need(low == 0, "the top models minimum budgets of 0 alone, and %s has %s" % (name, low))
            return high
    raise ViewError("no port budget covers %s" % name)


def clock_of(port_clocks, name):
    for pattern, clock in port_clocks:
        if fnmatch.fnmatchcase(name, pattern):
            return clock
    raise ViewError("no clock is given for port %s" % name)


def cell_tag(value):
    return ("%.3f" % value).replace(".", "p")


# FAR-END REGISTERS
# A launch register's clock-to-output is its input budget, and a capture register's setup
# is its output budget, with the hold and the early clock-to-output at the budgets' 0.
def far_end_liberty(budgets, load_pf):
    lines = ["library (far_end) {", "  delay_model : table_lookup;", '  time_unit : "1ns";',
             "  capacitive_load_unit (1,pf);", '  voltage_unit : "1V";', '  current_unit : "1mA";',
             '  pulling_resistance_unit : "1kohm";', '  leakage_power_unit : "1nW";',
             "  nom_process : 1;", "  nom_voltage : 1.2;", "  nom_temperature : 25;"]
    for kind in ("input", "output"):
        for edge in ("rise", "fall"):
            lines.append("  %s_threshold_pct_%s : 50;" % (kind, edge))
    for edge in ("rise", "fall"):
        lines.append("  slew_lower_threshold_pct_%s : 20;" % edge)
        lines.append("  slew_upper_threshold_pct_%s : 80;" % edge)

    def scalar(kind, value):
        return ['      %s (scalar) { values ("%.4f"); }' % (kind, value)]

    for delay in sorted(budgets):
        lines += ["  cell (far_launch_%s) {" % cell_tag(delay), "    area : 0;",
                  '    ff (IQ, IQN) { clocked_on : "CK"; next_state : "IQ"; }',
                  "    pin (CK) { direction : input; clock : true; capacitance : 0; }",
                  '    pin (Q) { direction : output; function : "IQ";',
                  '      timing () { related_pin : "CK"; timing_type : rising_edge;']
        for kind in ("cell_rise", "cell_fall"):
            lines += scalar(kind, delay)
        for kind in ("rise_transition", "fall_transition"):
            lines += scalar(kind, 0.0)
        lines += ["      }", "    }", "  }"]
        lines += ["  cell (far_capture_%s) {" % cell_tag(delay), "    area : 0;",
                  '    ff (IQ, IQN) { clocked_on : "CK"; next_state : "D"; }',
                  "    pin (CK) { direction : input; clock : true; capacitance : 0; }",
                  "    pin (D) { direction : input; capacitance : %.4f;" % load_pf]
        for check, value in (("setup_rising", delay), ("hold_rising", 0.0)):
            lines.append('      timing () { related_pin : "CK"; timing_type : %s;' % check)
            for kind in ("rise_constraint", "fall_constraint"):
                lines += scalar(kind, value)
            lines.append("      }")
        lines += ["    }", "  }"]
    lines.append("}")
    return "\n".join(lines) + "\n"


# The block's SPEF starts each port net at its port, so every top net that reaches the
# block gets a resistor from its driver to the block's pin. Flat timing otherwise leaves
# the loads of those nets unjoined to their drivers and passes over the wire inside.
def top_spef(ports, top_ports, clocked):
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "%s"' % TOP, '*DATE ""', '*VENDOR ""', '*PROGRAM "views_timing.py"',
             '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for direction, name, width in ports:
        for port, bit in bits(name, width):
            net = bit_name(port, bit)
            block_pin = "%s:%s" % (BLOCK_INSTANCE, net)
            if name in top_ports:
                source, connection = net, ["*P %s I" % net, "*I %s I" % block_pin]
                connection += ["*I %s:CK I" % instance for instance in clocked.get(net, [])]
            elif direction == "input":
                source = "drive_%s:X" % flat_name(port, bit)
                connection = ["*I %s O" % source, "*I %s I" % block_pin]
            else:
                source = block_pin
                connection = ["*I %s O" % block_pin, "*I far_%s:D I" % flat_name(port, bit)]
            lines += ["*D_NET %s 0" % net, "*CONN"] + connection + ["*CAP", "1 %s 0" % source, "*RES"]
            for number, sink in enumerate((item.split()[1] for item in connection[1:]), 1):
                lines.append("%d %s %s 0.001" % (number, source, sink))
            lines += ["*END", ""]
    return "\n".join(lines)


# TOP
def write_top(args):
    ports = read_block_ports(args.netlist, args.design)
    clocks, budgets, drive = read_limits(args.limits)
    held = {port: options[0] for options, port in read_sdc_ports(args.sdc, "set_case_analysis")}
    clock_ports = [port for _, port in read_sdc_ports(args.sdc, "create_clock")]
    need(set(clock_ports) == set(clocks), "the SDC's clocks %s are not the limits' %s" % (clock_ports, sorted(clocks)))
    port_clocks = [item.split("=", 1) for item in args.port_clock]
    top_ports = [name for _, name, _ in ports if name in clock_ports or name in held]
    mean = {}
    for item in args.clock_sinks:
        corner, _, path = item.partition("=")
        mean[corner] = read_clock_sinks(path)
        need(set(clocks) <= set(mean[corner]), "%s lists no sinks of %s" % (path, " ".join(sorted(set(clocks) - set(mean[corner])))))

    body, table, used = [], [], set()
    for direction, name, width in ports:
        if name in top_ports:
            continue
        if width:
            body.append("  wire [%d:0] %s;" % (width - 1, name))
            if direction == "input":
                body.append("  wire [%d:0] far_%s;" % (width - 1, name))
        else:
            body.append("  wire %s;" % name)
            if direction == "input":
                body.append("  wire far_%s;" % name)
    for direction, name, width in ports:
        if name in top_ports:
            continue
        for port, bit in bits(name, width):
            full = bit_name(port, bit)
            delay = budget_of(budgets, full, direction)
            clock = clock_of(port_clocks, full)
            instance = "far_" + flat_name(port, bit)
            used.add(delay)
            if direction == "input":
                body.append("  far_launch_%s %s (.CK(%s), .Q(far_%s));" % (cell_tag(delay), instance, clock, full))
                body.append("  %s drive_%s (.A(far_%s), .X(%s));" % (drive["driver"], flat_name(port, bit), full, full))
            else:
                body.append("  far_capture_%s %s (.CK(%s), .D(%s));" % (cell_tag(delay), instance, clock, full))
            table.append((full, direction, clock, delay, instance))
    connections = ",\n".join("    .%s(%s)" % (name, name) for _, name, _ in ports)
    verilog = ["// Written by scripts/views_timing.py top for make views-timing; do not edit.",
               "module %s (%s);" % (TOP, ", ".join(top_ports))]
    verilog += ["  input %s;" % name for name in top_ports]
    verilog += body
    verilog += ["  %s %s (\n%s\n  );" % (args.design, BLOCK_INSTANCE, connections), "endmodule"]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, TOP + ".v"), "w") as handle:
        handle.write("\n".join(verilog) + "\n")
    with open(os.path.join(args.out, "far_end.lib"), "w") as handle:
        handle.write("/* Written by scripts/views_timing.py top for make views-timing; do not edit. */\n")
        handle.write(far_end_liberty(used, drive["load_ff"] / 1000.0))
    with open(os.path.join(args.out, TOP + ".spef"), "w") as handle:
        clocked = {}
        for row in table:
            clocked.setdefault(row[2], []).append(row[4])
        handle.write(top_spef(ports, top_ports, clocked))
    with open(os.path.join(args.out, "ports.tsv"), "w") as handle:
        for row in table:
            handle.write("%s\t%s\t%s\t%.3f\t%s\n" % row)

    derates = [line.strip() for line in open(args.derate_sdc) if line.startswith("set_timing_derate")]
    need(derates, "%s sets no derate" % args.derate_sdc)
    for corner, arrival in mean.items():
        sdc = ["# Written by scripts/views_timing.py top for make views-timing; do not edit.", "", "# CLOCKS"]
        for clock, (period, (hold, setup)) in sorted(clocks.items()):
            sdc.append("create_clock -name %s -period %s [get_ports %s]" % (clock, period, clock))
            sdc.append("set_clock_uncertainty -setup %s [get_clocks %s]" % (setup, clock))
            sdc.append("set_clock_uncertainty -hold %s [get_clocks %s]" % (hold, clock))
        sdc.append("set_propagated_clock [all_clocks]")
        sdc += ["", "# MODE"] + ["set_case_analysis %s [get_ports %s]" % (value, name) for name, value in held.items()]
        sdc += ["", "# DERATES"] + derates
        sdc += ["", "# FAR-END REGISTERS",
                "# Their clocks arrive at the mean arrival of the block's registers, from which the",
                "# budgets count, and their early clock-to-output is the budgets' 0."]
        instances = " ".join(row[4] for row in table)
        sdc.append("set_timing_derate -early -cell_delay 0.0 [get_cells {%s}]" % instances)
        sdc.append("set_timing_derate -late -cell_delay 1.0 [get_cells {%s}]" % instances)
        for clock in sorted(clocks):
            pins = " ".join("%s/CK" % row[4] for row in table if row[2] == clock)
            sdc.append("set_clock_latency %.4f [get_pins {%s}]" % (arrival[clock], pins))
        with open(os.path.join(args.out, "%s_%s.sdc" % (TOP, corner)), "w") as handle:
            handle.write("\n".join(sdc) + "\n")
    print("%s: %d inputs and %d outputs with far-end registers, top ports %s" % (
        TOP, sum(row[1] == "input" for row in table), sum(row[1] == "output" for row in table), " ".join(top_ports)))


# COMPARISON
def read_slacks(path):
    slacks = {}
    count = 0
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] == "end":
            count = int(words[1])
            continue
        need(words[0] == "slack" and len(words) == 5, "%s:%d: unparsed line %r" % (path, number, line))
        _, port, check, clock, value = words
        slacks[(port, check, clock)] = None if value == "none" else float(value)
    need(count and count == len(slacks), "%s is incomplete (%d of %s checks)" % (path, len(slacks), count or "no"))
    return slacks


def group_of(groups, port):
    for name, pattern in groups:
        if fnmatch.fnmatchcase(port, pattern):
            return name
    return "other"


def compare(args):
    groups = [item.split("=", 1) for item in args.group]
    directions = {}
    for line in open(args.ports):
        name, direction, _, _, _ = line.rstrip("\n").split("\t")
        directions[name] = direction
    failed = False
    rows = []
    for item in args.corner:
        corner, paths = item.split("=", 1)
        flat_path, abstract_path = paths.split(",")
        flat, abstract = read_slacks(flat_path), read_slacks(abstract_path)
        need(set(flat) == set(abstract), "%s and %s time different checks" % (flat_path, abstract_path))
        worst = {}
        for key in sorted(flat):
            port, check, clock = key
            a, f = abstract[key], flat[key]
            if a is None and f is None:
                continue
            group = (group_of(groups, port), directions[port], check, clock)
            if a is None or f is None:
                print("FAIL %s: %s %s from %s is timed only in the %s run" % (
                    corner, port, check, clock, "flat" if a is None else "abstract"))
                failed = True
                continue
            difference = a - f
            entry = worst.setdefault(group, {"flat": f, "abstract": a, "max": 0.0, "port": port, "arcs": 0})
            entry["flat"], entry["abstract"] = min(entry["flat"], f), min(entry["abstract"], a)
            entry["arcs"] += 1
            if abs(difference) >= abs(entry["max"]):
                entry["max"], entry["port"] = difference, port
            if abs(difference) > args.bound:
                print("FAIL %s: %s %s from %s differs by %+.3f ns (flat %+.3f, abstract %+.3f), over %.3f ns" % (
                    corner, port, check, clock, difference, f, a, args.bound))
                failed = True
        for (group, direction, check, clock), entry in sorted(worst.items()):
            rows.append((corner, group, direction, check, clock, entry))
    print("%-16s %-10s %-6s %-5s %-7s %5s %8s %8s %8s  %s" % (
        "corner", "ports", "dir", "check", "clock", "arcs", "flat", "abstract", "diff", "largest at"))
    for corner, group, direction, check, clock, entry in rows:
        print("%-16s %-10s %-6s %-5s %-7s %5d %+8.3f %+8.3f %+8.3f  %s" % (
            corner, group, direction[:3], check, clock, entry["arcs"], entry["flat"], entry["abstract"],
            entry["max"], entry["port"]))
    need(rows, "no arc was compared")
    print("largest difference %.3f ns against the bound of %.3f ns" % (
        max(abs(row[5]["max"]) for row in rows), args.bound))
    print("VIEWS TIMING %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    for option in ("--design", "--netlist", "--limits", "--sdc", "--derate-sdc", "--out"):
        top.add_argument(option, required=True)
    top.add_argument("--port-clock", action="append", required=True, metavar="PATTERN=CLOCK")
    top.add_argument("--clock-sinks", action="append", required=True, metavar="CORNER=FILE")
    check = commands.add_parser("compare")
    check.add_argument("--ports", required=True)
    check.add_argument("--corner", action="append", required=True, metavar="CORNER=FLAT,ABSTRACT")
    check.add_argument("--group", action="append", default=[], metavar="NAME=PATTERN")
    check.add_argument("--bound", type=float, required=True)
    args = parser.parse_args()
    try:
        return write_top(args) if args.command == "top" else compare(args)
    except (ViewError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print("VIEWS TIMING FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
