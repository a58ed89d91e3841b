#!/usr/bin/env python3
"""design.json of a patched copy: its sources under the copy, its own runs."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True)
    parser.add_argument('--source', required=True, help='folder of the patched copy')
    parser.add_argument('--runs', required=True, help='the bench runs, one plusargs entry a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    moved = lambda path: f'{args.source}/{path}'
    design['files'] = [moved(path) for path in design['files']]
    design['inc'] = [moved(path) for path in design['inc']]
    design['bench']['files'] = [moved(path) for path in design['bench']['files']]
    design['model'] = moved(design['model'])
    runs = [line.strip() for line in open(args.runs) if line.strip() and not line.startswith('#')]
    if len(runs) > 12:
        raise SystemExit(f'eco_design: {len(runs)} runs, more than 12')
    design['bench']['plusargs'] = runs
    with open(args.out, 'w') as handle:
        json.dump(design, handle, indent=1)
        handle.write('\n')


if __name__ == '__main__':
    main()
