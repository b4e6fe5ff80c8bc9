#!/usr/bin/env python3
"""Hand patch of the ECO on the base layout's spare cells."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from derive import (Library, Netlist, PAIR_SEEDS, endpoints, odb_name, register_key,  # noqa: E402
                    simulate, tcl)
from scan_shift import read_netlists  # noqa: E402

SEED = 1
CHECK_SEEDS = (2, 17, 23, 31, 47)

# INPUTS OF THE PATCH
# Registers of the base revision, by their RTL names; a3_filter is filter_t, whose thr field is
# bits 63:58 and ecn_frac bits 53:46.
REGISTERS = {
    'sack_q': [f'u_events.sack_q[{i}]' for i in range(16)],
    'ecn_q': [f'u_events.ecn_q[{i}]' for i in range(16)],
    'base_psn_q': [f'u_events.base_psn_q[{i}]' for i in range(4)],
    'a3_hit': ['u_state.a3_hit'],
    'a3_thr': [f'u_state.a3_filter[{58 + i}]' for i in range(6)],
    'a4_thr': [f'u_discriminator.a4_thr[{i}]' for i in range(6)],
    'held_step': [f'u_discriminator.held_step[{i}]' for i in range(6)],
    'held_min': [f'u_discriminator.held_min[{i}]' for i in range(6)],
    'held_max': [f'u_discriminator.held_max[{i}]' for i in range(6)],
    'a3_ecn_frac': [f'u_state.a3_filter[{46 + i}]' for i in range(8)],
    'a4_ecn_frac': [f'u_filter.a4_ecn_frac[{i}]' for i in range(8)],
    'access_addr': [f'u_bridge.addr_q[{i}]' for i in range(13)],
    'access_wdata': [f'u_bridge.wdata_q[{i}]' for i in range(8)],
    'thr_min': [f'u_reg_port.thr_min[{i}]' for i in range(6)],
    'thr_max': [f'u_reg_port.thr_max[{i}]' for i in range(6)],
    'thr_step': [f'u_reg_port.thr_step[{i}]' for i in range(6)],
}

# Registers whose data the patch takes and then drives: input, output, register.
DATA_PINS = {
    'deep': ('deep_d', [f'u_state.a3_deep[{i}]' for i in range(16)]),
    'hole_depth': ('hole_depth_d', [f'u_discriminator.a4_hole_depth[{i}]' for i in range(64)]),
    'thr_full': ('thr_d', [f'u_discriminator.a4_thr[{i}]' for i in range(6)]),
    'over_full': ('over_d', [f'u_discriminator.a4_over_whole[{i}]' for i in range(16)]),
    'rdata_hold': ('rdata_hold_d', [f'u_bridge.rdata_hold_q[{i}]' for i in range(8)]),
}

# Nets that the probe keeps, found by value: input, output whose value takes the net's loads.
NETS = {
    'candidate': ('candidate_d', [f'u_discriminator.candidate[{i}]' for i in range(16)]),
    'raise_early': (None, ['u_discriminator.raise_early']),
    'raise_ahead': (None, ['u_discriminator.raise_ahead']),
    'rst_core_n': (None, ['rst_core_n']),
    'access_valid': (None, ['access_valid']),
}

# New registers on spare flops: width, the base register beside which each bit goes, and the
# spare groups' clock that it needs (the settings' gated clock for ECN_LIMIT).
NEW_REGISTERS = {
    'a1_ecn_slot': (16, 'u_events.a1_sack_slot[{}]', 'clk'),
    'a2_ecn_slot': (16, 'u_state.a2_sack_slot[{}]', 'clk'),
    'a3_ecn_slot': (16, 'u_state.a3_deep[{}]', 'clk'),
    'half_floor': (8, 'u_discriminator.raise_floor[{}]', 'clk'),
    'half_ceiling': (8, 'u_discriminator.raise_ceiling[{}]', 'clk'),
    'ecn_limit': (8, 'u_reg_port.replay_timeout[{}]', 'settings'),
}
# The RTL name of each new register bit, as the ECO's synthesized netlist names it.
RTL_NAMES = {
    'a1_ecn_slot': 'u_events.a1_ecn_slot[{}]',
    'a2_ecn_slot': 'u_state.a2_ecn_slot[{}]',
    'a3_ecn_slot': 'u_state.a3_ecn_slot[{}]',
    'half_floor': 'u_discriminator.half_floor[{}]',
    'half_ceiling': 'u_discriminator.half_ceiling[{}]',
    'ecn_limit': 'u_reg_port.ecn_limit[{}]',
}


def load_base(path, library):
    return Netlist(path, 'ldr_slice', library)


def flop_of(netlist, key):
    registers = netlist.registers()
    if key not in registers:
        raise SystemExit(f'no register {key} in the base netlist')
    return registers[key]


def spare_flops(netlist):
    return sorted(name for name, (master, _) in netlist.cells.items()
                  if name.startswith('spare_g') and netlist.kind(name) == 'flop')


def source(netlist, net):
    """The net that a chain of buffers and inverters starts from, and whether the net inverts it."""
    inverted = False
    for _ in range(64):
        driver = netlist.driver.get(netlist.resolve(net))
        if driver is None or driver[0] != 'cell':
            break
        master, pins = netlist.cells[driver[1]]
        if master.startswith(('BUF', 'HB')) and 'A' in pins:
            net = pins['A']
        elif master.startswith('INV') and 'A' in pins:
            net, inverted = pins['A'], not inverted
        else:
            break
    return netlist.resolve(net), inverted


def fan_in(netlist, nets):
    """Nets of the logic cones behind the nets, up to registers, ports and macros."""
    seen, stack = set(), list(nets)
    while stack:
        net = netlist.resolve(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] != 'cell' or netlist.kind(driver[1]) != 'logic':
            continue
        master, pins = netlist.cells[driver[1]]
        stack.extend(n for pin, n in pins.items() if netlist.pin_direction(master, pin) != 'output')
    return seen


def fan_out(netlist, nets):
    """Nets of the logic that the nets feed, up to registers, ports and macros."""
    seen, stack = set(), list(nets)
    while stack:
        net = netlist.resolve(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        for load, _ in netlist.loads.get(net, []):
            if load == 'port' or netlist.kind(load) != 'logic':
                continue
            master, pins = netlist.cells[load]
            stack.extend(n for pin, n in pins.items() if netlist.pin_direction(master, pin) == 'output')
    return seen


# TAPS

def find_taps(base, probe):
    """Every input bit of the patch as (net, inverted), every output bit as its destinations."""
    mask = (1 << 16384) - 1
    base_value = simulate(base, SEED)
    probe_value = simulate(probe, SEED)
    base_extra = [simulate(base, seed) for seed in PAIR_SEEDS]
    probe_extra = [simulate(probe, seed) for seed in PAIR_SEEDS]
    table = {}
    clock_nets = {net for name, (master, pins) in base.cells.items() for pin, net in pins.items()
                  if base.library.cells.get(master, {'pins': {}})['pins'].get(pin, {}).get('clock') == 'true'}
    for net, driver in base.driver.items():
        if net in clock_nets:
            continue
        table.setdefault(base_value(net), []).append(net)

    inputs, outputs = {}, {}
    for port, keys in REGISTERS.items():
        for index, key in enumerate(keys):
            flop = flop_of(base, key)
            inputs[(port, index)] = (base.cells[flop][1]['QN'], True)
    for port, (out_port, keys) in DATA_PINS.items():
        for index, key in enumerate(keys):
            flop = flop_of(base, key)
            inputs[(port, index)] = (base.cells[flop][1]['D'], False, (flop, 'D'))
            outputs[(out_port, index)] = [('pin', flop, 'D', False)]
    for port, (out_port, names) in NETS.items():
        for index, name in enumerate(names):
            # A kept bus bit is an escaped scalar in the netlist.
            spelled = [spelling for spelling in (name, '\\' + name) if probe.resolve(spelling) in probe.driver]
            if not spelled:
                raise SystemExit(f'the probe netlist has no driven net {name}')
            name = spelled[0]
            word = probe_value(name)
            want = tuple(value(name) for value in probe_extra)
            inverse = tuple(~w & mask for w in want)
            same = [net for net in table.get(word, []) if tuple(v(net) for v in base_extra) == want]
            opposite = [net for net in table.get(~word & mask, []) if tuple(v(net) for v in base_extra) == inverse]
            if not same and not opposite:
                raise SystemExit(f'no base net has the value of {name}')
            # The net that the buffers and inverters of the function start from: its loads move, and
            # the copies behind it follow. With several such nets, each one's loads move.
            family = [(net, False) for net in same] + [(net, True) for net in opposite]
            roots = set()
            for net, inverted in family:
                start, flips = source(base, net)
                roots.add((start, inverted != flips))
            roots = sorted(roots)
            if any(root not in set(family) for root in roots):
                raise SystemExit(f'{name}: a chain of its copies starts from a net of another function')
            inputs[(port, index)] = roots[0]
            if out_port:
                outputs[(out_port, index)] = [('loads', net, None, inverted) for net, inverted in roots]
    # TERMS OF THE CANDIDATES
    # Synthesis may read a product term of a candidate in the pick beside the candidate itself, such
    # as a4_reorder's cone reading a term of slot 7 in the base revision. Each such term lies in the
    # cone of a4_reorder, outside the fan-out of the candidate nets, and implies its candidate on
    # every word; the first of them in the cone is masked as well, at most one a slot.
    cone = fan_in(base, [base.cells[flop_of(base, f'u_discriminator.a4_reorder[{i}]')][1]['D'] for i in range(4)])
    roots = [inputs[('candidate', s)][0] for s in range(16)]
    reached = fan_out(base, roots)
    words = [(probe_value(name), [value(name) for value in probe_extra])
             for name in ('\\u_discriminator.candidate[%d]' % s for s in range(16))]
    terms = {}
    for net in sorted(cone - reached):
        driver = base.driver.get(net)
        if driver is None or driver[0] != 'cell' or base.kind(driver[1]) != 'logic':
            continue
        word = base_value(net)
        if not word:
            continue
        for slot, (candidate, extra) in enumerate(words):
            if word & ~candidate & mask == 0 and all(base_extra[i](net) & ~extra[i] & mask == 0
                                                     for i in range(len(extra))):
                terms.setdefault(slot, set()).add(net)
    for slot, nets in sorted(terms.items()):
        first = [net for net in nets if not (fan_in(base, [net]) - {net}) & nets]
        if len(first) != 1:
            raise SystemExit(f'candidate {slot} has {len(first)} first terms in the pick: {sorted(first)}')
        inputs[('candidate_term', slot)] = (first[0], False)
        outputs[('candidate_term_d', slot)] = [('loads', first[0], None, False)]
        print(f'taps: the pick reads a term of candidate {slot} beside it: {first[0]}')
    for slot in range(16):
        inputs.setdefault(('candidate_term', slot), ("1'b0", False))

    # The new registers' values come from their spare flops' QN, which the map step names.
    for port, (width, _, _) in NEW_REGISTERS.items():
        for index in range(width):
            inputs[(port, index)] = (f'@flop {port} {index} QN', True)
            outputs[(f'{port}_d', index)] = [('flop', port, index, False)]
    return inputs, outputs


def write_wrapper(inputs, outputs, path):
    """A module whose ports are the taps, each in its polarity, around the hand-written patch."""
    ports, body = [], []
    widths = Counter()
    for port, index in list(inputs) + list(outputs):
        widths[port] = max(widths[port], index + 1)
    for name, width in sorted(widths.items()):
        body.append(f'  logic [{width - 1}:0] {name};')
    numbered = {}
    for count, ((port, index), (net, inverted, *data)) in enumerate(sorted(inputs.items())):
        if net == "1'b0":
            body.append(f"  assign {port}[{index}] = 1'b0;")
            continue
        ports.append(f'  input  logic i{count}')
        body.append(f'  assign {port}[{index}] = {"~" if inverted else ""}i{count};')
        numbered[f'i{count}'] = {'net': net, 'port': f'{port}[{index}]', 'inverted': inverted}
        if data:
            numbered[f'i{count}']['data'] = list(data[0])
    count = 0
    for (port, index), destinations in sorted(outputs.items()):
        for destination in destinations:
            inverted = destination[3]
            ports.append(f'  output logic o{count}')
            body.append(f'  assign o{count} = {"~" if inverted else ""}{port}[{index}];')
            numbered[f'o{count}'] = {'destination': list(destination), 'port': f'{port}[{index}]'}
            count += 1
    connections = ',\n'.join(f'    .{name}({name})' for name in sorted(widths))
    text = ['// Generated by flow/eco/hand_patch.py taps: the hand patch with its inputs and outputs at',
            '// the base layout\'s nets, in the polarity that each net has.',
            'module ldr_eco_patch_taps (', ',\n'.join(ports), ');', *body,
            '  ldr_eco_patch u_patch (', connections, '  );', 'endmodule', '']
    Path(path).write_text('\n'.join(text))
    return numbered


# CONSTRAINTS
# The patch is timed on one virtual clock: each input arrives when the base's net does, and each
# output is required when the base's pin needs it (the least over a net's loads), both as the base's
# sign-off timing gives them at SS. The new registers, whose spares are chosen later, launch and
# capture at the times of a typical register of the slice.
PATCH_CLOCK_PS = 2000.0
NEW_REGISTER_ARRIVAL_PS = 450.0
NEW_REGISTER_REQUIRED_PS = 1150.0
PATCH_MAX_FANOUT = 8


def write_constraints(args):
    numbered = json.loads(Path(args.ports).read_text())
    arrival, required = {}, {}
    for line in Path(args.times).read_text().splitlines():
        if line.startswith('#'):
            continue
        role, port, time = line.split()
        if role in ('net', 'data'):
            arrival[port] = float(time)
        else:
            required[port] = min(float(time), required.get(port, float('inf')))
    # Each tap is driven as by a small inverter, and no patch net takes more than eight loads, so
    # that synthesis buffers the wide selects (the rotator's) from the spare buffers. A limit of
    # four took 94 more spares, some of them 180 um away, and lost 400 ps on global routes.
    lines = ['# Generated by flow/eco/hand_patch.py constraints from the base layout\'s timing',
             f'create_clock -name patch -period {PATCH_CLOCK_PS:.0f}',
             'set_driving_cell -lib_cell INVx2_ASAP7_75t_L [all_inputs]',
             f'set_max_fanout {PATCH_MAX_FANOUT} [current_design]']
    for port, info in sorted(numbered.items(), key=lambda item: (item[0][0], int(item[0][1:]))):
        if port.startswith('i'):
            time = arrival.get(port, NEW_REGISTER_ARRIVAL_PS if info['net'].startswith('@') else None)
            if time is None:
                raise SystemExit(f'no arrival for {port} ({info["port"]})')
            lines.append(f'set_input_delay -clock patch {time:.1f} [get_ports {port}]')
        else:
            kind = info['destination'][0]
            time = required.get(port, NEW_REGISTER_REQUIRED_PS if kind == 'flop' else None)
            if time is None:
                raise SystemExit(f'no required time for {port} ({info["port"]})')
            lines.append(f'set_output_delay -clock patch {PATCH_CLOCK_PS - time:.1f} [get_ports {port}]')
    Path(args.sdc).write_text('\n'.join(lines) + '\n')


# MAP

def read_def_places(path):
    places, masters = {}, {}
    text = Path(path).read_text()
    section = text[text.index('COMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)(.*?);', section, re.S):
        name, master, rest = match.groups()
        where = re.search(r'\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', rest)
        if where:
            places[name] = (int(where.group(1)), int(where.group(2)))
            masters[name] = master
    return places, masters


def read_spare_groups(path):
    """Group prefix to unit and clock net, from the base layout's spare report."""
    groups = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith('#') or not line.strip():
            continue
        prefix, unit, _, _, clock, _ = line.split()
        groups[prefix] = (unit, clock)
    return groups


def spare_group(name):
    return re.match(r'(spare_g\d+)_', name).group(1)


def mean(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def map_patch(args):
    library = Library(args.liberty)
    base = load_base(args.base, library)
    numbered = json.loads(Path(args.ports).read_text())
    places, _ = read_def_places(args.defn)
    groups = read_spare_groups(args.spares)
    patch = read_netlists([args.patch])['ldr_eco_patch_taps']

    def place_of_inst(name):
        return places.get(odb_name(name))

    def driver_place(net):
        driver = base.driver.get(base.resolve(net))
        if driver and driver[0] == 'cell':
            return place_of_inst(driver[1])
        return None

    # New registers onto spare flops of their clock, each next to its base neighbour.
    free_flops = spare_flops(base)
    flop_of_role = {}
    for port, (width, neighbour, clock) in NEW_REGISTERS.items():
        for index in range(width):
            anchor = place_of_inst(flop_of(base, neighbour.format(index)))
            fits = [name for name in free_flops
                    if (groups[spare_group(name)][0] == 'reg_port') == (clock == 'settings')]
            if not fits:
                raise SystemExit(f'no free spare flop for {port}[{index}]')
            best = min(fits, key=lambda name: (distance(place_of_inst(name), anchor), name))
            free_flops.remove(best)
            flop_of_role[(port, index)] = best

    def tap_net(net):
        match = re.match(r'@flop (\S+) (\d+) QN', net)
        if match:
            return base.cells[flop_of_role[(match.group(1), int(match.group(2)))]][1]['QN']
        return net

    # The patch's cells, nets and ports.
    cells = {name: (master, pins) for master, name, pins in patch.instances}
    alias = {}
    for target, source in patch.assigns:
        for left, right in zip(target, source):
            alias[left] = right
    port_net = {}
    for name, info in numbered.items():
        if name.startswith('i'):
            port_net[name] = tap_net(info['net'])

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    # Fixed points: each input port at its net's driver, each output at its destinations.
    anchor = {}
    for name, info in numbered.items():
        if name.startswith('i'):
            anchor[name] = driver_place(port_net[name])
        else:
            kind, first, second, _ = info['destination']
            if kind == 'pin':
                anchor[name] = place_of_inst(first)
            elif kind == 'flop':
                anchor[name] = place_of_inst(flop_of_role[(first, second)])
            else:
                anchor[name] = mean([place_of_inst(load) for load, _ in base.loads.get(first, [])
                                     if load != 'port'])
    single = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            single.setdefault(name, {})[pin] = resolve(nets[0])
    net_pins = {}
    for name, pins in single.items():
        for pin, net in pins.items():
            net_pins.setdefault(net, []).append(name)

    # SLACK OF THE PATCH'S NETS
    # From the base's times at the taps (flow/eco/tap_timing.tcl), a fixed delay a gate and, once
    # the gates have spares, a delay a micron of each net's span, so that the gates on late paths
    # choose their spares first and near those paths' pins.
    times = {}
    for line in Path(args.times).read_text().splitlines():
        if line.startswith('#'):
            continue
        role, port, time = line.split()
        time = float(time)
        times[port] = time if role in ('net', 'data') else min(time, times.get(port, float('inf')))
    gate_ps = 35.0
    wire_ps_per_um = 1.5
    outputs_of = {name: [net for pin, net in pins.items() if library.direction(cells[name][0], pin) == 'output']
                  for name, pins in single.items()}
    inputs_of = {name: [net for pin, net in pins.items() if library.direction(cells[name][0], pin) != 'output']
                 for name, pins in single.items()}
    driver_of = {net: name for name, nets in outputs_of.items() for net in nets}
    outputs_at = {}
    for name, info in numbered.items():
        if name.startswith('o'):
            outputs_at.setdefault(resolve(name), []).append(times.get(name, 1150.0))
    sys.setrecursionlimit(10000)

    def net_slacks(place_of_cell):
        """Slack of every patch net, with wires by the span of the places that place_of_cell gives."""
        span = {}
        for net, names in net_pins.items():
            points = [place_of_cell(name) for name in names] + ([anchor[net]] if anchor.get(net) else [])
            points = [p for p in points if p is not None]
            if len(points) > 1:
                span[net] = (max(p[0] for p in points) - min(p[0] for p in points)
                             + max(p[1] for p in points) - min(p[1] for p in points)) / 1000.0
        arrival, required = {}, {}

        def arrive(net):
            if net not in arrival:
                if net in driver_of:
                    arrival[net] = max([arrive(n) for n in inputs_of[driver_of[net]]] or [0.0]) + gate_ps \
                        + wire_ps_per_um * span.get(net, 0.0)
                elif net.startswith('i'):
                    arrival[net] = times.get(net, 450.0) + wire_ps_per_um * span.get(net, 0.0)
                else:
                    arrival[net] = 0.0
            return arrival[net]

        def require(net):
            if net not in required:
                values = list(outputs_at.get(net, []))
                for load in net_pins.get(net, []):
                    if net in inputs_of[load]:
                        values.extend(require(out) - gate_ps - wire_ps_per_um * span.get(out, 0.0)
                                      for out in outputs_of[load])
                required[net] = min(values) if values else 2000.0
            return required[net]
        return {net: require(net) - arrive(net) for net in net_pins}

    def weighted_place(name, place_of_other, slack, cell_slack):
        """Nets on the cell's latest path pull four times as hard as the others."""
        points = []
        for net in single[name].values():
            w = 4 if slack.get(net, 2000.0) < cell_slack[name] + 30 else 1
            if net in anchor and anchor[net] is not None:
                points.extend([anchor[net]] * w)
            for other in net_pins.get(net, []):
                if other != name:
                    point = place_of_other(other)
                    if point is not None:
                        points.extend([point] * w)
        return mean(points)

    last_gates = {}
    for port, info in numbered.items():
        if port.startswith('o') and info['destination'][0] in ('pin', 'loads'):
            driver = driver_of.get(resolve(port))
            if driver is not None and anchor.get(port) is not None:
                last_gates[driver] = anchor[port]

    spare_gates = {}
    for name, (master, _) in base.cells.items():
        if name.startswith('spare_g') and base.kind(name) != 'flop' and not master.startswith('TIE'):
            spare_gates.setdefault(master, []).append(name)

    def assign(slack):
        """Places by weighted means, then spares nearest first, the least slack choosing first."""
        cell_slack = {name: min(slack[net] for net in pins.values()) for name, pins in single.items()}
        position = {name: None for name in single}
        for _ in range(30):
            for name in single:
                position[name] = weighted_place(name, lambda other: position[other], slack, cell_slack) \
                    or position[name]
        missing = [name for name, point in position.items() if point is None]
        if missing:
            raise SystemExit(f'{len(missing)} patch gates have no place, such as {missing[0]}')
        # A gate that drives a base register's data pin, or the loads of a base net, is a last gate:
        # it goes to that pin, so that the base cone keeps its wire to the register, and it chooses
        # first. Run 21's first layout put the bridge's read OR 40 um off and took 110 ps there.
        for name in last_gates:
            position[name] = last_gates[name]
        free = {master: list(names) for master, names in spare_gates.items()}
        assigned = {}
        order = sorted(single, key=lambda name: (name not in last_gates, cell_slack[name], name))
        for name in order:
            master = cells[name][0]
            if not free.get(master):
                raise SystemExit(f'no free spare {master} for {name}')
            best = min(free[master], key=lambda spare: (distance(place_of_inst(spare), position[name]), spare))
            free[master].remove(best)
            assigned[name] = best
        # Then each gate moves to a free spare of its kind nearer the weighted mean of its neighbours.
        for _ in range(4):
            for name in order:
                if name in last_gates:
                    continue
                master = cells[name][0]
                target = weighted_place(name, lambda other: place_of_inst(assigned[other]), slack, cell_slack)
                here = distance(place_of_inst(assigned[name]), target)
                if free[master]:
                    best = min(free[master], key=lambda spare: (distance(place_of_inst(spare), target), spare))
                    if distance(place_of_inst(best), target) < here:
                        free[master].append(assigned[name])
                        free[master].remove(best)
                        assigned[name] = best
        return assigned, position, cell_slack

    # Three rounds: the slack of each round's spares orders the next round, and the round whose
    # worst estimated slack is best stands.
    slack = net_slacks(lambda name: None)
    best = None
    for round_number in range(3):
        assigned, position, cell_slack = assign(slack)
        slack = net_slacks(lambda name: place_of_inst(assigned[name]))
        worst = min(slack.values())
        print(f'map: round {round_number + 1}, worst estimated slack {worst:.0f} ps')
        if best is None or worst > best[0]:
            best = (worst, assigned, position, dict(slack))
    estimated, assigned, position, slack = best
    cell_slack = {name: min(slack[net] for net in pins.values()) for name, pins in single.items()}

    # EDITS
    net_name = {}

    def edit_net(net):
        """The database's name of a patch net: a tap, or a new net."""
        if net in port_net:
            return odb_name(port_net[net])
        if net not in net_name:
            net_name[net] = f'eco_n{len(net_name) + 1}'
        return net_name[net]

    spares = {}
    for name, pins in single.items():
        spares[odb_name(assigned[name])] = {pin: edit_net(net) for pin, net in pins.items()}
    connect = []
    for port, info in numbered.items():
        if not port.startswith('o'):
            continue
        source = resolve(port)
        if source not in port_net and source not in net_pins and not source.startswith('i'):
            raise SystemExit(f'output {port} ({info["port"]}) is driven by nothing')
        net = edit_net(source)
        kind, first, second, _ = info['destination']
        if kind == 'pin':
            connect.append({'inst': odb_name(first), 'pin': second, 'net': net})
        elif kind == 'flop':
            spares.setdefault(odb_name(flop_of_role[(first, second)]), {})['D'] = net
        else:
            for load, pin in base.loads.get(first, []):
                if load == 'port':
                    raise SystemExit(f'{first} drives a port')
                connect.append({'inst': odb_name(load), 'pin': pin, 'net': net})
    edits = {'nets': sorted(set(net_name.values()), key=lambda n: int(n[5:])), 'cells': {}, 'flops': [],
             'connect': connect, 'remove': [], 'alternatives': {}, 'spares': spares,
             'changed': []}

    # CHECK
    # The base netlist with the edits, its new registers named as the RTL names them, against the
    # ECO's synthesized netlist on fresh words, endpoint by endpoint.
    patched = load_base(args.base, library)
    for name, pins in single.items():
        master, old = patched.cells[assigned[name]]
        patched.cells[assigned[name]] = [master, {pin: (port_net.get(net) or f'patch:{net}') for pin, net in pins.items()}]
    renamed = {}
    for (port, index), flop in flop_of_role.items():
        renamed[flop] = '\\' + RTL_NAMES[port].format(index)
    for port, info in numbered.items():
        if not port.startswith('o'):
            continue
        source = resolve(port)
        net = port_net.get(source) or f'patch:{source}'
        kind, first, second, _ = info['destination']
        if kind == 'pin':
            patched.cells[first][1][second] = net
        elif kind == 'flop':
            patched.cells[flop_of_role[(first, second)]][1]['D'] = net
        else:
            for load, pin in base.loads.get(first, []):
                patched.cells[load][1][pin] = net
    patched.cells = {renamed.get(name, name): cell for name, cell in patched.cells.items()}
    patched.index()
    new = Netlist(args.new, 'ldr_slice', library)
    wrong = []
    for seed in CHECK_SEEDS:
        patched_value = simulate(patched, seed)
        new_value = simulate(new, seed)
        patched_ends = endpoints(patched)
        for key, (_, _, net) in endpoints(new).items():
            if key not in patched_ends or patched_value(patched_ends[key][2]) != new_value(net):
                wrong.append((seed, key))
        if wrong:
            break

    # REPORT
    used = Counter(cells[name][0] for name in single)
    lines = ['# Generated by flow/eco/hand_patch.py map: the hand patch on the spare cells',
             f'patch_gates {len(single)}', f'patch_flops {len(flop_of_role)}',
             f'estimated_worst_slack_ps {estimated:.0f}']
    for master, count in sorted(used.items()):
        lines.append(f'spares_used {master} {count}')
    dbu = 1000.0
    gaps = sorted(distance(place_of_inst(assigned[name]), position[name]) / dbu for name in single)
    flop_gaps = sorted(distance(place_of_inst(flop), place_of_inst(flop_of(base, NEW_REGISTERS[port][1].format(index)))) / dbu
                       for (port, index), flop in flop_of_role.items())
    for label, values in (('gate', gaps), ('flop', flop_gaps)):
        lines.append(f'{label}_distance_um median {values[len(values) // 2]:.1f} p90 '
                     f'{values[int(len(values) * 0.9)]:.1f} max {values[-1]:.1f}')
    lines.append(f'reconnected_pins {len(connect)}')
    lines.append(f'check_wrong_endpoints {len(wrong)}')
    critical = sorted(single, key=lambda n: cell_slack[n])[:60]
    tight = sorted(distance(place_of_inst(assigned[n]), position[n]) / dbu for n in critical)
    lines.append(f'critical_gate_distance_um median {tight[len(tight) // 2]:.1f} max {tight[-1]:.1f} '
                 f'(the 60 gates of least slack)')
    for name in sorted(single, key=lambda n: -distance(place_of_inst(assigned[n]), position[n]))[:10]:
        lines.append(f'far {assigned[name]} {cells[name][0]} '
                     f'{distance(place_of_inst(assigned[name]), position[name]) / dbu:.1f} um')
    for (port, index), flop in sorted(flop_of_role.items()):
        lines.append(f'flop {port}[{index}] {flop}')
    Path(args.report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines[:14]))
    if wrong:
        for seed, key in wrong[:20]:
            print(f'  differs from the ECO netlist on seed {seed}: {key}')
        raise SystemExit(f'{len(wrong)} endpoints differ from the ECO netlist after the patch')
    print('every endpoint of the patched netlist equals the ECO netlist on fresh random words')
    Path(args.output).write_text(json.dumps(edits, indent=1) + '\n')
    Path(args.output).with_suffix('.tcl').write_text(f'set edits {tcl(edits)}\n')
    # The spare flops and the registers that they hold, for the equivalence proof's pairing.
    names = ['# Generated by flow/eco/hand_patch.py map: spare flop, register']
    synthesized = new.registers()
    names += [f'{odb_name(flop)} {synthesized[RTL_NAMES[port].format(index)].lstrip(chr(92))}'
              for (port, index), flop in sorted(flop_of_role.items())]
    Path(args.output).with_name('registers.txt').write_text('\n'.join(names) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest='step', required=True)
    taps = sub.add_parser('taps')
    taps.add_argument('--base', required=True)
    taps.add_argument('--probe', required=True)
    taps.add_argument('--liberty', nargs='+', required=True)
    taps.add_argument('--wrapper', required=True)
    taps.add_argument('--ports', required=True)
    taps.add_argument('--dont-use', required=True, help='out: every library cell but the spare gates')
    taps.add_argument('--timing-pins', required=True, help='out: the pins whose timing the patch needs')
    constraints = sub.add_parser('constraints')
    constraints.add_argument('--ports', required=True)
    constraints.add_argument('--times', required=True, help='flow/eco/tap_timing.tcl\'s report')
    constraints.add_argument('--sdc', required=True)
    mapping = sub.add_parser('map')
    for option in ('--base', '--new', '--patch', '--ports', '--times', '--spares', '--report', '--output'):
        mapping.add_argument(option, required=True)
    mapping.add_argument('--def', dest='defn', required=True)
    mapping.add_argument('--liberty', nargs='+', required=True)
    args = parser.parse_args()
    if args.step == 'taps':
        library = Library(args.liberty)
        base = load_base(args.base, library)
        probe = Netlist(args.probe, 'ldr_slice', library)
        inputs, outputs = find_taps(base, probe)
        numbered = write_wrapper(inputs, outputs, args.wrapper)
        Path(args.ports).write_text(json.dumps(numbered, indent=1) + '\n')
        # The pins at which the base's timing is read for each port (flow/eco/tap_timing.tcl).
        lines = []
        for port, info in numbered.items():
            if port.startswith('i'):
                if info.get('data'):
                    flop, pin = info['data']
                    lines.append(f'data {port} {{{odb_name(flop)}}} {pin}')
                elif not info['net'].startswith('@'):
                    lines.append(f'net {port} {{{odb_name(info["net"])}}} -')
            else:
                kind, first, second, _ = info['destination']
                if kind == 'pin':
                    lines.append(f'pin {port} {{{odb_name(first)}}} {second}')
                elif kind == 'loads':
                    for load, pin in base.loads.get(first, []):
                        lines.append(f'pin {port} {{{odb_name(load)}}} {pin}')
        Path(args.timing_pins).write_text('\n'.join(lines) + '\n')
        masters = {master for name, (master, _) in base.cells.items()
                   if name.startswith('spare_g') and base.kind(name) != 'flop' and not master.startswith('TIE')}
        if not masters:
            raise SystemExit('the base netlist has no spare gates')
        barred = sorted(cell for cell in library.cells if cell not in masters)
        Path(args.dont_use).write_text(' '.join(barred) + '\n')
        print(f'spare gate masters: {" ".join(sorted(masters))}')
        inverted = sum(1 for info in numbered.values() if info.get('inverted'))
        print(f'taps: {sum(1 for n in numbered if n.startswith("i"))} inputs ({inverted} inverted), '
              f'{sum(1 for n in numbered if n.startswith("o"))} outputs')
    elif args.step == 'constraints':
        write_constraints(args)
    else:
        map_patch(args)


if __name__ == '__main__':
    main()
