#!/usr/bin/env python3
"""Cells of a functional patch, from a synthesis of the patched RTL.

For every register that the patch lists as changed or new, the fan-in cone
of its D pin is taken from the patched synthesis back to register outputs,
clock gates, macros and ports. The cone is written as a Tcl list for the
ECO script, with every leaf named by the instance and pin, or the port, that
drives it, so that the script can find the same signal in the routed block.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict


def read_directions(lefs):
    directions = defaultdict(dict)
    for path in lefs:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$')
CONNECTION = re.compile(r'^\s*\.(\w+)\((.*?)\)\s*,?\s*$')
PORT = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;')


def clean(name):
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and the input ports' bits."""
    instances = {}
    inputs = set()
    current = None
    with open(path) as file:
        for line in file:
            match = PORT.match(line)
            if match:
                if match.group(1) == 'input':
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f'{match.group(5)}[{bit}]')
                    else:
                        inputs.add(match.group(5))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'wire'):
                current = clean(match.group(2))
                instances[current] = (match.group(1), {})
                continue
            if current:
                match = CONNECTION.match(line)
                if match:
                    net = match.group(2).strip()
                    if net:
                        instances[current][1][match.group(1)] = clean(net)
                elif line.strip().startswith(');'):
                    current = None
    return instances, inputs


def is_register(cell):
    return re.match(r'^(DFF|SDF|DHL|DLL|ASYNC)', cell) is not None


def is_boundary(cell, macros):
    return is_register(cell) or cell.startswith('ICG') or cell in macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='synthesis of the patched RTL')
    parser.add_argument('--base', required=True, help='synthesis of the released RTL')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--macros', nargs='*', default=[])
    parser.add_argument('--registers', required=True,
                        help='file of register patterns whose D cones the patch replaces')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    patched, _ = read_netlist(args.netlist)
    base, _ = read_netlist(args.base)

    def output_pins(cell):
        return [pin for pin, direction in directions[cell].items() if direction == 'OUTPUT']

    drivers = {}
    for name, (cell, pins) in patched.items():
        if cell not in directions:
            sys.exit(f'cone: no LEF for cell {cell} of {name}')
        for pin in output_pins(cell):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)

    patterns = []
    with open(args.registers) as file:
        for line in file:
            line = line.split('#')[0].strip()
            if line:
                patterns.append(line)
    targets = []
    for pattern in patterns:
        expression = re.compile(re.escape(pattern).replace(r'\*', '.*') + '$')
        found = [name for name, (cell, _) in patched.items()
                 if is_register(cell) and expression.match(name)]
        if not found:
            sys.exit(f'cone: no register of the patched synthesis matches {pattern}')
        targets.extend(found)
    targets = sorted(set(targets))

    # cone of each target, back to registers, gates, macros and ports
    cone = set()
    leaves = {}
    unit_of = {}
    for target in targets:
        cell, pins = patched[target]
        stack = [pins['D']]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                leaves[net] = ('constant', net)
                continue
            if net not in drivers:
                leaves[net] = ('port', net)
                continue
            name, pin = drivers[net]
            driver_cell = patched[name][0]
            if is_boundary(driver_cell, args.macros):
                leaves[net] = ('pin', f'{name}/{pin}')
                continue
            cone.add(name)
            unit_of.setdefault(name, target.split('.')[0])
            for input_pin, input_net in patched[name][1].items():
                if directions[driver_cell].get(input_pin) == 'INPUT':
                    stack.append(input_net)

    # new registers need a source in the routed block for their clock
    new = [target for target in targets if target not in base]
    clocks = {target: patched[target][1]['CLK'] for target in new}
    for target, net in clocks.items():
        if net not in drivers:
            sys.exit(f'cone: the clock of {target} has no driver')
        name, pin = drivers[net]
        leaves.setdefault(net, ('pin', f'{name}/{pin}'))

    missing = [leaf for kind, leaf in leaves.values()
               if kind == 'pin' and leaf.split('/')[0] not in base and leaf.split('/')[0] not in new]
    if missing:
        sys.exit(f'cone: leaves in neither netlist: {missing[:5]}')

    with open(args.tcl, 'w') as file:
        print('# written by eco/cone.py from the synthesis of the patched RTL', file=file)
        print('set eco_new_registers {', file=file)
        for target in new:
            print(f'    {{{target}}} {patched[target][0]} {{{clocks[target]}}}', file=file)
        print('}', file=file)
        print('set eco_changed_registers {', file=file)
        for target in targets:
            if target not in new:
                print(f'    {{{target}}}', file=file)
        print('}', file=file)
        print('set eco_leaves {', file=file)
        for net in sorted(leaves):
            kind, source = leaves[net]
            print(f'    {{{net}}} {kind} {{{source}}}', file=file)
        print('}', file=file)
        print('set eco_cells {', file=file)
        for name in sorted(cone):
            cell, pins = patched[name]
            connections = ' '.join(f'{pin} {{{net}}}' for pin, net in sorted(pins.items()))
            print(f'    {{{name}}} {cell} {{{connections}}}', file=file)
        print('}', file=file)
        print('set eco_register_inputs {', file=file)
        for target in targets:
            print(f'    {{{target}}} {{{patched[target][1]["D"]}}}', file=file)
        print('}', file=file)

    by_unit = Counter(unit_of[name] for name in cone)
    flops_by_unit = Counter(name.split('.')[0] for name in new)
    with open(args.report, 'w') as file:
        print('# written by eco/cone.py', file=file)
        print(f'registers\t{len(targets)}\tnew\t{len(new)}', file=file)
        print(f'cone cells\t{len(cone)}', file=file)
        print(f'leaves\t{len(leaves)}', file=file)
        print('unit\tcone_cells\tnew_flops', file=file)
        for unit in sorted(set(by_unit) | set(flops_by_unit)):
            print(f'{unit}\t{by_unit[unit]}\t{flops_by_unit[unit]}', file=file)
        print('cell\tcount', file=file)
        for cell, count in sorted(Counter(patched[name][0] for name in cone).items()):
            print(f'{cell}\t{count}', file=file)
    print(f'cone: {len(targets)} registers ({len(new)} new), {len(cone)} cells, {len(leaves)} leaves')


if __name__ == '__main__':
    main()
