#!/usr/bin/env python3
"""Write the input cones of the changed registers, from the netlist of the patched RTL, as a patch plan."""
import argparse
import re
import sys
from pathlib import Path

sys.setrecursionlimit(200000)


# LIBERTY
def read_liberty(paths):
    """Pin directions of every cell, and the cells that hold state."""
    directions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                cell_depth = depth
                directions[cell] = {}
            match = re.match(r'(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match and cell:
                pin = match.group(1)
                pin_depth = depth
            if cell and re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', text):
                sequential.add(cell)
            if cell and text.startswith('clock_gating_integrated_cell'):
                sequential.add(cell)
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
            depth += text.count('{') - text.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return directions, sequential


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(';') + 1:]
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or statement == 'endmodule' or statement.startswith('wire'):
                continue
            if statement.startswith('endmodule'):
                break
            match = re.match(r'(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$', statement)
            if match:
                kind, _, high, low, name = match.groups()
                if high is None:
                    self.ports[name] = kind
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f'{name}[{bit}]'] = kind
                continue
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, flags=re.S)
            if not match:
                sys.exit(f'FAIL: unparsed statement in {path}: {statement[:120]}')
            master, name, connections = match.groups()
            name = name.lstrip('\\')
            pins = {}
            for pin, bus, net in re.findall(r'\.(\w+)\s*\(\s*(?:\{([^}]*)\}|(\\\S+\s|[^()\s{}]+))\s*\)', connections):
                if bus:
                    bits = [bit.strip().lstrip('\\') for bit in bus.split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f'{pin}[{index}]'] = bit
                else:
                    pins[pin] = net.strip().lstrip('\\')
            if master not in directions:
                sys.exit(f'FAIL: {master} of {name} is in no Liberty file')
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin) or directions[master].get(pin.split('[')[0])
                if direction is None:
                    sys.exit(f'FAIL: {master} has no pin {pin}')
                if direction == 'output':
                    if net in self.drivers:
                        sys.exit(f'FAIL: net {net} has two drivers')
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == 'input':
                self.drivers[port] = ('port', port)
        if not self.instances:
            sys.exit(f'FAIL: no instance read from {path}')


# CONES
def direction_of(directions, master, pin):
    return directions[master].get(pin) or directions[master][pin.split('[')[0]]


def leaf_kind(netlist, net, sequential, macros, kept=()):
    if net in kept:
        return ('named', net)
    driver = netlist.drivers.get(net)
    if driver is None:
        sys.exit(f'FAIL: net {net} has no driver')
    inst, pin = driver
    if inst == 'port':
        return ('port', pin)
    master = netlist.instances[inst][0]
    if master in sequential or master in macros:
        return ('leaf', inst, pin)
    return None


def cone(netlist, start_nets, sequential, macros, directions, kept):
    cells = []
    seen = set()
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        if leaf_kind(netlist, net, sequential, macros, kept):
            continue
        inst, _ = netlist.drivers[net]
        if inst in seen:
            continue
        seen.add(inst)
        cells.append(inst)
        master, pins = netlist.instances[inst]
        for pin, input_net in pins.items():
            if direction_of(directions, master, pin) != 'output':
                stack.append(input_net)
    return sorted(cells)


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--macro', action='append', default=[])
    parser.add_argument('--old', required=True, help='netlist that the database was built from')
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--targets', required=True, help='file of the register name patterns whose data inputs change')
    parser.add_argument('--keep-net', action='append', default=[],
                        help='net that synthesis keeps with its own driver; a cone stops there and reads the same net')
    parser.add_argument('--plan', required=True, help='Tcl file of the cells, nets and pins to carry')
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco', help='name prefix of the carried cells and nets')
    args = parser.parse_args()

    directions, sequential = read_liberty(args.lib)
    macros = set(args.macro)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old_registers = {name for name, (master, _) in old.instances.items() if master in sequential}
    new_registers = {name for name, (master, _) in new.instances.items() if master in sequential}

    # TARGETS
    # Resynthesis reshapes logic across the whole netlist, so the changed
    # registers cannot be found by comparing structure. The plan names them,
    # and the equivalence proof of the patched database against the new
    # netlist shows that no other register needed a change.
    patterns = [line.strip() for line in Path(args.targets).read_text().splitlines()
                if line.strip() and not line.startswith('#')]
    regexes = [re.compile('^' + re.escape(pattern).replace(r'\*', '.*') + '$') for pattern in patterns]
    changed = sorted(name for name in new_registers if any(regex.match(name) for regex in regexes))
    added = sorted(new_registers - old_registers)
    dropped = sorted(old_registers - new_registers)
    lines = [f'registers in the old netlist {len(old_registers)}, in the new {len(new_registers)}',
             f'registers added {len(added)}', *[f'  added {name}' for name in added],
             f'registers dropped {len(dropped)}', *[f'  dropped {name}' for name in dropped],
             f'registers whose input cone is carried {len(changed)}', *[f'  carried {name}' for name in changed]]
    failures = []
    if added or dropped:
        failures.append('the register sets differ, which a cone patch cannot carry')
    for pattern, regex in zip(patterns, regexes):
        if not any(regex.match(name) for name in changed):
            failures.append(f'no register matches {pattern}')
    if not changed:
        failures.append('no register to carry')

    # NEW CONES
    targets = []
    for name in changed:
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if direction_of(directions, master, pin) != 'output' and pin in ('D', 'DE'):
                targets.append((name, pin, net))
    kept = set(args.keep_net)
    cells = cone(new, [net for _, _, net in targets], sequential, macros, directions, kept)
    cell_names = {inst: f'{args.prefix}_cell_{index}' for index, inst in enumerate(cells)}
    net_names = {}

    def net_ref(net):
        leaf = leaf_kind(new, net, sequential, macros, kept)
        if leaf and leaf[0] in ('port', 'named'):
            return list(leaf)
        if leaf:
            return ['pin', leaf[1], leaf[2]]
        if net not in net_names:
            net_names[net] = f'{args.prefix}_net_{len(net_names)}'
        return ['net', net_names[net]]

    plan = ['# Generated by scripts/eco_cones.py from the synthesized netlists; do not edit.',
            f'# old: {args.old}', f'# new: {args.new}', 'set eco_cells {']
    for inst in cells:
        plan.append(f'  {{{cell_names[inst]} {new.instances[inst][0]} {tcl_word(inst)}}}')
    plan.append('}')
    plan.append('set eco_pins {')
    for inst in cells:
        master, pins = new.instances[inst]
        for pin, net in sorted(pins.items()):
            plan.append(f'  {{{cell_names[inst]} {pin} {" ".join(tcl_word(word) for word in net_ref(net))}}}')
    plan.append('}')
    plan.append('set eco_targets {')
    for name, pin, net in targets:
        plan.append(f'  {{{tcl_word(name)} {pin} {" ".join(tcl_word(word) for word in net_ref(net))}}}')
    plan.append('}')
    Path(args.plan).write_text('\n'.join(plan) + '\n')

    leaves = sorted({tuple(net_ref(net)) for inst in cells for pin, net in new.instances[inst][1].items()
                     if direction_of(directions, new.instances[inst][0], pin) != 'output' and net_ref(net)[0] != 'net'})
    lines += [f'target pins {len(targets)}', *[f'  target {name}/{pin}' for name, pin, _ in targets],
              f'cone cells {len(cells)}', f'cone nets {len(net_names)}', f'cone leaves {len(leaves)}',
              *[f'  leaf {" ".join(leaf[1:])}' for leaf in leaves]]
    usage = {}
    for inst in cells:
        usage[new.instances[inst][0]] = usage.get(new.instances[inst][0], 0) + 1
    lines += [f'  cells {master} {count}' for master, count in sorted(usage.items())]
    for failure in failures:
        lines.append(f'FAIL: {failure}')
    Path(args.report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(line for line in lines if not line.startswith('  ')))
    if failures:
        sys.exit(1)


if __name__ == '__main__':
    main()
