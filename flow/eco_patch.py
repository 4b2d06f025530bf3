#!/usr/bin/env python3
"""Prove that a cell map turns the routed netlist into the new RTL's netlist.

The new RTL's netlist is matched against the routed one, net by net, from the
registers, ports and macro pins that both share. A net of the new netlist is
taken as an existing net when a gate of the same function drives that net from
the same inputs, or else when the two agree on random vectors and a proof says
they are equal. The registers whose next state finds no equal are the change.
The cell map (spare cells rewired, new cells named eco_cell_N, gate pins
moved) is then applied to the routed netlist, and the next state of every
register that the map reaches is proved equal to the new netlist's.
"""

import argparse
import collections
import glob
import random
import re
import sys

import z3

WIDTH = 2048
MASK = (1 << WIDTH) - 1
PROOF_MS = 4000


# liberty

def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def block(text, start):
    depth = 0
    for brace in re.finditer(r'[{}]', text[start:]):
        depth += 1 if brace.group(0) == '{' else -1
        if depth == 0:
            return text[start:start + brace.end()]
    raise ValueError('unbalanced liberty group')


def parse_cell(body):
    cell = {'pins': {}, 'sequential': False, 'clock_gate': False}
    if re.search(r'\n\s*(ff|latch|ff_bank)\s*\(', body):
        cell['sequential'] = True
    if 'clock_gating_integrated_cell' in body:
        cell['clock_gate'] = True
    for match in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
        group = block(body, match.end() - 1)
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', group)
        function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', group)
        cell['pins'][match.group(2)] = {
            'direction': direction.group(1) if direction else 'input',
            'function': function.group(1) if function else None,
        }
    return cell


def kind(cell_name):
    match = re.match(r'^(.*?)(x[0-9p]+f?)?_ASAP7_75t_(R|L|SL)$', cell_name)
    return match.group(1) if match else cell_name


# netlists

class Netlist:
    def __init__(self, path, cells):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.alias = {}
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in split_statements(body):
            self.read_statement(statement, cells)
        self.resolve()

    def read_statement(self, statement, cells):
        words = statement.split(None, 1)
        if not words:
            return
        head = words[0]
        if head in ('input', 'output', 'wire', 'inout'):
            names = declared_names(words[1])
            if head == 'input':
                self.inputs += names
            elif head == 'output':
                self.outputs += names
            return
        if head == 'assign':
            left, right = words[1].split('=', 1)
            self.alias[net_name(left)] = net_name(right)
            return
        match = re.match(r'(\\\S+|\S+)\s*\((.*)\)\s*$', words[1], re.S)
        if not match:
            raise ValueError(f'unread statement: {statement[:80]}')
        instance = match.group(1).lstrip('\\')
        pins = {}
        for pin, connection in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', match.group(2)):
            connection = connection.strip()
            if not connection:
                continue
            if connection.startswith('{'):
                bits = [net_name(part) for part in split_concat(connection[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = bit
            else:
                pins[pin] = net_name(connection)
        self.instances[instance] = (head, pins)

    def resolve(self):
        def final(net):
            seen = set()
            while net in self.alias and net not in seen:
                seen.add(net)
                net = self.alias[net]
            return net
        self.canonical = {}
        for instance, (cell, pins) in self.instances.items():
            for pin in pins:
                pins[pin] = final(pins[pin])
        self.output_nets = {port: final(port) for port in self.outputs}


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == '\\':
            escaped = True
            current.append(char)
        elif char == ';':
            statements.append(''.join(current).strip())
            current = []
        else:
            current.append(char)
    return [statement for statement in statements if statement]


def split_concat(text):
    parts = []
    current = ''
    for part in text.split(','):
        current = current + ',' + part if current else part
        if current.strip().startswith('\\') and not re.search(r'\s', current.strip()[1:]):
            continue
        parts.append(current)
        current = ''
    return parts


def declared_names(text):
    text = re.sub(r'\[\s*(\d+)\s*:\s*(\d+)\s*\]', lambda m: f'@{m.group(1)}:{m.group(2)}@', text)
    names = []
    width = None
    for word in text.replace(',', ' ').split():
        bus = re.match(r'@(\d+):(\d+)@', word)
        if bus:
            width = (int(bus.group(1)), int(bus.group(2)))
            continue
        name = word.lstrip('\\')
        if width:
            high, low = width
            names += [f'{name}[{index}]' for index in range(min(high, low), max(high, low) + 1)]
        else:
            names.append(name)
    return names


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].split()[0]
    constant = re.match(r"^\d*'b([01])$", text)
    if constant:
        return f"const{constant.group(1)}"
    return re.sub(r'\s+', '', text)


# the common frame: registers, ports and macro pins by name

def sources(netlist, cells, hold):
    """Each net that no gate computes, with the key that names it in both netlists."""
    found = {}
    for port in netlist.inputs:
        found[port] = ('port', port)
    for instance, (cell, pins) in netlist.instances.items():
        library = cells.get(cell)
        for pin, net in pins.items():
            base = pin.split('[')[0]
            if library is None:
                found.setdefault(net, ('pin', instance, pin))
                continue
            info = library['pins'].get(base)
            if info is None or info['direction'] != 'output':
                continue
            if library['sequential'] or library['clock_gate'] or info['function'] is None:
                found[net] = ('pin', register_name(instance), base)
    for port, level in hold.items():
        found[port] = ('const', level)
    return found


def register_name(instance):
    return instance.split('$')[0]


# simulation

def compile_function(function):
    return compile(python_expression(function), function, 'eval')


def python_expression(function, rename=None):
    """A liberty function as a Python or Verilog expression, negation as MASK^ or ~."""
    tokens = re.findall(r'[A-Za-z_]\w*|[()!*+^01]', function)
    position = 0

    def series(parse_next, operators, joiner):
        nonlocal position
        terms = [parse_next()]
        while position < len(tokens) and tokens[position] in operators:
            position += 1
            terms.append(parse_next())
        return terms[0] if len(terms) == 1 else '(' + joiner.join(terms) + ')'

    def parse_or():
        return series(parse_xor, ('+',), ' | ')

    def parse_xor():
        return series(parse_and, ('^',), ' ^ ')

    def parse_and():
        nonlocal position
        terms = [parse_not()]
        while position < len(tokens) and tokens[position] not in ('+', '^', ')'):
            if tokens[position] == '*':
                position += 1
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_not():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '!':
            operand = parse_not()
            return f'(~{operand})' if rename else f'(MASK ^ {operand})'
        if token == '(':
            result = parse_or()
            position += 1
            return result
        if token in ('0', '1'):
            return ("1'b" + token) if rename else ('MASK' if token == '1' else '0')
        return rename(token) if rename else token

    return parse_or()


class Model:
    def __init__(self, netlist, cells, hold, values):
        self.netlist = netlist
        self.cells = cells
        self.sources = sources(netlist, cells, hold)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            for pin, net in pins.items():
                base = pin.split('[')[0]
                info = library['pins'].get(base) if library else None
                if info and info['direction'] == 'output':
                    if net not in self.sources:
                        self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.value = {}
        for net, key in self.sources.items():
            if key[0] == 'const':
                self.value[net] = MASK if key[1] else 0
            else:
                self.value[net] = values(key)
        self.value['const0'] = 0
        self.value['const1'] = MASK
        self.functions = {}
        self.evaluate()

    def gate(self, instance):
        return self.netlist.instances[instance]

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[cell]['pins'][pin]['function'])
        return self.functions[key]

    def evaluate(self):
        sys.setrecursionlimit(100000)
        for net in list(self.driver):
            self.net_value(net)

    def net_value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                raise ValueError(f'net {current} has no driver')
            instance, pin = self.driver[current]
            cell, pins = self.gate(instance)
            inputs = [name for name in input_pins(self.cells[cell], pin)]
            missing = [pins[name] for name in inputs if pins.get(name) not in self.value]
            if missing:
                for name in missing:
                    if name is None:
                        raise ValueError(f'{instance} has an unconnected input')
                    stack.append(name)
                continue
            scope = {name: self.value[pins[name]] for name in inputs}
            scope['MASK'] = MASK
            self.value[current] = eval(self.function(cell, pin), {}, scope) & MASK
            stack.pop()
        return self.value[net]


def input_pins(library, pin):
    function = library['pins'][pin]['function']
    return sorted(set(re.findall(r'[A-Za-z_]\w*', function)))


# proofs

class Prover:
    def __init__(self, model, prefix):
        self.model = model
        self.prefix = prefix
        self.expression = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.expression:
                stack.pop()
                continue
            if current == 'const0' or current == 'const1':
                self.expression[current] = z3.BoolVal(current == 'const1')
                stack.pop()
                continue
            key = self.model.sources.get(current)
            if key is not None:
                if key[0] == 'const':
                    self.expression[current] = z3.BoolVal(bool(key[1]))
                else:
                    self.expression[current] = z3.Bool('|'.join(map(str, key)))
                stack.pop()
                continue
            instance, pin = self.model.driver[current]
            cell, pins = self.model.gate(instance)
            names = input_pins(self.model.cells[cell], pin)
            missing = [pins[name] for name in names if pins[name] not in self.expression]
            if missing:
                stack += missing
                continue
            scope = {name: self.expression[pins[name]] for name in names}
            self.expression[current] = boolean(self.model.cells[cell]['pins'][pin]['function'], scope)
            stack.pop()
        return self.expression[net]


def boolean(function, scope):
    tokens = re.findall(r'[A-Za-z_]\w*|[()!*+^01]', function)
    position = 0

    def parse_or():
        nonlocal position
        terms = [parse_xor()]
        while position < len(tokens) and tokens[position] == '+':
            position += 1
            terms.append(parse_xor())
        return z3.Or(*terms) if len(terms) > 1 else terms[0]

    def parse_xor():
        nonlocal position
        terms = [parse_and()]
        while position < len(tokens) and tokens[position] == '^':
            position += 1
            terms.append(parse_and())
        result = terms[0]
        for term in terms[1:]:
            result = z3.Xor(result, term)
        return result

    def parse_and():
        nonlocal position
        terms = [parse_not()]
        while position < len(tokens) and tokens[position] not in ('+', '^', ')'):
            if tokens[position] == '*':
                position += 1
            terms.append(parse_not())
        return z3.And(*terms) if len(terms) > 1 else terms[0]

    def parse_not():
        nonlocal position
        if tokens[position] == '!':
            position += 1
            return z3.Not(parse_not())
        if tokens[position] == '(':
            position += 1
            result = parse_or()
            position += 1
            return result
        name = tokens[position]
        position += 1
        if name in ('0', '1'):
            return z3.BoolVal(name == '1')
        return scope[name]

    return parse_or()


def equal(first, second, inverted):
    solver = z3.Solver()
    solver.set('timeout', PROOF_MS)
    solver.add(first == second if inverted else first != second)
    outcome = solver.check()
    if outcome == z3.unsat:
        return True
    if outcome == z3.sat:
        return False
    return None


# matching

def support(model, net, memo):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = model.sources.get(current)
        if key is not None or current not in model.driver:
            memo[current] = frozenset() if (key is None or key[0] == 'const') else frozenset([key])
            stack.pop()
            continue
        instance, pin = model.driver[current]
        cell, pins = model.gate(instance)
        names = input_pins(model.cells[cell], pin)
        missing = [pins[name] for name in names if pins[name] not in memo]
        if missing:
            stack += missing
            continue
        result = frozenset()
        for name in names:
            result |= memo[pins[name]]
        memo[current] = result
        stack.pop()
    return memo[net]


def match(old, new, log):
    """Map every net of the new netlist that has an equal in the old one."""
    old_key_net = {key: net for net, key in old.sources.items() if key[0] != 'const'}
    mapped = {}
    for net, key in new.sources.items():
        if key[0] == 'const':
            mapped[net] = ('const1' if key[1] else 'const0', False)
        elif key in old_key_net:
            mapped[net] = (old_key_net[key], False)
    mapped['const0'] = ('const0', False)
    mapped['const1'] = ('const1', False)

    canon = canonical(old)
    for net in list(mapped):
        mapped[net] = combine(canon, mapped[net])
    structure = {}
    for instance, (cell, pins) in old.netlist.instances.items():
        library = old.cells.get(cell)
        if library is None or library['sequential'] or library['clock_gate']:
            continue
        for pin, net in pins.items():
            info = library['pins'].get(pin)
            if info and info['direction'] == 'output' and info['function'] and net in old.driver:
                if kind(cell) in BUFFERS or kind(cell) in INVERTERS:
                    continue
                names = input_pins(library, pin)
                key = (kind(cell), pin, tuple(canon.get(pins.get(name), (pins.get(name), False)) for name in names))
                structure.setdefault(key, net)

    by_value = collections.defaultdict(list)
    for net in old.driver:
        by_value[old.value[net]].append(net)
    old_support = {}
    new_support = {}
    old_prover = Prover(old, 'old')
    new_prover = Prover(new, 'new')
    proofs = {'proved': 0, 'refuted': 0, 'undecided': 0}

    order = topological(new)
    for net in order:
        instance, pin = new.driver[net]
        cell, pins = new.gate(instance)
        library = new.cells[cell]
        names = input_pins(library, pin)
        inputs = [mapped.get(pins[name]) for name in names]
        family = kind(cell)
        if all(inputs):
            if family in BUFFERS and len(inputs) == 1:
                mapped[net] = inputs[0]
                continue
            if family in INVERTERS and len(inputs) == 1:
                mapped[net] = (inputs[0][0], not inputs[0][1])
                continue
            found = structure.get((family, pin, tuple(inputs)))
            if found:
                mapped[net] = combine(canon, (found, False))
                continue
        value = new.value[net]
        wanted = support(new, net, new_support)
        for target, inverted in ((value, False), (MASK ^ value, True)):
            for candidate in by_value.get(target, []):
                if support(old, candidate, old_support) != wanted:
                    continue
                verdict = equal(new_prover.of(net), old_prover.of(candidate), inverted)
                if verdict:
                    proofs['proved'] += 1
                    mapped[net] = combine(canon, (candidate, inverted))
                    break
                proofs['refuted' if verdict is False else 'undecided'] += 1
            if net in mapped:
                break
    log(f"match: {len(mapped)} of {len(new.driver) + len(new.sources)} nets of the new netlist have an equal; "
        f"proofs {proofs['proved']} proved, {proofs['refuted']} refuted, {proofs['undecided']} undecided")
    return mapped, old_prover, new_prover


BUFFERS = {'BUF', 'HB1', 'HB2', 'HB3', 'HB4', 'CKBUF'}
INVERTERS = {'INV', 'CKINVDC'}


def canonical(model):
    """Each net driven through buffers and inverters, as the net at their start and its polarity."""
    found = {}
    for net in model.driver:
        path = []
        current, inverted = net, False
        while current in model.driver and current not in found:
            instance, pin = model.driver[current]
            cell, pins = model.gate(instance)
            family = kind(cell)
            if family not in BUFFERS and family not in INVERTERS:
                break
            path.append((current, inverted))
            source = pins[input_pins(model.cells[cell], pin)[0]]
            current, inverted = source, inverted ^ (family in INVERTERS)
        if current in found:
            root, flip = found[current]
            root, inverted = root, flip ^ inverted
        else:
            root = current
        found.setdefault(current, (current, False)) if current == root else None
        for step, polarity in path:
            found[step] = (root, polarity ^ inverted)
    return found


def combine(canon, pair):
    net, inverted = pair
    root, flip = canon.get(net, (net, False))
    return (root, inverted ^ flip)


def topological(model):
    order = []
    state = {}
    for start in model.driver:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                state[net] = 2
                order.append(net)
                continue
            if state.get(net):
                continue
            state[net] = 1
            stack.append((net, True))
            instance, pin = model.driver[net]
            cell, pins = model.gate(instance)
            for name in input_pins(model.cells[cell], pin):
                source = pins[name]
                if source in model.driver and not state.get(source):
                    stack.append((source, False))
    return order


# registers

def registers(model):
    found = {}
    for instance, (cell, pins) in model.netlist.instances.items():
        library = model.cells.get(cell)
        if library and library['sequential'] and 'D' in pins:
            found[register_name(instance)] = (instance, pins['D'], pins.get('QN'))
    return found


def read_map(path):
    """Spare lines (SPARE CELL ROLE PIN=NET ..) and rewire lines (rewire GATE PIN=NET for:REGISTER)."""
    spares = []
    rewires = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split('#')[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == 'rewire':
            if len(words) < 3 or '=' not in words[2]:
                sys.exit(f'{path}:{number}: unread rewire line')
            pin, net = words[2].split('=', 1)
            rewires.append((words[1], pin, net, number))
            continue
        if len(words) < 4 or ':' not in words[2]:
            sys.exit(f'{path}:{number}: unread spare line')
        pins = {}
        for word in words[3:]:
            if '=' not in word:
                sys.exit(f'{path}:{number}: unread pin {word}')
            pin, net = word.split('=', 1)
            pins[pin] = net
        role, _, what = words[2].partition(':')
        spares.append({'name': words[0], 'cell': words[1], 'role': role, 'what': what, 'pins': pins,
                       'line': number})
    return spares, rewires


def apply_map(netlist, cells, spares, rewires):
    """The routed netlist with the map applied, and the instances it changed."""
    touched = set()
    for spare in spares:
        if spare['name'].startswith('eco_cell_'):
            if spare['name'] in netlist.instances:
                sys.exit(f"eco_patch: the map's new cell {spare['name']} is already in the layout")
            if spare['cell'] not in cells or cells[spare['cell']]['sequential']:
                sys.exit(f"eco_patch: the new cell {spare['name']} is no gate of the libraries")
            netlist.instances[spare['name']] = (spare['cell'], {})
        if spare['name'] not in netlist.instances:
            sys.exit(f"eco_patch: the map's {spare['name']} is not in the layout")
        cell, pins = netlist.instances[spare['name']]
        if cell != spare['cell']:
            sys.exit(f"eco_patch: {spare['name']} is {cell}, not {spare['cell']}")
        library = cells[cell]
        for pin, net in spare['pins'].items():
            if pin not in library['pins']:
                sys.exit(f"eco_patch: {cell} has no pin {pin}")
            pins[pin] = net
        name = spare['name']
        if spare['role'] == 'register':
            del netlist.instances[name]
            name = spare['what'] + '$' + spare['name']
            netlist.instances[name] = (cell, pins)
        touched.add(name)
    for gate, pin, net, number in rewires:
        if gate not in netlist.instances:
            sys.exit(f'eco_patch: line {number} rewires {gate}, which is not in the layout')
        netlist.instances[gate][1][pin] = net
        touched.add(gate)
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='the routed netlist')
    parser.add_argument('--new', required=True, help="the new RTL's synthesized netlist")
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=['scan_en=0', 'scan_mode=0'])
    parser.add_argument('--map', required=True, help='the cell map')
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    lines = []

    def log(text):
        print(text)
        lines.append(text)

    def fail(text):
        log('FAIL: ' + text)
        open(arguments.report, 'w').write('\n'.join(lines) + '\n')
        sys.exit(f'eco_patch: {text}')

    paths = []
    for pattern in arguments.lib:
        paths += sorted(glob.glob(pattern)) or [pattern]
    cells = liberty_cells(paths)
    hold = {}
    for item in arguments.hold:
        name, level = item.split('=')
        hold[name] = int(level)

    generator = random.Random(arguments.seed)
    drawn = {}

    def values(key):
        if key not in drawn:
            drawn[key] = generator.getrandbits(WIDTH)
        return drawn[key]

    old = Model(Netlist(arguments.old, cells), cells, hold, values)
    new = Model(Netlist(arguments.new, cells), cells, hold, values)
    log(f"old: {len(old.netlist.instances)} instances, new: {len(new.netlist.instances)} instances")

    mapped, old_prover, new_prover = match(old, new, log)

    old_registers = registers(old)
    new_registers = registers(new)
    added = sorted(set(new_registers) - set(old_registers))
    changed = []
    canon = canonical(old)
    for name, (instance, data, _) in sorted(new_registers.items()):
        if name not in old_registers:
            continue
        old_data = old_registers[name][1]
        if mapped.get(data) == combine(canon, (old_data, False)):
            continue
        verdict = equal(new_prover.of(data), old_prover.of(old_data), False)
        if verdict is True:
            continue
        if verdict is None:
            fail(f'{name}: the proof that its next state is unchanged is undecided')
        changed.append(name)
    removed = sorted(name for name in set(old_registers) - set(new_registers) if not name.startswith('spare_'))
    log(f"registers: {len(added)} added, {len(changed)} changed, {len(removed)} of the old netlist not in the new")
    for name in added:
        log(f"  added {name}")
    for name in changed:
        log(f"  changed {name}")
    if removed:
        fail(f'registers of the layout missing from the new netlist: {removed[:5]}')

    # the map on the routed netlist
    spares, rewires = read_map(arguments.map)
    patched_netlist = Netlist(arguments.old, cells)
    touched = apply_map(patched_netlist, cells, spares, rewires)
    implemented = sorted(spare['what'] for spare in spares if spare['role'] == 'register')
    if sorted(added) != implemented:
        fail(f'the map implements registers {implemented}, the new netlist adds {added}')
    try:
        patched = Model(patched_netlist, cells, hold, values)
    except ValueError as error:
        fail(f'the mapped netlist is not well formed: {error}')
    drivers = collections.Counter()
    for instance, (cell, pins) in patched_netlist.instances.items():
        library = cells.get(cell)
        for pin, net in pins.items():
            info = library['pins'].get(pin.split('[')[0]) if library else None
            if info and info['direction'] == 'output':
                drivers[net] += 1
    several = [net for net, count in drivers.items() if count > 1]
    if several:
        fail(f'nets with several drivers: {several[:5]}')
    new_nets = {net for spare in spares for net in spare['pins'].values() if net.startswith('eco_')}
    new_nets |= {net for _, _, net, _ in rewires if net.startswith('eco_')}
    unloaded = sorted(net for net in new_nets if not patched.loads.get(net))
    if unloaded:
        fail(f'new nets that drive nothing: {unloaded[:5]}')

    # every register whose next state the map can reach
    reach = set()
    forward = collections.defaultdict(list)
    for instance, (cell, pins) in patched_netlist.instances.items():
        library = cells.get(cell)
        if library is None or library['sequential']:
            continue
        outs = [net for pin, net in pins.items() if library['pins'].get(pin, {}).get('direction') == 'output']
        for pin, net in pins.items():
            if library['pins'].get(pin, {}).get('direction') != 'output':
                forward[net] += [(instance, out) for out in outs]
    stack = []
    for instance in touched:
        cell, pins = patched_netlist.instances[instance]
        library = cells[cell]
        if library['sequential']:
            reach.add(register_name(instance))
        stack += [net for pin, net in pins.items() if library['pins'].get(pin, {}).get('direction') == 'output']
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in patched.loads.get(net, []):
            cell, pins = patched_netlist.instances[instance]
            if cells[cell]['sequential'] and pin == 'D':
                reach.add(register_name(instance))
        stack += [out for _, out in forward.get(net, [])]
    unreached = sorted(set(changed) - reach)
    if unreached:
        fail(f'changed registers that the map does not reach: {unreached}')
    patched_registers = registers(patched)
    patched_prover = Prover(patched, 'patched')
    proved = 0
    for name in sorted(reach):
        if name not in new_registers or name not in patched_registers:
            fail(f'{name} is reached by the map but is not a register of both netlists')
        verdict = equal(patched_prover.of(patched_registers[name][1]), new_prover.of(new_registers[name][1]), False)
        if verdict is not True:
            fail(f"{name}: the mapped next state is {'not equal to' if verdict is False else 'undecided against'} the new netlist's")
        proved += 1
    added_cells = sum(1 for spare in spares if spare['name'].startswith('eco_cell_'))
    log(f"map: {len(spares) - added_cells} spares, {added_cells} new cells, {len(rewires)} rewired pins, "
        f"{len(new_nets)} new nets; "
        f"{proved} registers reached by it, each proved equal to the new netlist")
    open(arguments.report, 'w').write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
