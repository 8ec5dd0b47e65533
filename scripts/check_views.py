#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from check_floorplan import PIN_RULES, SparePlan
from spare_table import COLUMNS, read_spares

DESIGN = "mstb"
EDGE_TOLERANCE = 0.01
SHAPE_TOLERANCE = 0.0015
SUPPLY_PINS = {"VPWR": "POWER", "VGND": "GROUND"}
OBSTRUCTED_LAYERS = ["met1", "met2", "met3", "met4"]
TIMING_SHARE = 0.03
TIMING_FLOOR = 0.02
CHIP_TOLERANCE = 0.02
# A model must never be optimistic against the routed design by more than the
# rounding of the reports: a hold constraint may not lie under the design's, a
# late clock-to-output under it nor an early one over it, and at the chip no
# slack may lie over the design's, nor an arrival or required time on the
# optimistic side of it.
ROUNDING = 0.001
# Sign of a chip figure's difference from the design's that is optimistic
CHIP_OPTIMISTIC = {("setup", "slack"): 1, ("setup", "required"): 1, ("setup", "arrival"): -1,
                   ("hold", "slack"): 1, ("hold", "required"): -1, ("hold", "arrival"): 1}
CORNER_VOLTAGES = {"ss": 1.60, "tt": 1.80, "ff": 1.95}
PLACE_TOLERANCE = 0.0005
CHECKS = ["lef", "liberty", "timing", "corners", "sdc", "spef", "chip", "spares"]


class Fault(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fault("%s: '%s' is not a number" % (where, text))


# DEF
def read_def_pins(path):
    die = units = None
    pins = {}
    in_pins = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = number(line.split()[3], path)
            elif die is None and line.startswith("DIEAREA"):
                values = re.findall(r"-?\d+", line)
                if len(values) != 4:
                    raise Fault("%s: the die is not a rectangle" % path)
                die = [int(v) for v in values]
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    name, pin = def_pin(" ".join(statement), path)
                    pins[name] = pin
                    statement = []
    if units is None or die is None:
        raise Fault("%s has no UNITS or DIEAREA" % path)
    if not pins:
        raise Fault("%s has no PINS section" % path)
    for pin in pins.values():
        pin["shapes"] = sorted((layer, tuple(v / units for v in box)) for layer, box in pin["shapes"])
    return tuple(v / units for v in die), pins


def def_pin(text, path):
    match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*);\s*$", text, re.S)
    if not match:
        raise Fault("%s: unparsed pin '%s'" % (path, text.strip()[:80]))
    name, body = match.group(1).replace("\\", ""), match.group(2)
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", body)
    use = re.search(r"\+\s+USE\s+(\S+)", body)
    shapes = []
    for port in re.split(r"\+\s+PORT\b", body)[1:]:
        location = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if not location:
            raise Fault("%s: pin %s has a port without a location" % (path, name))
        x, y, orient = int(location.group(1)), int(location.group(2)), location.group(3)
        if orient != "N":
            raise Fault("%s: pin %s is turned %s, which the check does not handle" % (path, name, orient))
        for layer, *box in re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            x0, y0, x1, y1 = (int(v) for v in box)
            shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
    if not shapes:
        raise Fault("%s: pin %s has no shape" % (path, name))
    return name, {"direction": direction.group(1) if direction else None,
                  "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


# LEF
def read_lef_macro(path):
    macro = None
    pin = None
    in_port = in_obs = False
    layer = None
    with open(path) as handle:
        for number_line, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            if head == "MACRO":
                if macro is not None:
                    raise Fault("%s holds more than one MACRO" % path)
                macro = {"name": words[1], "size": None, "class": None, "pins": {}, "obstructions": set()}
            elif macro is None:
                continue
            elif head == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif head == "END" and len(words) == 1:
                in_port = in_obs = False
            elif head == "END" and words[1] == macro["name"]:
                break
            elif in_obs:
                if head == "LAYER":
                    macro["obstructions"].add(words[1])
            elif head == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif head == "SIZE":
                macro["size"] = (number(words[1], path), number(words[3], path))
            elif head == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif head == "OBS":
                in_obs = True
            elif pin is not None:
                if head == "DIRECTION":
                    pin["direction"] = words[1]
                elif head == "USE":
                    pin["use"] = words[1]
                elif head == "PORT":
                    in_port = True
                elif head == "LAYER" and in_port:
                    layer = words[1]
                elif head == "RECT" and in_port:
                    if len(words) != 5:
                        raise Fault("%s:%d: unparsed RECT" % (path, number_line))
                    pin["shapes"].append((layer, tuple(number(v, path) for v in words[1:5])))
    if macro is None:
        raise Fault("%s holds no MACRO" % path)
    for pin in macro["pins"].values():
        pin["shapes"].sort()
    return macro


def edge(die, shapes):
    x0 = min(box[0] for layer, box in shapes)
    y0 = min(box[1] for layer, box in shapes)
    x1 = max(box[2] for layer, box in shapes)
    y1 = max(box[3] for layer, box in shapes)
    sides = []
    if abs(x0 - die[0]) <= EDGE_TOLERANCE:
        sides.append("west")
    if abs(x1 - die[2]) <= EDGE_TOLERANCE:
        sides.append("east")
    if abs(y0 - die[1]) <= EDGE_TOLERANCE:
        sides.append("south")
    if abs(y1 - die[3]) <= EDGE_TOLERANCE:
        sides.append("north")
    return sides[0] if len(sides) == 1 else "/".join(sides) or "inside"


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    for (layer_a, box_a), (layer_b, box_b) in zip(first, second):
        if layer_a != layer_b or any(abs(a - b) > SHAPE_TOLERANCE for a, b in zip(box_a, box_b)):
            return False
    return True


def check_lef(args, views):
    die, def_pins = views.def_pins()
    macro = read_lef_macro(args.lef)
    faults = []
    if macro["name"] != DESIGN or macro["class"] != "BLOCK":
        faults.append("the LEF holds MACRO %s of CLASS %s" % (macro["name"], macro["class"]))
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] is None or any(abs(a - b) > SHAPE_TOLERANCE for a, b in zip(macro["size"], (width, height))):
        faults.append("LEF size %s against the die %.3f x %.3f" % (macro["size"], width, height))

    for name in sorted(set(def_pins) - set(macro["pins"])):
        faults.append("pin %s is in the DEF and not in the LEF" % name)
    for name in sorted(set(macro["pins"]) - set(def_pins)):
        faults.append("pin %s is in the LEF and not in the DEF" % name)

    edges = {}
    for name in sorted(set(def_pins) & set(macro["pins"])):
        lef_pin, def_pin = macro["pins"][name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append("pin %s is %s in the LEF and %s in the DEF" % (name, lef_pin["direction"], def_pin["direction"]))
        if lef_pin["use"] != def_pin["use"]:
            faults.append("pin %s is USE %s in the LEF and %s in the DEF" % (name, lef_pin["use"], def_pin["use"]))
        if not lef_pin["shapes"]:
            faults.append("pin %s has no shape in the LEF" % name)
            continue
        if name in SUPPLY_PINS:
            if lef_pin["use"] != SUPPLY_PINS[name]:
                faults.append("supply pin %s is USE %s" % (name, lef_pin["use"]))
            if {layer for layer, box in lef_pin["shapes"]} != {"met5"}:
                faults.append("supply pin %s is not on met5 alone" % name)
            if not same_shapes(lef_pin["shapes"], def_pin["shapes"]):
                faults.append("supply pin %s has %d shapes in the LEF and %d in the DEF, or they differ"
                              % (name, len(lef_pin["shapes"]), len(def_pin["shapes"])))
            continue
        if not same_shapes(lef_pin["shapes"], def_pin["shapes"]):
            faults.append("pin %s lies at %s in the LEF and at %s in the DEF" % (name, lef_pin["shapes"], def_pin["shapes"]))
        side = edge(die, lef_pin["shapes"])
        planned = [rule[1] for rule in PIN_RULES if re.fullmatch(rule[0], name)]
        if len(planned) != 1:
            faults.append("pin %s matches %d rows of the planned pin table" % (name, len(planned)))
        elif side != planned[0]:
            faults.append("pin %s is on the %s edge of the LEF, planned %s" % (name, side, planned[0]))
        elif side != edge(die, def_pin["shapes"]):
            faults.append("pin %s is on the %s edge of the LEF and not of the DEF" % (name, side))
        edges[side] = edges.get(side, 0) + 1
    for name in SUPPLY_PINS:
        if name not in macro["pins"]:
            faults.append("the LEF has no supply pin %s" % name)

    missing = [layer for layer in OBSTRUCTED_LAYERS if layer not in macro["obstructions"]]
    if missing:
        faults.append("the LEF obstructs no %s" % ", ".join(missing))
    if faults:
        raise Fault("; ".join(faults))
    views.lef_macro = macro
    return "%.2f x %.2f um, %d pins (%s), supplies on met5, obstructions on %s" % (
        width, height, len(macro["pins"]), ", ".join("%s %d" % item for item in sorted(edges.items())),
        " ".join(sorted(macro["obstructions"])))


# LIBERTY
# The clock slew at the clock port and the data slew at an input are 0 in the
# reference, which has no drivers; an output's load is the constraints'.
TABLE_POINTS = {"input_net_transition": "slew", "related_pin_transition": "slew",
                "constrained_pin_transition": "other", "total_output_net_capacitance": "other"}
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise Fault("%s: unparsed text at '%s'" % (path, text[position:position + 40]))
        position = match.end()
        comment, string, continuation, punctuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif punctuation is not None:
            yield ("punct", punctuation)
        elif word is not None:
            yield ("word", word)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.names)]


def read_liberty(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read(), path))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Fault("%s ends inside a group" % path)
        position += 1
        return tokens[position - 1]

    def parse_group(kind, names):
        group = Group(kind, names)
        while True:
            token = take()
            if token == ("punct", "}"):
                return group
            if token[0] not in ("word", "string"):
                raise Fault("%s: unexpected '%s'" % (path, token[1]))
            name = token[1]
            token = take()
            if token == ("punct", ":"):
                value = take()[1]
                while tokens[position] != ("punct", ";") and tokens[position][0] != "punct":
                    value += " " + take()[1]
                if take() != ("punct", ";"):
                    raise Fault("%s: attribute %s has no ';'" % (path, name))
                group.attributes[name] = value
            elif token == ("punct", "("):
                values = []
                while True:
                    token = take()
                    if token == ("punct", ")"):
                        break
                    if token != ("punct", ","):
                        values.append(token[1])
                token = take()
                if token == ("punct", "{"):
                    group.groups.append(parse_group(name, values))
                elif token == ("punct", ";"):
                    group.attributes.setdefault(name, []).append(values)
                else:
                    raise Fault("%s: %s(...) is followed by '%s'" % (path, name, token[1]))
            else:
                raise Fault("%s: %s is followed by '%s'" % (path, name, token[1]))

    kind, open_paren = take(), take()
    if kind != ("word", "library") or open_paren != ("punct", "("):
        raise Fault("%s does not begin with library (" % path)
    names = []
    while (token := take()) != ("punct", ")"):
        names.append(token[1])
    if take() != ("punct", "{"):
        raise Fault("%s: library has no body" % path)
    return parse_group("library", names)


def floats(text, path):
    return [number(value, path) for value in text.replace(",", " ").split()]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


class Model:
    def __init__(self, path):
        self.path = path
        self.library = read_liberty(path)
        self.templates = {group.names[0]: group for group in self.library.find("lu_table_template")}
        cells = self.library.find("cell", DESIGN)
        if len(cells) != 1:
            raise Fault("%s has no cell %s" % (path, DESIGN))
        self.cell = cells[0]
        self.pins = {}
        for pin in self.cell.find("pin"):
            for name in pin.names:
                self.pins[name] = pin
        for bus in self.cell.find("bus"):
            for pin in bus.find("pin"):
                pin.attributes.setdefault("direction", bus.attributes.get("direction", ""))
                for name in pin.names:
                    self.pins[name] = pin

    def voltage(self):
        return number(self.library.attributes.get("nom_voltage", "nan"), self.path)

    def table_value(self, table, slew, other):
        template = self.templates.get(table.names[0]) if table.names else None
        if template is None:
            raise Fault("%s: table %s has no template" % (self.path, table.kind))
        axes, points = [], []
        for index in ("1", "2"):
            variable = template.attributes.get("variable_" + index)
            if variable is None:
                continue
            if variable not in TABLE_POINTS:
                raise Fault("%s: template %s has variable %s" % (self.path, table.names[0], variable))
            source = table.attributes.get("index_" + index) or template.attributes.get("index_" + index)
            if not source:
                raise Fault("%s: template %s has no index_%s" % (self.path, table.names[0], index))
            axes.append(floats(source[0][0], self.path))
            points.append(slew if TABLE_POINTS[variable] == "slew" else other)
        values = [floats(row, self.path) for row in table.attributes["values"][0]]
        if len(axes) == 1:
            flat = [value for row in values for value in row]
            if len(flat) != len(axes[0]):
                raise Fault("%s: a %s table does not fit its template" % (self.path, table.kind))
            i0, i1, t = interpolate(axes[0], points[0])
            return flat[i0] + (flat[i1] - flat[i0]) * t
        if len(values) != len(axes[0]) or any(len(row) != len(axes[1]) for row in values):
            raise Fault("%s: a %s table does not fit its template" % (self.path, table.kind))
        i0, i1, t = interpolate(axes[0], points[0])
        j0, j1, u = interpolate(axes[1], points[1])
        low = values[i0][j0] + (values[i0][j1] - values[i0][j0]) * u
        high = values[i1][j0] + (values[i1][j1] - values[i1][j0]) * u
        return low + (high - low) * t

    def arc(self, pin_name, related, timing_type, table_kind, early=False, slew=0.0, other=0.0):
        pin = self.pins.get(pin_name)
        if pin is None:
            raise Fault("%s has no pin %s" % (self.path, pin_name))
        groups = [group for group in pin.find("timing")
                  if group.attributes.get("related_pin") == related and group.attributes.get("timing_type") == timing_type
                  and ("sdf_cond" in group.attributes) == early]
        if len(groups) != 1:
            raise Fault("%s: pin %s has %d %s arcs from %s%s" % (self.path, pin_name, len(groups), timing_type, related,
                                                                  " (early)" if early else ""))
        tables = groups[0].find(table_kind)
        if len(tables) != 1:
            raise Fault("%s: pin %s has no %s table for %s" % (self.path, pin_name, table_kind, timing_type))
        return self.table_value(tables[0], slew, other)


# SDC
OBJECTS = r"\[get_(ports|pins)\s+(?:\{([^}]*)\}|([^\s\]]+))\]"
OBJECT_NO_GROUPS = r"\[get_(?:ports|pins)\s+(?:\{[^}]*\}|[^\s\]]+)\]"


def objects(match, first):
    return match.group(first), (match.group(first + 1) or match.group(first + 2)).strip()


def sdc_clocks(path):
    clocks = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith(("create_clock", "create_generated_clock")):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        if not name:
            raise Fault("%s: a clock without -name: %s" % (path, line[:80]))
        source = re.search(r"-source\s+" + OBJECTS, line)
        # A clock on several pins is written as [list [get_pins a] [get_pins b] ...].
        group = re.search(r"\[list((?:\s*" + OBJECT_NO_GROUPS + r")+)\s*\]\s*$", line)
        if group:
            members = [objects(member, 1) for member in re.finditer(OBJECTS, group.group(1))]
            kinds = {kind for kind, _ in members}
            if len(kinds) != 1:
                raise Fault("%s: clock %s is on both ports and pins" % (path, name.group(1)))
            target = (kinds.pop(), " ".join(names for _, names in members))
        else:
            single = re.search(OBJECTS + r"\s*$", line)
            if not single:
                raise Fault("%s: clock %s is on no port or pin" % (path, name.group(1)))
            target = objects(single, 1)
        clocks[name.group(1)] = {"source": objects(source, 1) if source else None, "target": target}
    if not clocks:
        raise Fault("%s creates no clock" % path)
    return clocks


def sdc_loads(path):
    loads = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_load\s+-pin_load\s+(\S+)\s+" + OBJECTS, line)
            if match and match.group(2) == "ports":
                for port in objects(match, 2)[1].split():
                    loads[port] = float(match.group(1))
    if not loads:
        raise Fault("%s sets no port load" % path)
    return loads


def root_port(clocks, name):
    seen = set()
    while name not in seen:
        seen.add(name)
        clock = clocks.get(name)
        if clock is None:
            raise Fault("no clock %s in the written constraints" % name)
        if clock["source"] is None:
            if clock["target"][0] != "ports":
                raise Fault("clock %s has no port" % name)
            return clock["target"][1]
        kind, source = clock["source"]
        if kind == "ports":
            return source
        owners = [other for other, value in clocks.items()
                  if value["target"][0] == "pins" and source in value["target"][1].split()]
        if len(owners) != 1:
            raise Fault("the source %s of clock %s carries %d clocks" % (source, name, len(owners)))
        name = owners[0]
    raise Fault("clock %s is generated from itself" % name)


def check_sdc(args, views):
    faults = []
    results = []
    for mode in ("func", "shift"):
        written = "%s.%s.sdc" % (args.views, mode)
        source = "%s/%s.sdc" % (args.constraints, mode)
        written_clocks, source_clocks = sdc_clocks(written), sdc_clocks(source)
        if set(written_clocks) != set(source_clocks):
            faults.append("%s names clocks %s and %s names %s" % (written, sorted(written_clocks), source, sorted(source_clocks)))
        results.append("%s %s" % (mode, " ".join(sorted(written_clocks))))
    clocks = sdc_clocks("%s.func.sdc" % args.views)
    clock_ports = {clock["target"][1] for clock in clocks.values() if clock["target"][0] == "ports"}
    model = views.model("ss")
    liberty_clocks = {name for name, pin in model.pins.items() if pin.attributes.get("clock") == "true"}
    if liberty_clocks != clock_ports:
        faults.append("the Liberty's clock pins %s differ from the func clock ports %s" % (sorted(liberty_clocks), sorted(clock_ports)))
    if faults:
        raise Fault("; ".join(faults))
    return "; ".join(results) + "; Liberty clock pins " + " ".join(sorted(liberty_clocks))


# REFERENCE TIMING
ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])?\s*(.+?)\s*$")


def read_reference(path):
    with open(path) as handle:
        text = handle.read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = re.match(r"(\S+)\s+\((input port|rising edge|falling edge)", block)
        end = re.search(r"^Endpoint: (\S+)\s+\((output port|rising edge|falling edge)", block, re.M)
        kind = re.search(r"^Path Type: (max|min)", block, re.M)
        if not (start and end and kind):
            raise Fault("%s: unparsed path block at '%s'" % (path, block[:60]))
        rows = []
        for line in block.splitlines():
            match = ROW.match(line)
            if match:
                rows.append((float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)))
        arrival = re.search(r"^\s+(-?\d+\.\d+)\s+data arrival time", block, re.M)
        required = re.search(r"^\s+(-?\d+\.\d+)\s+data required time", block, re.M)
        edges = [row for row in rows if re.match(r"clock \S+ \((rise|fall) edge\)", row[3])]
        if not arrival or not edges:
            raise Fault("%s: path to %s has no arrival or clock edge" % (path, end.group(1)))
        paths.append({"start": start.group(1), "input": start.group(2) == "input port",
                      "end": end.group(1), "output": end.group(2) == "output port", "type": kind.group(1),
                      "rows": rows, "arrival": float(arrival.group(1)),
                      "required": float(required.group(1)) if required else None, "edges": edges})
    forwarded = re.search(r"^cfg_clk_out arrival early (-?\d+\.\d+) late (-?\d+\.\d+)", text, re.M)
    if not paths or not forwarded:
        raise Fault("%s holds no paths or no cfg_clk_out arrival" % path)
    return paths, (float(forwarded.group(1)), float(forwarded.group(2)))


def port_row(path, port, suffix):
    rows = [row for row in path["rows"] if row[3] == "%s (%s)" % (port, suffix)]
    if len(rows) != 1:
        raise Fault("path at %s has no row for the port" % port)
    return rows[0]


def clock_of(edge_row):
    return re.match(r"clock (\S+) ", edge_row[3]).group(1)


def compare(label, reference, model, faults, lines, optimistic):
    # optimistic is -1 where a model value under the design's is optimistic,
    # and +1 where one over it is.
    allowed = max(TIMING_SHARE * abs(reference), TIMING_FLOOR)
    state = "ok" if abs(model - reference) <= allowed else "off"
    if state == "ok" and optimistic * (model - reference) > ROUNDING:
        state = "optimistic"
    lines.append("  %-44s design %8.4f  model %8.4f  %+7.4f  %s" % (label, reference, model, model - reference, state))
    if state == "off":
        faults.append("%s: model %.4f ns against %.4f ns on the routed design" % (label, model, reference))
    elif state == "optimistic":
        faults.append("%s: model %.4f ns against %.4f ns on the routed design, optimistic" % (label, model, reference))


def output_point(model, port, loads):
    if port not in loads:
        raise Fault("the constraints give %s no load" % port)
    pin = model.pins.get(port)
    if pin is None:
        raise Fault("%s has no pin %s" % (model.path, port))
    return loads[port] + number(pin.attributes.get("capacitance", "0"), model.path)


def check_timing(args, views):
    paths, forwarded = read_reference(args.reference)
    written = "%s.func.sdc" % args.views
    clocks, loads = sdc_clocks(written), sdc_loads(written)
    model = views.model("ss")
    faults, lines = [], []
    for path in paths:
        if path["input"] and path["output"]:
            raise Fault("a path runs from %s through to %s, which the check does not model" % (path["start"], path["end"]))
        if path["output"]:
            port = path["end"]
            row = port_row(path, port, "out")
            launch = path["edges"][0]
            related = root_port(clocks, clock_of(launch))
            table = "cell_rise" if row[2] == "^" else "cell_fall"
            value = model.arc(port, related, "rising_edge", table, early=path["type"] == "min", slew=0.0,
                              other=output_point(model, port, loads))
            compare("%s clock to output, %s (%s)" % (port, path["type"], table), row[1] - launch[1], value, faults, lines,
                    optimistic=1 if path["type"] == "min" else -1)
        elif path["input"]:
            port = path["start"]
            row = port_row(path, port, "in")
            if path["required"] is None or len(path["edges"]) < 2:
                raise Fault("path from %s has no capture side" % port)
            capture = path["edges"][1]
            adjustments = sum(r[0] for r in path["rows"] if r[3] in ("clock uncertainty", "clock reconvergence pessimism"))
            window = path["required"] - capture[1] - adjustments
            data = path["arrival"] - row[1]
            related = root_port(clocks, clock_of(capture))
            table = "rise_constraint" if row[2] == "^" else "fall_constraint"
            if path["type"] == "max":
                value = model.arc(port, related, "setup_rising", table)
                compare("%s setup (%s)" % (port, table), data - window, value, faults, lines, optimistic=-1)
            else:
                value = model.arc(port, related, "hold_rising", table)
                compare("%s hold (%s)" % (port, table), window - data, value, faults, lines, optimistic=-1)
        else:
            raise Fault("path %s to %s starts or ends at no port" % (path["start"], path["end"]))
    # The forwarded clock's arc carries the mean of its early and late latency.
    related = root_port(clocks, "cfg_clk_out")
    value = model.arc("cfg_clk_out", related, "combinational", "cell_rise", slew=0.0,
                      other=output_point(model, "cfg_clk_out", loads))
    compare("cfg_clk_out from %s, mean (cell_rise)" % related, sum(forwarded) / 2, value, faults, lines, optimistic=-1)
    print("\n".join(lines))
    if faults:
        raise Fault("; ".join(faults))
    return "%d arcs within %.0f%% or %.0f ps of the routed design at ss, none optimistic" % (
        len(lines), 100 * TIMING_SHARE, 1000 * TIMING_FLOOR)


# CHIP TIMING
PIN_LINE = re.compile(r"^pin (\S+) (input|output) (max|min) (slack|required|arrival) slack (-?\d+\.\d+) "
                      r"arrival (-?\d+\.\d+) required (-?\d+\.\d+)$")


def read_pin_report(path):
    figures = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(("model ", "design ")):
        raise Fault("%s has no header line" % path)
    for line in lines[1:]:
        match = PIN_LINE.match(line)
        if not match:
            raise Fault("%s: unparsed line '%s'" % (path, line[:80]))
        name, direction, delay, figure = match.group(1, 2, 3, 4)
        figures[(name, delay)] = {"direction": direction, "figure": figure, "slack": float(match.group(5)),
                                  "arrival": float(match.group(6)), "required": float(match.group(7))}
    if not figures:
        raise Fault("%s holds no pin figures" % path)
    return figures


def check_chip(args, views):
    faults, lines = [], []
    corners = args.corners.split(",")
    for corner in corners:
        if not (args.block_pins and args.chip_pins):
            raise Fault("the check needs --block-pins and --chip-pins")
        block = read_pin_report(args.block_pins.format(corner=corner))
        chip = read_pin_report(args.chip_pins.format(corner=corner))
        if set(block) != set(chip):
            raise Fault("at %s the block reports %s and the chip %s" % (corner, sorted(block), sorted(chip)))
        for name, delay in sorted(block, key=lambda key: (key[0], key[1] == "min")):
            ours, theirs = block[(name, delay)], chip[(name, delay)]
            if ours["figure"] != theirs["figure"] or ours["direction"] != theirs["direction"]:
                raise Fault("at %s the block and the chip take another figure of %s" % (corner, name))
            figure = ours["figure"]
            check = "setup" if delay == "max" else "hold"
            difference = theirs[figure] - ours[figure]
            state = "ok" if abs(difference) <= CHIP_TOLERANCE else "off"
            if state == "ok" and CHIP_OPTIMISTIC[(check, figure)] * difference > ROUNDING:
                state = "optimistic"
            lines.append("  %s %-16s %-6s %-9s design %8.4f  chip %8.4f  %+7.4f  %s"
                         % (corner, name, check, figure, ours[figure], theirs[figure], difference, state))
            if state != "ok":
                faults.append("%s %s %s %s: %.4f ns at the chip against %.4f ns on the routed design%s"
                              % (corner, name, check, figure, theirs[figure], ours[figure],
                                 ", optimistic" if state == "optimistic" else ""))
    print("\n".join(lines))
    if faults:
        raise Fault("; ".join(faults))
    return "%d figures at %s within %.0f ps of the routed design, none optimistic" % (
        len(lines), ", ".join(corners), 1000 * CHIP_TOLERANCE)


def check_liberty(args, views):
    die, def_pins = views.def_pins()
    faults = []
    for corner in ("ss", "tt", "ff"):
        model = views.model(corner)
        signal = {name: pin["direction"] for name, pin in def_pins.items() if name not in SUPPLY_PINS}
        liberty = {name: pin.attributes.get("direction", "").upper() for name, pin in model.pins.items()}
        if set(signal) != set(liberty):
            missing = sorted(set(signal) - set(liberty))[:5]
            extra = sorted(set(liberty) - set(signal))[:5]
            faults.append("%s: pins differ from the DEF (missing %s, extra %s)" % (model.path, missing, extra))
            continue
        wrong = [name for name in signal if signal[name] != liberty[name]]
        if wrong:
            faults.append("%s: %d pins with another direction than the DEF, first %s" % (model.path, len(wrong), wrong[0]))
        supplies = sorted(name for group in model.cell.find("pg_pin") for name in group.names)
        if supplies != sorted(SUPPLY_PINS):
            faults.append("%s: supply pins %s" % (model.path, supplies))
        if abs(model.voltage() - CORNER_VOLTAGES[corner]) > 0.001:
            faults.append("%s: nominal voltage %s, not the %s corner's %.2f V" % (model.path, model.voltage(), corner,
                                                                                 CORNER_VOLTAGES[corner]))
    if faults:
        raise Fault("; ".join(faults))
    return "ss, tt and ff models hold the DEF's %d signal pins with their directions and VPWR, VGND" % (len(def_pins) - 2)


def check_corners(args, views):
    paths, forwarded = read_reference(args.reference)
    clocks = sdc_clocks("%s.func.sdc" % args.views)
    loads = sdc_loads("%s.func.sdc" % args.views)
    faults, lines = [], []
    for path in paths:
        if not path["output"] or path["type"] != "max":
            continue
        port = path["end"]
        related = root_port(clocks, clock_of(path["edges"][0]))
        values = [views.model(corner).arc(port, related, "rising_edge", "cell_rise", slew=0.0,
                                          other=output_point(views.model(corner), port, loads))
                  for corner in ("ff", "tt", "ss")]
        lines.append("  %-20s ff %.3f  tt %.3f  ss %.3f" % (port, *values))
        if not values[0] < values[1] < values[2]:
            faults.append("%s clock to output does not rise from ff to tt to ss: %s" % (port, values))
    print("\n".join(lines))
    if faults:
        raise Fault("; ".join(faults))
    return "clock to output rises from ff to tt to ss on %d ports" % len(lines)


def check_spef(args, views):
    totals = {}
    counts = {}
    for corner in ("fast", "typical", "slow"):
        path = "%s.%s.spef" % (args.views, corner)
        design = None
        total = 0.0
        count = 0
        with open(path) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    total += float(line.split()[2])
                    count += 1
                elif line.startswith("*DESIGN "):
                    design = line.split()[1].strip('"')
                elif line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                    raise Fault("%s has capacitance in %s" % (path, " ".join(line.split()[1:])))
        if design != DESIGN or count == 0:
            raise Fault("%s names design %s and holds %d nets" % (path, design, count))
        totals[corner], counts[corner] = total, count
    if len(set(counts.values())) != 1:
        raise Fault("the corners hold different net counts: %s" % counts)
    if not totals["fast"] < totals["typical"] < totals["slow"]:
        raise Fault("total capacitance does not rise from min to nominal to max RC: %s" % totals)
    return "%d nets at each corner, total capacitance %.1f / %.1f / %.1f pF (min, nominal, max)" % (
        counts["slow"], totals["fast"], totals["typical"], totals["slow"])


def check_spares(args, views):
    placed = {row["name"]: row for row in read_spares(args.def_file, SparePlan(args.setup))}
    path = args.spare_table or "%s.spares.csv" % args.views
    listed = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise Fault("%s has the columns %s" % (path, reader.fieldnames))
        for row in reader:
            if row["name"] in listed:
                raise Fault("%s lists %s twice" % (path, row["name"]))
            listed[row["name"]] = row
    faults = []
    missing = sorted(set(placed) - set(listed))
    if missing:
        faults.append("%d spare cells of the DEF are not in the table, such as %s" % (len(missing), missing[0]))
    extra = sorted(set(listed) - set(placed))
    if extra:
        faults.append("%d rows name no spare cell of the DEF, such as %s" % (len(extra), extra[0]))
    for name in sorted(set(placed) & set(listed)):
        cell, row = placed[name], listed[name]
        wrong = [column for column in ("kind", "cell", "region", "island") if row[column] != str(cell[column])]
        if wrong:
            faults.append("%s has another %s in the table" % (name, " and ".join(wrong)))
        x, y = number(row["x_um"], path), number(row["y_um"], path)
        if abs(x - cell["x_um"]) > PLACE_TOLERANCE or abs(y - cell["y_um"]) > PLACE_TOLERANCE:
            faults.append("%s is listed at %.3f, %.3f and placed at %.3f, %.3f" % (name, x, y, cell["x_um"], cell["y_um"]))
    if faults:
        raise Fault("%s: %s" % (path, "; ".join(faults[:5])))
    return "%s lists the %d spare and tie cells of the DEF at their places" % (path, len(placed))


class Views:
    def __init__(self, args):
        self.args = args
        self._def = None
        self._models = {}

    def def_pins(self):
        if self._def is None:
            self._def = read_def_pins(self.args.def_file)
        return self._def

    def model(self, corner):
        if corner not in self._models:
            path = self.args.liberty if corner == "ss" and self.args.liberty else "%s.%s.lib" % (self.args.views, corner)
            self._models[corner] = Model(path)
        return self._models[corner]


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the final design.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True, help="path and stem of the views, such as build/mstb/views/mstb")
    parser.add_argument("--reference", required=True, help="paths of the routed design at ss, from check_views.tcl")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--lef", help="LEF to check, default the stem's")
    parser.add_argument("--liberty", help="ss Liberty to check, default the stem's")
    parser.add_argument("--block-pins", help="pin figures of the routed design, with {corner} for ss, tt or ff")
    parser.add_argument("--chip-pins", help="pin figures of the chip stand-in, with {corner} for ss, tt or ff")
    parser.add_argument("--corners", default="ss,tt,ff", help="corners of the chip check")
    parser.add_argument("--spare-table", help="spare table to check, default the stem's")
    parser.add_argument("--setup", default="flow/mstb/setup.tcl", help="settings that name the spare regions and kinds")
    parser.add_argument("--only", help="comma-separated checks, default all: " + ",".join(CHECKS))
    args = parser.parse_args()
    args.lef = args.lef or args.views + ".lef"
    selected = args.only.split(",") if args.only else CHECKS
    unknown = [name for name in selected if name not in CHECKS]
    if unknown:
        parser.error("unknown checks: " + ", ".join(unknown))

    views = Views(args)
    failed = 0
    for name in selected:
        try:
            detail = globals()["check_" + name](args, views)
            print("PASS %s: %s" % (name, detail))
        except Exception as fault:
            failed += 1
            print("FAIL %s: %s" % (name, fault))
    print("%d passed, %d failed" % (len(selected) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
