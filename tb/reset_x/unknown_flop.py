#!/usr/bin/env python3
"""usage: unknown_flop.py NETLIST BROKEN PORT

Writes a copy of a gate netlist in which the flop behind output PORT (through buffers and inverters) takes an
unknown D, as a flop that its reset misses would.
"""
import re
import sys

INSTANCE = re.compile(r'^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', re.M)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, broken, port = sys.argv[1:]
    text = open(source).read()
    alias = {left.strip(): right.strip() for left, right in ASSIGN.findall(text)}

    # DRIVERS
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = dict(PIN.findall(body))
        output = pins.get('QN') if cell.startswith('DFF') else pins.get('Y')
        if cell != 'module' and output:
            drivers[output.strip()] = (cell, name, pins, match.span())

    # WALK BACK TO THE FLOP
    net = port
    while True:
        while net in alias:
            net = alias[net]
        if net not in drivers:
            sys.exit(f'unknown_flop: no cell drives {net}')
        cell, name, pins, span = drivers[net]
        if cell.startswith('DFF'):
            break
        if not re.match(r'(BUF|INV)', cell):
            sys.exit(f'unknown_flop: {port} is driven by {cell} {name}, not by a flop through buffers')
        net = pins['A'].strip()

    start, end = span
    block = text[start:end]
    unknown = re.sub(r'\.D\(\s*[^()]*?\s*\)', ".D(1'bx)", block, count=1)
    open(broken, 'w').write(text[:start] + unknown + text[end:])
    print(f'{name} behind {port} takes an unknown D')


if __name__ == '__main__':
    main()
