#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

from layout_db import Connectivity, ParseError, component_box, pin_position, plain, read_def, read_lef
from trunk_plan import DERATE, KIT_LIB, PORT_SLEW, PREFIX, WIRE_PF_PER_MM, Liberty, LibertyError

# STAGES
# Stage delays come from the kit's ss Liberty through the functions of
# trunk_plan.py (Liberty, arc lookup, derate, port slew, wire capacitance),
# with the loads of the estimated trunk in place of the plan's fixed ones. No
# term is fitted to a routed run, so the comparison with the routed report
# stays a test.
ROOT_MUX = "mux2i_4"
ROOT_INVERTER = "clkinv_16"
TAP = "clkinv_2"
GATE = "sdlclkp_4"
LOCAL_DRIVER = "clkinv_16"
ROOT_SPLIT = "inv_12"
HEAD_SIZES = (("clkinv_4", 0.15), ("clkinv_8", 0.32))    # pF, else clkinv_16
REPEATED_HEAD = "inv_16"
REPEATER = "buf_16"
SRAM_CLOCK_PF = 0.00689                                  # clk0 and clk1, SRAM typical view

# WIRES
# Trunk and gate-level nets run on met3 and met4 (platform layer values). A
# net is estimated as the rectilinear spanning tree of its pins, 15% longer
# for detours, with Elmore delay and the wire's own slew added in quadrature.
WIRE_KOHM_PER_UM = 1.567e-4
DETOUR = 1.15
BESIDE_UM = 10.0            # tap to its gate
ROOT_WIRE_PF = 0.01         # heads legalized around the root inverter
SLEW_PER_TAU = math.log(4)  # 20-80% thresholds of the kit

# CLONES AND BRANCHES
LEAF_SIZE, LEAF_RADIUS = 22, 60.0
CLONE_LEAVES, CLONE_RADIUS = 6, 150.0
BRANCH_TAPS, BRANCH_RADIUS = 10, 200.0
SMALL_LEAF = 12             # sinks, up to which a leaf is a clkinv_4
MACRO_MARGIN, PIN_MARGIN = 6.0, 3.0
LOCAL_DRIVER_STEP = 8.0     # um east of its gate
FEED_DRIVER = "clkbuf_16"   # the cfg gate's driver of its group inverters

# BALANCE
# Delay between tap and GCLK that each pad adds at ss, and the extra delay of
# each tap cell over the clkinv_2.
PADS = (("clkdlybuf4s50_2", 0.92), ("clkdlybuf4s25_2", 0.50), ("clkdlybuf4s18_2", 0.34), ("clkbuf_2", 0.19))
TRIMS = (("clkinv_2", 0.00), ("clkinv_1", 0.03), ("inv_1", 0.08), ("clkinvlp_2", 0.19))
PAD_ROUNDS = 2
BALANCE_MARGIN = 0.02

# LONG BRANCHES AND ROOT SPLIT
# The split counts the clock stage's own pin figures, rounded to 0.1 fF, so
# that a head at the 0.45 pF edge goes to the same root inverter as there.
REPEAT_LOAD = 0.4           # pF of the head's sizing load
COLUMN_GAP = 100.0          # um between two macros side by side
COLUMN_SIDE = 60.0          # um either side of a column channel
ROOT_SPLIT_PF = 0.45
ROOT_SPLIT_BASE_PF = 0.02
HEAD_PIN_PF = {"clkinv_16": 0.0383, "inv_16": 0.0336, "clkinv_8": 0.0204, "clkinv_4": 0.0103}

# LIMITS
GATE_REACH_MM = 3.6
SINK_REACH_MM = 0.5
SPREAD_LIMIT = 0.25
INSERTION_LIMIT = 3.5
ROUTED_TOLERANCE = 0.10

SINK_PINS = {"CLK", "clk0", "clk1"}
CFG_GATE = "u_clocks.u_cfg_gate.u_cell"
LISTED_KEYS = {"gate_reach_mm": GATE_REACH_MM, "sink_reach_mm": SINK_REACH_MM, "gate_spread_ns": SPREAD_LIMIT,
               "insertion_ns": INSERTION_LIMIT}


def centre(design, masters, inst):
    x0, y0, x1, y1 = component_box(design, masters, inst)
    return (x0 + x1) / 2, (y0 + y1) / 2


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def is_gate(graph, inst):
    return "GCLK" in graph.masters[graph.master(inst)].pins


def is_macro(graph, inst):
    return graph.masters[graph.master(inst)].cell_class.startswith("BLOCK")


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


def percent(estimate, routed):
    return 100.0 * (estimate - routed) / routed


# POINT GROUPS
# The clock stage's own grouping, so that the estimate sees the clones and
# branches that the stage will build.
def least_reach(points):
    sums = [x + y for x, y in points]
    differences = [x - y for x, y in points]
    return max(max(sums) - min(sums), max(differences) - min(differences)) / 2.0


def median_point(points):
    middle = len(points) // 2
    return sorted(x for x, y in points)[middle], sorted(y for x, y in points)[middle]


def split_points(points, most, radius):
    done = []
    pending = [list(range(len(points)))]
    while pending:
        members = pending.pop(0)
        subset = [points[i] for i in members]
        count = len(members)
        if count <= 1 or (count <= most and least_reach(subset) <= radius):
            done.append(members)
            continue
        x_spread = max(x for x, y in subset) - min(x for x, y in subset)
        y_spread = max(y for x, y in subset) - min(y for x, y in subset)
        axis = 0 if x_spread >= y_spread else 1
        parts = min(max(2, math.ceil(count / most)), 4)
        ordered = sorted(members, key=lambda i: points[i][axis])
        for part in range(parts):
            pending.append(ordered[part * count // parts:(part + 1) * count // parts])
    return done


def group_points(points, most, radius, root):
    free = [(i, manhattan(points[i], root)) for i in range(len(points))]
    groups = []
    while free:
        free.sort(key=lambda entry: -entry[1])
        seed = points[free[0][0]]
        near = sorted(((i, manhattan(points[i], seed)) for i, _ in free), key=lambda entry: entry[1])
        members = []
        for index, distance in near:
            if len(members) >= most or distance > 2.0 * radius:
                break
            if least_reach([points[i] for i in members + [index]]) <= radius:
                members.append(index)
        groups.append(members)
        free = [entry for entry in free if entry[0] not in members]

    kept = [group for group in groups if len(group) * 2 >= most]
    for group in [group for group in groups if len(group) * 2 < most]:
        best = None
        for k, other in enumerate(kept):
            trial = other + group
            if len(trial) > most + 2:
                continue
            reach = least_reach([points[i] for i in trial])
            if reach <= 1.5 * radius and (best is None or reach < best[0]):
                best = (reach, k)
        if best is None:
            kept.append(group)
        else:
            kept[best[1]] = kept[best[1]] + group
    return kept


def clear_point(point, boxes, core):
    x, y = point
    for x0, y0, x1, y1 in boxes:
        if x0 < x < x1 and y0 < y < y1:
            _, x, y = min((x - x0, x0, y), (x1 - x, x1, y), (y - y0, x, y0), (y1 - y, x, y1), key=lambda move: move[0])
    return min(max(x, core[0] + 5.0), core[2] - 15.0), min(max(y, core[1] + 5.0), core[3] - 5.0)


# REPEATER POINTS
def west_first_midpoint(start, end):
    half = manhattan(start, end) / 2.0
    dx = abs(end[0] - start[0])
    sx = -1.0 if end[0] < start[0] else 1.0
    sy = -1.0 if end[1] < start[1] else 1.0
    if half <= dx:
        return start[0] + sx * half, start[1]
    return end[0], start[1] + sy * (half - dx)


def south_first_midpoint(start, end):
    half = manhattan(start, end) / 2.0
    dy = abs(end[1] - start[1])
    sx = -1.0 if end[0] < start[0] else 1.0
    sy = -1.0 if end[1] < start[1] else 1.0
    if half <= dy:
        return start[0], start[1] + sy * half
    return start[0] + sx * (half - dy), end[1]


def column_channels(boxes):
    channels = []
    for left in boxes:
        for right in boxes:
            gap = right[0] - left[2]
            if 0.0 < gap < COLUMN_GAP and min(left[3], right[3]) > max(left[1], right[1]):
                channels.append((left[2], right[0]))
    return channels


# WIRE TREES
# Total load in pF and Elmore delay in ns to each load, given as (point, pin pF).
def wire_tree(source, loads):
    points = [source] + [point for point, cap in loads]
    caps = [0.0] + [cap for point, cap in loads]
    count = len(points)
    parent = [0] * count
    best = [manhattan(source, point) for point in points]
    joined = [True] + [False] * (count - 1)
    order = [0]
    for _ in range(count - 1):
        node = min((i for i in range(count) if not joined[i]), key=lambda i: best[i])
        joined[node] = True
        order.append(node)
        for i in range(count):
            if not joined[i] and manhattan(points[node], points[i]) < best[i]:
                best[i] = manhattan(points[node], points[i])
                parent[i] = node
    length = [DETOUR * best[i] for i in range(count)]
    wire_pf = WIRE_PF_PER_MM / 1000.0

    downstream = list(caps)
    for node in reversed(order[1:]):
        downstream[parent[node]] += downstream[node] + wire_pf * length[node]
    delay = [0.0] * count
    for node in order[1:]:
        resistance = WIRE_KOHM_PER_UM * length[node]
        delay[node] = delay[parent[node]] + resistance * (wire_pf * length[node] / 2 + downstream[node])
    return downstream[0], [DERATE * value for value in delay[1:]]


def far_slew(slew, wire_delay):
    return math.hypot(slew, SLEW_PER_TAU * wire_delay)


class Stages:
    def __init__(self, liberty):
        self.liberty = liberty
        self.caps = {}

    def cap(self, cell, pin):
        if (cell, pin) not in self.caps:
            self.caps[(cell, pin)] = self.liberty.capacitance(cell, pin)
        return self.caps[(cell, pin)]

    def arc(self, cell, source, sink, slew, load, edge):
        delay, transition = self.liberty.arc(cell, source, sink, slew, load, edge)
        return DERATE * delay, transition


    def sink_cap(self, graph, inst, pin):
        master = graph.master(inst)
        if is_macro(graph, inst):
            return SRAM_CLOCK_PF
        if not master.startswith(PREFIX):
            raise LibertyError("sink %s is a %s, which is no kit cell" % (inst, master))
        return self.cap(master[len(PREFIX):], pin)


# Delay from CLK of a gate or clone to its latest sink: the gate, its local
# driver beside it and a leaf inverter at each leaf point.
# Delay from CLK of a gate or clone to its latest sink: the gate, its local
# driver beside it and a leaf inverter at each leaf point. The cfg gate is
# never cloned: a clkbuf_16 beside it drives a clkinv_16 at the median of
# each group of leaves, which then drives the group's leaf inverters.
def leaf_delays(stages, graph, leaves, driver_point, driver, slew, leaf_points, edge):
    cells = ["clkinv_8" if len(leaf["sinks"]) > SMALL_LEAF else "clkinv_4" for leaf in leaves]
    leaf_loads = [(point, stages.cap(cell, "A")) for point, cell in zip(leaf_points, cells)]
    load, leaf_wires = wire_tree(driver_point, leaf_loads)
    driver_delay, slew = stages.arc(driver, "A", "Y", slew, load, edge)
    latest = 0.0
    for leaf, cell, point, wire in zip(leaves, cells, leaf_points, leaf_wires):
        sink_loads = [(position, stages.sink_cap(graph, *sink)) for sink, position in leaf["sinks"]]
        load, sink_wires = wire_tree(point, sink_loads)
        leaf_delay, _ = stages.arc(cell, "A", "Y", far_slew(slew, wire), load, "rise")
        latest = max(latest, wire + leaf_delay + max(sink_wires))
    return driver_delay + latest


def local_tree(stages, graph, clone, slew, leaf_points):
    driver_point = (clone["point"][0] + LOCAL_DRIVER_STEP, clone["point"][1])
    if not clone["cfg"]:
        load, _ = wire_tree(clone["point"], [(driver_point, stages.cap(LOCAL_DRIVER, "A"))])
        gate_delay, slew = stages.arc(GATE, "CLK", "GCLK", slew, load, "rise")
        return gate_delay + leaf_delays(stages, graph, clone["leaves"], driver_point, LOCAL_DRIVER, slew,
                                        leaf_points, "fall")

    load, _ = wire_tree(clone["point"], [(driver_point, stages.cap(FEED_DRIVER, "A"))])
    gate_delay, slew = stages.arc(GATE, "CLK", "GCLK", slew, load, "rise")
    mid_points = [median_point([leaf_points[i] for i in group]) for group in clone["groups"]]
    load, mid_wires = wire_tree(driver_point, [(point, stages.cap(LOCAL_DRIVER, "A")) for point in mid_points])
    feed_delay, slew = stages.arc(FEED_DRIVER, "A", "X", slew, load, "rise")
    latest = 0.0
    for group, point, wire in zip(clone["groups"], mid_points, mid_wires):
        latest = max(latest, wire + leaf_delays(stages, graph, [clone["leaves"][i] for i in group], point,
                                                LOCAL_DRIVER, far_slew(slew, wire),
                                                [leaf_points[i] for i in group], "fall"))
    return gate_delay + feed_delay + latest


# BALANCE
def pads_fit(masters, headroom):
    return sum(1.05 * dict(PADS)[master] + 0.01 for master in masters) <= headroom


def best_pads(gap, headroom):
    best, best_delay = (), 0.0
    for first, first_delay in PADS:
        choices = [((first,), first_delay)]
        for second, second_delay in PADS:
            choices.append(((first, second), first_delay + second_delay))
        for masters, delay in choices:
            if delay > gap + 0.03 or delay <= best_delay or not pads_fit(masters, headroom):
                continue
            best, best_delay = masters, delay
    return best


def best_trim(gap, headroom):
    best, best_error = TRIMS[0], abs(gap)
    for master, extra in TRIMS:
        if extra > headroom:
            continue
        error = abs(gap - extra)
        if error < best_error - 0.005:
            best, best_error = (master, extra), error
    return best


# Pads and trims as the clock stage chooses them. No choice may lift a
# clone's latest sink above the ceiling, so a clone with a long tree can stay
# early.
def balance(clones, enabled=True):
    core = [clone for clone in clones if not clone["cfg"]]
    target = max(clone["natural"] for clone in core)
    ceiling = max(clone["natural_late"] for clone in core) - BALANCE_MARGIN
    for clone in clones:
        clone["pads"] = []
    for _ in range(PAD_ROUNDS if enabled else 0):
        padded = 0
        for clone in clones:
            delay = sum(pad for _, pad in clone["pads"])
            chosen = best_pads(target - clone["natural"] - delay, ceiling - clone["natural_late"] - delay)
            clone["pads"] += [(master, dict(PADS)[master]) for master in chosen]
            padded += len(chosen)
        if not padded:
            break
    for clone in clones:
        delay = sum(pad for _, pad in clone["pads"])
        clone["trim"] = (best_trim(target - clone["natural"] - delay, ceiling - clone["natural_late"] - delay)
                         if enabled else TRIMS[0])
        clone["added"] = delay + clone["trim"][1]
        clone["arrival"] = clone["natural"] + clone["added"]
        clone["late"] = clone["natural_late"] + clone["added"]
        clone["headroom"] = ceiling - clone["late"]
    return target, ceiling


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
    ("latest_cfg", re.compile(r"latest cfg\s+(%s) ns at \S+" % NUMBER)),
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
        raise ParseError("%s is a %s corner report, and the estimate is made at ss" % (path, match.group(1)))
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
    parser.add_argument("--lib", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LIB))
    parser.add_argument("--clock-port", default="core_clk")
    parser.add_argument("--report", required=True)
    parser.add_argument("--known-miss", metavar="FILE")
    parser.add_argument("--routed", metavar="REPORT")
    parser.add_argument("--move-instance", nargs=3, action="append", default=[], metavar=("NAME", "X", "Y"))
    parser.add_argument("--no-balance", action="store_true", help="bad case: the trunk as first built, with no pads or trims")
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
        stages = Stages(Liberty(args.lib))
    except (OSError, ParseError, LibertyError) as error:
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
    if not design.rows:
        return fail_input("the DEF has no ROWS")
    moved = set()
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
        moved.add(name)
    graph = Connectivity(design, masters)

    port = design.pins.get(args.clock_port)
    if port is None or port["origin"] is None or port["net"] is None:
        return fail_input("port %s is missing or unplaced" % args.clock_port)
    clock_pin = port["origin"]

    # ROOT
    muxes = [(inst, pin) for inst, pin in design.nets.get(port["net"], [])
             if inst != "PIN" and graph.master(inst) == PREFIX + ROOT_MUX]
    if len(muxes) != 1:
        return fail_input("%s reaches %d %s root muxes" % (args.clock_port, len(muxes), ROOT_MUX))
    mux, mux_pin = muxes[0]
    inverters = [inst for inst, pin in design.nets.get(graph.net_of.get((mux, "Y")), [])
                 if inst != "PIN" and graph.direction(inst, pin) == "INPUT"]
    if len(inverters) != 1 or graph.master(inverters[0]) != PREFIX + ROOT_INVERTER:
        return fail_input("%s/Y drives %s, not one %s root inverter"
                          % (mux, ", ".join(graph.master(inst) for inst in inverters) or "nothing", ROOT_INVERTER))
    root = inverters[0]
    root_net = graph.net_of.get((root, "Y"))
    if root_net is None:
        return fail_input("root inverter %s drives no net" % root)

    # KEEP-OUTS
    macro_boxes = [component_box(design, masters, inst) for inst in design.components
                   if design.components[inst][2] is not None and is_macro(graph, inst)]
    heights = sorted({row[1] for row in design.rows})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
    core = (min(row[0] for row in design.rows), heights[0], max(row[0] + row[2] for row in design.rows),
            heights[-1] + row_height)

    def keepouts(margin):
        return [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in macro_boxes]

    cell_keepouts, pin_keepouts = keepouts(MACRO_MARGIN), keepouts(PIN_MARGIN)

    # GATES AND THEIR CLONES
    gates = []
    clones = []
    ungated = []
    for inst, pin in design.nets.get(root_net, []):
        if inst == "PIN" or graph.direction(inst, pin) != "INPUT":
            continue
        if not (is_gate(graph, inst) and pin == "CLK"):
            if pin in SINK_PINS:
                ungated.append("%s/%s" % (inst, pin))
                continue
            return fail_input("the root net drives %s/%s, which is no clock gate" % (inst, pin))
        sinks = sinks_below(graph, graph.net_of.get((inst, "GCLK")), set())
        if not sinks:
            return fail_input("gate %s drives no sinks" % inst)
        if design.components[inst][2] is None:
            return fail_input("gate %s is not placed" % inst)
        try:
            positions = [pin_position(design, masters, *sink) for sink in sinks]
        except (KeyError, TypeError, ParseError) as error:
            return fail_input("no position for a sink of %s: %s" % (inst, error))

        leaves = []
        flops = []
        for sink, position in zip(sinks, positions):
            if is_macro(graph, sink[0]):
                leaves.append({"sinks": [(sink, position)], "point": clear_point(position, pin_keepouts, core)})
            else:
                flops.append((sink, position))
        for members in split_points([position for _, position in flops], LEAF_SIZE, LEAF_RADIUS) if flops else []:
            group = [flops[i] for i in members]
            leaves.append({"sinks": group, "point": median_point([position for _, position in group])})

        gate = {"name": inst, "sinks": len(sinks), "clones": [], "cfg": inst == CFG_GATE}
        gate_cell = masters[graph.master(inst)]
        clone_groups = split_points([leaf["point"] for leaf in leaves], CLONE_LEAVES, CLONE_RADIUS)
        if gate["cfg"]:
            cfg_groups, clone_groups = clone_groups, [list(range(len(leaves)))]
        for k, members in enumerate(clone_groups):
            group = [leaves[i] for i in members]
            point = clear_point(median_point([leaf["point"] for leaf in group]), cell_keepouts, core)
            reach = max(manhattan(point, position) for leaf in group for _, position in leaf["sinks"])
            # The clock stage puts the gate's corner on the point and the tap
            # at the gate's centre, and groups the branches by the taps.
            tap_point = clear_point((point[0] + gate_cell.width / 2, point[1] + gate_cell.height / 2), cell_keepouts,
                                    core)
            clone = {"name": inst if k == 0 else "%s_clone%d" % (inst, k), "gate": gate, "point": point,
                     "tap_point": tap_point,
                     "pin_mm": manhattan(clock_pin, point) / 1000.0, "reach_mm": reach / 1000.0,
                     "leaves": group, "sinks": sum(len(leaf["sinks"]) for leaf in group), "cfg": gate["cfg"],
                     "groups": cfg_groups if gate["cfg"] else None}
            gate["clones"].append(clone)
            clones.append(clone)
        gates.append(gate)
    if not gates:
        return fail_input("no clock gate below %s" % root)
    if all(gate["cfg"] for gate in gates):
        return fail_input("no core_clk gate below %s besides the cfg gate" % root)

    # BRANCHES
    root_xy = centre(design, masters, root)
    root_point = clear_point(root_xy, cell_keepouts, core)
    channels = column_channels(macro_boxes)
    branches = []
    for members in group_points([clone["tap_point"] for clone in clones], BRANCH_TAPS, BRANCH_RADIUS, root_xy):
        group = [clones[i] for i in members]
        middle = median_point([clone["tap_point"] for clone in group])
        distance = manhattan(root_xy, middle)
        spread = sum(manhattan(clone["tap_point"], middle) for clone in group)
        # Head sizes follow the clock stage's own load estimate.
        sizing_load = (DETOUR * distance + 0.7 * spread) * WIRE_PF_PER_MM / 1000.0 + len(group) * 0.0052
        head = next((cell for cell, most in HEAD_SIZES if sizing_load <= most), "clkinv_16")
        repeater_point, route = None, ""
        if sizing_load > REPEAT_LOAD:
            head = REPEATED_HEAD
            if any(x0 - COLUMN_SIDE < middle[0] < x1 + COLUMN_SIDE for x0, x1 in channels):
                repeater_point, route = clear_point(south_first_midpoint(root_xy, middle), cell_keepouts, core), "S"
            else:
                repeater_point, route = clear_point(west_first_midpoint(root_xy, middle), cell_keepouts, core), "W"
        branch = {"head": head, "clones": group, "index": len(branches), "distance": distance,
                  "middle_mm": distance / 1000.0, "repeater_point": repeater_point, "route": route}
        for clone in group:
            clone["branch"] = branch
        branches.append(branch)

    # ROOT SPLIT
    split_load = ROOT_SPLIT_BASE_PF
    split = False
    for branch in sorted(branches, key=lambda branch: -branch["distance"]):
        pin = HEAD_PIN_PF[branch["head"]]
        split = split or split_load + pin > ROOT_SPLIT_PF
        if not split:
            split_load += pin
        branch["driver"] = ROOT_SPLIT if split else ROOT_INVERTER

    # NATURAL ARRIVALS
    try:
        mux_point = centre(design, masters, mux)
        inverter_points = [(root_xy, ROOT_INVERTER)] + ([(root_point, ROOT_SPLIT)] if split else [])
        load, _ = wire_tree(mux_point, [(point, stages.cap(cell, "A")) for point, cell in inverter_points])
        mux_delay, mux_slew = stages.arc(ROOT_MUX, mux_pin, "Y", PORT_SLEW, load, "fall")
        drivers = {}
        for _, cell in inverter_points:
            heads = [branch for branch in branches if branch["driver"] == cell]
            load = sum(stages.cap(branch["head"], "A") for branch in heads) + ROOT_WIRE_PF
            delay, slew = stages.arc(cell, "A", "Y", mux_slew, load, "rise")
            drivers[cell] = {"load": load, "heads": len(heads), "delay": delay, "slew": slew}

        for branch in branches:
            driver = drivers[branch["driver"]]
            tap_loads = [(clone["tap_point"], stages.cap(TAP, "A")) for clone in branch["clones"]]
            if branch["repeater_point"]:
                load, (wire,) = wire_tree(root_point, [(branch["repeater_point"], stages.cap(REPEATER, "A"))])
                head_delay, slew = stages.arc(branch["head"], "A", "Y", driver["slew"], load, "fall")
                branch["repeater_load"], wires = wire_tree(branch["repeater_point"], tap_loads)
                repeater_delay, slew = stages.arc(REPEATER, "A", "X", far_slew(slew, wire), branch["repeater_load"],
                                                  "fall")
                branch["repeater_delay"] = wire + repeater_delay
            else:
                load, wires = wire_tree(root_point, tap_loads)
                head_delay, slew = stages.arc(branch["head"], "A", "Y", driver["slew"], load, "fall")
                branch["repeater_delay"] = 0.0
            branch["load"], branch["delay"] = load, head_delay
            branch_arrival = mux_delay + driver["delay"] + head_delay + branch["repeater_delay"]
            for clone, wire in zip(branch["clones"], wires):
                tap_load = stages.cap(GATE, "CLK") + BESIDE_UM * DETOUR * WIRE_PF_PER_MM / 1000.0
                clone["tap_slew"] = far_slew(slew, wire)
                tap_delay, tap_slew = stages.arc(TAP, "A", "Y", clone["tap_slew"], tap_load, "rise")
                clone["trunk"] = branch_arrival + wire
                clone["natural"] = clone["trunk"] + tap_delay

                leaf_points = [clear_point(leaf["point"], cell_keepouts, core) for leaf in clone["leaves"]]
                clone["tree"] = local_tree(stages, graph, clone, tap_slew, leaf_points)
                clone["natural_late"] = clone["natural"] + clone["tree"]
    except (LibertyError, AttributeError, ValueError) as error:
        return fail_input("%s: %s" % (args.lib, error))

    # BALANCE
    target, ceiling = balance(clones, not args.no_balance)
    if args.no_balance:
        lines.append("note: balance left out, every clone at its natural arrival")
    core_clones = [clone for clone in clones if not clone["cfg"]]
    natural_early = min(clone["natural"] for clone in core_clones)
    natural_late = max(clone["natural_late"] for clone in core_clones)
    latest_clone = max(clones, key=lambda clone: clone["late"])
    first_clone = min(core_clones, key=lambda clone: clone["arrival"])
    last_clone = max(core_clones, key=lambda clone: clone["arrival"])
    insertion = latest_clone["late"]
    spread = last_clone["arrival"] - first_clone["arrival"]
    farthest_clone = max(clones, key=lambda clone: clone["pin_mm"])
    widest_clone = max(clones, key=lambda clone: clone["reach_mm"])
    slowest_tap = max(clones, key=lambda clone: clone["tap_slew"])

    # CLONE TABLE
    lines.append("%s pin at (%.1f, %.1f) um, root %s behind %s, stages at ss_100C_1v60 from the kit's Liberty"
                 % ((args.clock_port,) + clock_pin + (root, mux)))
    for name in sorted(moved):
        if any(gate["name"] == name for gate in gates):
            lines.append("note: %s is a gate, and the clock stage places each gate and clone at its own sinks, "
                         "so its move changes nothing here" % name)
    lines.append("")
    header = "%-48s %16s %6s %6s %6s %6s %6s %6s %6s %-10s %-10s %6s %6s" % (
        "gate or clone", "position um", "pin mm", "reach", "sinks", "branch", "tap ns", "clk ns", "tree", "pads ns",
        "tap cell", "clk ns", "late ns")
    lines.append(header)
    lines.append("-" * len(header))
    for gate in sorted(gates, key=lambda gate: gate["name"]):
        for clone in gate["clones"]:
            pads = "+".join("%.2f" % delay for _, delay in clone["pads"]) or "-"
            lines.append("%-48s %7.1f,%8.1f %6.3f %6.3f %6d %6d %6.3f %6.3f %6.3f %-10s %-10s %6.3f %6.3f" % (
                clone["name"], clone["point"][0], clone["point"][1], clone["pin_mm"], clone["reach_mm"],
                clone["sinks"], clone["branch"]["index"], clone["trunk"], clone["natural"], clone["tree"], pads,
                clone["trim"][0], clone["arrival"], clone["late"]))
    lines.append("")
    lines.append("clones as the clock stage will split them; tap ns is the arrival at the tap, clk ns at CLK before "
                 "and after balance, tree the gate and its local tree to the latest sink")
    if any(gate["cfg"] for gate in gates):
        lines.append("the cfg gate clocks cfg_clk and is never cloned, so it is padded with the others "
                     "and counts in the insertion but not in the spread")
    lines.append("")
    header = "%-6s %-10s %-9s %5s %9s %8s %8s %-16s %8s %8s %s" % (
        "branch", "head", "driver", "taps", "middle mm", "load pF", "head ns", "repeater um", "load pF", "rep ns",
        "taps ns")
    lines.append(header)
    lines.append("-" * len(header))
    for branch in branches:
        taps = [clone["trunk"] for clone in branch["clones"]]
        if branch["repeater_point"]:
            repeater = "%-16s %8.3f %8.3f" % ("%.0f,%.0f %s" % (branch["repeater_point"] + (branch["route"],)),
                                             branch["repeater_load"], branch["repeater_delay"])
        else:
            repeater = "%-16s %8s %8s" % ("-", "-", "-")
        lines.append("%-6d %-10s %-9s %5d %9.3f %8.3f %8.3f %s %s" % (
            branch["index"], branch["head"], branch["driver"], len(branch["clones"]), branch["middle_mm"],
            branch["load"], branch["delay"], repeater, "%.3f to %.3f" % (min(taps), max(taps))))
    lines.append("repeaters are %s, placed halfway along the route that leaves the root westward (W) or, "
                 "beside a column channel, southward (S); rep ns includes the wire into the repeater" % REPEATER)
    for cell, driver in drivers.items():
        lines.append("root %s%s drives %.3f pF (%d heads) in %.3f ns after the %s at %.3f ns"
                     % ("split " if cell == ROOT_SPLIT else "", cell, driver["load"], driver["heads"], driver["delay"],
                        ROOT_MUX, mux_delay))
    lines.append("")
    lines.append("%d gates in %d clones on %d branches; natural gate arrivals %.3f to %.3f ns, latest sink %.3f ns"
                 % (len(gates), len(clones), len(branches), natural_early, target, natural_late))
    lines.append("balance aims every clone at %.3f ns with pads of %s ns and tap trims of %s ns, "
                 "under a ceiling of %.3f ns at the latest sink"
                 % (target, "/".join("%.2f" % delay for _, delay in PADS),
                    "/".join("%.2f" % delay for _, delay in TRIMS[1:]), ceiling))
    lines.append("")
    lines.append("estimated insertion      %6.3f ns  at the sinks of %s" % (insertion, latest_clone["name"]))
    lines.append("estimated gate spread    %6.3f ns  %s at %.3f ns to %s at %.3f ns"
                 % (spread, first_clone["name"], first_clone["arrival"], last_clone["name"], last_clone["arrival"]))
    lines.append("farthest clone           %6.3f mm  %s" % (farthest_clone["pin_mm"], farthest_clone["name"]))
    lines.append("widest clone reach       %6.3f mm  %s" % (widest_clone["reach_mm"], widest_clone["name"]))
    lines.append("slowest tap input        %6.3f ns  %s_tap, for information"
                 % (slowest_tap["tap_slew"], slowest_tap["name"]))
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
        header = "%-44s %7s %7s %8s %8s %7s %8s %8s %7s" % (
            "gate", "clones", "routed", "clk est", "routed", "diff", "late est", "routed", "diff")
        lines.append(header)
        lines.append("-" * len(header))
        off = []
        for gate in sorted(gates, key=lambda gate: gate["name"]):
            name = gate["name"]
            if name not in rows:
                lines.append("FAIL routed: no row for %s in the routed report" % name)
                return finish(1)
            arrival = gate["clones"][0]["arrival"]
            latency = max(clone["late"] for clone in gate["clones"])
            routed_clk = rows[name]["clk"]
            routed_latency = max(rows[clone]["latency"] for clone in bases[name])
            clk_diff = percent(arrival, routed_clk)
            latency_diff = percent(latency, routed_latency)
            lines.append("%-44s %7d %7d %8.3f %8.3f %+6.1f%% %8.3f %8.3f %+6.1f%%" % (
                name, len(gate["clones"]), len(bases[name]), arrival, routed_clk, clk_diff, latency, routed_latency,
                latency_diff))
            if abs(clk_diff) > 100 * ROUTED_TOLERANCE:
                off.append("%s clk %+.1f%%" % (name, clk_diff))
        insertion_diff = percent(insertion, figures["insertion"])
        lines.append("")
        lines.append("core_clk insertion       %6.3f ns  routed %6.3f ns  %+5.1f%%"
                     % (insertion, figures["insertion"], insertion_diff))
        lines.append("gate arrival spread      %6.3f ns  routed %6.3f ns" % (spread, figures["gate_spread"]))
        lines.append("farthest clone           %6.3f mm  routed %6.3f mm" % (farthest_clone["pin_mm"], figures["farthest_gate"]))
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
    def status(figure, limit, key):
        if figure <= limit:
            return "met"
        if key in listed and figure <= listed[key]:
            return "MISS (listed)"
        return "FAIL"

    def listed_note(key):
        return " (listed %g)" % listed[key] if key in listed else ""

    gate_status = status(farthest_clone["pin_mm"], GATE_REACH_MM, "gate_reach_mm")
    sink_status = status(widest_clone["reach_mm"], SINK_REACH_MM, "sink_reach_mm")
    reach_status = next(word for word in ("FAIL", "MISS (listed)", "met") if word in (gate_status, sink_status))
    summary = ("clone %.3f mm against %.1f, sink %.3f mm against %.1f"
               % (farthest_clone["pin_mm"], GATE_REACH_MM, widest_clone["reach_mm"], SINK_REACH_MM))
    detail = ("clone %s at %.3f mm from the pin against %.1f mm%s, sink %.3f mm from %s against %.1f mm%s"
              % (farthest_clone["name"], farthest_clone["pin_mm"], GATE_REACH_MM, listed_note("gate_reach_mm"),
                 widest_clone["reach_mm"], widest_clone["name"], SINK_REACH_MM, listed_note("sink_reach_mm")))
    if reach_status == "FAIL":
        gate_bound = listed.get("gate_reach_mm", GATE_REACH_MM)
        sink_bound = listed.get("sink_reach_mm", SINK_REACH_MM)
        beyond = ["%s %.3f mm" % (clone["name"], clone["pin_mm"])
                  for clone in sorted(clones, key=lambda clone: -clone["pin_mm"]) if clone["pin_mm"] > gate_bound]
        beyond += ["%s sinks %.3f mm" % (clone["name"], clone["reach_mm"])
                   for clone in sorted(clones, key=lambda clone: -clone["reach_mm"]) if clone["reach_mm"] > sink_bound]
        detail += "; beyond: " + ", ".join(beyond)
    checks.append(("reach", reach_status, detail, summary))

    spread_status = status(spread, SPREAD_LIMIT, "gate_spread_ns")
    detail = "%.3f ns after pads and trims against %.2f ns%s" % (spread, SPREAD_LIMIT, listed_note("gate_spread_ns"))
    if spread_status == "FAIL":
        early = ["%s at %.3f ns with %.3f ns left under the ceiling"
                 % (clone["name"], clone["arrival"], max(clone["headroom"], 0.0))
                 for clone in sorted(core_clones, key=lambda clone: clone["arrival"])
                 if last_clone["arrival"] - clone["arrival"] > listed.get("gate_spread_ns", SPREAD_LIMIT)]
        detail += "; held early: " + ", ".join(early[:3])
        if len(early) > 3:
            detail += " and %d more" % (len(early) - 3)
    checks.append(("gate_spread", spread_status, detail, "%.3f ns against %.2f" % (spread, SPREAD_LIMIT)))
    checks.append(("insertion", status(insertion, INSERTION_LIMIT, "insertion_ns"),
                   "%.3f ns against %.1f ns%s" % (insertion, INSERTION_LIMIT, listed_note("insertion_ns")),
                   "%.3f ns against %.1f" % (insertion, INSERTION_LIMIT)))
    if ungated:
        checks.append(("ungated", "FAIL", "%d sinks on the root net without a gate, first %s"
                       % (len(ungated), ungated[0]), ""))

    verdicts = {}
    for rule, verdict, detail, summary in checks:
        lines.append("%s %s: %s" % (verdict, rule, detail))
        verdicts[rule] = verdict
    verdicts["gate_reach"], verdicts["sink_reach"] = gate_status, sink_status
    for key, rule in (("gate_reach_mm", "gate_reach"), ("sink_reach_mm", "sink_reach"), ("gate_spread_ns", "gate_spread"),
                      ("insertion_ns", "insertion")):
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
