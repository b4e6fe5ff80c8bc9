#!/usr/bin/env python3
"""Functional patch from the base layout's netlist to a new synthesized netlist."""

import argparse
import json
import random
import re
import sys
from functools import lru_cache
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'scripts'))
from liberty_models import expression, read_cells, read_text  # noqa: E402
from scan_shift import read_netlists  # noqa: E402

WIDTH = 16384
SCAN_PORTS = {'scan_out'}
TIE = {0: ('TIELOx1_ASAP7_75t_R', 'L'), 1: ('TIEHIx1_ASAP7_75t_R', 'H')}
INVERTER = ('INVx2_ASAP7_75t_R', 'A', 'Y')
PORT_BUFFER = ('BUFx4_ASAP7_75t_R', 'A', 'Y')


def odb_name(name):
    """The database spells an escaped Verilog name without the backslash and with its brackets escaped."""
    if name.startswith('\\'):
        return re.sub(r'([\[\]])', r'\\\1', name[1:])
    return name


def register_key(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name.lstrip('\\'))


# LIBRARY

class Library:
    def __init__(self, paths):
        self.cells = read_cells(paths)
        self.bus_direction = {}
        for path in paths:
            text = read_text(path)
            for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
                start = cell.end()
                end = text.find('\n  cell', start)
                body = text[start:end if end > 0 else len(text)]
                for bus in re.finditer(r'\bbus\s*\(\s*(\w+)\s*\)\s*\{', body):
                    direction = re.search(r'direction\s*:\s*(\w+)', body[bus.end():])
                    if direction:
                        self.bus_direction[(cell.group(1), bus.group(1))] = direction.group(1)
        self.compiled = {}

    def kind(self, cell):
        info = self.cells.get(cell)
        if info is None or 'bus' in info['other']:
            return 'macro'
        if info['ffs']:
            return 'flop'
        if info['other']:
            return 'gate'
        return 'logic'

    def direction(self, cell, pin):
        info = self.cells.get(cell)
        if info and pin in info['pins']:
            return info['pins'][pin].get('direction')
        return self.bus_direction.get((cell, pin))

    def outputs(self, cell):
        return [pin for pin, info in self.cells[cell]['pins'].items() if info.get('direction') == 'output']

    def function(self, cell, pin, mask):
        key = (cell, pin)
        if key not in self.compiled:
            info = self.cells[cell]
            text = expression(info['pins'][pin]['function'])
            text = text.replace("1'b0", '0').replace("1'b1", 'MASK')
            names = sorted(set(re.findall(r'[A-Za-z_]\w*', text)) - {'MASK'})
            source = f'lambda {", ".join(names)}: ({text}) & MASK' if names else f'lambda: ({text}) & MASK'
            self.compiled[key] = (names, eval(source, {'MASK': mask}))
        return self.compiled[key]

    def state(self, cell, register, mask):
        """Values of a flop's state variables when it holds the register value, in functional mode."""
        ff = self.cells[cell]['ffs'][0]
        text = expression(ff['next_state']).replace("1'b0", '0').replace("1'b1", 'MASK')
        names = set(re.findall(r'[A-Za-z_]\w*', text)) - {'MASK'}
        values = {name: 0 for name in names}
        values['D'] = register
        value = eval(text, {'MASK': mask}, values) & mask
        first, second = ff['names'][:2]
        return {first: value, second: ~value & mask}


# NETLIST

class Netlist:
    """One flat module as single-bit connections: cells[name] = [master, {pin: net}]."""

    def __init__(self, path, top, library):
        module = read_netlists([path])[top]
        self.library = library
        self.inputs, self.outputs = [], []
        for name, (direction, msb, lsb) in module.ports.items():
            bits = [name] if msb is None else [f'{name}[{i}]' for i in range(min(msb, lsb), max(msb, lsb) + 1)]
            (self.inputs if direction == 'input' else self.outputs).extend(bits)
        self.alias = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.alias[left] = right
        self.cells = {}
        for master, name, pins in module.instances:
            bits = {}
            for pin, nets in pins.items():
                if len(nets) == 1:
                    bits[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        bits[f'{pin}[{len(nets) - 1 - index}]'] = net
            self.cells[name] = [master, bits]
        self.index()

    def pin_direction(self, master, pin):
        return self.library.direction(master, pin.split('[')[0])

    def index(self):
        self.driver, self.loads = {}, {}
        for bit in self.inputs:
            self.driver[bit] = ('port', bit)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.pin_direction(master, pin) == 'output':
                    self.driver[net] = ('cell', name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for bit in self.outputs:
            self.loads.setdefault(self.resolve(bit), []).append(('port', bit))

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def kind(self, name):
        return self.library.kind(self.cells[name][0])

    def registers(self):
        return {register_key(name): name for name in self.cells if self.kind(name) == 'flop'}


# SIMULATION
# Cut points take random words: register values by register name, ports by name and the outputs of
# clock gates and macros by instance and pin. Every input port is random, scan_en and scan_mode too,
# so that two nets match only as the same function of the functional and the test inputs.

@lru_cache(maxsize=None)
def bus_words(group, seed):
    """One value a word for a bus of cut points. Half of the words are uniform, the rest small
    numbers, their complements or single bits, so that decodes of register addresses and other
    constants are hit."""
    generator = numpy.random.default_rng(list(f'{seed}/{group}'.encode()))
    uniform = generator.integers(0, 1 << 63, WIDTH, dtype=numpy.uint64) * 2 + generator.integers(0, 2, WIDTH, dtype=numpy.uint64)
    small = generator.integers(0, 64, WIDTH, dtype=numpy.uint64)
    single = numpy.left_shift(numpy.uint64(1), generator.integers(0, 64, WIDTH, dtype=numpy.uint64))
    mode = generator.integers(0, 10, WIDTH)
    words = numpy.where(mode < 4, uniform, numpy.where(mode < 7, small, numpy.where(mode < 8, ~small,
                        numpy.where(mode < 9, single, small & numpy.uint64(15)))))
    return words


def cut_value(key, seed, mask):
    match = re.match(r'(.*)\[(\d+)\]$', key[-1])
    group, bit = (key[:-1] + (match.group(1),), int(match.group(2))) if match else (key, 0)
    if bit >= 64:
        return random.Random(f'{seed}/{key}').getrandbits(WIDTH) & mask
    bits = ((bus_words(str(group), seed) >> numpy.uint64(bit)) & numpy.uint64(1)).astype(numpy.uint8)
    return int.from_bytes(numpy.packbits(bits, bitorder='little').tobytes(), 'little') & mask


def simulate(netlist, seed, zero=()):
    """Values of every net as a function of the net name. Registers named in zero hold 0."""
    mask = (1 << WIDTH) - 1
    library = netlist.library
    values = {"1'b0": 0, "1'b1": mask}
    for bit in netlist.inputs:
        values[bit] = cut_value(('port', bit), seed, mask)
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == 'flop':
            key = register_key(name)
            state = library.state(master, 0 if key in zero else cut_value(('register', key), seed, mask), mask)
            for pin in library.outputs(master):
                names, function = library.function(master, pin, mask)
                if pin in pins:
                    values[pins[pin]] = function(*(state[n] for n in names))
        elif kind in ('macro', 'gate'):
            for pin, net in pins.items():
                if netlist.pin_direction(master, pin) == 'output':
                    values[net] = cut_value(('pin', name.lstrip('\\'), pin), seed, mask)

    def value(net):
        stack = [net]
        while stack:
            current = netlist.resolve(stack[-1])
            if current in values:
                values[stack.pop()] = values[current]
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                continue
            _, name, pin = driver
            master, pins = netlist.cells[name]
            names, function = library.function(master, pin, mask)
            missing = [pins[n] for n in names if netlist.resolve(pins[n]) not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = function(*(values[netlist.resolve(pins[n])] for n in names))
        return values[netlist.resolve(net)]

    return value


def endpoints(netlist):
    """Pins whose value the next state depends on: register data, clock gate and macro inputs, outputs."""
    found = {}
    library = netlist.library
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == 'logic':
            continue
        for pin, net in pins.items():
            base_pin = pin.split('[')[0]
            if netlist.pin_direction(master, pin) != 'input':
                continue
            info = library.cells.get(master, {'pins': {}})['pins'].get(base_pin, {})
            if info.get('clock') == 'true' or base_pin in ('SE', 'SI') and kind == 'flop':
                continue
            key = ('register', register_key(name), pin) if kind == 'flop' else ('pin', name.lstrip('\\'), pin)
            found[key] = (name, pin, net)
    for bit in netlist.outputs:
        if bit.split('[')[0] not in SCAN_PORTS:
            found[('port', bit)] = (None, bit, netlist.resolve(bit))
    return found


# PATCH

class Patch:
    def __init__(self, base, new, seed, rewire):
        self.base, self.new = base, new
        self.mask = (1 << WIDTH) - 1
        self.seed = seed
        self.rewire = rewire
        self.base_value = simulate(base, seed)
        self.new_value = simulate(new, seed)
        # Other words that a match must agree on too, and those of the nets that the patch makes.
        self.base_extra = [simulate(base, other) for other in PAIR_SEEDS]
        self.new_extra = [simulate(new, other) for other in PAIR_SEEDS]
        self.extra_made = {}
        self.added, self.nets, self.connect, self.removed = {}, [], [], []
        self.flops = []
        self.made = {}
        self.alternatives = {}
        self.count = 0
        self.base_registers = base.registers()

        self.original = {name: [master, dict(pins)] for name, (master, pins) in base.cells.items()}
        self.index_base()

    def index_base(self):
        """Base nets by their value, ports and clock nets left out, and the loads of each net."""
        base = self.base
        clock_nets = {net for name, (master, pins) in base.cells.items() for pin, net in pins.items()
                      if base.library.cells.get(master, {'pins': {}})['pins'].get(pin, {}).get('clock') == 'true'}
        self.table = {}
        for net, driver in base.driver.items():
            if driver[0] != 'cell' or net in clock_nets:
                continue
            if base.kind(driver[1]) in ('macro', 'gate') and base.cells[driver[1]][0].startswith('ICG'):
                continue
            # Hold buffers and the links of the scan chains carry a register's value too, but late
            # and along the chain, so a new cell never takes its input from them.
            loads = base.loads.get(net, [])
            if driver[1].lstrip('\\').startswith('hold') or loads and all(pin == 'SI' for _, pin in loads):
                continue
            self.table.setdefault(self.base_value(net), []).append(net)
        self.load_count = {net: len(loads) for net, loads in base.loads.items()}

    def fresh_net(self):
        self.count += 1
        name = f'eco_n{self.count}'
        self.nets.append(name)
        return name

    def add_cell(self, master, pins):
        name = f'eco_{len(self.added) + 1}'
        self.added[name] = {'master': master, 'pins': pins}
        for pin, net in pins.items():
            if self.base.library.direction(master, pin) != 'output':
                self.load_count[net] = self.load_count.get(net, 0) + 1
        return name

    @staticmethod
    def skewed(word):
        """A word with few ones or few zeros says little, so such a net is copied, not matched."""
        ones = bin(word).count('1')
        return min(ones, WIDTH - ones) < WIDTH // 256

    def extra(self, net):
        if net in self.extra_made:
            return self.extra_made[net]
        return tuple(value(net) for value in self.base_extra)

    def source(self, net):
        """The net that a chain of buffers and inverters starts from, and its inversion."""
        inverted = False
        for _ in range(64):
            driver = self.base.driver.get(self.base.resolve(net))
            if driver is None or driver[0] != 'cell':
                break
            master, pins = self.base.cells[driver[1]]
            if master.startswith(('BUF', 'HB')) and 'A' in pins:
                net = pins['A']
            elif master.startswith('INV') and 'A' in pins:
                net, inverted = pins['A'], not inverted
            else:
                break
        return self.base.resolve(net), inverted

    def pick(self, candidates):
        """The least loaded of the base nets with one function. Those that the same net drives
        through buffers and inverter pairs are kept as its alternatives, so that the layout can
        take the one whose driver lies nearest. Nets that only simulate alike are not: they may
        differ in a case that the random words miss."""
        net = min(candidates, key=lambda net: (self.load_count.get(net, 0), net))
        if not net.startswith('eco_'):
            origin = self.source(net)
            others = sorted(other for other in candidates
                            if other != net and not other.startswith('eco_') and self.source(other) == origin)
            if others:
                self.alternatives[net] = others
        return net

    def base_net(self, new_net):
        """A base net with the new net's function, made from new cells where none exists."""
        new_net = self.new.resolve(new_net)
        if new_net in self.made:
            return self.made[new_net]
        word = self.new_value(new_net)
        if new_net.startswith("1'b"):
            constant = int(new_net[-1])
            if ('tie', constant) not in self.made:
                master, pin = TIE[constant]
                net = self.fresh_net()
                self.add_cell(master, {pin: net})
                self.made[('tie', constant)] = net
            self.made[new_net] = self.made[('tie', constant)]
            return self.made[new_net]
        skewed = self.skewed(word)
        want = tuple(value(new_net) for value in self.new_extra)
        inverse = tuple(~other & self.mask for other in want)
        same = [net for net in self.table.get(word, []) if self.extra(net) == want]
        opposite = [net for net in self.table.get(~word & self.mask, []) if self.extra(net) == inverse]
        if same and not skewed:
            net = self.pick(same)
        elif opposite and not skewed:
            master, input_pin, output_pin = INVERTER
            net = self.fresh_net()
            self.add_cell(master, {input_pin: self.pick(opposite), output_pin: net})
            self.table[word] = [net]
            self.extra_made[net] = want
        else:
            driver = self.new.driver.get(new_net)
            if driver is None or driver[0] != 'cell' or self.new.kind(driver[1]) != 'logic':
                raise SystemExit(f'no base net for {new_net}, driven by {driver}')
            master, pins = self.new.cells[driver[1]]
            net = self.fresh_net()
            self.made[new_net] = net
            connections = {}
            for pin, source in pins.items():
                if self.new.pin_direction(master, pin) == 'output':
                    connections[pin] = net if pin == driver[2] else None
                else:
                    connections[pin] = self.base_net(source)
            self.add_cell(master, {pin: value for pin, value in connections.items() if value is not None})
            self.table[word] = [net]
            self.extra_made[net] = want
        self.made[new_net] = net
        return net

    def compare(self, base_ends, new_ends, seeds=()):
        """Endpoints whose function changed. Each seed of seeds must agree too: after a rewiring an
        endpoint can differ on rare words only."""
        others = [(simulate(self.base, seed), simulate(self.new, seed)) for seed in seeds]
        changed = []
        for key, (name, pin, net) in sorted(new_ends.items(), key=lambda item: str(item[0])):
            if key in base_ends:
                if self.base_value(base_ends[key][2]) == self.new_value(net) and \
                        all(base(base_ends[key][2]) == fresh(net) for base, fresh in others):
                    continue
            elif key[0] != 'register':
                raise SystemExit(f'{key} is new and is not a register')
            changed.append(key)
        return changed

    def substitute(self, changed, base_ends):
        """Rewires the base cones at the first nets that the change reaches.

        With the new registers held at 0 the new netlist mostly computes the old functions, so a new
        net that differs from every base net but then equals one marks where the change enters an
        old cone. The new cell is copied there and takes over that base net's loads in the changed
        cones, and the rest of the old cone carries the change on to the registers."""
        base, new = self.base, self.new
        new_registers = {key for key in new.registers() if key not in self.base_registers}
        old_value = simulate(new, self.seed, zero=new_registers)

        cone, stack = set(), [base_ends[key][2] for key in changed if key in base_ends]
        while stack:
            driver = base.driver.get(base.resolve(stack.pop()))
            if driver is None or driver[0] != 'cell' or base.kind(driver[1]) != 'logic' or driver[1] in cone:
                continue
            cone.add(driver[1])
            master, pins = base.cells[driver[1]]
            stack.extend(net for pin, net in pins.items() if base.pin_direction(master, pin) == 'input')
        cone_nets = {net for name in cone for pin, net in base.cells[name][1].items()
                     if base.pin_direction(base.cells[name][0], pin) == 'output'}

        # A pair must hold on other words as well: the release run's rewiring matched a net of the
        # reordering depth that differs on rare words only.
        checks = [(simulate(new, seed, zero=new_registers), simulate(base, seed)) for seed in PAIR_SEEDS]
        pairs = {}
        for net, driver in new.driver.items():
            if driver[0] != 'cell' or new.kind(driver[1]) != 'logic':
                continue
            word, old = self.new_value(net), old_value(net)
            if word == old or word in self.table or self.skewed(old):
                continue
            candidates = [b for b in self.table.get(old, []) if b in cone_nets
                          and all(old_other(net) == base_other(b) for old_other, base_other in checks)]
            if candidates:
                pairs[net] = candidates

        def single_input(net):
            driver = base.driver.get(net)
            master = base.cells[driver[1]][0]
            return sum(base.pin_direction(master, pin) == 'input' for pin in base.cells[driver[1]][1]) == 1

        moves = []
        for net in sorted(pairs):
            master, pins = new.cells[new.driver[net][1]]
            if any(new.resolve(source) in pairs for pin, source in pins.items()
                   if new.pin_direction(master, pin) == 'input'):
                continue
            sources = [b for b in pairs[net] if not single_input(b)] or pairs[net]
            old_net = min(sources)
            target = self.base_net(net)
            for name, pin in base.loads.get(old_net, []):
                if name in cone:
                    moves.append((name, pin, old_net, target))
        # A move whose new net already depends on the load's own output would close a loop: such
        # loads keep their old net, and the plain copy then serves their endpoints.
        added_driver = {}
        for cell_name, cell in self.added.items():
            for pin, net in cell['pins'].items():
                if base.library.direction(cell['master'], pin) == 'output':
                    added_driver[net] = cell_name

        def fan_in(net):
            cells, stack, seen = set(), [net], set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in added_driver:
                    cell = self.added[added_driver[current]]
                    stack.extend(source for pin, source in cell['pins'].items()
                                 if base.library.direction(cell['master'], pin) != 'output')
                    continue
                driver = base.driver.get(base.resolve(current))
                if driver is None or driver[0] != 'cell' or base.kind(driver[1]) != 'logic':
                    continue
                cells.add(driver[1])
                master, pins = base.cells[driver[1]]
                stack.extend(source for pin, source in pins.items() if base.pin_direction(master, pin) == 'input')
            return cells

        reach = {}
        kept = []
        for move in moves:
            name, pin, old_net, target = move
            if target not in reach:
                reach[target] = fan_in(target)
            if name in reach[target]:
                continue
            kept.append(move)
        if len(kept) < len(moves):
            print(f'{len(moves) - len(kept)} rewired pins would close a loop and keep their nets')
        moves = kept
        for name, pin, old_net, target in moves:
            base.cells[name][1][pin] = target
            self.connect.append({'inst': name, 'pin': pin, 'net': target})
            if old_net not in self.old_nets:
                self.old_nets.append(old_net)
        for name, cell in self.added.items():
            base.cells[name] = [cell['master'], dict(cell['pins'])]
        for flop in self.flops:
            base.cells[flop['name']] = [flop['master'], {flop['output']: flop['net']}]
        base.index()
        self.base_value = simulate(base, self.seed)
        self.base_extra = [simulate(base, other) for other in PAIR_SEEDS]
        self.extra_made = {}
        self.index_base()
        self.made = {}
        print(f'rewired {len(moves)} pins at {len({move[2] for move in moves})} base nets, '
              f'{len(self.added)} cells so far')

    def disconnect(self, net):
        self.load_count[net] = self.load_count.get(net, 0) - 1
        if net in self.old_nets:
            return
        self.old_nets.append(net)

    def build(self):
        base, new = self.base, self.new
        base_ends = endpoints(base)
        new_ends = endpoints(new)
        self.old_nets = []
        missing = [key for key in base_ends if key not in new_ends and key[0] != 'port']

        # NEW REGISTERS
        # They are cut points of the cones, so they exist before any cone is copied.
        clock_root = {}
        for name, (master, pins) in new.cells.items():
            if new.kind(name) == 'flop':
                net = pins.get('CLK')
                clock_root.setdefault(net, []).append(register_key(name))
        for key, name in sorted(new.registers().items()):
            if key in self.base_registers:
                continue
            master, pins = new.cells[name]
            scan_master = re.sub(r'^DFFHQN?x(\d)', r'SDFHx\1', master)
            if scan_master == master or scan_master not in base.library.cells:
                raise SystemExit(f'register {key}: no scan flop for {master}')
            mask = self.mask
            state = base.library.state(scan_master, cut_value(('register', key), self.seed, mask), mask)
            output = base.library.outputs(scan_master)[0]
            names, function = base.library.function(scan_master, output, mask)
            net = self.fresh_net()
            self.table[function(*(state[n] for n in names))] = [net]
            self.extra_made[net] = tuple(
                function(*(base.library.state(scan_master, cut_value(('register', key), other, mask), mask)[n]
                           for n in names)) for other in PAIR_SEEDS)
            peers = [self.base_registers[peer] for peer in clock_root.get(pins.get('CLK'), [])
                     if peer in self.base_registers]
            if not peers:
                raise SystemExit(f'register {key}: no base register on its clock')
            self.flops.append({'name': name, 'master': scan_master, 'output': output, 'net': net,
                               'data': pins['D'], 'peers': peers})

        # CHANGED ENDPOINTS
        changed = self.compare(base_ends, new_ends)
        if self.rewire:
            self.substitute(changed, base_ends)
            base_ends = endpoints(base)
            changed = self.compare(base_ends, new_ends, PAIR_SEEDS)
        for flop in self.flops:
            flop['data'] = self.base_net(flop['data'])
        for key in changed:
            if key[0] == 'register' and key[1] not in self.base_registers:
                continue
            name, pin, net = new_ends[key]
            target = self.base_net(net)
            base_name, base_pin, base_net = base_ends[key]
            if key[0] == 'port':
                driver = base.driver.get(base_net)
                master, pins = base.cells[driver[1]]
                if not master.startswith('BUF'):
                    raise SystemExit(f'output {pin} is not driven by a buffer')
                base_name, base_pin, base_net = driver[1], 'A', pins['A']
            self.disconnect(base_net)
            self.connect.append({'inst': base_name, 'pin': base_pin, 'net': target})
            self.load_count[target] = self.load_count.get(target, 0) + 1

        # DEAD CELLS
        # Logic left without loads after the reconnections, back to the cut points.
        dead = []
        queue = list(self.old_nets)
        while queue:
            net = queue.pop()
            if self.load_count.get(net, 0) > 0 or net in base.outputs or net in base.inputs:
                continue
            driver = base.driver.get(net)
            if driver is None or driver[0] != 'cell' or base.kind(driver[1]) != 'logic' or driver[1] in dead:
                continue
            master, pins = base.cells[driver[1]]
            outputs = [pins[pin] for pin in pins if base.pin_direction(master, pin) == 'output']
            if any(self.load_count.get(output, 0) > 0 or output in base.outputs for output in outputs):
                continue
            dead.append(driver[1])
            for pin, source in pins.items():
                if base.pin_direction(master, pin) == 'input':
                    self.load_count[source] = self.load_count.get(source, 0) - 1
                    queue.append(source)
        self.removed = [name for name in dead if name not in self.added]
        for name in dead:
            self.added.pop(name, None)
        self.connect = [edit for edit in self.connect if edit['inst'] not in dead]
        return changed, missing

    def check(self, seed):
        """The base netlist with the patch applied, simulated from other random words against the new one."""
        base = self.base
        base.cells = {name: [master, dict(pins)] for name, (master, pins) in self.original.items()}
        for name in self.removed:
            del base.cells[name]
        for edit in self.connect:
            base.cells[edit['inst']][1][edit['pin']] = edit['net']
        for name, cell in self.added.items():
            base.cells[name] = [cell['master'], dict(cell['pins'])]
        for flop in self.flops:
            base.cells[flop['name']] = [flop['master'], {'D': flop['data'], flop['output']: flop['net']}]
        base.index()
        patched = simulate(base, seed)
        fresh = simulate(self.new, seed)
        base_ends = endpoints(base)
        wrong = [key for key, (_, _, net) in endpoints(self.new).items()
                 if key not in base_ends or patched(base_ends[key][2]) != fresh(net)]
        return wrong


SEED = 1
PAIR_SEEDS = (3, 5)
CHECK_SEEDS = (2, 17, 23, 31, 47)


def tcl(value):
    """The edit list as a Tcl value, for a layout tool without a JSON reader."""
    if isinstance(value, dict):
        return '{' + ' '.join(f'{tcl(key)} {tcl(item)}' for key, item in value.items()) + '}'
    if isinstance(value, list):
        return '{' + ' '.join(tcl(item) for item in value) + '}'
    return '{' + str(value) + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='netlist of the routed base layout')
    parser.add_argument('--new', required=True, help='netlist synthesized from the new RTL')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    new = Netlist(args.new, args.top, library)

    # Both the rewired patch and the plain copy of every changed cone are built, and the smaller of
    # those that pass is taken. Each is checked on several sets of words: in the release run a
    # rewired patch passed the one set that it was checked on and differed from the new netlist at
    # a4_reorder[3] on two other sets, which sign-off's proof then found.
    passing = []
    for rewire in (True, False):
        base = Netlist(args.base, args.top, library)
        patch = Patch(base, new, SEED, rewire)
        changed, missing = patch.build()
        wrong = []
        for seed in CHECK_SEEDS:
            wrong = patch.check(seed)
            if wrong:
                break
        kind = 'rewired patch' if rewire else 'plain copy'
        if wrong:
            print(f'the {kind} leaves {len(wrong)} endpoints wrong on seed {seed}, such as {wrong[0]}')
            continue
        print(f'the {kind} passes with {len(patch.added)} cells')
        passing.append((len(patch.added), not rewire, patch, changed, missing))
    if not passing:
        raise SystemExit('no patch equals the new netlist on every set of words')
    _, _, patch, changed, missing = min(passing, key=lambda item: item[:2])
    wrong = []
    for key in missing:
        print(f'warning: {key} is in the base netlist only and stays')

    # The edit list names cells and nets as the database does.
    edits = {
        'nets': patch.nets,
        'cells': {name: {'master': cell['master'], 'pins': {pin: odb_name(net) for pin, net in cell['pins'].items()}}
                  for name, cell in patch.added.items()},
        'flops': [dict(flop, name=odb_name(flop['name']), data=odb_name(flop['data']),
                       peers=[odb_name(peer) for peer in flop['peers']]) for flop in patch.flops],
        'connect': [{'inst': odb_name(edit['inst']), 'pin': edit['pin'], 'net': odb_name(edit['net'])}
                    for edit in patch.connect],
        'remove': [odb_name(name) for name in patch.removed],
        'changed': [' '.join(str(part) for part in key) for key in changed],
        'alternatives': {odb_name(net): [odb_name(other) for other in others]
                         for net, others in sorted(patch.alternatives.items())},
    }
    print(f'changed endpoints {len(changed)}, new registers {len(patch.flops)}, cells added {len(patch.added)}, '
          f'cells removed {len(patch.removed)}, reconnected pins {len(patch.connect)}')
    for key in changed[:40]:
        print(f'  changed {" ".join(str(part) for part in key)}')
    if wrong:
        for key in wrong[:20]:
            print(f'  differs after the patch: {key}')
        raise SystemExit(f'{len(wrong)} endpoints differ from the new netlist after the patch')
    print('every endpoint of the patched netlist equals the new netlist on fresh random words')
    Path(args.output).write_text(json.dumps(edits, indent=1) + '\n')
    Path(args.output).with_suffix('.tcl').write_text(f'set edits {tcl(edits)}\n')


if __name__ == '__main__':
    main()
