#!/usr/bin/env python3
"""Simulation models of standard cells, written from the functions in their Liberty files."""

import argparse
import gzip
import json
import re
import sys

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def read_cells(paths):
    """Cells by name: pins with direction and function, and the ff groups."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        for match in TOKEN.finditer(read_text(path)):
            group, name, close, key, value = match.groups()
            if group:
                stack.append((group, name.strip().strip('"')))
                if group == 'cell' and len(stack) == 2:
                    cell = {'name': stack[-1][1], 'pins': {}, 'ffs': [], 'other': []}
                    cells[cell['name']] = cell
                elif cell is None:
                    continue
                elif group == 'pin' and len(stack) == 3:
                    cell['pins'][stack[-1][1]] = {}
                elif group == 'ff' and len(stack) == 3:
                    names = [part.strip() for part in stack[-1][1].split(',')]
                    cell['ffs'].append({'names': names})
                elif group in ('latch', 'statetable', 'bus', 'bundle') and len(stack) == 3:
                    cell['other'].append(group)
            elif close:
                if stack:
                    stack.pop()
                if len(stack) < 2:
                    cell = None
            elif cell is not None and len(stack) == 3:
                kind, owner = stack[-1]
                value = value.strip().strip('"')
                if kind == 'pin':
                    cell['pins'][owner][key] = value
                elif kind == 'ff':
                    cell['ffs'][-1][key] = value
    return cells


def expression(text):
    """A Liberty Boolean function as a Verilog expression."""
    text = text.strip()
    if text in ('0', '1'):
        return "1'b" + text
    if "'" in text:
        raise ValueError(f'postfix complement in "{text}"')
    text = re.sub(r'(?<=[\w)])\s+(?=[\w(!])', ' & ', text)
    return text.replace('!', '~').replace('*', '&').replace('+', '|')


def is_modelled(cell):
    if cell['other']:
        return False
    return all(not ({'clear', 'preset'} & set(ff)) for ff in cell['ffs'])


def write_model(cell, out):
    pins = cell['pins']
    ports = [name for name in pins if pins[name].get('direction') in ('input', 'output')]
    out.write(f"module {cell['name']} ({', '.join(ports)});\n")
    for name in ports:
        out.write(f"  {pins[name]['direction']} {name};\n")
    for ff in cell['ffs']:
        state, complement = ff['names']
        edge = ff['clocked_on'].strip()
        if edge.startswith('!'):
            event = f'negedge {edge[1:].strip()}'
        else:
            event = f'posedge {edge}'
        out.write(f'  reg {state};\n  wire {complement} = ~{state};\n')
        # Nonblocking, so that a flop behind a deeper clock path still takes the old value
        out.write(f"  always @({event}) {state} <= {expression(ff['next_state'])};\n")
    for name in ports:
        function = pins[name].get('function')
        if pins[name]['direction'] == 'output' and function:
            out.write(f'  assign {name} = {expression(function)};\n')
    out.write('endmodule\n\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('libraries', nargs='+')
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('--skip', nargs='*', default=[], help='cells modelled elsewhere')
    parser.add_argument('--json', help='pins and functions of every cell, for the chain trace')
    args = parser.parse_args()

    cells = read_cells(args.libraries)
    if args.json:
        with open(args.json, 'w') as out:
            json.dump(cells, out)
    written = 0
    left = []
    with open(args.output, 'w') as out:
        out.write('`timescale 1ns/1ps\n\n')
        for name in sorted(cells):
            if name in args.skip:
                continue
            if not is_modelled(cells[name]):
                left.append(name)
                continue
            write_model(cells[name], out)
            written += 1
    print(f'{written} cell models written to {args.output}; not modelled: {" ".join(left) or "none"}')
    if written == 0:
        sys.exit(1)


if __name__ == '__main__':
    main()
