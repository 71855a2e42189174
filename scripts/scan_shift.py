#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
# Cells that repair may put between two chain flops: input pin, output pin, inverting.
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate4sd\d_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
]


def unescape(name):
    return name.replace("\\", "")


def pass_cell(master):
    for pattern, input_pin, output_pin, inverting in PASS_CELLS:
        if pattern.match(master):
            return input_pin, output_pin, inverting
    return None


# READ THE DEF
def read_def(path):
    masters = {}
    net_tokens = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[unescape(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    net_tokens[net] = []
                    words = words[2:]
                if net is None:
                    continue
                # Connections stand ahead of the first '+' of each net.
                for word in words:
                    if word in ("+", ";"):
                        net = None
                        break
                    net_tokens[net].append(word)

    pin_net = {}
    net_pins = {}
    for name, tokens in net_tokens.items():
        pins = []
        for index in range(0, len(tokens) - 3, 4):
            if tokens[index] != "(" or tokens[index + 3] != ")":
                sys.exit("cannot read the connections of net %s" % name)
            pin = (unescape(tokens[index + 1]), tokens[index + 2])
            pins.append(pin)
            pin_net[pin] = name
        net_pins[name] = pins
    if not masters or not net_pins:
        sys.exit("no components or nets in %s" % path)
    return masters, pin_net, net_pins


# TRACE
# From a net, the next chain element is the one scan flop whose SCD the net reaches
# through buffers, delay cells and inverters, or else a scan_out port.
def next_element(start, masters, pin_net, net_pins):
    flops = []
    ports = []
    pending = [(start, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in net_pins.get(current, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    ports.append((pin, inverted))
                continue
            master = masters.get(instance, "")
            if SCAN_FLOP.match(master) and pin == "SCD":
                flops.append((instance, inverted))
                continue
            cell = pass_cell(master)
            if cell and pin == cell[0]:
                output = pin_net.get((instance, cell[1]))
                if output:
                    pending.append((output, inverted != cell[2]))
    return flops, ports


def trace_chain(index, masters, pin_net, net_pins, on_chain):
    name = "scan_in[%d]" % index
    net = pin_net.get(("PIN", name))
    if net is None:
        return None, False, "no net on %s" % name
    chain = []
    inverted = False
    while True:
        flops, ports = next_element(net, masters, pin_net, net_pins)
        if len(flops) + len(ports) != 1:
            where = chain[-1] if chain else name
            return None, False, "%d flops and the ports %s follow %s" % (len(flops), [port for port, _ in ports], where)
        if ports:
            port, parity = ports[0]
            if port != "scan_out[%d]" % index:
                return None, False, "ends on %s" % port
            return chain, inverted ^ parity, None
        flop, parity = flops[0]
        inverted ^= parity
        if flop in on_chain:
            return None, False, "%s is on another chain already" % flop
        on_chain.add(flop)
        chain.append(flop)
        net = pin_net.get((flop, "Q"))
        if net is None:
            return None, False, "%s drives nothing from Q" % flop


def trace(args):
    masters, pin_net, net_pins = read_def(args.def_file)
    chains = {}
    failures = 0
    on_chain = set()
    for index in range(args.chains):
        chain, inverted, problem = trace_chain(index, masters, pin_net, net_pins, on_chain)
        if problem:
            print("FAIL chain %d: %s" % (index, problem))
            failures += 1
        else:
            chains[index] = (chain, inverted)

    scan_flops = [name for name, master in masters.items() if SCAN_FLOP.match(master)]
    missing = len(scan_flops) - len(on_chain)
    if missing:
        print("FAIL %d of %d scan flops are on no chain" % (missing, len(scan_flops)))
        failures += 1

    # TABLES
    with open(args.table, "w") as table:
        table.write("chain\tposition\tflop\n")
        for index, (chain, _) in sorted(chains.items()):
            for position, flop in enumerate(chain):
                table.write("%d\t%d\t%s\n" % (index, position, flop))
    lengths = [len(chains[index][0]) if index in chains else 0 for index in range(args.chains)]
    inversions = [int(chains[index][1]) if index in chains else 0 for index in range(args.chains)]
    with open(args.include, "w") as include:
        include.write("// Generated by scripts/scan_shift.py trace from %s.\n" % args.def_file)
        include.write("localparam int CHAINS = %d;\n" % args.chains)
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        include.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n" % ", ".join(map(str, inversions)))

    for index, (chain, inverted) in sorted(chains.items()):
        print("chain %2d: %5d flops%s, %s to %s" % (index, len(chain), " inverted" if inverted else "",
                                                   chain[0], chain[-1]))
    print("%d of %d chains traced, %d of %d scan flops on them" % (len(chains), args.chains, len(on_chain),
                                                                  len(scan_flops)))
    return 1 if failures or len(chains) != args.chains else 0


# BROKEN COPY
# Ties the scan input of one flop low, halfway along the chosen chain.
def break_chain(args):
    members = [line.rstrip("\n").split("\t") for line in open(args.table)][1:]
    chain = [flop for index, _, flop in members if int(index) == args.chain]
    if not chain:
        sys.exit("chain %d is not in %s" % (args.chain, args.table))
    flop = chain[len(chain) // 2]
    text = open(args.netlist).read()
    escaped = "\\" + flop + " " if re.search(r"[^A-Za-z0-9_]", flop) else flop
    start = text.find(" " + escaped + " (")
    if start < 0:
        sys.exit("no instance %s in %s" % (flop, args.netlist))
    end = text.index(";", start)
    cell, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        sys.exit("instance %s has %d SCD pins" % (flop, count))
    with open(args.output, "w") as output:
        output.write(text[:start] + cell + text[end:])
    print("chain %d cut at flop %d of %d, %s" % (args.chain, len(chain) // 2, len(chain), flop))
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
trace_parser = commands.add_parser("trace")
trace_parser.add_argument("--def", dest="def_file", required=True)
trace_parser.add_argument("--chains", type=int, required=True)
trace_parser.add_argument("--table", required=True)
trace_parser.add_argument("--include", required=True)
break_parser = commands.add_parser("break")
break_parser.add_argument("--netlist", required=True)
break_parser.add_argument("--table", required=True)
break_parser.add_argument("--chain", type=int, required=True)
break_parser.add_argument("--output", required=True)
args = parser.parse_args()
sys.exit(trace(args) if args.command == "trace" else break_chain(args))
