#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SHARES = [
    ("sram", "SRAM clock pins (Liberty)"),
    ("sram_fixed", "SRAM fixed allowance"),
    ("enable_flop", "enable flops (sedfxtp)"),
    ("flop", "other flops"),
    ("clock_gate", "clock gates"),
    ("clock_tree", "clock inverters and buffers"),
    ("repair", "repair buffers (rebuffer, hold)"),
    ("other", "rest"),
]

UNITS = [
    ("u_ingress", r"u_ingress\."),
    ("u_framer", r"u_framer\."),
    ("g_stream[0].u_unpacker", r"g_stream\[0\]\.u_unpacker\."),
    ("g_stream[1].u_unpacker", r"g_stream\[1\]\.u_unpacker\."),
    ("g_stream[2].u_unpacker", r"g_stream\[2\]\.u_unpacker\."),
    ("g_stream[3].u_unpacker", r"g_stream\[3\]\.u_unpacker\."),
    ("g_stream[0].u_fifo", r"g_stream\[0\]\.u_fifo\."),
    ("g_stream[1].u_fifo", r"g_stream\[1\]\.u_fifo\."),
    ("g_stream[2].u_fifo", r"g_stream\[2\]\.u_fifo\."),
    ("g_stream[3].u_fifo", r"g_stream\[3\]\.u_fifo\."),
    ("u_recovery", r"u_recovery\."),
    ("u_packer", r"u_packer\."),
    ("u_config", r"u_config\."),
    ("u_clocks", r"u_clocks\."),
    ("clock trunk, clkbuf_*", r"(clock_trunk_|clkbuf_|cfg_clk_out_driver|scan_clock_)"),
    ("rebuffer", r"rebuffer\d"),
    ("unnamed and other", r""),
]

BENCH_SCOPE = ["mstb_tb", "dut"]


class EstimateError(Exception):
    pass


def read_config(path):
    # Follows the include list, as sign-off merges its files.
    merged = {}
    pending = [Path(path)]
    while pending:
        file = pending.pop(0)
        if not file.is_file():
            raise EstimateError(f"cannot read {file}")
        data = tomllib.loads(file.read_text())
        includes = data.pop("include", [])
        pending.extend(Path(name) for name in ([includes] if isinstance(includes, str) else includes))
        for key, value in data.get("power", {}).items():
            merged[key] = value
    return merged


# SAIF
def saif_tokens(text):
    return re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", text)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path):
    file = Path(path)
    if not file.is_file() or file.stat().st_size == 0:
        raise EstimateError(f"cannot read {path}")
    tokens = saif_tokens(file.read_text())
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    timescale_ns = None
    duration = None
    nets = {}
    stack = []          # open lists, each the keyword that opened it
    instances = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            if keyword == "INSTANCE":
                instances.append(unescape(tokens[position + 2]))
                stack.append("INSTANCE")
                position += 3
                continue
            if keyword == "TIMESCALE":
                number = re.match(r"(\d+)([a-z]*)", tokens[position + 2])
                unit = number.group(2) or tokens[position + 3]
                timescale_ns = int(number.group(1)) * scale[unit]
            elif keyword == "DURATION":
                duration = float(tokens[position + 2])
            elif stack and stack[-1] == "NET" and instances == BENCH_SCOPE:
                fields = {}
                cursor = position + 2
                while cursor < len(tokens) and tokens[cursor] == "(":
                    fields[tokens[cursor + 1]] = float(tokens[cursor + 2])
                    cursor += 4
                nets[unescape(keyword)] = fields
                position = cursor + 1
                continue
            stack.append(keyword)
            position += 2
            continue
        if token == ")":
            if stack and stack.pop() == "INSTANCE":
                instances.pop()
        position += 1
    if timescale_ns is None or not duration:
        raise EstimateError(f"{path} gives no TIMESCALE or DURATION")
    if not nets:
        raise EstimateError(f"{path} holds no net of {'/'.join(BENCH_SCOPE)}")
    return duration * timescale_ns, duration, nets


def check_bench_log(path):
    file = Path(path)
    if not file.is_file():
        raise EstimateError(f"cannot read {path}")
    lines = file.read_text(errors="replace").splitlines()
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    if failed:
        raise EstimateError(f"the workload run failed: {failed[0]}")
    if "BENCH PASS" not in lines:
        raise EstimateError(f"the workload run in {path} did not pass")


def activity(args):
    power = read_config(args.config)
    for key in ("from_ns", "to_ns"):
        if key in power:
            raise EstimateError(f"[power] {key} is set, and this estimate counts the whole run only")
    if "test=workload" not in power.get("workload", "test=workload"):
        raise EstimateError(f"[power] workload names {power['workload']}, and this estimate runs test=workload")
    check_bench_log(args.log)
    duration_ns, duration, nets = read_saif(args.saif)
    with open(args.out, "w") as out:
        for name, fields in sorted(nets.items()):
            density = fields.get("TC", 0.0) / duration_ns
            duty = fields.get("T1", 0.0) / duration
            out.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
    clock = nets.get(args.clock)
    edges = clock["TC"] / 2 if clock else 0
    print(f"workload {duration_ns:.3f} ns, {len(nets)} nets, {edges:.0f} {args.clock} cycles")
    if edges == 0:
        raise EstimateError(f"{args.clock} does not toggle in {args.saif}")


# BREAKDOWN
def read_instances(path):
    file = Path(path)
    if not file.is_file():
        raise EstimateError(f"cannot read {path}")
    rows = []
    with open(file) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                row[key] = float(row[key])
            # sign-off's own instance table has no class column
            if "class" not in row:
                row["class"] = fallback_class(row)
            rows.append(row)
    if not rows:
        raise EstimateError(f"{path} lists no instance")
    return rows


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return UNITS[-1][0]


def fallback_class(row):
    cell = row["cell"]
    if cell.startswith("sky130_sram"):
        return "sram"
    if re.search(r"__sedfxtp_", cell):
        return "enable_flop"
    if re.search(r"__(sdf|df|edf|dlx|dlr)", cell):
        return "flop"
    if re.search(r"__s?dlclkp_", cell):
        return "clock_gate"
    if re.match(r"(clock_trunk_|clkbuf_|cfg_clk_out_driver|scan_clock_)", row["instance"]) \
            or re.match(r"u_clocks\..*_(leaf|mid|pad|tap)", row["instance"]):
        return "clock_tree"
    if re.match(r"(rebuffer|hold)\d", row["instance"]):
        return "repair"
    return "other"


def sums(rows, key):
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        entry = totals[key(row)]
        entry[0] += 1
        entry[1] += row["internal_w"] * 1e3
        entry[2] += row["switching_w"] * 1e3
        entry[3] += row["leakage_w"] * 1e3
        entry[4] += row["total_w"] * 1e3
    return totals


def fixed_macro_mw(rows, power):
    allowance = power.get("macro_mw", {})
    total = 0.0
    count = 0
    for row in rows:
        if row["cell"] in allowance:
            total += allowance[row["cell"]]
            count += 1
    return total, count


def report(args):
    power = read_config(args.config)
    rows = read_instances(args.instances)
    fixed, macros = fixed_macro_mw(rows, power)
    if macros == 0:
        raise EstimateError("no macro of [power] macro_mw is placed")
    by_share = sums(rows, lambda row: row["class"])
    by_share["sram_fixed"] = [macros, 0.0, 0.0, 0.0, fixed]
    total = sum(entry[4] for entry in by_share.values())
    lines = [f"power estimate, stage {args.stage}, tt_025C_1v80, workload run", ""]
    if args.header:
        lines.extend(Path(args.header).read_text().splitlines())
        lines.append("")
    lines.append(f"power_mw {total:.2f}")
    lines.append("")
    if args.stage == "place":
        lines.append("Before the clock stage there is no clock tree: each gate drives its sinks over one net,")
        lines.append("whose sinks are taken at 0.1 ns of slew.")
        lines.append("")

    reference = None
    if args.reference:
        classes = {row["instance"]: row["class"] for row in rows}
        reference_rows = read_instances(args.reference)
        for row in reference_rows:
            row["class"] = classes.get(row["instance"]) or fallback_class(row)
        reference = sums(reference_rows, lambda row: row["class"])
        reference_fixed, reference_macros = fixed_macro_mw(reference_rows, power)
        reference["sram_fixed"] = [reference_macros, 0.0, 0.0, 0.0, reference_fixed]
        reference_total = sum(entry[4] for entry in reference.values())

    # SHARES
    heading = f"{'share':<34} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'%':>6}"
    if reference:
        heading += f" {'sign-off':>9} {'gap mW':>8} {'gap %':>7}"
    lines.extend([heading, "-" * len(heading)])
    for share, label in SHARES:
        count, internal, switching, leakage, share_total = by_share.get(share, [0, 0.0, 0.0, 0.0, 0.0])
        line = (f"{label:<34} {count:>6} {internal:>9.3f} {switching:>9.3f} {leakage:>8.3f} "
                f"{share_total:>9.3f} {100 * share_total / total:>6.1f}")
        if reference:
            signoff = reference.get(share, [0, 0.0, 0.0, 0.0, 0.0])[4]
            gap = share_total - signoff
            relative = f"{100 * gap / signoff:>7.1f}" if signoff else f"{'-':>7}"
            line += f" {signoff:>9.3f} {gap:>8.3f} {relative}"
        lines.append(line)
    line = f"{'total':<34} {sum(e[0] for e in by_share.values()):>6} {'':>9} {'':>9} {'':>8} {total:>9.3f} {100.0:>6.1f}"
    if reference:
        line += f" {reference_total:>9.3f} {total - reference_total:>8.3f} {100 * (total - reference_total) / reference_total:>7.1f}"
    lines.extend([line, ""])

    # UNITS
    by_unit = sums(rows, lambda row: unit_of(row["instance"]))
    heading = f"{'unit':<24} {'cells':>6} {'total mW':>9} {'%':>6} {'of which SRAM':>13}"
    lines.extend([heading, "-" * len(heading)])
    sram_by_unit = sums([row for row in rows if row["class"] == "sram"], lambda row: unit_of(row["instance"]))
    for unit, pattern in UNITS:
        count, internal, switching, leakage, unit_total = by_unit.get(unit, [0, 0.0, 0.0, 0.0, 0.0])
        sram = sram_by_unit.get(unit, [0, 0.0, 0.0, 0.0, 0.0])[4]
        lines.append(f"{unit:<24} {count:>6} {unit_total:>9.3f} {100 * unit_total / total:>6.1f} {sram:>13.3f}")
    lines.append(f"{'SRAM fixed allowance':<24} {macros:>6} {fixed:>9.3f} {100 * fixed / total:>6.1f}")
    lines.append("")

    # ANNOTATION
    missing = defaultdict(int)
    for row in rows:
        if row.get("unannotated", "0") != "0":
            missing[row["class"]] += 1
    if "unannotated" not in rows[0]:
        lines.append("the table carries no annotation count; sign-off's power check judges its own")
    elif missing:
        labels = dict(SHARES)
        lines.append("instances with a pin on a net that the run did not count:")
        lines.extend(f"  {labels[share]}: {count}" for share, count in sorted(missing.items()))
        lines.append("FAIL: activity is missing for part of the design")
    else:
        lines.append("every connected pin carries the run's activity")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    counts = commands.add_parser("activity")
    counts.add_argument("--saif", required=True)
    counts.add_argument("--log", required=True)
    counts.add_argument("--config", required=True)
    counts.add_argument("--clock", default="core_clk")
    counts.add_argument("--out", required=True)

    table = commands.add_parser("report")
    table.add_argument("--instances", required=True)
    table.add_argument("--config", required=True)
    table.add_argument("--stage", required=True)
    table.add_argument("--header")
    table.add_argument("--reference")
    table.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "activity":
            activity(args)
        else:
            report(args)
    except EstimateError as error:
        print(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
