#!/usr/bin/env python3
# Usage: flow/eco_frozen.py CHANGE.json OUTPUT.toml
# The ECO's [frozen] table: the release's routed engine is the start, and the
# cells that the change list removes are the only start cells allowed to go.
import json
import sys

change_path, output_path = sys.argv[1:3]
with open(change_path) as channel:
    change = json.load(channel)
removed = sorted(change["remove"])
if not removed:
    sys.exit("eco_frozen: the change list removes no cell")

lines = [
    "# written by flow/eco_frozen.py from the ECO's change list (make eco1-frozen)",
    "[frozen]",
    'start = "build/engine/6_final.def"',
    'keep = ["ports", "pins", "pin_order", "outline", "placement"]',
    "except = [",
]
lines += [f'  "{name}",' for name in removed]
lines += [
    "]",
    'reason = "the cells of the channel port schedule\'s old logic, which the ECO replaces; '
    'new cells are named eco1_*, new registers keep their source names"',
]
with open(output_path, "w") as channel:
    channel.write("\n".join(lines) + "\n")
