#!/usr/bin/env python3
"""Copy of a netlist in which one flop loses its synchronous reset."""

import argparse
import itertools
import json
import re
import sys
from pathlib import Path

from scan_shift import cell_kinds, evaluate

INSTANCE = re.compile(r'\n[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);', re.S)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')


def plain(name):
    return name.lstrip('\\')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cells', required=True, help='cell functions from liberty_models.py')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--flop', required=True, help='the flop, by a part of its instance name')
    parser.add_argument('--reset', required=True, help='instance name prefix of the reset source')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    cells = json.loads(Path(args.cells).read_text())
    kinds = cell_kinds(cells)
    text = Path(args.netlist).read_text()

    # DRIVERS
    instances = []
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        instances.append((match, cell, name, pins))
        for pin, net in pins.items():
            if cells.get(cell, {}).get('pins', {}).get(pin, {}).get('direction') == 'output':
                drivers[net] = len(instances) - 1

    def source(net):
        """The first driver of net that is neither a buffer nor an inverter."""
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            index = drivers[net]
            kind = kinds.get(instances[index][1], {}).get('kind')
            if kind not in ('buffer', 'inverter'):
                return index
            net = instances[index][3][kinds[instances[index][1]]['input']]
        return None

    # FLOP AND ITS NEXT-STATE GATE
    flops = [index for index, (_, cell, name, _) in enumerate(instances)
             if args.flop in plain(name) and cells.get(cell, {}).get('ffs')]
    if len(flops) != 1:
        sys.exit(f'{len(flops)} flops match "{args.flop}"')
    _, flop_cell, flop_name, flop_pins = instances[flops[0]]
    gate = source(flop_pins.get('D', ''))
    if gate is None:
        sys.exit(f'no gate drives D of {plain(flop_name)}')
    match, cell, name, pins = instances[gate]
    info = cells[cell]['pins']
    inputs = [pin for pin in pins if info.get(pin, {}).get('direction') == 'input']
    output = next(pin for pin in pins if info.get(pin, {}).get('direction') == 'output')
    function = info[output]['function']

    # RESET INPUT
    # The reset pin is tied to the value at which the gate passes the other inputs.
    reset_pins = [pin for pin in inputs
                  if source(pins[pin]) is not None and plain(instances[source(pins[pin])][2]).startswith(args.reset)]
    if len(reset_pins) != 1:
        sys.exit(f'{len(reset_pins)} inputs of {cell} {plain(name)} come from {args.reset}')
    reset_pin = reset_pins[0]
    others = [pin for pin in inputs if pin != reset_pin]
    passing = []
    for value in (False, True):
        outputs = {evaluate(function, dict(zip(others, bits), **{reset_pin: value}))
                   for bits in itertools.product((False, True), repeat=len(others))}
        if len(outputs) == 2:
            passing.append(value)
    if len(passing) != 1:
        sys.exit(f'pin {reset_pin} of {cell} is not a reset term of {function}')
    constant = f"1'b{int(passing[0])}"

    body = re.sub(r'\.' + reset_pin + r'\(\s*[^()]*?\s*\)', f'.{reset_pin}({constant})', match.group(0), count=1)
    Path(args.output).write_text(text[:match.start()] + body + text[match.end():])
    print(f'{plain(flop_name)}: pin {reset_pin} of {cell} {plain(name)} ({function}) tied to {constant}, '
          f'in place of {pins[reset_pin]}')


if __name__ == '__main__':
    main()
