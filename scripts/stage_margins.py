#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import subprocess
import sys

STAGES = [
    ('synthesis', 'synth'),
    ('floorplan', '2_6_scan_swap'),
    ('placement', '3_3_detail_place'),
    ('clock tree', '4_1_cts'),
    ('global route', '5_1_global_route'),
]
FINAL = '6_final'
CLOCK = 'clk'


class Miss(Exception):
    pass


def read_endpoints(path):
    slacks = {}
    group = None
    for line in open(path):
        match = re.match(r'max_delay/setup group (.*)', line)
        if match:
            group = match.group(1).strip()
            continue
        words = line.split()
        if len(words) == 6 and words[5] in ('(MET)', '(VIOLATED)'):
            slack = float(words[4])
            if words[0] not in slacks or slack < slacks[words[0]][0]:
                slacks[words[0]] = (slack, group)
    if not slacks:
        raise Miss('no endpoint in %s' % path)
    return slacks


def read_margins(path):
    margins = {}
    for line in open(path):
        words = line.split('#')[0].split()
        if words:
            margins[words[0]] = float(words[1])
    missing = [stage for _, stage in STAGES if stage not in margins]
    if missing:
        raise Miss('%s gives no margin for %s' % (path, ' '.join(missing)))
    return margins


def dump(arguments, stage):
    out = os.path.join(arguments.work, stage + '.txt')
    environment = dict(os.environ)
    environment.update(LEVEL='engine', TOP='ldpc_engine', BUILD_DIR=arguments.build, TECH=arguments.tech,
                       SDC='constraints/engine_flow.sdc', BLOCK_DIR='', MARGIN_STAGE=stage, MARGIN_OUT=out,
                       MARGIN_NETLIST=arguments.netlist, MARGIN_SPEF=arguments.spef, MARGIN_RC=arguments.rc or '')
    with open(os.path.join(arguments.work, stage + '.log'), 'w') as log:
        status = subprocess.call(arguments.pnr.split() + ['scripts/stage_margins.tcl'], env=environment,
                                 stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        raise Miss('the place-and-route run for %s ended with %d, see %s.log' % (stage, status, stage))
    return read_endpoints(out)


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


# The margin of a stage is the smallest M for which no core-clock endpoint
# whose slack at the stage lies from M to M + band loses more than M by the
# final extracted timing.
def margin_of(pairs, band):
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
    raise Miss('no margin holds')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--pnr', default=os.environ.get('PNR'))
    parser.add_argument('--build', default='build/engine')
    parser.add_argument('--tech', default='build/engine/tech.tcl')
    parser.add_argument('--netlist', default='build/engine/synth/synth.v')
    parser.add_argument('--spef', default='build/engine/6_final.spef')
    parser.add_argument('--rc', help='RC table to estimate with in place of the flow\'s')
    parser.add_argument('--margins', default='flow/stage_margins.txt')
    parser.add_argument("--band", type=float, default=100.0)
    parser.add_argument('--work', default='build/corr/margins')
    arguments = parser.parse_args()
    report = []
    misses = []
    try:
        if not arguments.pnr:
            raise Miss('no place-and-route command, set PNR')
        os.makedirs(arguments.work, exist_ok=True)
        margins = read_margins(arguments.margins)
        final = dump(arguments, FINAL)
        report.append('setup slack at SS of every stage against %s with %s, RC table %s' %
                      (os.path.join(arguments.build, FINAL + '.odb'), arguments.spef, arguments.rc or 'of the flow'))
        report.append('loss is stage slack minus final slack, over the %s endpoints found at both, leaving out '
                      'those failing at the stage; the margin counts those with stage slack from M to M + %.0f ps' %
                      (CLOCK, arguments.band))
        report.append('%-13s %-17s %7s %7s %8s %8s %8s %7s %7s  %s' % ('stage', 'database', 'matched', 'failing',
                                                                    'median', '99th', 'max', 'margin', 'adopted', 'check'))
        for label, stage in STAGES:
            slacks = dump(arguments, stage)
            matched = [(slacks[pin][0], slacks[pin][0] - final[pin][0]) for pin in slacks
                       if pin in final and final[pin][1] == CLOCK]
            pairs = sorted(pair for pair in matched if pair[0] >= 0)
            if not pairs:
                raise Miss('%s shares no %s endpoint with the final layout' % (stage, CLOCK))
            losses = sorted(loss for _, loss in pairs)
            measured = margin_of(pairs, arguments.band)
            adopted = margins[stage]
            over = [pair for pair in pairs if adopted <= pair[0] < adopted + arguments.band and pair[1] > adopted]
            report.append('%-13s %-17s %7d %7d %8.1f %8.1f %8.1f %7.1f %7.1f  %s' % (
                label, stage, len(matched), len(matched) - len(pairs), percentile(losses, 0.5),
                percentile(losses, 0.99), losses[-1], measured, adopted, 'FAIL' if over else 'pass'))
            if over:
                worst = max(over, key=lambda pair: pair[1])
                misses.append('%s: %d endpoints meeting the margin of %.1f ps lose more, up to %.1f ps (stage slack %.1f ps)' %
                              (label, len(over), adopted, worst[1], worst[0]))
            above = [(slack, loss) for slack, loss in pairs if slack >= measured + arguments.band]
            if above:
                report.append('%31s above the band: %d endpoints, largest loss %.1f ps, smallest final slack %.1f ps' % (
                    '', len(above), max(loss for _, loss in above), min(slack - loss for slack, loss in above)))
        report.append('final worst slack %.1f ps over %d endpoints' % (min(slack for slack, _ in final.values()), len(final)))
    except (Miss, OSError, KeyError, ValueError) as fault:
        misses.append(str(fault))
    report += ['STAGE MARGINS FAIL: %s' % miss for miss in misses] or ['STAGE MARGINS PASS']
    text = '\n'.join(report)
    if os.path.isdir(arguments.work):
        with open(os.path.join(arguments.work, 'report.txt'), 'w') as channel:
            channel.write(text + '\n')
    print(text)
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
