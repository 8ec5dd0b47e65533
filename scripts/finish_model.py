#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
TREE_TYPES = {"max_clock_tree_path": "late", "min_clock_tree_path": "early"}
CHECK_TYPES = {"setup_rising": "max", "setup_falling": "max", "hold_rising": "min", "hold_falling": "min"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}


class Fault(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fault("%s: '%s' is not a number" % (where, text))


# CONSTRAINTS
# Only the design-wide derates count here. Instance and library-cell derates
# name an object, and the views session refuses a macro that launches a path
# to an output.
def design_derates(folder):
    files = sorted(glob.glob(os.path.join(folder, "*.sdc")))
    if not files:
        raise Fault("no constraints in %s" % folder)
    found = {}
    for path in files:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            words = line.split("#")[0].split()
            if not words or words[0] != "set_timing_derate":
                continue
            if any(word.startswith(("[", "$", "{")) for word in words[1:]):
                continue
            sides = [word[1:] for word in words if word in ("-early", "-late")]
            kinds = [word[1:] for word in words if word in ("-cell_delay", "-net_delay", "-cell_check", "-data", "-clock")]
            values = [word for word in words[1:] if not word.startswith("-")]
            if len(sides) != 1 or len(values) != 1 or "cell_check" in kinds or {"data", "clock"} & set(kinds):
                raise Fault("%s: derate '%s' is not one early or late factor on cell and net delays" % (path, line.strip()))
            for kind in [kind for kind in kinds if kind.endswith("_delay")] or ["cell_delay", "net_delay"]:
                key = (sides[0], kind)
                value = number(values[0], path)
                if key in found and found[key] != value:
                    raise Fault("the constraints set the %s %s derate to %s and %s" % (key + (found[key], value)))
                found[key] = value
    derates = {}
    for side in ("early", "late"):
        cell, net = found.get((side, "cell_delay")), found.get((side, "net_delay"))
        if cell is None or net is None:
            raise Fault("the constraints in %s set no design-wide %s derate on cells and nets" % (folder, side))
        if cell != net:
            raise Fault("the %s derate is %s on cells and %s on nets, which one factor on an arc cannot carry"
                        % (side, cell, net))
        derates[side] = cell
    return derates


# Port loads, as the model's own output capacitance counts them. The last
# set_load that names a port wins, as in the timer.
LOAD = re.compile(r"set_load\s+(?:-pin_load\s+)?(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]\s*$")


def design_loads(folder):
    found = []
    for path in sorted(glob.glob(os.path.join(folder, "*.sdc"))):
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#")[0].strip()
            if not line.startswith("set_load"):
                continue
            match = LOAD.match(line)
            if not match:
                raise Fault("%s: load '%s' is not one value on a list of ports" % (path, line))
            patterns = (match.group(2) or match.group(3)).split()
            found.append((number(match.group(1), path), [pattern.replace("[", "[[]") for pattern in patterns]))
    if not found:
        raise Fault("the constraints in %s set no port load" % folder)
    return found


def port_load(loads, port):
    value = None
    for load, patterns in loads:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            value = load
    if value is None:
        raise Fault("the constraints give %s no load" % port)
    return value


# FIGURES OF THE VIEWS SESSION
def read_figures(path):
    clocks, arcs = {}, {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            where = "%s:%d" % (path, line_number)
            if not words:
                continue
            if words[0] == "clock" and len(words) == 10:
                clocks[words[1]] = {"port": words[3], "period": number(words[5], where),
                                    "early": number(words[7], where), "late": number(words[9], where)}
            elif words[0] in ("input", "output") and len(words) == (6 if words[0] == "input" else 7):
                direction, port, clock, edge, delay = words[:5]
                if edge not in ("rise", "fall") or delay not in ("max", "min"):
                    raise Fault("%s: unparsed line" % where)
                arcs[(port, edge, delay)] = {"direction": direction, "clock": clock, "slack": number(words[5], where),
                                             "arrival": number(words[6], where) if direction == "output" else None}
            else:
                raise Fault("%s: unparsed line" % where)
    if not clocks or not arcs:
        raise Fault("%s holds no forwarded clock or no port timed against one" % path)
    for key, arc in arcs.items():
        if arc["clock"] not in clocks:
            raise Fault("%s: %s is timed against %s, which has no clock line" % (path, key[0], arc["clock"]))
    return clocks, arcs


# FIGURES OF THE ROUTED DESIGN
# The views session in openroad writes, for each input timed against a clock
# of the block, its hold and setup constraint at zero transitions, for each
# output launched by one its late and early clock-to-output, each related to
# the clock port that the clock comes from, and the arrival of each forwarded
# clock at its port.
def read_routed(path):
    figures = {"hold": {}, "setup": {}, "late": {}, "early": {}, "clocks": {}}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            where = "%s:%d" % (path, line_number)
            if not words:
                continue
            if words[0] == "clock" and len(words) == 10:
                figures["clocks"][words[1]] = {"port": words[3], "root": words[5], "early": number(words[7], where),
                                               "late": number(words[9], where)}
                continue
            if len(words) != 5 or words[0] not in figures or words[3] not in ("rise", "fall"):
                raise Fault("%s: unparsed line" % where)
            kind, port, related, edge = words[:4]
            key = (port, related, edge)
            if key in figures[kind]:
                raise Fault("%s: a second %s figure for %s" % (where, kind, " ".join(key)))
            figures[kind][key] = number(words[4], where)
    for kind in ("hold", "late", "early"):
        if not figures[kind]:
            raise Fault("%s holds no %s figure" % (path, kind))
    return figures


# LIBERTY
def strings(text):
    return re.findall(r'"([^"]*)"', text)


def floats(text, where):
    return [number(value, where) for value in text.replace(",", " ").split()]


def read_templates(text, path):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\S+?)\)\s*\{(.*?)\}", text, re.S):
        template = {}
        for index in ("1", "2"):
            variable = re.search(r"variable_%s\s*:\s*(\S+?)\s*;" % index, body)
            values = re.search(r"index_%s\s*\(\s*\"([^\"]*)\"\s*\)" % index, body)
            if variable:
                template[index] = (variable.group(1), floats(values.group(1), path) if values else None)
        templates[name] = template
    return templates


def braces(line):
    line = re.sub(r'"[^"]*"', "", line)
    return line.count("{") - line.count("}")


class Table:
    def __init__(self, kind, template, lines, path):
        self.kind = kind
        self.template = template
        self.lines = lines
        self.path = path
        first = [i for i, line in enumerate(lines) if re.match(r"\s*values\s*\(", line)]
        if len(first) != 1:
            raise Fault("%s: a %s table has %d values statements" % (path, kind, len(first)))
        self.start = first[0]
        self.end = self.start
        while not lines[self.end].rstrip().endswith(");"):
            self.end += 1
            if self.end >= len(lines):
                raise Fault("%s: a %s table's values do not end" % (path, kind))
        self.indent = re.match(r"\s*", lines[self.start]).group(0)
        self.rows = [floats(row, path) for row in strings("".join(lines[self.start:self.end + 1]))]
        self.indexes = {}
        for line in lines:
            match = re.match(r"\s*index_([12])\s*\(\s*\"([^\"]*)\"", line)
            if match:
                self.indexes[match.group(1)] = floats(match.group(2), path)
        self.changed = False

    def axes(self, templates):
        template = templates.get(self.template)
        if template is None:
            raise Fault("%s: table %s has no template %s" % (self.path, self.kind, self.template))
        axes = []
        for index in ("1", "2"):
            if index in template:
                values = self.indexes.get(index) or template[index][1]
                if not values:
                    raise Fault("%s: template %s has no index_%s" % (self.path, self.template, index))
                axes.append((template[index][0], values))
        return axes

    def value_at(self, templates, load=None):
        # Transitions are taken at zero and an output capacitance at the load.
        axes = self.axes(templates)
        points = []
        for variable, values in axes:
            if variable.endswith("transition"):
                points.append(0.0)
            elif variable == "total_output_net_capacitance" and load is not None:
                points.append(load)
            else:
                raise Fault("%s: a %s table is indexed by %s" % (self.path, self.kind, variable))
        if len(axes) != 2:
            raise Fault("%s: a %s table has %d indexes, not two" % (self.path, self.kind, len(axes)))
        (_, first), (_, second) = axes
        if len(self.rows) != len(first) or any(len(row) != len(second) for row in self.rows):
            raise Fault("%s: a %s table does not fit its template" % (self.path, self.kind))
        i0, i1, t = bracket(first, points[0])
        j0, j1, u = bracket(second, points[1])
        low = self.rows[i0][j0] + (self.rows[i0][j1] - self.rows[i0][j0]) * u
        high = self.rows[i1][j0] + (self.rows[i1][j1] - self.rows[i1][j0]) * u
        return low + (high - low) * t

    def shift(self, amount):
        self.set_rows([[value + amount for value in row] for row in self.rows])

    def set_rows(self, rows):
        self.rows = rows
        self.changed = True

    def text(self):
        if not self.changed:
            return self.lines
        rows = [",".join("%.5f" % value for value in row) for row in self.rows]
        body = [self.indent + 'values("%s",\\\n' % rows[0] if len(rows) > 1 else self.indent + 'values("%s");\n' % rows[0]]
        for index, row in enumerate(rows[1:], 1):
            body.append(' "%s",\\\n' % row if index < len(rows) - 1 else ' "%s");\n' % row)
        return self.lines[:self.start] + body + self.lines[self.end + 1:]


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


class Timing:
    def __init__(self, pin, lines, path):
        self.pin = pin
        self.lines = lines
        self.path = path
        body = "".join(lines)
        related = re.search(r'related_pin\s*:\s*"([^"]*)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not kind:
            raise Fault("%s: a timing group of pin %s has no timing_type" % (path, pin))
        self.related = related.group(1) if related else None
        self.type = kind.group(1)
        self.early = "sdf_cond" in body
        self.parts = []
        depth = 0
        table = None
        for line in lines[1:-1]:
            if table is None:
                match = re.match(r"\s*(\w+)\s*\(\s*(\w*)\s*\)\s*\{", line)
                if depth == 0 and match:
                    table = [line]
                    table_kind, template = match.group(1), match.group(2)
                    depth = braces(line)
                    continue
                self.parts.append(line)
            else:
                table.append(line)
                depth += braces(line)
                if depth == 0:
                    self.parts.append(Table(table_kind, template, table, path))
                    table = None
        if table is not None:
            raise Fault("%s: a table of pin %s does not end" % (path, pin))

    def tables(self, kinds):
        return [part for part in self.parts if isinstance(part, Table) and part.kind in kinds]

    def text(self):
        out = [self.lines[0]]
        for part in self.parts:
            out.extend(part.text() if isinstance(part, Table) else [part])
        out.append(self.lines[-1])
        return out


def read_model(path):
    with open(path) as handle:
        lines = handle.readlines()
    if not lines or not any(line.lstrip().startswith("library") for line in lines[:5]):
        raise Fault("%s is no Liberty library" % path)
    segments = []
    pins = []
    capacitances = {}
    depth = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            if not pins:
                raise Fault("%s:%d: a timing group outside a pin" % (path, index + 1))
            start, level = index, braces(line)
            while level > 0:
                index += 1
                if index >= len(lines):
                    raise Fault("%s: the timing group at line %d does not end" % (path, start + 1))
                level += braces(lines[index])
            segments.append(Timing(pins[-1][0], lines[start:index + 1], path))
            index += 1
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            pins.append((match.group(1), depth))
        capacitance = re.match(r"\s*capacitance\s*:\s*(\S+?)\s*;", line)
        if capacitance and pins and depth == pins[-1][1] + 1:
            capacitances[pins[-1][0]] = number(capacitance.group(1), path)
        depth += braces(line)
        while pins and depth <= pins[-1][1]:
            pins.pop()
        segments.append(line)
        index += 1
    if depth != 0:
        raise Fault("%s: unbalanced braces" % path)
    return segments, read_templates("".join(lines), path), capacitances


# ARCS
# The chip times the AXI arcs from core_clk, with cfg_clk_out generated on the
# instance's pin and a multicycle of two core periods. Both clock paths there
# leave from the core_clk pin, so the chip can give no credit for the trunk
# that cfg_clk_out shares with the cfg registers inside the block. The arc from
# core_clk to cfg_clk_out therefore carries one value, the mean M of its early
# and late latency, and each AXI arc is set so that the chip's slack equals the
# block's own. With the port delays and uncertainty at zero, the block's slacks
# are S (setup) and H (hold), T is the forwarded clock's period, and on the chip
#   input setup slack   T - M - setup        so setup = T - M - S
#   input hold slack    M - hold             so hold = M - H
#   output setup slack  T + M - late delay   so late delay = T + M - S
#   output hold slack   early delay - M      so early delay = H + M
# Each table keeps its own slopes and is shifted to that value at the point
# where it was measured: zero transitions for a check, and the session's load
# for a delay, where the derated table meets the measured arrival.
# HOLD AT THE INPUTS
# The layout tool's timer, which writes the raw model, puts the late clock
# behind the root clock muxes earlier than openroad, which times the routed
# design for sign-off and the views check, so its hold constraints would lie
# under the routed design's. Each hold table of an input that openroad times
# is therefore shifted, slopes kept, to openroad's figure at zero transitions.
# An input with hold arcs in the model but no hold path in the block's own
# timing (an asynchronous reset) takes the largest raise of its related clock,
# never less than nothing. Both timers take the same early capture clock for
# setup, so a setup figure further apart than SETUP_TOLERANCE means that the
# two sessions did not time the same design. Within it the setup tables are
# shifted to openroad's figure too: in release run 29 the raw model's
# container_ready setup lay 1.2 ps under the routed design's, which the views
# check refuses as optimistic.
SETUP_TOLERANCE = 0.005


def finish_holds(by_pin, templates, arcs, figures):
    timed = {key[0] for key in figures["hold"]}
    used = set()
    raises = {}
    stand_ins = []
    setup_gap = 0.0
    for pin, groups in by_pin.items():
        if any(other[0] == pin for other in arcs):
            continue
        for group in groups:
            if group.type not in CHECK_TYPES:
                continue
            for table in group.tables(CHECK_TABLES):
                key = (pin, group.related, CHECK_TABLES[table.kind])
                if CHECK_TYPES[group.type] == "max":
                    if pin in timed:
                        if key not in figures["setup"]:
                            raise Fault("%s %s %s has no setup figure from the routed design" % (pin, group.type, table.kind))
                        gap = table.value_at(templates) - figures["setup"][key]
                        if abs(gap) > SETUP_TOLERANCE:
                            raise Fault("the %s of %s from %s is %.4f ns in the model and %.4f ns on the routed design"
                                        % (table.kind, pin, group.related, table.value_at(templates),
                                           figures["setup"][key]))
                        setup_gap = max(setup_gap, abs(gap))
                        table.set_rows([[value - gap for value in row] for row in table.rows])
                    continue
                if group.type != "hold_rising":
                    raise Fault("%s has a %s arc, which the hold figures do not cover" % (pin, group.type))
                if key in figures["hold"]:
                    before = table.value_at(templates)
                    shift = figures["hold"][key] - before
                    table.set_rows([[max(value + shift, figures["hold"][key]) for value in row] for row in table.rows])
                    raises.setdefault(group.related, []).append((shift, pin, key[2]))
                    used.add(key)
                elif pin in timed:
                    raise Fault("%s %s %s from %s has no hold figure from the routed design"
                                % (pin, group.type, table.kind, group.related))
                else:
                    stand_ins.append((table, pin, group.related))
    missing = sorted(set(figures["hold"]) - used)
    if missing:
        raise Fault("%d hold figures found no arc in the model, first %s" % (len(missing), " ".join(missing[0])))
    for table, pin, related in stand_ins:
        if related not in raises:
            raise Fault("%s holds from %s, which no input with a hold figure shares" % (pin, related))
        shift = max(0.0, max(raises[related])[0])
        table.set_rows([[value + shift for value in row] for row in table.rows])
    lines = []
    for related in sorted(raises):
        top, low = max(raises[related]), min(raises[related])
        lines.append("hold from %s on %d tables: %+.4f ns (%s %s) to %+.4f ns (%s %s)"
                     % (related, len(raises[related]), low[0], low[1], low[2], top[0], top[1], top[2]))
    lines.append("setup shifted by up to %.4f ns to the routed design; %d hold tables without a hold path raised by their clock's largest"
                 % (setup_gap, len(stand_ins)))
    return len(used), lines


# CLOCK TO OUTPUT
# For the same reason the raw model's late clock-to-output arcs lie under the
# routed design's. Each late table of an output that openroad times is raised,
# slopes kept, to openroad's figure at zero clock transition and the port's
# load, and never lowered. An early table may only come down to it, since an
# early arc above the design's would be optimistic on hold at the chip.
def finish_outputs(by_pin, templates, arcs, figures, loads, capacitances):
    timed = {key[0] for side in ("late", "early") for key in figures[side]}
    used = set()
    moves = {"late": [], "early": []}
    for pin, groups in by_pin.items():
        if any(other[0] == pin for other in arcs):
            continue
        for group in groups:
            if group.type not in ("rising_edge", "falling_edge"):
                continue
            side = "early" if group.early else "late"
            for table in group.tables(DELAY_TABLES):
                key = (pin, group.related, DELAY_TABLES[table.kind])
                if key not in figures[side]:
                    raise Fault("%s %s %s from %s has no %s figure from the routed design"
                                % (pin, group.type, table.kind, group.related, side))
                if group.type != "rising_edge":
                    raise Fault("%s has a %s arc, which the routed figures do not cover" % (pin, group.type))
                before = table.value_at(templates, port_load(loads, pin) + capacitances.get(pin, 0.0))
                gap = figures[side][key] - before
                shift = max(gap, 0.0) if side == "late" else min(gap, 0.0)
                table.shift(shift)
                moves[side].append((shift, gap, pin, key[2]))
                used.add((side, key))
    missing = sorted({(side, key) for side in ("late", "early") for key in figures[side]} - used)
    if missing:
        raise Fault("%d clock-to-output figures found no arc in the model, first %s %s"
                    % (len(missing), missing[0][0], " ".join(missing[0][1])))
    lines = []
    for side, verb in (("late", "raised"), ("early", "lowered")):
        moved = [move for move in moves[side] if move[0] != 0.0]
        low, top = min(moves[side], key=lambda move: move[1]), max(moves[side], key=lambda move: move[1])
        lines.append("%s clock to output on %d tables, %d %s: routed design %+.4f ns (%s %s) to %+.4f ns (%s %s) from the model"
                     % (side, len(moves[side]), len(moved), verb, low[1], low[2], low[3], top[1], top[2], top[3]))
    return len(used), lines, len(timed)


def finish(segments, templates, derates, clocks, arcs, loads, capacitances):
    forwarded_pins = {clock["port"]: name for name, clock in clocks.items()}
    forwarded_shifts = {}
    used = set()
    by_pin = {}
    for segment in segments:
        if isinstance(segment, Timing):
            by_pin.setdefault(segment.pin, []).append(segment)

    for pin, groups in by_pin.items():
        if pin in forwarded_pins:
            clock = clocks[forwarded_pins[pin]]
            delays = [group for group in groups if group.type in DELAY_TYPES]
            early = [group for group in delays if group.early]
            late = [group for group in delays if not group.early]
            if len(early) != 1 or len(late) != 1:
                raise Fault("forwarded clock pin %s has %d early and %d late delay arcs" % (pin, len(early), len(late)))
            for kind in DELAY_TABLES:
                first, second = early[0].tables({kind}), late[0].tables({kind})
                if (len(first) != 1 or len(second) != 1 or first[0].template != second[0].template
                        or first[0].indexes != second[0].indexes or len(first[0].rows) != len(second[0].rows)):
                    raise Fault("the early and late %s tables of %s do not pair" % (kind, pin))
                mean = [[(derates["early"] * a + derates["late"] * b) / 2 for a, b in zip(row_early, row_late)]
                        for row_early, row_late in zip(first[0].rows, second[0].rows)]
                first[0].set_rows([list(row) for row in mean])
                second[0].set_rows([list(row) for row in mean])
            # The mean is set to the routed design's at the port's load, and
            # the fall table follows the rise table's shift.
            load = port_load(loads, pin) + capacitances.get(pin, 0.0)
            target = (clock["early"] + clock["late"]) / 2
            shift = target - late[0].tables({"cell_rise"})[0].value_at(templates, load)
            for group in (early[0], late[0]):
                for table in group.tables(DELAY_TABLES):
                    table.shift(shift)
            forwarded_shifts[pin] = shift
            continue

        for group in groups:
            if group.type in TREE_TYPES:
                factor = derates[TREE_TYPES[group.type]]
                for table in group.tables(DELAY_TABLES):
                    table.set_rows([[factor * value for value in row] for row in table.rows])
            elif group.type in DELAY_TYPES:
                factor = derates["early" if group.early else "late"]
                for table in group.tables(DELAY_TABLES):
                    table.set_rows([[factor * value for value in row] for row in table.rows])
                    key = (pin, DELAY_TABLES[table.kind], "min" if group.early else "max")
                    if key in arcs:
                        arc = arcs[key]
                        clock = clocks[arc["clock"]]
                        middle = (clock["early"] + clock["late"]) / 2
                        target = clock["period"] + middle - arc["slack"] if key[2] == "max" else arc["slack"] + middle
                        shift = target - arc["arrival"]
                        table.set_rows([[value + shift for value in row] for row in table.rows])
                        used.add(key)
                    elif any(other[0] == pin for other in arcs):
                        raise Fault("%s %s has no figure against its forwarded clock" % (pin, table.kind))
            elif group.type in CHECK_TYPES and any(other[0] == pin for other in arcs):
                # The timer's checks already hold the derates.
                for table in group.tables(CHECK_TABLES):
                    key = (pin, CHECK_TABLES[table.kind], CHECK_TYPES[group.type])
                    if key not in arcs:
                        raise Fault("%s %s %s has no figure against its forwarded clock" % (pin, group.type, table.kind))
                    arc = arcs[key]
                    clock = clocks[arc["clock"]]
                    middle = (clock["early"] + clock["late"]) / 2
                    target = clock["period"] - middle - arc["slack"] if key[2] == "max" else middle - arc["slack"]
                    shift = target - table.value_at(templates)
                    rows = [[value + shift for value in row] for row in table.rows]
                    # With its slopes kept, the shifted hold table lay up to
                    # 1.6 ps under the routed design's figure at the stand-in
                    # chip's own slews (release run 23, axi_wdata[0]), so no
                    # entry may fall below that figure.
                    if key[2] == "min":
                        rows = [[max(value, target) for value in row] for row in rows]
                    table.set_rows(rows)
                    used.add(key)

    # A chip timer takes the larger of the two groups for late paths, so an
    # early value above its late one would stand in for it unseen.
    for pin, groups in by_pin.items():
        delays = [group for group in groups if group.type in DELAY_TYPES]
        for group in [group for group in delays if group.early]:
            partners = [other for other in delays
                        if not other.early and other.type == group.type and other.related == group.related]
            if len(partners) != 1:
                raise Fault("the early %s arc of %s has %d late partners" % (group.type, pin, len(partners)))
            for kind in DELAY_TABLES:
                for early_table, late_table in zip(group.tables({kind}), partners[0].tables({kind})):
                    excess = max(a - b for row_early, row_late in zip(early_table.rows, late_table.rows)
                                 for a, b in zip(row_early, row_late))
                    if excess > 1e-5:
                        raise Fault("the early %s of %s exceeds the late one by %.4f ns" % (kind, pin, excess))

    missing = sorted(set(arcs) - used)
    if missing:
        raise Fault("%d figures found no arc in the model, first %s" % (len(missing), " ".join(missing[0])))
    for pin in forwarded_pins:
        if pin not in by_pin:
            raise Fault("the model has no arc to forwarded clock pin %s" % pin)
    return len(used), by_pin, forwarded_shifts


def main():
    parser = argparse.ArgumentParser(description="Puts the derates, the forwarded-clock timing and the routed design's figures into a timing model.")
    parser.add_argument("--model", required=True, help="model as the timer wrote it")
    parser.add_argument("--figures", required=True, help="forwarded-clock figures of the same session")
    parser.add_argument("--routed", required=True, help="figures of the routed design in openroad")
    parser.add_argument("--constraints", required=True, help="folder of the constraints that the model was written from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        derates = design_derates(args.constraints)
        loads = design_loads(args.constraints)
        clocks, arcs = read_figures(args.figures)
        figures = read_routed(args.routed)
        # The AXI arcs count from the routed design's mean arrival of the
        # forwarded clock, which the arc to its port also carries.
        for name, clock in clocks.items():
            routed = figures["clocks"].get(name)
            if routed is None or routed["port"] != clock["port"]:
                raise Fault("the routed design gives no arrival of %s at %s" % (name, clock["port"]))
            clock["model"] = (clock["early"] + clock["late"]) / 2
            clock["early"], clock["late"] = routed["early"], routed["late"]
        segments, templates, capacitances = read_model(args.model)
        count, by_pin, forwarded_shifts = finish(segments, templates, derates, clocks, arcs, loads, capacitances)
        held, hold_lines = finish_holds(by_pin, templates, arcs, figures)
        timed, output_lines, outputs = finish_outputs(by_pin, templates, arcs, figures, loads, capacitances)
    except (Fault, OSError) as fault:
        print("FAIL: %s" % fault)
        return 1
    with open(args.out + ".next", "w") as handle:
        for segment in segments:
            handle.writelines(segment.text() if isinstance(segment, Timing) else [segment])
    os.replace(args.out + ".next", args.out)
    print("%s: derates %.2f early and %.2f late on the delay arcs, %d arcs against %s, %d hold figures and %d clock-to-output figures on %d outputs of the routed design" % (
        args.out, derates["early"], derates["late"], count, " ".join(sorted(clocks)), held, timed, outputs))
    for name, clock in sorted(clocks.items()):
        print("  %s mean arrival %.4f ns from the routed design, %.4f ns in the model session, arc shifted %+.4f ns"
              % (name, (clock["early"] + clock["late"]) / 2, clock["model"], forwarded_shifts[clock["port"]]))
    for line in hold_lines + output_lines:
        print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
