#!/usr/bin/env python3
"""Usage: scripts/port_arrivals.py [--limit PS] RELEASE REVISED

Compares the clock arrival at the port registers of two engines, as
scripts/port_arrivals.tcl writes them for one corner, by port group (the
port's name without its bit index). A group whose mean arrival moves by more
than the limit (10 ps) fails, and so does a group that only one file has.
"""
import argparse
import re
import sys
from collections import defaultdict
from statistics import mean

port_line = re.compile(r"port (\S+) register (\S+) arrival (-?\d+(?:\.\d+)?)")
mean_line = re.compile(r"mean clk (-?\d+(?:\.\d+)?)")


def fail(message):
    print(f"PORT ARRIVALS FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    clock = None
    ports = defaultdict(list)
    for number, line in enumerate(lines, 1):
        found = port_line.fullmatch(line.strip())
        if found:
            ports[found.group(1)].append(float(found.group(3)))
            continue
        found = mean_line.fullmatch(line.strip())
        if found and clock is None:
            clock = float(found.group(1))
            continue
        fail(f"line {number} of {path} is not understood: {line.strip()[:80]}")
    if clock is None:
        fail(f"{path} gives no mean clock arrival")
    if not ports:
        fail(f"{path} names no port register")
    return clock, ports


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def by_group(ports):
    groups = defaultdict(dict)
    for port, arrivals in ports.items():
        groups[group_of(port)][port] = arrivals
    return groups


parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, default=10.0, help="largest move of a group's mean, in ps")
parser.add_argument("release")
parser.add_argument("revised")
options = parser.parse_args()

release_clock, release_ports = read(options.release)
revised_clock, revised_ports = read(options.revised)
release_groups = by_group(release_ports)
revised_groups = by_group(revised_ports)

print(f"release 1.1: {options.release}, mean clk {release_clock:.1f} ps")
print(f"revised:     {options.revised}, mean clk {revised_clock:.1f} ps")
print(f"{'group':<10} {'ports':>5} {'regs 1.1':>8} {'regs rev':>8}   {'1.1 mean':>8} {'min':>7} {'max':>7}"
      f"   {'rev mean':>8} {'min':>7} {'max':>7}   {'moved':>6}   worst port")

misses = []
for group in sorted(set(release_groups) | set(revised_groups)):
    if group not in revised_groups or group not in release_groups:
        side = "revised" if group not in revised_groups else "release 1.1"
        print(f"{group:<10} has no port register in the {side} engine")
        misses.append(f"{group} has no port register in the {side} engine")
        continue
    old = [value for arrivals in release_groups[group].values() for value in arrivals]
    new = [value for arrivals in revised_groups[group].values() for value in arrivals]
    moved = mean(new) - mean(old)

    # per port, the mean over its registers
    shared = sorted(set(release_groups[group]) & set(revised_groups[group]))
    worst = max(shared, key=lambda port: abs(mean(revised_ports[port]) - mean(release_ports[port])), default=None)
    if worst is None:
        worst_text = "no port in both"
    else:
        worst_text = f"{mean(revised_ports[worst]) - mean(release_ports[worst]):+.1f} ({worst})"
    unmatched = set(release_groups[group]) ^ set(revised_groups[group])
    if unmatched:
        worst_text += f", {len(unmatched)} ports in one engine only"

    print(f"{group:<10} {len(set(release_groups[group]) | set(revised_groups[group])):>5} {len(old):>8} {len(new):>8}"
          f"   {mean(old):>8.1f} {min(old):>7.1f} {max(old):>7.1f}   {mean(new):>8.1f} {min(new):>7.1f} {max(new):>7.1f}"
          f"   {moved:>+6.1f}   {worst_text}")
    if abs(moved) > options.limit:
        misses.append(f"{group} moved by {moved:+.1f} ps")

if misses:
    fail(f"{len(misses)} groups over {options.limit:g} ps or unmatched: " + ", ".join(misses))
print(f"PORT ARRIVALS PASS: every group's mean within {options.limit:g} ps")
