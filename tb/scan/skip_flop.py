#!/usr/bin/env python3
"""usage: skip_flop.py NETLIST BROKEN CHAIN POSITION

Writes a copy of a netlist in which chain CHAIN skips its flop at POSITION (counting from 1 at scan_in). The
next flop's SI is moved onto the net that feeds the skipped flop's SI.
"""
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', re.M)


def read(path):
    text = open(path).read()
    alias = {left: right for left, right in ASSIGN.findall(text)}
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ('module', 'assign'):
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances.append({'cell': cell, 'name': name, 'pins': pins, 'span': match.span()})
    return text, alias, instances


def canonical(net, alias):
    net = net.strip()
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net].strip()
    return net


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, broken, chain, position = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    text, alias, instances = read(source)

    # LOADS OF EACH NET
    scan_loads = defaultdict(list)
    buffer_loads = defaultdict(list)
    for instance in instances:
        pins = instance['pins']
        if instance['cell'].startswith('SDFH') and 'SI' in pins:
            scan_loads[canonical(pins['SI'], alias)].append(instance)
        elif instance['cell'].startswith('BUF') and 'A' in pins:
            buffer_loads[canonical(pins['A'], alias)].append(instance)

    def next_flop(net):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            found += scan_loads[current]
            pending += [canonical(buffer['pins']['Y'], alias) for buffer in buffer_loads[current]]
        if len(found) != 1:
            sys.exit(f'skip_flop: {len(found)} scan flops load net {net}, one expected')
        return found[0]

    # WALK TO THE FLOP
    flop = next_flop(canonical(f'scan_in[{chain}]', alias))
    for _ in range(position - 1):
        flop = next_flop(canonical(flop['pins']['QN'], alias))
    following = next_flop(canonical(flop['pins']['QN'], alias))

    # MOVE THE LINK
    start, end = following['span']
    block = text[start:end]
    linked = re.sub(r'\.SI\(\s*[^()]*?\s*\)', lambda _: f'.SI({flop["pins"]["SI"]} )', block, count=1)
    if linked == block:
        sys.exit(f'skip_flop: no SI pin in {following["name"]}')
    open(broken, 'w').write(text[:start] + linked + text[end:])
    print(f'chain {chain} skips its flop {position} ({flop["name"]})')


if __name__ == '__main__':
    main()
