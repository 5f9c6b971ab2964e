#!/usr/bin/env python3
"""Code bus clock to output of a changed top against its base release, from two clocking reports"""

import argparse
import sys


def say(text):
    print(f'compare_clocking: {text}', flush=True)


def fail(text):
    say(f'FAIL  {text}')
    sys.exit(1)


def clock_to_output(path):
    rows = {}
    try:
        open(path).close()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    section = False
    for line in open(path):
        line = line.rstrip('\n')
        if line == 'clock to output':
            section = True
            continue
        if not section or not line or line.startswith('corner'):
            continue
        fields = line.split('\t')
        if len(fields) != 7:
            fail(f'{path}: unparsed line: {line}')
        corner, outputs, count, earliest, latest = fields[:5]
        rows[corner] = (outputs, int(count), float(earliest), float(latest))
    if not rows:
        fail(f'{path} has no clock to output table')
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--limit', type=float, required=True, help='largest difference in ns')
    args = parser.parse_args()

    base = clock_to_output(args.base)
    changed = clock_to_output(args.changed)
    if sorted(base) != sorted(changed):
        fail(f'corners {sorted(changed)} differ from the base report\'s {sorted(base)}')
    failures = 0
    for corner in sorted(base):
        outputs, count, earliest, latest = base[corner]
        other = changed[corner]
        if other[:2] != (outputs, count):
            fail(f'{corner}: {other[1]} outputs {other[0]} against {count} {outputs}')
        for name, old, new in (('earliest', earliest, other[2]), ('latest', latest, other[3])):
            difference = new - old
            verdict = 'ok' if abs(difference) <= args.limit + 1e-9 else 'differs by more than the limit'
            say(f'{corner} {outputs} {name}: {old:.3f} ns in the base, {new:.3f} ns changed, '
                f'{difference * 1000:+.0f} ps, {verdict}')
            if abs(difference) > args.limit + 1e-9:
                failures += 1
    if failures:
        fail(f'{failures} figures differ by more than {args.limit * 1000:.0f} ps')
    say(f'PASS  clock to output within {args.limit * 1000:.0f} ps of the base at every corner')


if __name__ == '__main__':
    main()
