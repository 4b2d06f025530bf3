#!/usr/bin/env python3
"""Put the routed wiring of the touched nets into the rewired layout's DEF.

Every other line of the layout stays as the rewired layout has it, so held
nets keep their release wiring exactly.
"""

import argparse
import re
import sys


def net_entries(path):
    """The NETS section of a DEF: text before it, its entries by name, text after it."""
    lines = open(path).read().split('\n')
    start = next(index for index, line in enumerate(lines) if re.match(r'^NETS \d+ ;', line))
    end = next(index for index, line in enumerate(lines) if line.startswith('END NETS'))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r'^\s*- (\S+)', line)
        if current is None:
            if not match:
                sys.exit(f'eco_splice: unread line in the NETS of {path}: {line[:80]}')
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(';'):
            name, text = current
            if name in entries:
                sys.exit(f'eco_splice: {path} has the net {name} twice')
            entries[name] = text
            order.append(name)
            current = None
    if current is not None:
        sys.exit(f'eco_splice: the NETS of {path} end inside {current[0]}')
    return lines[:start + 1], entries, order, lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True, help='the rewired layout')
    parser.add_argument('--routed', required=True, help='the routing of the touched nets')
    parser.add_argument('--touched', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    escape = lambda name: re.sub(r'([\[\]])', r'\\\1', name)
    touched = [escape(name) for name in open(arguments.touched).read().split()]
    head, entries, order, tail = net_entries(arguments.layout)
    _, routed, _, _ = net_entries(arguments.routed)
    missing = [name for name in touched if name not in routed or name not in entries]
    if missing:
        sys.exit(f'eco_splice: {len(missing)} touched nets missing from a DEF: {missing[:5]}')
    for name in touched:
        pins = re.findall(r'\( ([^\s()]+) ([^\s()]+) \)', ' '.join(routed[name]))
        pins = [pin for pin in pins if not re.match(r'^-?[\d*]+$', pin[0])]
        if not any('ROUTED' in line for line in routed[name]) and len(pins) > 1:
            sys.exit(f'eco_splice: the touched net {name} has pins but no wiring')
        entries[name] = routed[name]
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(head) + '\n')
        for name in order:
            handle.write('\n'.join(entries[name]) + '\n')
        handle.write('\n'.join(tail))
    print(f'eco_splice: {len(touched)} nets take their new wiring, {len(order) - len(touched)} keep theirs')


if __name__ == '__main__':
    main()
