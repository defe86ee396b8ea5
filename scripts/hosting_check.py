#!/usr/bin/env python3
"""Hold into each engine input of the top, with the earlier and the new engine views.

Usage: scripts/hosting_check.py [--aim PS] EARLIER NEW

Each file holds lines "PIN SLACK" (ps), the least hold slack into that
engine input over the engines. The check fails where the new slack is under
the aim, or under the earlier slack where that was already under the aim.
"""
import argparse
import sys


def read(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"HOSTING FAIL: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            pin, slack = fields[0], float(fields[1])
            if len(fields) != 2:
                raise ValueError
        except (ValueError, IndexError):
            sys.exit(f"HOSTING FAIL: line {number} of {path} is not understood: {line[:80]}")
        slacks[pin] = slack
    if not slacks:
        sys.exit(f"HOSTING FAIL: {path} holds no engine input")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--aim", type=float, default=11.5)
    parser.add_argument("earlier")
    parser.add_argument("new")
    args = parser.parse_args()
    earlier, new = read(args.earlier), read(args.new)
    missing = sorted(set(earlier) ^ set(new))
    if missing:
        sys.exit(f"HOSTING FAIL: {len(missing)} inputs in one file only, {missing[0]} among them")
    misses = []
    for pin in sorted(new, key=lambda name: new[name]):
        floor = min(args.aim, earlier[pin])
        if new[pin] < floor:
            misses.append((pin, earlier[pin], new[pin], floor))
    print(f"{len(new)} engine inputs, least hold slack {min(earlier.values()):.2f} ps with the earlier views "
          f"and {min(new.values()):.2f} ps with the new")
    for pin in sorted(new, key=lambda name: new[name])[:5]:
        print(f"  {pin:16s} earlier {earlier[pin]:7.2f}  new {new[pin]:7.2f}")
    if misses:
        for pin, before, after, floor in misses:
            print(f"  miss {pin}: {after:.2f} ps against {floor:.2f} ps (earlier {before:.2f} ps)")
        sys.exit(f"HOSTING FAIL: {len(misses)} inputs under min({args.aim} ps, their earlier slack)")
    print(f"HOSTING PASS: every input keeps min({args.aim} ps, its earlier slack)")


if __name__ == "__main__":
    main()
