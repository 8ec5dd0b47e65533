#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

from layout_db import Connectivity, ParseError, component_box, read_def, read_lef, read_tcl_settings

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO_COUNT = 8
TARGET_UTILIZATION = 45.0
UTILIZATION_TOLERANCE = 3.0
ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.02
COLUMN_CHANNEL = (55.0, 70.0)
# Channels above rows 0, 1 and 2 (R01, W12, R23), sized by routed demand.
INNER_CHANNELS = [(70.0, 95.0), (100.0, 120.0), (140.0, 165.0)]
OUTER_CHANNEL = (45.0, 70.0)
NORTH_CHANNEL = (75.0, 95.0)  # W3, which also carries the trunk to the west band
ROW_ORIENTATIONS = ["FN", "S", "N", "FS"]
ROW_STREAMS = [0, 3, 2, 1]
KEEP_OUT = 1.0
SCAN_CHAINS = 8
SYNC_FIRST_STAGE = re.compile(r"\Wmeta\W")
SCAN_ENABLE_FANOUT = 32
EDGE_TOLERANCE = 1.0

# Expected edge and span of each port group, the span as a share of the edge
# from its west or south end.
PIN_RULES = [
    (r"phy_.*|link_clk|link_rst_n", "west", (0.25, 0.60)),
    (r"container_.*", "east", (0.50, 0.80)),
    (r"axi_.*|cfg_clk_out|cfg_rst_n", "north", (0.0, 0.36)),
    (r"core_clk", "north", (0.95, 1.0)),
    (r"scan_clk|scan_en|scan_mode|core_rst_n", "north", (0.85, 1.0)),
    (r"scan_(in|out)\[\d+\]", "south", (0.0, 1.0)),
]
# Spares of the packer and the clock unit, which have no region box, must lie
# this close to their island's centre in the placement's spare report.
SPARE_REACH = 60.0
SPARE_FLOP_TIES = ("SCD", "SCE", "D", "CLK", "RESET_B")
CHECKS = ["outline", "utilization", "macros", "blockages", "keepouts", "pins", "supply", "scan", "spares", "layers"]


class Fault(Exception):
    pass


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def core_box(design):
    if not design.rows:
        raise Fault("the DEF has no ROW, so the core is unknown")
    ys = sorted({row[1] for row in design.rows})
    height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 2.72
    return (min(r[0] for r in design.rows), ys[0],
            max(r[0] + r[2] for r in design.rows), ys[-1] + height), height


def macros_by_place(design):
    found = {}
    for name, (master, status, x, y, orient) in design.components.items():
        if master != SRAM:
            continue
        match = re.search(r"g_stream\W*(\d+)\W.*u_sram_([ab])$", name)
        if not match:
            raise Fault("macro %s names no stream and column" % name)
        if status not in ("FIXED", "PLACED"):
            raise Fault("macro %s is not placed" % name)
        stream = int(match.group(1))
        if stream not in ROW_STREAMS:
            raise Fault("macro %s names stream %d, which no row holds" % (name, stream))
        found[(ROW_STREAMS.index(stream), match.group(2))] = (name, x, y, orient)
    return found


def check_outline(design, masters, args):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    if width <= height:
        raise Fault("the long side runs north-south (%.1f x %.1f um)" % (width, height))
    if abs(width / height / ASPECT - 1) > ASPECT_TOLERANCE:
        raise Fault("die %.1f x %.1f um is %.3f:1, not 4:3" % (width, height, width / height))
    return "die %.2f x %.2f um (%.3f:1)" % (width, height, width / height)


def check_utilization(design, masters, args):
    if args.floorplan_design is None:
        raise Fault("no floorplan DEF given")
    floorplan = args.floorplan_design
    core, _ = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master, status, x, y, orient) in floorplan.components.items():
        if master not in masters:
            raise Fault("no LEF size for %s" % master)
        used += masters[master].width * masters[master].height
    percent = 100.0 * used / core_area
    if abs(percent - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        raise Fault("utilization at floorplan is %.1f %%, target %.0f +- %.0f %%"
                    % (percent, TARGET_UTILIZATION, UTILIZATION_TOLERANCE))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    if abs(core_width / core_height / ASPECT - 1) > ASPECT_TOLERANCE:
        raise Fault("core %.1f x %.1f um is not 4:3" % (core_width, core_height))
    return "%.1f %% of a %.1f x %.1f um core" % (percent, core_width, core_height)


def check_macros(design, masters, args):
    found = macros_by_place(design)
    if len(found) != MACRO_COUNT:
        raise Fault("%d macros, the floorplan holds %d" % (len(found), MACRO_COUNT))
    width, height = masters[SRAM].width, masters[SRAM].height
    die = design.die
    for (row, column), (name, x, y, orient) in sorted(found.items()):
        if orient != ROW_ORIENTATIONS[row]:
            raise Fault("%s in row %d is %s, the row needs %s" % (name, row, orient, ROW_ORIENTATIONS[row]))
        if not covers(die, (x, y, x + width, y + height)):
            raise Fault("%s lies outside the die" % name)
    for row in range(4):
        a, b = found[(row, "a")], found[(row, "b")]
        if abs(a[2] - b[2]) > 0.001:
            raise Fault("row %d macros are not level" % row)
        channel = b[1] - (a[1] + width)
        if not COLUMN_CHANNEL[0] <= channel <= COLUMN_CHANNEL[1]:
            raise Fault("column channel in row %d is %.2f um" % (row, channel))
    for column in "ab":
        xs = {found[(row, column)][1] for row in range(4)}
        if len(xs) != 1:
            raise Fault("column %s is not aligned" % column)
        for row in range(3):
            gap = found[(row + 1, column)][2] - (found[(row, column)][2] + height)
            low, high = INNER_CHANNELS[row]
            if not low <= gap <= high:
                raise Fault("channel above row %d is %.2f um" % (row, gap))
    core, row_height = core_box(design)
    north = core[3] - (found[(3, "a")][2] + height)
    if not NORTH_CHANNEL[0] <= north <= NORTH_CHANNEL[1]:
        raise Fault("north write channel is %.2f um" % north)
    for key, (name, x, y, orient) in found.items():
        steps = (y - core[1]) / row_height
        if abs(steps - round(steps)) > 1e-3:
            raise Fault("%s is off the row grid" % name)
    block_middle = (found[(0, "a")][1] + found[(0, "b")][1] + width) / 2
    if block_middle <= (die[0] + die[2]) / 2:
        raise Fault("the macro block is not east of centre")
    return "%d macros, rows %s, column channel %.2f um" % (
        len(found), "/".join(ROW_ORIENTATIONS),
        found[(0, "b")][1] - found[(0, "a")][1] - width)


def check_blockages(design, masters, args):
    found = macros_by_place(design)
    if len(found) != MACRO_COUNT:
        raise Fault("%d macros, the floorplan holds %d" % (len(found), MACRO_COUNT))
    width, height = masters[SRAM].width, masters[SRAM].height
    soft = [box for kind, box in design.blockages if kind == "soft"]
    if not soft:
        raise Fault("no soft placement blockage")
    west = found[(0, "a")][1]
    east = found[(0, "b")][1] + width
    channels = []
    for row in range(3):
        channels.append(("R%d%d" % (row, row + 1) if row % 2 == 0 else "W%d%d" % (row, row + 1),
                         (west, found[(row, "a")][2] + height, east, found[(row + 1, "a")][2])))
    bottom = found[(0, "a")][2]
    channels.append(("W0", (west, bottom - OUTER_CHANNEL[0], east, bottom)))
    top = found[(3, "a")][2] + height
    channels.append(("W3", (west, top, east, top + NORTH_CHANNEL[0])))
    channels.append(("AB", (found[(0, "a")][1] + width, bottom, found[(0, "b")][1], top)))
    for name, box in channels:
        if not any(covers(blockage, box) for blockage in soft):
            raise Fault("channel %s has no soft blockage over it" % name)
    return "%d soft blockages over %d channels" % (len(soft), len(channels))


def check_keepouts(design, masters, args):
    boxes = []
    for name, (master, status, x, y, orient) in design.components.items():
        if master == SRAM:
            box = component_box(design, masters, name)
            boxes.append((box[0] - KEEP_OUT, box[1] - KEEP_OUT, box[2] + KEEP_OUT, box[3] + KEEP_OUT))
    if not boxes:
        raise Fault("no macros")
    for name, (master, status, x, y, orient) in design.components.items():
        if master == SRAM or x is None:
            continue
        if master not in masters:
            raise Fault("no LEF size for %s" % master)
        box = component_box(design, masters, name)
        for keep_out in boxes:
            if overlaps(box, keep_out):
                raise Fault("%s lies within %.1f um of a macro" % (name, KEEP_OUT))
    return "no cell within %.1f um of a macro" % KEEP_OUT


def pin_side(design, pin):
    x0, y0, x1, y1 = design.die
    if pin["origin"] is None:
        return None, None
    x, y = pin["origin"]
    if abs(x - x0) <= EDGE_TOLERANCE:
        return "west", (y - y0) / (y1 - y0)
    if abs(x - x1) <= EDGE_TOLERANCE:
        return "east", (y - y0) / (y1 - y0)
    if abs(y - y0) <= EDGE_TOLERANCE:
        return "south", (x - x0) / (x1 - x0)
    if abs(y - y1) <= EDGE_TOLERANCE:
        return "north", (x - x0) / (x1 - x0)
    return "inside", None


def check_pins(design, masters, args):
    counts = {}
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        rules = [rule for rule in PIN_RULES if re.fullmatch(rule[0], name)]
        if len(rules) != 1:
            raise Fault("port %s matches %d rules of the pin table" % (name, len(rules)))
        pattern, edge, (low, high) = rules[0]
        side, share = pin_side(design, pin)
        if side != edge:
            raise Fault("port %s is on the %s edge, the table says %s" % (name, side, edge))
        if not low <= share <= high:
            raise Fault("port %s sits at %.2f of the %s edge, outside %.2f to %.2f" % (name, share, edge, low, high))
        counts[edge] = counts.get(edge, 0) + 1
    if not counts:
        raise Fault("no signal pins")
    return ", ".join("%s %d" % item for item in sorted(counts.items()))


def check_supply(design, masters, args):
    x0, y0, x1, y1 = design.die
    nets = {}
    for name, pin in design.pins.items():
        if pin["special"]:
            for layer, (a, b, c, d) in pin["shapes"]:
                if layer != "met5":
                    raise Fault("supply pin %s has a shape on %s" % (name, layer))
                ox, oy = pin["origin"]
                left, right = ox + min(a, c), ox + max(a, c)
                sides = nets.setdefault(pin["net"], set())
                if left <= x0 + EDGE_TOLERANCE:
                    sides.add("west")
                if right >= x1 - EDGE_TOLERANCE:
                    sides.add("east")
    for net in ("VPWR", "VGND"):
        if nets.get(net) != {"west", "east"}:
            raise Fault("supply %s has met5 pins on %s, not on both west and east edges"
                        % (net, sorted(nets.get(net, [])) or "no edge"))
    return "VPWR and VGND on met5 at the west and east edges"


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                words = line.split()
                chains.append({"index": int(words[1]), "root": words[3], "length": int(words[5]), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip().replace("\\", ""))
            elif line.strip():
                raise Fault("unparsed line in the chain file: %s" % line.strip())
    return chains


# SETTINGS
# Words of a Tcl list, braces kept balanced and stripped from grouped words.
def tcl_words(text, first_only=False):
    words = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            return words
        if text[index] == "{":
            depth = 1
            start = index = index + 1
            while depth:
                if index >= len(text):
                    raise Fault("unbalanced braces in a Tcl list")
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
        if first_only:
            return words


def tcl_setting(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set\s+%s\s+" % re.escape(name), text, re.M)
    if not match:
        raise Fault("%s sets no %s" % (path, name))
    return tcl_words(text[match.end():], first_only=True)[0]


# SPARE CELLS
class SparePlan:
    def __init__(self, setup):
        words = tcl_words(tcl_setting(setup, "spare_regions"))
        self.regions = words[0::2]
        words = tcl_words(tcl_setting(setup, "spare_mix"))
        self.mix = {kind: (cell, int(count)) for kind, cell, count in zip(words[0::3], words[1::3], words[2::3])}
        self.gate_kind, self.gate_cell, gate_count = tcl_words(tcl_setting(setup, "spare_clock_gate"))
        self.gate_count = int(gate_count)
        self.tie_cell = tcl_setting(setup, "spare_tie")
        self.macro_margin = float(tcl_setting(setup, "spare_macro_margin"))
        self.edge_band = float(tcl_setting(setup, "spare_edge_band"))
        words = tcl_words(tcl_setting(setup, "unit_regions"))
        self.boxes = {}
        for region, pattern, box in zip(words[0::3], words[1::3], words[2::3]):
            self.boxes[region] = tuple(float(value) for value in box.split()) if box.split() else None
        if not self.regions or not self.mix:
            raise Fault("%s gives no spare regions or mix" % setup)
        kinds = sorted(list(self.mix) + [self.gate_kind], key=len, reverse=True)
        regions = sorted(self.regions, key=len, reverse=True)
        self.name = re.compile(r"spare_(%s)_(\d+)_(?:tie|(%s)_(\d+))" % ("|".join(regions), "|".join(kinds)))

    # (region, island, kind, index) of a spare's name, the tie cell as kind
    # "tie" with no index, or None for a name outside the scheme
    def parse(self, name):
        match = self.name.fullmatch(name)
        if not match:
            return None
        region, island, kind, index = match.groups()
        if kind is None:
            return region, int(island), "tie", None
        return region, int(island), kind, int(index)

    def expected(self, island):
        counts = {kind: count for kind, (cell, count) in self.mix.items()}
        cells = {kind: cell for kind, (cell, count) in self.mix.items()}
        if island == 0:
            counts[self.gate_kind] = self.gate_count
            cells[self.gate_kind] = self.gate_cell
        counts["tie"] = 1
        cells["tie"] = self.tie_cell
        return counts, cells


def spare_cells(design, plan):
    spares = {}
    for name, (master, *rest) in design.components.items():
        if not name.startswith("spare_"):
            continue
        parsed = plan.parse(name)
        if parsed is None:
            raise Fault("%s does not follow the spare names" % name)
        spares[name] = parsed
    if not spares:
        raise Fault("no spare cell in the DEF, and the release needs them in every region")
    return spares


def read_island_centres(path):
    centres = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "island":
                region, island = words[1].rsplit("_", 1)
                centres[(region, int(island))] = (float(words[2]), float(words[3]))
    if not centres:
        raise Fault("%s lists no island" % path)
    return centres


def check_spares(design, masters, args):
    plan = SparePlan(args.setup)
    spares = spare_cells(design, plan)
    if args.spares is None:
        raise Fault("no spare report given")
    centres = read_island_centres(args.spares)
    core, _ = core_box(design)
    faults = []

    islands = {}
    for name, (region, island, kind, index) in spares.items():
        islands.setdefault((region, island), []).append((kind, index, name))
    if set(islands) != set(centres):
        named = lambda keys: ", ".join("%s_%d" % key for key in sorted(keys)) or "none"
        faults.append("islands in the DEF and not in the report: %s; in the report and not in the DEF: %s" % (
            named(set(islands) - set(centres)), named(set(centres) - set(islands))))
    for region in plan.regions:
        numbers = sorted(island for key, island in islands if key == region)
        if numbers != list(range(len(numbers))) or not numbers:
            faults.append("region %s has islands %s, not 0 to n-1" % (region, numbers or "none"))
    for (region, island), cells in sorted(islands.items()):
        counts, wanted = plan.expected(island)
        found = {}
        for kind, index, name in cells:
            found[kind] = found.get(kind, 0) + 1
            if design.components[name][0] != wanted.get(kind):
                faults.append("%s is a %s, the mix has %s" % (name, design.components[name][0], wanted.get(kind)))
        if found != counts:
            wrong = sorted(kind for kind in set(found) | set(counts) if found.get(kind, 0) != counts.get(kind, 0))
            faults.append("island %s_%d holds %s" % (region, island, ", ".join(
                "%d %s against %d" % (found.get(kind, 0), kind, counts.get(kind, 0)) for kind in wrong)))

    keepouts = []
    for name, (master, status, x, y, orient) in design.components.items():
        if master == SRAM:
            box = component_box(design, masters, name)
            margin = plan.macro_margin
            keepouts.append(("within %.0f um of macro %s" % (margin, name),
                             (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)))
    for kind, box in design.blockages:
        keepouts.append(("in the %s placement blockage at %.1f, %.1f" % (kind, box[0], box[1]), box))
    x0, y0, x1, y1 = design.die
    band = plan.edge_band
    for side, box in (("west", (x0, y0, x0 + band, y1)), ("east", (x1 - band, y0, x1, y1)),
                      ("south", (x0, y0, x1, y0 + band)), ("north", (x0, y1 - band, x1, y1))):
        keepouts.append(("in the %.0f um pin band of the %s edge" % (band, side), box))

    widest = 0.0
    for name, (region, island, kind, index) in sorted(spares.items()):
        master, status, x, y, orient = design.components[name]
        if status not in ("PLACED", "FIXED"):
            faults.append("%s is not placed" % name)
            continue
        if master not in masters:
            raise Fault("no LEF size for %s" % master)
        box = component_box(design, masters, name)
        centre = centres.get((region, island))
        if centre is not None:
            reach = ((box[0] + box[2]) / 2 - centre[0]) ** 2 + ((box[1] + box[3]) / 2 - centre[1]) ** 2
            widest = max(widest, reach ** 0.5)
        region_box = plan.boxes.get(region)
        if region_box is not None:
            limits = (core[0] + region_box[0], core[1] + region_box[1], core[0] + region_box[2], core[1] + region_box[3])
            if not covers(limits, box):
                faults.append("%s at %.1f, %.1f lies outside region %s" % (name, box[0], box[1], region))
        elif centre is None or reach ** 0.5 > SPARE_REACH:
            faults.append("%s at %.1f, %.1f is more than %.0f um from its island's centre" % (
                name, box[0], box[1], SPARE_REACH))
        for reason, keepout in keepouts:
            if overlaps(box, keepout):
                faults.append("%s at %.1f, %.1f lies %s" % (name, box[0], box[1], reason))

    kinds = list(plan.mix) + [plan.gate_kind, "tie"]
    widths = [max(5, len(kind)) for kind in kinds]
    print("  %-14s %7s %s" % ("region", "islands", " ".join("%*s" % pair for pair in zip(widths, kinds))))
    totals = {kind: 0 for kind in kinds}
    for region in plan.regions:
        row = {kind: 0 for kind in kinds}
        for name, (where, island, kind, index) in spares.items():
            if where == region:
                row[kind] += 1
                totals[kind] += 1
        count = len([key for key in islands if key[0] == region])
        print("  %-14s %7d %s" % (region, count, " ".join("%*d" % (width, row[kind]) for width, kind in zip(widths, kinds))))
    print("  %-14s %7d %s" % ("total", len(islands), " ".join("%*d" % (width, totals[kind])
                                                              for width, kind in zip(widths, kinds))))
    for fault in faults:
        print("  fault: %s" % fault)
    if faults:
        raise Fault("%d faults, the first: %s" % (len(faults), faults[0]))
    return "%d spares and %d tie cells in %d islands over %d regions, every island of the mix, in its region and clear " \
        "of macros, blockages and pin bands, farthest cell %.1f um from its island's centre" % (
            len(spares) - totals["tie"], totals["tie"], len(islands), len(plan.regions), widest)


def check_scan(design, masters, args):
    if args.chains is None:
        raise Fault("no chain file given")
    if not design.nets:
        raise Fault("the DEF has no NETS")
    chains = read_chains(args.chains)
    if len(chains) != SCAN_CHAINS:
        raise Fault("%d chains, the design needs %d" % (len(chains), SCAN_CHAINS))
    graph = Connectivity(design, masters)
    net_of = graph.net_of
    driver = graph.driver
    loads = graph.loads

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return "unclocked"
            source = driver(net)
            if source is None:
                return "undriven"
            source_inst, source_pin = source
            if source_inst == "PIN":
                return source_pin
            master = design.components[source_inst][0]
            if "mux2" in master:
                return source_inst
            net = None
            for pin in ("CLK", "A", "A_N"):
                if (source_inst, pin) in net_of:
                    net = net_of[(source_inst, pin)]
                    break
            if net is None:
                return source_inst
        raise Fault("clock trace from %s does not end" % inst)

    # Spare flops stay off the chains until a change stitches them in, with
    # every input on their island's tie net.
    spare_flops = {}
    for name, (region, island, kind, index) in spare_cells(design, SparePlan(args.setup)).items():
        if "SCD" in masters[design.components[name][0]].pins:
            spare_flops[name] = ("spare_%s_%d_tie" % (region, island), "spare_%s_%d_low" % (region, island))
    if not spare_flops:
        raise Fault("no spare flop in the DEF")
    listed = [flop for chain in chains for flop in chain["flops"]]
    for chain in chains:
        on_chain = sorted(set(chain["flops"]) & set(spare_flops))
        if on_chain:
            raise Fault("spare flop %s stands on chain %d" % (on_chain[0], chain["index"]))
    for flop, (tie, low) in sorted(spare_flops.items()):
        if driver(low) != (tie, "LO"):
            raise Fault("%s is not driven by the LO pin of %s" % (low, tie))
        for pin in SPARE_FLOP_TIES:
            if net_of.get((flop, pin)) != low:
                raise Fault("%s/%s is on %s, not on its island's %s" % (
                    flop, pin, net_of.get((flop, pin), "no net"), low))

    scan_flops = {name for name, (master, *rest) in design.components.items()
                  if master in masters and "SCD" in masters[master].pins and name not in spare_flops}
    if len(listed) != len(set(listed)):
        raise Fault("a flop stands in two chains")
    if set(listed) != scan_flops:
        raise Fault("%d scan flops in the DEF, %d in the chains" % (len(scan_flops), len(listed)))
    lengths = []
    inverting = []
    for chain in chains:
        index, flops = chain["index"], chain["flops"]
        if len(flops) != chain["length"] or not flops:
            raise Fault("chain %d lists %d flops against a length of %d" % (index, len(flops), chain["length"]))
        scan_in = design.pins.get("scan_in[%d]" % index)
        if scan_in is None or scan_in["net"] is None:
            raise Fault("scan_in[%d] is not connected" % index)
        previous = scan_in["net"]
        inversions = 0
        for flop in flops:
            reached = loads(previous)
            if (flop, "SCD") not in reached:
                raise Fault("chain %d breaks before %s" % (index, flop))
            inversions += reached[(flop, "SCD")]
            previous = net_of.get((flop, "Q"))
        reached = loads(previous)
        if ("PIN", "scan_out[%d]" % index) not in reached:
            raise Fault("chain %d does not reach scan_out[%d]" % (index, index))
        inversions += reached[("PIN", "scan_out[%d]" % index)]
        roots = {clock_root(flop) for flop in flops}
        if len(roots) != 1:
            raise Fault("chain %d spans clock roots %s" % (index, sorted(roots)))
        if SYNC_FIRST_STAGE.search(flops[-1]):
            raise Fault("chain %d ends on the synchronizer stage %s" % (index, flops[-1]))
        lengths.append("%d" % len(flops))
        if inversions % 2:
            inverting.append(str(index))
    scan_enable = design.pins.get("scan_en", {}).get("net")
    if scan_enable is None:
        raise Fault("scan_en is not connected")
    enables = {(flop, "SCE") for flop in scan_flops}
    missing = enables - set(loads(scan_enable))
    if missing:
        raise Fault("scan_en misses %d scan enables, such as %s" % (len(missing), sorted(missing)[0][0]))
    fanout = len(design.nets[scan_enable]) - 1
    if fanout > SCAN_ENABLE_FANOUT:
        raise Fault("scan_en drives %d pins itself, so it has no buffer tree" % fanout)
    return "%d chains of %s flops, inverting chains: %s; scan_en reaches %d enables through a tree; " \
        "%d spare flops off the chains, tied low" % (
            len(chains), "/".join(lengths), ", ".join(inverting) or "none", len(enables), len(spare_flops))


def check_layers(design, masters, args):
    settings = read_tcl_settings(args.setup)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    routing = limits.get("routing", {})
    if routing.get("top_layer") != "met4" or routing.get("top_supply_layer") != "met5":
        raise Fault("the limits give top layers %s and %s" % (routing.get("top_layer"), routing.get("top_supply_layer")))
    for name in ("signal_layers", "clock_layers"):
        if name not in settings:
            raise Fault("the settings have no %s" % name)
        low, high = settings[name].split("-")
        if int(low[-1]) < 1 or int(high[-1]) > 4:
            raise Fault("%s is %s, outside met1-met4" % (name, settings[name]))
    if settings["signal_layers"] != "met1-met4":
        raise Fault("signal_layers is %s" % settings["signal_layers"])
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        for layer, box in pin["shapes"]:
            if layer not in ("met1", "met2", "met3", "met4"):
                raise Fault("port %s has a shape on %s" % (name, layer))
    return "signals on %s, supply pins on %s" % (settings["signal_layers"], routing["top_supply_layer"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--chains")
    parser.add_argument("--spares", help="spare report of the placement, with the island centres")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--only", help="comma-separated checks, default all: " + ",".join(CHECKS))
    args = parser.parse_args()
    chosen = args.only.split(",") if args.only else CHECKS
    unknown = [name for name in chosen if name not in CHECKS]
    if unknown:
        parser.error("unknown checks %s" % unknown)
    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        args.floorplan_design = read_def(args.floorplan_def) if args.floorplan_def else None
    except (OSError, ParseError) as error:
        print("FAIL input: %s" % error)
        return 1
    failed = 0
    for name in chosen:
        try:
            summary = globals()["check_" + name](design, masters, args)
            print("PASS %s: %s" % (name, summary))
        except (Fault, OSError, KeyError, ValueError) as error:
            print("FAIL %s: %s" % (name, error))
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
