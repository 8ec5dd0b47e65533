#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
GATE_ROW = re.compile(r"(\S+)\s+(%s),\s*(%s)\s+(%s)\s+(%s)\s+(%s)\s+(\d+)\s+(%s)\s+(%s)\s+(%s)" % ((NUMBER,) * 8))
CFG_GATE = re.compile(r"u_clocks\.u_cfg_gate\.u_cell(_clone\d+)?")
PAD = re.compile(r"(.*?)_(eco_)?(pad|local)\d+(_\d+)?")
LEAF = re.compile(r"(.*)_leaf\d+")
SPARE_FLOP = re.compile(r"spare_[a-z0-9_]+_flop_\d+")
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
SLOWER = {
    "sky130_fd_sc_hd__clkbuf_2": "sky130_fd_sc_hd__clkdlybuf4s50_2",
    "sky130_fd_sc_hd__clkdlybuf4s25_2": "sky130_fd_sc_hd__clkdlybuf4s50_2",
}
WIRE = re.compile(r"(\s*(?:\+ ROUTED|NEW) )met3((?: TAPER| TAPERRULE \S+| STYLE \d+)?) "
                  r"\( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)(\s*;?\s*)")


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines(keepends=True)
    except OSError as error:
        sys.exit("FAIL: cannot read the %s: %s" % (what, error))


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(r"%s \d+ ;" % name, line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END %s" % name)), None)
    if start is None or end is None:
        sys.exit("FAIL: the DEF has no %s section" % name)
    return start, end


def write(path, lines):
    with open(path, "w") as handle:
        handle.writelines(lines)


# LAYERS
# The passing trunk net with the most met3 gets its met3 wires on met1, which
# must take it beyond its allowance.
def read_listing(path):
    rows = []
    for number, line in enumerate(read_lines(path, "net listing")[2:], 3):
        fields = line.split()
        if len(fields) not in (9, 10):
            sys.exit("FAIL: %s line %d is not a net row" % (path, number))
        name, kind = fields[0], fields[1]
        pins, met1, met2, met3, met4, low, allowed = (float(value) for value in fields[2:9])
        rows.append({"name": name, "kind": kind, "met3": met3, "low": low, "allowed": allowed,
                     "over": len(fields) == 10})
    if not rows:
        sys.exit("FAIL: %s lists no nets" % path)
    return rows


def move_met3(lines, start, end, name):
    first = next((i for i in range(start, end) if lines[i].startswith("    - %s " % name)), None)
    if first is None:
        sys.exit("FAIL: net %s is not in the DEF" % name)
    moved = 0.0
    index = first
    while True:
        match = WIRE.fullmatch(lines[index].rstrip("\n"))
        if match:
            lead, style, x0, y0, x1, y1, tail = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            moved += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / 1000.0
            lines[index] = lines[index].replace("met3", "met1", 1)
        if lines[index].rstrip().endswith(";"):
            break
        index += 1
    return moved


def layers(args):
    rows = read_listing(args.nets)
    passing = [row for row in rows if row["kind"] == "trunk" and not row["over"]]
    if not passing:
        sys.exit("FAIL: every trunk net in %s is already over its allowance" % args.nets)
    chosen = max(passing, key=lambda row: row["met3"])
    if chosen["low"] + chosen["met3"] <= chosen["allowed"]:
        sys.exit("FAIL: no passing trunk net carries enough met3 (most is %.1f um on %s) to exceed its allowance"
                 % (chosen["met3"], chosen["name"]))
    lines = read_lines(args.def_file, "DEF")
    start, end = section(lines, "NETS")
    moved = move_met3(lines, start, end, chosen["name"])
    if chosen["low"] + moved <= chosen["allowed"]:
        sys.exit("FAIL: only %.1f um of met3 wire found on %s" % (moved, chosen["name"]))
    write(args.out, lines)
    with open(args.chosen, "w") as handle:
        handle.write(chosen["name"] + "\n")
    print("%s: %.1f um of met3 moved to met1, met1 and met2 now %.1f um against %.1f um"
          % (chosen["name"], moved, chosen["low"] + moved, chosen["allowed"]))


# BALANCE
# A pad below the latest core_clk gate short of the latest gets the slowest
# pad master, which lifts its sinks above every natural arrival.
def read_gate_table(path, cfg=False):
    lines = read_lines(path, "trunk report")
    if not lines or not lines[0].startswith("core_clk gates and regions, slow corner"):
        sys.exit("FAIL: %s is not a slow-corner trunk report" % path)
    latency = {}
    for number, line in enumerate(lines[2:], 3):
        if not line.strip():
            break
        match = GATE_ROW.fullmatch(line.strip())
        if not match:
            sys.exit("FAIL: %s line %d is not a gate row" % (path, number))
        if bool(CFG_GATE.fullmatch(match.group(1))) == cfg:
            latency[match.group(1)] = float(match.group(8))
    if cfg and not latency:
        sys.exit("FAIL: %s lists no cfg gate" % path)
    if not cfg and len(latency) < 2:
        sys.exit("FAIL: %s lists fewer than two core_clk gates" % path)
    return latency


def balance(args):
    latency = read_gate_table(args.report)
    latest = max(latency, key=latency.get)
    lines = read_lines(args.def_file, "DEF")
    start, end = section(lines, "COMPONENTS")
    pads = {}
    for index in range(start + 1, end):
        fields = lines[index].split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        match = PAD.fullmatch(fields[1])
        if match and match.group(1) in latency and match.group(1) != latest and fields[2] in SLOWER:
            pads.setdefault(match.group(1), []).append((fields[2] != "sky130_fd_sc_hd__clkbuf_2", index))
    if not pads:
        sys.exit("FAIL: no balance pad faster than clkdlybuf4s50_2 lies below a core_clk gate other than %s, "
                 "so the overshoot check cannot be shown to fail" % latest)
    gate = max(pads, key=latency.get)
    index = min(pads[gate])[1]
    fields = lines[index].split()
    lines[index] = lines[index].replace(" %s " % fields[2], " %s " % SLOWER[fields[2]], 1)
    write(args.out, lines)
    with open(args.chosen, "w") as handle:
        handle.write(gate + "\n")
    print("%s: %s to %s, below %s (latest sink %.3f ns against %.3f ns at %s)"
          % (fields[1], fields[2], SLOWER[fields[2]], gate, latency[gate], latency[latest], latest))


# SPARE
# The spare flop nearest a leaf inverter of a core_clk gate moves its clock pin
# from the island's tie net onto that leaf's net.
def net_statements(lines, start, end):
    statement = None
    for index in range(start + 1, end):
        if lines[index].startswith("    - "):
            statement = [index]
        if statement is not None and index != statement[0]:
            statement.append(index)
        if statement is not None and lines[index].rstrip().endswith(";"):
            yield statement
            statement = None


def spare(args):
    latency = read_gate_table(args.report)
    lines = read_lines(args.def_file, "DEF")
    start, end = section(lines, "COMPONENTS")
    places = {}
    for index in range(start + 1, end):
        fields = lines[index].split()
        place = PLACE.search(lines[index])
        if len(fields) > 2 and fields[0] == "-" and place:
            places[fields[1]] = (int(place.group(1)), int(place.group(2)))
    flops = sorted(name for name in places if SPARE_FLOP.fullmatch(name))
    if not flops:
        sys.exit("FAIL: no spare flop in the DEF, so the spare sink checks cannot be shown to fail")
    leaves = [name for name in places if LEAF.fullmatch(name) and LEAF.fullmatch(name).group(1) in latency]
    if not leaves:
        sys.exit("FAIL: no leaf inverter below a core_clk gate of %s" % args.report)
    distance = lambda pair: sum(abs(a - b) for a, b in zip(places[pair[0]], places[pair[1]]))
    flop, leaf = min(((flop, leaf) for flop in flops for leaf in leaves), key=distance)

    start, end = section(lines, "NETS")
    pin = "( %s CLK )" % flop
    tie_net = leaf_net = None
    for statement in net_statements(lines, start, end):
        members = "".join(lines[index].split(" + ")[0] for index in statement)
        if pin in members:
            tie_net = statement
        if "( %s Y )" % leaf in members:
            leaf_net = statement
    if tie_net is None or leaf_net is None:
        sys.exit("FAIL: the DEF has no net on %s/CLK or on %s/Y" % (flop, leaf))
    index = next(index for index in tie_net if pin in lines[index])
    lines[index] = lines[index].replace(pin, "", 1)
    first = lines[leaf_net[0]]
    name = first.split()[1]
    lines[leaf_net[0]] = first.replace("- %s " % name, "- %s %s " % (name, pin), 1)
    write(args.out, lines)
    with open(args.chosen, "w") as handle:
        handle.write("%s %s\n" % (flop, name))
    print("%s/CLK moved from %s to %s, the net of %s, %.1f um away" % (
        flop, lines[tie_net[0]].split()[1], name, leaf, distance((flop, leaf)) / 1000.0))


# CFG
# The local driver (the clkinv_16 beside the gate) of the latest cfg gate
# becomes a clkinv_1. The cfg registers below it then arrive well after every
# other sink, while the gate arrivals and the trunk stay as they were.
def cfg(args):
    latency = read_gate_table(args.report, cfg=True)
    gate = max(latency, key=latency.get)
    lines = read_lines(args.def_file, "DEF")
    start, end = section(lines, "COMPONENTS")
    drivers = {}
    for index in range(start + 1, end):
        fields = lines[index].split()
        if len(fields) > 2 and fields[0] == "-" and re.fullmatch(re.escape(gate) + r"_mid\d+", fields[1]):
            drivers[fields[1]] = index
    if not drivers:
        sys.exit("FAIL: no local driver below %s in the DEF" % gate)
    net_start, net_end = section(lines, "NETS")
    loads, outputs = {}, {}
    for statement in net_statements(lines, net_start, net_end):
        pins = PIN.findall("".join(lines[index].split(" + ")[0] for index in statement))
        name = lines[statement[0]].split()[1]
        loads[name] = [(inst, pin) for inst, pin in pins if pin not in ("X", "Y")]
        for inst, pin in pins:
            if pin in ("X", "Y"):
                outputs[inst] = name
    driver = min(drivers)
    sinks = []
    cells = [driver]
    while cells:
        net = outputs.get(cells.pop())
        for inst, pin in loads.get(net, []):
            if pin == "CLK":
                sinks.append("%s/%s" % (inst, pin))
            elif pin == "A" and inst in outputs:
                cells.append(inst)
    if not sinks:
        sys.exit("FAIL: %s drives no flop" % driver)
    index = drivers[driver]
    master = lines[index].split()[2]
    lines[index] = lines[index].replace(" %s " % master, " sky130_fd_sc_hd__clkinv_1 ", 1)
    write(args.out, lines)
    with open(args.chosen, "w") as handle:
        handle.write("".join(sink + "\n" for sink in sinks))
    print("%s: %s to sky130_fd_sc_hd__clkinv_1, below %s (latest sink %.3f ns), %d cfg registers"
          % (driver, master, gate, latency[gate], len(sinks)))


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    layer_mode = modes.add_parser("layers")
    layer_mode.add_argument("--nets", required=True, help="net listing of the slow trunk report")
    balance_mode = modes.add_parser("balance")
    balance_mode.add_argument("--report", required=True, help="slow trunk report")
    spare_mode = modes.add_parser("spare")
    spare_mode.add_argument("--report", required=True, help="slow trunk report")
    cfg_mode = modes.add_parser("cfg")
    cfg_mode.add_argument("--report", required=True, help="slow trunk report")
    for mode in (layer_mode, balance_mode, spare_mode, cfg_mode):
        mode.add_argument("--def", dest="def_file", required=True)
        mode.add_argument("--out", required=True)
        mode.add_argument("--chosen", required=True, help="file that receives the changed net or gate")
    args = parser.parse_args()
    {"layers": layers, "balance": balance, "spare": spare, "cfg": cfg}[args.mode](args)


if __name__ == "__main__":
    main()
