#!/usr/bin/env python3
"""Pins of two LEF abstracts"""

import argparse
import re
import sys


def read_pins(path):
    """Return each macro's pins in order, each with its text."""
    pins = {}
    order = []
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = re.match(r'\s*PIN\s+(\S+)', line)
                if match:
                    current = match.group(1)
                    lines = [line.strip()]
                continue
            lines.append(line.strip())
            if re.match(r'\s*END\s+' + re.escape(current) + r'\s*$', line):
                pins[current] = '\n'.join(lines)
                order.append(current)
                current = None
    if current is not None:
        raise ValueError(f'{path}: pin {current} has no END')
    return order, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--signal-order', action='store_true',
                        help='compare the order of signal pins only, for a layout read back from DEF')
    args = parser.parse_args()

    order_before, before = read_pins(args.before)
    order_after, after = read_pins(args.after)
    print(f'lef: {len(order_before)} pins in {args.before}, {len(order_after)} in {args.after}')
    faults = 0
    for name in sorted(set(before) | set(after)):
        if name not in after:
            print(f'lef: pin {name} is missing')
            faults += 1
        elif name not in before:
            print(f'lef: pin {name} is new')
            faults += 1
        elif before[name] != after[name]:
            print(f'lef: pin {name} differs')
            faults += 1
    if not order_before:
        print('lef: no pins read')
        faults += 1
    # A database read back from DEF lists the supply pins first
    if args.signal_order:
        supply = re.compile(r'USE (POWER|GROUND)')
        order_before = [name for name in order_before if not supply.search(before[name])]
        order_after = [name for name in order_after if not supply.search(after[name])]
    if faults == 0 and order_before != order_after:
        print('lef: pin order differs')
        faults += 1
    if faults:
        print(f'lef: FAIL  {faults} pins differ')
        sys.exit(1)
    kind = 'signal ' if args.signal_order else ''
    print(f'lef: pass  {len(after)} pins equal in name, direction, use and shapes, and in {kind}order')


if __name__ == '__main__':
    main()
