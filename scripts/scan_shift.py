#!/usr/bin/env python3
"""Scan chains of a netlist: trace, compare with the stitch record, and judge the shift run."""

import argparse
import json
import re
import sys
from pathlib import Path

NAME = 'SCAN_SHIFT'

TOKEN = re.compile(r"\s*(?:(//[^\n]*)|(/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(.))",
                   re.S)


# NETLIST READER

def tokens(text):
    for match in TOKEN.finditer(text):
        _, _, escaped, word, number, other = match.groups()
        if escaped:
            yield ('name', escaped)
        elif word:
            yield ('name', word)
        elif number:
            yield ('number', number)
        elif other and not other.isspace():
            yield ('punct', other)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb) or (direction, None, None)
        self.ranges = {}       # wire name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = []      # (target bits, source bits)


def bits_of(name, ranges, msb=None, lsb=None):
    if msb is None:
        if name in ranges:
            msb, lsb = ranges[name]
        else:
            return [name]
    step = -1 if msb >= lsb else 1
    return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(Path(path).read_text()))
        position = 0

        def peek(offset=0):
            index = position + offset
            return stream[index] if index < len(stream) else ('end', '')

        def take(expected=None):
            nonlocal position
            token = peek()
            if expected is not None and token[1] != expected:
                raise ValueError(f'{path}: expected "{expected}", found "{token[1]}"')
            position += 1
            return token

        def take_range():
            take('[')
            msb = int(take()[1])
            take(':')
            lsb = int(take()[1])
            take(']')
            return msb, lsb

        def expression(module):
            token = peek()
            if token[1] == '{':
                take('{')
                bits = []
                while True:
                    bits += expression(module)
                    if peek()[1] == ',':
                        take(',')
                        continue
                    take('}')
                    return bits
            if token[0] == 'number':
                take()
                value = token[1]
                width, _, digits = value.partition("'")
                base = digits[0].lower()
                number = int(digits[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[base])
                count = int(width) if width else 32
                return [f"1'b{(number >> i) & 1}" for i in range(count - 1, -1, -1)]
            name = take()[1]
            if peek()[1] == '[':
                take('[')
                first = int(take()[1])
                if peek()[1] == ':':
                    take(':')
                    second = int(take()[1])
                    take(']')
                    return bits_of(name, module.ranges, first, second)
                take(']')
                return [f'{name}[{first}]']
            return bits_of(name, module.ranges)

        module = None
        while peek()[0] != 'end':
            word = take()[1]
            if word == 'module':
                module = Module(take()[1])
                modules[module.name] = module
                while take()[1] != ';':
                    pass
            elif word == 'endmodule':
                module = None
            elif word in ('input', 'output', 'inout', 'wire'):
                span = take_range() if peek()[1] == '[' else (None, None)
                while True:
                    name = take()[1]
                    if span[0] is not None:
                        module.ranges[name] = span
                    if word != 'wire':
                        module.ports[name] = (word,) + span
                    if take()[1] == ';':
                        break
            elif word == 'assign':
                target = expression(module)
                take('=')
                source = expression(module)
                take(';')
                module.assigns.append((target, source))
            elif module is not None and peek()[0] == 'name':
                instance = take()[1]
                take('(')
                pins = {}
                while peek()[1] != ')':
                    take('.')
                    pin = take()[1]
                    take('(')
                    pins[pin] = expression(module) if peek()[1] != ')' else []
                    take(')')
                    if peek()[1] == ',':
                        take(',')
                take(')')
                take(';')
                module.instances.append((word, instance, pins))
            elif module is not None and word != ';':
                raise ValueError(f'{path}: cannot read "{word}" in module {module.name}')
    return modules


# CELL FUNCTIONS

def evaluate(function, values):
    text = re.sub(r'!\s*([A-Za-z_]\w*)', r'(not \1)', function)
    text = text.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
    return bool(eval(text, {}, dict(values)))


def cell_kinds(cells):
    """Per cell: 'buffer', 'inverter', or a scan flop with its data pins and polarity."""
    kinds = {}
    for name, cell in cells.items():
        pins = cell['pins']
        inputs = [pin for pin, info in pins.items() if info.get('direction') == 'input']
        outputs = [pin for pin, info in pins.items() if info.get('direction') == 'output']
        if not cell['ffs'] and len(inputs) == 1 and len(outputs) == 1:
            function = pins[outputs[0]].get('function', '')
            if not function:
                continue
            values = [evaluate(function, {inputs[0]: bit}) for bit in (False, True)]
            if values == [False, True]:
                kinds[name] = {'kind': 'buffer', 'input': inputs[0], 'output': outputs[0]}
            elif values == [True, False]:
                kinds[name] = {'kind': 'inverter', 'input': inputs[0], 'output': outputs[0]}
        elif len(cell['ffs']) == 1 and {'SI', 'SE'} <= set(inputs) and len(outputs) == 1:
            ff = cell['ffs'][0]
            state = ff['names'][0]
            out = []
            for si in (False, True):
                nexts = {evaluate(ff['next_state'], {'SI': si, 'SE': True, 'D': d}) for d in (False, True)}
                if len(nexts) != 1:
                    break
                out.append(evaluate(pins[outputs[0]]['function'], {state: nexts.pop(), ff['names'][1]: None}))
            if len(out) == 2 and out[0] != out[1]:
                kinds[name] = {'kind': 'scan', 'input': 'SI', 'output': outputs[0], 'invert': out[0]}
    return kinds


# CHAIN TRACE

class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.kinds = cell_kinds(cells)
        self.outputs = {name: {pin for pin, info in cell['pins'].items() if info.get('direction') == 'output'}
                        for name, cell in cells.items()}
        self.drivers = {}
        self.connections = {}
        for module in modules.values():
            drivers = {}
            alias = {}
            for target, source in module.assigns:
                for left, right in zip(target, source):
                    alias[left] = right
            for name, (direction, msb, lsb) in module.ports.items():
                if direction == 'input':
                    for bit in bits_of(name, {}, msb, lsb):
                        drivers[bit] = ('port', bit)
            for cell, instance, pins in module.instances:
                self.connections[(module.name, instance)] = pins
                for pin, nets in pins.items():
                    if self.pin_is_output(cell, pin):
                        for index, net in enumerate(nets):
                            drivers[net] = ('pin', instance, cell, pin, len(nets) - 1 - index)
            for left, right in alias.items():
                drivers[left] = ('alias', right)
            self.drivers[module.name] = drivers

    def pin_is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, ('',))[0] == 'output'
        kind = self.kinds.get(cell)
        if kind:
            return pin == kind['output']
        return pin in self.outputs.get(cell, ())

    def trace(self, module_name, port_bit, crossings):
        """Walks from an output port bit back to an input port bit: (end bit, flops, inversions).
        Each pass through an instance of another module is noted in crossings."""
        drivers = self.drivers[module_name]
        net = port_bit
        flops = []
        inversions = 0
        visited = set()
        while net not in visited:
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise TraceError(f'net {net} has no driver')
            if driver[0] == 'port':
                return driver[1], flops, inversions
            if driver[0] == 'alias':
                net = driver[1]
                if net.startswith("1'b"):
                    raise TraceError(f'tied to {net}')
                continue
            _, instance, cell, pin, bit = driver
            pins = self.connections[(module_name, instance)]
            if cell in self.modules:
                inner_end, inner_flops, inner_inversions = self.trace(cell, f'{pin}[{bit}]', crossings)
                name, _, rest = inner_end.partition('[')
                inner_bit = int(rest.rstrip(']'))
                nets = pins[name]
                net = nets[len(nets) - 1 - inner_bit]
                flops += [f'{instance}/{flop}' for flop in inner_flops]
                inversions += inner_inversions
                crossings.setdefault(instance, []).append((pin, bit, inner_end))
                continue
            kind = self.kinds.get(cell)
            if kind is None:
                raise TraceError(f'passes through {cell} {instance}')
            if kind['kind'] == 'scan':
                flops.append(instance)
                inversions += 1 if kind['invert'] else 0
            elif kind['kind'] == 'inverter':
                inversions += 1
            net = pins[kind['input']][0]
            if net.startswith("1'b"):
                raise TraceError(f'{instance}.{kind["input"]} tied to {net}')
        raise TraceError(f'runs in a loop through {net}')


class TraceError(Exception):
    pass


def read_record(path):
    lengths = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            match = re.match(r'scan chain (\d+): (\w+), (\d+) flops', line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def prepare(args):
    cells = json.loads(Path(args.cells).read_text())
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise ValueError(f'module {args.top} is not in {" ".join(args.netlist)}')
    tracer = Tracer(modules, cells)
    kinds = tracer.kinds
    top = modules[args.top]
    direction, msb, lsb = top.ports['scan_out']
    chains = msb - lsb + 1

    # RECORDED LENGTHS
    # A slice's chains reach the top's ports in order, 16 a slice.
    record = {}
    for entry in args.record:
        offset, _, path = entry.rpartition('=')
        for chain, length in read_record(path).items():
            record[chain + int(offset or 0)] = length
        if not read_record(path):
            print(f'no chain lengths recorded in {path}')

    problems = []
    results = []
    seen = {}
    for chain in range(chains):
        found = {}
        try:
            end, flops, inversions = tracer.trace(args.top, f'scan_out[{chain}]', found)
            if end != f'scan_in[{chain}]':
                raise TraceError(f'starts at {end}')
            for instance, entries in found.items():
                for pin, bit, inner_end in entries:
                    block = int(re.search(r'(\d+)\D*$', instance).group(1))
                    if inner_end != f'scan_in[{bit}]' or args.chains_per_block * block + bit != chain:
                        raise TraceError(f'runs through {instance} {pin}[{bit}] from {inner_end}')
            traced = len(flops)
            polarity = inversions % 2
        except TraceError as error:
            problems.append(f'chain {chain} {error}')
            flops, traced, polarity = [], None, None
        for flop in flops:
            seen.setdefault(flop, []).append(chain)
        length = record.get(chain, traced)
        if chain in record and traced is not None and traced != record[chain]:
            problems.append(f'chain {chain} has {traced} flops, {record[chain]} recorded')
        if polarity is None:
            polarity = (length or 0) % 2
        results.append((chain, length, traced, polarity))

    # EVERY SCAN FLOP ON ONE CHAIN
    every = []
    for cell, instance, _ in top.instances:
        if cell in kinds and kinds[cell]['kind'] == 'scan':
            every.append(instance)
        elif cell in modules:
            for inner_cell, inner_instance, _ in modules[cell].instances:
                if inner_cell in kinds and kinds[inner_cell]['kind'] == 'scan':
                    every.append(f'{instance}/{inner_instance}')
    missing = [flop for flop in every if flop not in seen]
    twice = [flop for flop, where in seen.items() if len(where) > 1]
    if missing:
        problems.append(f'{len(missing)} scan flops on no chain, such as {missing[0]}')
    if twice:
        problems.append(f'{len(twice)} scan flops on two chains, such as {twice[0]}')

    # REPORT AND BENCH INPUTS
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / 'chains.txt', 'w') as report:
        report.write('chain  recorded  traced  inverts\n')
        for chain, length, traced, polarity in results:
            report.write(f'{chain:5d}  {record.get(chain, "-")!s:>8}  {traced if traced is not None else "-"!s:>6}  '
                         f'{"yes" if polarity else "no":>7}\n')
    with open(out / 'chains.mem', 'w') as memory:
        for chain, length, traced, polarity in results:
            memory.write(f'{((length or 0) << 1) | polarity:08x}\n')
    # PHYSICAL CELLS
    # Tap and filler cells without a single connection get empty modules.
    defined = set(modules)
    for path in args.sources:
        if Path(path).exists() and path not in args.netlist:
            defined |= set(re.findall(r'^\s*module\s+(\w+)', Path(path).read_text(), re.M))
    empty = {cell for module in modules.values() for cell, _, pins in module.instances
             if cell not in defined and not any(pins.values())}
    sources = list(args.sources)
    if empty:
        (out / 'physical.v').write_text(''.join(f'module {cell};\nendmodule\n' for cell in sorted(empty)))
        sources.insert(0, str(out / 'physical.v'))

    longest = max((length or 0) for _, length, _, _ in results)
    (out / 'bench.f').write_text(
        f'+define+SCAN_DUT={args.top}\n+define+SCAN_CHAINS={chains}\n+define+SCAN_CYCLES={longest + 16}\n' +
        ''.join(f'{path}\n' for path in sources))
    (out / 'problems.txt').write_text(''.join(f'{problem}\n' for problem in problems))
    print(f'{chains} chains, {len(every)} scan flops, longest {longest}; '
          f'{len(problems)} problems in the structure')
    for problem in problems:
        print(f'  {problem}')


def judge(args):
    out = Path(args.out)
    problems = (out / 'problems.txt').read_text().splitlines() if (out / 'problems.txt').exists() else \
        ['no structure report']
    log = Path(args.log).read_text(errors='replace') if Path(args.log).exists() else ''
    status = Path(args.status).read_text().strip() if Path(args.status).exists() else 'missing'
    (out / 'result.txt').unlink(missing_ok=True)
    summary = re.search(r'SHIFT DONE (\d+) chains, (\d+) errors', log)
    errors = [line.strip() for line in log.splitlines() if 'SHIFT ERROR' in line]
    reasons = []
    if problems:
        reasons.append(problems[0] + (f' and {len(problems) - 1} more' if len(problems) > 1 else ''))
    if status == 'missing':
        reasons.append('not simulated')
    elif status != '0':
        reasons.append(f'simulation exit {status}')
    if status != 'missing' and not summary:
        reasons.append('the bench did not finish')
    elif int(summary.group(2)):
        reasons.append(f'{summary.group(2)} shift errors, first: {errors[0] if errors else "?"}')
    if reasons:
        result = f'{args.label}: FAIL: ' + '; '.join(reasons)
    else:
        result = f'{args.label}: {summary.group(1)} chains shift exactly'
    (out / 'result.txt').write_text(result + '\n')
    print(result)
    sys.exit(1 if reasons else 0)


def summary(args):
    results = []
    for folder in args.folders:
        path = Path(folder) / 'result.txt'
        results.append(path.read_text().strip() if path.exists() else f'{folder}: FAIL: no result')
    failed = [result for result in results if ': FAIL: ' in result]
    if failed:
        print(f'{NAME} FAIL: ' + ' / '.join(failed))
        sys.exit(1)
    print(f'{NAME} PASS (' + ', '.join(results) + ')')


def plant(args):
    """Writes a copy of a netlist with one chain broken: two scan inputs swapped, or one cut."""
    cells = json.loads(Path(args.cells).read_text())
    modules = read_netlists([args.netlist])
    tracer = Tracer(modules, cells)
    _, flops, _ = tracer.trace(args.top, f'scan_out[{args.chain}]', {})
    flops.reverse()
    text = Path(args.netlist).read_text()

    def statement(instance):
        name = re.escape(instance) + (r'\s' if instance.startswith('\\') else r'\b')
        match = re.search(r'\n\s*\w+\s+' + name + r'\s*\(.*?\);', text, re.S)
        if not match:
            raise SystemExit(f'instance {instance} not found')
        return match

    def scan_input(match):
        return re.search(r'\.SI\(([^)]*)\)', match.group(0))

    first, second = flops[args.first], flops[args.second]
    one, two = statement(first), statement(second)
    net_one, net_two = scan_input(one).group(1), scan_input(two).group(1)
    if args.fault == 'swap':
        edits = [(one, net_two), (two, net_one)]
        print(f'chain {args.chain}: scan inputs of flops {args.first} and {args.second} swapped '
              f'({first.strip()}, {second.strip()})')
    else:
        edits = [(one, "1'b0")]
        print(f'chain {args.chain}: cut before flop {args.first} ({first.strip()})')
    for match, net in sorted(edits, key=lambda edit: -edit[0].start()):
        body = re.sub(r'\.SI\([^)]*\)', f'.SI({net})', match.group(0), count=1)
        text = text[:match.start()] + body + text[match.end():]
    Path(args.out).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('prepare')
    first.add_argument('--cells', required=True, help='cell functions from liberty_models.py')
    first.add_argument('--netlist', nargs='+', required=True)
    first.add_argument('--top', required=True)
    first.add_argument('--record', nargs='*', default=[], help='[OFFSET=]place log with the stitched lengths')
    first.add_argument('--chains-per-block', type=int, default=16)
    first.add_argument('--sources', nargs='+', required=True, help='files for the bench')
    first.add_argument('--out', required=True)
    second = commands.add_parser('judge')
    second.add_argument('--out', required=True)
    second.add_argument('--log', required=True)
    second.add_argument('--status', required=True)
    second.add_argument('--label', required=True)
    third = commands.add_parser('plant')
    third.add_argument('--cells', required=True)
    third.add_argument('--netlist', required=True)
    third.add_argument('--top', required=True)
    third.add_argument('--fault', choices=['swap', 'cut'], required=True)
    third.add_argument('--chain', type=int, default=3)
    third.add_argument('--first', type=int, default=40)
    third.add_argument('--second', type=int, default=90)
    third.add_argument('--out', required=True)
    fourth = commands.add_parser('summary')
    fourth.add_argument('folders', nargs='+')
    args = parser.parse_args()
    if args.command == 'plant':
        plant(args)
    elif args.command == 'summary':
        summary(args)
    elif args.command == 'prepare':
        try:
            prepare(args)
        except (ValueError, KeyError, OSError) as error:
            Path(args.out).mkdir(parents=True, exist_ok=True)
            (Path(args.out) / 'problems.txt').write_text(f'cannot read the netlist: {error}\n')
            print(f'cannot read the netlist: {error}')
    else:
        judge(args)


if __name__ == '__main__':
    main()
