#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys

EPSILON = 1e-4                                  # microns and nanoseconds
SIGNOFF_HELPER = "signoff/sdc.tcl"


class ViewError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = False

    def passed(self, part, text):
        print("PASS %s: %s" % (part, text))

    def fail(self, part, text):
        print("FAIL %s: %s" % (part, text))
        self.failed = True


def listing(names, most=8, ordered=False):
    names = list(names) if ordered else sorted(names)
    shown = " ".join(names[:most])
    return shown + (" and %d more" % (len(names) - most) if len(names) > most else "")


# TCL
# The SDC and the pin plan are Tcl, so they are read by a Tcl interpreter, the one that
# Python's tkinter carries.
def tcl_interpreter():
    try:
        import tkinter
    except ImportError:
        raise ViewError("this python3 has no tkinter, whose Tcl interpreter reads the SDC and the pin plan")
    return tkinter.Tcl()


def tcl_list(interpreter, value):
    return [str(item) for item in interpreter.splitlist(value)]


def tcl_match(interpreter, pattern, name):
    return str(interpreter.call("string", "match", pattern, name)) == "1"


# PIN PLAN
def read_pin_plan(interpreter, path):
    text = open(path).read()
    plan = {}
    for name in ("pin_groups", "pin_hor_layers", "pin_ver_layers"):
        match = re.search(r"^set %s\s" % name, text, re.M)
        if match is None:
            raise ViewError("%s sets no %s" % (path, name))
        command = ""
        for line in text[match.start():].split("\n"):
            command += line + "\n"
            if str(interpreter.call("info", "complete", command)) == "1":
                break
        else:
            raise ViewError("%s: the command that sets %s does not end" % (path, name))
        plan[name] = tcl_list(interpreter, interpreter.eval(command))
    groups = plan["pin_groups"]
    if not groups or len(groups) % 4:
        raise ViewError("%s: pin_groups is not a table of group, patterns, edge and strip" % path)
    edge_layers = {"left": plan["pin_hor_layers"], "right": plan["pin_hor_layers"],
                   "top": plan["pin_ver_layers"], "bottom": plan["pin_ver_layers"]}
    table = []
    for index in range(0, len(groups), 4):
        group, patterns, edge = groups[index:index + 3]
        if edge not in edge_layers:
            raise ViewError("%s: pin group %s names no edge (%s)" % (path, group, edge))
        table.append((group, tcl_list(interpreter, patterns), edge, edge_layers[edge]))
    return table


# NETLIST
def read_netlist_ports(path, module):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if match is None:
        raise ViewError("%s holds no module %s" % (path, module))
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, first, last, names in declaration.findall(match.group(1)):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not name:
                continue
            if first:
                step = 1 if int(last) >= int(first) else -1
                for bit in range(int(first), int(last) + step, step):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ViewError("%s: module %s declares no port" % (path, module))
    return ports


# LEF
def read_lef(path, macro_name):
    text = re.sub(r"#[^\n]*", "", open(path).read()).replace(";", " ; ")
    tokens = text.split()
    start = None
    for index in range(len(tokens) - 1):
        if tokens[index] == "MACRO" and tokens[index + 1] == macro_name:
            start = index + 2
            break
    if start is None:
        raise ViewError("%s holds no MACRO %s" % (path, macro_name))

    def statement(index):
        try:
            end = tokens.index(";", index)
        except ValueError:
            raise ViewError("%s: statement %s does not end" % (path, " ".join(tokens[index:index + 4])))
        return tokens[index:end], end + 1

    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    index = start
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            if tokens[index + 1] != macro_name:
                raise ViewError("%s: END %s inside MACRO %s" % (path, tokens[index + 1], macro_name))
            break
        if word == "PIN":
            pin_name = tokens[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == pin_name):
                if tokens[index] == "PORT":
                    index += 1
                    layer = None
                    while tokens[index] != "END":
                        words, index = statement(index)
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] in ("RECT", "POLYGON"):
                            numbers = words[1:]
                            if numbers[0] == "MASK":
                                numbers = numbers[2:]
                            points = [float(value) for value in numbers]
                            xs, ys = points[0::2], points[1::2]
                            if layer is None or len(points) < 4 or len(points) % 2:
                                raise ViewError("%s: pin %s has a shape without a layer or corners" % (path, pin_name))
                            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                        elif words[0] != "CLASS":
                            raise ViewError("%s: pin %s has a %s in its port, which this check does not read"
                                            % (path, pin_name, words[0]))
                    index += 1
                else:
                    words, index = statement(index)
                    if words[0] == "DIRECTION":
                        pin["direction"] = words[1].lower()
                    elif words[0] == "USE":
                        pin["use"] = words[1].upper()
            macro["pins"][pin_name] = pin
            index += 2
        elif word == "OBS":
            index += 1
            while tokens[index] != "END":
                words, index = statement(index)
            index += 1
        else:
            words, index = statement(index)
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
    else:
        raise ViewError("%s: MACRO %s does not end" % (path, macro_name))
    if macro["size"] is None:
        raise ViewError("%s: MACRO %s has no SIZE" % (path, macro_name))
    if not macro["pins"]:
        raise ViewError("%s: MACRO %s has no PIN" % (path, macro_name))
    return macro


def check_lef(report, interpreter, lef, ports, power_ports, plan):
    part = "lef"
    width, height = lef["size"]
    origin_x, origin_y = lef["origin"]
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    # NAMES AND DIRECTIONS
    missing = set(ports) - set(signal_pins)
    extra = set(signal_pins) - set(ports)
    if missing:
        report.fail(part, "%d netlist ports have no LEF pin: %s" % (len(missing), listing(missing)))
    if extra:
        report.fail(part, "%d LEF pins are no netlist port: %s" % (len(extra), listing(extra)))
    wrong = ["%s (LEF %s, netlist %s)" % (name, signal_pins[name]["direction"], ports[name])
             for name in sorted(set(ports) & set(signal_pins)) if signal_pins[name]["direction"] != ports[name]]
    if wrong:
        report.fail(part, "%d pins differ in direction: %s" % (len(wrong), listing(wrong)))
    if supply_pins != set(power_ports):
        report.fail(part, "supply pins %s against the supply ports of the netlist with supplies %s"
                    % (listing(supply_pins) or "none", listing(power_ports) or "none"))
    if not (missing or extra or wrong) and supply_pins == set(power_ports):
        report.passed(part, "%d signal pins agree with the netlist's ports in name and direction, supply pins %s"
                      % (len(signal_pins), " ".join(sorted(supply_pins))))

    # EDGES, LAYERS, OUTLINE
    placed = 0
    for name in sorted(signal_pins):
        pin = signal_pins[name]
        plan_row = next((row for row in plan if any(tcl_match(interpreter, pattern, name) for pattern in row[1])), None)
        if plan_row is None:
            report.fail(part, "%s belongs to no pin group" % name)
            continue
        group, _, edge, layers = plan_row
        if not pin["shapes"]:
            report.fail(part, "%s has no shape" % name)
            continue
        problems = []
        touched = set()
        for layer, x_low, y_low, x_high, y_high in pin["shapes"]:
            x_low, x_high = x_low + origin_x, x_high + origin_x
            y_low, y_high = y_low + origin_y, y_high + origin_y
            if x_low < -EPSILON or y_low < -EPSILON or x_high > width + EPSILON or y_high > height + EPSILON:
                problems.append("a %s shape (%.3f %.3f %.3f %.3f) outside the outline" % (layer, x_low, y_low, x_high, y_high))
            if layer not in layers:
                problems.append("a shape on %s" % layer)
            if abs(x_low) <= EPSILON:
                touched.add("left")
            if abs(x_high - width) <= EPSILON:
                touched.add("right")
            if abs(y_low) <= EPSILON:
                touched.add("bottom")
            if abs(y_high - height) <= EPSILON:
                touched.add("top")
        if touched != {edge}:
            problems.append("on the %s edge" % (" and ".join(sorted(touched)) or "no"))
        if problems:
            report.fail(part, "%s (group %s, planned on the %s edge on %s): %s"
                        % (name, group, edge, " or ".join(layers), ", ".join(problems)))
        else:
            placed += 1
    if placed == len(signal_pins):
        report.passed(part, "every signal pin lies on the edge and layers of its pin group, inside the %.2f x %.2f um outline"
                      % (width, height))


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'(\s+|/\*.*?\*/|\\\r?\n)|("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)', re.S)


def read_liberty(path):
    text = open(path).read()
    tokens = []
    places = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise ViewError("%s line %d: unreadable text" % (path, text.count("\n", 0, position) + 1))
        if match.group(2):
            tokens.append(match.group(2))
            places.append(position)
        position = match.end()

    def fail(index, what):
        line = text.count("\n", 0, places[min(index, len(places) - 1)]) + 1
        raise ViewError("%s line %d: %s" % (path, line, what))

    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                fail(index, "a } closes no group")
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] != ";":
                if tokens[end] in "{}":
                    fail(index, "attribute %s has no ;" % token)
                end += 1
            stack[-1].attributes.setdefault(token, []).append(" ".join(tokens[index + 2:end]).strip('"'))
            index = end + 1
        elif following == "(":
            try:
                end = tokens.index(")", index + 2)
            except ValueError:
                fail(index, "%s ( does not close" % token)
            args = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else None
            if after == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            elif after == ";":
                stack[-1].attributes.setdefault(token, []).append(args)
                index = end + 2
            else:
                fail(index, "%s (...) is followed by neither { nor ;" % token)
        else:
            fail(index, "unexpected %s" % token)
    if len(stack) != 1:
        raise ViewError("%s: %d groups do not close" % (path, len(stack) - 1))
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError("%s holds %d libraries" % (path, len(libraries)))
    return libraries[0]


class Table:
    def __init__(self, axes, values):
        self.axes = axes                        # [(variable, [index values])]
        self.values = values

    def at(self, point):
        def interpolate(axes, values, point):
            if not axes:
                return values
            index = axes[0][1]
            if len(index) == 1:
                return interpolate(axes[1:], values[0], point[1:])
            # Outside its index the table is extended along its end segments, as a timer does.
            low = max(0, min(len(index) - 2, bisect.bisect_right(index, point[0]) - 1))
            first = interpolate(axes[1:], values[low], point[1:])
            second = interpolate(axes[1:], values[low + 1], point[1:])
            return first + (second - first) * (point[0] - index[low]) / (index[low + 1] - index[low])
        return interpolate(self.axes, self.values, point)

    def over(self, ranges):
        # The values at every index point inside the ranges and at the ranges' ends. The table
        # is linear between index points, so its extremes over the ranges lie among these.
        choices = []
        for variable, index in self.axes:
            if variable not in ranges:
                raise ViewError("a table runs over %s, for which the check has no range" % variable)
            low, high = ranges[variable]
            choices.append(sorted({low, high} | {value for value in index if low < value < high}))
        values = []

        def walk(point, depth):
            if depth == len(choices):
                values.append(self.at(point))
                return
            for value in choices[depth]:
                walk(point + [value], depth + 1)
        walk([], 0)
        return values


class Model:
    def __init__(self, path, cell_name):
        library = read_liberty(path)
        self.path = path
        units = library.attributes
        if units.get("time_unit") != ["1ns"]:
            raise ViewError("%s: time_unit %s, where the SDC counts in ns" % (path, units.get("time_unit")))
        if units.get("capacitive_load_unit") not in ([["1", "pF"]], [["1", "pf"]]):
            raise ViewError("%s: capacitive_load_unit %s, where the SDC counts in pF"
                            % (path, units.get("capacitive_load_unit")))
        self.templates = {}
        for template in library.find("lu_table_template"):
            axes = []
            for number in (1, 2, 3):
                variable = template.attributes.get("variable_%d" % number)
                if variable:
                    index = template.attributes.get("index_%d" % number)
                    axes.append([variable[0], self.numbers(index[0]) if index else None])
            self.templates[template.args[0]] = axes
        cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
        if len(cells) != 1:
            raise ViewError("%s holds %d cells %s" % (path, len(cells), cell_name))
        self.pins = {}
        for group in cells[0].groups:
            members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
            for pin in members:
                for name in pin.args:
                    self.pins[name] = pin

    def numbers(self, args):
        values = []
        for arg in args:
            values.extend(float(value) for value in arg.replace("\\", "").split(",") if value.strip())
        return values

    def table(self, group):
        template = group.args[0] if group.args else "scalar"
        rows = [self.numbers([row]) for row in group.attributes.get("values", [[]])[0]]
        if not rows or not rows[0]:
            raise ViewError("%s: a %s table without values" % (self.path, group.kind))
        if template == "scalar":
            return Table([], rows[0][0])
        if template not in self.templates:
            raise ViewError("%s: table template %s is not defined" % (self.path, template))
        axes = []
        for number, (variable, index) in enumerate(self.templates[template], 1):
            own = group.attributes.get("index_%d" % number)
            index = self.numbers(own[0]) if own else index
            if not index:
                raise ViewError("%s: a %s table has no index_%d" % (self.path, group.kind, number))
            axes.append((variable, index))
        values = rows[0] if len(axes) == 1 else rows
        shape = [len(index) for _, index in axes]
        if len(axes) == 1 and len(values) != shape[0] or len(axes) == 2 and (
                len(values) != shape[0] or any(len(row) != shape[1] for row in values)) or len(axes) > 2:
            raise ViewError("%s: a %s table does not fit its index" % (self.path, group.kind))
        return Table(axes, values)

    def arcs(self, pin_name):
        arcs = []
        for timing in self.pins[pin_name].find("timing"):
            kind = timing.attributes.get("timing_type", ["combinational"])[0]
            related = timing.attributes.get("related_pin", [""])[0].split()
            tables = {group.kind: self.table(group) for group in timing.groups}
            arcs.append({"kind": kind, "related": related, "tables": tables,
                         "early": "sdf_cond" in timing.attributes})
        return arcs


# SDC
# The SDC is run with the commands that set budgets, clocks and exceptions replaced by
# ones that record them. Derates and the driving cell are passed over, since the models
# are written without them, and any other command stops the check.
IGNORED_SDC = {"set_timing_derate", "set_driving_cell"}


class Constraints:
    def __init__(self, interpreter, sdc_path, ports):
        self.tcl = interpreter
        self.ports = ports
        self.clocks = {}                        # name: period, rise, fall, source ports
        self.uncertainty = {}                   # (clock, setup|hold): ns
        self.budgets = {}                       # port: [(direction, min|max, clock, delay, referenced)]
        self.constants = {}
        self.loads = {}
        self.max_delays = []
        self.ignored = set()
        self.error = None
        for name in ("get_ports", "all_inputs", "all_outputs", "all_clocks", "get_clocks", "get_full_name",
                     "get_name", "create_clock", "set_clock_uncertainty", "set_input_delay", "set_output_delay",
                     "set_case_analysis", "set_load", "set_max_delay", "at_mean_arrival", "sdc_ignored",
                     "sdc_unknown", "sdc_helper"):
            interpreter.createcommand(name, self.recorded(getattr(self, name.replace("sdc_", "command_"))))
        for name in IGNORED_SDC:
            interpreter.eval("proc %s args { sdc_ignored %s {*}$args }" % (name, name))
        if interpreter.eval("info commands unknown"):
            interpreter.eval("rename unknown sdc_tcl_unknown")
        interpreter.eval("proc unknown args { sdc_unknown {*}$args }")
        interpreter.eval("rename source sdc_tcl_source")
        interpreter.eval("proc source {path} { if {[sdc_helper $path]} return; "
                         "set outer [info script]; info script $path; "
                         "try { uplevel #0 [list sdc_tcl_source $path] } finally { info script $outer } }")
        try:
            interpreter.eval("source {%s}" % sdc_path)
        except Exception as error:
            trace = interpreter.eval("set ::errorInfo")
            places = re.findall(r'\(file "([^"]+)" line (\d+)\)', trace)
            place = " (%s line %s)" % places[-1] if places else ""
            raise ViewError("%s%s" % (self.error or str(error).splitlines()[0], place))

    # Tcl passes on the error of a Python command without its text, so the text is kept here.
    def recorded(self, command):
        def run(*args):
            try:
                return command(*args)
            except Exception as error:
                self.error = self.error or "%s" % error
                raise
        return run

    def names(self, value):
        names = []
        for item in tcl_list(self.tcl, value):
            words = tcl_list(self.tcl, item)
            names.extend(words)
        return names

    def result(self, names):
        return " ".join("{%s}" % name for name in names)

    def options(self, args, flags, valued):
        found = {}
        rest = []
        args = list(args)
        while args:
            word = args.pop(0)
            if word in flags:
                found[word] = True
            elif word in valued:
                found[word] = args.pop(0)
            elif word.startswith("-") and not re.match(r"-?[0-9.]+$", word):
                raise ViewError("option %s is not read by this check" % word)
            else:
                rest.append(word)
        return found, rest

    def command_helper(self, path):
        if not path.endswith(SIGNOFF_HELPER):
            return 0
        self.tcl.eval("proc mean_clock_arrival args { sdc_unknown mean_clock_arrival {*}$args }")
        return 1

    def command_ignored(self, name, *args):
        self.ignored.add(name)
        return ""

    def command_unknown(self, *args):
        raise ViewError("SDC command %s is not read by this check" % " ".join(args)[:80])

    def get_ports(self, *args):
        _, patterns = self.options(args, set(), set())
        found = []
        for pattern in self.names(" ".join("{%s}" % value for value in patterns)):
            matched = [name for name in self.ports if tcl_match(self.tcl, pattern, name)]
            if not matched:
                raise ViewError("get_ports %s matches no port" % pattern)
            found.extend(matched)
        return self.result(found)

    def all_inputs(self, *args):
        found, _ = self.options(args, {"-no_clocks"}, set())
        clock_ports = {port for clock in self.clocks.values() for port in clock["ports"]}
        return self.result(sorted(name for name, direction in self.ports.items() if direction == "input"
                                  and not ("-no_clocks" in found and name in clock_ports)))

    def all_outputs(self, *args):
        return self.result(sorted(name for name, direction in self.ports.items() if direction == "output"))

    def all_clocks(self, *args):
        return self.result(sorted(self.clocks))

    def get_clocks(self, *args):
        found = []
        for pattern in self.names(" ".join("{%s}" % value for value in args)):
            matched = [name for name in self.clocks if tcl_match(self.tcl, pattern, name)]
            if not matched:
                raise ViewError("get_clocks %s matches no clock" % pattern)
            found.extend(matched)
        return self.result(found)

    def get_full_name(self, name):
        return name

    get_name = get_full_name

    def create_clock(self, *args):
        found, rest = self.options(args, {"-add"}, {"-name", "-period", "-waveform"})
        ports = self.names(" ".join("{%s}" % value for value in rest))
        name = found.get("-name") or ports[0]
        period = float(found["-period"])
        rise, fall = ([float(value) for value in tcl_list(self.tcl, found["-waveform"])]
                      if "-waveform" in found else (0.0, period / 2))
        self.clocks[name] = {"period": period, "rise": rise, "fall": fall, "ports": ports}
        return ""

    def set_clock_uncertainty(self, *args):
        found, rest = self.options(args, {"-setup", "-hold"}, set())
        value = float(rest[0])
        for clock in self.names(" ".join("{%s}" % value for value in rest[1:])):
            for side in ("setup", "hold"):
                if "-" + side in found or not ({"-setup", "-hold"} & set(found)):
                    self.uncertainty[(clock, side)] = value
        return ""

    # After the clock tree the sign-off helper refers each budget to a register near the
    # clock's mean arrival. The check stands in that arrival, read from sign-off's timing.
    def at_mean_arrival(self, clock):
        if clock not in self.clocks:
            raise ViewError("at_mean_arrival names no clock %s" % clock)
        return "-clock %s -reference_pin {mean arrival of %s}" % (clock, clock)

    def port_delay(self, direction, args):
        found, rest = self.options(args, {"-max", "-min", "-add_delay", "-rise", "-fall", "-clock_fall"},
                                   {"-clock", "-reference_pin"})
        if "-rise" in found or "-fall" in found or "-clock_fall" in found:
            raise ViewError("set_%s_delay with -rise, -fall or -clock_fall is not read by this check" % direction)
        clock = found.get("-clock")
        if clock not in self.clocks:
            raise ViewError("set_%s_delay names no defined clock (%s)" % (direction, clock))
        reference = found.get("-reference_pin")
        if reference is not None and reference != "mean arrival of %s" % clock:
            raise ViewError("set_%s_delay refers to pin %s, whose clock arrival the check does not know"
                            % (direction, reference))
        delay = float(rest[0])
        sides = [side for side in ("min", "max") if "-" + side in found] or ["min", "max"]
        for port in self.names(" ".join("{%s}" % value for value in rest[1:])):
            if self.ports.get(port) != direction + "put":
                raise ViewError("set_%s_delay on %s, which is no %sput port" % (direction, port, direction))
            entries = self.budgets.setdefault(port, [])
            for side in sides:
                if "-add_delay" not in found:
                    entries[:] = [entry for entry in entries if entry[1] != side]
                entries.append((direction, side, clock, delay, reference is not None))
        return ""

    def set_input_delay(self, *args):
        return self.port_delay("in", args)

    def set_output_delay(self, *args):
        return self.port_delay("out", args)

    def set_case_analysis(self, value, ports):
        for port in self.names(ports):
            self.constants[port] = value
        return ""

    def set_load(self, *args):
        found, rest = self.options(args, {"-pin_load", "-wire_load", "-min", "-max"}, set())
        for port in self.names(" ".join("{%s}" % value for value in rest[1:])):
            self.loads[port] = float(rest[0])
        return ""

    def set_max_delay(self, *args):
        found, rest = self.options(args, {"-ignore_clock_latency"}, {"-from", "-to"})
        if len(rest) != 1 or "-from" not in found or "-to" not in found:
            raise ViewError("set_max_delay %s is not read by this check" % " ".join(args))
        sources = self.names(found["-from"])
        targets = self.names(found["-to"])
        if not all(port in self.ports for port in sources) or not all(clock in self.clocks for clock in targets):
            raise ViewError("set_max_delay from %s to %s: the check reads it only from ports to clocks"
                            % (found["-from"], found["-to"]))
        for port in sources:
            for clock in targets:
                self.max_delays.append((port, clock, float(rest[0]), "-ignore_clock_latency" in found))
        return ""


# EDGES
def edge_times(clock, edge, count):
    offset = clock["rise"] if edge == "rise" else clock["fall"]
    return [offset + number * clock["period"] for number in range(count)]


def setup_window(launch, launch_edge, capture, capture_edge):
    # The nearest capture edge after each launch edge, over the clocks' common period.
    launch_ps, capture_ps = round(launch["period"] * 1000), round(capture["period"] * 1000)
    common = launch_ps * capture_ps // math.gcd(launch_ps, capture_ps)
    captures = edge_times(capture, capture_edge, common // capture_ps + 2)
    return min(min(time - start for time in captures if time - start > EPSILON)
               for start in edge_times(launch, launch_edge, common // launch_ps))


# Hold is checked against the edge one period before the setup relation, of either clock.
def hold_window(window, launch, capture):
    return max(window - launch["period"], window - capture["period"])


# TIMING CHECK
SETUP_KINDS = {"setup_rising": "rise", "setup_falling": "fall", "recovery_rising": "rise", "recovery_falling": "fall"}
HOLD_KINDS = {"hold_rising": "rise", "hold_falling": "fall", "removal_rising": "rise", "removal_falling": "fall"}
OUTPUT_KINDS = {"rising_edge": "rise", "falling_edge": "fall"}
OTHER_KINDS = {"combinational", "min_pulse_width", "min_clock_tree_path", "max_clock_tree_path", "minimum_period"}


def check_liberty(report, corner, model, constraints, latency, slew, exempt):
    part = "liberty %s" % corner
    ports = constraints.ports
    clock_of_port = {port: name for name, clock in constraints.clocks.items() for port in clock["ports"]}

    # PINS
    missing = set(ports) - set(model.pins)
    extra = set(model.pins) - set(ports)
    wrong = [name for name in set(ports) & set(model.pins)
             if model.pins[name].attributes.get("direction", [""])[0] != ports[name]]
    if missing or extra or wrong:
        report.fail(part, "pins against the netlist: %d missing (%s), %d extra (%s), %d of another direction (%s)"
                    % (len(missing), listing(missing), len(extra), listing(extra), len(wrong), listing(wrong)))
        return

    arcs = {}
    for pin in model.pins:
        arcs[pin] = model.arcs(pin)
        for arc in arcs[pin]:
            kind = arc["kind"]
            if kind not in SETUP_KINDS and kind not in HOLD_KINDS and kind not in OUTPUT_KINDS and kind not in OTHER_KINDS:
                raise ViewError("%s: pin %s has an arc of type %s, which this check does not read" % (model.path, pin, kind))
            if kind in SETUP_KINDS or kind in HOLD_KINDS or kind in OUTPUT_KINDS or kind == "combinational":
                if len(arc["related"]) != 1:
                    raise ViewError("%s: %s arc of %s has related pins %s" % (model.path, kind, pin, arc["related"]))
                if kind != "combinational" and arc["related"][0] not in clock_of_port:
                    raise ViewError("%s: %s arc of %s is related to %s, which is no clock port"
                                    % (model.path, kind, pin, arc["related"][0]))

    def uncertainty(clock, side):
        return constraints.uncertainty.get((clock, side), 0.0)

    def reference(clock, referenced):
        if not referenced:
            return 0.0
        if clock not in latency:
            raise ViewError("no insertion delay of %s at %s for the budgets that count from its mean arrival" % (clock, corner))
        return latency[clock]

    def worst(groups, kinds, side, load=None):
        ranges = {"related_pin_transition": (0.0, slew), "constrained_pin_transition": (0.0, slew),
                  "input_net_transition": (0.0, slew), "total_output_net_capacitance": (0.0, load)}
        values = []
        for tables in groups:
            for kind in kinds:
                if kind in tables:
                    if load is None and any(variable == "total_output_net_capacitance" for variable, _ in tables[kind].axes):
                        raise ViewError("a table over the output load, with no load from the SDC")
                    values.extend(tables[kind].over(ranges))
        if not values:
            raise ViewError("an arc without %s tables" % " or ".join(kinds))
        return max(values) if side == "max" else min(values)

    # A model can hold early and late groups of one arc, so the groups of a port against one
    # clock edge are taken together: the largest value serves setup, the smallest hold.
    def grouped(port, kinds):
        found = {}
        for arc in arcs[port]:
            if arc["kind"] in kinds:
                key = (clock_of_port[arc["related"][0]], kinds[arc["kind"]])
                found.setdefault(key, []).append(arc["tables"])
        return found

    # BUDGETS
    # Every table is read at its worst over clock and data slews from 0 to the slew bound
    # and over loads from 0 to the SDC's set_load of the port, rise and fall alike.
    margins = []
    clocks = constraints.clocks
    constant = sorted(port for port in constraints.budgets if port in constraints.constants)
    untimed = []
    for port in sorted(constraints.budgets):
        if port in constraints.constants:
            continue
        budgets = constraints.budgets[port]
        direction = budgets[0][0]
        if direction == "out" and any(arc["kind"] == "combinational" for arc in arcs[port]):
            raise ViewError("output %s has a path from an input, which this check does not read" % port)
        lacking = set()
        for _, side, clock_name, delay, referenced in budgets:
            budget_clock = clocks[clock_name]
            offset = reference(clock_name, referenced)
            check = "setup" if side == "max" else "hold"
            if direction == "in":
                groups = grouped(port, SETUP_KINDS if side == "max" else HOLD_KINDS)
                for (capture_name, edge), tables in sorted(groups.items()):
                    capture = clocks[capture_name]
                    window = setup_window(budget_clock, "rise", capture, edge)
                    value = worst(tables, ("rise_constraint", "fall_constraint"), "max")
                    relation = "%s to %s" % (clock_name, capture_name)
                    exception = [entry for entry in constraints.max_delays if entry[:2] == (port, capture_name)]
                    if side == "min":
                        margin = (delay + offset - value - hold_window(window, budget_clock, capture)
                                  - uncertainty(capture_name, "hold"))
                    elif exception:
                        # The bound replaces the clock relation. Where it ignores clock latency,
                        # the capture clock's insertion delay, which the model's setup value
                        # has taken off, is added back in place of the budget's.
                        _, _, bound, ignore_latency = exception[0]
                        margin = (bound - uncertainty(capture_name, "setup") - delay - value
                                  - (reference(capture_name, True) if ignore_latency else offset))
                        relation += ", max_delay %.3f ns" % bound
                    else:
                        margin = window - uncertainty(capture_name, "setup") - delay - offset - value
                    margins.append((check, direction, margin, port, relation))
            else:
                load = constraints.loads.get(port)
                if load is None:
                    raise ViewError("the SDC sets no load on output %s" % port)
                groups = grouped(port, OUTPUT_KINDS)
                for (source_name, edge), tables in sorted(groups.items()):
                    source = clocks[source_name]
                    window = setup_window(source, edge, budget_clock, "rise")
                    value = worst(tables, ("cell_rise", "cell_fall"), side, load)
                    if side == "max":
                        margin = window - uncertainty(clock_name, "setup") - delay + offset - value
                    else:
                        margin = (value - offset + delay - hold_window(window, source, budget_clock)
                                  - uncertainty(clock_name, "hold"))
                    margins.append((check, direction, margin, port, "%s to %s" % (source_name, clock_name)))
            if not groups:
                lacking.add(check)
        if lacking and port in exempt:
            untimed.append(port)
        elif lacking:
            report.fail(part, "%s %sput has a budget on %s and no %s arc in the model"
                        % (port, direction, budgets[0][2],
                           "clock-to-output" if direction == "out" else " or ".join(sorted(lacking))))
    stale = sorted(set(exempt) - set(untimed))
    if stale:
        report.fail(part, "ports listed as untimed have arcs or no budget: %s" % " ".join(stale))

    # MARGINS
    for check in ("setup", "hold"):
        found = [item for item in margins if item[0] == check]
        if not found:
            report.fail(part, "no %s margin was computed" % check)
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
            report.fail(part, line + "; %d below zero: %s" % (len(low), listing(
                ["%s %+.3f" % (item[3], item[2]) for item in low], ordered=True)))
        else:
            report.passed(part, line)

    # CLOCK INSERTION
    for clock_name, value in sorted(latency.items()):
        port = constraints.clocks[clock_name]["ports"][0]
        bounds = {}
        for arc in arcs[port]:
            if arc["kind"] in ("min_clock_tree_path", "max_clock_tree_path"):
                side = "min" if arc["kind"].startswith("min") else "max"
                bounds[side] = worst([arc["tables"]], ("cell_rise",), side)
        if set(bounds) != {"min", "max"}:
            report.fail(part, "%s has no min and max clock tree path" % port)
        elif not bounds["min"] - EPSILON <= value <= bounds["max"] + EPSILON:
            report.fail(part, "%s insertion delay %.3f ns lies outside the model's clock tree paths %.3f to %.3f ns"
                        % (clock_name, value, bounds["min"], bounds["max"]))
        else:
            report.passed(part, "%s insertion delay %.3f ns lies within the model's clock tree paths %.3f to %.3f ns"
                          % (clock_name, value, bounds["min"], bounds["max"]))
    if constant:
        print("note %s: held by case analysis, so without arcs: %s" % (part, " ".join(constant)))
    if untimed:
        print("note %s: listed as untimed, without arcs: %s" % (part, " ".join(untimed)))


# CLOCK INSERTION
# The budgets count from each clock's mean arrival at its registers. Sign-off's timing of
# the same layout and parasitics lists the arrival at every register's clock pin.
def read_clock_sinks(path):
    sums = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "sink":
            if len(words) != 4:
                raise ViewError("%s: a sink line with %d fields" % (path, len(words)))
            total, count = sums.get(words[1], (0.0, 0))
            sums[words[1]] = (total + float(words[3]), count + 1)
    if not sums:
        raise ViewError("%s lists no clock sink" % path)
    return {clock: total / count for clock, (total, count) in sums.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-netlist", required=True)
    parser.add_argument("--setup", required=True, help="the layout settings that hold pin_groups")
    parser.add_argument("--sdc", required=True, help="the functional SDC of the hand-off views")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--clock-sinks", action="append", default=[], metavar="CORNER=FILE",
                        help="sign-off's timing facts of the functional mode, with the clock latency of every register")
    parser.add_argument("--slew", type=float, required=True, help="slew bound in ns for the Liberty tables")
    parser.add_argument("--untimed", default="", help="names of budgeted ports that the model leaves without arcs")
    args = parser.parse_args()
    report = Report()

    def run(part, work):
        try:
            return work()
        except ViewError as error:
            report.fail(part, str(error))
        except Exception as error:
            report.fail(part, "the check stopped on %s: %s" % (type(error).__name__, error))
        return None

    interpreter = run("setup", tcl_interpreter)
    ports = run("netlist", lambda: read_netlist_ports(args.netlist, args.design))
    power_ports = run("netlist", lambda: read_netlist_ports(args.power_netlist, args.design))
    if interpreter is not None and ports and power_ports:
        supply = {name: direction for name, direction in power_ports.items() if name not in ports}
        plan = run("lef", lambda: read_pin_plan(interpreter, args.setup))
        lef = run("lef", lambda: read_lef(args.lef, args.design))
        if plan and lef:
            run("lef", lambda: check_lef(report, interpreter, lef, ports, supply, plan))

        latency = {}
        for item in args.clock_sinks:
            corner, _, path = item.partition("=")
            latency[corner] = run("liberty %s" % corner, lambda: read_clock_sinks(path))
        if not args.liberty:
            report.fail("liberty", "no Liberty model given")
        for item in args.liberty:
            corner, _, path = item.partition("=")
            part = "liberty %s" % corner
            constraints = run(part, lambda: Constraints(tcl_interpreter(), args.sdc, ports))
            model = run(part, lambda: Model(path, args.design))
            if corner not in latency:
                report.fail(part, "no clock sinks of this corner given")
            elif constraints and model and latency[corner] is not None:
                if not constraints.budgets:
                    report.fail(part, "%s sets no port budget" % args.sdc)
                    continue
                run(part, lambda: check_liberty(report, corner, model, constraints, latency[corner],
                                                args.slew, args.untimed.split()))
    print("VIEWS CHECK %s" % ("FAIL" if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
