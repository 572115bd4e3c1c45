#!/usr/bin/env python3
import argparse
import re
import sys

MAX_DELAY = re.compile(r'^\s*set_max_delay\s+-ignore_clock_latency\s+([0-9.]+)\s+'
                       r'-from\s+\[unit_cells\s+\{([^}]*)\}\]\s+-to\s+\[unit_cells\s+\{([^}]*)\}\]\s*$')

parser = argparse.ArgumentParser(description='Largest bound that the constraints give to the named crossing paths, in ps.')
parser.add_argument('--path', nargs=2, action='append', required=True, metavar=('FROM', 'TO'),
                    help='selections of the path as the constraints write them')
parser.add_argument('constraints', nargs='+')
args = parser.parse_args()

# Each file must bound each path exactly once.
largest = None
for name in args.constraints:
    bounds = {tuple(path): [] for path in args.path}
    with open(name) as text:
        for line in text:
            match = MAX_DELAY.match(line)
            if match and (match.group(2), match.group(3)) in bounds:
                bounds[(match.group(2), match.group(3))].append(float(match.group(1)))
    for path, values in bounds.items():
        if len(values) != 1:
            sys.exit(f'{name}: {len(values)} bounds from {path[0]} to {path[1]}, not one')
        print(f'{name}: {path[0]} to {path[1]} bounded at {values[0]:g} ps', file=sys.stderr)
        largest = values[0] if largest is None else max(largest, values[0])

print(f'{largest:g}')
