#!/usr/bin/env python3
"""Cells of the engine by kind, from the synthesized netlist and stage DEFs.

Usage: flow/engine/cell_kinds.py FILE...          (synth.v or STAGE.def, one column each)
       flow/engine/cell_kinds.py --units STAGE.def (added cells by the unit that they serve)
"""
import collections
import importlib.util
import os
import re
import sys

spec = importlib.util.spec_from_file_location(
    "cluster_kinds", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cluster", "cell_kinds.py"))
shared = importlib.util.module_from_spec(spec)
spec.loader.exec_module(shared)

ROWS = [
    ("tap", "taps"),
    ("endcap", "end caps"),
    ("fill", "fillers"),
    ("decap", "decaps"),
    ("macro", "SRAM macros"),
    ("timing", "repair buffers, timing"),
    ("design", "repair buffers, slew, load and length"),
    ("port", "port buffers"),
    ("hold", "hold buffers"),
    ("clock", "clock tree"),
    ("gate", "clock gates"),
    ("scan", "scan flip-flops"),
    ("scan_other", "lockup latches, scan-out buffers"),
    ("tie", "tie cells"),
    ("register", "other flip-flops"),
    ("remap", "logic rebuilt by repair"),
    ("logic", "logic"),
]
PLACEMENT_ONLY = ("tap", "endcap", "fill", "decap")


def kind(name, master):
    if "fakeram" in master:
        return "macro"
    if shared.bare(master).startswith("ICG"):
        return "gate"
    found = shared.kind(name, master)
    if found == "repair":
        return "timing" if re.match(r"^(rebuffer|split)\d+$", name) else "design"
    return found


def read_netlist(path):
    cells = {}
    with open(path) as stream:
        for match in re.finditer(r"^\s*(\S+_ASAP7_75t_\S+|fakeram\S*)\s+(\S+)\s*\(", stream.read(), re.M):
            cells[match.group(2)] = match.group(1)
    return cells


def count(path):
    cells = read_netlist(path) if path.endswith(".v") else shared.read_def(path)[0]
    return collections.Counter(kind(name, master) for name, master in cells.items())


def unit_of(inst, pin):
    if inst == "PIN":
        return "ports"
    name = inst.replace("\\", "")
    if pin == "SI" or name.startswith("scan_"):
        return "scan chains"
    if pin == "SE":
        return "scan enable"
    return name.split(".")[0] if "." in name else re.sub(r"(\[\d+\])?\$.*", "", name)


# Each added cell is traced forward through logic to the registers, SRAMs and
# ports that capture from it, and counted against their unit.
def units(path):
    cells, nets = shared.read_def(path)
    kinds = {name: kind(name, master) for name, master in cells.items()}
    added = ("timing", "design", "hold", "port")
    driver_of, loads = {}, collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if net not in driver_of and shared.INPUT_PORTS.match(pin):
                    driver_of[net] = inst
                else:
                    loads[net].append((inst, pin))
            elif pin in shared.OUTPUT_PINS and kinds.get(inst) != "macro":
                driver_of.setdefault(inst, net)
            elif pin not in ("CLK", "clk", "clk_i"):
                loads[net].append((inst, pin))
    output = {inst: net for inst, net in driver_of.items() if inst in cells}

    def ends(inst):
        found, pending, seen = collections.Counter(), [output.get(inst)], set()
        while pending and len(seen) < 400:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in loads[net]:
                if load != "PIN" and kinds.get(load) in added + ("logic", "remap") and load in output:
                    pending.append(output[load])
                else:
                    found[unit_of(load, pin)] += 1
        return found

    table = collections.defaultdict(collections.Counter)
    for inst, what in kinds.items():
        if what in added:
            found = ends(inst)
            unit = found.most_common(1)[0][0] if found else "none"
            table[unit]["repair" if what in ("timing", "design") else what] += 1
    return table


def main():
    if sys.argv[1:2] == ["--units"]:
        table = units(sys.argv[2])
        print("%-24s%10s%10s%10s%10s" % ("unit of the endpoints", "repair", "hold", "port", "all"))
        for unit, counts in sorted(table.items(), key=lambda item: -sum(item[1].values())):
            print("%-24s%10d%10d%10d%10d" % (unit, counts["repair"], counts["hold"], counts["port"], sum(counts.values())))
        return
    columns = [count(path) for path in sys.argv[1:]]
    names = [path.split("/")[-1] for path in sys.argv[1:]]
    print("%-40s" % "kind" + "".join("%18s" % name for name in names))
    for key, label in ROWS:
        print("%-40s" % label + "".join("%18d" % column[key] for column in columns))
    print("%-40s" % "all but fillers and decaps"
          + "".join("%18d" % (sum(column.values()) - column["fill"] - column["decap"]) for column in columns))
    print("%-40s" % "standard cells, no taps, fillers, decaps"
          + "".join("%18d" % (sum(column.values()) - sum(column[key] for key in PLACEMENT_ONLY) - column["macro"])
                    for column in columns))


if __name__ == "__main__":
    main()
