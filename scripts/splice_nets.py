#!/usr/bin/env python3
# ==============================================================================
#  splice_nets.py
#  Routed nets from one DEF written into another
# ==============================================================================

"""Replaces the entries of the listed nets in the NETS section of a DEF by
their entries from a second DEF of the same design, in which they were
routed. Every other line is copied unchanged. A listed net that is missing
from either DEF stops the script."""

import argparse
import re
import sys

NET_START = re.compile(r'^\s*- (\S+)')


def net_entries(path, names):
    """Entries of the named nets in the NETS section, as lists of lines."""
    entries = {}
    current = None
    in_nets = False
    with open(path) as lines:
        for line in lines:
            if line.startswith('NETS '):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            match = NET_START.match(line)
            if match:
                name = match.group(1).replace('\\', '')
                current = name if name in names else None
                if current is not None:
                    entries[current] = []
            if current is not None:
                entries[current].append(line)
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--into', required=True, help='DEF whose nets are replaced')
    parser.add_argument('--routed', required=True, help='DEF in which the nets are routed')
    parser.add_argument('--nets', required=True, help='file of net names, one a line')
    parser.add_argument('--out', required=True, help='DEF written')
    args = parser.parse_args()

    with open(args.nets) as listed:
        names = {line.strip() for line in listed if line.strip()}

    routed = net_entries(args.routed, names)
    missing = sorted(names - set(routed))
    if missing:
        sys.exit(f'splice: {len(missing)} nets missing from {args.routed}: {missing[:5]}')

    # a net of one pin, such as a tie net that lost its loads, has no wires
    spliced = 0
    with open(args.into) as source, open(args.out, 'w') as out:
        in_nets = False
        skipping = False
        for line in source:
            if line.startswith('NETS '):
                in_nets = True
            elif line.startswith('END NETS'):
                in_nets = False
            if in_nets:
                match = NET_START.match(line)
                if match:
                    name = match.group(1).replace('\\', '')
                    skipping = name in names
                    if skipping:
                        out.writelines(routed[name])
                        names.discard(name)
                        spliced += 1
                if skipping:
                    continue
            out.write(line)

    if names:
        sys.exit(f'splice: {len(names)} nets missing from {args.into}: {sorted(names)[:5]}')
    wired = sum(1 for entry in routed.values() if any('ROUTED' in line for line in entry))
    print(f'splice: {spliced} nets written from {args.routed}, {wired} of them with wires')


if __name__ == '__main__':
    main()
