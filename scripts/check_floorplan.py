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
CHECKS = ["outline", "utilization", "macros", "blockages", "keepouts", "pins", "supply", "scan", "layers"]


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

    scan_flops = {name for name, (master, *rest) in design.components.items()
                  if master in masters and "SCD" in masters[master].pins}
    listed = [flop for chain in chains for flop in chain["flops"]]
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
    return "%d chains of %s flops, inverting chains: %s; scan_en reaches %d enables through a tree" % (
        len(chains), "/".join(lengths), ", ".join(inverting) or "none", len(enables))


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
