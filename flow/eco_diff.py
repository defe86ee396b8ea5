#!/usr/bin/env python3
import argparse
import collections
import copy
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time


class EcoError(Exception):
    pass


# liberty

def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '(':
            inner = either()
            if take() != ')':
                raise EcoError(f'unbalanced function "{text}"')
            result = inner
        elif token == '!':
            result = f'(M ^ {primary()})'
        elif token == '0':
            result = '0'
        elif token == '1':
            result = 'M'
        else:
            pins.add(token)
            result = token
        while peek() == "'":
            take()
            result = f'(M ^ {result})'
        return result

    def exclusive():
        result = primary()
        while peek() == '^':
            take()
            result = f'({result} ^ {primary()})'
        return result

    def both():
        result = exclusive()
        while peek() not in (None, ')', '+', '|'):
            if peek() in ('*', '&'):
                take()
            result = f'({result} & {exclusive()})'
        return result

    def either():
        result = both()
        while peek() in ('+', '|'):
            take()
            result = f'({result} | {both()})'
        return result

    expression = either()
    if peek() is not None:
        raise EcoError(f'cannot parse function "{text}"')
    return expression


class Master:
    def __init__(self, name, group, types, macro):
        self.name = name
        self.buses = {}
        self.direction = {}
        self.clocks = set()
        self.functions = {}
        self.polarity = {}
        self.enable_pin = None
        self.out_pin = None
        for kind, pin, attrs in group['pins']:
            if kind == 'bus':
                bus_type = types[attrs['bus_type']]
                self.buses[pin] = bus_type
                bits = [f'{pin}[{i}]' for i in bit_range(*bus_type)]
            else:
                bits = [pin]
            for bit in bits:
                self.direction[bit] = attrs.get('direction', '')
            if attrs.get('clock') == 'true' or attrs.get('clock_gate_clock_pin') == 'true':
                self.clocks.update(bits)
            if attrs.get('clock_gate_enable_pin') == 'true':
                self.enable_pin = pin
            if attrs.get('clock_gate_out_pin') == 'true':
                self.out_pin = pin
            if 'function' in attrs:
                self.functions[pin] = attrs['function']
        if macro:
            self.kind = 'macro'
        elif 'clock_gating_integrated_cell' in group['attrs']:
            self.kind = 'icg'
            if not (self.enable_pin and self.out_pin):
                raise EcoError(f'{name}: clock gate without enable or output pin')
        elif group['storage']:
            kind, names, attrs = group['storage']
            self.kind = 'reg' if kind == 'ff' else 'latch'
            self.find_polarity(names, attrs.get('next_state') or attrs.get('data_in'))
        else:
            self.kind = 'comb'
            self.compiled = {}
            for pin, text in self.functions.items():
                args = set()
                body = compile_function(text, args)
                args = sorted(args)
                self.compiled[pin] = (eval(f'lambda M, {", ".join(args)}: {body}' if args
                                           else f'lambda M: {body}'), args)

    def find_polarity(self, names, next_state):
        if 'D' not in self.direction or not next_state:
            raise EcoError(f'{self.name}: storage cell without a D pin')
        names = [n.strip() for n in names.split(',')]
        for pin, text in self.functions.items():
            values = []
            for data in (0, 1):
                args = set()
                state = compile_function(next_state, args)
                stored = eval(state, {'M': 1, **{a: int(a == 'D' and data) for a in args}})
                view = {'M': 1, names[0]: stored, names[1]: 1 - stored}
                values.append(eval(compile_function(text, set()), view))
            if values not in ([0, 1], [1, 0]):
                raise EcoError(f'{self.name}.{pin}: output does not follow D')
            self.polarity[pin] = values == [0, 1]

    def outputs(self):
        return [bit for bit, d in self.direction.items() if d == 'output']


def bit_range(first, last):
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


def read_liberty(paths, macro_paths):
    masters = {}
    for path in paths + macro_paths:
        opener = gzip.open if path.endswith('.gz') else open
        types = {}
        stack = []
        with opener(path, 'rt') as handle:
            for line in handle:
                if '{' in line:
                    match = re.match(r'\s*(\w+)\s*\((.*)\)\s*\{', line)
                    kind, name = (match[1], match[2].strip().strip('"')) if match else ('', '')
                    stack.append({'kind': kind, 'name': name, 'attrs': {}, 'pins': [], 'storage': None})
                    if '}' not in line:
                        continue
                if '}' in line:
                    for _ in range(line.count('}')):
                        group = stack.pop()
                        parent = stack[-1] if stack else None
                        if group['kind'] == 'type':
                            attrs = group['attrs']
                            types[group['name']] = (int(attrs['bit_from']), int(attrs['bit_to']))
                        elif group['kind'] in ('pin', 'bus') and parent and parent['kind'] == 'cell':
                            parent['pins'].append((group['kind'], group['name'], group['attrs']))
                        elif group['kind'] in ('ff', 'latch') and parent:
                            parent['storage'] = (group['kind'], group['name'], group['attrs'])
                        elif group['kind'] == 'cell':
                            name = group['name']
                            if name not in masters:
                                masters[name] = Master(name, group, types, path in macro_paths)
                    continue
                if stack and ':' in line and stack[-1]['kind'] in ('cell', 'pin', 'bus', 'ff', 'latch', 'type'):
                    match = re.match(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;', line)
                    if match:
                        stack[-1]['attrs'][match[1]] = match[2].strip()
    return masters


def read_tech(path):
    script = (f'source {path}\n'
              'puts [join $tech(libs,slow)]\nputs [join $tech(macro_libs)]\n'
              'puts [lindex $tech(tie_low) 0]\nputs [lindex $tech(tie_low) 1]\n'
              'puts [lindex $tech(tie_high) 0]\nputs [lindex $tech(tie_high) 1]\n'
              'puts $tech(hold_buffer)\n')
    lines = subprocess.run(['tclsh'], input=script, capture_output=True, text=True, check=True).stdout.split('\n')
    return {'libs': lines[0].split(), 'macro_libs': lines[1].split(),
            'tie': {'0': (lines[2], lines[3]), '1': (lines[4], lines[5])}, 'buffer': lines[6]}


# netlist

class Cell:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path, top, masters):
        self.path = path
        self.masters = masters
        self.ports = []
        self.direction = {}
        self.buses = {}
        self.cells = {}
        self.assigns = []
        with open(path) as handle:
            text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', handle.read(), flags=re.S)
        self.tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", text)
        self.position = 0
        self.parse(top)
        del self.tokens

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected and token != expected:
            raise EcoError(f'{self.path}: expected "{expected}", found "{token}"')
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self, top):
        while self.take() != 'module' or self.take() != top:
            pass
        self.take('(')
        while self.peek() != ')':
            self.ports.append(self.take().lstrip('\\'))
            if self.peek() == ',':
                self.take()
        self.take(')')
        self.take(';')
        while True:
            token = self.take()
            if token == 'endmodule':
                break
            if token in ('input', 'output', 'inout', 'wire'):
                span = self.range() if self.peek() == '[' else None
                while True:
                    name = self.take().lstrip('\\')
                    if span:
                        self.buses[name] = span
                    if token != 'wire':
                        self.direction[name] = token
                    if self.take() == ';':
                        break
            elif token == 'assign':
                while True:
                    left = self.expression()
                    self.take('=')
                    right = self.expression()
                    if len(left) != len(right):
                        raise EcoError(f'{self.path}: assign of unequal widths')
                    self.assigns += zip(left, right)
                    if self.take() == ';':
                        break
            else:
                self.instance(token)

    def range(self):
        self.take('[')
        first = int(self.take())
        self.take(':')
        last = int(self.take())
        self.take(']')
        return first, last

    def expression(self):
        token = self.take()
        if token == '{':
            bits = []
            while True:
                bits += self.expression()
                if self.take() == '}':
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0].lower()]
            number = int(value[1:].replace('_', ''), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        name = token.lstrip('\\')
        if self.peek() == '[':
            self.take()
            first = int(self.take())
            last = first
            if self.peek() == ':':
                self.take()
                last = int(self.take())
            self.take(']')
            return [f'{name}[{i}]' for i in bit_range(first, last)]
        if name in self.buses:
            return [f'{name}[{i}]' for i in bit_range(*self.buses[name])]
        return [name]

    def instance(self, master_name):
        if master_name not in self.masters:
            raise EcoError(f'{self.path}: no Liberty cell {master_name}')
        master = self.masters[master_name]
        if self.peek() == '#':
            raise EcoError(f'{self.path}: parameters on {master_name}')
        name = self.take().lstrip('\\')
        self.take('(')
        pins = {}
        while self.peek() != ')':
            self.take('.')
            pin = self.take()
            self.take('(')
            bits = self.expression() if self.peek() != ')' else []
            self.take(')')
            if self.peek() == ',':
                self.take()
            names = [f'{pin}[{i}]' for i in bit_range(*master.buses[pin])] if pin in master.buses else [pin]
            if bits and len(bits) != len(names):
                raise EcoError(f'{self.path}: {name}.{pin} has {len(bits)} bits, expected {len(names)}')
            for bit, net in zip(names, bits):
                if bit not in master.direction:
                    raise EcoError(f'{self.path}: {master_name} has no pin {bit}')
                pins[bit] = net
        self.take(')')
        self.take(';')
        if name in self.cells:
            raise EcoError(f'{self.path}: instance {name} twice')
        self.cells[name] = Cell(name, master_name, pins)

    def port_bits(self, direction):
        for port in self.ports:
            if self.direction[port] == direction:
                if port in self.buses:
                    yield from (f'{port}[{i}]' for i in bit_range(*self.buses[port]))
                else:
                    yield port

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)

        def drive(net, source):
            if net in self.driver:
                raise EcoError(f'{self.path}: net {net} has two drivers')
            self.driver[net] = source

        for bit in self.port_bits('input'):
            drive(bit, ('in', '', bit))
        for bit in self.port_bits('output'):
            self.loads[bit].append(('out', '', bit))
        for left, right in self.assigns:
            drive(left, ('assign', '', right))
            self.loads[right].append(('assign', '', left))
        for cell in self.cells.values():
            master = self.masters[cell.master]
            for bit, net in cell.pins.items():
                if master.direction[bit] == 'output':
                    drive(net, (master.kind, cell.name, bit))
                else:
                    self.loads[net].append((master.kind, cell.name, bit))

    def points(self, scan_ports):
        points = {}
        for cell in self.cells.values():
            master = self.masters[cell.master]
            if master.kind == 'reg':
                pins = ['D']
            elif master.kind == 'icg':
                pins = [master.enable_pin]
            elif master.kind == 'macro':
                pins = [b for b, d in master.direction.items() if d == 'input' and b not in master.clocks]
            else:
                continue
            for pin in pins:
                if pin not in cell.pins:
                    raise EcoError(f'{self.path}: {cell.name}.{pin} is not connected')
                points[(master.kind, cell.name, pin)] = cell.pins[pin]
        for bit in self.port_bits('output'):
            if re.sub(r'\[\d+\]$', '', bit) not in scan_ports:
                points[('out', '', bit)] = bit
        return points

    def registers(self):
        return {c.name for c in self.cells.values() if self.masters[c.master].kind == 'reg'}


# simulation

BLOCK = 1024
BIASES = (-4, -2, -1, 0, 1, 2, 4)


class Simulator:
    def __init__(self, patterns, seed, held):
        self.blocks = patterns // BLOCK
        self.mask = (1 << (self.blocks * BLOCK)) - 1
        self.seed = seed
        self.held = held
        self.boundaries = {}

    # every block but the first gives each boundary its own skewed probability of a one
    # (1/32 to 31/32), because uniform patterns seldom reach the carry of a counter
    def boundary(self, key):
        if key not in self.boundaries:
            if key[0] == 'in' and key[2] in self.held:
                self.boundaries[key] = self.mask * self.held[key[2]]
                return self.boundaries[key]
            generator = random.Random(f'{self.seed}/{"/".join(key)}')
            value = 0
            for block in range(self.blocks):
                bias = generator.choice(BIASES) if block else 0
                word = generator.getrandbits(BLOCK)
                for _ in range(abs(bias)):
                    if bias > 0:
                        word &= generator.getrandbits(BLOCK)
                    else:
                        word |= generator.getrandbits(BLOCK)
                value |= word << (block * BLOCK)
            self.boundaries[key] = value
        return self.boundaries[key]

    def run(self, netlist):
        mask = self.mask
        values = {"1'b0": 0, "1'b1": mask}
        masters = netlist.masters
        for net, (kind, name, pin) in netlist.driver.items():
            if kind == 'in':
                values[net] = self.boundary(('in', '', pin))
            elif kind in ('reg', 'latch'):
                state = self.boundary(('reg', name, ''))
                polarity = masters[netlist.cells[name].master].polarity[pin]
                values[net] = state if polarity else state ^ mask
            elif kind == 'icg':
                values[net] = self.boundary(('icg', name, ''))
            elif kind == 'macro':
                values[net] = self.boundary(('macro', name, pin))

        def evaluate(net):
            stack = [net]
            active = set()
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in netlist.driver:
                    raise EcoError(f'{netlist.path}: net {current} has no driver')
                kind, name, pin = netlist.driver[current]
                if kind == 'assign':
                    inputs = [pin]
                else:
                    cell = netlist.cells[name]
                    function, args = masters[cell.master].compiled[pin]
                    inputs = [cell.pins.get(a) for a in args]
                    if None in inputs:
                        raise EcoError(f'{netlist.path}: {name} has an open input')
                missing = [n for n in inputs if n not in values]
                if missing:
                    if current in active:
                        raise EcoError(f'{netlist.path}: combinational loop through {current}')
                    active.add(current)
                    stack += missing
                    continue
                stack.pop()
                active.discard(current)
                if kind == 'assign':
                    values[current] = values[pin]
                else:
                    values[current] = function(mask, *(values[n] for n in inputs))
            return values[net]

        return evaluate


def compare(release, patched, simulator, scan_ports):
    release_points = release.points(scan_ports)
    patched_points = patched.points(scan_ports)
    release_value = simulator.run(release)
    patched_value = simulator.run(patched)
    new_registers = patched.registers() - release.registers()
    old_registers = release.registers() - patched.registers()
    unmatched = [k for k in release_points.keys() ^ patched_points.keys()
                 if k[0] != 'reg' or k[1] not in new_registers | old_registers]
    if unmatched:
        raise EcoError('points without a partner: ' + ', '.join(point_name(k) for k in sorted(unmatched)[:20]))
    common = release_points.keys() & patched_points.keys()
    simulated = {k for k in common if release_value(release_points[k]) != patched_value(patched_points[k])}

    # a point that reads a new register is taken as changed even where the patterns show no
    # difference, because a rare condition (the carry of a counter) can hide it from them
    sources = [n for n, (kind, name, _) in patched.driver.items() if kind == 'reg' and name in new_registers]
    reading = fanout(patched, sources)
    dependent = {k for k in common if patched_points[k] in reading} - simulated
    new = sorted(k for k in patched_points if k[1] in new_registers)
    return {'compared': len(common), 'changed': sorted(simulated | dependent), 'dependent': sorted(dependent),
            'new': new, 'new_registers': sorted(new_registers), 'old_registers': sorted(old_registers),
            'release_points': release_points, 'patched_points': patched_points}


def fanout(netlist, nets):
    reached = set(nets)
    stack = list(nets)
    while stack:
        for kind, name, pin in netlist.loads.get(stack.pop(), ()):
            if kind == 'assign':
                targets = [pin]
            elif kind == 'comb':
                cell = netlist.cells[name]
                targets = [n for p, n in cell.pins.items() if netlist.masters[cell.master].direction[p] == 'output']
            else:
                continue
            for net in targets:
                if net not in reached:
                    reached.add(net)
                    stack.append(net)
    return reached


def point_name(key):
    kind, inst, pin = key
    return pin if kind == 'out' else f'{inst}/{pin}'


def point_record(key):
    return {'inst': key[1], 'pin': key[2]}


# planning

def input_nets(netlist, cell):
    direction = netlist.masters[cell.master].direction
    return [(pin, net) for pin, net in cell.pins.items() if direction[pin] != 'output']


def cone(netlist, nets):
    cells = set()
    visited = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        kind, name, pin = netlist.driver.get(net, ('', '', ''))
        if kind == 'assign':
            stack.append(pin)
        elif kind == 'comb' and name not in cells:
            cells.add(name)
            stack += [n for _, n in input_nets(netlist, netlist.cells[name])]
    return cells


class Names:
    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = 0
        self.nets = []

    def cell(self):
        self.cells += 1
        return f'{self.prefix}_cell_{self.cells - 1}'

    def net(self):
        self.nets.append(f'{self.prefix}_net_{len(self.nets)}')
        return self.nets[-1]


def plan(release, patched, result, tech, prefix):
    changed = result['changed']
    outputs = [k for k in changed if k[0] == 'out']
    if outputs:
        raise EcoError('a changed primary output needs a new port driver: ' + ', '.join(point_name(k) for k in outputs))

    # cells to remove
    changed_pins = {(k[1], k[2]) for k in changed}
    candidates = cone(release, [result['release_points'][k] for k in changed])
    sinks = list(release.port_bits('output'))
    for cell in release.cells.values():
        if cell.name not in candidates:
            sinks += [n for p, n in input_nets(release, cell) if (cell.name, p) not in changed_pins]
    remove = sorted(candidates - cone(release, sinks))

    # cells to add
    sys.setrecursionlimit(100000)
    names = Names(prefix)
    net_map = {}
    records = {}
    add = []
    driven = set()
    registers = {}
    for name in result['new_registers']:
        cell = patched.cells[name]
        record = {'name': name, 'master': cell.master, 'connections': {}}
        for pin in patched.masters[cell.master].outputs():
            if pin in cell.pins:
                net_map[cell.pins[pin]] = record['connections'][pin] = names.net()
        registers[name] = record

    def mapped(net):
        if net in net_map:
            return net_map[net]
        if net in ("1'b0", "1'b1"):
            master, pin = tech['tie'][net[-1]]
            result = names.net()
            add.append({'name': names.cell(), 'master': master, 'connections': {pin: result}})
            driven.add(result)
        elif net not in patched.driver:
            raise EcoError(f'{patched.path}: net {net} has no driver')
        else:
            kind, name, pin = patched.driver[net]
            if kind == 'in':
                if release.driver.get(pin) != ('in', '', pin):
                    raise EcoError(f'{release.path}: no input port {pin}')
                result = pin
            elif kind == 'assign':
                result = mapped(pin)
            elif kind == 'comb':
                cell = patched.cells[name]
                if name not in records:
                    record = {'name': None, 'master': cell.master, 'connections': {}}
                    records[name] = record
                    for input_pin, input_net in input_nets(patched, cell):
                        record['connections'][input_pin] = mapped(input_net)
                    record['name'] = names.cell()
                    add.append(record)
                result = names.net()
                records[name]['connections'][pin] = result
                driven.add(result)
            else:
                kept = release.cells.get(name)
                if kept is None or release.masters[kept.master].kind != kind:
                    raise EcoError(f'{release.path}: no {kind} instance {name}')
                if pin not in kept.pins:
                    raise EcoError(f'{release.path}: {name}.{pin} is not connected')
                result = kept.pins[pin]
        net_map[net] = result
        return result

    reconnect = []
    for key in changed:
        net = mapped(result['patched_points'][key])
        if net not in driven:
            buffered = names.net()
            add.append({'name': names.cell(), 'master': tech['buffer'], 'connections': {'A': net, 'Y': buffered}})
            driven.add(buffered)
            net = buffered
        reconnect.append({'inst': key[1], 'pin': key[2], 'net': net})

    for name, record in registers.items():
        cell = patched.cells[name]
        master = patched.masters[cell.master]
        for pin, net in input_nets(patched, cell):
            if pin in master.clocks:
                record['clock_pin'] = pin
                record['clock_source'] = clock_source(patched, net)
            else:
                record['connections'][pin] = mapped(net)

    return {'release': release.path, 'patched': patched.path,
            'changed_points': [point_record(k) for k in changed],
            'new_points': [point_record(k) for k in result['new']],
            'remove': remove, 'nets': names.nets, 'add': add,
            'registers': list(registers.values()), 'reconnect': reconnect}


def clock_source(netlist, net):
    while True:
        kind, name, pin = netlist.driver.get(net, ('', '', ''))
        if kind == 'in':
            return pin
        if kind == 'icg':
            return name
        if kind == 'assign':
            net = pin
        elif kind == 'comb' and len(input_nets(netlist, netlist.cells[name])) == 1:
            net = input_nets(netlist, netlist.cells[name])[0][1]
        else:
            raise EcoError(f'{netlist.path}: clock net {net} leads to neither a port nor a clock gate')


# applying a change

def apply(release, change):
    listed = set(change['nets'])
    outputs = set()
    for record in change['add'] + change['registers']:
        for pin, net in record['connections'].items():
            if net not in listed and net not in release.driver:
                raise EcoError(f'{record["name"]}.{pin}: net {net} is neither listed nor in the release netlist')
            if record in change['add'] and release.masters[record['master']].direction.get(pin) == 'output':
                outputs.add(net)
    for move in change['reconnect']:
        if move['net'] not in outputs:
            raise EcoError(f'{move["inst"]}/{move["pin"]}: net {move["net"]} is not driven by an added cell')

    netlist = copy.copy(release)
    netlist.cells = dict(release.cells)
    for name in change['remove']:
        if name not in netlist.cells:
            raise EcoError(f'cannot remove {name}: no such instance')
        del netlist.cells[name]
    for record in change['add'] + change['registers']:
        name = record['name']
        if name in netlist.cells:
            raise EcoError(f'cannot add {name}: the name is taken')
        master = netlist.masters.get(record['master'])
        if master is None or any(p not in master.direction for p in record['connections']):
            raise EcoError(f'cannot add {name}: bad master or pin')
        pins = dict(record['connections'])
        if 'clock_pin' in record:
            source = record['clock_source']
            if source in netlist.cells:
                gate = netlist.cells[source]
                pins[record['clock_pin']] = gate.pins[netlist.masters[gate.master].out_pin]
            elif release.driver.get(source) == ('in', '', source):
                pins[record['clock_pin']] = source
            else:
                raise EcoError(f'{name}: unknown clock source {source}')
        netlist.cells[name] = Cell(name, record['master'], pins)
    for move in change['reconnect']:
        cell = netlist.cells.get(move['inst'])
        if cell is None or netlist.masters[cell.master].direction.get(move['pin']) != 'input':
            raise EcoError(f'cannot reconnect {move["inst"]}/{move["pin"]}')
        netlist.cells[cell.name] = Cell(cell.name, cell.master, dict(cell.pins, **{move['pin']: move['net']}))
    return netlist


def identifier(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else f'\\{name} '


def write_verilog(netlist, top, path):
    def net_text(net):
        match = re.fullmatch(r'(.*)\[(\d+)\]', net)
        if net.startswith("1'b"):
            return net
        if match and match[1] in netlist.buses:
            return f'{identifier(match[1])}[{match[2]}]'
        return identifier(net)

    used = set()
    for cell in netlist.cells.values():
        used.update(cell.pins.values())
    for left, right in netlist.assigns:
        used.update((left, right))
    buses = set()
    scalars = []
    for net in sorted(used):
        match = re.fullmatch(r'(.*)\[(\d+)\]', net)
        if match and match[1] in netlist.buses:
            buses.add(match[1])
        elif net not in netlist.direction and not net.startswith("1'b"):
            scalars.append(net)

    lines = [f'module {identifier(top)} (' + ',\n    '.join(identifier(p) for p in netlist.ports) + ');']
    for port in netlist.ports:
        span = netlist.buses.get(port)
        lines.append(f' {netlist.direction[port]} ' + (f'[{span[0]}:{span[1]}] ' if span else '') + identifier(port) + ';')
    for bus in sorted(buses - set(netlist.direction)):
        span = netlist.buses[bus]
        lines.append(f' wire [{span[0]}:{span[1]}] {identifier(bus)};')
    lines += [f' wire {identifier(n)};' for n in scalars]
    for cell in netlist.cells.values():
        master = netlist.masters[cell.master]
        connections = []
        for pin in dict.fromkeys(re.sub(r'\[\d+\]$', '', b) for b in cell.pins):
            if pin in master.buses:
                bits = [cell.pins[f'{pin}[{i}]'] for i in bit_range(*master.buses[pin])]
                connections.append(f'.{pin}({{' + ', '.join(net_text(b) for b in bits) + '})')
            else:
                connections.append(f'.{pin}({net_text(cell.pins[pin])})')
        lines.append(f' {cell.master} {identifier(cell.name)} (' + ',\n    '.join(connections) + ');')
    lines += [f' assign {net_text(left)} = {net_text(right)};' for left, right in netlist.assigns]
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def functional_copy(netlist, scan_ports):
    copied = copy.copy(netlist)
    copied.ports = [p for p in netlist.ports if p not in scan_ports]
    copied.direction = {p: d for p, d in netlist.direction.items() if p not in scan_ports}
    copied.assigns = [(left, right) for left, right in netlist.assigns
                      if re.sub(r'\[\d+\]$', '', left) not in scan_ports]
    return copied


def check(release, patched, change, simulator, args, path, functional=None):
    try:
        applied = apply(release, change)
        write_verilog(applied, args.top, path)
        if functional:
            write_verilog(functional_copy(applied, args.scan_port), args.top, functional)
        applied = Netlist(path, args.top, release.masters)
        applied.connect()
        result = compare(applied, patched, simulator, args.scan_port)
    except EcoError as error:
        print(f'ECO DIFF FAIL: {error}')
        return False
    bad = result['changed'] + [('reg', r, '') for r in result['new_registers'] + result['old_registers']]
    if bad:
        print(f'ECO DIFF FAIL: {len(bad)} points differ')
        for key in bad[:50]:
            print(f'  {point_name(key)}')
        return False
    print(f'ECO DIFF PASS: {result["compared"]} points equal in {path}')
    return True


# report

def write_report(path, args, result, change, release, patched):
    removed = collections.Counter(release.cells[name].master for name in change['remove'])
    added = collections.Counter(r['master'] for r in change['add'] + change['registers'])
    lines = [f'release  {args.release}', f'patched  {args.patched}',
             f'patterns {args.patterns}, seed {args.seed}, held {" ".join(args.hold)}, scan ports not compared {" ".join(args.scan_port)}',
             '',
             f'points compared      {result["compared"]}',
             f'points changed       {len(result["changed"])}',
             f'  by simulation      {len(result["changed"]) - len(result["dependent"])}',
             f'  by new registers   {len(result["dependent"])}',
             f'points new           {len(result["new"])}',
             f'registers new        {len(result["new_registers"])}',
             f'registers removed    {len(result["old_registers"])}',
             f'cells removed        {len(change["remove"])}',
             f'cells added          {len(change["add"])} and {len(change["registers"])} registers',
             f'nets added           {len(change["nets"])}',
             f'pins reconnected     {len(change["reconnect"])}',
             '', 'cells removed by master']
    lines += [f'  {count:6d}  {master}' for master, count in sorted(removed.items())]
    lines += ['', 'cells added by master']
    lines += [f'  {count:6d}  {master}' for master, count in sorted(added.items())]
    lines += ['', 'changed points']
    lines += [f'  {point_name(k)}' + ('  (reads a new register, no difference in simulation)' if k in result['dependent'] else '')
              for k in result['changed']]
    lines += ['', 'new points']
    lines += [f'  {point_name(k)}' for k in result['new']]
    lines += ['', 'registers only in the release netlist']
    lines += [f'  {name}' for name in result['old_registers']] or ['  none']
    lines += ['', 'new registers and their clocks']
    lines += [f'  {r["name"]}  {r["clock_pin"]} from {r["clock_source"]}' for r in change['registers']]
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--tech', required=True)
    parser.add_argument('--release', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--prefix', default='eco1')
    parser.add_argument('--patterns', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--hold', nargs='*', default=['scan_en=0'])
    parser.add_argument('--scan-port', nargs='*', default=['scan_out'])
    parser.add_argument('--check', help='apply this change file and compare, without planning')
    parser.add_argument('--self-test', action='store_true',
                        help='also check a copy of the plan with one reconnection dropped, which must fail')
    args = parser.parse_args()
    if args.patterns < 2048 or args.patterns % BLOCK:
        parser.error(f'patterns must be a multiple of {BLOCK} and at least 2048')
    start = time.time()

    tech = read_tech(args.tech)
    masters = read_liberty(tech['libs'], tech['macro_libs'])
    release = Netlist(args.release, args.top, masters)
    patched = Netlist(args.patched, args.top, masters)
    release.connect()
    patched.connect()
    held = {name: int(value) for name, value in (h.split('=') for h in args.hold)}
    simulator = Simulator(args.patterns, args.seed, held)
    os.makedirs(args.out, exist_ok=True)

    if args.check:
        with open(args.check) as handle:
            change = json.load(handle)
        path = os.path.join(args.out, os.path.splitext(os.path.basename(args.check))[0] + '_release.v')
        return 0 if check(release, patched, change, simulator, args, path) else 1

    result = compare(release, patched, simulator, args.scan_port)
    change = plan(release, patched, result, tech, args.prefix)
    with open(os.path.join(args.out, 'change.json'), 'w') as handle:
        json.dump(change, handle, indent=1)
    write_report(os.path.join(args.out, 'report.txt'), args, result, change, release, patched)
    print(f'points compared {result["compared"]}, changed {len(result["changed"])}, new {len(result["new"])}')
    print(f'cells removed {len(change["remove"])}, added {len(change["add"])} and {len(change["registers"])} registers, '
          f'reconnected pins {len(change["reconnect"])}')
    for key in result['changed']:
        print(f'  changed {point_name(key)}')

    write_verilog(functional_copy(patched, args.scan_port), args.top, os.path.join(args.out, 'patched_functional.v'))
    passed = check(release, patched, change, simulator, args, os.path.join(args.out, 'patched_release.v'),
                   os.path.join(args.out, 'patched_release_functional.v'))

    # two broken copies of the plan, each of which the check must fail
    if args.self_test:
        dropped = copy.deepcopy(change)
        move = dropped['reconnect'].pop(0)
        swapped = copy.deepcopy(change)
        first = swapped['reconnect'][0]
        second = next(m for m in swapped['reconnect'] if m['net'] != first['net'])
        first['net'], second['net'] = second['net'], first['net']
        cases = [('dropped', f'reconnection of {move["inst"]}/{move["pin"]} dropped', dropped),
                 ('swapped', f'nets of {first["inst"]}/{first["pin"]} and {second["inst"]}/{second["pin"]} swapped', swapped)]
        for label, text, bad in cases:
            print(f'self-test: {text}')
            path = os.path.join(args.out, f'bad_{label}.json')
            with open(path, 'w') as handle:
                json.dump(bad, handle, indent=1)
            if check(release, patched, bad, simulator, args, os.path.join(args.out, f'bad_{label}_release.v')):
                print('self-test: the broken plan passed')
                passed = False
            else:
                print('self-test: the broken plan failed, as it must')

    print(f'done in {time.time() - start:.0f} s')
    return 0 if passed else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except EcoError as error:
        print(f'ECO DIFF ERROR: {error}')
        sys.exit(2)
