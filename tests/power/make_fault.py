#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"make_fault: {message}")


def instance_span(text, module, name):
    match = re.search(rf"\b{module}\s+{name}\s*\(", text)
    if not match:
        fail(f"no {module} {name} instance")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return match.start(), position + 1
    fail(f"{name}: unbalanced connection list")


def connection(text, span, port):
    # the connected expression of a named port, with its bounds in the text
    match = re.compile(rf"\.{port}\s*\(").search(text, span[0], span[1])
    if not match:
        fail(f"no .{port} connection")
    depth = 1
    for position in range(match.end(), span[1]):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return match.end(), position
    fail(f".{port}: unbalanced expression")


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        fail(f"{what}: expected one match of {old!r}, found {text.count(old)}")
    return text.replace(old, new)


# FAULTS
# Each takes the copied sources by file name and changes exactly one of them.
def write_gate(sources):
    ram = sources["mstb_stream_ram.sv"]
    span = instance_span(ram, "mstb_clock_gate", "u_write_gate")
    start, end = connection(ram, span, "enable")
    terms = [term.strip() for term in ram[start:end].split("&")]
    if len(terms) != 2 or terms[0] != "wr_open":
        fail(f"write gate enable {ram[start:end]!r} is not wr_open & an access term")

    # Every stream uses the same ram module, so stream 0's gate is forced from the top.
    top = sources["mstb.sv"]
    instance_span(top, "mstb_stream_fifo", "u_fifo")
    instance_span(sources["mstb_stream_fifo.sv"], "mstb_stream_ram", "u_ram")
    path = "g_stream[0].u_fifo.u_ram"
    force = (f"  initial force {path}.u_write_gate.enable = {path}.wr_open;\n\n"
             "endmodule")
    sources["mstb.sv"] = replace_once(top, "endmodule", force, "mstb.sv")


def skid_gate(sources):
    packer = sources["mstb_packer.sv"]
    loop = re.search(r"for\s*\(\s*genvar\s+(\w+)\b[^)]*\)\s*begin\s*:\s*g_skid\b", packer)
    if not loop:
        fail("no g_skid loop in mstb_packer.sv")
    span = instance_span(packer[loop.end():], "mstb_clock_gate", "u_gate")
    span = (span[0] + loop.end(), span[1] + loop.end())
    start, end = connection(packer, span, "enable")
    enable = f"({loop.group(1)} == 0) ? 1'b1 : ({packer[start:end]})"
    sources["mstb_packer.sv"] = packer[:start] + enable + packer[end:]


def gate_latch(sources):
    gate = sources["mstb_clock_gate.sv"]
    span = instance_span(gate, r"sky130_fd_sc_hd__sdlclkp_\d+", "u_cell")
    sources["mstb_clock_gate.sv"] = (gate[:span[0]] + "assign gated_clk = clk & (enable | test_enable)"
                                     + gate[span[1]:])


FAULTS = {
    "write_gate": (write_gate, "stream 0's SRAM write gate enabled by its regional enable alone"),
    "skid_gate": (skid_gate, "the gate of skid entry 0 held open"),
    "gate_latch": (gate_latch, "mstb_clock_gate without its latch, so a change of its enable while the clock is high "
                               "reaches the gated clock"),
}

# MAIN
parser = argparse.ArgumentParser(description="Write a copy of the RTL with one clock gate fault.")
parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
parser.add_argument("--output", required=True, type=pathlib.Path, help="folder of the copy")
parser.add_argument("files", nargs="+", type=pathlib.Path, help="RTL files, relative to the project")
arguments = parser.parse_args()

sources = {path.name: path.read_text() for path in arguments.files}
if len(sources) != len(arguments.files):
    fail("two RTL files share a name")
original = dict(sources)
make, description = FAULTS[arguments.fault]
make(sources)
changed = [name for name in sources if sources[name] != original[name]]
if len(changed) != 1:
    fail(f"the fault changed {len(changed)} files")

for path in arguments.files:
    copy = arguments.output / path
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(sources[path.name])
print(f"{arguments.output}: {description} ({changed[0]})")
