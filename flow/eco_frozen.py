#!/usr/bin/env python3
# Usage: flow/eco_frozen.py [--name N --start DEF --reason TEXT] CHANGE.json OUTPUT.toml
# An ECO's [frozen] table: the routed engine that the ECO starts from, and the
# cells that the change list removes as the only start cells allowed to go.
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("change")
parser.add_argument("output")
parser.add_argument("--name", default="eco1")
parser.add_argument("--start", default="build/engine/6_final.def")
parser.add_argument("--reason", default="the cells of the channel port schedule's old logic, which the ECO replaces; "
                    "new cells are named eco1_*, new registers keep their source names")
args = parser.parse_args()

with open(args.change) as channel:
    change = json.load(channel)
removed = sorted(change["remove"])
if not removed:
    sys.exit("eco_frozen: the change list removes no cell")

lines = [
    f"# written by flow/eco_frozen.py from the ECO's change list (make {args.name}-frozen)",
    "[frozen]",
    f'start = "{args.start}"',
    'keep = ["ports", "pins", "pin_order", "outline", "placement"]',
    "except = [",
]
lines += [f'  "{name}",' for name in removed]
lines += [
    "]",
    "reason = " + json.dumps(args.reason),
]
with open(args.output, "w") as channel:
    channel.write("\n".join(lines) + "\n")
