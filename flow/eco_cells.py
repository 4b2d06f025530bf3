#!/usr/bin/env python3
"""Map the patch onto new library cells, put the new registers on spare flops, and write the cell map.

The patch's gates become new cells named eco_cell_N, each on the nets that the
mapping gives it. Each new register takes a spare flip-flop on its clock,
chosen by the distance from the flop to the fixed ends of the register's
logic: the existing nets that its next state reads and the gates that its
output reaches.
"""

import argparse
import collections
import math
import os
import re
import shlex
import subprocess
import sys


def read_def(path):
    text = open(path).read()
    places = {}
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', section, re.M):
        places[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)) / 1000.0,
                                                    int(match.group(4)) / 1000.0)
    pins = {}
    section = text[text.index('\nNETS '):text.index('END NETS')]
    for match in re.finditer(r'^\s*- (\S+)((?:\s*\( [^)]* \))*)', section, re.M):
        net = match.group(1).replace('\\', '')
        pins[net] = [(instance.replace('\\', ''), pin) for instance, pin in re.findall(r'\( (\S+) (\S+) \)', match.group(2))]
    return places, pins


def read_spares(path):
    spares = []
    for line in open(path):
        cluster, name, cell, x, y, orientation = line.split()
        spares.append({'cluster': cluster, 'name': name, 'cell': cell, 'x': float(x), 'y': float(y)})
    return spares


def read_ports(path):
    ports = {}
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        if line.startswith(('mend ', 'gate ')):
            sys.exit('eco_cells: the patch has written gates; give every mend as an expression')
        port, direction, source = line.rstrip('\n').split(' ', 2)
        ports[port] = (direction, source)
    return ports


def read_mapped(path):
    text = re.sub(r'//[^\n]*', '', open(path).read())
    cells = []
    for match in re.finditer(r'^\s*(\w+_ASAP7_75t_R)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
        pins = {pin: net.strip().lstrip('\\').split()[0]
                for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', match.group(3)) if net.strip()}
        cells.append({'cell': match.group(1), 'pins': pins})
    aliases = {}
    for left, right in re.findall(r'assign\s+(\S+)\s*=\s*([^;]+);', text):
        aliases[left.lstrip('\\')] = right.strip().lstrip('\\')
    return cells, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patch', required=True)
    parser.add_argument('--ports', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spares', required=True)
    parser.add_argument('--mapper', required=True, help='command: PATCH OUT KINDS..')
    parser.add_argument('--kinds', nargs='+', required=True)
    parser.add_argument('--clock', default='clk', help='the clock of the new registers')
    parser.add_argument('--work', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    places, net_pins = read_def(arguments.def_file)
    spares = read_spares(arguments.spares)
    ports = read_ports(arguments.ports)

    # mapping
    os.makedirs(arguments.work, exist_ok=True)
    mapped_path = os.path.join(arguments.work, 'patch_mapped.v')
    command = shlex.split(arguments.mapper) + [arguments.patch, mapped_path] + arguments.kinds
    if subprocess.run(command).returncode:
        sys.exit('eco_cells: mapping the patch failed')
    cells, aliases = read_mapped(mapped_path)
    if not cells:
        sys.exit('eco_cells: the mapped patch has no cells')

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for cell in cells:
        cell['pins'] = {pin: resolve(net) for pin, net in cell['pins'].items()}
        if cell['cell'].split('_ASAP7')[0] not in arguments.kinds:
            sys.exit(f"eco_cells: the mapping used {cell['cell']}, which is not among the kinds")
    driver = {}
    for index, cell in enumerate(cells):
        if 'Y' not in cell['pins']:
            sys.exit(f"eco_cells: a mapped {cell['cell']} has no output Y")
        driver[cell['pins']['Y']] = index

    # the patch's ports on the layout
    registers = {}
    rewires = []
    existing = {}
    for port, (direction, source) in ports.items():
        if port.startswith('e_'):
            if source not in net_pins:
                sys.exit(f'eco_cells: net {source} is not in the layout')
            existing[port] = source
        elif port.startswith('q_'):
            registers.setdefault(source.replace('new ', ''), {})['q'] = port
        elif port.startswith('d_'):
            registers.setdefault(source.replace('D of new ', ''), {})['d'] = resolve(port)
        elif port.startswith('m_'):
            register, gate_pin = source.split()
            rewires.append((register, gate_pin, resolve(port)))
        else:
            sys.exit(f'eco_cells: unread port {port}')

    def place_of_net(net):
        instance = next((name for name, pin in net_pins[net] if name != 'PIN'), None)
        if instance is None or instance not in places:
            sys.exit(f'eco_cells: net {net} has no placed cell')
        return places[instance][1:]

    # each register's fixed ends: the existing nets in its next state's cone,
    # and the gates that its output reaches through the patch
    loads = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for pin, net in cell['pins'].items():
            if pin != 'Y':
                loads[net].append(index)
    outputs_of = collections.defaultdict(list)
    for register, gate_pin, net in rewires:
        outputs_of[net].append(places[gate_pin.split('/')[0]][1:])
    for register, ends in registers.items():
        outputs_of[ends['d']].append(('d', register))

    def cone_inputs(net, seen):
        if net in seen:
            return []
        seen.add(net)
        if net in existing:
            return [place_of_net(existing[net])]
        if net not in driver:
            return []
        found = []
        for pin, source in cells[driver[net]]['pins'].items():
            if pin != 'Y':
                found += cone_inputs(source, seen)
        return found

    def reached(net, seen):
        if net in seen:
            return []
        seen.add(net)
        found = [end for end in outputs_of.get(net, []) if not (isinstance(end[0], str))]
        for index in loads.get(net, []):
            found += reached(cells[index]['pins']['Y'], seen)
        return found

    anchors = {}
    for register, ends in sorted(registers.items()):
        points = cone_inputs(ends['d'], set()) + reached(ends['q'], set())
        if not points:
            sys.exit(f'eco_cells: {register} has no fixed end')
        anchors[register] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # spare flops of the clock, nearest pairs first
    flops = [spare for spare in spares if re.search(rf'_flop_{arguments.clock}\d+$', spare['name'])]
    pairs = sorted((math.dist(anchors[register], (flop['x'], flop['y'])), register, flop['name'])
                   for register in anchors for flop in flops)
    chosen = {}
    taken = set()
    for distance, register, name in pairs:
        if register in chosen or name in taken:
            continue
        chosen[register] = (name, distance)
        taken.add(name)
    if len(chosen) != len(registers):
        sys.exit(f'eco_cells: {len(registers)} registers and {len(flops)} spare {arguments.clock} flops')
    flop_cell = {spare['name']: spare['cell'] for spare in spares}

    # net names on the layout
    names = {}
    for port, net in existing.items():
        names[port] = net
    for register, ends in registers.items():
        names[ends['q']] = chosen[register][0] + '_QN'
    counter = 0

    def layout_net(net):
        nonlocal counter
        if net in names:
            return names[net]
        if net.startswith("1'b") or net in ('0', '1'):
            sys.exit(f'eco_cells: the mapping leaves a constant on {net}')
        if net not in driver:
            sys.exit(f'eco_cells: net {net} of the mapped patch has no driver')
        counter += 1
        names[net] = f'eco_net{counter}'
        return names[net]

    # what each cell serves, for the reader
    serves = collections.defaultdict(set)
    for register, ends in registers.items():
        stack = [ends['d']]
        while stack:
            net = stack.pop()
            if net in driver and register not in serves[driver[net]]:
                serves[driver[net]].add(register)
                stack += [source for pin, source in cells[driver[net]]['pins'].items() if pin != 'Y']
    for register, gate_pin, net in rewires:
        stack = [net]
        while stack:
            net = stack.pop()
            if net in driver and register not in serves[driver[net]]:
                serves[driver[net]].add(register)
                stack += [source for pin, source in cells[driver[net]]['pins'].items() if pin != 'Y']

    lines = ['# generated by flow/eco_cells.py from the patch of flow/eco_logic.py: each spare flop',
             '# that takes a new register, with its distance from the ends of its logic, each new',
             '# cell with what it implements, and each existing gate pin moved to a new net',
             '# cell master implements pin=net ...']
    for register in sorted(registers):
        name, distance = chosen[register]
        lines.append(f"{name} {flop_cell[name]} register:{register} D={layout_net(registers[register]['d'])}"
                     f"  # {distance:.1f} um from its logic")
    order = sorted(range(len(cells)), key=lambda index: (sorted(serves[index]), cells[index]['cell'],
                                                         sorted(cells[index]['pins'].items())))
    for number, index in enumerate(order, 1):
        cell = cells[index]
        what = ','.join(sorted(serves[index])) or 'none'
        pins = ' '.join(f'{pin}={layout_net(net)}' for pin, net in sorted(cell['pins'].items()))
        lines.append(f"eco_cell_{number} {cell['cell']} logic:{what} {pins}")
    for register, gate_pin, net in sorted(rewires, key=lambda item: item[1]):
        gate, pin = gate_pin.split('/')
        lines.append(f'rewire {gate} {pin}={layout_net(net)} for:{register}')
    open(arguments.out, 'w').write('\n'.join(lines) + '\n')
    print(f'cell map: {len(cells)} new cells, {len(registers)} registers on spare flops, {len(rewires)} pins rewired')
    for register in sorted(registers):
        print(f'  {register}: {chosen[register][0]}, {chosen[register][1]:.1f} um from its logic')


if __name__ == '__main__':
    main()
