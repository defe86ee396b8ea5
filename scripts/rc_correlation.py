#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

ROUTING_LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
VIA_BELOW = {'M1': 'V1', 'M2': 'V2', 'M3': 'V3', 'M4': 'V4', 'M5': 'V5', 'M6': 'V6', 'M7': 'V7', 'M8': 'V8'}
DELAY_LIMIT = 0.05
SLACK_LIMIT = 20.0
WORST_PATHS = 200
MINIMUM_NETS = 20
BREAKDOWN_ENDPOINTS = 10
BREAKDOWN_NETS = 3


class Miss(Exception):
    pass


# tables of set_layer_rc and set_wire_rc lines

def read_table(path):
    table = collections.OrderedDict()
    for line in open(path):
        words = line.split()
        if not words or words[0] not in ('set_layer_rc', 'set_wire_rc'):
            continue
        options = {}
        kinds = []
        index = 1
        while index < len(words):
            if words[index] in ('-signal', '-clock'):
                kinds.append(words[index][1:])
                index += 1
            else:
                options[words[index][1:]] = words[index + 1]
                index += 2
        if words[0] == 'set_layer_rc':
            name = options.get('layer') or options.get('via')
        else:
            name = kinds[0] if kinds else 'signal'
        entry = table.setdefault(name, {})
        for key, option in (('r', 'resistance'), ('c', 'capacitance')):
            if option in options:
                entry[key] = float(options[option])
    for name in ROUTING_LAYERS + ['signal', 'clock']:
        if 'r' not in table.get(name, {}) or 'c' not in table.get(name, {}):
            raise Miss('%s sets no resistance and capacitance for %s' % (path, name))
    return table


def write_table(path, table, comments):
    lines = ['# %s' % text for text in comments]
    for name, entry in table.items():
        if name in ('signal', 'clock'):
            continue
        if name.startswith('V'):
            lines.append('set_layer_rc -via %s -resistance %.5E' % (name, entry['r']))
        else:
            lines.append('set_layer_rc -layer %s -resistance %.5E -capacitance %.5E' % (name, entry['r'], entry['c']))
    for kind in ('signal', 'clock'):
        entry = table[kind]
        lines.append('set_wire_rc -%s -resistance %.5E -capacitance %.5E' % (kind, entry['r'], entry['c']))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, 'w') as channel:
        channel.write('\n'.join(lines) + '\n')


def copy_table(table):
    return collections.OrderedDict((name, dict(entry)) for name, entry in table.items())


# files written by scripts/rc_correlation.tcl

def read_pin_caps(path):
    caps = {}
    for line in open(path):
        cell, pin, value = line.split()
        caps.setdefault((cell, pin), float(value))
    if not caps:
        raise Miss('no pin capacitance in %s' % path)
    return caps


def read_lengths(path):
    lengths = {}
    header = None
    for line in open(path):
        words = line.split()
        if words and words[0] == 'tool':
            header = words
        elif words and words[0].endswith(':'):
            if header is None:
                raise Miss('%s has no header line' % path)
            row = dict(zip(header, words))
            lengths[row['net']] = {layer: float(row[layer + '_wl']) for layer in ROUTING_LAYERS}
    if not lengths:
        raise Miss('no routed net in %s' % path)
    return lengths


def read_vias(path):
    vias = {}
    kinds = {}
    for line in open(path):
        words = line.split()
        counts = collections.Counter()
        for index in range(2, len(words), 2):
            counts[VIA_BELOW[words[index]]] += int(words[index + 1])
        vias[words[0]] = counts
        kinds[words[0]] = words[1]
    if not vias:
        raise Miss('no routed net in %s' % path)
    return vias, kinds


# Each net gives its wire capacitance (fF, couplings to ground), its summed
# resistance (ohm), its Elmore delay from the driver summed over the loads (ps,
# with the loads' pin capacitance) and its number of loads.
def read_spef(path, pin_caps):
    names = {}
    nets = {}
    units = {'C': 1.0, 'R': 1.0}
    scale = {'PF': 1000.0, 'FF': 1.0, 'OHM': 1.0, 'KOHM': 1000.0}
    section = None
    name = None
    with open(path) as channel:
        for line in channel:
            if line.startswith('*C_UNIT') or line.startswith('*R_UNIT'):
                words = line.split()
                units[line[1]] = float(words[1]) * scale[words[2].upper()]
                continue
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if line.startswith('*D_NET'):
                key = line.split()[1]
                name = names.get(key, key)
                connections, caps, resistors = [], collections.defaultdict(float), []
                nets[name] = (connections, caps, resistors)
                section = None
                continue
            words = line.split()
            if not words:
                continue
            if section == 'map' and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif name is None:
                continue
            elif words[0] in ('*CONN', '*CAP', '*RES'):
                section = words[0]
            elif words[0] == '*END':
                name = None
            elif section == '*CONN':
                cell = words[words.index('*D') + 1] if '*D' in words else None
                connections.append((words[1], words[2], cell))
            elif section == '*CAP':
                caps[words[1]] += float(words[-1]) * units['C']
            elif section == '*RES':
                resistors.append((words[1], words[2], float(words[3]) * units['R']))

    summary = {}
    for name, (connections, caps, resistors) in nets.items():
        drivers = [node for node, direction, _ in connections if direction == 'O']
        loads = [(node, cell) for node, direction, cell in connections if direction == 'I']
        if len(drivers) != 1 or not loads:
            continue
        neighbours = collections.defaultdict(list)
        for first, second, value in resistors:
            neighbours[first].append((second, value))
            neighbours[second].append((first, value))
        parent = {drivers[0]: (None, 0.0)}
        order = [drivers[0]]
        for node in order:
            for other, value in neighbours[node]:
                if other not in parent:
                    parent[other] = (node, value)
                    order.append(other)
        downstream = {node: caps.get(node, 0.0) for node in order}
        for node, cell in loads:
            if cell and node in downstream:
                downstream[node] += pin_caps.get((cell, node.partition(':')[2]), 0.0)
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        delay = {drivers[0]: 0.0}
        for node in order[1:]:
            above, value = parent[node]
            delay[node] = delay[above] + value * downstream[node] * 1e-3
        if any(node not in delay for node, _ in loads):
            continue
        summary[name] = (sum(caps.values()), sum(value for _, _, value in resistors),
                         sum(delay[node] for node, _ in loads), len(loads))
    if not summary:
        raise Miss('no net with a driver and loads in %s' % path)
    return summary


# a copy of a SPEF file with only the nets that keep() accepts
def write_spef_subset(source, path, keep):
    names = {}
    section = None
    with open(source) as channel, open(path, 'w') as out:
        for line in channel:
            if line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                key = line.split()[1]
                section = 'net' if keep(names.get(key, key)) else 'skip'
            elif section == 'map':
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                elif words and words[0].startswith('*') and not words[0][1:].isdigit():
                    section = None
            if section != 'skip':
                out.write(line)
            if section in ('net', 'skip') and line.startswith('*END'):
                section = None


def read_endpoints(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) == 6 and words[5] in ('(MET)', '(VIOLATED)'):
            slack = float(words[4])
            if words[0] not in slacks or slack < slacks[words[0]]:
                slacks[words[0]] = slack
    if not slacks:
        raise Miss('no endpoint in %s' % path)
    return slacks


# Worst paths, one for each endpoint: the clock arrivals at launch and
# capture with the reconvergence credit, and for each net its name, loads,
# driver delay and wire delay to the next pin of the path.
def read_paths(path):
    paths = {}
    endpoint = None
    for line in open(path):
        if line.startswith('endpoint '):
            endpoint = line.split()[1]
            paths[endpoint] = {'clock': [], 'credit': 0.0, 'nets': []}
            stage = None
            continue
        if endpoint is None:
            continue
        entry = paths[endpoint]
        words = line.split()
        if 'clock network delay' in line:
            entry['clock'].append(float(words[0]))
        elif 'clock reconvergence pessimism' in line:
            entry['credit'] = float(words[0])
        elif len(words) == 2 and words[1] == '(net)' and stage is not None:
            stage['net'] = words[0]
        elif len(words) >= 8 and words[5] in ('^', 'v'):
            stage = {'loads': int(words[0]), 'driver': float(words[3])}
        elif len(words) >= 6 and words[3] in ('^', 'v') and stage is not None and 'net' in stage:
            stage['wire'] = float(words[1])
            entry['nets'].append(stage)
            stage = None
    for endpoint, entry in paths.items():
        if not entry['nets']:
            raise Miss('the path to %s in %s cannot be read' % (endpoint, path))
    if not paths:
        raise Miss('no path in %s' % path)
    return paths


# runs of the place-and-route tool

def run_tool(arguments, step, database, out, tables=(), placement=(), slack_table='', spef='', clock_spef='',
             data_spef='', endpoints=''):
    environment = dict(os.environ)
    environment.update(LEVEL='engine', TOP='ldpc_engine', BUILD_DIR=out, TECH=arguments.tech,
                       SDC='constraints/engine_flow.sdc', BLOCK_DIR='', CORR_STEP=step, CORR_DB=database,
                       CORR_OUT=out, CORR_TABLES=' '.join(tables), CORR_PLACEMENT_TABLES=' '.join(placement),
                       CORR_SLACK_TABLE=slack_table, CORR_SPEF=spef, CORR_CLOCK_SPEF=clock_spef,
                       CORR_DATA_SPEF=data_spef, CORR_ENDPOINTS=endpoints)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, '%s.log' % step), 'w') as log:
        status = subprocess.call(arguments.pnr.split() + ['scripts/rc_correlation.tcl'], env=environment,
                                 stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        raise Miss('the place-and-route run in %s ended with %d, see %s.log' % (out, status, step))


def spef_of(out, table, kind=''):
    return os.path.join(out, os.path.splitext(os.path.basename(table))[0] + kind + '_slow.spef')


def solve(rows, targets):
    size = len(rows[0])
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row, target in zip(rows, targets):
        for i in range(size):
            vector[i] += row[i] * target
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(matrix[i][column]))
        if abs(matrix[pivot][column]) < 1e-30:
            raise Miss('the fit has nothing to go on for unknown %d' % column)
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for i in range(size):
            if i != column:
                factor = matrix[i][column] / matrix[column][column]
                for j in range(column, size):
                    matrix[i][j] -= factor * matrix[column][j]
                vector[i] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


class Database:
    def __init__(self, arguments, label, database, spef, layers, vias, judged, slack_judged):
        self.arguments = arguments
        self.label = label
        self.database = database
        self.spef = spef
        self.layers = layers
        self.vias = vias
        self.judged = judged
        self.slack_judged = slack_judged
        self.out = os.path.join(arguments.work, label)

    def load(self):
        run_tool(self.arguments, 'geometry', self.database, self.out)
        self.pin_caps = read_pin_caps(os.path.join(self.out, 'pin_caps.txt'))
        self.lengths = read_lengths(os.path.join(self.out, 'lengths.txt'))
        self.global_lengths = read_lengths(os.path.join(self.out, 'global_lengths.txt'))
        self.via_counts, self.kinds = read_vias(os.path.join(self.out, 'vias.txt'))
        self.extracted = read_spef(self.spef, self.pin_caps)
        self.nets = sorted(name for name in self.extracted
                           if sum(self.lengths.get(name, {}).values()) > 0
                           and sum(self.global_lengths.get(name, {}).values()) > 0)
        # the fit sees every other net, so that the rest checks it
        self.seen = set(self.nets[::2])

    # the layer with most of the net's length, in the global route unless routed
    def dominant(self, name, routed=False):
        lengths = (self.lengths if routed else self.global_lengths)[name]
        return max(ROUTING_LAYERS, key=lambda layer: lengths[layer])

    def estimate(self, tables, placement=()):
        run_tool(self.arguments, 'estimate', self.database, self.out, tables, placement)
        found = {table: read_spef(spef_of(self.out, table), self.pin_caps) for table in tables}
        for table in placement:
            found[(table, 'placement')] = read_spef(spef_of(self.out, table, '_placement'), self.pin_caps)
        return found

    # Vias that the estimate puts on each net, by via layer. Its resistance is
    # linear in each via layer's value, so a run with one value doubled gives
    # the count.
    def estimated_vias(self, table, work, vias=None):
        vias = vias or self.vias
        tables = {'base': os.path.join(work, '%s_vias_base.tcl' % self.label)}
        write_table(tables['base'], table, ['via count, base'])
        for via in vias:
            trial = copy_table(table)
            trial[via]['r'] *= 2
            tables[via] = os.path.join(work, '%s_vias_%s.tcl' % (self.label, via))
            write_table(tables[via], trial, ['via count, %s doubled' % via])
        found = self.estimate(list(tables.values()))
        base = found[tables['base']]
        counts = {}
        for name in self.nets:
            if name not in base or any(name not in found[tables[via]] for via in vias):
                continue
            counts[name] = {via: (found[tables[via]][name][1] - base[name][1]) / (table[via]['r'] * 1000)
                            for via in vias}
        return counts

    # extraction per um of routed length and per via, fitted over every net
    def physical(self, nets=None, resistance=True):
        nets = self.nets if nets is None else nets
        vias = sorted({via for name in nets for via in self.via_counts.get(name, {})})
        rows_c, rows_r, targets_c, targets_r = [], [], [], []
        for name in nets:
            lengths = [self.lengths[name][layer] for layer in self.layers]
            rows_c.append(lengths)
            rows_r.append(lengths + [self.via_counts.get(name, {}).get(via, 0) for via in vias])
            targets_c.append(self.extracted[name][0])
            targets_r.append(self.extracted[name][1])
        capacitance = dict(zip(self.layers, solve(rows_c, targets_c)))
        if not resistance:
            return capacitance, None
        return capacitance, dict(zip(self.layers + vias, solve(rows_r, targets_r)))


# The free layers' values are solved so that, over the nets of the fitting
# half whose global route lies mostly on each free layer, the summed estimate
# equals the summed extraction. Capacitance and, at fixed capacitance, Elmore
# delay are linear in these values, so one run with each value doubled gives
# every net's share.
def fit_layers(database, table, key, index, free, work):
    tables = {'base': os.path.join(work, '%s_%s_base.tcl' % (database.label, key))}
    write_table(tables['base'], table, ['%s fit, base' % key])
    for layer in free:
        trial = copy_table(table)
        trial[layer][key] *= 2
        tables[layer] = os.path.join(work, '%s_%s_%s.tcl' % (database.label, key, layer))
        write_table(tables[layer], trial, ['%s fit, %s doubled' % (key, layer)])
    found = database.estimate(list(tables.values()))
    base = found[tables['base']]
    matrix = [[0.0] * len(free) for _ in free]
    targets = [0.0] * len(free)
    counts = [0] * len(free)
    for name in database.seen:
        if database.dominant(name) not in free or any(name not in estimate for estimate in found.values()):
            continue
        row = free.index(database.dominant(name))
        shares = [(found[tables[layer]][name][index] - base[name][index]) / table[layer][key] for layer in free]
        for column, share in enumerate(shares):
            matrix[row][column] += share
        targets[row] += database.extracted[name][index] - base[name][index] + sum(
            share * table[layer][key] for share, layer in zip(shares, free))
        counts[row] += 1
    for layer, count in zip(free, counts):
        if count < MINIMUM_NETS:
            raise Miss('%s has %d nets mostly on %s, too few to fit' % (database.label, count, layer))
    values = solve(matrix, targets)
    if min(values) <= 0:
        raise Miss('the %s fit on %s gives %s' % (key, database.label, values))
    return dict(zip(free, values))


def ratios(pairs):
    return tuple(sum(estimate[i] for estimate, _ in pairs) / sum(extracted[i] for _, extracted in pairs)
                 for i in range(3))


def compare(database, table_path, report):
    spef = {}
    if database.slack_judged:
        for kind in ('clock', 'data'):
            spef[kind] = os.path.join(database.out, 'extracted_%s.spef' % kind)
            write_spef_subset(database.spef, spef[kind],
                              lambda name, kind=kind: (database.kinds.get(name) == 'CLOCK') == (kind == 'clock'))
    run_tool(database.arguments, 'check', database.database, database.out, [table_path], [table_path],
             slack_table=table_path, spef=database.spef, clock_spef=spef.get('clock', ''), data_spef=spef.get('data', ''))
    estimated = read_spef(spef_of(database.out, table_path), database.pin_caps)
    placed = read_spef(spef_of(database.out, table_path, '_placement'), database.pin_caps)
    table = read_table(table_path)
    misses = []

    capacitance, resistance = database.physical()
    report.append('%s: extraction per um of routed length, fitted over %d nets, and the table' % (database.label, len(database.nets)))
    report.append('  layer  R ext ohm/um  R table  C ext fF/um  C table')
    for layer in database.layers:
        report.append('  %-5s  %12.2f  %7.2f  %11.4f  %7.4f' % (layer, resistance[layer], table[layer]['r'] * 1000,
                                                               capacitance[layer], table[layer]['c']))
    for via in sorted(name for name in resistance if name.startswith('V')):
        report.append('  %-5s  %12.2f  %7.2f  ohm per via' % (via, resistance[via], table[via]['r'] * 1000))

    vias = sorted(name for name in resistance if name.startswith('V'))
    counts = database.estimated_vias(table, os.path.join(database.out, 'vias'), vias)
    report.append('%s: vias drawn by the estimate over vias routed, by the layer with most of the global route' %
                  database.label)
    report.append('  layer    nets  ' + '  '.join('%6s' % via for via in vias) +
                  '  via share of resistance, estimated and extracted')
    for layer in ['all'] + ROUTING_LAYERS:
        group = [name for name in counts if layer == 'all' or database.dominant(name) == layer]
        if len(group) < MINIMUM_NETS:
            continue
        cells = []
        for via in vias:
            routed = sum(database.via_counts.get(name, {}).get(via, 0) for name in group)
            cells.append('%6.2f' % (sum(counts[name][via] for name in group) / routed) if routed else '     -')
        drawn = sum(counts[name][via] * table[via]['r'] * 1000 for name in group for via in vias)
        routed = sum(database.via_counts.get(name, {}).get(via, 0) * resistance[via] for name in group for via in vias)
        report.append('  %-5s  %6d  %s  %.2f  %.2f' % (
            layer, len(group), '  '.join(cells), drawn / sum(estimated[name][1] for name in group if name in estimated),
            routed / sum(database.extracted[name][1] for name in group)))

    clock_nets = [name for name in database.nets if database.kinds.get(name) == 'CLOCK']
    if len(clock_nets) >= MINIMUM_NETS * len(database.layers):
        clock_c = database.physical(clock_nets, False)[0]
        signal_c = database.physical([name for name in database.nets if name not in set(clock_nets)], False)[0]
        report.append('%s: extracted capacitance per um of %d clock nets over that of the signal nets' %
                      (database.label, len(clock_nets)))
        report.append('  ' + '  '.join('%s %.3f' % (layer, clock_c[layer] / signal_c[layer])
                                       for layer in database.layers))

    pairs = [(name, estimated[name], database.extracted[name]) for name in database.nets
             if name in estimated and estimated[name][3] == database.extracted[name][3]]
    report.append('%s: estimated over extracted, nets by the layer with most of their global route '
                  '(%d of %d nets compared)' % (database.label, len(pairs), len(database.nets)))
    report.append('  layer    nets  capacitance  resistance  wire delay  unseen half  by routed layer  judged')
    for layer in ROUTING_LAYERS:
        group = [(estimate, extracted) for name, estimate, extracted in pairs if database.dominant(name) == layer]
        routed = [(estimate, extracted) for name, estimate, extracted in pairs if database.dominant(name, True) == layer]
        unseen = [(estimate, extracted) for name, estimate, extracted in pairs
                  if database.dominant(name) == layer and name not in database.seen]
        judged = layer in database.judged
        if len(group) < MINIMUM_NETS:
            if judged:
                misses.append('%s %s has %d nets, too few to judge' % (database.label, layer, len(group)))
            continue
        c_ratio, r_ratio, d_ratio = ratios(group)
        verdict = ('pass' if abs(d_ratio - 1) <= DELAY_LIMIT else 'FAIL') if judged else 'shown'
        report.append('  %-5s  %6d  %11.3f  %10.3f  %10.3f  %11.3f  %15.3f  %s' % (
            layer, len(group), c_ratio, r_ratio, d_ratio, ratios(unseen)[2] if unseen else 0.0,
            ratios(routed)[2] if routed else 0.0, verdict))
        if verdict == 'FAIL':
            misses.append('%s %s wire delay off by %+.1f%%' % (database.label, layer, 100 * (d_ratio - 1)))
    report.append('  all nets, global-route estimate: capacitance %.3f  resistance %.3f  wire delay %.3f' %
                  ratios([(estimate, extracted) for _, estimate, extracted in pairs]))
    clock = [(estimate, extracted) for name, estimate, extracted in pairs if database.kinds.get(name) == 'CLOCK']
    if clock:
        report.append('  %d clock nets, global-route estimate: capacitance %.3f  resistance %.3f  wire delay %.3f' %
                      ((len(clock),) + ratios(clock)))
    report.append('  signal nets, placement estimate: capacitance %.3f  resistance %.3f  wire delay %.3f' %
                  ratios([(placed[name], extracted) for name, _, extracted in pairs
                          if name in placed and database.kinds.get(name) != 'CLOCK']))
    placed_clock = [(placed[name], extracted) for name, _, extracted in pairs
                    if name in placed and database.kinds.get(name) == 'CLOCK']
    if placed_clock:
        report.append('  clock nets, placement estimate: capacitance %.3f  resistance %.3f  wire delay %.3f' %
                      ratios(placed_clock))

    if database.slack_judged:
        extracted = read_endpoints(os.path.join(database.out, 'endpoints_extracted.txt'))
        estimate = read_endpoints(os.path.join(database.out, 'endpoints_estimated.txt'))
        placement = read_endpoints(os.path.join(database.out, 'endpoints_placement.txt'))
        worst = sorted(extracted, key=extracted.get)[:WORST_PATHS]
        worst_estimate = sorted(estimate, key=estimate.get)[:WORST_PATHS]
        ends = sorted(set(worst) | set(worst_estimate), key=lambda pin: extracted.get(pin, 1e9))
        missing = [pin for pin in ends if pin not in extracted or pin not in estimate]
        if missing:
            misses.append('%d of the worst endpoints lack a slack, such as %s' % (len(missing), missing[0]))
        differences = sorted((estimate[pin] - extracted[pin], pin) for pin in ends if pin not in missing)
        largest = max(abs(differences[0][0]), abs(differences[-1][0]))
        verdict = 'pass' if largest <= SLACK_LIMIT else 'FAIL'
        outside = sum(1 for value, _ in differences if abs(value) > SLACK_LIMIT)
        report.append('%s: setup slack at SS of the worst %d endpoints by extraction and by estimate (%d endpoints)' %
                      (database.label, WORST_PATHS, len(ends)))
        report.append('  worst slack: extracted %.1f ps, estimated %.1f ps, placement estimate %.1f ps' %
                      (extracted[worst[0]], estimate[worst_estimate[0]], min(placement.values())))
        report.append('  estimated minus extracted: %.1f to %+.1f ps, mean %+.1f ps, %d endpoints over %.0f ps  %s' % (
            differences[0][0], differences[-1][0], sum(value for value, _ in differences) / len(differences),
            outside, SLACK_LIMIT, verdict))
        report.append('    lowest at %s, highest at %s' % (differences[0][1], differences[-1][1]))
        profile = [estimate[a] - extracted[b] for a, b in zip(worst_estimate, worst)]
        report.append('  k-th worst estimated minus k-th worst extracted, k = 1 to %d: %.1f to %+.1f ps  shown' %
                      (WORST_PATHS, min(profile), max(profile)))
        # The same endpoints with the extraction read over the estimate for one
        # kind of net, so that the rest of the difference is the other kind's.
        for kind, other in (('clock', 'data'), ('data', 'clock')):
            mixed = read_endpoints(os.path.join(database.out, 'endpoints_%s_extracted.txt' % kind))
            spread = sorted(mixed[pin] - extracted[pin] for pin in ends if pin in mixed and pin in extracted)
            report.append('  %s nets extracted, %s nets estimated: %.1f to %+.1f ps, mean %+.1f ps, '
                          '%d endpoints over %.0f ps  shown' % (kind, other, spread[0], spread[-1],
                                                                 sum(spread) / len(spread),
                                                                 sum(1 for value in spread if abs(value) > SLACK_LIMIT),
                                                                 SLACK_LIMIT))
        rules = read_endpoints(os.path.join(database.out, 'endpoints_rules.txt'))
        spread = sorted(rules[pin] - extracted[pin] for pin in ends if pin in rules and pin in extracted)
        report.append('  estimate from the extraction rules, which the flow does not use: %.1f to %+.1f ps, '
                      'mean %+.1f ps, %d endpoints over %.0f ps  shown' % (
                          spread[0], spread[-1], sum(spread) / len(spread),
                          sum(1 for value in spread if abs(value) > SLACK_LIMIT), SLACK_LIMIT))
        placed_differences = [placement[pin] - extracted[pin] for pin in ends if pin in placement and pin in extracted]
        report.append('  placement estimate minus extracted: %.1f to %+.1f ps, mean %+.1f ps  shown' % (
            min(placed_differences), max(placed_differences), sum(placed_differences) / len(placed_differences)))
        if outside:
            report += breakdown(database, table_path, estimated,
                                sorted((pin for value, pin in differences if abs(value) > SLACK_LIMIT),
                                       key=lambda pin: -abs(estimate[pin] - extracted[pin]))[:BREAKDOWN_ENDPOINTS],
                                {pin: estimate[pin] - extracted[pin] for _, pin in differences})
        if verdict == 'FAIL':
            misses.append('%s slack of %d of the worst endpoints off by more than %.0f ps, up to %.1f ps' %
                          (database.label, outside, SLACK_LIMIT, largest))
    return misses


# The endpoints off by more than the limit, with the clock part of their
# difference and the nets whose driver and wire delay differ most, where
# the worst path is the same both ways.
def breakdown(database, table_path, estimated, endpoints, differences):
    listing = os.path.join(database.out, 'endpoints_off.txt')
    with open(listing, 'w') as channel:
        channel.write(''.join(pin + '\n' for pin in endpoints))
    run_tool(database.arguments, 'paths', database.database, database.out, slack_table=table_path,
             spef=database.spef, endpoints=listing)
    estimate = read_paths(os.path.join(database.out, 'paths_estimated.txt'))
    extracted = read_paths(os.path.join(database.out, 'paths_extracted.txt'))
    lines = ['  endpoints off by more than %.0f ps, the nets that differ most (driver and wire delay, wire '
             'capacitance estimated and extracted, global and routed length)  shown' % SLACK_LIMIT]
    for pin in endpoints:
        if pin not in estimate or pin not in extracted:
            raise Miss('no path to %s' % pin)
        first, second = estimate[pin], extracted[pin]
        if [stage['net'] for stage in first['nets']] != [stage['net'] for stage in second['nets']]:
            lines.append('    %s  %+.1f ps, the worst paths differ' % (pin, differences[pin]))
            continue
        if len(first['clock']) == 2 and len(second['clock']) == 2:
            launch = second['clock'][0] - first['clock'][0]
            capture = first['clock'][1] - second['clock'][1] + first['credit'] - second['credit']
            clock = 'clock %+.1f ps' % (launch + capture)
        else:
            clock = 'clock not read'
        lines.append('    %s  %+.1f ps, %s' % (pin, differences[pin], clock))
        stages = sorted(zip(first['nets'], second['nets']),
                        key=lambda pair: -(pair[0]['driver'] + pair[0]['wire'] - pair[1]['driver'] - pair[1]['wire']))
        for one, other in stages[:BREAKDOWN_NETS]:
            name = one['net']
            capacitance = '%.2f %.2f fF' % (estimated[name][0], database.extracted[name][0]) \
                if name in estimated and name in database.extracted else 'no wire'
            length = '%.1f %.1f um' % (sum(database.global_lengths[name].values()), sum(database.lengths[name].values())) \
                if name in database.global_lengths and name in database.lengths else 'no route'
            change = one['driver'] + one['wire'] - other['driver'] - other['wire']
            lines.append('      %-14s %3d %-5s  %+6.1f ps  %s  %s' % (
                name, one['loads'], 'load' if one['loads'] == 1 else 'loads', change, capacitance, length))
    return lines


def databases(arguments):
    engine = Database(arguments, 'engine', arguments.engine_db, arguments.engine_spef,
                      ROUTING_LAYERS[:4], ['V1', 'V2', 'V3', 'V4'], ROUTING_LAYERS[:4], True)
    upper = Database(arguments, 'upper', arguments.upper_db, arguments.upper_spef,
                     ROUTING_LAYERS, ['V5', 'V6'], ROUTING_LAYERS[4:], False)
    return engine, upper


def kit_table(arguments):
    if arguments.kit:
        return arguments.kit
    for line in open(arguments.tech):
        match = re.match(r'set tech\(rc\) (\S+)', line)
        if match:
            return match.group(1)
    raise Miss('%s names no RC table' % arguments.tech)


def fit(arguments):
    kit = kit_table(arguments)
    table = copy_table(read_table(kit))
    engine, upper = databases(arguments)
    work = os.path.join(arguments.work, 'tables')
    for database in (engine, upper):
        database.load()

    for database, free in ((engine, engine.layers), (upper, ['M6', 'M7'])):
        for layer, value in fit_layers(database, table, 'c', 0, free, work).items():
            table[layer]['c'] = value

    # Vias take the resistance that extraction gives each one, because a fit
    # on wire delay cannot tell them from the wires that they join. The
    # estimate draws fewer vias than the router on some via layers (V4 most),
    # so each via layer's value carries the routed vias' resistance on the
    # vias that the estimate draws.
    for database in (engine, upper):
        resistance = database.physical()[1]
        counts = database.estimated_vias(table, work)
        for via in database.vias:
            routed = sum(database.via_counts.get(name, {}).get(via, 0) for name in counts)
            drawn = sum(count[via] for count in counts.values())
            if drawn <= 0:
                raise Miss('the estimate draws no %s via on %s' % (via, database.label))
            table[via]['r'] = resistance[via] / 1000 * routed / drawn

    for database, free in ((engine, engine.layers), (upper, ['M6', 'M7'])):
        for layer, value in fit_layers(database, table, 'r', 2, free, work).items():
            table[layer]['r'] = value

    # Placement estimates have no layers. The signal wire takes the ratio of
    # extracted to estimated capacitance, then that of wire delay, over the
    # fitting half of the signal nets.
    for key, index in (('c', 0), ('r', 2)):
        trial = os.path.join(work, 'signal_%s.tcl' % key)
        write_table(trial, table, ['signal wire fit'])
        placed = engine.estimate([], [trial])[(trial, 'placement')]
        nets = [name for name in engine.seen if name in placed and engine.kinds.get(name) != 'CLOCK']
        table['signal'][key] *= sum(engine.extracted[name][index] for name in nets) / sum(placed[name][index] for name in nets)

    # The clock wire takes the clock nets' own extraction per um of routed
    # wire, vias included, since the router gives clock nets more room than
    # signal nets. The router's estimates price clock nets by the layer table
    # and leave this value unused, so it serves only estimates that heed it.
    clock = [name for name in engine.nets if engine.kinds.get(name) == 'CLOCK']
    if len(clock) < MINIMUM_NETS:
        raise Miss('%s has %d clock nets, too few to fit' % (engine.label, len(clock)))
    length = sum(sum(engine.lengths[name].values()) for name in clock)
    table['clock'] = {'c': sum(engine.extracted[name][0] for name in clock) / length,
                      'r': sum(engine.extracted[name][1] for name in clock) / length / 1000}

    write_table(arguments.output, table, [
        'generated by scripts/rc_correlation.py (make layer-rc), do not edit',
        'M2 to M5, V1 to V4 and the signal wire fitted on the routed engine of %s,' % arguments.source,
        'M6, M7, V5 and V6 on the same engine routed again to M7, the clock wire on its clock nets,',
        'the rest as in the kit\'s %s' % os.path.basename(kit),
    ])
    print('wrote %s' % arguments.output)


def check(arguments):
    engine, upper = databases(arguments)
    report = ['table %s' % arguments.table]
    misses = []
    for database in (engine, upper):
        database.load()
        misses += compare(database, arguments.table, report)
        report.append('')
    report.append('limits: wire delay within %.0f%% per layer, slack of the worst %d endpoints within %.0f ps' %
                  (100 * DELAY_LIMIT, WORST_PATHS, SLACK_LIMIT))
    report += ['RC CORRELATION FAIL: %s' % miss for miss in misses] or ['RC CORRELATION PASS']
    text = '\n'.join(report)
    with open(os.path.join(arguments.work, 'report.txt'), 'w') as channel:
        channel.write(text + '\n')
    print(text)
    return 1 if misses else 0


def scale(arguments):
    table = read_table(arguments.table)
    for entry in table.values():
        for key in entry:
            entry[key] *= arguments.factor
    write_table(arguments.output, table, ['%s with every value times %g' % (arguments.table, arguments.factor)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('step', choices=['route', 'fit', 'check', 'scale'])
    parser.add_argument('--pnr', default=os.environ.get('PNR'))
    parser.add_argument('--tech', default='build/engine/tech.tcl')
    parser.add_argument('--kit', help='table that the fit starts from, by default the one of the technology set-up')
    parser.add_argument('--table', default='flow/layer_rc.tcl')
    parser.add_argument('--output', default='flow/layer_rc.tcl')
    parser.add_argument('--factor', type=float, default=1.1)
    parser.add_argument('--source', default='the last engine run', help='run named in the generated table')
    parser.add_argument('--work', default='build/corr/rc')
    parser.add_argument('--engine-db', default='build/engine/6_final.odb')
    parser.add_argument('--engine-spef', default='build/engine/6_final.spef')
    parser.add_argument('--clock-tree-db', default='build/engine/4_1_cts.odb')
    parser.add_argument('--upper-db', default='build/corr/upper/route.odb')
    parser.add_argument('--upper-spef', default='build/corr/upper/route.spef')
    arguments = parser.parse_args()
    try:
        if arguments.step == 'scale':
            scale(arguments)
            return 0
        if not arguments.pnr:
            raise Miss('no place-and-route command, set PNR')
        os.makedirs(arguments.work, exist_ok=True)
        if arguments.step == 'route':
            run_tool(arguments, 'route', arguments.clock_tree_db, os.path.dirname(os.path.abspath(arguments.upper_db)))
            return 0
        if arguments.step == 'fit':
            fit(arguments)
            return 0
        return check(arguments)
    except (Miss, OSError, KeyError, ValueError, ZeroDivisionError) as fault:
        print('RC CORRELATION FAIL: %s' % fault)
        return 1


if __name__ == '__main__':
    sys.exit(main())
