#!/usr/bin/env python3
"""Cells of the cluster's top by kind, from the synthesized netlist and stage DEFs.

Usage: flow/cluster/cell_kinds.py FILE...   (synth.v or STAGE.def, one column each)
"""
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}
ENGINE_OUTPUTS = re.compile(r"^(res_t|cw_tready|ring_out|scan_out)")
INPUT_PORTS = re.compile(
    r"^(clk|rst_n|ring_clk|ring_rst_n|cw_tdata|cw_tvalid|cw_tlast|cw_tid|res_tready|ring_in|scan_en|scan_in)(\[|$)")
ADDED = re.compile(r"^(rebuffer|load_slew|max_length|split|wire)\d+$")

ROWS = [
    ("tap", "taps"),
    ("endcap", "end caps"),
    ("fill", "fillers"),
    ("decap", "decaps"),
    ("distribution", "repeaters, distribution bus"),
    ("result", "repeaters, result buses"),
    ("repair", "other repair buffers"),
    ("port", "port buffers"),
    ("hold", "hold buffers"),
    ("clock", "clock tree"),
    ("scan", "scan flip-flops"),
    ("scan_other", "lockup latches, scan-out buffers"),
    ("tie", "tie cells"),
    ("register", "other flip-flops"),
    ("remap", "logic rebuilt by repair"),
    ("logic", "logic"),
]


def bare(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def kind(name, master):
    cell = bare(master)
    if name.startswith("PHY_EDGE_ROW"):
        return "endcap"
    if cell == "TAPCELL":
        return "tap"
    if cell.startswith("FILLER"):
        return "fill"
    if cell.startswith("DECAP"):
        return "decap"
    if cell.startswith("TIE"):
        return "tie"
    if re.match(r"^(clk_|clkbuf_|clkload)", name):
        return "clock"
    if re.match(r"^hold\d+$", name):
        return "hold"
    if re.match(r"^(input|output)\d+$", name):
        return "port"
    if ADDED.match(name):
        return "repair"
    if re.match(r"^remap\d+$", name):
        return "remap"
    if cell.startswith("SDF"):
        return "scan"
    if cell.startswith("DLL") or name.startswith("scan_out_buffer"):
        return "scan_other"
    if cell.startswith("DFF"):
        return "register"
    return "logic"


def read_def(path):
    cells, nets = {}, {}
    section, pending, pins = None, [], None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif text.startswith("NETS "):
                section = "nets"
            elif section == "components":
                pending.append(text)
                if text.endswith(";"):
                    fields = " ".join(pending).split()
                    pending = []
                    cells[fields[1]] = fields[2]
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    pins = nets[name] = []
                    text = text[len(name) + 2:]
                if pins is not None:
                    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)|([+;])", text):
                        if match.group(3):
                            pins = None
                            break
                        pins.append((match.group(1), match.group(2)))
    return cells, nets


def read_netlist(path):
    cells = {}
    with open(path) as stream:
        for match in re.finditer(r"^\s*(\S+_ASAP7_75t_\S+|ldpc_engine)\s+(\S+)\s*\(", stream.read(), re.M):
            cells[match.group(2)] = match.group(1)
    return cells, {}


# Each buffer that the repairs added is traced back through other added
# buffers to the driver of the original net, and forward to its loads.
def bus_of_buffers(cells, nets, kinds):
    driver, loads, inputs, output = {}, collections.defaultdict(list), collections.defaultdict(list), {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if INPUT_PORTS.match(pin):
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
                continue
            engine = cells.get(inst) == "ldpc_engine"
            if (engine and ENGINE_OUTPUTS.match(pin)) or (not engine and pin in OUTPUT_PINS):
                driver[net] = (inst, pin)
                output[inst] = net
            else:
                inputs[inst].append(net)
                loads[net].append((inst, pin))

    def added(inst):
        return kinds.get(inst) in ("repair", "hold", "port")

    def source(inst):
        for _ in range(1000):
            found = driver.get(inputs[inst][0]) if inputs[inst] else None
            if found is None or found[0] == "PIN" or not added(found[0]):
                return found
            inst = found[0]
        return None

    def ends(inst):
        found, pending, seen = [], [inst], set()
        while pending:
            inst = pending.pop()
            if inst in seen or inst not in output:
                continue
            seen.add(inst)
            for load, pin in loads[output[inst]]:
                if load != "PIN" and added(load):
                    pending.append(load)
                else:
                    found.append((load, pin))
        return found

    buses = {}
    for inst, what in kinds.items():
        if what != "repair":
            continue
        start = source(inst) or ("", "")
        name = start[0].replace("\\", "")
        to_engine = any(load.startswith("u_engine") and pin.startswith("cw_t") for load, pin in ends(inst))
        if to_engine or name.startswith("u_broadcast") or name.startswith("g_row"):
            buses[inst] = "distribution"
        elif (name.startswith("u_engine") and start[1].startswith("res_t")) or name.startswith("g_result"):
            buses[inst] = "result"
    return buses


def count(path):
    cells, nets = read_netlist(path) if path.endswith(".v") else read_def(path)
    kinds = {name: kind(name, master) for name, master in cells.items() if master != "ldpc_engine"}
    for inst, bus in bus_of_buffers(cells, nets, kinds).items():
        kinds[inst] = bus
    return collections.Counter(kinds.values())


def main():
    columns = [count(path) for path in sys.argv[1:]]
    names = [path.split("/")[-1] for path in sys.argv[1:]]
    print("%-34s" % "kind" + "".join("%18s" % name for name in names))
    for key, label in ROWS:
        print("%-34s" % label + "".join("%18d" % column[key] for column in columns))
    print("%-34s" % "all but fillers and decaps"
          + "".join("%18d" % (sum(column.values()) - column["fill"] - column["decap"]) for column in columns))
    print("%-34s" % "all but taps, fillers and decaps"
          + "".join("%18d" % (sum(column.values()) - column["fill"] - column["decap"] - column["tap"] - column["endcap"])
                    for column in columns))


if __name__ == "__main__":
    main()
