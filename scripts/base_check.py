#!/usr/bin/env python3
"""Hold a rebuilt layout to the SHA-256 sums that a release recorded for it."""

import argparse
import hashlib
import pathlib
import sys


def recorded(path):
    sums = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        # a manifest line is size, sum and name; a sum file's is sum and name
        digest, name = (words[1], words[2]) if len(words) == 3 else (words[0], words[1])
        sums[name] = digest
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sums', action='append', required=True, help='a manifest or a file of sums and names')
    parser.add_argument('--file', action='append', required=True, help='NAME=PATH: the built file that NAME records')
    parser.add_argument('--name', default='base')
    arguments = parser.parse_args()
    sums = {}
    for path in arguments.sums:
        if not pathlib.Path(path).is_file():
            print(f'CHECK {arguments.name}: FAIL no record at {path}')
            sys.exit(1)
        sums.update(recorded(path))
    problems = []
    for item in arguments.file:
        name, path = item.split('=', 1)
        if name not in sums:
            problems.append(f'{name} is not recorded')
            continue
        if not pathlib.Path(path).is_file():
            problems.append(f'{path} is missing')
            continue
        digest = hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()
        if digest != sums[name]:
            problems.append(f'{path} is {digest[:16]}, not the recorded {sums[name][:16]} of {name}')
        else:
            print(f'{name}: {path} equal, {digest}')
    if problems:
        print(f'CHECK {arguments.name}: FAIL ' + '; '.join(problems))
        sys.exit(1)
    print(f'CHECK {arguments.name}: PASS {len(arguments.file)} files equal to the record')


if __name__ == '__main__':
    main()
