#!/usr/bin/env python3
"""Hold a placed design and the flow settings to the floorplan and scan targets.

Exit 0 when every target is met, 1 when one is missed, 2 when an input can't be read.
"""
import argparse
import math
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ORIENTATION = {"R0": "N", "MX": "FS"}
SIDES = ("west", "east", "north", "south")


class Unreadable(Exception):
    pass


# settings

def read_settings(path):
    """The settings that the check needs, printed by Tcl itself."""
    script = f"""
source {{{path}}}
foreach name {{target_utilization utilization_tolerance bond_pad_size seal_ring_offset pad_depth pad_slots macro_halo min_channel
              spine_blockage_share signal_layers scan_chain_count scan_balance sync_first_stage_pattern
              scan_out_gate_pattern scan_in_port}} {{ puts "value $name [set $name]" }}
foreach master $macro_masters {{ puts "macro_master $master" }}
dict for {{side entries}} $pad_table {{
    set slot 0
    foreach entry $entries {{ incr slot; puts "pad $side $slot $entry" }}
}}
set index 0
foreach row $macro_rows {{
    incr index
    lassign $row orientation west east
    foreach name $west {{ puts "row $index $orientation west $name" }}
    foreach name $east {{ puts "row $index $orientation east $name" }}
}}
dict for {{plain scan}} $scan_swap {{ puts "scan_master $scan" }}
"""
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("PDK_ROOT", "/opt/pdk")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if result.returncode:
        raise Unreadable(f"settings: {result.stderr.strip()}")
    settings = {"pads": {}, "rows": [], "macro_masters": [], "scan_masters": []}
    for line in result.stdout.splitlines():
        kind, _, rest = line.partition(" ")
        if kind == "value":
            name, _, value = rest.partition(" ")
            settings[name] = value
        elif kind == "pad":
            side, slot, entry = rest.split()
            settings["pads"][(side, int(slot))] = entry
        elif kind == "row":
            index, orientation, side, name = rest.split()
            settings["rows"].append((int(index), orientation, side, name))
        elif kind == "macro_master":
            settings["macro_masters"].append(rest)
        elif kind == "scan_master":
            settings["scan_masters"].append(rest)
    for name in ("target_utilization", "utilization_tolerance", "bond_pad_size", "seal_ring_offset", "pad_depth", "macro_halo",
                 "min_channel", "spine_blockage_share", "scan_balance"):
        settings[name] = float(settings[name])
    for name in ("pad_slots", "scan_chain_count"):
        settings[name] = int(settings[name])
    return settings


def read_pad_document(path):
    """The pad table of the interface specification: {(side, slot): entry}."""
    text = pathlib.Path(path).read_text()
    start = text.find("\nPads\n")
    if start < 0:
        raise Unreadable(f"{path}: no Pads section")
    table = {}
    for line in text[start:].splitlines():
        match = re.match(r"^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", line)
        if match:
            for side, entry in zip(SIDES, match.groups()[1:]):
                table[(side, int(match.group(1)))] = entry.strip("`")
        elif table and not line.strip():
            break
    if not table:
        raise Unreadable(f"{path}: the pad table has no rows")
    return table


# LEF and DEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def def_statements(text, section):
    """The statements ('- ... ;') of one DEF section."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = pathlib.Path(path).read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups()), "components": {}, "pins": {}, "nets": {},
              "rows": [], "blockages": [], "wire_layers": set()}
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orientation, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale, orientation))
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
        }
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        net = re.search(r"\+ NET (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][unescape(words[1])] = {
            "net": unescape(net.group(1)) if net else None,
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }
    for statement in def_statements(text, "BLOCKAGES"):
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            design["blockages"].append({"soft": "+ SOFT" in statement, "placement": statement.startswith("- PLACEMENT"),
                                        "box": tuple(int(v) / scale for v in rect.groups())})
    # pads' nets are special, as their pins are; only plain nets count for signal wiring
    for section in ("SPECIALNETS", "NETS"):
        for statement in def_statements(text, section):
            words = statement.split()
            name = unescape(words[1])
            head = statement.split(" + ")[0]
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            design["nets"].setdefault(name, []).extend(connections)
            if section == "NETS":
                design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    return design


# checks

class Report:
    def __init__(self):
        self.failures = []
        self.passed = []

    def expect(self, condition, good, bad):
        (self.passed if condition else self.failures).append(good if condition else bad)
        return condition


def cell_box(design, masters, name):
    component = design["components"][name]
    master = masters.get(component["master"])
    if not master or not component["place"]:
        return None
    x, y, orientation = component["place"]
    width, height = master["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def row_height(design):
    heights = sorted({r[1] for r in design["rows"]})
    return min((b - a for a, b in zip(heights, heights[1:])), default=0.0)


def core_box(design):
    """The core is the box around the rows, the top row included."""
    rows = design["rows"]
    if not rows:
        return None
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows),
            max(r[1] for r in rows) + row_height(design))


def check_utilization(report, start, masters, settings):
    core = core_box(start)
    if core is None:
        return report.expect(False, "", "utilization: the start of placement has no rows")
    area = 0.0
    missing = set()
    for name, component in start["components"].items():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if master["class"].startswith(("PAD", "COVER")):
            continue
        area += master["size"][0] * master["size"][1]
    if missing:
        return report.expect(False, "", f"utilization: no LEF for {sorted(missing)[:3]}")
    utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    target = 100.0 * settings["target_utilization"]
    tolerance = settings["utilization_tolerance"]
    report.expect(abs(utilization - target) <= tolerance,
                  f"utilization at start of placement {utilization:.1f} % (target {target:.0f} % +- {tolerance:.1f})",
                  f"utilization at start of placement {utilization:.1f} %, target {target:.0f} % +- {tolerance:.1f} points")
    width, height = core[2] - core[0], core[3] - core[1]
    report.expect(abs(width - height) < 0.01, f"core {width:.2f} x {height:.2f} um, square",
                  f"core {width:.2f} x {height:.2f} um is not square")


def find_macros(design, masters):
    return {name: c for name, c in design["components"].items()
            if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}


def check_macros(report, design, masters, settings):
    macros = find_macros(design, masters)
    core = core_box(design)
    for name, component in sorted(macros.items()):
        orientation = component["place"][2] if component["place"] else "unplaced"
        report.expect(orientation in ("N", "FS"), f"{name} in {orientation}",
                      f"{name} is in {orientation}; macros stay in R0 (N) or MX (FS), never rotated")
    rows = {}
    for index, orientation, side, short in settings["rows"]:
        found = [name for name in macros if f".{short}." in name]
        if not report.expect(len(found) == 1, f"{short} found", f"{short} matches {len(found)} macros"):
            continue
        rows.setdefault(index, []).append((side, short, found[0], orientation))
    if core is None:
        return report.expect(False, "", "macros: no rows to find the core by")
    boxes = {}
    for index, members in sorted(rows.items()):
        for side, short, name, orientation in members:
            box = cell_box(design, masters, name)
            boxes[name] = box
            report.expect(macros[name]["place"][2] == ORIENTATION[orientation], f"{short} in {orientation}",
                          f"{short} is in {macros[name]['place'][2]}, planned {orientation}")
        west = [m for m in members if m[0] == "west"]
        east = [m for m in members if m[0] == "east"]
        if west:
            box = boxes[west[0][2]]
            report.expect(abs(box[0] - core[0]) < 0.01, f"{west[0][1]} flush west",
                          f"{west[0][1]} starts {box[0] - core[0]:.2f} um from the core's west edge")
        if east:
            box = boxes[east[-1][2]]
            report.expect(abs(box[2] - core[2]) < 0.01, f"{east[-1][1]} flush east",
                          f"{east[-1][1]} ends {core[2] - box[2]:.2f} um from the core's east edge")
    # channels in front of the pins: south of R0 rows, north of MX rows
    spans = sorted(((min(boxes[m[2]][1] for m in members), max(boxes[m[2]][3] for m in members), members[0][3], index)
                    for index, members in rows.items()), key=lambda s: -s[0])
    for position, (bottom, top, orientation, index) in enumerate(spans):
        if orientation == "R0":
            below = spans[position + 1][1] if position + 1 < len(spans) else core[1]
            channel = bottom - below
        else:
            above = spans[position - 1][0] if position > 0 else core[3]
            channel = above - top
        report.expect(channel >= settings["min_channel"] - 0.01, f"row {index}: {channel:.1f} um in front of the pins",
                      f"row {index}: {channel:.1f} um in front of the pins, under {settings['min_channel']:.0f} um")
    return boxes, rows


def check_keepouts(report, design, masters, settings, boxes, rows):
    halo = settings["macro_halo"]
    core = core_box(design)
    for name, box in boxes.items():
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        height = row_height(design)
        rows_in = [r for r in design["rows"] if overlap(grown, (r[0], r[1], r[0] + r[2], r[1] + height))]
        report.expect(not rows_in, f"{name}: no row within {halo:.0f} um",
                      f"{name}: {len(rows_in)} rows reach into its {halo:.0f} um halo")
        cells = [other for other, c in design["components"].items()
                 if other not in boxes and c["place"] and masters.get(c["master"], {}).get("class", "").startswith("CORE")
                 and (other_box := cell_box(design, masters, other)) and overlap(grown, other_box)]
        report.expect(not cells, f"{name}: no cell in its halo", f"{name}: {len(cells)} cells in its halo, such as {cells[:2]}")
    soft = [b["box"] for b in design["blockages"] if b["soft"] and b["placement"]]
    spines = {}
    for index, members in sorted(rows.items()):
        west = [boxes[m[2]] for m in members if m[0] == "west"]
        east = [boxes[m[2]] for m in members if m[0] == "east"]
        if west and east:
            spines[index] = (max(b[2] for b in west), min(b[1] for b in west + east),
                             min(b[0] for b in east), max(b[3] for b in west + east))
    if not spines:
        return
    narrowest = min(box[2] - box[0] for box in spines.values())
    for index, box in spines.items():
        width = box[2] - box[0]
        if width > settings["spine_blockage_share"] * narrowest + 0.01:
            continue
        covered = any(s[0] <= box[0] + 0.01 and s[2] >= box[2] - 0.01 and s[1] <= box[1] + 0.01 and s[3] >= box[3] - 0.01 for s in soft)
        report.expect(covered, f"row {index}: spine {width:.0f} um wide, soft blockage",
                      f"row {index}: the spine is {width:.0f} um wide, among the narrowest, and has no soft blockage")


def port_pad(design, port, pad_masters):
    pin = design["pins"].get(port)
    if not pin or not pin["net"]:
        return None
    for inst, _ in design["nets"].get(pin["net"], []):
        component = design["components"].get(inst)
        if component and component["master"] in pad_masters:
            return inst
    return None


def slot_of(design, masters, inst, settings):
    """Side and slot of a pad from its place on the die."""
    box = cell_box(design, masters, inst)
    if box is None:
        return None
    die = design["die"]
    ring = settings["bond_pad_size"] + settings["seal_ring_offset"]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    distances = {"west": centre[0] - die[0], "east": die[2] - centre[0], "south": centre[1] - die[1], "north": die[3] - centre[1]}
    side = min(distances, key=distances.get)
    along = centre[1] if side in ("west", "east") else centre[0]
    start = ring + settings["pad_depth"]
    pitch = (die[2] - die[0] - 2 * start) / settings["pad_slots"]
    return side, int(math.floor((along - start) / pitch)) + 1


def check_pads(report, design, masters, settings, document):
    report.expect(settings["pads"] == document, "the flow's pad table is the specification's",
                  "the flow's pad table differs from the specification's in "
                  f"{sorted(k for k in set(settings['pads']) | set(document) if settings['pads'].get(k) != document.get(k))[:4]}")
    pad_masters = {name for name, m in masters.items() if name.startswith("sg13g2_IOPad")}
    supplies = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss", "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
    placed = {}
    for inst, component in design["components"].items():
        if component["master"] in pad_masters:
            placed[slot_of(design, masters, inst, settings)] = inst
    for (side, slot), entry in sorted(document.items()):
        inst = placed.get((side, slot))
        if entry in supplies:
            master = design["components"][inst]["master"] if inst else None
            report.expect(master == supplies[entry], f"{side} {slot}: {entry}",
                          f"{side} slot {slot} holds {master or 'no pad'}, the table has {entry}")
            continue
        pad = port_pad(design, entry, pad_masters)
        report.expect(pad is not None and pad == inst, f"{side} {slot}: {entry} on {pad}",
                      f"{side} slot {slot}: {entry}'s pad is {pad}, the slot holds {inst}")
        pin = design["pins"].get(entry)
        if pin and pin["place"]:
            x, y = pin["place"]
            die = design["die"]
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            report.expect(min(distances, key=distances.get) == side, f"{entry} pin on the {side} side",
                          f"{entry} pin lies on the {min(distances, key=distances.get)} side, the table has {side}")
        else:
            report.expect(False, "", f"{entry} has no placed pin")


def driver_of(design, masters, net):
    for inst, pin in design["nets"].get(net, []):
        component = design["components"].get(inst)
        if component and masters.get(component["master"], {}).get("pins", {}).get(pin) == "OUTPUT":
            return inst, pin
    return None


def net_of(design, inst, pin, index):
    return index.get((inst, pin))


def falling_edge(design, masters, index, flop):
    inverted = False
    net = index.get((flop, "CLK"))
    for _ in range(16):
        driver = driver_of(design, masters, net) if net else None
        if not driver:
            break
        master = design["components"][driver[0]]["master"]
        if master.startswith("sg13g2_inv_"):
            inverted = not inverted
        elif not master.startswith("sg13g2_buf_"):
            break
        net = index.get((driver[0], "A"))
    return inverted


def check_scan(report, design, masters, settings):
    index = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            index[connection] = net
    flops = {name for name, c in design["components"].items() if "SCD" in masters.get(c["master"], {}).get("pins", {})}
    plain = [name for name, c in design["components"].items()
             if masters.get(c["master"], {}).get("class", "").startswith("CORE") and "CLK" in masters[c["master"]]["pins"]
             and "SCD" not in masters[c["master"]]["pins"] and "GATE" not in masters[c["master"]]["pins"]]
    report.expect(not plain, f"every flop is a scan flop ({len(flops)})", f"{len(plain)} flops are no scan flops, such as {plain[:2]}")
    gates = sorted(name for name in design["components"] if re.fullmatch(settings["scan_out_gate_pattern"].replace("*", ".*"), name))
    pad_masters = {name for name in masters if name.startswith("sg13g2_IOPad")}
    sync = re.compile(settings["sync_first_stage_pattern"].replace(".", r"\.").replace("*", ".*") + "$")
    def reached(net, depth=0):
        """Pins that a net reaches through the buffers and inverters that synthesis and repair put in."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", master) and depth < 32:
                found += reached(index.get((inst, "Y" if "_inv_" in master else "X")), depth + 1)
            elif masters.get(master, {}).get("pins", {}).get(pin) == "INPUT":
                found.append((inst, pin))
        return found
    lengths = []
    seen = set()
    count = settings["scan_chain_count"]
    for chain in range(count):
        port = f"{settings['scan_in_port']}[{chain}]"
        pad = port_pad(design, port, pad_masters)
        net = index.get((pad, "p2c")) if pad else None
        if not report.expect(net is not None, f"{port} reaches the core", f"{port} has no pad net"):
            continue
        order = []
        while True:
            following = [(inst, pin) for inst, pin in reached(net) if pin == "SCD" and inst in flops]
            if len(following) != 1:
                break
            flop = following[0][0]
            if flop in seen:
                report.expect(False, "", f"chain {chain} loops back at {flop}")
                break
            seen.add(flop)
            order.append(flop)
            net = index.get((flop, "Q"))
        gate = gates[chain] if chain < len(gates) else None
        ends = gate is not None and any(inst == gate for inst, _ in reached(net))
        report.expect(ends, f"chain {chain} ends on {gate}", f"chain {chain} ends at {order[-1] if order else port}, not on a scan-out gate")
        if order:
            report.expect(not sync.match(order[-1]), f"chain {chain} ends on {order[-1]}",
                          f"chain {chain} ends on the synchronizer stage {order[-1]}")
            edges = [falling_edge(design, masters, index, flop) for flop in order]
            late = [flop for flop, falling, before in zip(order, edges, [True] + edges) if falling and not before]
            report.expect(not late, f"chain {chain}: {sum(edges)} falling-edge flops at its head",
                          f"chain {chain}: falling-edge flops after rising-edge ones, such as {late[:2]}")
        lengths.append(len(order))
    report.expect(len(lengths) == count and seen == flops, f"{count} chains hold all {len(flops)} scan flops",
                  f"{len(lengths)} chains hold {len(seen)} of {len(flops)} scan flops")
    if lengths and min(lengths):
        spread = (max(lengths) - min(lengths)) / min(lengths)
        report.expect(spread <= settings["scan_balance"], f"chains {lengths}, within {100 * spread:.2f} %",
                      f"chains {lengths} differ by {100 * spread:.2f} %, over {100 * settings['scan_balance']:.0f} %")


def check_layers(report, design, settings):
    low, _, high = settings["signal_layers"].partition("-")
    allowed = [f"Metal{n}" for n in range(1, 6)]
    report.expect(low in allowed and high in allowed, f"signals routed on {settings['signal_layers']}",
                  f"signal layers {settings['signal_layers']} leave Metal1 to Metal5")
    above = sorted(design["wire_layers"] - set(allowed))
    report.expect(not above, "no signal wire above Metal5", f"signal wires on {above}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--start", required=True, help="the DEF at the start of placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pads", required=True, help="the interface specification")
    parser.add_argument("--settings", default=str(HERE / "settings.tcl"))
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        document = read_pad_document(args.pads)
        masters = read_lefs(args.lef)
        design = read_def(args.placed)
        start = read_def(args.start)
    except (OSError, Unreadable, ValueError) as error:
        print(f"check_floorplan: can't read the inputs: {error}")
        return 2

    report = Report()
    check_utilization(report, start, masters, settings)
    found = check_macros(report, design, masters, settings)
    if found:
        check_keepouts(report, design, masters, settings, *found)
    check_pads(report, design, masters, settings, document)
    check_scan(report, design, masters, settings)
    check_layers(report, design, settings)

    if args.verbose:
        for line in report.passed:
            print(f"ok    {line}")
    for line in report.failures:
        print(f"FAIL  {line}")
    print(f"{len(report.passed)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
