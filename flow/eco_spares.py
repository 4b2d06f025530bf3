#!/usr/bin/env python3
"""Map the patch onto the spare cells nearest its logic, and write the spare map.

The patch is mapped onto the kinds of cell that the spares hold, with each
kind's area weighted by how scarce it is in the clusters nearest the patch, and
mapped again until no kind is wanted more than those clusters hold. The new
registers then take the nearest free spare flip-flops on their clock, and each
gate the nearest free spare of its kind, both placed first where their fixed
neighbours pull them.
"""

import argparse
import collections
import math
import os
import re
import shlex
import subprocess
import sys

# kinds that serve for one another
SAME_KIND = {'INVx1': 'INV', 'INVx2': 'INV'}


def read_def(path):
    text = open(path).read()
    places = {}
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', section, re.M):
        places[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)) / 1000.0,
                                                    int(match.group(4)) / 1000.0)
    drivers = {}
    section = text[text.index('\nNETS '):text.index('END NETS')]
    for match in re.finditer(r'^\s*- (\S+)((?:\s*\( [^)]* \))*)', section, re.M):
        net = match.group(1).replace('\\', '')
        pins = re.findall(r'\( (\S+) (\S+) \)', match.group(2))
        drivers[net] = [(instance.replace('\\', ''), pin) for instance, pin in pins]
    return places, drivers


def read_spares(path):
    spares = []
    for line in open(path):
        cluster, name, cell, x, y, orientation = line.split()
        spares.append({'cluster': cluster, 'name': name, 'cell': cell, 'kind': cell.split('_ASAP7')[0],
                       'x': float(x), 'y': float(y)})
    return spares


def read_ports(path):
    ports = {}
    mends = []
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        if line.startswith('mend '):
            head, rewired = line.rstrip('\n').split(' -> ')
            _, register, kind, *pins = head.split()
            mends.append({'id': 'mend:' + register, 'register': register, 'kind': kind,
                          'pins': dict(pin.split('=', 1) for pin in pins),
                          'rewired': [pin.split('/') for pin in rewired.split()]})
            continue
        if line.startswith('gate '):
            _, name, kind, *pins = line.split()
            mends.append({'id': 'gate:' + name, 'register': name.split(':')[0], 'kind': kind,
                          'pins': dict(pin.split('=', 1) for pin in pins), 'rewired': []})
            continue
        port, direction, source = line.rstrip('\n').split(' ', 2)
        ports[port] = (direction, source)
    return ports, mends


def read_mapped(path):
    text = re.sub(r'//[^\n]*', '', open(path).read())
    cells = []
    for match in re.finditer(r'^\s*(\w+_ASAP7_75t_R)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
        pins = {pin: net.strip().lstrip('\\').split()[0]
                for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', match.group(3)) if net.strip()}
        cells.append({'name': match.group(2).lstrip('\\'), 'cell': match.group(1),
                      'kind': match.group(1).split('_ASAP7')[0], 'pins': pins})
    aliases = {}
    for left, right in re.findall(r'assign\s+(\S+)\s*=\s*([^;]+);', text):
        aliases[left.lstrip('\\')] = right.strip().lstrip('\\')
    return cells, aliases


def output_pin(kind):
    return 'Y'


def mapping_round(arguments, weights, work):
    libraries = []
    for path in arguments.lib:
        text = open(path).read()

        def weigh(match):
            kind = match.group(1)
            factor = weights.get(kind, 1.0)
            return match.group(0) if factor == 1.0 else re.sub(
                r'area : ([0-9.]+);', lambda area: f'area : {float(area.group(1)) * factor:.5f};', match.group(0), 1)

        text = re.sub(r'cell \((\w+?)_ASAP7_75t_R\) \{\s*area : [0-9.]+;', weigh, text)
        target = os.path.join(work, 'lib', os.path.basename(path))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        open(target, 'w').write(text)
        libraries.append(target)
    mapped = os.path.join(work, 'patch_mapped.v')
    environment = dict(os.environ, ECO_MAP_LIBS=' '.join(libraries))
    command = shlex.split(arguments.mapper) + [arguments.patch, mapped] + arguments.kinds
    result = subprocess.run(command, env=environment)
    if result.returncode:
        sys.exit('eco_spares: mapping the patch failed')
    return read_mapped(mapped)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patch', required=True)
    parser.add_argument('--ports', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spares', required=True)
    parser.add_argument('--lib', nargs='+', required=True, help='the spare kinds\' libraries')
    parser.add_argument('--mapper', required=True, help='command: PATCH OUT KINDS..')
    parser.add_argument('--kinds', nargs='+', required=True)
    parser.add_argument('--clock', default='clk', help='the clock of the new registers')
    parser.add_argument('--clusters', type=int, default=12, help='the clusters counted as near')
    parser.add_argument('--reach', type=float, default=10.0,
                        help='um from a weak driver beyond which its loads move behind a spare buffer')
    parser.add_argument('--work', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    places, nets = read_def(arguments.def_file)
    spares = read_spares(arguments.spares)
    ports, mends = read_ports(arguments.ports)

    def net_place(net):
        pins = nets.get(net)
        if not pins:
            sys.exit(f'eco_spares: net {net} is not in the layout')
        instance, _ = pins[0]
        _, x, y = places[instance]
        return x, y

    # where the patch's fixed ends lie
    anchors = []
    for port, (direction, source) in ports.items():
        if port.startswith('e_'):
            anchors.append(net_place(source))
        elif port.startswith('m_'):
            gate = source.split()[1].split('/')[0]
            anchors.append(places[gate][1:])
    for mend in mends:
        if mend['rewired']:
            anchors.append(places[mend['rewired'][0][0]][1:])
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    clusters = collections.defaultdict(list)
    for spare in spares:
        clusters[spare['cluster']].append(spare)

    def cluster_centre(name):
        members = clusters[name]
        return (sum(s['x'] for s in members) / len(members), sum(s['y'] for s in members) / len(members))

    near = sorted(clusters, key=lambda name: math.dist(cluster_centre(name), centre))[:arguments.clusters]
    supply = collections.Counter()
    for name in near:
        for spare in clusters[name]:
            supply[SAME_KIND.get(spare['kind'], spare['kind'])] += 1

    # the written gates first, since they stand on old paths: each mend on the
    # nearest spare of its kind to the gate it feeds, each side gate on the
    # nearest to the gate it feeds
    taken = set()
    chosen = {}
    pending = list(mends)
    while pending:
        later = []
        for mend in pending:
            if mend['rewired']:
                at = places[mend['rewired'][0][0]][1:]
            else:
                consumers = [other['id'] for other in mends
                             if f"@{mend['id'][5:]}" in other['pins'].values()]
                if not consumers:
                    sys.exit(f"eco_spares: the side gate {mend['id']} feeds nothing")
                if consumers[0] not in chosen:
                    later.append(mend)
                    continue
                at = (chosen[consumers[0]]['x'], chosen[consumers[0]]['y'])
            candidates = [spare for spare in spares if spare['kind'] == mend['kind'] and spare['name'] not in taken]
            if not candidates:
                sys.exit(f"eco_spares: no free spare {mend['kind']} for {mend['id']}")
            spare = min(candidates, key=lambda spare: abs(spare['x'] - at[0]) + abs(spare['y'] - at[1]))
            taken.add(spare['name'])
            chosen[mend['id']] = spare
            supply[SAME_KIND.get(mend['kind'], mend['kind'])] -= 1
        if len(later) == len(pending):
            sys.exit('eco_spares: side gates that feed no placed gate')
        pending = later

    # map, weighting the kinds that are wanted beyond the near clusters' supply,
    # in small steps since the mapping swings between NAND and NOR forms
    weights = {}
    best = None
    for round_number in range(12):
        mapping = mapping_round(arguments, weights, os.path.join(arguments.work, f'round{round_number}'))
        demand = collections.Counter(SAME_KIND.get(cell['kind'], cell['kind']) for cell in mapping[0])
        overflow = sum(max(0, demand[kind] - supply[kind]) for kind in demand)
        print(f"mapping round {round_number}: {dict(sorted(demand.items()))}, {overflow} beyond the near clusters")
        if best is None or (overflow, len(mapping[0])) < best[0]:
            best = ((overflow, len(mapping[0])), round_number, mapping)
        if not overflow:
            break
        for kind in demand:
            if demand[kind] > supply[kind]:
                for cell_kind in arguments.kinds:
                    if SAME_KIND.get(cell_kind, cell_kind) == kind:
                        weights[cell_kind] = weights.get(cell_kind, 1.0) * 1.08
    (overflow, _), round_number, (cells, aliases) = best
    print(f"mapping: round {round_number} kept, {len(cells)} cells, {overflow} beyond the near clusters "
          f"({' '.join(near)}: {dict(sorted(supply.items()))})")
    # nets of the mapped patch: which port or cell ends each
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for cell in cells:
        cell['pins'] = {pin: resolve(net) for pin, net in cell['pins'].items()}
    driven = {}
    for cell in cells:
        driven[cell['pins'][output_pin(cell['kind'])]] = cell
    outputs = {}
    for port, (direction, source) in ports.items():
        if direction == 'output':
            outputs[port] = resolve(port)

    # new registers: the nearest free flip-flops on the clock, from where their logic lies
    registers = {}
    for port, (direction, source) in ports.items():
        if port.startswith('d_'):
            registers[source.replace('D of new ', '')] = {'d': outputs[port], 'q': 'q_' + port[2:]}
    fixed = {}
    for port, (direction, source) in ports.items():
        if port.startswith('e_'):
            fixed[port] = net_place(source)
        elif port.startswith('m_'):
            fixed[outputs[port]] = places[source.split()[1].split('/')[0]][1:]
    for mend in mends:
        spare = chosen[mend['id']]
        for pin, value in mend['pins'].items():
            if value.startswith('<'):
                fixed[outputs[value[1:-1]]] = (spare['x'], spare['y'])

    movable = {cell['name']: centre for cell in cells}
    for register in registers:
        movable['flop:' + register] = centre

    def neighbours(name):
        if name.startswith('flop:'):
            register = registers[name[5:]]
            found = []
            if register['d'] in driven:
                found.append(driven[register['d']]['name'])
            for cell in cells:
                if register['q'] in cell['pins'].values():
                    found.append(cell['name'])
            return found
        return []

    links = collections.defaultdict(list)
    for cell in cells:
        for pin, net in cell['pins'].items():
            if net in fixed:
                links[cell['name']].append(('fixed', net))
            elif net in driven and driven[net]['name'] != cell['name']:
                links[cell['name']].append(('cell', driven[net]['name']))
                links[driven[net]['name']].append(('cell', cell['name']))
            for register, ends in registers.items():
                if net == ends['q'] or net == ends['d']:
                    links[cell['name']].append(('cell', 'flop:' + register))
                    links['flop:' + register].append(('cell', cell['name']))
        for port, net in outputs.items():
            if port[:2] in ('m_', 's_') and cell['pins'][output_pin(cell['kind'])] == net:
                links[cell['name']].append(('fixed', net))

    def relax(positions, frozen, rounds=60):
        for _ in range(rounds):
            for name in positions:
                if name in frozen:
                    continue
                points = []
                for what, other in links[name]:
                    points.append(fixed[other] if what == 'fixed' else positions[other])
                if points:
                    positions[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        return positions

    positions = relax(dict(movable), set())

    def nearest(kind, at):
        best = None
        for spare in spares:
            if spare['name'] in taken or SAME_KIND.get(spare['kind'], spare['kind']) != kind:
                continue
            distance = abs(spare['x'] - at[0]) + abs(spare['y'] - at[1])
            if best is None or distance < best[0]:
                best = (distance, spare)
        if best is None:
            sys.exit(f'eco_spares: no free spare of kind {kind}')
        return best[1]

    flop_kind = 'SDFHx1'
    # a register read by written gates sits in their cluster, since its own
    # output is the weakest driver of the patch
    for mend in mends:
        for value in mend['pins'].values():
            if value.startswith('qn:') and value[3:] in registers:
                spare = chosen[mend['id']]
                positions['flop:' + value[3:]] = (spare['x'], spare['y'])
    for register in sorted(registers, key=lambda name: positions['flop:' + name]):
        candidates = [s for s in spares if s['kind'] == flop_kind and s['name'] not in taken
                      and re.search(rf'_flop_{arguments.clock}\d+$', s['name'])]
        at = positions['flop:' + register]
        spare = min(candidates, key=lambda s: abs(s['x'] - at[0]) + abs(s['y'] - at[1]))
        taken.add(spare['name'])
        chosen['flop:' + register] = spare
        positions['flop:' + register] = (spare['x'], spare['y'])
    positions = relax(positions, set(chosen))
    # gates nearest the outputs first, so that the ends of the patch sit by
    # the pins they feed and its inputs gather towards them
    depth = {}
    pending = [cell for cell in cells]
    while pending:
        later = []
        for cell in pending:
            out = cell['pins'][output_pin(cell['kind'])]
            loads = [other for other in cells if other is not cell and out in
                     [net for pin, net in other['pins'].items() if pin != output_pin(other['kind'])]]
            if all(other['name'] in depth for other in loads):
                depth[cell['name']] = 1 + max([depth[other['name']] for other in loads], default=0)
            else:
                later.append(cell)
        if len(later) == len(pending):
            sys.exit('eco_spares: the mapped patch has a loop')
        pending = later
    order = sorted(cells, key=lambda cell: (depth[cell['name']], -len(links[cell['name']])))
    for cell in order:
        spare = nearest(SAME_KIND.get(cell['kind'], cell['kind']), positions[cell['name']])
        taken.add(spare['name'])
        chosen[cell['name']] = spare
        positions[cell['name']] = (spare['x'], spare['y'])
        positions = relax(positions, set(chosen), rounds=4)

    # better places by exchange: each cell or flop moves to a free spare of its
    # kind, or swaps with another, wherever that shortens the bounding boxes of
    # its nets, the old nets it joins counted with all their pins
    def old_pins(net):
        found = []
        for instance, _ in nets.get(net, []):
            if instance in places:
                found.append(places[instance][1:])
        return found

    groups = collections.defaultdict(list)
    fixed_points = collections.defaultdict(list)
    weight = {}
    for cell in cells:
        for pin, net in cell['pins'].items():
            groups[net].append(cell['name'])
    for register, ends in registers.items():
        groups[ends['d']].append('flop:' + register)
        groups[ends['q']].append('flop:' + register)
        fixed_points[ends['q']] += old_pins(chosen['flop:' + register]['name'] + '_QN')[1:]
    for port, (direction, source) in ports.items():
        if port.startswith('e_'):
            fixed_points[port] += old_pins(source)
        elif port.startswith('m_'):
            fixed_points[outputs[port]].append(places[source.split()[1].split('/')[0]][1:])
    for mend in mends:
        name = mend['id']
        for pin, value in mend['pins'].items():
            if value.startswith('<'):
                groups[outputs[value[1:-1]]].append(name)
                weight[outputs[value[1:-1]]] = 2.0
            elif value.startswith('@'):
                groups['hand:gate:' + value[1:]].append(name)
                weight['hand:gate:' + value[1:]] = 3.0
            elif value.startswith('qn:'):
                groups[registers[value[3:]]['q']].append(name)
            elif value not in ('0', '1'):
                groups['old:' + value].append(name)
                fixed_points['old:' + value] += old_pins(value)
                weight['old:' + value] = 3.0
        if mend['rewired']:
            groups['out:' + name].append(name)
            fixed_points['out:' + name] += [places[gate][1:] for gate, _ in mend['rewired']]
            weight['out:' + name] = 3.0
        else:
            groups['hand:' + name].append(name)
    members = collections.defaultdict(list)
    for net, names in groups.items():
        for name in set(names):
            members[name].append(net)

    def place_of(name):
        spare = chosen[name]
        return spare['x'], spare['y']

    def net_length(net):
        points = fixed_points.get(net, []) + [place_of(name) for name in set(groups[net])]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return weight.get(net, 1.0) * (max(xs) - min(xs) + max(ys) - min(ys))

    def cost_of(names):
        return sum(net_length(net) for net in {net for name in names for net in members[name]})

    def kind_of(name):
        spare = chosen[name]
        return SAME_KIND.get(spare['kind'], spare['kind']) + ('' if not name.startswith('flop:') else ':flop')

    def usable(spare, name):
        if name.startswith('flop:'):
            return spare['kind'] == flop_kind and re.search(rf'_flop_{arguments.clock}\d+$', spare['name'])
        return SAME_KIND.get(spare['kind'], spare['kind']) == SAME_KIND.get(chosen[name]['kind'], chosen[name]['kind'])

    before = cost_of(list(chosen))
    for sweep in range(30):
        improved = False
        for name in list(chosen):
            current = cost_of([name])
            best = (0.0, None)
            for spare in spares:
                if spare['name'] == chosen[name]['name'] or not usable(spare, name):
                    continue
                owner = next((other for other in chosen if chosen[other]['name'] == spare['name']), None)
                hand = ('mend:', 'gate:')
                if owner is not None and (owner.startswith(hand) or name.startswith(hand)) and \
                        chosen[owner]['kind'] != chosen[name]['kind']:
                    continue
                if owner is not None and not usable(chosen[name], owner):
                    continue
                mine = chosen[name]
                old = cost_of([name] + ([owner] if owner else []))
                chosen[name] = spare
                if owner:
                    chosen[owner] = mine
                gain = old - cost_of([name] + ([owner] if owner else []))
                chosen[name] = mine
                if owner:
                    chosen[owner] = spare
                if gain > best[0] + 1e-6:
                    best = (gain, (spare, owner))
            if best[1]:
                spare, owner = best[1]
                mine = chosen[name]
                chosen[name] = spare
                if owner:
                    chosen[owner] = mine
                improved = True
        if not improved:
            break
    taken = {spare['name'] for spare in chosen.values()}
    print(f"placement of the patch: {before:.0f} um of weighted net length by nearest spares, "
          f"{cost_of(list(chosen)):.0f} um after {sweep + 1} sweeps of exchanges")

    # names: new nets are eco_ and a number, in the order of the patch
    def layout_net(net):
        if net in fixed and net.startswith('e_'):
            return ports[net][1]
        for register, ends in registers.items():
            if net == ends['q']:
                return chosen['flop:' + register]['name'] + '_QN'
        return None

    new_nets = {}

    def name_of(net):
        found = layout_net(net)
        if found:
            return found
        if net not in new_nets:
            new_nets[net] = f'eco_net{len(new_nets) + 1}'
        return new_nets[net]

    # what each cell serves: the registers its output reaches
    serves = collections.defaultdict(set)
    for port, net in outputs.items():
        target = ports[port][1].replace('D of new ', '').split()[0]
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current not in driven:
                continue
            seen.add(current)
            cell = driven[current]
            serves[cell['name']].add(target)
            stack += [other for pin, other in cell['pins'].items() if pin != output_pin(cell['kind'])]

    lines = ['# generated by flow/eco_spares.py from the patch of flow/eco_patch.py: each used spare, what it',
             '# implements, and the net on each of its pins; then each existing gate pin moved to a new net',
             '# spare cell implements pin=net ...']
    for register in sorted(registers):
        spare = chosen['flop:' + register]
        lines.append(f"{spare['name']} {spare['cell']} register:{register} "
                     f"D={name_of(registers[register]['d'])}")
    for cell in sorted(cells, key=lambda cell: chosen[cell['name']]['name']):
        spare = chosen[cell['name']]
        pins = ' '.join(f'{pin}={name_of(net)}' for pin, net in sorted(cell['pins'].items()))
        function = ','.join(sorted(serves[cell['name']])) or 'unused'
        lines.append(f"{spare['name']} {spare['cell']} logic:{function} {pins}")
    hand_nets = {}
    for index, mend in enumerate(mends):
        hand_nets[mend['id']] = f"eco_net_{'mend' if mend['rewired'] else 'side'}{index + 1}"
    for mend in mends:
        spare = chosen[mend['id']]
        pins = []
        for pin, value in sorted(mend['pins'].items()):
            if value in ('0', '1'):
                net = f"spare_{spare['cluster']}_{'high' if value == '1' else 'low'}"
            elif value.startswith('<'):
                net = name_of(outputs[value[1:-1]])
            elif value.startswith('@'):
                net = hand_nets['gate:' + value[1:]]
            elif value.startswith('qn:'):
                net = chosen['flop:' + value[3:]]['name'] + '_QN'
            else:
                net = value
            pins.append(f'{pin}={net}')
        out = hand_nets[mend['id']]
        role = 'mend' if mend['rewired'] else 'side'
        lines.append(f"{spare['name']} {spare['cell']} {role}:{mend['register']} {' '.join(pins)} Y={out}")
        for gate, pin in mend['rewired']:
            lines.append(f"rewire {gate} {pin}={out} for:{mend['register']}")
    for port, (direction, source) in sorted(ports.items()):
        if port.startswith('m_'):
            register, *pins = source.split()
            for pin in pins:
                gate, name = pin.split('/')
                lines.append(f"rewire {gate} {name}={name_of(outputs[port])} for:{register}")
    lines = buffer_long_nets(lines, spares, arguments.reach)
    open(arguments.out, 'w').write('\n'.join(lines) + '\n')

    used = collections.Counter(chosen[name]['cluster'] for name in chosen)
    print(f"spare map: {len(chosen)} spares from {len(used)} clusters ({', '.join(f'{c} {n}' for c, n in sorted(used.items()))}), "
          f"{len(new_nets)} new nets")


# drivers of one unit of drive, whose far loads a spare buffer of the same
# cluster takes over
WEAK = {'NAND2x1', 'NOR2x1', 'INVx1', 'AO22x1', 'XOR2x1', 'XNOR2x1', 'SDFHx1'}


def buffer_long_nets(lines, spares, reach):
    place = {spare['name']: spare for spare in spares}
    entries = []
    for line in lines:
        words = line.split()
        if line.startswith('#') or words[0] == 'rewire':
            entries.append(line)
            continue
        pins = dict(word.split('=', 1) for word in words[3:])
        entries.append([words[0], words[1], words[2], pins])
    used = {entry[0] for entry in entries if isinstance(entry, list)}
    drivers = {}
    loads = collections.defaultdict(list)
    for entry in entries:
        if not isinstance(entry, list):
            continue
        name, cell, role, pins = entry
        kind = cell.split('_ASAP7')[0]
        for pin, net in pins.items():
            if pin in ('Y', 'QN'):
                drivers[net] = (name, kind)
            else:
                loads[net].append((entry, pin))
        if kind == 'SDFHx1':
            drivers[name + '_QN'] = (name, kind)
    added = []
    count = 0

    def spread(net):
        driver, _ = drivers[net]
        origin = place[driver]
        return max([abs(place[entry[0]]['x'] - origin['x']) + abs(place[entry[0]]['y'] - origin['y'])
                    for entry, _ in loads.get(net, [])] or [0])

    # flip-flop outputs first, then the longest nets, since a cluster has one buffer
    order = sorted(drivers, key=lambda net: (drivers[net][1] != 'SDFHx1', -spread(net), net))
    for net in order:
        driver, kind = drivers[net]
        if kind not in WEAK:
            continue
        origin = place[driver]
        far = [(entry, pin) for entry, pin in loads.get(net, [])
               if abs(place[entry[0]]['x'] - origin['x']) + abs(place[entry[0]]['y'] - origin['y']) > reach]
        if not far:
            continue
        free = [spare for spare in spares if spare['cluster'] == origin['cluster'] and spare['kind'] == 'BUFx2'
                and spare['name'] not in used]
        if not free:
            print(f'eco_spares: no free buffer in {origin["cluster"]} for {net}')
            continue
        buffer = free[0]
        used.add(buffer['name'])
        count += 1
        out = f'eco_net_buffer{count}'
        for entry, pin in far:
            entry[3][pin] = out
        added.append([buffer['name'], buffer['cell'], 'buffer:' + net, {'A': net, 'Y': out}])
    result = []
    for entry in entries + added:
        if isinstance(entry, list):
            name, cell, role, pins = entry
            result.append(f"{name} {cell} {role} " + ' '.join(f'{pin}={net}' for pin, net in sorted(pins.items())))
        else:
            result.append(entry)
    print(f'buffers: {count} spare buffers take the far loads of weak drivers')
    return result


if __name__ == '__main__':
    main()
