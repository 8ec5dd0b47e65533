#!/usr/bin/env python3
import argparse
import re
import sys

from layout_db import Connectivity, ParseError, component_box, pin_position, plain, read_def, read_lef

# STAGE DELAYS
# ns at ss_100C_1v60, late, 5% derate, calibrated on release run 6, ss,
# extracted. The latest gate arrival of that run (2.970 ns) is taken at its
# farthest gate (4.155 mm), and the gate with its tree takes the rest of the
# 4.151 ns insertion.
ROOT_MUX = 0.46             # with the pin
ROOT_BUFFER = 0.48
TRUNK_INVERTER = 0.10       # head or repeater without its wire
FAR_DRIVER = 0.38
NEAR_DRIVER = 0.24
GATE = 0.48                 # gate or clone
LOCAL_DRIVER = 0.37
LEAF = 0.33                 # with the late end of its group after the local balance

# The head and the repeater each drive half the way out to the far driver.
# Their wire term is about three times what 0.14 pF/mm gives on a clean route,
# because it is fitted to the latest routed branch with its detours and met1
# runs. Gates near the root therefore come out late, which only trims their pads.
TRUNK_PER_MM = 0.29

# A clone stands at the median of its leaf groups, about this far inside the
# farthest sink of its gate.
CLONE_INSET_MM = 0.10

# Delay cells ahead of CLK, each used only where the gap exceeds its own delay.
PADS = (1.05, 0.65, 0.20)

# LIMITS
GATE_REACH_MM = 3.0
SINK_REACH_MM = 0.5
SPREAD_LIMIT = 0.25
INSERTION_LIMIT = 3.5
ROUTED_TOLERANCE = 0.10

SINK_PINS = {"CLK", "clk0", "clk1"}
CFG_GATE = "u_clocks.u_cfg_gate.u_cell"
LISTED_KEYS = {"gate_reach_mm": GATE_REACH_MM, "gate_spread_ns": SPREAD_LIMIT, "insertion_ns": INSERTION_LIMIT}


def centre(design, masters, inst):
    x0, y0, x1, y1 = component_box(design, masters, inst)
    return (x0 + x1) / 2, (y0 + y1) / 2


def manhattan_mm(a, b):
    return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / 1000.0


def is_gate(graph, inst):
    return "GCLK" in graph.masters[graph.master(inst)].pins


def sinks_below(graph, net, seen):
    sinks = []
    for inst, pin in graph.loads(net):
        if inst == "PIN" or (inst, pin) in seen:
            continue
        seen.add((inst, pin))
        if is_gate(graph, inst) and pin == "CLK":
            output = graph.net_of.get((inst, "GCLK"))
            if output:
                sinks += sinks_below(graph, output, seen)
        elif pin in SINK_PINS:
            sinks.append((inst, pin))
    return sinks


def trunk_arrival(distance):
    return (ROOT_MUX + ROOT_BUFFER + 2 * TRUNK_INVERTER + TRUNK_PER_MM * distance
            + FAR_DRIVER + NEAR_DRIVER)


def pads_for(gap):
    pads = []
    while True:
        size = next((pad for pad in PADS if gap > pad), None)
        if size is None:
            return pads
        pads.append(size)
        gap -= size


def percent(estimate, routed):
    return 100.0 * (estimate - routed) / routed


# KNOWN MISSES
def read_known_misses(path):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"(\w+)\s+(\d+(?:\.\d+)?)", text)
            if not match or match.group(1) not in LISTED_KEYS:
                raise ParseError("%s line %d is not a listed miss: %s" % (path, number, text))
            key, value = match.group(1), float(match.group(2))
            if key in listed:
                raise ParseError("%s line %d lists %s again" % (path, number, key))
            if value <= LISTED_KEYS[key]:
                raise ParseError("%s line %d lists %s %.2f, which is within its limit %.2f"
                                 % (path, number, key, value, LISTED_KEYS[key]))
            listed[key] = value
    return listed


# ROUTED TRUNK REPORT
NUMBER = r"-?\d+(?:\.\d+)?"
ROUTED_ROW = re.compile(r"(\S+)\s+(%s),\s*(%s)\s+(%s)\s+(%s)\s+(%s)\s+(\d+)\s+(%s)\s+(%s)\s+(%s)"
                        % ((NUMBER,) * 5 + (NUMBER,) * 3))
ROUTED_FIGURES = [
    ("farthest_gate", re.compile(r"farthest gate\s+(%s) mm\b.*" % NUMBER)),
    ("widest_reach", re.compile(r"widest gate reach\s+(%s) mm\b.*" % NUMBER)),
    ("gate_spread", re.compile(r"gate arrival spread\s+(%s) ns\b.*" % NUMBER)),
    ("insertion", re.compile(r"core_clk insertion\s+(%s) ns\b.*" % NUMBER)),
    ("skew", re.compile(r"core_clk skew\s+(%s) ns\b.*" % NUMBER)),
    ("earliest", re.compile(r"earliest\s+(%s) ns at \S+" % NUMBER)),
    ("latest", re.compile(r"latest\s+(%s) ns at \S+" % NUMBER)),
    ("link_insertion", re.compile(r"link_clk insertion\s+(%s) ns\b.*" % NUMBER)),
    ("link_skew", re.compile(r"link_clk skew\s+(%s) ns\b.*" % NUMBER)),
    ("cfg_clk_out", re.compile(r"cfg_clk_out at its port\s+(%s) ns, .*" % NUMBER)),
    ("verdict", re.compile(r"(?:PASS|FAIL): (\d+) of \d+ limits missed")),
]
ROUTED_NEEDED = ("farthest_gate", "gate_spread", "insertion", "verdict")


def read_routed(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise ParseError("%s is empty" % path)
    match = re.fullmatch(r"core_clk gates and regions, (\w+) corner, late arrivals in ns, distances in mm",
                         lines[0].strip())
    if not match:
        raise ParseError("%s line 1 is not the title of a trunk report" % path)
    if match.group(1) != "slow":
        raise ParseError("%s is a %s corner report, and the model is calibrated at ss" % (path, match.group(1)))
    if len(lines) < 2 or not re.match(r"gate\s+position um\s+pin\s+reach\s+gate clk", lines[1]):
        raise ParseError("%s line 2 is not the gate table header" % path)

    rows = {}
    figures = {}
    section = "gates"
    for number, line in enumerate(lines[2:], 3):
        text = line.strip()
        if not text:
            if section == "gates":
                section = "figures"
            continue
        if section == "gates":
            match = ROUTED_ROW.fullmatch(text)
            if not match:
                raise ParseError("%s line %d is not a gate row: %s" % (path, number, text))
            name = plain(match.group(1))
            if name in rows:
                raise ParseError("%s line %d repeats gate %s" % (path, number, name))
            values = [float(value) for value in match.groups()[1:]]
            if min(values[4], values[6]) <= 0:
                raise ParseError("%s line %d gives %s no clock arrival" % (path, number, match.group(1)))
            rows[name] = {"position": (values[0], values[1]), "pin": values[2], "reach": values[3],
                          "clk": values[4], "sinks": int(values[5]), "latency": values[6]}
            continue
        for key, pattern in ROUTED_FIGURES:
            match = pattern.fullmatch(text)
            if match:
                if key in figures:
                    raise ParseError("%s line %d repeats the %s figure" % (path, number, key))
                figures[key] = float(match.group(1))
                break
        else:
            raise ParseError("%s line %d is not a known figure: %s" % (path, number, text))
    if not rows:
        raise ParseError("%s has no gate rows" % path)
    missing = [key for key in ROUTED_NEEDED if key not in figures]
    if missing:
        raise ParseError("%s lacks the figures %s" % (path, ", ".join(missing)))
    if figures["insertion"] <= 0:
        raise ParseError("%s gives no core_clk insertion" % path)
    return rows, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock-port", default="core_clk")
    parser.add_argument("--report", required=True)
    parser.add_argument("--known-miss", metavar="FILE")
    parser.add_argument("--routed", metavar="REPORT")
    parser.add_argument("--move-instance", nargs=3, action="append", default=[], metavar=("NAME", "X", "Y"))
    args = parser.parse_args()

    lines = []

    def finish(status):
        text = "\n".join(lines) + "\n"
        with open(args.report, "w") as handle:
            handle.write(text)
        print(text, end="")
        return status

    def fail_input(message):
        lines.append("FAIL input: %s" % message)
        return finish(1)

    # INPUTS
    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, ParseError) as error:
        return fail_input(error)
    try:
        listed = read_known_misses(args.known_miss) if args.known_miss else {}
    except (OSError, ParseError) as error:
        lines.append("FAIL known-miss: %s" % error)
        return finish(1)
    try:
        routed = read_routed(args.routed) if args.routed else None
    except (OSError, ParseError) as error:
        lines.append("FAIL routed: %s" % error)
        return finish(1)
    if not design.nets:
        return fail_input("the DEF has no NETS")
    for name, x, y in args.move_instance:
        if name not in design.components:
            return fail_input("no instance %s to move" % name)
        try:
            x, y = float(x), float(y)
        except ValueError:
            return fail_input("%s cannot move to %s, %s" % (name, x, y))
        master, _, old_x, old_y, orient = design.components[name]
        design.components[name] = (master, "PLACED", x, y, orient or "N")
        origin = "unplaced" if old_x is None else "(%.1f, %.1f)" % (old_x, old_y)
        lines.append("%s moved from %s to (%.1f, %.1f) um" % (name, origin, x, y))
    graph = Connectivity(design, masters)

    port = design.pins.get(args.clock_port)
    if port is None or port["origin"] is None or port["net"] is None:
        return fail_input("port %s is missing or unplaced" % args.clock_port)
    clock_pin = port["origin"]

    # ROOT
    roots = [inst for (inst, pin) in graph.loads(port["net"]) if inst != "PIN" and "mux2" in graph.master(inst)]
    if len(roots) != 1:
        return fail_input("%s reaches %d root muxes" % (args.clock_port, len(roots)))
    root = roots[0]
    root_net = graph.net_of.get((root, "X"))

    # REGIONAL GATES
    gates = []
    ungated = []
    for inst, pin in graph.loads(root_net):
        if inst == "PIN":
            continue
        if is_gate(graph, inst) and pin == "CLK":
            sinks = sinks_below(graph, graph.net_of.get((inst, "GCLK")), set())
            if not sinks:
                return fail_input("gate %s drives no sinks" % inst)
            if design.components[inst][2] is None:
                return fail_input("gate %s is not placed" % inst)
            try:
                distances = [(manhattan_mm(clock_pin, pin_position(design, masters, *sink)), sink) for sink in sinks]
            except (KeyError, TypeError, ParseError) as error:
                return fail_input("no position for a sink of %s: %s" % (inst, error))
            far_sink_mm, far_sink = max(distances)
            position = centre(design, masters, inst)
            gates.append({"name": inst, "position": position, "pin_mm": manhattan_mm(clock_pin, position),
                          "sinks": len(sinks), "far_sink": "%s/%s" % far_sink, "far_sink_mm": far_sink_mm,
                          "clone_mm": max(far_sink_mm - CLONE_INSET_MM, 0.0)})
        elif pin in SINK_PINS:
            ungated.append("%s/%s" % (inst, pin))
    if not gates:
        return fail_input("no clock gate below %s" % root)
    core_gates = [gate for gate in gates if gate["name"] != CFG_GATE]
    if not core_gates:
        return fail_input("no core_clk gate below %s besides the cfg gate" % root)

    # BALANCE
    for gate in gates:
        gate["natural"] = trunk_arrival(gate["clone_mm"])
    latest_natural = max(gate["natural"] for gate in gates)
    for gate in gates:
        gate["pads"] = pads_for(latest_natural - gate["natural"])
        gate["arrival"] = gate["natural"] + sum(gate["pads"])
        gate["latency"] = gate["arrival"] + GATE + LOCAL_DRIVER + LEAF
    latest_gate = max(core_gates, key=lambda gate: gate["arrival"])
    insertion = latest_gate["latency"]
    spread = latest_gate["arrival"] - min(gate["arrival"] for gate in core_gates)
    farthest_gate = max(gates, key=lambda gate: gate["pin_mm"])
    farthest_sink = max(gates, key=lambda gate: gate["far_sink_mm"])
    farthest_clone = max(gates, key=lambda gate: gate["clone_mm"])

    # GATE TABLE
    lines.append("%s pin at (%.1f, %.1f) um, root %s, stage delays of release run 6 (ss, extracted)"
                 % ((args.clock_port,) + clock_pin + (root,)))
    lines.append("")
    header = "%-44s %16s %7s %6s %9s %8s %8s %-10s %8s %8s  %s" % (
        "gate", "position um", "pin mm", "sinks", "sink mm", "clone mm", "trunk ns", "pads ns", "clk ns",
        "late ns", "reach")
    lines.append(header)
    lines.append("-" * len(header))
    for gate in sorted(gates, key=lambda gate: -gate["clone_mm"]):
        faults = []
        if gate["pin_mm"] > GATE_REACH_MM:
            faults.append("gate beyond %.1f mm" % GATE_REACH_MM)
        if gate["far_sink_mm"] > GATE_REACH_MM + SINK_REACH_MM:
            faults.append("sink beyond %.1f mm" % (GATE_REACH_MM + SINK_REACH_MM))
        pads = "+".join("%.2f" % pad for pad in gate["pads"]) or "-"
        lines.append("%-44s %7.1f,%8.1f %7.3f %6d %9.3f %8.3f %8.3f %-10s %8.3f %8.3f  %s" % (
            gate["name"], gate["position"][0], gate["position"][1], gate["pin_mm"], gate["sinks"],
            gate["far_sink_mm"], gate["clone_mm"], gate["natural"], pads, gate["arrival"], gate["latency"],
            "; ".join(faults) or "met"))
    lines.append("")
    lines.append("sink mm is the farthest sink from the pin, clone mm the farthest clone it will get, "
                 "late ns the latest sink below the gate")
    if CFG_GATE in (gate["name"] for gate in gates):
        lines.append("the cfg gate clocks cfg_clk, so it is padded with the others but sets neither insertion nor spread")
    lines.append("")
    lines.append("estimated insertion      %6.3f ns  (%s at %.3f ns, then %.2f ns of gate and tree)"
                 % (insertion, latest_gate["name"], latest_gate["arrival"], GATE + LOCAL_DRIVER + LEAF))
    lines.append("estimated gate spread    %6.3f ns  after pads of %s ns" % (spread, "/".join("%.2f" % pad for pad in PADS)))
    lines.append("farthest gate            %6.3f mm  as placed (%s)" % (farthest_gate["pin_mm"], farthest_gate["name"]))
    lines.append("farthest clone           %6.3f mm  estimated (%s)" % (farthest_clone["clone_mm"], farthest_clone["name"]))
    lines.append("farthest sink            %6.3f mm  %s" % (farthest_sink["far_sink_mm"], farthest_sink["far_sink"]))
    lines.append("")

    checks = []

    # ROUTED COMPARISON
    if routed:
        rows, figures = routed
        bases = {}
        for name in rows:
            bases.setdefault(re.sub(r"_clone\d+$", "", name), []).append(name)
        unknown = sorted(set(bases) - {gate["name"] for gate in gates})
        if unknown:
            lines.append("FAIL routed: the report holds gates that the DEF does not: %s" % ", ".join(unknown))
            return finish(1)
        lines.append("estimate against %s (slow corner)" % args.routed)
        header = "%-44s %8s %8s %7s %8s %8s %7s" % ("gate", "clk est", "routed", "diff", "late est", "routed", "diff")
        lines.append(header)
        lines.append("-" * len(header))
        off = []
        for gate in sorted(gates, key=lambda gate: gate["name"]):
            name = gate["name"]
            if name not in rows:
                lines.append("FAIL routed: no row for %s in the routed report" % name)
                return finish(1)
            routed_clk = rows[name]["clk"]
            routed_latency = max(rows[clone]["latency"] for clone in bases[name])
            clk_diff = percent(gate["arrival"], routed_clk)
            latency_diff = percent(gate["latency"], routed_latency)
            note = "  cfg_clk, latency not compared" if name == CFG_GATE else ""
            lines.append("%-44s %8.3f %8.3f %+6.1f%% %8.3f %8.3f %+6.1f%%%s" % (
                name, gate["arrival"], routed_clk, clk_diff, gate["latency"], routed_latency, latency_diff, note))
            if abs(clk_diff) > 100 * ROUTED_TOLERANCE:
                off.append("%s clk %+.1f%%" % (name, clk_diff))
        insertion_diff = percent(insertion, figures["insertion"])
        lines.append("")
        lines.append("core_clk insertion       %6.3f ns  routed %6.3f ns  %+5.1f%%" % (insertion, figures["insertion"], insertion_diff))
        lines.append("gate arrival spread      %6.3f ns  routed %6.3f ns" % (spread, figures["gate_spread"]))
        lines.append("farthest clone           %6.3f mm  routed %6.3f mm" % (farthest_clone["clone_mm"], figures["farthest_gate"]))
        lines.append("")
        if abs(insertion_diff) > 100 * ROUTED_TOLERANCE:
            off.insert(0, "insertion %+.1f%%" % insertion_diff)
        if off:
            checks.append(("routed", "FAIL", "estimate beyond %.0f%% of the routed report: %s"
                           % (100 * ROUTED_TOLERANCE, ", ".join(off)), ""))
        else:
            checks.append(("routed", "met", "insertion and every gate arrival within %.0f%% of the routed report"
                           % (100 * ROUTED_TOLERANCE), ""))

    # RULES
    def status(figure, limit, key, extra=0.0):
        if figure <= limit:
            return "met"
        if key in listed and figure <= listed[key] + extra:
            return "MISS (listed)"
        return "FAIL"

    def listed_note(key, extra=0.0):
        return " (listed %g)" % (listed[key] + extra) if key in listed else ""

    sink_limit = GATE_REACH_MM + SINK_REACH_MM
    gate_status = status(farthest_gate["pin_mm"], GATE_REACH_MM, "gate_reach_mm")
    sink_status = status(farthest_sink["far_sink_mm"], sink_limit, "gate_reach_mm", SINK_REACH_MM)
    reach_status = next(word for word in ("FAIL", "MISS (listed)", "met") if word in (gate_status, sink_status))
    summary = ("gate %.3f mm against %.1f, sink %.3f mm against %.1f"
               % (farthest_gate["pin_mm"], GATE_REACH_MM, farthest_sink["far_sink_mm"], sink_limit))
    detail = ("gate %s at %.3f mm against %.1f mm%s, sink %s at %.3f mm against %.1f mm%s"
              % (farthest_gate["name"], farthest_gate["pin_mm"], GATE_REACH_MM, listed_note("gate_reach_mm"),
                 farthest_sink["far_sink"], farthest_sink["far_sink_mm"], sink_limit,
                 listed_note("gate_reach_mm", SINK_REACH_MM)))
    if reach_status == "FAIL":
        gate_bound = listed.get("gate_reach_mm", GATE_REACH_MM)
        beyond = ["%s %.3f mm" % (gate["name"], gate["pin_mm"])
                  for gate in sorted(gates, key=lambda gate: -gate["pin_mm"]) if gate["pin_mm"] > gate_bound]
        beyond += ["%s sinks %.3f mm" % (gate["name"], gate["far_sink_mm"])
                   for gate in sorted(gates, key=lambda gate: -gate["far_sink_mm"])
                   if gate["far_sink_mm"] > gate_bound + SINK_REACH_MM]
        detail += "; beyond: " + ", ".join(beyond)
    checks.append(("reach", reach_status, detail, summary))
    summary = "%.3f ns against %.2f" % (spread, SPREAD_LIMIT)
    checks.append(("gate_spread", status(spread, SPREAD_LIMIT, "gate_spread_ns"),
                   "%.3f ns after pads against %.2f ns%s" % (spread, SPREAD_LIMIT, listed_note("gate_spread_ns")), summary))
    summary = "%.3f ns against %.1f" % (insertion, INSERTION_LIMIT)
    checks.append(("insertion", status(insertion, INSERTION_LIMIT, "insertion_ns"),
                   "%.3f ns against %.1f ns%s" % (insertion, INSERTION_LIMIT, listed_note("insertion_ns")), summary))
    if ungated:
        checks.append(("ungated", "FAIL", "%d sinks on the root net without a gate, first %s"
                       % (len(ungated), ungated[0]), ""))

    verdicts = {}
    for rule, verdict, detail, summary in checks:
        lines.append("%s %s: %s" % (verdict, rule, detail))
        verdicts[rule] = verdict
    for key, rule in (("gate_reach_mm", "reach"), ("gate_spread_ns", "gate_spread"), ("insertion_ns", "insertion")):
        if key in listed and verdicts[rule] == "met":
            lines.append("note: %s is listed but now met, so its line can go" % key)

    # VERDICT
    broken = [rule for rule, verdict, detail, summary in checks if verdict == "FAIL"]
    misses = ["%s (%s)" % (rule, summary) for rule, verdict, detail, summary in checks if verdict == "MISS (listed)"]
    if broken:
        text = "FAIL: %s broken" % ", ".join(broken)
        if misses:
            text += ", with %d listed %s: %s" % (len(misses), "miss" if len(misses) == 1 else "misses", ", ".join(misses))
        lines.append(text)
        return finish(1)
    if misses:
        lines.append("PASS with %d listed %s: %s" % (len(misses), "miss" if len(misses) == 1 else "misses", ", ".join(misses)))
    else:
        lines.append("PASS: every rule met")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
