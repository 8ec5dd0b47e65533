#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys

KIT_LIB = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
PREFIX = "sky130_fd_sc_hd__"
DERATE = 1.05
PORT_SLEW = 0.15           # ns at the core_clk pin
WIRE_PF_PER_MM = 0.18      # met3 and met4 mixed, from the platform's layer values
ROUTED = 1.15              # routed wire over the Manhattan distance
AIM = 3.2                  # ns, leaves room for routing and the ECO under 3.5 ns
SLEW_AIM = 0.95            # ns at the taps, under the 1.0 ns limit of the constraints

# PLANNED LOADS
# pF beyond the wire that a stage's own distance adds. The mux drives the
# root inverter and its split, which share about 24 heads, most of them
# clkinv_16 once each is sized for 0.8 ns at its taps. A head drives its
# wire and a group of up to 10 taps within 200 um, about 0.6 mm of wire. A
# local driver drives up to 6 leaves within 150 um.
ROOT_INVERTERS = 2
ROOT_LOAD = (22 * 0.0383 + 2 * 0.0204 + 0.02) / ROOT_INVERTERS
CLUSTER_MM = 0.6
TAPS = 10
LOCAL_WIRE_MM = 0.5
LEAVES = 6
LEAF_LOAD = 0.07           # up to 22 flop clock pins within 60 um


class LibertyError(Exception):
    pass


def group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise LibertyError("unbalanced group at %d" % start)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+\d.eE]+", text)]


class Liberty:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            match = re.search(r'\bcell\s*\(\s*"%s"\s*\)' % re.escape(PREFIX + name), self.text)
            if not match:
                raise LibertyError("no cell %s" % name)
            self.cells[name] = group(self.text, match.start())
        return self.cells[name]

    def pin(self, cell, pin):
        text = self.cell(cell)
        match = re.search(r'\bpin\s*\(\s*"%s"\s*\)' % re.escape(pin), text)
        if not match:
            raise LibertyError("no pin %s/%s" % (cell, pin))
        return group(text, match.start())

    def capacitance(self, cell, pin):
        match = re.search(r"\bcapacitance\s*:\s*([\d.]+)", self.pin(cell, pin))
        if not match:
            raise LibertyError("no capacitance on %s/%s" % (cell, pin))
        return float(match.group(1))

    def arc(self, cell, source, sink, slew, load, edge):
        text = self.pin(cell, sink)
        for match in re.finditer(r"\btiming\s*\(\s*\)", text):
            timing = group(text, match.start())
            if 'related_pin : "%s"' % source not in timing:
                continue
            delay = lookup(timing, "cell_" + edge, slew, load)
            transition = lookup(timing, edge + "_transition", slew, load)
            return delay, transition
        raise LibertyError("no arc %s %s to %s" % (cell, source, sink))


def lookup(timing, kind, slew, load):
    match = re.search(kind + r'\s*\(\s*"[^"]*"\s*\)\s*\{(.*?)\}', timing, re.S)
    if not match:
        raise LibertyError("no %s table" % kind)
    table = match.group(1)
    first = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', table).group(1))
    second = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', table).group(1))
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))]

    def bracket(axis, value):
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return upper - 1, upper

    i0, i1 = bracket(first, slew)
    j0, j1 = bracket(second, load)
    fx = (slew - first[i0]) / (first[i1] - first[i0])
    fy = (load - second[j0]) / (second[j1] - second[j0])
    return (rows[i0][j0] * (1 - fx) * (1 - fy) + rows[i0][j1] * (1 - fx) * fy
            + rows[i1][j0] * fx * (1 - fy) + rows[i1][j1] * fx * fy)


def stages(liberty, distance_mm):
    cap = liberty.capacitance
    gate_clk = cap("sdlclkp_4", "CLK")
    # Each stage: name, cell, input pin, output pin, load in pF, output edge
    # of the rising edge that reaches the sinks.
    return [
        ("root mux", "mux2i_4", "A0", "Y", ROOT_INVERTERS * cap("clkinv_16", "A") + 0.01, "fall"),
        ("root inverter", "clkinv_16", "A", "Y", ROOT_LOAD, "rise"),
        ("head", "clkinv_16", "A", "Y", (ROUTED * distance_mm + CLUSTER_MM) * WIRE_PF_PER_MM + TAPS * cap("clkinv_2", "A"),
         "fall"),
        ("tap", "clkinv_2", "A", "Y", gate_clk + 0.002, "rise"),
        ("gate", "sdlclkp_4", "CLK", "GCLK", cap("clkinv_16", "A") + 0.005, "rise"),
        ("local driver", "clkinv_16", "A", "Y", LOCAL_WIRE_MM * WIRE_PF_PER_MM + LEAVES * cap("clkinv_8", "A"), "fall"),
        ("leaf", "clkinv_8", "A", "Y", LEAF_LOAD, "rise"),
    ]


def walk(liberty, distance_mm):
    slew = PORT_SLEW
    total = 0.0
    rows = []
    for name, cell, source, sink, load, edge in stages(liberty, distance_mm):
        delay, transition = liberty.arc(cell, source, sink, slew, load, edge)
        delay *= DERATE
        total += delay
        rows.append((name, cell, slew, load, delay, total))
        slew = transition
    return rows, slew


def tap_slew(liberty, distance_mm):
    return walk(liberty, distance_mm)[0][3][2]


def reach(liberty, figure, aim):
    low, high = 0.0, 8.0
    if figure(liberty, low) > aim:
        return 0.0
    for _ in range(40):
        middle = (low + high) / 2
        if figure(liberty, middle) > aim:
            high = middle
        else:
            low = middle
    return low


def insertion(liberty, distance_mm):
    return walk(liberty, distance_mm)[0][-1][-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LIB))
    parser.add_argument("--distance", type=float, default=3.5, help="mm from the core_clk pin to the gate")
    args = parser.parse_args()
    try:
        liberty = Liberty(args.lib)
        rows, sink_slew = walk(liberty, args.distance)
        by_time = reach(liberty, insertion, AIM)
        by_slew = reach(liberty, tap_slew, SLEW_AIM)
    except (OSError, LibertyError, AttributeError, ValueError) as error:
        print("FAIL: %s" % error)
        return 1
    print("latest sink of a gate %.2f mm from the pin, ss_100C_1v60, %.0f%% late derate" % (args.distance, (DERATE - 1) * 100))
    print("%-14s %-10s %8s %8s %8s %8s" % ("stage", "cell", "slew ns", "load pF", "delay ns", "total ns"))
    for row in rows:
        print("%-14s %-10s %8.3f %8.3f %8.3f %8.3f" % row)
    print("sink slew %.3f ns" % sink_slew)
    print("reach: %.2f mm to %.1f ns at the latest sink, %.2f mm to %.2f ns of slew at the taps"
          % (by_time, AIM, by_slew, SLEW_AIM))
    for distance in (1.0, 2.0, 3.0, 3.5, 4.0):
        print("  gate at %.1f mm: %.3f ns, tap slew %.3f ns" % (distance, insertion(liberty, distance), tap_slew(liberty, distance)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
