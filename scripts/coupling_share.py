#!/usr/bin/env python3
import argparse
import re
import statistics
import sys


class ReadError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# nets of a DEF's NETS section: use and the layers that carry wires
def read_def(path, layers):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;\s*$(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ReadError(f"{path}: no NETS section")
    nets = {}
    for position, body in enumerate(section.group(1).split(";"), 1):
        tokens = body.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise ReadError(f"{path}: net statement {position} does not start with '- name'")
        name = plain(tokens[1])
        use = "SIGNAL"
        wire_layers = set()
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] == "USE":
                use = tokens[index + 2]
                index += 3
            elif token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(tokens):
                index, layer, wired = read_path(tokens, index + 1, path, name)
                if wired:
                    wire_layers.add(layer)
            else:
                index += 1
        if name in nets:
            raise ReadError(f"{path}: net {name} twice")
        nets[name] = (use, bool(wire_layers & layers))
    if not nets:
        raise ReadError(f"{path}: no nets")
    return nets


# One routing statement: a layer, then points, vias and patches. Two points
# make a wire on the layer. Points after a via would lie on another layer,
# and are refused.
def read_path(tokens, index, path, name):
    layer = tokens[index]
    index += 1
    points = 0
    via_seen = False
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            if close - index not in (3, 4):
                raise ReadError(f"{path}: net {name}: point {' '.join(tokens[index:close + 1])}")
            if via_seen:
                raise ReadError(f"{path}: net {name}: points after a via on {layer}")
            points += 1
            index = close + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token in ("TAPER", "VIRTUAL"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif re.fullmatch(r"[A-Za-z_][\w\-\[\]]*", token):
            via_seen = True
            index += 1
        else:
            raise ReadError(f"{path}: net {name}: routing token {token}")
    return index, layer, points >= 2


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{path}:{line_number}: not a number: {text}") from None


# Per net of a SPEF: ground and coupling capacitance in pF, and the total
# that the writer gives on the *D_NET line.
def read_spef(path):
    header = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
              "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*R_UNIT", "*L_UNIT"}
    scale = None
    names = {}
    nets = {}
    section = "header"
    net = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                units = {"FF": 1e-3, "PF": 1.0}
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise ReadError(f"{path}:{line_number}: capacitance unit {line.strip()}")
                scale = number(fields[1], path, line_number) * units[fields[2].upper()]
            elif section == "header" and key in header:
                pass
            elif key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS") and net is None:
                section = key
            elif key == "*D_NET":
                if net is not None or len(fields) != 3:
                    raise ReadError(f"{path}:{line_number}: {line.strip()}")
                net = {"id": fields[1], "total": number(fields[2], path, line_number),
                       "ground": 0.0, "coupling": 0.0, "pins": set()}
                section = "*D_NET"
            elif section == "*D_NET" and key in ("*CONN", "*CAP", "*RES"):
                net["part"] = key
            elif section == "*D_NET" and key == "*END":
                name = plain(names.get(net["id"], net["id"]))
                if name in nets:
                    raise ReadError(f"{path}:{line_number}: net {name} twice")
                nets[name] = net
                net = None
                section = "nets"
            elif section == "*D_NET" and net.get("part") == "*CONN" and key in ("*P", "*I") and len(fields) >= 3:
                net["pins"].add(fields[1])
            elif section == "*D_NET" and net.get("part") == "*CAP" and len(fields) in (3, 4):
                value = number(fields[-1], path, line_number)
                if not owns(net, fields[1]):
                    raise ReadError(f"{path}:{line_number}: node {fields[1]} is not of net {net['id']}")
                if len(fields) == 3:
                    net["ground"] += value
                elif owns(net, fields[2]):
                    raise ReadError(f"{path}:{line_number}: coupling within net {net['id']}")
                else:
                    net["coupling"] += value
            elif section == "*D_NET" and net.get("part") == "*RES" and len(fields) == 4:
                number(fields[3], path, line_number)
            elif section == "*NAME_MAP" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                pass
            elif section in ("*POWER_NETS", "*GROUND_NETS"):
                pass
            else:
                raise ReadError(f"{path}:{line_number}: line not understood: {line.strip()}")
    if net is not None:
        raise ReadError(f"{path}: net {net['id']} has no *END")
    if scale is None:
        raise ReadError(f"{path}: no *C_UNIT")
    if not nets:
        raise ReadError(f"{path}: no nets")
    for name, net in nets.items():
        net["ground"] *= scale
        net["coupling"] *= scale
        net["total"] *= scale
        summed = net["ground"] + net["coupling"]
        if abs(summed - net["total"]) > 1e-3 * net["total"] + 1e-9:
            raise ReadError(f"{path}: net {name}: capacitances sum to {summed:.6g} pF, its total is {net['total']:.6g} pF")
    return nets


def owns(net, node):
    return node.startswith(net["id"] + ":") or node in net["pins"]


def summary(label, names, nets):
    if not names:
        print(f"{label}: none")
        return 0.0
    ground = sum(nets[name]["ground"] for name in names)
    coupling = sum(nets[name]["coupling"] for name in names)
    shares = {name: nets[name]["coupling"] / (nets[name]["ground"] + nets[name]["coupling"])
              for name in names if nets[name]["ground"] + nets[name]["coupling"] > 0}
    worst = max(shares, key=shares.get)
    print(f"{label}: {len(names)} nets, {len(names) - len(shares)} without capacitance")
    print(f"  coupling {coupling * 1e3:.1f} fF of {(ground + coupling) * 1e3:.1f} fF, share {100 * coupling / (ground + coupling):.1f}%")
    print(f"  median share {100 * statistics.median(shares.values()):.1f}%")
    print(f"  worst net {worst}: {100 * shares[worst]:.1f}% "
          f"({nets[worst]['coupling'] * 1e3:.2f} of {(nets[worst]['ground'] + nets[worst]['coupling']) * 1e3:.2f} fF)")
    return 100 * coupling / (ground + coupling)


def main():
    parser = argparse.ArgumentParser(description="share of coupling capacitance on the bus nets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", help="bus nets, one a line; without it, the signal nets with wires on --layers")
    parser.add_argument("--layers", default="M6,M7")
    args = parser.parse_args()
    layers = set(args.layers.split(","))
    try:
        routed = read_def(args.def_file, layers)
        nets = read_spef(args.spef)
        if args.nets:
            with open(args.nets) as handle:
                listed = {plain(line.strip()) for line in handle if line.strip()}
    except (OSError, ReadError) as error:
        print(f"COUPLING SHARE FAIL: {error}")
        return 1

    missing = sorted(set(routed) ^ set(nets))
    if missing:
        print(f"COUPLING SHARE FAIL: {len(missing)} nets not in both files, first {missing[0]}")
        return 1
    signal = {name for name, (use, _) in routed.items() if use not in ("CLOCK", "POWER", "GROUND")}
    upper = {name for name in signal if routed[name][1]}
    if args.nets:
        unknown = sorted(listed - signal)
        if unknown:
            print(f"COUPLING SHARE FAIL: {len(unknown)} listed nets are not signal nets of the DEF, first {unknown[0]}")
            return 1
        bus = listed
        label = "listed bus nets"
    else:
        bus = upper
        label = f"signal nets with wires on {args.layers}"
    if not bus:
        print("COUPLING SHARE FAIL: no bus nets")
        return 1
    other = signal - bus

    print(f"nets read: {len(nets)}, clock and supply left out: {len(nets) - len(signal)}")
    bus_share = summary(label, sorted(bus), nets)
    other_share = summary("other signal nets", sorted(other), nets)
    if args.nets:
        summary(f"  of which with wires on {args.layers}", sorted(other & upper), nets)
        summary(f"  of which without", sorted(other - upper), nets)
    print(f"COUPLING SHARE: {label} {bus_share:.1f}%, other signal nets {other_share:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
