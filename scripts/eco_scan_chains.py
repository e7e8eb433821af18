#!/usr/bin/env python3
# ==============================================================================
#  eco_scan_chains.py
#  Scan chain order after spare flip-flops join the chains
# ==============================================================================

"""Writes the scan chain order of a changed layout from the release order.
Each spare flip-flop named in the spares file is placed after the element
whose output net reaches its scan input in the DEF, and the element after
it must take the spare's output. A spare whose scan input
comes from no chain element stops the script."""

import argparse
import re
import sys


def def_connections(path):
    """Net of each instance pin, from the NETS section."""
    pins = {}
    in_nets = False
    net = None
    with open(path) as lines:
        for line in lines:
            if line.startswith('NETS '):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            match = re.match(r'^\s*- (\S+)', line)
            if match:
                net = match.group(1)
            if net is None or line.lstrip().startswith(('+', 'NEW')):
                continue
            for instance, pin in re.findall(r'\( (\S+) (\S+) \)', line):
                if instance != 'PIN' and not re.match(r'-?\d+$', instance) and instance != '*':
                    pins[(instance.replace('\\', ''), pin)] = net
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--order', required=True, help='release scan chain order')
    parser.add_argument('--def', dest='layout', required=True, help='changed layout')
    parser.add_argument('--spares', required=True, help='used spares: master and instance a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    header = []
    chains = {}
    with open(args.order) as lines:
        for line in lines:
            if line.startswith('#'):
                header.append(line)
                continue
            chain, stage, kind, instance = line.split()
            chains.setdefault(int(chain), []).append([kind, instance])

    with open(args.spares) as lines:
        flops = [line.split()[1] for line in lines if 'sdfrbpq' in line.split()[0]]

    pins = def_connections(args.layout)
    driver_of = {}
    for (instance, pin), net in pins.items():
        if pin in ('Q', 'L_LO') or pin == 'Q_N':
            driver_of.setdefault(net, instance)

    pending = list(flops)
    while pending:
        placed = False
        for spare in list(pending):
            source = driver_of.get(pins.get((spare, 'SCD')))
            for elements in chains.values():
                names = [instance for kind, instance in elements]
                if source in names:
                    elements.insert(names.index(source) + 1, ['flop', spare])
                    pending.remove(spare)
                    placed = True
                    break
        if not placed:
            sys.exit(f'scan chains: no chain element drives the scan input of {pending}')

    # the element after each spare takes the spare's output
    for elements in chains.values():
        for position, (kind, instance) in enumerate(elements[:-1]):
            if instance in flops:
                successor = elements[position + 1][1]
                taken = driver_of.get(pins.get((successor, 'SCD')))
                if taken != instance:
                    sys.exit(f'scan chains: {successor} follows {instance} but takes {taken}')

    with open(args.out, 'w') as out:
        out.writelines(header)
        for chain in sorted(chains):
            for stage, (kind, instance) in enumerate(chains[chain]):
                out.write(f'{chain:2d} {stage:4d} {kind} {instance}\n')
    lengths = [sum(1 for kind, instance in chains[chain] if kind == 'flop') for chain in sorted(chains)]
    print(f'scan chains: {len(flops)} spare flip-flops joined; flops a chain {min(lengths)} to {max(lengths)}')


if __name__ == '__main__':
    main()
