#!/usr/bin/env python3
"""design.json of the own testbench: the locked bench files patched in a copy, its own runs."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True)
    parser.add_argument('--source', required=True, help='folder of the patched bench files')
    parser.add_argument('--patched', nargs='+', required=True, help='bench files that the copy replaces')
    parser.add_argument('--runs', required=True, help='the bench runs, one plusargs entry a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    moved = lambda path: f'{args.source}/{path}' if path in args.patched else path
    bench_files = design['bench']['files']
    missing = [path for path in args.patched if path not in bench_files]
    if missing:
        raise SystemExit(f'bench_design: not bench files of the design: {" ".join(missing)}')
    design['bench']['files'] = [moved(path) for path in bench_files]
    design['model'] = moved(design['model'])
    runs = [line.strip() for line in open(args.runs) if line.strip() and not line.startswith('#')]
    if not runs or len(runs) > 12:
        raise SystemExit(f'bench_design: {len(runs)} runs, expected 1 to 12')
    design['bench']['plusargs'] = runs
    with open(args.out, 'w') as handle:
        json.dump(design, handle, indent=1)
        handle.write('\n')


if __name__ == '__main__':
    main()
