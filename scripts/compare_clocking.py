#!/usr/bin/env python3
"""Clock insertion and clock to output of a changed top against its base release"""

import argparse
import sys


def say(text):
    print(f'compare_clocking: {text}', flush=True)


def fail(text):
    say(f'FAIL  {text}')
    sys.exit(1)


def read_tables(path):
    """Rows of the insertion and the clock to output tables, by corner and clock or outputs."""
    insertion = {}
    outputs = {}
    try:
        open(path).close()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    section = None
    for line in open(path):
        line = line.rstrip('\n')
        if line in ('insertion delay', 'clock to output'):
            section = line
            continue
        if section is None or not line or line.startswith('corner'):
            continue
        fields = line.split('\t')
        if len(fields) != 7:
            fail(f'{path}: unparsed line: {line}')
        try:
            if section == 'insertion delay':
                corner, clock, sinks, count, least, mean, most = fields
                key, row = (corner, clock, sinks), (int(count), float(least), float(mean), float(most))
                table = insertion
            else:
                corner, group, count, earliest, latest = fields[:5]
                key, row = (corner, group), (int(count), float(earliest), float(latest))
                table = outputs
        except ValueError:
            fail(f'{path}: unparsed line: {line}')
        if key in table:
            fail(f'{path}: {" ".join(key)} appears twice')
        table[key] = row
    if not outputs:
        fail(f'{path} has no clock to output table')
    return insertion, outputs


def merge(paths):
    """The tables of several base reports; a row in more than one must be the same in each."""
    insertion, outputs = {}, {}
    for path in paths:
        more = read_tables(path)
        for table, rows in zip((insertion, outputs), more):
            for key, row in rows.items():
                if key in table and table[key] != row:
                    fail(f'the base reports disagree on {" ".join(key)}: {table[key]} against {row} in {path}')
                table[key] = row
    return insertion, outputs


def compare(name, old, new, limit):
    difference = new - old
    verdict = 'ok' if abs(difference) <= limit + 1e-9 else 'differs by more than the limit'
    say(f'{name}: {old:.3f} ns in the base, {new:.3f} ns changed, {difference * 1000:+.0f} ps, {verdict}')
    return abs(difference) > limit + 1e-9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, nargs='+',
                        help='base reports; rows that two of them hold must agree')
    parser.add_argument('--changed', required=True)
    parser.add_argument('--limit', type=float, required=True, help='largest difference in ns')
    parser.add_argument('--outputs', action='append',
                        help='a group of outputs that both reports must hold, as the report names it; '
                             'every group of the base by default')
    parser.add_argument('--insertion', action='append', default=[],
                        help='a clock whose mean insertion over all registers is compared too')
    args = parser.parse_args()

    base_insertion, base = merge(args.base)
    changed_insertion, changed = read_tables(args.changed)
    corners = sorted({corner for corner, _ in base})
    changed_corners = sorted({corner for corner, _ in changed})
    if corners != changed_corners:
        fail(f'corners {changed_corners} differ from the base report\'s {corners}')
    groups = args.outputs or list(dict.fromkeys(group for _, group in base))
    failures = 0
    for corner in corners:
        # Mean insertion over every register of the clock
        for clock in args.insertion:
            key = (corner, clock, 'registers, all')
            for rows, name in ((base_insertion, 'base'), (changed_insertion, 'changed')):
                if key not in rows:
                    fail(f'the {name} report has no insertion of {clock} at {corner}')
            failures += compare(f'{corner} {clock} mean insertion', base_insertion[key][2],
                                changed_insertion[key][2], args.limit)

        # Earliest and latest clock to output of each group
        for outputs in groups:
            if (corner, outputs) not in base:
                fail(f'the base reports have no clock to output of {outputs} at {corner}')
            if (corner, outputs) not in changed:
                fail(f'the changed report has no clock to output of {outputs} at {corner}')
            count, earliest, latest = base[corner, outputs]
            other = changed[corner, outputs]
            if other[0] != count:
                fail(f'{corner}: {other[0]} outputs {outputs} against {count} {outputs}')
            for name, old, new in (('earliest', earliest, other[1]), ('latest', latest, other[2])):
                failures += compare(f'{corner} {outputs} {name}', old, new, args.limit)
    if failures:
        fail(f'{failures} figures differ by more than {args.limit * 1000:.0f} ps')
    if args.insertion:
        say(f'PASS  mean insertion and clock to output within {args.limit * 1000:.0f} ps of the base at every corner')
    else:
        say(f'PASS  clock to output within {args.limit * 1000:.0f} ps of the base at every corner')


if __name__ == '__main__':
    main()
