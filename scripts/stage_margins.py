#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import subprocess
import sys
from collections import Counter

STAGES = [
    ('synthesis', 'synth'),
    ('floorplan', '2_6_scan_swap'),
    ('placement', '3_3_detail_place'),
    ('clock tree', '4_1_cts'),
    ('global route', '5_1_global_route'),
]
FINAL = '6_final'
CLOCK = 'clk'
TOPS = {'engine': 'ldpc_engine', 'cluster': 'ldpc_cluster'}

# The flow bounds the scan enable and scan-data paths by the 10 ns shift
# period, so a core-clock endpoint whose final required time lies past half
# of it is timed against the shift and not the core clock.
SHIFT_REQUIRED = 5000.0


class Miss(Exception):
    pass


# setup slack and required time of every endpoint in each path group, and the
# repair margin that the stage's flow script aims at
def read_report(path):
    endpoints = {}
    repair = ''
    group = None
    for line in open(path):
        match = re.match(r'max_delay/setup group (.*)', line)
        if match:
            group = match.group(1).strip()
            continue
        match = re.match(r'repair setup margin (\S+)', line)
        if match:
            repair = None if match.group(1) == 'none' else float(match.group(1))
            continue
        words = line.split()
        if len(words) == 6 and words[5] in ('(MET)', '(VIOLATED)'):
            key = (words[0], group)
            slack = float(words[4])
            if key not in endpoints or slack < endpoints[key][0]:
                endpoints[key] = (slack, float(words[2]))
    if not endpoints:
        raise Miss('no endpoint in %s' % path)
    if repair == '':
        raise Miss('%s gives no repair margin' % path)
    return endpoints, repair


def read_margins(path, level):
    margins = {}
    for line in open(path):
        words = line.split('#')[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise Miss('%s: cannot read "%s"' % (path, line.strip()))
        if words[0] == level:
            margins[words[1]] = float(words[2])
    return margins


def dump(arguments, stage):
    out = os.path.join(arguments.work, stage + '.txt')
    environment = dict(os.environ)
    environment.update(LEVEL=arguments.level, TOP=arguments.top, BUILD_DIR=arguments.build,
                       TECH=arguments.tech, SDC=arguments.sdc,
                       BLOCK_DIR=arguments.blocks or '', MARGIN_STAGE=stage, MARGIN_OUT=out,
                       MARGIN_NETLIST=arguments.netlist, MARGIN_SPEF=arguments.spef, MARGIN_RC=arguments.rc or '')
    with open(os.path.join(arguments.work, stage + '.log'), 'w') as log:
        status = subprocess.call(arguments.pnr.split() + ['scripts/stage_margins.tcl'], env=environment,
                                 stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        raise Miss('the place-and-route run for %s ended with %d, see %s.log' % (stage, status, stage))
    return read_report(out)


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def pin_kind(name):
    if '/' in name:
        return re.sub(r'\[\d+\]$', '[*]', name.split('/')[-1])
    return re.sub(r'\[\d+\]$', '[*]', name) + ' (port)'


def kinds(names):
    return ', '.join('%s %d' % (kind, count) for kind, count in Counter(pin_kind(name) for name in names).most_common())


def round_up(value):
    return math.ceil(round(value * 10, 6)) / 10


# The margin of a stage is the smallest M for which no endpoint with slack of
# at least M at the stage loses more than M by the final extracted timing.
# pairs is sorted by stage slack.
def margin_of(pairs):
    slacks = [slack for slack, _ in pairs]
    largest_from = [-math.inf] * (len(pairs) + 1)
    for index in range(len(pairs) - 1, -1, -1):
        largest_from[index] = max(largest_from[index + 1], pairs[index][1])
    candidates = {0.0} | {loss for _, loss in pairs if loss > 0} | {slack + 0.001 for slack in slacks if slack >= 0}
    for margin in sorted(candidates):
        if largest_from[bisect.bisect_left(slacks, margin)] <= margin:
            return margin
    raise Miss('no margin holds')


# the same, counting only endpoints with stage slack from M to M + band
def band_margin_of(pairs, band):
    slacks = [slack for slack, _ in pairs]
    table = [[loss for _, loss in pairs]]
    while 2 ** len(table) <= len(pairs):
        last, step = table[-1], 2 ** (len(table) - 1)
        table.append([max(last[i], last[i + step]) for i in range(len(last) - step)])

    def largest(first, end):
        level = (end - first).bit_length() - 1
        return max(table[level][first], table[level][end - 2 ** level])

    for margin in sorted({0.0} | {loss for _, loss in pairs if loss > 0}):
        first = bisect.bisect_left(slacks, margin)
        end = bisect.bisect_left(slacks, margin + band)
        if first >= end or largest(first, end) <= margin:
            return margin
    raise Miss('no band margin holds')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--pnr', default=os.environ.get('PNR'))
    parser.add_argument('--level', default='engine', help='the flow\'s level, whose settings the stages ran with')
    parser.add_argument('--label', help='name of the level\'s rows in the margin table, the level by default')
    parser.add_argument('--top', help='top module, by default that of the level')
    parser.add_argument('--sdc', help='the flow\'s constraints, by default those of the level')
    parser.add_argument('--build', default='build/engine')
    parser.add_argument('--tech', default='build/engine/tech.tcl')
    parser.add_argument('--netlist', default='build/engine/synth/synth.v')
    parser.add_argument('--spef', default='build/engine/6_final.spef')
    parser.add_argument('--blocks', help='timing and abstract views of the hardened blocks of the level')
    parser.add_argument('--rc', help='RC table to estimate with in place of the flow\'s')
    parser.add_argument('--margins', default='scripts/stage_margins.txt')
    parser.add_argument('--band', type=float, default=100.0)
    parser.add_argument('--work', default='build/corr/margins/engine')
    arguments = parser.parse_args()
    label = arguments.label or arguments.level
    arguments.top = arguments.top or TOPS.get(arguments.level)
    arguments.sdc = arguments.sdc or 'constraints/%s_flow.sdc' % arguments.level
    report = []
    misses = []
    try:
        if not arguments.pnr:
            raise Miss('no place-and-route command, set PNR')
        if not arguments.top:
            raise Miss('no top module for level %s, give --top' % arguments.level)
        for needed in (arguments.sdc, os.path.join('flow', arguments.level, 'settings.tcl')):
            if not os.path.isfile(needed):
                raise Miss('no %s' % needed)
        os.makedirs(arguments.work, exist_ok=True)
        # A level without rows is measured all the same, so that its rows can
        # be written from the figures, and the check then fails.
        margins = read_margins(arguments.margins, label)
        missing = [stage for _, stage in STAGES if stage not in margins]
        final, routed_repair = dump(arguments, FINAL)
        report.append('%s: setup slack at SS of every stage against %s with %s, RC table %s' % (
            label, os.path.join(arguments.build, FINAL + '.odb'), arguments.spef, arguments.rc or 'of the flow'))

        # endpoints of the final layout left out of every stage
        others = Counter(group for pin, group in final if group != CLOCK)
        shift = {pin: slack for (pin, group), (slack, required) in final.items()
                 if group == CLOCK and required > SHIFT_REQUIRED}
        core = {pin: slack for (pin, group), (slack, required) in final.items()
                if group == CLOCK and required <= SHIFT_REQUIRED}
        if not core:
            raise Miss('the final layout has no %s endpoint' % CLOCK)
        report.append('final: %d endpoints, worst %s slack %.1f ps, routed repair aims at %s ps' % (
            len(final), CLOCK, min(core.values()), 'none' if routed_repair is None else '%.0f' % routed_repair))
        report.append('  core clock, kept: %d' % len(core))
        report.append('  left out, bounded by the 10 ns shift period: %d (%s), worst slack %.1f ps' % (
            len(shift), kinds(shift), min(shift.values(), default=math.nan)))
        for group, count in sorted(others.items()):
            report.append('  left out, path group %s: %d (%s)' % (
                group, count, kinds(pin for pin, found in final if found == group)))
        report.append('loss is stage slack minus final slack; an endpoint meets margin M at a stage where its slack '
                      'there is at least M; the band margin counts only stage slack from M to M + %.0f ps' % arguments.band)
        report.append('%-13s %-17s %7s %6s %7s %7s %7s %7s %7s %6s %7s %6s  %s' % (
            'stage', 'database', 'matched', 'absent', 'failing', 'median', '99th', 'max', 'margin', 'band',
            'adopted', 'repair', 'check'))

        for stage_label, stage in STAGES:
            slacks, repair = dump(arguments, stage)
            stage_core = {pin: slacks[(pin, CLOCK)][0] for pin in core if (pin, CLOCK) in slacks}
            absent = [pin for pin in core if pin not in stage_core]
            failing = [pin for pin, slack in stage_core.items() if slack < 0]
            pairs = sorted((slack, slack - core[pin], pin) for pin, slack in stage_core.items() if slack >= 0)
            if not pairs:
                raise Miss('%s shares no passing %s endpoint with the final layout' % (stage, CLOCK))
            losses = sorted(loss for _, loss, _ in pairs)
            measured = margin_of([(slack, loss) for slack, loss, _ in pairs])
            band = band_margin_of([(slack, loss) for slack, loss, _ in pairs], arguments.band)
            adopted = margins.get(stage)
            over = [pair for pair in pairs if adopted is not None and pair[0] >= adopted and pair[1] > adopted]
            report.append('%-13s %-17s %7d %6d %7d %7.1f %7.1f %7.1f %7.1f %6.1f %7s %6s  %s' % (
                stage_label, stage, len(stage_core), len(absent), len(failing), percentile(losses, 0.5),
                percentile(losses, 0.99), losses[-1], round_up(measured), round_up(band),
                'none' if adopted is None else '%.1f' % adopted, 'none' if repair is None else '%.0f' % repair,
                'FAIL' if over else 'no row' if adopted is None else 'pass'))
            setting = max((pair for pair in pairs if pair[0] >= measured - 0.001), key=lambda pair: pair[1])
            report.append('%15s margin set by %s: stage slack %.1f ps, final %.1f ps' % (
                '', setting[2], setting[0], setting[0] - setting[1]))
            if absent:
                report.append('%15s absent at the stage: %s' % ('', kinds(absent)))
            if failing:
                report.append('%15s failing at the stage: %s, worst %.1f ps' % (
                    '', kinds(failing), min(stage_core[pin] for pin in failing)))
            shifted = [(slacks[(pin, CLOCK)][0], slacks[(pin, CLOCK)][0] - slack) for pin, slack in shift.items()
                       if (pin, CLOCK) in slacks]
            if shifted:
                report.append('%15s bounded by the shift period: %d at the stage, %d failing there, largest loss '
                              '%.1f ps' % ('', len(shifted), sum(1 for slack, _ in shifted if slack < 0),
                                           max(loss for _, loss in shifted)))
            if over:
                worst = max(over, key=lambda pair: pair[1])
                misses.append('%s %s: %d endpoints meeting the margin of %.1f ps lose more, up to %.1f ps at %s '
                              '(stage slack %.1f ps)' % (label, stage_label, len(over), adopted, worst[1],
                                                         worst[2], worst[0]))
        if missing:
            misses.append('%s: %s gives no %s margin for %s' % (label, arguments.margins, label, ' '.join(missing)))
    except (Miss, OSError, KeyError, ValueError) as fault:
        misses.append('%s: %s' % (label, fault))
    report += ['STAGE MARGINS FAIL: %s' % miss for miss in misses] or ['STAGE MARGINS PASS: %s' % label]
    text = '\n'.join(report)
    if os.path.isdir(arguments.work):
        with open(os.path.join(arguments.work, 'report.txt'), 'w') as channel:
            channel.write(text + '\n')
    print(text)
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
