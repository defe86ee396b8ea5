#!/usr/bin/env python3
"""Usage: scripts/scan_inputs.py TECH.tcl TOP NETLIST [NETLIST ...]

Every scan input port of TOP must reach, through buffers and inverters and
the ports of hardened blocks, nothing but scan-data pins of scan flip-flops,
and every scan flip-flop of the hierarchy must take its scan enable from the
scan_en port through buffers and an even number of inverters. With scan_en
held at 0 no path into a scan-data pin carries data.
"""
import re
import sys
from collections import deque


def fail(message):
    print(f"SCAN INPUTS FAIL: {message}")
    sys.exit(1)


def tech_values(path):
    values = {}
    for line in open(path):
        match = re.match(r"set tech\(([\w,]+)\) (.*)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def pin_directions(lefs):
    directions = {}
    for lef in lefs:
        cell = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                directions[(cell, pin)] = words[1]
                directions[(cell, re.sub(r"\[\d+\]$", "", pin))] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = None
    return directions


IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"


def bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [bit for part in split_top(inner) for bit in bits(part, widths)]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F_xz]+", expression) or expression == "":
        return [None]
    match = re.fullmatch(IDENTIFIER + r"\s*(\[(\d+)\])?", expression)
    if not match:
        raise ValueError(f"cannot read the connection {expression[:60]}")
    name = match.group(1)
    if match.group(3) is not None:
        return [f"{name}[{match.group(3)}]"]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part for part in parts if part.strip()]


def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            ports, widths, instances = {}, {}, []
            statements = [statement.strip() for statement in body.split(";")]
            for statement in statements:
                declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                if declaration:
                    for item in declaration.group(5).split(","):
                        item = item.strip()
                        if not item:
                            continue
                        if declaration.group(2):
                            widths[item] = (int(declaration.group(3)), int(declaration.group(4)))
                        if declaration.group(1) != "wire":
                            ports[item] = declaration.group(1)
                    continue
                alias = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if alias:
                    left, right = bits(alias.group(1), widths), bits(alias.group(2), widths)
                    if len(left) != len(right):
                        raise ValueError(f"{path}: assign of unequal widths: {statement[:60]}")
                    for index, (target, source) in enumerate(zip(left, right)):
                        instances.append(("assign", f"assign {target}", {"A": [source], "Y": [target]}))
                    continue
                instance = re.match(r"(\S+)\s+" + IDENTIFIER + r"\s*\((.*)\)$", statement, re.S)
                if instance:
                    connections = {}
                    for pin, expression in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", instance.group(3), re.S):
                        connections[pin] = bits(expression, widths)
                    instances.append((instance.group(1), instance.group(2), connections))
                elif statement:
                    raise ValueError(f"{path}: statement not understood: {statement[:60]}")
            port_bits = {}
            for port, direction in ports.items():
                for bit in bits(port, widths):
                    port_bits[bit] = direction
            modules[name] = {"ports": port_bits, "instances": instances}
    return modules


def connectivity(module, directions, modules):
    loads, drivers = {}, {}
    for cell, name, connections in module["instances"]:
        for pin, nets in connections.items():
            for index, net in enumerate(nets):
                if net is None:
                    continue
                if cell in modules:
                    port_names = [bit for bit in modules[cell]["ports"] if re.sub(r"\[\d+\]$", "", bit) == pin]
                    width = len(port_names)
                    bit = port_names[index] if width > 1 else pin
                    direction = modules[cell]["ports"].get(bit)
                elif cell == "assign":
                    bit = pin
                    direction = "INPUT" if pin == "A" else "OUTPUT"
                else:
                    bit = pin
                    direction = directions.get((cell, pin))
                if direction is None:
                    raise ValueError(f"no direction for {cell}/{bit}")
                entry = (cell, name, bit)
                if direction == "INPUT" or direction == "input":
                    loads.setdefault(net, []).append(entry)
                else:
                    drivers.setdefault(net, []).append(entry)
    return loads, drivers


def main():
    if len(sys.argv) < 4:
        fail("usage: scan_inputs.py TECH.tcl TOP NETLIST [NETLIST ...]")
    tech = tech_values(sys.argv[1])
    top = sys.argv[2]
    directions = pin_directions(tech["cell_lefs"] + tech["macro_lefs"])
    try:
        modules = read_modules(sys.argv[3:])
        if top not in modules:
            fail(f"no module {top} in the netlists")
        graphs = {name: connectivity(module, directions, modules) for name, module in modules.items()}
    except (OSError, ValueError) as error:
        fail(str(error))

    def through(cell):
        return cell == "assign" or re.match(r"(BUF|HB|INV|CKINV)", cell) is not None

    def inverting(cell):
        return re.match(r"(INV|CKINV)", cell) is not None

    by_name = {module: {name: connections for cell, name, connections in modules[module]["instances"]}
               for module in modules}

    # enable of a scan flip-flop back to a port, counting inversions
    def enable_source(module, net, path):
        inversions = 0
        while True:
            if net in modules[module]["ports"]:
                if not path:
                    return module, net, inversions
                parent, instance = path[-1]
                connections = by_name[parent][instance]
                base = re.sub(r"\[(\d+)\]$", "", net)
                nets = connections.get(base)
                if nets is None:
                    return None
                port_names = [bit for bit in modules[module]["ports"] if re.sub(r"\[\d+\]$", "", bit) == base]
                net = nets[port_names.index(net)] if len(port_names) > 1 else nets[0]
                module = parent
                path = path[:-1]
                continue
            found = graphs[module][1].get(net, [])
            if len(found) != 1 or not through(found[0][0]):
                return None
            cell, name, _ = found[0]
            inversions += inverting(cell)
            net = by_name[module][name]["A"][0]

    inputs = sorted((bit for bit, direction in modules[top]["ports"].items()
                     if direction == "input" and re.match(r"scan_in\[\d+\]$", bit)),
                    key=lambda bit: int(re.search(r"\d+", bit).group()))
    if not inputs:
        fail(f"{top} has no scan_in ports")
    instance_cells = {(module, name): (cell, connections)
                      for module in modules for cell, name, connections in modules[module]["instances"]}
    sinks = 0
    for port in inputs:
        queue = deque([(top, port, ())])
        seen = set()
        reached = 0
        while queue:
            module, net, path = queue.popleft()
            if (module, net, path) in seen:
                continue
            seen.add((module, net, path))
            for cell, name, pin in graphs[module][0].get(net, []):
                if cell in modules:
                    queue.append((cell, pin, path + ((module, name),)))
                elif through(cell) and pin == "A":
                    _, connections = instance_cells[(module, name)]
                    queue.append((module, connections["Y"][0], path))
                elif cell.startswith("SDF") and pin == "SI":
                    _, connections = instance_cells[(module, name)]
                    source = enable_source(module, connections["SE"][0], path)
                    where = "/".join([step[1] for step in path] + [name])
                    if source is None or source[0] != top or source[1] != "scan_en" or source[2] % 2:
                        fail(f"{port} reaches {where}/SI, whose scan enable does not come from scan_en without inversion")
                    reached += 1
                else:
                    where = "/".join([step[1] for step in path] + [name])
                    fail(f"{port} reaches {where}/{pin} ({cell}), which is no scan-data pin")
        if not reached:
            fail(f"{port} reaches no scan flip-flop")
        sinks += reached
    # every scan flip-flop of the hierarchy, in each place it is used
    flops = 0
    contexts = deque([(top, ())])
    while contexts:
        module, path = contexts.popleft()
        for cell, name, connections in modules[module]["instances"]:
            if cell in modules:
                contexts.append((cell, path + ((module, name),)))
            elif cell.startswith("SDF"):
                source = enable_source(module, connections["SE"][0], path)
                where = "/".join([step[1] for step in path] + [name])
                if source is None or source[0] != top or source[1] != "scan_en" or source[2] % 2:
                    fail(f"{where}/SE does not come from scan_en without inversion")
                flops += 1
    print(f"SCAN INPUTS PASS: {len(inputs)} scan inputs of {top} reach {sinks} scan-data pins, "
          f"and all {flops} scan flip-flops take their scan enable from scan_en alone")


main()
