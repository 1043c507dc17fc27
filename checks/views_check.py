#!/usr/bin/env python3
"""Hold the hand-off of the finished chip against its DEF, netlist, constraints and sign-off run."""
import argparse
import fnmatch
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

KINDS = ("files", "lef", "liberty", "spef", "sdc", "exceptions", "chains", "gds")
SUPPLY_USES = {"POWER", "GROUND"}
TOOL_SECONDS = 900
PLACED = {"PLACED", "FIXED", "COVER"}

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


def read_settings(path, corners):
    """The flow settings that the checks need, printed by Tcl itself, with each corner's Liberty files."""
    script = (f"source {{{path}}}\n"
              "foreach name {scan_chain_count scan_in_port scan_out_gate_pattern} { puts \"value $name [set $name]\" }\n"
              f"foreach corner {{{' '.join(corners)}}} {{ puts \"libs $corner [timing_libs $corner]\" }}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise ValueError(f"{path}: {result.stderr.strip()}")
    settings = {"libs": {}}
    for line in result.stdout.splitlines():
        kind, name, rest = (line.split(" ", 2) + [""])[:3]
        if kind == "value":
            settings[name] = rest
        elif kind == "libs":
            settings["libs"][name] = rest.split()
    return settings


HASHES = {}


def sha256(path):
    key = pathlib.Path(path).resolve()
    if key not in HASHES:
        digest = hashlib.sha256()
        with open(key, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        HASHES[key] = digest.hexdigest()
    return HASHES[key]


def expected_files(args):
    names = {f"{args.top}.gds", f"{args.top}.lef", f"{args.top}.v", f"{args.top}_scan_chains.txt",
             f"{args.top}_model_exceptions.sdc"}
    names |= {f"{args.top}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")}
    names |= {f"{args.top}_{mode}.sdc" for mode in args.modes}
    return names


# DEF

def read_def(path, want_nets, want_components):
    """Die, pins with their shapes in microns, the names of the signal nets, and the components."""
    design = {"die": None, "pins": {}, "nets": set(), "lone": set(), "units": None, "components": {}}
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
            # a net with one pin, such as a tie cell whose loads an ECO took, has nothing to extract
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0]))
            design["nets" if pins > 1 else "lone"].add(plain(words[1]))

    def close_component(words):
        status = [word for word in words if word in PLACED or word == "UNPLACED"]
        design["components"][plain(words[1])] = {"master": words[2], "status": status[0] if status else None}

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
                elif want_components and stripped.startswith("COMPONENTS "):
                    part = "components"
                elif want_nets and (stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS ")):
                    part = "nets" if stripped.startswith("NETS") else "special"
                elif stripped == "END DESIGN":
                    break
                continue
            if stripped.startswith("END "):
                part = None
                statement = []
                continue
            if stripped.startswith("- ") and not statement:
                statement = stripped.split()
            elif statement:
                if part in ("pins", "components") or "+ USE " in stripped:
                    statement += stripped.split()
            if statement and stripped.endswith(";"):
                if part == "pins":
                    close_pin(statement)
                elif part == "components":
                    close_component(statement)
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
                macro = {"name": words[1], "size": None, "pins": {}, "class": None}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and not in_obs:
                macro["class"] = words[1]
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
    voltages = {}
    try:
        settings = read_settings(args.settings, args.corners)
    except (OSError, ValueError) as error:
        report.fault(f"the settings can't be read: {error}")
        return report.close("")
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

        # supply pins, which the timer does not list, each at the voltage of the kit's pad Liberty for
        # the corner, where a supply of the pad ring has the name of the pads' own pin
        text = path.read_text()
        power = set(re.findall(r'pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)', text))
        for name in sorted(supplies - power):
            report.fault(f"{corner}: no pg_pin {name}")
        model = voltage_map(text)
        pads = [lib for lib in settings["libs"].get(corner, []) if fnmatch.fnmatchcase(pathlib.Path(lib).name, "sg13g2_io_*")]
        if len(pads) != 1:
            report.fault(f"{corner}: the settings give {len(pads)} pad Liberty files for the corner")
            continue
        kit = {name.lower(): value for name, value in voltage_map(pathlib.Path(pads[0]).read_text()).items()}
        for name in sorted(power):
            if name.lower() not in kit:
                report.fault(f"{corner}: {pathlib.Path(pads[0]).name} has no voltage for {name}")
            elif name not in model:
                report.fault(f"{corner}: no voltage_map for {name}")
            elif abs(model[name] - kit[name.lower()]) > 1e-6:
                report.fault(f"{corner}: {name} at {model[name]:g} V, the pad Liberty {pathlib.Path(pads[0]).name} "
                             f"gives {kit[name.lower()]:g} V")
        voltages[corner] = ", ".join(f"{name} {model.get(name, 0):g} V" for name in ("VDD", "IOVDD") if name in power)
    summary = ", ".join(f"{corner} {count} arcs" for corner, count in arcs.items())
    levels = "; ".join(f"{corner} {text}" for corner, text in voltages.items())
    return report.close(f"cell {args.top} with {len(signals)} signal pins and {len(supplies)} supply pins at {summary}; "
                        f"supplies as the pad Liberty gives: {levels}")


def voltage_map(text):
    return {name: float(value) for name, value in
            re.findall(r'voltage_map\s*\(\s*"?([^",\s)]+)"?\s*,\s*([-+0-9.eE]+)\s*\)', text)}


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
        for name in sorted(set(found) - design["nets"] - design["lone"]):
            report.fault(f"{corner}: net {name} is no signal net of the DEF")
        for name, count in sorted(found.items()):
            if count > 1:
                report.fault(f"{corner}: net {name} written {count} times")
        counts[corner] = len(found)
    summary = ", ".join(f"{corner} {count}" for corner, count in counts.items())
    lone = f", {len(design['lone'])} nets of one pin not required" if design["lone"] else ""
    return report.close(f"every one of {len(design['nets'])} signal nets named ({summary}){lone}")


# SDC

def check_sdc(args, design, work):
    report = Report("sdc")
    netlist = args.views / f"{args.top}.v"
    if not netlist.is_file():
        report.fault(f"no netlist at {netlist}")
        return report.close("")
    counts = {}
    for mode in args.modes:
        written = args.views / f"{args.top}_{mode}.sdc"
        source = args.constraints / f"{mode}.sdc"
        missing = [path for path in (written, source) if not path.is_file()]
        for path in missing:
            report.fault(f"{mode}: no file at {path}")
        if missing:
            continue

        # clocks and each path group's worst slack, with the written file and with the constraints it came from
        results = {}
        for label, sdc, after in (("written", written, ""), ("source", source, "set_propagated_clock [all_clocks]\n")):
            name = f"sdc_{mode}_{label}"
            script = work / f"{name}.tcl"
            script.write_text(
                f"foreach lef {{{' '.join(str(lef) for lef in args.lef)}}} {{ read_lef $lef }}\n"
                f"foreach lib {{{' '.join(str(lib) for lib in args.lib)}}} {{ read_liberty $lib }}\n"
                f"read_verilog {netlist}\n"
                f"link_design {args.top}\n"
                "puts \"sdc begin\"\n"
                f"read_sdc {sdc}\n"
                f"{after}"
                "puts \"sdc end\"\n"
                "report_checks -path_delay min_max -format end -group_path_count 1 -digits 4 > "
                f"{work / f'{name}_groups.txt'}\n"
                "puts \"clocks begin\"\n"
                "foreach clock [all_clocks] {\n"
                "    set sources {}\n"
                "    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }\n"
                "    puts \"[get_name $clock] [get_property $clock period] [get_property $clock is_propagated] [lsort $sources]\"\n"
                "}\n"
                "puts \"clocks end\"\n"
                "puts \"case begin\"\n"
                "foreach port [all_inputs] {\n"
                "    puts \"[get_full_name $port] [sta::pin_case_logic_value [sta::get_port_pin $port]]\"\n"
                "}\n"
                "set counts {0 0 1 0}\n"
                "foreach pin [get_pins -hierarchical *] {\n"
                "    set value [sta::pin_sim_logic_value $pin]\n"
                "    if {$value in {0 1}} { dict incr counts $value }\n"
                "}\n"
                "puts \"pins held at 0 [dict get $counts 0], at 1 [dict get $counts 1]\"\n"
                "puts \"case end\"\n")
            output = run_tool(report, ["openroad", "-no_splash", "-threads", args.threads, "-exit", script],
                              work / f"{name}.log")
            if output is None:
                continue
            lines = section(output, "sdc")
            clocks = section(output, "clocks")
            constants = section(output, "case")
            if lines is None or clocks is None or constants is None:
                report.fault(f"{mode}: {label}: openroad wrote no read-back")
                continue
            for line in tool_messages(lines):
                report.fault(f"{mode}: reading the {label} SDC: {line.strip()}")
            groups = (work / f"{name}_groups.txt").read_text()
            results[label] = (sorted(clocks), [line.strip() for line in groups.splitlines()
                                               if re.search(r"\d\s*\((MET|VIOLATED)\)", line)], constants)

        if len(results) == 2:
            clocks, groups, constants = results["written"]
            source_clocks, source_groups, source_constants = results["source"]
            if not clocks:
                report.fault(f"{mode}: the written SDC defines no clock")
            if clocks != source_clocks:
                report.fault(f"{mode}: clocks {clocks}, from the constraints {source_clocks}")
            if not groups:
                report.fault(f"{mode}: no path group timed")
            # case analysis: the value at each input, and the pins that the constants hold
            for line, source_line in zip(constants, source_constants):
                if line != source_line:
                    report.fault(f"{mode}: case analysis differs, written {line}, from the constraints {source_line}")
            if len(constants) != len(source_constants):
                report.fault(f"{mode}: {len(constants)} lines of case analysis, from the constraints {len(source_constants)}")
            for line in sorted(set(groups) ^ set(source_groups)):
                side = "written" if line in groups else "source"
                report.fault(f"{mode}: worst path differs, {side} only: {line}")
            counts[mode] = (len(clocks), len(groups))
    summary = ", ".join(f"{mode} {clocks} clocks and {paths} worst paths" for mode, (clocks, paths) in counts.items())
    return report.close(f"every mode reads back without a message, with the clocks, case analysis and worst paths "
                        f"of {args.constraints}: {summary}")


# constraints that the timing models leave out

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")


def sdc_commands(path):
    """Commands of an SDC file, each with its continuation lines, comments and blank lines left out."""
    commands = []
    command = ""
    for line in pathlib.Path(path).read_text().split("\n"):
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        command += line
        if line.endswith("\\"):
            command += "\n"
            continue
        commands.append(command)
        command = ""
    if command:
        commands.append(command)
    return commands


def command_name(command):
    match = re.match(r"\s*(\w+)", command)
    return match.group(1) if match else ""


def names_an_end(command):
    return re.search(r"\s-(rise_|fall_)?(to|through)\s", " " + command.replace("\\", " ") + " ") is not None


def left_out_of_model(command):
    """The rule by which the models were written: generated clocks, max and min delays, and the
    exceptions that name -to or -through are left out."""
    name = command_name(command)
    if name in ("create_generated_clock", "set_max_delay", "set_min_delay"):
        return True
    return name in ("set_false_path", "set_multicycle_path") and names_an_end(command)


def first_line(command):
    return command.split("\n")[0].rstrip("\\").strip()


def check_exceptions(args, design, work):
    report = Report("exceptions")
    listed_path = args.views / f"{args.top}_model_exceptions.sdc"
    written_path = args.views / f"{args.top}_{args.model_mode}.sdc"
    model_path = args.views / f"{args.top}_{args.corners[0]}.lib"
    missing = [path for path in (listed_path, written_path, model_path) if not path.is_file()]
    for path in missing:
        report.fault(f"no file at {path}")
    if missing:
        return report.close("")
    listed = sdc_commands(listed_path)
    written = sdc_commands(written_path)

    # the list against the written constraints of the models' mode
    for command in listed:
        if command not in written:
            report.fault(f"listed, but no command of {written_path.name}: {first_line(command)}")
        elif not left_out_of_model(command):
            report.fault(f"listed, though the models keep it: {first_line(command)}")
    for command in written:
        if left_out_of_model(command) and command not in listed:
            report.fault(f"not listed: {first_line(command)}")
    kept = [command for command in written if command_name(command) in EXCEPTIONS and command not in listed]

    # models written again without the listed exceptions, and without those kept as well: the first must be
    # the hand-off model byte for byte, the second must differ from it
    if args.model_without_listed is None or not args.model_without_listed.is_file():
        report.fault(f"no model written without the listed exceptions ({args.model_without_listed})")
    elif sha256(args.model_without_listed) != sha256(model_path):
        report.fault(f"the model written without the listed exceptions differs from {model_path.name}, "
                     "so the models hold some of them")
    if kept:
        if args.model_without_kept is None or not args.model_without_kept.is_file():
            report.fault(f"no model written without the {len(kept)} kept exceptions ({args.model_without_kept})")
        elif sha256(args.model_without_kept) == sha256(model_path):
            report.fault(f"the model written without the {len(kept)} kept exceptions is {model_path.name} "
                         "byte for byte, so the models leave those out too")

    # a listed generated clock must be missing from every model
    if any(command_name(command) == "create_generated_clock" for command in listed):
        for corner in args.corners:
            path = args.views / f"{args.top}_{corner}.lib"
            if path.is_file() and re.search(r"^\s*generated_clock\s*\(", path.read_text(), re.M):
                report.fault(f"{corner}: the model has a generated clock, which the list gives as left out")
    proof = f"the {args.corners[0]} model is the same without the listed ones"
    if kept:
        proof += " and differs without the kept ones"
    return report.close(f"{len(listed)} commands of {written_path.name} listed as left out, {len(kept)} kept; {proof}")

# scan chain order

def read_netlist(path, top):
    """Instances of a flat gate netlist, each as its master and the net on each pin."""
    text = pathlib.Path(path).read_text()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b[^;]*;(.*?)^\s*endmodule", text, re.M | re.S)
    if module is None:
        raise ValueError(f"{path}: no module {top}")
    body = module.group(1)
    if re.search(r"^\s*assign\b", body, re.M):
        raise ValueError(f"{path}: assign statements, which this check does not follow")
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)", connections):
            if net:
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    return instances


class Connections:
    """Drivers of the nets of a netlist, traced back through buffers and inverters."""

    def __init__(self, instances, masters):
        self.instances = instances
        self.masters = masters
        self.drivers = {}
        self.ports = {}
        for name, (master, pins) in instances.items():
            cell = masters.get(master)
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, {}).get("direction") if cell else None
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((name, pin))
                if cell and cell["class"] == "PAD" and pin == "pad":
                    self.ports[net] = name

    def kind(self, name):
        master = self.instances[name][0]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            return "pass"
        if master.startswith("sg13g2_inv_"):
            return "invert"
        cell = self.masters.get(master)
        return "pad" if cell and cell["class"] == "PAD" else "other"

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def source(self, net):
        """The driver behind buffers and inverters, and the inversions on the way."""
        inversions = 0
        for _ in range(64):
            driver = self.driver(net)
            if driver is None or self.kind(driver[0]) not in ("pass", "invert"):
                return driver, inversions
            inversions += self.kind(driver[0]) == "invert"
            net = self.instances[driver[0]][1].get("A")
        return None, inversions

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)


def clock_edge(connections, flop, clock_pad, test_net, memo):
    """The edge of the clock pad's port at a flop, with test_mode high: through buffers, inverters, clock
    gates and the test side of clock muxes. None and the reason where the trace ends elsewhere."""
    net = connections.pin_net(flop, "CLK")
    path = []
    inversions = 0
    result = None
    for _ in range(200):
        if net is None:
            result = (None, "an open clock pin")
            break
        if net in memo:
            result = memo[net]
            break
        path.append((net, inversions))
        driver = connections.driver(net)
        if driver is None:
            result = (None, f"net {net} without one driver")
            break
        cell, pin = driver
        master = connections.instances[cell][0]
        kind = connections.kind(cell)
        if kind in ("pass", "invert"):
            inversions += kind == "invert"
            net = connections.pin_net(cell, "A")
        elif kind == "pad":
            result = (0, "") if cell == clock_pad else (None, f"pad {cell}")
            break
        elif re.match(r"sg13g2_s?lgcp_", master):
            net = connections.pin_net(cell, "CLK")
        elif master.startswith("sg13g2_mux2_"):
            select, select_inversions = connections.source(connections.pin_net(cell, "S"))
            if select is None or connections.pin_net(*select) != test_net or select_inversions % 2:
                result = (None, f"mux {cell} not selected by test_mode")
                break
            net = connections.pin_net(cell, "A1")
        else:
            result = (None, f"{master} {cell}")
            break
    if result is None:
        result = (None, "more than 200 cells deep")
    for seen, before in path:
        memo[seen] = result if result[0] is None else ((result[0] + inversions - before) % 2, "")
    parity, why = result if not path else memo[path[0][0]]
    if parity is None:
        return None, why
    return ("fall" if parity else "rise"), ""


def read_chains(path):
    """Chains as lists of (instance, edge, inverted), the headings, and the faults that the file states."""
    chains, headings, faults = {}, {}, []
    ended = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if ended:
            faults.append(f"line {number} follows the end mark")
            continue
        if line.startswith("#"):
            heading = re.match(r"^# chain (\d+): (\S+) to (\S+), (\d+) flops, (not inverted|inverted) at scan_out$", line)
            if heading:
                headings[int(heading.group(1))] = (heading.group(2), heading.group(3), int(heading.group(4)),
                                                   heading.group(5) == "inverted")
            elif line.startswith("# fault: "):
                faults.append(f"the file states a fault: {line[len('# fault: '):]}")
            elif line == "# end":
                ended = True
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or \
                fields[3] not in ("rise", "fall") or fields[4] not in ("0", "1"):
            faults.append(f"line {number} unread: {line}")
            continue
        flops = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(flops):
            faults.append(f"line {number}: chain {fields[0]} position {fields[1]} follows position {len(flops) - 1}")
        flops.append((fields[2], fields[3], fields[4] == "1"))
    if not ended:
        faults.append("no end mark, so the file may be cut short")
    return chains, headings, faults


def check_chains(args, design, work):
    report = Report("chains")
    path = args.views / f"{args.top}_scan_chains.txt"
    netlist = args.views / f"{args.top}.v"
    for needed in (path, netlist):
        if not needed.is_file():
            report.fault(f"no file at {needed}")
    if report.faults:
        return report.close("")
    try:
        settings = read_settings(args.settings, [])
        count = int(settings["scan_chain_count"])
        instances = read_netlist(netlist, args.top)
    except (OSError, ValueError, KeyError) as error:
        report.fault(f"the settings or netlist can't be read: {error}")
        return report.close("")
    masters = {}
    for lef in args.lef:
        masters.update(read_lef(lef))
    connections = Connections(instances, masters)
    scan_masters = {name for name, cell in masters.items() if "SCD" in cell["pins"]}

    chains, headings, faults = read_chains(path)
    for text in faults:
        report.fault(text)
    if sorted(chains) != list(range(count)) or sorted(headings) != list(range(count)):
        report.fault(f"chains {sorted(chains)} with headings {sorted(headings)}, expected 0 to {count - 1}")

    def pad_net(port, pin):
        pad = connections.ports.get(port)
        return (pad, connections.pin_net(pad, pin)) if pad else (None, None)

    clock_pad, _ = pad_net("clk", "p2c")
    _, test_net = pad_net("test_mode", "p2c")
    if clock_pad is None or test_net is None:
        report.fault("no pad behind clk or test_mode in the netlist")
        return report.close("")

    # each flop a placed scan flop of the netlist, fed from the one before it, on the edge that the file gives
    listed = {}
    memo = {}
    edges = {"rise": 0, "fall": 0}
    for chain in sorted(chains):
        flops = chains[chain]
        in_port, out_port = f"{settings['scan_in_port']}[{chain}]", f"scan_out[{chain}]"
        heading_in, heading_out, length, inverted_out = headings.get(chain, (in_port, out_port, None, None))
        if (heading_in, heading_out) != (in_port, out_port):
            report.fault(f"chain {chain}: the heading gives {heading_in} to {heading_out}, not {in_port} to {out_port}")
        if length is not None and length != len(flops):
            report.fault(f"chain {chain}: the heading gives {length} flops, the file lists {len(flops)}")
        pad, _ = pad_net(in_port, "p2c")
        previous = (pad, "p2c") if pad else None
        if previous is None:
            report.fault(f"chain {chain}: no pad behind {in_port}")
        polarity = 0
        for position, (name, edge, inverted) in enumerate(flops):
            where = f"chain {chain} position {position}"
            if name in listed:
                report.fault(f"{where}: {name} is listed before, at {listed[name]}")
            listed[name] = where
            if name not in instances:
                report.fault(f"{where}: {name} is no instance of the netlist")
                previous = None
                continue
            master = instances[name][0]
            component = design["components"].get(name)
            if master not in scan_masters:
                report.fault(f"{where}: {name} is a {master}, no scan flop")
            if component is None:
                report.fault(f"{where}: {name} is not in the DEF")
            elif component["master"] != master or component["status"] not in PLACED:
                report.fault(f"{where}: {name} is a {component['master']} {component['status']} in the DEF, "
                             f"a {master} in the netlist")
            driver, inversions = connections.source(connections.pin_net(name, "SCD"))
            if previous is not None and driver == (previous[0], "Q_N"):
                driver = previous
                inversions += 1
            polarity = (polarity + inversions) % 2
            if previous is not None and driver != previous:
                before = "scan_in pad" if position == 0 else f"Q of {previous[0]}"
                source = f"{driver[1]} of {driver[0]}" if driver else "no single driver"
                report.fault(f"{where}: SCD of {name} comes from {source}, not from the {before}")
            if inverted != bool(polarity):
                report.fault(f"{where}: {name} is given as {'' if inverted else 'not '}inverted, the netlist has it "
                             f"{'' if polarity else 'not '}inverted")
            found, why = clock_edge(connections, name, clock_pad, test_net, memo)
            if found is None:
                report.fault(f"{where}: the clock of {name} can't be traced to clk: {why}")
            elif found != edge:
                report.fault(f"{where}: {name} is given the {edge} edge, the netlist clocks it on the {found} edge")
            else:
                edges[edge] += 1
            previous = (name, "Q")

        # the last flop reaches the scan-out pad through the scan-out gate
        pad, pad_input = pad_net(out_port, "c2p")
        gate, after_gate = connections.source(pad_input) if pad else (None, 0)
        if gate is None or not fnmatch.fnmatchcase(gate[0], settings["scan_out_gate_pattern"]):
            report.fault(f"chain {chain}: {out_port} is not driven by a scan-out gate")
        elif previous is not None:
            reached = []
            for pin, net in instances[gate[0]][1].items():
                driver, inversions = connections.source(net)
                if driver == previous and pin != gate[1]:
                    reached.append((pin, inversions))
            if not reached:
                report.fault(f"chain {chain}: the scan-out gate {gate[0]} is not fed by the last flop {previous[0]}")
            elif inverted_out is not None and bool((polarity + reached[0][1] + after_gate) % 2) != inverted_out:
                report.fault(f"chain {chain}: the heading gives scan_out {'' if inverted_out else 'not '}inverted, "
                             "the netlist does not")

    # every scan flop of the layout is on a chain, but for spares whose scan input is still tied off
    def stitched(name):
        if name not in instances:
            return False
        driver, _ = connections.source(connections.pin_net(name, "SCD"))
        return driver is not None and not instances[driver[0]][0].startswith("sg13g2_tie")

    def on_chain(name):
        return not fnmatch.fnmatchcase(name, args.spares) or stitched(name)

    placed = {name for name, component in design["components"].items()
              if component["master"] in scan_masters and on_chain(name)}
    in_netlist = {name for name, (master, _) in instances.items() if master in scan_masters and on_chain(name)}
    spares_on_chains = sorted(name for name in placed if fnmatch.fnmatchcase(name, args.spares))
    for name in sorted(placed - set(listed)):
        report.fault(f"placed scan flop {name} is on no chain")
    for name in sorted(in_netlist - placed):
        report.fault(f"scan flop {name} of the netlist is not in the DEF")
    lengths = [len(chains.get(chain, [])) for chain in range(count)]
    return report.close(f"{count} chains of {lengths} flops, each fed from the one before it in the netlist, "
                        f"{edges['rise']} on the rising and {edges['fall']} on the falling edge of clk; "
                        f"every one of {len(placed)} placed scan flops but the unused spares listed once"
                        + (f", with the spares {', '.join(spares_on_chains)}" if spares_on_chains else ""))


# GDS against the sign-off run

def check_gds(args, design, work):
    report = Report("gds")
    handed = args.views / f"{args.top}.gds"
    for path in (handed, args.gds, args.signoff_report):
        if not path.is_file():
            report.fault(f"no file at {path}")
    if report.faults:
        return report.close("")
    digest = sha256(handed)
    if digest != sha256(args.gds):
        report.fault(f"{handed.name} differs from the flow's {args.gds}")
    try:
        signed = json.loads(args.signoff_report.read_text())
        verdict, inputs = signed["verdict"], signed["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.fault(f"the sign-off report can't be read: {error}")
        return report.close("")
    if verdict != "PASS" or signed.get("top") != args.top:
        report.fault(f"the sign-off report gives {verdict} for {signed.get('top')}, not PASS for {args.top}")

    # the layout and constraints that the views come from are those of the sign-off run
    inputs_checked = [(args.gds, digest, "GDS"), (args.def_path, sha256(args.def_path), "DEF")]
    inputs_checked += [(args.constraints / f"{mode}.sdc", sha256(args.constraints / f"{mode}.sdc"), f"{mode} constraints")
                       for mode in args.modes]
    for path, found, label in inputs_checked:
        key = os.path.relpath(path)
        if key not in inputs:
            report.fault(f"the sign-off report has no input {key}")
        elif inputs[key] != found:
            report.fault(f"{label} {key} has SHA-256 {found[:12]}, the signed-off one {inputs[key][:12]}")
    return report.close(f"{handed.name} (SHA-256 {digest[:12]}) is the flow's GDS, signed off with the same DEF and "
                        f"constraints by {args.signoff_report}")


# the folder as a whole

def check_files(args, design, work):
    report = Report("files")
    expected = expected_files(args)
    present = {path.name for path in args.views.iterdir() if path.name != "SHA256SUMS"}
    for name in sorted(expected - present):
        report.fault(f"no {name}")
    for name in sorted(present - expected):
        report.fault(f"{name} is no view of the hand-off")
    sums = args.views / "SHA256SUMS"
    if not sums.is_file():
        report.fault("no SHA256SUMS")
        return report.close("")
    listed = {}
    for number, line in enumerate(sums.read_text().splitlines(), 1):
        match = re.match(r"^([0-9a-f]{64}) [ *](\S+)$", line)
        if match is None:
            report.fault(f"SHA256SUMS line {number} unread: {line}")
            continue
        listed[match.group(2)] = match.group(1)
    for name in sorted(present - set(listed)):
        report.fault(f"SHA256SUMS has no sum for {name}")
    for name, digest in sorted(listed.items()):
        if name not in present:
            report.fault(f"SHA256SUMS names {name}, which is missing")
        elif sha256(args.views / name) != digest:
            report.fault(f"{name} does not match its sum in SHA256SUMS")
    netlist = args.views / f"{args.top}.v"
    if netlist.is_file() and args.final_netlist.is_file() and sha256(netlist) != sha256(args.final_netlist):
        report.fault(f"{netlist.name} differs from the final netlist {args.final_netlist}")
    elif not args.final_netlist.is_file():
        report.fault(f"no final netlist at {args.final_netlist}")
    return report.close(f"the {len(expected)} views and nothing else, each matching its sum, the netlist the final one")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=pathlib.Path, required=True, help="the hand-off folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True, help="the finished chip's DEF")
    parser.add_argument("--final-netlist", type=pathlib.Path, required=True, help="the flow's final netlist")
    parser.add_argument("--gds", type=pathlib.Path, required=True, help="the flow's GDS")
    parser.add_argument("--signoff-report", type=pathlib.Path, required=True, help="report.json of the sign-off run")
    parser.add_argument("--constraints", type=pathlib.Path, required=True, help="folder of the constraints of each mode")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--model-mode", required=True, help="the mode that the timing models were written in")
    parser.add_argument("--model-without-listed", type=pathlib.Path,
                        help="first corner's model written without the exceptions listed as left out")
    parser.add_argument("--model-without-kept", type=pathlib.Path,
                        help="first corner's model written without every exception")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--settings", type=pathlib.Path, required=True, help="the flow settings")
    parser.add_argument("--spares", required=True, help="glob of the spare cells' names")
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True,
                        help="the technology LEF first, then those of cells, pads and macros")
    parser.add_argument("--lib", type=pathlib.Path, nargs="+", required=True, help="Liberty of one corner")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--only", nargs="+", choices=KINDS, default=list(KINDS))
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    for path in [args.def_path, args.settings] + args.lef + args.lib:
        if not path.is_file():
            print(f"views: FAIL, no file at {path}")
            return 1
    if not args.views.is_dir():
        print(f"views: FAIL, no folder {args.views}")
        return 1
    try:
        design = read_def(args.def_path, want_nets="spef" in args.only, want_components="chains" in args.only)
    except (OSError, ValueError, IndexError) as error:
        print(f"views: FAIL, the DEF can't be read: {error}")
        return 1
    if not design["pins"]:
        print(f"views: FAIL, {args.def_path} has no PINS")
        return 1

    checks = {"files": check_files, "lef": check_lef, "liberty": check_liberty, "spef": check_spef,
              "sdc": check_sdc, "exceptions": check_exceptions, "chains": check_chains, "gds": check_gds}
    passed = [checks[kind](args, design, args.work) for kind in args.only]
    if all(passed):
        print(f"views: PASS, {', '.join(args.only)}")
        return 0
    failed = [kind for kind, ok in zip(args.only, passed) if not ok]
    print(f"views: FAIL, {', '.join(failed)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
