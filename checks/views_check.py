#!/usr/bin/env python3
"""Hold the hand-off views of the finished chip against its DEF, netlist and constraints."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

KINDS = ("lef", "liberty", "spef", "sdc")
SUPPLY_USES = {"POWER", "GROUND"}
TOOL_SECONDS = 900

# DEF orientations as maps of a point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Report:
    def __init__(self, kind):
        self.kind = kind
        self.faults = []

    def fault(self, text):
        self.faults.append(text)

    def close(self, passed):
        for text in self.faults[:40]:
            print(f"views {self.kind}: {text}")
        if len(self.faults) > 40:
            print(f"views {self.kind}: {len(self.faults) - 40} more")
        if self.faults:
            count = len(self.faults)
            print(f"views {self.kind}: FAIL, {count} {'fault' if count == 1 else 'faults'}")
        else:
            print(f"views {self.kind}: PASS, {passed}")
        return not self.faults


def plain(name):
    return name.replace("\\", "")


def run_tool(report, command, log_path):
    """Run an open tool, keep its output, and count a crash, a time-out or a missing tool as a fault."""
    if shutil.which(command[0]) is None:
        report.fault(f"{command[0]} is not on PATH")
        return None
    try:
        result = subprocess.run([str(word) for word in command], capture_output=True, text=True, timeout=TOOL_SECONDS)
    except subprocess.TimeoutExpired:
        report.fault(f"{command[0]} took over {TOOL_SECONDS} s")
        return None
    output = result.stdout + result.stderr
    log_path.write_text(output)
    if result.returncode != 0:
        tail = output.strip().splitlines()[-1:] or ["(no output)"]
        report.fault(f"{command[0]} ended with {result.returncode}: {tail[0]} (log {log_path})")
        return None
    return output


def section(output, name):
    match = re.search(rf"^{name} begin$(.*?)^{name} end$", output, re.M | re.S)
    return match.group(1).strip().splitlines() if match else None


def tool_messages(lines):
    return [line for line in lines if re.search(r"\[(WARNING|ERROR)\b|^Error|^Warning", line)]


# DEF

def read_def(path, want_nets):
    """Die, pins with their shapes in microns, and the names of the signal nets."""
    design = {"die": None, "pins": {}, "nets": set(), "units": None}
    part = None
    statement = []

    def close_pin(words):
        text = " ".join(words)
        name = words[1]
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        ports = re.split(r"\+ PORT\b", text)
        shapes = []
        for port in ports[1:] if len(ports) > 1 else ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if place is None or place.group(3) not in ORIENTATIONS:
                    shapes.append((layer, None))
                    continue
                turn = ORIENTATIONS[place.group(3)]
                corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
                dx, dy = int(place.group(1)), int(place.group(2))
                xs = sorted(c[0] + dx for c in corners)
                ys = sorted(c[1] + dy for c in corners)
                unit = design["units"]
                shapes.append((layer, (xs[0] / unit, ys[0] / unit, xs[1] / unit, ys[1] / unit)))
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }

    def close_net(words):
        text = " ".join(words)
        use = re.search(r"\+ USE (\w+)", text)
        if not (use and use.group(1) in SUPPLY_USES):
            design["nets"].add(plain(words[1]))

    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if part is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers
                elif stripped.startswith("PINS "):
                    part = "pins"
                elif want_nets and (stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS ")):
                    part = "nets" if stripped.startswith("NETS") else "special"
                elif stripped == "END DESIGN":
                    break
                continue
            if stripped.startswith("END "):
                part = None
                continue
            if stripped.startswith("- ") and not statement:
                statement = stripped.split()
            elif statement:
                if part == "pins" or "+ USE " in stripped:
                    statement += stripped.split()
            if statement and stripped.endswith(";"):
                if part == "pins":
                    close_pin(statement)
                elif part == "nets":
                    close_net(statement)
                elif part == "special":
                    # supplies are special nets; the ports' own nets are too, and count as signals
                    close_net(statement)
                statement = []
    if design["units"] is None or design["die"] is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return design


# LEF

def read_lef(path):
    macros = {}
    macro = pin = None
    in_obs = False
    layer = None
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and not in_obs:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
                in_obs = False
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif pin is not None:
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    numbers = [float(w) for w in words[1:] if re.match(r"^-?[\d.]+$", w)][-4:]
                    pin["shapes"].append((layer, tuple(numbers)))
    return macros


def check_lef(args, design, work):
    report = Report("lef")
    path = args.views / f"{args.top}.lef"
    if not path.is_file():
        report.fault(f"no LEF at {path}")
        return report.close("")
    macros = read_lef(path)
    if list(macros) != [args.top]:
        report.fault(f"macros {sorted(macros)}, expected {args.top} alone")
    macro = macros.get(args.top)
    if macro is None:
        return report.close("")

    unit = design["units"]
    die = design["die"]
    width, height = (die[2] - die[0]) / unit, (die[3] - die[1]) / unit
    if macro["size"] is None or abs(macro["size"][0] - width) > 1e-3 or abs(macro["size"][1] - height) > 1e-3:
        report.fault(f"size {macro['size']}, die {width} by {height}")

    for name, pin in sorted(design["pins"].items()):
        found = macro["pins"].get(name)
        if found is None:
            report.fault(f"no pin {name}")
            continue
        if found["direction"] != pin["direction"]:
            report.fault(f"{name}: direction {found['direction']}, the DEF's {pin['direction']}")
        if found["use"] != pin["use"]:
            report.fault(f"{name}: use {found['use']}, the DEF's {pin['use']}")
        for layer, box in pin["shapes"]:
            if box is None:
                report.fault(f"{name}: a DEF shape on {layer} without a placement this check reads")
                continue
            if not any(layer == other_layer and all(abs(a - b) < 1e-3 for a, b in zip(box, other))
                       for other_layer, other in found["shapes"]):
                report.fault(f"{name}: no shape on {layer} at {box}")
    for name in sorted(set(macro["pins"]) - set(design["pins"])):
        report.fault(f"pin {name} is no port of the DEF")

    # the tools' own reader
    script = work / "lef_read.tcl"
    script.write_text(
        f"read_lef {args.lef[0]}\n"
        "puts \"lef begin\"\n"
        f"read_lef {path}\n"
        f"set master [[ord::get_db] findMaster {args.top}]\n"
        "if {$master ne \"NULL\"} { foreach term [$master getMTerms] { puts \"pin [$term getName]\" } }\n"
        "puts \"lef end\"\n")
    output = run_tool(report, ["openroad", "-no_splash", "-threads", args.threads, "-exit", script], work / "lef_read.log")
    if output is not None:
        lines = section(output, "lef")
        read = {line.split(" ", 1)[1] for line in lines or [] if line.startswith("pin ")}
        if lines is None:
            report.fault("openroad wrote no pin list")
        elif read != set(design["pins"]):
            report.fault(f"openroad reads {len(read)} pins, the DEF has {len(design['pins'])}")
        for line in tool_messages(lines or []):
            report.fault(f"reading the LEF: {line.strip()}")
    return report.close(f"one macro {args.top} of {width:g} by {height:g} um with all {len(design['pins'])} ports of the DEF")


# Liberty

def check_liberty(args, design, work):
    report = Report("liberty")
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in SUPPLY_USES}
    supplies = {name for name, pin in design["pins"].items() if pin["use"] in SUPPLY_USES}
    arcs = {}
    for corner in args.corners:
        path = args.views / f"{args.top}_{corner}.lib"
        if not path.is_file():
            report.fault(f"{corner}: no Liberty at {path}")
            continue
        script = work / f"liberty_{corner}.tcl"
        script.write_text(
            f"read_liberty {path}\n"
            "puts \"liberty begin\"\n"
            f"foreach cell [get_lib_cells */*] {{ puts \"cell [get_full_name $cell]\" }}\n"
            f"foreach cell [get_lib_cells */{args.top}] {{\n"
            "    puts \"arcs [llength [$cell timing_arc_sets]]\"\n"
            "}\n"
            f"foreach pin [get_lib_pins */{args.top}/*] {{ puts \"pin [get_name $pin] [get_property $pin direction]\" }}\n"
            "puts \"liberty end\"\n")
        output = run_tool(report, ["sta", "-no_splash", "-exit", script], work / f"liberty_{corner}.log")
        if output is None:
            continue
        for line in tool_messages(output.splitlines()):
            report.fault(f"{corner}: reading the Liberty: {line.strip()}")
        lines = section(output, "liberty")
        if lines is None:
            report.fault(f"{corner}: sta wrote no cell list")
            continue
        cells = [line.split(" ", 1)[1] for line in lines if line.startswith("cell ")]
        if [cell.split("/")[-1] for cell in cells] != [args.top]:
            report.fault(f"{corner}: cells {cells}, expected {args.top} alone")
        pins = dict(line.split()[1:3] for line in lines if line.startswith("pin "))
        for name, pin in sorted(signals.items()):
            direction = pins.get(name)
            if direction is None:
                report.fault(f"{corner}: no pin {name}")
            elif direction != pin["direction"].lower():
                report.fault(f"{corner}: {name} is {direction}, the DEF's {pin['direction'].lower()}")
        count = [int(line.split()[1]) for line in lines if line.startswith("arcs ")]
        arcs[corner] = count[0] if count else 0
        if not arcs[corner]:
            report.fault(f"{corner}: the cell has no timing arc")

        # supply pins, which the timer does not list
        text = path.read_text()
        power = set(re.findall(r'pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)', text))
        for name in sorted(supplies - power):
            report.fault(f"{corner}: no pg_pin {name}")
    summary = ", ".join(f"{corner} {count} arcs" for corner, count in arcs.items())
    return report.close(f"cell {args.top} with {len(signals)} signal pins and {len(supplies)} supply pins at {summary}")


# SPEF

def read_spef_names(path):
    header = {}
    names = {}
    nets = []
    part = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*NAME_MAP"):
                part = "map"
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                nets.append((words[1], words[2] if len(words) > 2 else ""))
                part = None
                continue
            if part == "map":
                words = line.split(None, 1)
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1].strip()
                elif words:
                    part = None
            match = re.match(r'^\*(DESIGN|T_UNIT|C_UNIT|R_UNIT)\s+(.*)$', line)
            if match:
                header[match.group(1)] = match.group(2).strip().strip('"')
    return header, names, nets


def check_spef(args, design, work):
    report = Report("spef")
    counts = {}
    for corner in args.corners:
        path = args.views / f"{args.top}_{corner}.spef"
        if not path.is_file():
            report.fault(f"{corner}: no SPEF at {path}")
            continue
        header, names, nets = read_spef_names(path)
        if header.get("DESIGN") != args.top:
            report.fault(f"{corner}: design {header.get('DESIGN')!r}, expected {args.top}")
        for unit in ("T_UNIT", "C_UNIT", "R_UNIT"):
            if unit not in header:
                report.fault(f"{corner}: no *{unit}")
        found = {}
        for key, total in nets:
            name = plain(names.get(key, key))
            found[name] = found.get(name, 0) + 1
            try:
                float(total)
            except ValueError:
                report.fault(f"{corner}: {name} has no total capacitance ({total!r})")
        for name in sorted(design["nets"] - set(found)):
            report.fault(f"{corner}: no net {name}")
        for name in sorted(set(found) - design["nets"]):
            report.fault(f"{corner}: net {name} is no signal net of the DEF")
        for name, count in sorted(found.items()):
            if count > 1:
                report.fault(f"{corner}: net {name} written {count} times")
        counts[corner] = len(found)
    summary = ", ".join(f"{corner} {count}" for corner, count in counts.items())
    return report.close(f"every one of {len(design['nets'])} signal nets named ({summary})")


# SDC

def check_sdc(args, design, work):
    report = Report("sdc")
    written = args.views / f"{args.top}.sdc"
    for path in (written, args.sdc, args.netlist):
        if not path.is_file():
            report.fault(f"no file at {path}")
    if report.faults:
        return report.close("")

    # clocks and each path group's worst slack, with the written file and with the constraints it came from
    results = {}
    for label, sdc, after in (("written", written, ""), ("source", args.sdc, "set_propagated_clock [all_clocks]\n")):
        script = work / f"sdc_{label}.tcl"
        script.write_text(
            f"foreach lef {{{' '.join(str(lef) for lef in args.lef)}}} {{ read_lef $lef }}\n"
            f"foreach lib {{{' '.join(str(lib) for lib in args.lib)}}} {{ read_liberty $lib }}\n"
            f"read_verilog {args.netlist}\n"
            f"link_design {args.top}\n"
            "puts \"sdc begin\"\n"
            f"read_sdc {sdc}\n"
            f"{after}"
            "puts \"sdc end\"\n"
            "report_checks -path_delay min_max -format end -group_path_count 1 -digits 4 > "
            f"{work / f'sdc_{label}_groups.txt'}\n"
            "puts \"clocks begin\"\n"
            "foreach clock [all_clocks] {\n"
            "    set sources {}\n"
            "    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }\n"
            "    puts \"[get_name $clock] [get_property $clock period] [get_property $clock is_propagated] [lsort $sources]\"\n"
            "}\n"
            "puts \"clocks end\"\n")
        output = run_tool(report, ["openroad", "-no_splash", "-threads", args.threads, "-exit", script],
                          work / f"sdc_{label}.log")
        if output is None:
            continue
        lines = section(output, "sdc")
        clocks = section(output, "clocks")
        if lines is None or clocks is None:
            report.fault(f"{label}: openroad wrote no read-back")
            continue
        for line in tool_messages(lines):
            report.fault(f"reading the {label} SDC: {line.strip()}")
        groups = (work / f"sdc_{label}_groups.txt").read_text()
        results[label] = (sorted(clocks), [line.strip() for line in groups.splitlines() if re.search(r"\d\s*\((MET|VIOLATED)\)", line)])

    if len(results) == 2:
        clocks, groups = results["written"]
        source_clocks, source_groups = results["source"]
        if not clocks:
            report.fault("the written SDC defines no clock")
        if clocks != source_clocks:
            report.fault(f"clocks {clocks}, from the constraints {source_clocks}")
        if not groups:
            report.fault("no path group timed")
        for line in sorted(set(groups) ^ set(source_groups)):
            side = "written" if line in groups else "source"
            report.fault(f"worst path differs, {side} only: {line}")
    count = len(results.get("written", ([], []))[0])
    paths = len(results.get("written", ([], []))[1])
    return report.close(f"reads back without a message, {count} clocks and {paths} worst paths as from {args.sdc}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=pathlib.Path, required=True, help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True, help="the finished chip's DEF")
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="the finished chip's netlist")
    parser.add_argument("--sdc", type=pathlib.Path, required=True, help="the constraints the SDC view came from")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True,
                        help="the technology LEF first, then those of cells, pads and macros")
    parser.add_argument("--lib", type=pathlib.Path, nargs="+", required=True, help="Liberty of one corner")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--only", nargs="+", choices=KINDS, default=list(KINDS))
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    for path in [args.def_path] + args.lef + args.lib:
        if not path.is_file():
            print(f"views: FAIL, no file at {path}")
            return 1
    try:
        design = read_def(args.def_path, want_nets="spef" in args.only)
    except (OSError, ValueError, IndexError) as error:
        print(f"views: FAIL, the DEF can't be read: {error}")
        return 1
    if not design["pins"]:
        print(f"views: FAIL, {args.def_path} has no PINS")
        return 1

    checks = {"lef": check_lef, "liberty": check_liberty, "spef": check_spef, "sdc": check_sdc}
    passed = [checks[kind](args, design, args.work) for kind in args.only]
    if all(passed):
        print(f"views: PASS, {', '.join(args.only)}")
        return 0
    failed = [kind for kind, ok in zip(args.only, passed) if not ok]
    print(f"views: FAIL, {', '.join(failed)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
