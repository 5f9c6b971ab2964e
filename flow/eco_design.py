#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True, help='design description inside the patched copy')
    parser.add_argument('--root', required=True, help='folder of the patched copy')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    moved = lambda path: os.path.join(args.root, path)
    design['files'] = [moved(path) for path in design['files']]
    design['inc'] = [moved(path) for path in design['inc']]
    bench = design['bench']
    for key in ('files', 'inc', 'data'):
        bench[key] = [moved(path) for path in bench[key]]
    design['model'] = moved(design['model'])

    # The testbench reads its case files from tests/cases unless +cases names another folder
    cases = moved('tests/cases')
    bench['plusargs'] = [f'{run} +cases={cases}' for run in bench['plusargs']]
    for path in design['files'] + bench['files'] + bench['data'] + [design['model']]:
        if not os.path.exists(path):
            raise SystemExit(f'eco_design: FAIL  {path} is missing')
    with open(args.out, 'w') as file:
        json.dump(design, file, indent=2)
        file.write('\n')
    print(f'eco_design: wrote {args.out} with {len(design["files"])} sources', flush=True)


if __name__ == '__main__':
    main()
