#!/usr/bin/env python3
"""ECO 2's cone, from the synthesis of its module on existing nets.

eco/eco2/cone.sv holds ECO 2's new logic as one module whose ports are nets
of the routed block; eco/eco2/nets.tsv names, for each input port bit, the
INSTANCE/PIN whose net it is, and for each output port bit the INSTANCE/PIN
that moves onto it. This script reads the module's synthesized netlist and
writes the cells, their connections, the inputs and the pin moves as Tcl
lists for eco/eco2/patch.tcl (with the inputs to be taken through a buffer of their own), with a report of the cells by the unit of the
pins that they drive (nets.tsv names each unit).
"""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
from cone import read_directions, read_netlist  # noqa: E402  ECO 1's netlist reader

PORT = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;')


def port_bits(path):
    bits = {'input': [], 'output': []}
    with open(path) as file:
        for line in file:
            if re.match(r'^\s*assign\b', line):
                sys.exit(f'cone: {path} has an assign statement, which the patch cannot map: {line.strip()}')
            match = PORT.match(line)
            if not match:
                continue
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                names = [f'{match.group(5)}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
            else:
                names = [match.group(5)]
            bits[match.group(1)].extend(names)
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='synthesis of eco/eco2/cone.sv')
    parser.add_argument('--nets', required=True, help='eco/eco2/nets.tsv')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    inputs, outputs = {}, defaultdict(list)
    unit_of_reference = {}
    taps = []
    with open(args.nets) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip('\n')
            if not line or line.startswith('#') or line.startswith('port\t'):
                continue
            fields = line.split('\t')
            if (len(fields) != 5 or fields[1] not in ('in', 'out') or '/' not in fields[2] or not fields[3]
                    or fields[4] not in ('tap', '-') or (fields[4] == 'tap' and fields[1] != 'in')):
                sys.exit(f'cone: {args.nets} line {number} is not "port, in or out, INSTANCE/PIN, unit, tap or -": {line}')
            port, kind, reference, unit, tap = fields
            unit_of_reference[reference] = unit
            if tap == 'tap':
                taps.append(port)
            if kind == 'in':
                if port in inputs:
                    sys.exit(f'cone: input {port} is named twice')
                inputs[port] = reference
            else:
                outputs[port].append(reference)

    directions = read_directions(args.lef)
    cells, _ = read_netlist(args.netlist)
    bits = port_bits(args.netlist)
    for port in bits['input']:
        if port not in inputs:
            sys.exit(f'cone: input {port} of the module has no net in {args.nets}')
    for port in bits['output']:
        if port not in outputs:
            sys.exit(f'cone: output {port} of the module moves no pin in {args.nets}')
    for port in list(inputs) + list(outputs):
        if port not in bits['input'] + bits['output']:
            sys.exit(f'cone: {args.nets} names {port}, which the module does not have')
        if port in inputs and port in outputs:
            sys.exit(f'cone: {port} is both an input and an output')

    # every output driven by a cell of the module, every cell pin connected
    driver = {}
    for name, (cell, pins) in cells.items():
        if cell not in directions:
            sys.exit(f'cone: no LEF for cell {cell} of {name}')
        for pin, direction in directions[cell].items():
            if direction in ('INPUT', 'OUTPUT') and pin not in pins:
                sys.exit(f'cone: pin {pin} of {name} is not connected')
        for pin, net in pins.items():
            if net in ("1'b0", "1'b1"):
                sys.exit(f'cone: {name}/{pin} is tied to a constant, which the patch does not make')
            if directions[cell].get(pin) == 'OUTPUT':
                driver[net] = name
    for port in bits['output']:
        if port not in driver:
            sys.exit(f'cone: output {port} is driven by no cell of the module')

    # unit of each cell: that of the pins that its outputs reach
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if directions[cell].get(pin) == 'INPUT':
                loads[net].append(name)
    reach = {}

    def reached(name):
        if name in reach:
            return reach[name]
        reach[name] = set()
        cell, pins = cells[name]
        found = set()
        for pin, net in pins.items():
            if directions[cell].get(pin) != 'OUTPUT':
                continue
            for reference in outputs.get(net, []):
                found.add(unit_of_reference[reference])
            for load in loads.get(net, []):
                found |= reached(load)
        reach[name] = found
        return found

    unit_by_cell = {}
    for name in cells:
        units = sorted(reached(name))
        unit_by_cell[name] = units[0] if len(units) == 1 else ' and '.join(units)

    with open(args.tcl, 'w') as file:
        print('# written by eco/eco2/cone.py from the synthesis of eco/eco2/cone.sv and eco/eco2/nets.tsv', file=file)
        print('set eco_inputs {', file=file)
        for port in bits['input']:
            instance, pin = inputs[port].rsplit('/', 1)
            print(f'    {{{port}}} {{{instance}}} {pin}', file=file)
        print('}', file=file)
        print('set eco_taps {', file=file)
        for port in taps:
            print(f'    {{{port}}}', file=file)
        print('}', file=file)
        print('set eco_cells {', file=file)
        for name in sorted(cells):
            cell, pins = cells[name]
            connections = ' '.join(f'{pin} {{{net}}}' for pin, net in sorted(pins.items()))
            print(f'    {{{name}}} {cell} {{{connections}}}', file=file)
        print('}', file=file)
        print('set eco_moves {', file=file)
        for port in bits['output']:
            for reference in outputs[port]:
                instance, pin = reference.rsplit('/', 1)
                print(f'    {{{instance}}} {pin} {{{port}}}', file=file)
        print('}', file=file)

    with open(args.report, 'w') as file:
        print('# written by eco/eco2/cone.py', file=file)
        print(f'cells\t{len(cells)}', file=file)
        print(f'inputs\t{len(bits["input"])}\ttapped\t{len(taps)}\tmoved pins\t{sum(len(v) for v in outputs.values())}', file=file)
        print('unit\tcells', file=file)
        for unit, count in sorted(Counter(unit_by_cell.values()).items()):
            print(f'{unit}\t{count}', file=file)
        print('cell\tcount', file=file)
        for cell, count in sorted(Counter(cell for cell, _ in cells.values()).items()):
            print(f'{cell}\t{count}', file=file)
    print(f'cone: {len(cells)} cells, {len(bits["input"])} inputs, {sum(len(v) for v in outputs.values())} pins moved')


if __name__ == '__main__':
    main()
