#!/usr/bin/env python3
"""Write the logic that a functional change adds, for mapping onto spare cells.

The new RTL's netlist is matched against the routed one (as in eco_patch.py).
The gates of the new netlist behind each added register that have no equal in
the routed netlist become RTL over the existing nets. Each changed register is
mended as eco/rectify.txt says: a replacement value for one net at a gate of
its fan-in, written either as an expression or as spare gates with their pins.
Every mend is proved against the new netlist before it is written.
"""

import argparse
import glob
import random
import re
import sys

import z3

import eco_patch as common


def read_rectify(path):
    mends = {}
    last = None
    for raw in open(path):
        line = raw.split('#')[0].rstrip()
        if not line.strip():
            continue
        if raw[0].isspace():
            if last is None or last['gate'] is None:
                sys.exit(f'eco_logic: a side function without a mend gate: {line.strip()}')
            side, expression = [part.strip() for part in line.split('=', 1)]
            gate = re.match(r'^(\w+)\((.*)\)$', expression)
            if gate and re.match(r'^[A-Z]+\d*x\d', gate.group(1)):
                last['sides'][side] = {'gate': gate.group(1),
                                       'pins': dict(part.strip().split('=', 1) for part in gate.group(2).split(','))}
            else:
                last['sides'][side] = {'expression': expression}
            continue
        words = line.split()
        register, gate_pin = words[0], words[1]
        if '/' not in gate_pin:
            sys.exit(f'eco_logic: {register}: name the mended pin as GATE/PIN, not {gate_pin}')
        if words[2] == '=':
            last = {'at': gate_pin, 'gate': None, 'expression': line.split('=', 1)[1].strip()}
        else:
            last = {'at': gate_pin, 'gate': words[2], 'pins': dict(word.split('=') for word in words[3:]),
                    'sides': {}}
        mends.setdefault(register, []).append(last)
    return mends


def expression_value(expression, prover, new_state):
    tokens = re.findall(r'qn?\([^)]+\)|[A-Za-z_][\w$.\[\]]*|[()~&|^]|[01]', expression)
    position = 0

    def parse_or():
        nonlocal position
        terms = [parse_xor()]
        while position < len(tokens) and tokens[position] == '|':
            position += 1
            terms.append(parse_xor())
        return z3.Or(*terms) if len(terms) > 1 else terms[0]

    def parse_xor():
        nonlocal position
        result = parse_and()
        while position < len(tokens) and tokens[position] == '^':
            position += 1
            result = z3.Xor(result, parse_and())
        return result

    def parse_and():
        nonlocal position
        terms = [parse_not()]
        while position < len(tokens) and tokens[position] == '&':
            position += 1
            terms.append(parse_not())
        return z3.And(*terms) if len(terms) > 1 else terms[0]

    def parse_not():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '~':
            return z3.Not(parse_not())
        if token == '(':
            result = parse_or()
            position += 1
            return result
        if token in ('0', '1'):
            return z3.BoolVal(token == '1')
        if token.startswith('q('):
            return new_state[token[2:-1]]
        if token.startswith('qn('):
            return z3.Not(new_state[token[3:-1]])
        return prover.of(token)

    result = parse_or()
    if position != len(tokens):
        raise ValueError(f'unread expression: {expression}')
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=['scan_en=0', 'scan_mode=0'])
    parser.add_argument('--rectify', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--connections', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    lines = []

    def log(text):
        print(text)
        lines.append(text)

    def fail(text):
        lines.append('FAIL: ' + text)
        open(arguments.report, 'w').write('\n'.join(lines) + '\n')
        sys.exit(f'eco_logic: {text}')

    paths = []
    for pattern in arguments.lib:
        paths += sorted(glob.glob(pattern)) or [pattern]
    cells = common.liberty_cells(paths)
    hold = {name: int(level) for name, level in (item.split('=') for item in arguments.hold)}
    generator = random.Random(arguments.seed)
    drawn = {}

    def values(key):
        if key not in drawn:
            drawn[key] = generator.getrandbits(common.WIDTH)
        return drawn[key]

    old = common.Model(common.Netlist(arguments.old, cells), cells, hold, values)
    new = common.Model(common.Netlist(arguments.new, cells), cells, hold, values)
    mapped, old_prover, new_prover = common.match(old, new, log)
    canon = common.canonical(old)
    old_registers = common.registers(old)
    new_registers = common.registers(new)
    added = sorted(set(new_registers) - set(old_registers))
    changed = []
    for name, (instance, data, _) in sorted(new_registers.items()):
        if name in old_registers and mapped.get(data) != common.combine(canon, (old_registers[name][1], False)):
            if common.equal(new_prover.of(data), old_prover.of(old_registers[name][1]), False) is not True:
                changed.append(name)
    log(f'registers: {len(added)} added ({" ".join(added)}), {len(changed)} changed ({" ".join(changed)})')

    mends = read_rectify(arguments.rectify)
    if sorted(mends) != sorted(changed):
        fail(f'mends for {sorted(mends)}, changed registers {changed}')
    new_state = {name: z3.Not(z3.Bool('|'.join(map(str, new.sources[new_registers[name][2]])))) for name in added}
    ports = []
    body = []
    hands = []
    term = r'qn?\([^)]+\)|[A-Za-z_][\w$.\[\]]*'

    def old_port(net):
        port = 'e_' + re.sub(r'\W', '_', net)
        if ('input', port, net) not in ports:
            ports.append(('input', port, net))
        return port

    def new_port(register):
        port = 'q_' + re.sub(r'\W', '_', register)
        if ('input', port, 'new ' + register) not in ports:
            ports.append(('input', port, 'new ' + register))
        return port

    def rename(match):
        token = match.group(0)
        if token.startswith('q('):
            return '~' + new_port(token[2:-1])
        if token.startswith('qn('):
            return new_port(token[3:-1])
        return old_port(token)

    for register, register_mends in sorted(mends.items()):
        # the old netlist with every mend of this register in place, proved against the new
        replaced = {}
        for mend in register_mends:
            gate, pin = mend['at'].split('/')
            if gate not in old.netlist.instances:
                fail(f'{register}: no gate {gate}')

            def value_of(value, depth=0):
                if value in ('0', '1'):
                    return z3.BoolVal(value == '1')
                if value.startswith('qn('):
                    return z3.Not(new_state[value[3:-1]])
                if value in mend.get('sides', {}):
                    side = mend['sides'][value]
                    if 'expression' in side:
                        return expression_value(side['expression'], old_prover, new_state)
                    return gate_value(side['gate'], side['pins'], depth + 1)
                return old_prover.of(value)

            def gate_value(kind, pins, depth=0):
                library = cells.get(kind + '_ASAP7_75t_R')
                if library is None or depth > 20:
                    fail(f'{register}: no cell {kind}, or side gates in a loop')
                if sorted(pins) != sorted(common.input_pins(library, 'Y')):
                    fail(f'{register}: pins {sorted(pins)} of {kind}')
                return common.boolean(library['pins']['Y']['function'],
                                      {name: value_of(value, depth) for name, value in pins.items()})

            if mend['gate'] is None:
                replaced[(gate, pin)] = expression_value(mend['expression'], old_prover, new_state)
            else:
                replaced[(gate, pin)] = gate_value(mend['gate'], mend['pins'])
        patched = {}

        def patched_of(net):
            # the old expression with the mended pins replaced, for the nets behind this register
            if net in patched:
                return patched[net]
            if net not in old.driver:
                return old_prover.of(net)
            instance, out = old.driver[net]
            cell, pins = old.gate(instance)
            library = cells[cell]
            if library['sequential'] or library['clock_gate']:
                return old_prover.of(net)
            names = common.input_pins(library, out)
            if instance not in mended_gates and not any(_reaches(pins[name]) for name in names):
                patched[net] = old_prover.of(net)
                return patched[net]
            scope = {name: replaced[(instance, name)] if (instance, name) in replaced else patched_of(pins[name])
                     for name in names}
            patched[net] = common.boolean(library['pins'][out]['function'], scope)
            return patched[net]

        mended_gates = {gate for gate, _ in replaced}
        reach_memo = {}

        def _reaches(net, depth=0):
            if net in reach_memo:
                return reach_memo[net]
            result = False
            if net in old.driver and depth < 12:
                instance, out = old.driver[net]
                cell, pins = old.gate(instance)
                library = cells[cell]
                if not (library['sequential'] or library['clock_gate']):
                    result = instance in mended_gates or any(
                        _reaches(pins[name], depth + 1) for name in common.input_pins(library, out))
            reach_memo[net] = result
            return result

        verdict = common.equal(patched_of(old_registers[register][1]), new_prover.of(new_registers[register][1]), False)
        if verdict is not True:
            fail(f"the mends of {register} are {'wrong' if verdict is False else 'undecided'}")
        log(f"  mended {register} at {', '.join(mend['at'] for mend in register_mends)}, proved equal to the new netlist")

        for index, mend in enumerate(register_mends):
            label = register if len(register_mends) == 1 else f"{register}+{index}"
            if mend['gate'] is None:
                port = 'm_' + re.sub(r'\W', '_', label)
                ports.append(('output', port, f"{register} {mend['at']}"))
                body.append(f"  assign {port} = {re.sub(term, rename, mend['expression'])};")
                continue

            def setting(pin, value):
                if value in mend['sides']:
                    side = mend['sides'][value]
                    if 'expression' in side:
                        port = 's_' + re.sub(r'\W', '_', label) + '_' + value
                        if ('output', port, f'{register} side {value}') not in ports:
                            ports.append(('output', port, f'{register} side {value}'))
                            body.append(f"  assign {port} = {re.sub(term, rename, side['expression'])};")
                        return f'{pin}=<{port}>'
                    return f'{pin}=@{label}:{value}'
                if value.startswith('qn('):
                    return f'{pin}=qn:{value[3:-1]}'
                return f'{pin}={value}'

            for side_name, side in sorted(mend['sides'].items()):
                if 'gate' in side:
                    settings = [setting(pin, value) for pin, value in sorted(side['pins'].items())]
                    hands.append(f"gate {label}:{side_name} {side['gate']} {' '.join(settings)}")
            settings = [setting(pin, value) for pin, value in sorted(mend['pins'].items())]
            hands.append(f"mend {label} {mend['gate']} {' '.join(settings)} -> {mend['at']}")

    # the added registers: unmatched gates of the new netlist behind them
    gates = []
    frontier = {}
    seen = set()
    stack = [new_registers[name][1] for name in added]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in mapped:
            frontier[net] = mapped[net]
            continue
        key = new.sources.get(net)
        if key is not None:
            if key[0] != 'pin' or key[1] not in added:
                fail(f'{net} ({key}) has no equal in the old netlist')
            frontier[net] = ('new', key[1])
            continue
        instance, pin = new.driver[net]
        cell, pins = new.gate(instance)
        names = common.input_pins(new.cells[cell], pin)
        gates.append((net, cell, pin, {name: pins[name] for name in names}))
        stack += [pins[name] for name in names]
    strong = strongest_copies(old)
    for net, source in sorted(frontier.items()):
        if source[0] not in ('new', 'const0', 'const1'):
            source = strong.get(source, source)
        if source[0] == 'new':
            body.append(f'  assign {identifier(net)} = {new_port(source[1])};')
        elif source[0] in ('const0', 'const1'):
            body.append(f"  assign {identifier(net)} = 1'b{source[0][-1]};")
        else:
            body.append(f"  assign {identifier(net)} = {'~' if source[1] else ''}{old_port(source[0])};")
    for net, cell, pin, inputs in gates:
        expression = common.python_expression(cells[cell]['pins'][pin]['function'],
                                              lambda name: identifier(inputs[name]))
        body.append(f'  assign {identifier(net)} = {expression};')
    for name in added:
        port = 'd_' + re.sub(r'\W', '_', name)
        ports.append(('output', port, 'D of new ' + name))
        body.append(f'  assign {port} = {identifier(new_registers[name][1])};')
    log(f'patch: {len(gates)} gates of the new netlist behind the added registers, {len(frontier)} inputs, '
        f'{len(hands)} written gates for the mends')

    wires = sorted({identifier(net) for net in frontier} | {identifier(net) for net, *_ in gates})
    with open(arguments.patch, 'w') as handle:
        handle.write('// generated by flow/eco_logic.py\nmodule eco_patch (\n')
        handle.write(',\n'.join(f'  {direction} logic {port}' for direction, port, _ in ports))
        handle.write('\n);\n\n')
        for wire in wires:
            handle.write(f'  logic {wire};\n')
        handle.write('\n' + '\n'.join(body) + '\n\nendmodule\n')
    with open(arguments.connections, 'w') as handle:
        handle.write('# generated by flow/eco_logic.py: port, direction, what it joins\n')
        for direction, port, source in ports:
            handle.write(f'{port} {direction} {source}\n')
        for line in hands:
            handle.write(line + '\n')
    open(arguments.report, 'w').write('\n'.join(lines) + '\n')


def drive(cell):
    found = re.search(r'x(\d+)', cell.split('_ASAP7')[0])
    return int(found.group(1)) if found else 1


def strongest_copies(model):
    """For each net and polarity, the net of that value with the strongest driver, over its buffers and inverters."""
    canon = common.canonical(model)
    best = {}
    for net, (root, inverted) in canon.items():
        if net not in model.driver:
            continue
        cell = model.gate(model.driver[net][0])[0]
        strength = drive(cell)
        key = (root, inverted)
        if key not in best or strength > best[key][0]:
            best[key] = (strength, (net, False))
    return {key: value for key, (_, value) in best.items()}


def identifier(net):
    return 'n_' + re.sub(r'\W', '_', net)


if __name__ == '__main__':
    main()
