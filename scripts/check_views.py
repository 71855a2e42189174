#!/usr/bin/env python3
import argparse
import bisect
import itertools
import math
import re
import sys

EPSILON = 1e-4                                  # um and ns
failed = False


class ViewError(Exception):
    pass


def need(condition, text):
    if not condition:
        raise ViewError(text)


def report(verdict, part, text):
    global failed
    failed = failed or verdict == "FAIL"
    print("%s %s: %s" % (verdict, part, text))


def listing(names, most=8, ordered=False):
    names = list(names) if ordered else sorted(names)
    return " ".join(names[:most]) + (" and %d more" % (len(names) - most) if len(names) > most else "")


# TCL
# The SDC and the pin plan are Tcl, so they are read by the Tcl interpreter that tkinter carries.
def new_tcl():
    import tkinter
    return tkinter.Tcl()


def tcl_match(tcl, pattern, name):
    return str(tcl.call("string", "match", pattern, name)) == "1"


def tcl_names(tcl, values):
    return [word for value in values for item in tcl.splitlist(value) for word in tcl.splitlist(item)]


# PIN PLAN
def read_pin_plan(tcl, path):
    text = open(path).read()
    plan = {}
    for name in ("pin_groups", "pin_hor_layers", "pin_ver_layers"):
        match = re.search(r"^set %s\s" % name, text, re.M)
        need(match, "%s sets no %s" % (path, name))
        command = ""
        for line in text[match.start():].split("\n"):
            command += line + "\n"
            if str(tcl.call("info", "complete", command)) == "1":
                break
        plan[name] = tcl.splitlist(tcl.eval(command))
    groups = plan["pin_groups"]
    need(groups and len(groups) % 4 == 0, "%s: pin_groups is not a table of group, patterns, edge and strip" % path)
    layers = {"left": plan["pin_hor_layers"], "right": plan["pin_hor_layers"],
              "top": plan["pin_ver_layers"], "bottom": plan["pin_ver_layers"]}
    table = []
    for group, patterns, edge in zip(groups[0::4], groups[1::4], groups[2::4]):
        need(edge in layers, "%s: pin group %s names no edge (%s)" % (path, group, edge))
        table.append((group, tcl.splitlist(patterns), edge, layers[edge]))
    return table


# NETLIST
def read_ports(path, module):
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), open(path).read(), re.S)
    need(match, "%s holds no module %s" % (path, module))
    ports = {}
    declaration = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, first, last, names in re.findall(declaration, match.group(1), re.M):
        for name in filter(None, (name.strip().lstrip("\\") for name in names.split(","))):
            if not first:
                ports[name] = direction
                continue
            step = 1 if int(last) >= int(first) else -1
            for bit in range(int(first), int(last) + step, step):
                ports["%s[%d]" % (name, bit)] = direction
    need(ports, "%s: module %s declares no port" % (path, module))
    return ports


# LEF
def read_lef(path, design):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % ((re.escape(design),) * 2), text, re.M | re.S)
    need(macro, "%s holds no ended MACRO %s" % (path, design))
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
        pin = pins[name] = {"direction": direction and direction.group(1).lower(),
                            "use": use.group(1).upper() if use else "SIGNAL", "shapes": []}
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
            *statements, tail = port.split(";")
            need(not tail.strip(), "%s: pin %s has a statement without ; in its port" % (path, name))
            layer = None
            for words in (statement.split() for statement in statements):
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    points = [float(value) for value in words[3 if words[1] == "MASK" else 1:]]
                    need(layer and len(points) >= 4 and len(points) % 2 == 0,
                         "%s: pin %s has a shape without a layer or corners" % (path, name))
                    xs, ys = points[0::2], points[1::2]
                    pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                else:
                    need(words[0] == "CLASS", "%s: pin %s has a %s in its port, which this check does not read"
                         % (path, name, words[0]))
    need(size and pins, "%s: MACRO %s has no %s" % (path, design, "PIN" if size else "SIZE"))
    origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return (float(size.group(1)), float(size.group(2))), origin, pins


def check_lef(tcl, lef, ports, supply_ports, plan):
    (width, height), (origin_x, origin_y), pins = lef
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = set(pins) - set(signal)

    # NAMES AND DIRECTIONS
    missing, extra = set(ports) - set(signal), set(signal) - set(ports)
    wrong = ["%s (LEF %s, netlist %s)" % (name, signal[name]["direction"], ports[name])
             for name in sorted(set(ports) & set(signal)) if signal[name]["direction"] != ports[name]]
    if missing:
        report("FAIL", "lef", "%d netlist ports have no LEF pin: %s" % (len(missing), listing(missing)))
    if extra:
        report("FAIL", "lef", "%d LEF pins are no netlist port: %s" % (len(extra), listing(extra)))
    if wrong:
        report("FAIL", "lef", "%d pins differ in direction: %s" % (len(wrong), listing(wrong)))
    if supply != supply_ports:
        report("FAIL", "lef", "supply pins %s against the supply ports of the netlist with supplies %s"
               % (listing(supply) or "none", listing(supply_ports) or "none"))
    elif not (missing or extra or wrong):
        report("PASS", "lef", "%d signal pins agree with the netlist's ports in name and direction, supply pins %s"
               % (len(signal), " ".join(sorted(supply))))

    # EDGES, LAYERS, OUTLINE
    placed = 0
    for name in sorted(signal):
        row = next((row for row in plan if any(tcl_match(tcl, pattern, name) for pattern in row[1])), None)
        if row is None or not signal[name]["shapes"]:
            report("FAIL", "lef", "%s %s" % (name, "belongs to no pin group" if row is None else "has no shape"))
            continue
        group, _, edge, layers = row
        problems, touched = [], set()
        for layer, x_low, y_low, x_high, y_high in signal[name]["shapes"]:
            x_low, x_high, y_low, y_high = x_low + origin_x, x_high + origin_x, y_low + origin_y, y_high + origin_y
            if x_low < -EPSILON or y_low < -EPSILON or x_high > width + EPSILON or y_high > height + EPSILON:
                problems.append("a %s shape (%.3f %.3f %.3f %.3f) outside the outline"
                                % (layer, x_low, y_low, x_high, y_high))
            if layer not in layers:
                problems.append("a shape on %s" % layer)
            sides = {"left": abs(x_low), "right": abs(x_high - width),
                     "bottom": abs(y_low), "top": abs(y_high - height)}
            touched |= {side for side, distance in sides.items() if distance <= EPSILON}
        if touched != {edge}:
            problems.append("on the %s edge" % (" and ".join(sorted(touched)) or "no"))
        if problems:
            report("FAIL", "lef", "%s (group %s, planned on the %s edge on %s): %s"
                   % (name, group, edge, " or ".join(layers), ", ".join(problems)))
        else:
            placed += 1
    if placed == len(signal):
        report("PASS", "lef", "every signal pin lies on the edge and layers of its pin group, "
               "inside the %.2f x %.2f um outline" % (width, height))


# LIBERTY
# A group is a dict of its kind, arguments, attributes and member groups.
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)|(.)', re.S)


def read_group(tokens, index):
    group = {"attributes": {}, "groups": []}
    while tokens[index] != "}":
        name, mark = tokens[index], tokens[index + 1]
        need(mark in (":", "("), "%s is followed by %s" % (name, mark))
        if mark == ":":
            end = tokens.index(";", index)
            need(not {"{", "}"} & set(tokens[index:end]), "attribute %s has no ;" % name)
            group["attributes"].setdefault(name, []).append(" ".join(tokens[index + 2:end]).strip('"'))
            index = end + 1
            continue
        end = tokens.index(")", index)
        args = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
        if tokens[end + 1] == ";":
            group["attributes"].setdefault(name, []).append(args)
            index = end + 2
        else:
            need(tokens[end + 1] == "{", "%s (...) is followed by neither { nor ;" % name)
            member, index = read_group(tokens, end + 2)
            group["groups"].append(dict(member, kind=name, args=args))
            index += 1
    return group, index


def find(group, kind):
    return [member for member in group["groups"] if member["kind"] == kind]


def numbers(args):
    return [float(value) for arg in args for value in arg.replace("\\", "").split(",") if value.strip()]


def read_model(path, design):
    text = open(path).read()
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(2):
            raise ViewError("%s line %d: unreadable text" % (path, text.count("\n", 0, match.start()) + 1))
        if match.group(1):
            tokens.append(match.group(1))
    try:
        root, end = read_group(tokens + ["}"], 0)
    except (ViewError, ValueError, IndexError) as error:
        raise ViewError("%s does not parse as Liberty (%s)" % (path, error))
    need(end == len(tokens), "%s: a } closes no group" % path)
    libraries = find(root, "library")
    need(len(libraries) == 1, "%s holds %d libraries" % (path, len(libraries)))
    time_unit, load_unit = (libraries[0]["attributes"].get(name) for name in ("time_unit", "capacitive_load_unit"))
    need(time_unit == ["1ns"], "%s: time_unit %s, where the SDC counts in ns" % (path, time_unit))
    need(load_unit in ([["1", "pF"]], [["1", "pf"]]),
         "%s: capacitive_load_unit %s, where the SDC counts in pF" % (path, load_unit))
    templates = {}
    for template in find(libraries[0], "lu_table_template"):
        attributes = template["attributes"]
        templates[template["args"][0]] = [
            (attributes["variable_%d" % number][0], numbers(attributes.get("index_%d" % number, [[]])[0]))
            for number in (1, 2, 3) if attributes.get("variable_%d" % number)]
    cells = [cell for cell in find(libraries[0], "cell") if cell["args"] == [design]]
    need(len(cells) == 1, "%s holds %d cells %s" % (path, len(cells), design))

    def table(group):
        template = group["args"][0] if group["args"] else "scalar"
        rows = [numbers([row]) for row in group["attributes"].get("values", [[]])[0]]
        need(rows and rows[0], "%s: a %s table without values" % (path, group["kind"]))
        if template == "scalar":
            return [], rows[0][0]
        need(template in templates, "%s: table template %s is not defined" % (path, template))
        axes = []
        for number, (variable, index) in enumerate(templates[template], 1):
            axes.append((variable, numbers(group["attributes"].get("index_%d" % number, [[]])[0]) or index))
            need(axes[-1][1], "%s: a %s table has no index_%d" % (path, group["kind"], number))
        values = rows[0] if len(axes) == 1 else rows
        shape = [len(values)] if len(axes) == 1 else [len(rows)] + sorted({len(row) for row in rows})
        need(len(axes) <= 2 and shape == [len(index) for _, index in axes],
             "%s: a %s table does not fit its index" % (path, group["kind"]))
        return axes, values

    def arcs(pin):
        return [{"kind": timing["attributes"].get("timing_type", ["combinational"])[0],
                 "related": timing["attributes"].get("related_pin", [""])[0].split(),
                 "tables": {member["kind"]: table(member) for member in timing["groups"]}}
                for timing in find(pin, "timing")]

    pins = {}
    for group in cells[0]["groups"]:
        for pin in find(group, "pin") if group["kind"] == "bus" else [group] if group["kind"] == "pin" else []:
            pins.update((name, pin) for name in pin["args"])
    return pins, arcs


# TABLES
# Outside its index a table is extended along its end segments, as a timer does.
def table_at(axes, values, point):
    if not axes:
        return values
    index = axes[0][1]
    if len(index) == 1:
        return table_at(axes[1:], values[0], point[1:])
    low = max(0, min(len(index) - 2, bisect.bisect_right(index, point[0]) - 1))
    first = table_at(axes[1:], values[low], point[1:])
    second = table_at(axes[1:], values[low + 1], point[1:])
    return first + (second - first) * (point[0] - index[low]) / (index[low + 1] - index[low])


# A table is linear between its index points, so its extremes over the ranges lie at the
# ranges' ends and the index points inside them.
def table_over(table, ranges):
    axes, values = table
    choices = []
    for variable, index in axes:
        need(variable in ranges, "a table runs over %s, for which the check has no range" % variable)
        low, high = ranges[variable]
        choices.append(sorted({low, high} | {value for value in index if low < value < high}))
    return [table_at(axes, values, point) for point in itertools.product(*choices)]


# SDC
# The SDC runs with the commands below in place of a timer's, each with the options it
# takes (a valued option ends in =). Derates and the driving cell are passed over, because
# the models are written without them. Any other command or option stops the check.
def read_sdc(path, ports):
    tcl = new_tcl()
    clocks, uncertainty, budgets, constants, loads, max_delays = {}, {}, {}, {}, {}, []

    def listed(names):
        return " ".join("{%s}" % name for name in names)

    def matching(patterns, names, kind):
        found = []
        for pattern in tcl_names(tcl, patterns):
            matched = [name for name in names if tcl_match(tcl, pattern, name)]
            need(matched, "%s matches no %s" % (pattern, kind))
            found += matched
        return listed(found)

    def create_clock(options, *sources):
        sources = tcl_names(tcl, sources)
        name, period = options.get("-name") or sources[0], float(options["-period"])
        rise, fall = ([float(value) for value in tcl.splitlist(options["-waveform"])]
                      if "-waveform" in options else (0.0, period / 2))
        clocks[name] = {"period": period, "rise": rise, "fall": fall, "ports": sources}

    def set_clock_uncertainty(options, value, *names):
        sides = [side for side in ("setup", "hold") if "-" + side in options] or ["setup", "hold"]
        need(("-from" in options) == ("-to" in options), "-from and -to are read only together")
        if "-from" in options:
            for source in tcl_names(tcl, [options["-from"]]):
                for target in tcl_names(tcl, [options["-to"]]):
                    for side in sides:
                        uncertainty[(source, target, side)] = float(value)
            return
        for clock in tcl_names(tcl, names):
            for side in sides:
                uncertainty[(clock, side)] = float(value)

    # After the clock tree, sign-off's SDC procedure at_mean_arrival refers each budget to
    # a register near the clock's mean arrival. The check stands in that arrival, read
    # from sign-off's timing.
    def at_mean_arrival(options, clock):
        need(clock in clocks, "names no clock %s" % clock)
        return "-clock %s -reference_pin {mean arrival of %s}" % (clock, clock)

    def port_delay(direction, options, delay, *targets):
        clock, reference = options.get("-clock"), options.get("-reference_pin")
        need(clock in clocks, "names no defined clock (%s)" % clock)
        need(reference in (None, "mean arrival of %s" % clock),
             "refers to pin %s, whose clock arrival the check does not know" % reference)
        for port in tcl_names(tcl, targets):
            need(ports.get(port) == direction + "put", "on %s, which is no %sput port" % (port, direction))
            entries = budgets.setdefault(port, [])
            for side in [side for side in ("min", "max") if "-" + side in options] or ["min", "max"]:
                if "-add_delay" not in options:
                    entries[:] = [entry for entry in entries if entry[1] != side]
                entries.append((direction, side, clock, float(delay), reference is not None))

    def set_max_delay(options, bound):
        sources, targets = tcl_names(tcl, [options["-from"]]), tcl_names(tcl, [options["-to"]])
        need(all(port in ports for port in sources) and all(clock in clocks for clock in targets),
             "from %s to %s: the check reads it only from ports to clocks" % (options["-from"], options["-to"]))
        max_delays.extend((port, clock, float(bound), "-ignore_clock_latency" in options)
                          for port in sources for clock in targets)

    def all_inputs(options):
        clock_ports = {port for clock in clocks.values() for port in clock["ports"]}
        return listed(sorted(name for name in ports if ports[name] == "input"
                             and not ("-no_clocks" in options and name in clock_ports)))

    delay_options = "-max -min -add_delay -clock= -reference_pin="
    commands = {
        "get_ports": ("", lambda options, *patterns: matching(patterns, ports, "port")),
        "get_clocks": ("", lambda options, *patterns: matching(patterns, clocks, "clock")),
        "all_inputs": ("-no_clocks", all_inputs),
        "all_outputs": ("", lambda options: listed(sorted(name for name in ports if ports[name] == "output"))),
        "all_clocks": ("", lambda options: listed(sorted(clocks))),
        "get_full_name": ("", lambda options, name: name),
        "at_mean_arrival": ("", at_mean_arrival),
        "create_clock": ("-add -name= -period= -waveform=", create_clock),
        "set_clock_uncertainty": ("-setup -hold -from= -to=", set_clock_uncertainty),
        "set_input_delay": (delay_options, lambda options, *rest: port_delay("in", options, *rest)),
        "set_output_delay": (delay_options, lambda options, *rest: port_delay("out", options, *rest)),
        "set_case_analysis": ("", lambda options, value, targets: constants.update(
            (port, value) for port in tcl_names(tcl, [targets]))),
        "set_load": ("-pin_load -wire_load -min -max", lambda options, value, *targets: loads.update(
            (port, float(value)) for port in tcl_names(tcl, targets))),
        "set_max_delay": ("-ignore_clock_latency -from= -to=", set_max_delay)}

    # Tcl passes on the error of a Python command without its text, so the text is kept here.
    errors = []

    def dispatch(name, *args):
        try:
            flags, options, rest, args = commands[name][0].split(), {}, [], list(args)
            while args:
                word = args.pop(0)
                if word in flags:
                    options[word] = True
                elif word + "=" in flags:
                    options[word] = args.pop(0)
                else:
                    need(not word.startswith("-") or re.match(r"-?[0-9.]+$", word),
                         "option %s is not read by this check" % word)
                    rest.append(word)
            return commands[name][1](options, *rest) or ""
        except Exception as error:
            errors.append("%s: %s" % (name, error))
            raise

    tcl.createcommand("sdc_command", dispatch)
    for name in commands:
        tcl.eval("proc %s args { sdc_command %s {*}$args }" % (name, name))
    tcl.eval("proc set_timing_derate args {}; proc set_driving_cell args {}")
    tcl.eval('proc unknown args { error "SDC command [string range [join $args] 0 79] is not read by this check" }')
    tcl.eval("rename source tcl_source; proc source {path} {"
             " if {![string match *signoff/sdc.tcl $path]} { uplevel #0 [list tcl_source $path] } }")
    try:
        tcl.eval("source {%s}" % path)
    except Exception as error:
        places = re.findall(r'\(file "([^"]+)" line (\d+)\)', tcl.eval("set ::errorInfo"))
        raise ViewError((errors[0] if errors else str(error)) + (" (%s line %s)" % places[-1] if places else ""))
    return clocks, uncertainty, budgets, constants, loads, max_delays


# CLOCK EDGES
# The nearest capture edge after each launch edge, over the clocks' common period
def setup_window(launch, launch_edge, capture, capture_edge):
    launch_ps, capture_ps = round(launch["period"] * 1000), round(capture["period"] * 1000)
    common = launch_ps * capture_ps // math.gcd(launch_ps, capture_ps)
    launches = [launch[launch_edge] + number * launch["period"] for number in range(common // launch_ps)]
    captures = [capture[capture_edge] + number * capture["period"] for number in range(common // capture_ps + 2)]
    return min(min(time - start for time in captures if time - start > EPSILON) for start in launches)


# Hold is checked against the edge one period before the setup relation, of either clock.
def hold_window(window, launch, capture):
    return max(window - launch["period"], window - capture["period"])


# LIBERTY AGAINST THE SDC
SETUP_KINDS = {"setup_rising": "rise", "setup_falling": "fall", "recovery_rising": "rise", "recovery_falling": "fall"}
HOLD_KINDS = {"hold_rising": "rise", "hold_falling": "fall", "removal_rising": "rise", "removal_falling": "fall"}
OUTPUT_KINDS = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCKED_KINDS = {**SETUP_KINDS, **HOLD_KINDS, **OUTPUT_KINDS}
UNRELATED_KINDS = {"min_pulse_width", "min_clock_tree_path", "max_clock_tree_path", "minimum_period"}


def check_liberty(part, model, ports, sdc, latency, slew, exempt):
    pins, read_arcs = model
    clocks, uncertainty, budgets, constants, loads, max_delays = sdc
    clock_of = {port: name for name, clock in clocks.items() for port in clock["ports"]}

    # An uncertainty set between the two clocks stands before the capture clock's own.
    def clock_uncertainty(launch, capture, side):
        return uncertainty.get((launch, capture, side), uncertainty.get((capture, side), 0.0))

    # PINS
    missing, extra = set(ports) - set(pins), set(pins) - set(ports)
    wrong = [name for name in set(ports) & set(pins)
             if pins[name]["attributes"].get("direction", [""])[0] != ports[name]]
    if missing or extra or wrong:
        report("FAIL", part, "pins against the netlist: %d missing (%s), %d extra (%s), %d of another direction (%s)"
               % (len(missing), listing(missing), len(extra), listing(extra), len(wrong), listing(wrong)))
        return

    # ARCS
    arcs = {}
    for pin in pins:
        arcs[pin] = read_arcs(pins[pin])
        for kind, related in ((arc["kind"], arc["related"]) for arc in arcs[pin]):
            need(kind in CLOCKED_KINDS or kind in UNRELATED_KINDS or kind == "combinational",
                 "pin %s has an arc of type %s, which this check does not read" % (pin, kind))
            need(kind in UNRELATED_KINDS or len(related) == 1,
                 "%s arc of %s has related pins %s" % (kind, pin, " ".join(related)))
            need(kind not in CLOCKED_KINDS or related[0] in clock_of,
                 "%s arc of %s is related to %s, which is no clock port" % (kind, pin, " ".join(related)))

    def offset(clock, referenced):
        need(clock in latency or not referenced,
             "no insertion delay of %s for the budgets that count from its mean arrival" % clock)
        return latency[clock] if referenced else 0.0

    # Every table is read at its worst over clock and data slews from 0 to the slew bound
    # and over loads from 0 to the SDC's set_load of the port, rise and fall alike.
    def worst(groups, kinds, side, load=None):
        ranges = {variable: (0.0, slew) for variable in
                  ("related_pin_transition", "constrained_pin_transition", "input_net_transition")}
        if load is not None:
            ranges["total_output_net_capacitance"] = (0.0, load)
        values = [value for tables in groups for kind in kinds if kind in tables
                  for value in table_over(tables[kind], ranges)]
        need(values, "an arc without %s tables" % " or ".join(kinds))
        return max(values) if side == "max" else min(values)

    # A model can hold early and late groups of one arc, so the groups of a port against one
    # clock edge are taken together: the largest value serves setup, the smallest hold.
    def grouped(port, kinds):
        found = {}
        for arc in arcs[port]:
            if arc["kind"] in kinds:
                found.setdefault((clock_of[arc["related"][0]], kinds[arc["kind"]]), []).append(arc["tables"])
        return sorted(found.items())

    # BUDGETS
    margins, untimed = [], []
    for port in sorted(set(budgets) - set(constants)):
        direction, lacking = budgets[port][0][0], set()
        need(direction == "in" or all(arc["kind"] != "combinational" for arc in arcs[port]),
             "output %s has a path from an input, which this check does not read" % port)
        need(direction == "in" or port in loads, "the SDC sets no load on output %s" % port)
        for _, side, clock, delay, referenced in budgets[port]:
            check, start = "setup" if side == "max" else "hold", offset(clock, referenced)
            kinds = OUTPUT_KINDS if direction == "out" else SETUP_KINDS if side == "max" else HOLD_KINDS
            groups = grouped(port, kinds)
            for (other, edge), tables in groups:
                if direction == "in":
                    launch, launch_edge, capture, capture_edge = clock, "rise", other, edge
                    value = worst(tables, ("rise_constraint", "fall_constraint"), "max")
                else:
                    launch, launch_edge, capture, capture_edge = other, edge, clock, "rise"
                    value = worst(tables, ("cell_rise", "cell_fall"), side, loads[port])
                window = setup_window(clocks[launch], launch_edge, clocks[capture], capture_edge)
                relation = "%s to %s" % (launch, capture)
                bounds = [entry for entry in max_delays if entry[:2] == (port, capture) and direction == "in"]
                if side == "min":
                    required = hold_window(window, clocks[launch], clocks[capture])
                    margin = ((delay + start - value if direction == "in" else value - start + delay)
                              - required - clock_uncertainty(launch, capture, "hold"))
                elif bounds:
                    # The bound replaces the clock relation. Where it ignores clock latency,
                    # the capture clock's insertion delay, which the model's setup value
                    # has taken off, is added back in place of the budget's.
                    _, _, bound, ignore_latency = bounds[0]
                    margin = (bound - clock_uncertainty(launch, capture, "setup") - delay - value
                              - (offset(capture, True) if ignore_latency else start))
                    relation += ", max_delay %.3f ns" % bound
                else:
                    margin = (window - clock_uncertainty(launch, capture, "setup") - delay
                              + (start if direction == "out" else -start) - value)
                margins.append((check, direction, margin, port, relation))
            if not groups:
                lacking.add(check)
        if lacking and port in exempt:
            untimed.append(port)
        elif lacking:
            missing_arc = "clock-to-output" if direction == "out" else " or ".join(sorted(lacking))
            report("FAIL", part, "%s %sput has a budget on %s and no %s arc in the model"
                   % (port, direction, budgets[port][0][2], missing_arc))
    stale = sorted(set(exempt) - set(untimed))
    if stale:
        report("FAIL", part, "ports listed as untimed have arcs or no budget: %s" % " ".join(stale))

    # MARGINS
    for check in ("setup", "hold"):
        found = [item for item in margins if item[0] == check]
        if not found:
            report("FAIL", part, "no %s margin was computed" % check)
            continue
        words = []
        for direction in ("in", "out"):
            side = [item for item in found if item[1] == direction]
            if side:
                _, _, margin, port, relation = min(side, key=lambda item: item[2])
                words.append("%sputs worst %+.3f ns at %s (%s)" % (direction, margin, port, relation))
        line = "%s %s, %d port and clock pairs" % (check, ", ".join(words), len(found))
        low = sorted((item for item in found if item[2] < 0), key=lambda item: item[2])
        if low:
            report("FAIL", part, line + "; %d below zero: %s"
                   % (len(low), listing(["%s %+.3f" % (item[3], item[2]) for item in low], ordered=True)))
        else:
            report("PASS", part, line)

    # CLOCK INSERTION
    for clock, value in sorted(latency.items()):
        port = clocks[clock]["ports"][0]
        bounds = {arc["kind"][:3]: worst([arc["tables"]], ("cell_rise",), arc["kind"][:3])
                  for arc in arcs[port] if arc["kind"] in ("min_clock_tree_path", "max_clock_tree_path")}
        if set(bounds) != {"min", "max"}:
            report("FAIL", part, "%s has no min and max clock tree path" % port)
            continue
        inside = bounds["min"] - EPSILON <= value <= bounds["max"] + EPSILON
        report("PASS" if inside else "FAIL", part, "%s insertion delay %.3f ns lies %s the model's clock tree paths "
               "%.3f to %.3f ns" % (clock, value, "within" if inside else "outside", bounds["min"], bounds["max"]))
    constant = sorted(set(budgets) & set(constants))
    if constant:
        print("note %s: held by case analysis, so without arcs: %s" % (part, " ".join(constant)))
    if untimed:
        print("note %s: listed as untimed, without arcs: %s" % (part, " ".join(untimed)))


# CLOCK ARRIVALS
# The budgets count from each clock's mean arrival at its registers. Sign-off's timing of
# the same layout and parasitics lists the arrival at every register's clock pin.
def read_clock_sinks(path):
    arrivals = {}
    for words in (line.rstrip("\n").split("\t") for line in open(path)):
        if words[0] == "sink":
            need(len(words) == 4, "%s: a sink line with %d fields" % (path, len(words)))
            arrivals.setdefault(words[1], []).append(float(words[3]))
    need(arrivals, "%s lists no clock sink" % path)
    return {clock: sum(values) / len(values) for clock, values in arrivals.items()}


def main():
    parser = argparse.ArgumentParser()
    for option in ("--design", "--lef", "--netlist", "--power-netlist", "--setup", "--sdc"):
        parser.add_argument(option, required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--clock-sinks", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--slew", type=float, required=True)
    parser.add_argument("--untimed", default="")
    args = parser.parse_args()

    def run(part, work, *inputs):
        try:
            return work(*inputs)
        except ViewError as error:
            report("FAIL", part, str(error))
        except Exception as error:
            report("FAIL", part, "the check stopped on %s: %s" % (type(error).__name__, error))

    tcl = run("setup", new_tcl)
    ports = run("netlist", read_ports, args.netlist, args.design)
    power_ports = run("netlist", read_ports, args.power_netlist, args.design)
    if tcl is not None and ports and power_ports:
        plan = run("lef", read_pin_plan, tcl, args.setup)
        lef = run("lef", read_lef, args.lef, args.design)
        if plan and lef:
            run("lef", check_lef, tcl, lef, ports, set(power_ports) - set(ports), plan)

        latency = {}
        for corner, _, path in (item.partition("=") for item in args.clock_sinks):
            latency[corner] = run("liberty %s" % corner, read_clock_sinks, path)
        if not args.liberty:
            report("FAIL", "liberty", "no Liberty model given")
        for corner, _, path in (item.partition("=") for item in args.liberty):
            part = "liberty %s" % corner
            sdc = run(part, read_sdc, args.sdc, ports)
            model = run(part, read_model, path, args.design)
            if corner not in latency:
                report("FAIL", part, "no clock sinks of this corner given")
            elif sdc and model and latency[corner] is not None:
                if sdc[2]:
                    run(part, check_liberty, part, model, ports, sdc, latency[corner], args.slew, args.untimed.split())
                else:
                    report("FAIL", part, "%s sets no port budget" % args.sdc)
    print("VIEWS CHECK %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
