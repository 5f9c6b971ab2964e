#!/usr/bin/env python3
"""Frozen table of the element mask change, from the change record of its fill stage

Writes the [frozen] block of the change's sign-off configuration between its marker lines,
or with --check fails where the committed block differs from the record.
"""

import argparse
import sys

BEGIN = '# frozen: written by flow/eco_except.py from the change record; do not edit'
END = '# frozen: end'


def say(text):
    print(f'eco_except: {text}', flush=True)


def block(record, start):
    added, removed = [], []
    for line in open(record):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'added':
            added.append(fields[1])
        elif fields[0] == 'removed':
            removed.append(fields[1])
        elif fields[0]:
            say(f'FAIL  unknown line in {record}: {line.strip()}')
            sys.exit(1)
    if not added or not removed:
        say(f'FAIL  {record} lists no added or no removed cells')
        sys.exit(1)
    registers = sorted(name for name in added if not name.startswith('eco_'))
    register_patterns = sorted({name.split('\\[')[0].split('[')[0] + '*' for name in registers})
    fillers = sorted(name for name in removed if name.startswith('FILLER'))
    gates = sorted(name for name in removed if not name.startswith('FILLER'))
    lines = [BEGIN, '[frozen]', f'start = "{start}"',
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
             'reason = "the element mask change hangs its 32 new registers on leaf nets of the core tree, and its '
             'patched cones replace the read-back multiplexer gates and code register input inverters named here; '
             'its other new cells (named eco_*) and the fillers it moves are no start cells that these checks keep"',
             'except = [',
             f'  # the {len(registers)} registers of the change, new sinks of the core tree']
    lines += [f'  "{name}",' for name in register_patterns]
    lines.append(f'  # {len(gates)} gates replaced by the patched cones')
    lines += [f"  '{name}'," for name in gates]
    lines += [']', END]
    say(f'{len(added)} added ({len(registers)} registers), {len(gates)} gates and {len(fillers)} fillers removed')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--record', required=True)
    parser.add_argument('--start', required=True, help='start database as the configuration names it')
    parser.add_argument('--config', required=True)
    parser.add_argument('--check', action='store_true')
    args = parser.parse_args()

    text = open(args.config).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        say(f'FAIL  {args.config} lacks one pair of frozen marker lines')
        sys.exit(1)
    head, rest = text.split(BEGIN, 1)
    old, tail = rest.split(END, 1)
    new = block(args.record, args.start)
    if args.check:
        if BEGIN + old + END + '\n' != new:
            say(f'FAIL  the frozen table of {args.config} differs from {args.record}; rerun without --check')
            sys.exit(1)
        say(f'PASS  the frozen table of {args.config} names every changed cell')
        return
    with open(args.config, 'w') as file:
        file.write(head + new + tail.lstrip('\n'))
    say(f'wrote the frozen table of {args.config}')


if __name__ == '__main__':
    main()
