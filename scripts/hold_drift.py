#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stage_margins import CLOCK, SHIFT_REQUIRED, Miss, band_margin_of, margin_of, percentile, round_up

GLOBAL = '5_1_global_route'
ROUTED = '5_2_detail_route'
FINAL = '6_final'
FILL = re.compile(r'^(FILLER|TAPCELL|DECAP)')
SIGN_OFF_HOLD = 3.5
BAND = 100.0


# slack and required time of every endpoint in each path group
def read_endpoints(path):
    endpoints = {}
    group = None
    for line in open(path):
        match = re.match(r'(max_delay/setup|min_delay/hold) group (.*)', line)
        if match:
            group = match.group(2).strip()
            continue
        words = line.split()
        if len(words) == 6 and words[5] in ('(MET)', '(VIOLATED)'):
            key = (words[0], group)
            slack = float(words[4])
            if key not in endpoints or slack < endpoints[key][0]:
                endpoints[key] = (slack, float(words[2]))
    if not endpoints:
        raise Miss('no endpoint in %s' % path)
    return endpoints


# pins of the worst hold path to each endpoint, from its launching clock on
def read_paths(path):
    paths = {}
    for line in open(path):
        words = line.split()
        if len(words) < 3:
            raise Miss('%s: cannot read "%s"' % (path, line.strip()))
        slack = float(words[1])
        if words[0] not in paths or slack < paths[words[0]][0]:
            paths[words[0]] = (slack, tuple(words[2:]))
    return {pin: pins for pin, (_, pins) in paths.items()}


# cells with their master and place, nets with their pins
def read_netlist(path):
    cells = {}
    nets = {}
    for line in open(path):
        words = line.replace('\\', '').split()
        if words[0] == 'cell':
            if not FILL.match(words[2]):
                cells[words[1]] = (words[2], words[3])
        elif words[0] == 'net':
            if words[2] not in ('POWER', 'GROUND'):
                nets[words[1]] = (words[2], frozenset(words[3:]))
        else:
            raise Miss('%s: cannot read "%s"' % (path, line.strip()))
    return cells, nets


def dump(arguments, stage):
    out = os.path.join(arguments.work, stage)
    environment = dict(os.environ)
    environment.update(LEVEL=arguments.level, TOP=arguments.top, BUILD_DIR=arguments.build, TECH=arguments.tech,
                       SDC=arguments.sdc or 'constraints/%s_flow.sdc' % arguments.level, BLOCK_DIR=arguments.blocks or '',
                       DRIFT_STAGE=stage, DRIFT_OUT=out, DRIFT_SPEF=arguments.spef)
    log = open(os.path.join(arguments.work, stage + '.log'), 'w')
    return subprocess.Popen(arguments.pnr.split() + ['scripts/hold_drift.tcl'], env=environment, stdout=log,
                            stderr=subprocess.STDOUT)


def read_stage(work, stage):
    folder = os.path.join(work, stage)
    figures = {'setup': read_endpoints(os.path.join(folder, 'setup_slow.rpt'))}
    for scene in ('slow', 'fast'):
        figures['hold ' + scene] = read_endpoints(os.path.join(folder, 'hold_%s.rpt' % scene))
        figures['paths ' + scene] = read_paths(os.path.join(folder, 'paths_%s.txt' % scene))
    figures['cells'], figures['nets'] = read_netlist(os.path.join(folder, 'netlist.txt'))
    return figures


# where the netlist or the placement differs between two databases
def changes(before, after):
    cells = {name for name in set(before['cells']) | set(after['cells'])
             if before['cells'].get(name) != after['cells'].get(name)}
    nets = {name for name in set(before['nets']) | set(after['nets'])
            if before['nets'].get(name) != after['nets'].get(name)}
    return cells, nets


def pin_nets(figures):
    owners = {}
    for name, (_, pins) in figures['nets'].items():
        for pin in pins:
            owners[pin] = name
    return owners


# An endpoint's path is unchanged where its worst hold path runs through the
# same pins in both databases, and no cell on it and no net that it uses
# was added, resized, moved or connected anew.
def unchanged(pin, scene, before, after, changed_cells, changed_nets, owners):
    path = before['paths ' + scene].get(pin)
    if path is None or path != after['paths ' + scene].get(pin):
        return False
    # a port's net is reached through the cell pin beside it on the path
    for point in path:
        if '/' not in point:
            continue
        if point not in owners:
            raise Miss('%s on the path to %s is on no net' % (point, pin))
        if point.rsplit('/', 1)[0] in changed_cells or owners[point] in changed_nets:
            return False
    return True


# The margin of a stage under the setup rule, for hold: the smallest M for
# which every endpoint with slack of at least M at the stage loses at most
# M - target. The band figure counts only stage slack from M to M + 100 ps.
def margins(pairs, target):
    shifted = sorted((slack, loss + target) for slack, loss, _ in pairs)
    return margin_of(shifted), band_margin_of(shifted, BAND)


def summary(label, pairs, targets):
    losses = sorted(loss for _, loss, _ in pairs)
    line = '%-28s %6d %7.1f %7.1f %7.1f %7.1f' % (label, len(pairs), statistics.mean(losses),
                                                  percentile(losses, 0.5), percentile(losses, 0.99), losses[-1])
    notes = []
    for target in targets:
        rule, band = margins(pairs, target)
        line += '  %6.1f %6.1f' % (round_up(rule), round_up(band))
        setting = max((pair for pair in pairs if pair[0] >= rule - 0.001 - 1e-9), key=lambda pair: pair[1])
        notes.append('%31s target %.1f ps: rule set by %s, stage %.1f ps, final %.1f ps; %d end below the target' % (
            '', target, setting[2], setting[0], setting[0] - setting[1],
            sum(1 for slack, loss, _ in pairs if slack - loss < target)))
        low = [loss for slack, loss, _ in pairs if slack < 30.0]
        notes[-1] += '; largest loss below 30 ps of stage slack %s' % ('%.1f ps' % max(low) if low else 'none')
    return [line] + notes


# Paths are told apart by whether an engine launches or captures them, since
# the engines' clock pins hang on the top's long tree wires.
def kind(pin, path):
    launch = any(re.match(r'u_engine\d+/', point) for point in path[1:])
    capture = re.match(r'u_engine\d+/', pin) is not None
    if launch:
        return 'engine to engine' if capture else 'engine to top'
    if capture:
        return 'top to engine'
    if path[-1] != CLOCK and '/' not in path[-1]:
        return 'input port to top'
    return 'top to top' if '/' in pin else 'top to output port'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--pnr', default=os.environ.get('PNR'))
    parser.add_argument('--level', default='cluster')
    parser.add_argument('--label', help='name of the level in the report, the level by default')
    parser.add_argument('--top', default='ldpc_cluster')
    parser.add_argument('--sdc', help='the flow\'s constraints, by default those of the level')
    parser.add_argument('--build', default='build/cluster')
    parser.add_argument('--tech', default='build/cluster/tech.tcl')
    parser.add_argument('--spef', default='build/cluster/6_final.spef')
    parser.add_argument('--blocks', default='build/engine/handoff')
    parser.add_argument('--work', default='build/corr/hold/cluster')
    parser.add_argument('--reuse', action='store_true', help='read the dumps of an earlier run in the work folder')
    arguments = parser.parse_args()
    label = arguments.label or arguments.level
    report = []
    try:
        os.makedirs(arguments.work, exist_ok=True)
        if not arguments.reuse:
            if not arguments.pnr:
                raise Miss('no place-and-route command, set PNR')
            runs = [(stage, dump(arguments, stage)) for stage in (GLOBAL, ROUTED, FINAL)]
            for stage, run in runs:
                if run.wait() != 0:
                    raise Miss('the place-and-route run for %s ended with %d, see %s.log' % (stage, run.returncode, stage))
        stages = {stage: read_stage(arguments.work, stage) for stage in (GLOBAL, ROUTED, FINAL)}
        final = stages[FINAL]
        report.append('%s: hold slack at SS and FF, and setup at SS, of %s (wires estimated from its global '
                      'routes) and of %s routed globally again, against %s with %s' % (
                          label, GLOBAL, ROUTED, os.path.join(arguments.build, FINAL + '.odb'),
                          arguments.spef))
        changed_cells, changed_nets = changes(stages[GLOBAL], final)
        added = [name for name in changed_cells if name not in stages[GLOBAL]['cells']]
        report.append('after global route: %d cells added (%s), %d resized or moved, %d removed; %d nets changed, '
                      '%d of them clock nets' % (
                          len(added), ', '.join('%s %d' % item for item in Counter(
                              re.sub(r'\d+$', '', name) for name in added).most_common(4)),
                          sum(1 for name in changed_cells if name in stages[GLOBAL]['cells'] and name in final['cells']),
                          sum(1 for name in changed_cells if name not in final['cells']), len(changed_nets),
                          sum(1 for name in changed_nets if (final['nets'].get(name) or stages[GLOBAL]['nets'][name])[0] == 'CLOCK')))
        routed_cells, routed_nets = changes(stages[ROUTED], final)
        if routed_cells or routed_nets:
            raise Miss('%s and %s differ in %d cells and %d nets' % (ROUTED, FINAL, len(routed_cells), len(routed_nets)))
        owners = pin_nets(final)
        targets = (0.0, SIGN_OFF_HOLD)
        heading = '%-28s %6s %7s %7s %7s %7s' % ('endpoints', 'count', 'mean', 'median', '99th', 'worst') + ''.join(
            '  %6s %6s' % ('M@%.1f' % target, 'band') for target in targets)

        for scene in ('fast', 'slow'):
            report.append('')
            report.append('hold at %s, loss = stage slack - final slack in ps, path group %s' % (
                {'fast': 'FF', 'slow': 'SS'}[scene], CLOCK))
            report.append(heading)
            final_hold = {pin: slack for (pin, group), (slack, _) in final['hold ' + scene].items() if group == CLOCK}
            for stage, comparison in ((GLOBAL, 'global route, path unchanged'), (ROUTED, 'routed again, every')):
                figures = stages[stage]
                stage_hold = {pin: slack for (pin, group), (slack, _) in figures['hold ' + scene].items()
                              if group == CLOCK and pin in final_hold}
                if stage == GLOBAL:
                    kept = [pin for pin in stage_hold
                            if unchanged(pin, scene, figures, final, changed_cells, changed_nets, owners)]
                    report.append('%31s %d of %d endpoints kept, the rest changed after global route' % (
                        '', len(kept), len(stage_hold)))
                else:
                    kept = list(stage_hold)
                pairs = sorted((stage_hold[pin], stage_hold[pin] - final_hold[pin], pin) for pin in kept)
                report += summary(comparison, pairs, targets)
                by_kind = {}
                for pair in pairs:
                    by_kind.setdefault(kind(pair[2], figures['paths ' + scene][pair[2]]), []).append(pair)
                for name, group in sorted(by_kind.items()):
                    lines = summary('  ' + name, group, targets)
                    report.append(lines[0])
                    report.append(lines[1].replace('target 0.0 ps: rule', 'rule'))
                if stage == GLOBAL:
                    again = {pin: slack for (pin, group), (slack, _) in stages[ROUTED]['hold ' + scene].items()
                             if group == CLOCK}
                    both = [stage_hold[pin] - again[pin] for pin in kept if pin in again]
                    report.append('%31s routed again against global route on these: mean %.1f, largest %.1f and '
                                  '%.1f ps' % ('', statistics.mean(both), max(both), min(both)))

        # setup by the rule of the stage margin check
        report.append('')
        report.append('setup at SS, path group %s, final required time up to %.0f ps' % (CLOCK, SHIFT_REQUIRED))
        report.append(heading.split('  M@')[0] + '  margin')
        final_setup = {pin: slack for (pin, group), (slack, required) in final['setup'].items()
                       if group == CLOCK and required <= SHIFT_REQUIRED}
        for stage, comparison in ((GLOBAL, 'global route, every'), (GLOBAL, 'global route, path unchanged'),
                             (ROUTED, 'routed again, every')):
            figures = stages[stage]
            stage_setup = {pin: slack for (pin, group), (slack, _) in figures['setup'].items()
                           if group == CLOCK and pin in final_setup and slack >= 0}
            if comparison.endswith('unchanged'):
                stage_setup = {pin: slack for pin, slack in stage_setup.items()
                               if unchanged(pin, 'slow', figures, final, changed_cells, changed_nets, owners)
                               and unchanged(pin, 'fast', figures, final, changed_cells, changed_nets, owners)}
            pairs = sorted((slack, slack - final_setup[pin], pin) for pin, slack in stage_setup.items())
            losses = sorted(loss for _, loss, _ in pairs)
            measured = margin_of([(slack, loss) for slack, loss, _ in pairs])
            setting = max((pair for pair in pairs if pair[0] >= measured - 0.001), key=lambda pair: pair[1])
            report.append('%-28s %6d %7.1f %7.1f %7.1f %7.1f  %6.1f' % (
                comparison, len(pairs), statistics.mean(losses), percentile(losses, 0.5), percentile(losses, 0.99),
                losses[-1], round_up(measured)))
            report.append('%31s set by %s: stage %.1f ps, final %.1f ps' % (
                '', setting[2], setting[0], setting[0] - setting[1]))
        report.append('HOLD DRIFT DONE: %s' % label)
        status = 0
    except (Miss, OSError, KeyError, ValueError) as fault:
        report.append('HOLD DRIFT FAIL: %s: %s' % (label, fault))
        status = 1
    text = '\n'.join(report)
    if os.path.isdir(arguments.work):
        with open(os.path.join(arguments.work, 'report.txt'), 'w') as channel:
            channel.write(text + '\n')
    print(text)
    return status


if __name__ == '__main__':
    sys.exit(main())
