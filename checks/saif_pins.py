#!/usr/bin/env python3
"""Turn the net activity of a flat netlist's simulation into the pin activity that power analysis reads.

The simulator writes one entry for each net of the top module and none inside the kit's cells, while
the power tool looks activities up by cell pin. Every pin takes the activity of its net.
"""

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# a bus pin of a cell keeps its bit select, which the power tool reads as one bit of the bus
def escape_pin(name):
    return re.sub(r"([^A-Za-z0-9_\[\]])", r"\\\1", name)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def parse_saif(path):
    """Header items and the tree of instances, each a dict of nets and child instances."""
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    position = 0

    def parse_list():
        nonlocal position
        if tokens[position] != "(":
            raise ValueError(f"expected '(' at token {position}, found {tokens[position]}")
        position += 1
        items = []
        while tokens[position] != ")":
            if tokens[position] == "(":
                items.append(parse_list())
            else:
                items.append(tokens[position])
                position += 1
        position += 1
        return items

    root = parse_list()
    if not root or root[0] != "SAIFILE":
        raise ValueError("not a SAIF file")
    header = {}
    instances = []
    for item in root[1:]:
        if isinstance(item, list) and item and item[0] == "INSTANCE":
            instances.append(item)
        elif isinstance(item, list) and item:
            header[item[0]] = item[1:]
    return header, instances


def find_scope(instances, scope):
    level = instances
    node = None
    for name in scope.split("/"):
        node = next((item for item in level if unescape(item[1]) == name), None)
        if node is None:
            raise ValueError(f"the activity file has no instance {name} on the path {scope}")
        level = [item for item in node[2:] if isinstance(item, list) and item and item[0] == "INSTANCE"]
    return node


def scope_nets(node):
    nets = {}
    for item in node[2:]:
        if isinstance(item, list) and item and item[0] == "NET":
            for entry in item[1:]:
                states = {}
                for state in entry[1:]:
                    states[state[0]] = state[1]
                nets[unescape(entry[0])] = states
    return nets


def parse_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b.*?^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no module {top}")
    body = match.group(0)
    header_end = body.index(";")
    ports = []
    nets = set()
    for kind, high, low, name in DECLARATION.findall(body):
        name = net_name(name)
        if high:
            bits = [f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        else:
            bits = [name]
        nets.update(bits)
        if kind != "wire":
            ports.extend(bits)
    cells = []
    for statement in body[header_end + 1:].split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "endmodule", "assign", "//")):
            continue
        found = INSTANCE.match(statement + ";")
        if not found:
            raise ValueError(f"unread statement in {path}: {statement[:120]}")
        pins = []
        for pin, net in CONNECTION.findall(found.group(3)):
            net = net.strip()
            if net.startswith("{") and net.endswith("}"):
                # a bus pin declared [n-1:0], most significant bit first
                bits = [bit for bit in net[1:-1].split(",")]
                pins += [(f"{pin}[{len(bits) - 1 - index}]", net_name(bit)) for index, bit in enumerate(bits)]
            elif net:
                pins.append((pin, net_name(net)))
        cells.append((net_name(found.group(2)), pins))
    return ports, nets, cells


CONSTANTS = {"1'b0": "T0", "1'b1": "T1"}


def convert(netlist, top, saif, scope, out):
    """Write the pin activity of every cell; returns a summary line, or raises ValueError."""
    try:
        header, instances = parse_saif(saif)
        node = find_scope(instances, scope)
        activity = scope_nets(node)
        ports, nets, cells = parse_netlist(netlist, top)
    except (OSError, IndexError) as error:
        raise ValueError(str(error)) from error

    # the file must describe this netlist: every net of it, and nothing else
    duration = int(header.get("DURATION", ["0"])[0])
    missing = sorted(nets - set(activity))
    foreign = sorted(set(activity) - nets)
    faults = []
    if duration <= 0:
        faults.append(f"the activity file spans {duration} time steps")
    if missing:
        faults.append(f"{len(missing)} of {len(nets)} nets of the netlist have no activity, such as {missing[:3]}")
    if foreign:
        faults.append(f"{len(foreign)} nets of the activity file are not in the netlist, such as {foreign[:3]}")
    if faults:
        raise ValueError("; ".join(faults))

    # a pin tied to a constant rests at its value for the whole run
    def states(net):
        if net in CONSTANTS:
            return {CONSTANTS[net]: duration}
        return activity[net]

    def entry(name, values, quote=escape):
        return f"({quote(name)} (T0 {values.get('T0', 0)}) (T1 {values.get('T1', 0)}) (TX {values.get('TX', 0)}) (TC {values.get('TC', 0)}))"

    pins = 0
    with open(out, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n")
        handle.write(f"(TIMESCALE {' '.join(header.get('TIMESCALE', ['1', 'ns']))})\n(DURATION {duration})\n")
        path = scope.split("/")
        for name in path:
            handle.write(f"(INSTANCE {escape(name)}\n")
        handle.write("(NET\n")
        for port in ports:
            handle.write(entry(port, activity[port]) + "\n")
        handle.write(")\n")
        for name, connections in cells:
            known = [(pin, net) for pin, net in connections if net in activity or net in CONSTANTS]
            if not known:
                continue
            handle.write(f"(INSTANCE {escape(name)}\n(NET\n")
            for pin, net in known:
                handle.write(entry(pin, states(net), escape_pin) + "\n")
                pins += 1
            handle.write(")\n)\n")
        handle.write(")\n" * len(path))
        handle.write(")\n")
    return (f"{len(nets)} nets over {duration} steps of {' '.join(header.get('TIMESCALE', []))}, "
            f"{pins} pins of {len(cells)} cells written to {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--saif", required=True, help="net activity from the simulator")
    parser.add_argument("--scope", required=True, help="path of the design in the activity file, such as tb/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        summary = convert(args.netlist, args.top, args.saif, args.scope, args.out)
    except ValueError as error:
        print(f"activity: {error}")
        return 1
    print(f"activity: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
