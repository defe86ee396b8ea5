#!/usr/bin/env python3
"""Cells of the cluster's top by kind, from the synthesized netlist and stage DEFs.

Usage: flow/cluster/cell_kinds.py FILE...   (synth.v or STAGE.def, one column each)
       flow/cluster/cell_kinds.py --paths [--detail FILE.tsv] STAGE.def...   (added cells by path group)
"""
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}
ENGINE_OUTPUTS = re.compile(r"^(res_t|cw_tready|ring_out|scan_out)")
INPUT_PORTS = re.compile(
    r"^(clk|rst_n|ring_clk|ring_rst_n|cw_tdata|cw_tvalid|cw_tlast|cw_tid|res_tready|ring_in|scan_en|scan_in)(\[|$)")
PLACES = {}
TERMINALS = {}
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
                    if "(" in fields:
                        at = fields.index("(")
                        PLACES[fields[1]] = (int(fields[at + 1]) / 1000, int(fields[at + 2]) / 1000)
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


# Second breakdown: every cell that the repairs added, by the path group that
# it serves. A chain of added cells is traced back through logic to the
# registers, ports and engine pins that launch into it, and forward through
# logic to those that capture from it.
GROUPS = [
    ("ingress", "ingress ports to u_ingress"),
    ("ingress_internal", "u_ingress skid to output"),
    ("dispatch", "u_ingress to u_dispatch"),
    ("broadcast", "u_dispatch to u_broadcast"),
    ("row0_feed", "u_broadcast to row-0 stage (south band)"),
    ("row1_feed", "u_broadcast to row-1 stage (central channel)"),
    ("row0_engines", "row-0 stage to engines 0-3 cw_*"),
    ("row1_engines", "row-1 stage to engines 4-7 cw_*"),
    ("engine_slice", "engines 0-3 res_* to result slices"),
    ("slice_internal", "result slice skid to output"),
    ("slice_skid", "result slices to collector skids"),
    ("engine_skid", "engines 4-7 res_* to collector skids"),
    ("skid_internal", "collector skid to output"),
    ("skid_output", "collector skids to output slice"),
    ("output_internal", "output slice skid to output"),
    ("output_ports", "output slice to res_* ports"),
    ("control", "ready, valid and grant control"),
    ("reset", "resets"),
    ("scan_enable", "scan_en tree"),
    ("scan_chain", "scan chains"),
    ("ring", "ring"),
    ("other", "other"),
]

ADDED_KINDS = ("repair", "hold", "port")
DATA_FIELDS = re.compile(r"^(out_data|skid_data|out_tid|skid_tid|out_last|skid_last)$")
PORT_LABELS = [
    (r"^(cw_tdata|cw_tlast|cw_tid)$", "in_port"),
    (r"^(res_tdata|res_tlast|res_tid|res_tuser)$", "res_port"),
    (r"^(cw_tvalid|cw_tready|res_tvalid|res_tready)$", "control"),
    (r"^scan_en$", "scan_enable"),
    (r"^(scan_in|scan_out)$", "scan_chain"),
    (r"^(ring_in|ring_out)$", "ring"),
    (r"^(rst_n|ring_rst_n)$", "reset"),
]
ENGINE_LABELS = [
    (r"^(cw_tdata|cw_tlast|cw_tid)$", "engine_in"),
    (r"^(res_tdata|res_tlast|res_tid|res_tuser)$", "engine_out"),
    (r"^(cw_tvalid|cw_tready|res_tvalid|res_tready)$", "control"),
    (r"^scan_en$", "scan_enable"),
    (r"^(scan_in|scan_out)$", "scan_chain"),
    (r"^(ring_in|ring_out)$", "ring"),
    (r"^(rst_n|ring_rst_n)$", "reset"),
    (r"^(clk|ring_clk)$", "clock"),
]
UNITS = [
    (r"^u_ingress\.", "ingress"),
    (r"^u_dispatch\.", "dispatch"),
    (r"^u_broadcast\.", "broadcast"),
    (r"^g_row\[(\d)\]\.u_stage\.", "row"),
    (r"^g_result\[(\d)\]\.g_channel\.u_slice\.", "slice"),
    (r"^u_collector\.g_stream\[(\d)\]\.u_skid\.", "skid"),
    (r"^u_collector\.u_output\.", "output"),
]


def label(cells, inst, pin):
    if inst == "PIN":
        bus = re.sub(r"\[.*", "", pin)
        return next((name for pattern, name in PORT_LABELS if re.match(pattern, bus)), "other"), ""
    if cells.get(inst) == "ldpc_engine":
        bus = re.sub(r"\[.*", "", pin)
        index = inst.replace("u_engine", "")
        return next((name for pattern, name in ENGINE_LABELS if re.match(pattern, bus)), "other"), index
    name = re.sub(r"\$.*", "", inst.replace("\\", ""))
    if pin == "SI" or name.startswith("scan_lockup") or name.startswith("scan_out_buffer"):
        return "scan_chain", ""
    if pin == "SE":
        return "scan_enable", ""
    if re.match(r"^(u_core_reset|u_ring_reset|engine_reset_stage|engine_rst_n|engine_ring_rst_n)", name):
        return "reset", ""
    if name.startswith("u_ring."):
        return "ring", ""
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            field = re.sub(r"\[\d+\]$", "", name[match.end():])
            if not DATA_FIELDS.match(field):
                return "control", ""
            return unit, match.group(1) if match.groups() else ""
    if cells.get(inst, "").startswith("TIE"):
        return "tie", ""
    return "control", ""


def group_of(starts, ends):
    start_units = {unit for unit, _ in starts} - {"tie", "clock"}
    end_units = {unit for unit, _ in ends} - {"clock"}
    data = {"in_port", "engine_out", "ingress", "dispatch", "broadcast", "row", "slice", "skid", "output"}
    if end_units and end_units <= {"scan_chain"}:
        return "scan_chain"
    if end_units and end_units <= {"scan_enable"} or start_units == {"scan_enable"}:
        return "scan_enable"
    if start_units and start_units <= {"reset"} or end_units and end_units <= {"reset"}:
        return "reset"
    if start_units & {"ring"} or end_units & {"ring"}:
        return "ring"
    if not start_units & data:
        return "control" if start_units or end_units else "other"
    if "engine_in" in end_units:
        rows = {int(index) // 4 for unit, index in ends if unit == "engine_in"}
        return "row1_engines" if rows == {1} else "row0_engines"
    if "row" in end_units:
        rows = {index for unit, index in ends if unit == "row"}
        return "row1_feed" if rows == {"1"} else "row0_feed"
    if "broadcast" in end_units:
        return "broadcast"
    if "dispatch" in end_units:
        return "dispatch"

    # A register that holds its word feeds its own input too, so the group
    # goes by the next stage that the chain reaches.
    for start, end, name in [("in_port", "ingress", "ingress"), ("engine_out", "slice", "engine_slice"),
                             ("engine_out", "skid", "engine_skid"), ("slice", "skid", "slice_skid"),
                             ("skid", "output", "skid_output"), ("output", "res_port", "output_ports")]:
        if start in start_units and end in end_units:
            return name
    for end, name in [("ingress", "ingress_internal"), ("slice", "slice_internal"),
                      ("skid", "skid_internal"), ("output", "output_internal")]:
        if end in end_units:
            return name
    return "control" if end_units & {"control"} else "other"


def trace_groups(cells, nets, kinds):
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
            elif pin not in ("CLK", "clk", "ring_clk"):
                inputs[inst].append(net)
                loads[net].append((inst, pin))

    def passes(inst):
        return kinds.get(inst) in ADDED_KINDS + ("logic", "remap", "distribution", "result")

    def terminals_back(net):
        found, pending, seen = set(), [net], set()
        while pending and len(seen) < 400:
            net = pending.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            inst, pin = driver[net]
            if inst != "PIN" and passes(inst):
                pending.extend(inputs[inst])
            else:
                found.add((inst, pin))
        return found

    def terminals_forward(net):
        found, pending, seen = set(), [net], set()
        while pending and len(seen) < 400:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                if inst != "PIN" and passes(inst):
                    if inst in output:
                        pending.append(output[inst])
                else:
                    found.add((inst, pin))
        return found

    groups = {}
    for inst, what in kinds.items():
        if what not in ADDED_KINDS and what not in ("distribution", "result"):
            continue
        back = terminals_back(inputs[inst][0]) if inputs[inst] else set()
        forward = terminals_forward(output.get(inst, ""))
        starts = {label(cells, *terminal) for terminal in back}
        ends = {label(cells, *terminal) for terminal in forward}
        groups[inst] = group_of(starts, ends)
        TERMINALS[inst] = (back, forward)
    return groups


def paths(files):
    tables = []
    for path in files:
        cells, nets = read_def(path)
        kinds = {name: kind(name, master) for name, master in cells.items() if master != "ldpc_engine"}
        for inst, bus in bus_of_buffers(cells, nets, kinds).items():
            kinds[inst] = bus
        groups = trace_groups(cells, nets, kinds)
        table = collections.Counter()
        for inst, group in groups.items():
            what = "hold" if kinds[inst] == "hold" else "port" if kinds[inst] == "port" else "repair"
            table[(group, what)] += 1
        tables.append((path.split("/")[-1], table, groups))
    return tables


def write_detail(path, files, tables):
    cells, _ = read_def(files[-1])
    groups = tables[-1][2]
    first = {}
    for stage, _, earlier in tables:
        for inst in earlier:
            first.setdefault(inst, stage)

    def names(terminals):
        return ",".join(sorted({re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*", "", inst.replace("\\", ""))) + "/" + re.sub(r"\[\d+\]", "", pin)
                                for inst, pin in terminals}))

    with open(path, "w") as stream:
        stream.write("cell\tmaster\tgroup\tfirst\tx\ty\tstarts\tends\n")
        for inst, group in sorted(groups.items()):
            x, y = PLACES.get(inst, (0, 0))
            back, forward = TERMINALS[inst]
            stream.write("%s\t%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s\n" % (
                inst, cells[inst], group, first[inst], x, y, names(back), names(forward)))


def print_paths(files):
    detail = None
    if files[:1] == ["--detail"]:
        detail, files = files[1], files[2:]
    tables = paths(files)
    if detail:
        write_detail(detail, files, tables)
    for name, table, _ in tables:
        print("\n%s" % name)
        print("%-46s%10s%10s%10s%10s" % ("path group", "repair", "hold", "port", "all"))
        for key, text in GROUPS + [("all", "all added cells")]:
            row = [sum(count for (group, what), count in table.items()
                       if (key == "all" or group == key) and what == column) for column in ("repair", "hold", "port")]
            if sum(row) or key == "all":
                print("%-46s%10d%10d%10d%10d" % (text, row[0], row[1], row[2], sum(row)))
    if len(tables) > 1:
        print("\nadded cells of %s by the first file that holds them" % tables[-1][0])
        print("%-46s" % "path group" + "".join("%24s" % name for name, _, _ in tables))
        last = tables[-1][2]
        first = {}
        for name, _, groups in tables:
            for inst in groups:
                first.setdefault(inst, name)
        for key, text in GROUPS:
            counts = collections.Counter(first[inst] for inst, group in last.items() if group == key)
            if counts:
                print("%-46s" % text + "".join("%24d" % counts[name] for name, _, _ in tables))


def main():
    if sys.argv[1:2] == ["--paths"]:
        print_paths(sys.argv[2:])
        return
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
