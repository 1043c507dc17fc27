#!/usr/bin/env python3
"""Time the routed chip with the GDS's metal fill in its parasitics, against the sign-off run's timing.

Exit 0 when setup and hold stay positive with the fill, 1 when either goes negative or the sign-off
figures are not met again without it, 2 when an input can't be read or a step fails.
"""
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
# the flow's corner names and the sign-off run's
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
# the checks of the tables: name, timing side, corner
CHECKS = (("setup slow", "max", "slow"), ("hold fast", "min", "fast"), ("setup fast", "max", "fast"), ("hold slow", "min", "slow"))
# the figures that must come out again without fill, in ns
SIGNOFF_TOLERANCE = 0.001
PATH_COUNT = 10


class Unreadable(Exception):
    pass


def log(message):
    print(f"{time.strftime('%H:%M:%S')} {message}", flush=True)


# fill shapes

def fill_layers(map_path):
    found = {}
    with open(map_path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 4 and words[0] in LAYERS and "FILL" in words[1].split(","):
                found[words[0]] = (int(words[2]), int(words[3]))
    missing = [layer for layer in LAYERS if layer not in found]
    if missing:
        raise Unreadable(f"no FILL purpose for {' '.join(missing)} in {map_path}")
    return found


def write_fill_shapes(gds, map_path, def_units, output):
    """Every metal fill shape of the GDS as a rectangle in DEF units, one a line: layer x1 y1 x2 y2."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    scale = def_units * layout.dbu
    if abs(scale - round(scale)) > 1e-9:
        raise Unreadable(f"GDS unit {layout.dbu} um does not map onto {def_units} DEF units per micron")
    scale = int(round(scale))

    counts = {}
    with open(output, "w") as lines:
        for name, (gds_layer, datatype) in fill_layers(map_path).items():
            index = layout.find_layer(gds_layer, datatype)
            count, area = 0, 0
            if index is not None:
                # squares come through as they are; any other shape is cut into rectangles
                for polygon in db.Region(top.begin_shapes_rec(index)).each():
                    pieces = [polygon.bbox()] if polygon.is_box() else \
                        [piece.bbox() for piece in db.Region(polygon).decompose_trapezoids_to_region().each()]
                    for box in pieces:
                        lines.write(f"{name} {box.left * scale} {box.bottom * scale} {box.right * scale} {box.top * scale}\n")
                        count += 1
                        area += box.area()
            counts[name] = (count, area * layout.dbu ** 2)
    if sum(count for count, _ in counts.values()) == 0:
        raise Unreadable(f"no metal fill in {gds}")
    return counts


def def_units(def_path):
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
    raise Unreadable(f"no UNITS line in {def_path}")


# OpenROAD sessions

def run_session(script, env, log_path):
    started = time.monotonic()
    with open(log_path, "w") as output:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                env=dict(os.environ, **env), stdout=output, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL, timeout=3600)
    text = pathlib.Path(log_path).read_text(errors="replace")
    if result.returncode != 0 or "Error" in text or "[ERROR" in text:
        tail = "\n".join(text.splitlines()[-10:])
        raise Unreadable(f"{script.name} failed (exit {result.returncode}), see {log_path}:\n{tail}")
    return time.monotonic() - started


def run_all(jobs, threads):
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {pool.submit(run_session, *job): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            job = futures[future]
            log(f"{pathlib.Path(job[2]).name}: {future.result():.0f} s")


def extraction(def_path, shapes, spef):
    env = {"DEF": str(def_path), "FILL_SHAPES": str(shapes) if shapes else "", "SPEF": str(spef)}
    return HERE / "fill_timing_extract.tcl", env, str(spef.with_suffix(".log"))


# the folder of the mode files, the project's constraints unless a grade has its own
CONSTRAINTS = HERE.parent / "constraints"


def timing(def_path, mode, corner, spef, report):
    env = {"DEF": str(def_path), "CORNER": corner, "SDC": str(CONSTRAINTS / f"{mode}.sdc"),
           "SPEF": str(spef), "REPORT": str(report)}
    return HERE / "fill_timing.tcl", env, str(report.with_suffix(".log"))


# parasitics

def spef_header_split(path):
    """The header lines up to the name map, and the rest of the file."""
    try:
        with open(path, "rb") as spef:
            data = spef.read()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error}")
    at = data.find(b"\n*NAME_MAP")
    if at < 0:
        raise Unreadable(f"no name map in {path}")
    return data[:at].decode().splitlines(), data[at:]


def capacitance_unit(header, path):
    """The file's capacitance unit in pF."""
    for line in header:
        if line.startswith("*C_UNIT"):
            words = line.split()
            scale = {"FF": 1e-3, "PF": 1.0}.get(words[2].upper())
            if scale is None:
                raise Unreadable(f"unknown capacitance unit in {path}: {line}")
            return float(words[1]) * scale
    raise Unreadable(f"no C_UNIT line in {path}")


def plain(name):
    return re.sub(rb"\\(.)", rb"\1", name).decode()


def net_totals(body):
    """Total capacitance of each net in the file's own unit, by net name."""
    names, totals = {}, {}
    in_map = True
    for raw in body.split(b"\n"):
        if in_map:
            if raw.startswith(b"*") and not raw.startswith(b"*NAME_MAP"):
                words = raw.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1])
                    continue
                in_map = False
            elif raw.startswith(b"*NAME_MAP") or not raw.strip():
                continue
        if raw.startswith(b"*D_NET"):
            words = raw.split()
            totals[names.get(words[1]) or plain(words[1])] = float(words[2])
    if not totals:
        raise Unreadable("no *D_NET record in the parasitics")
    return totals


def signoff_spefs(signoff):
    """The body and capacitance unit of each corner's sign-off parasitics."""
    found = {}
    for corner, name in CORNERS.items():
        path = signoff / "parasitics" / f"{name}.spef"
        header, body = spef_header_split(path)
        found[corner] = (body, capacitance_unit(header, path))
    return found


def check_reproduced(bare, signoff):
    """The extraction without fill must be the sign-off run's, else the fill's share can't be told apart."""
    _, bare_body = spef_header_split(bare)
    units = {}
    for corner, (body, unit) in signoff_spefs(signoff).items():
        if body != bare_body:
            raise Unreadable(f"the extraction without fill differs from the sign-off run's {CORNERS[corner]} parasitics")
        units[corner] = unit
    return units, bare_body


def corner_copies(extracted, units, stem):
    """Copies of an extraction in each corner's capacitance unit, as the sign-off run's corners differ."""
    header, body = spef_header_split(extracted)
    if capacitance_unit(header, extracted) != 1.0:
        raise Unreadable(f"{extracted} is not in pF")
    paths = {}
    for corner, unit in units.items():
        lines = [f"*C_UNIT {unit:g} PF" if line.startswith("*C_UNIT") else line for line in header]
        paths[corner] = extracted.parent / f"{stem}_{CORNERS[corner]}.spef"
        with open(paths[corner], "wb") as output:
            output.write("\n".join(lines).encode())
            output.write(body)
    return paths, net_totals(body)


# timing results

def read_session(path):
    figures = {"worst": {}, "ends": {"max": {}, "min": {}}, "nets": {"max": [], "min": []}, "unannotated": None}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"no timing report {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        try:
            if words[0] == "worst":
                figures["worst"][words[1]] = float(words[2])
            elif words[0] == "end":
                side, slack, end, start = words[1], float(words[2]), words[3], words[4]
                known = figures["ends"][side].get(end)
                if known is None or slack < known[0]:
                    figures["ends"][side][end] = (slack, start)
            elif words[0] == "net":
                figures["nets"][words[1]].append((words[2], words[3]))
            elif words[0] == "unannotated":
                figures["unannotated"] = int(words[1])
            else:
                raise ValueError(words[0])
        except (ValueError, IndexError, KeyError):
            raise Unreadable(f"{path}:{number}: can't read '{line}'")
    for side in ("max", "min"):
        if side not in figures["worst"] or not figures["ends"][side] or not figures["nets"][side]:
            raise Unreadable(f"{path}: no {side} figures")
    if figures["unannotated"] is None:
        raise Unreadable(f"{path}: no annotation count")
    return figures


def read_table(path):
    """Rows of a tab-separated file of this script's own, by their first word."""
    rows = {}
    try:
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split("\t")
            rows.setdefault(words[0], []).append(words[1:])
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error}")
    return rows


def read_capacitance(path):
    """Net totals without and with the fill, in pF of the extraction, and each corner's unit."""
    caps = {"bare": {}, "filled": {}, "units": {}}
    try:
        for kind, rows in read_table(path).items():
            for words in rows:
                if kind == "corner":
                    caps["units"][words[0]] = float(words[1])
                elif kind == "net":
                    caps["bare"][words[0]], caps["filled"][words[0]] = float(words[1]), float(words[2])
                else:
                    raise ValueError(kind)
    except (ValueError, IndexError) as error:
        raise Unreadable(f"can't read {path}: {error}")
    if set(caps["units"]) != set(CORNERS) or not caps["bare"]:
        raise Unreadable(f"{path} lacks corners or nets")
    return caps


def signoff_figures(signoff):
    path = signoff / "report.json"
    try:
        return json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"can't read the sign-off figures from {path}: {error}")


def signed(value):
    return f"{value:+.3f}"


def femto(caps, corner, picofarads):
    return picofarads * caps["units"][corner] * 1000


# tables

def slack_table(work, modes, signoff):
    figures = signoff_figures(signoff)
    sessions = {(mode, corner, phase): read_session(work / f"{mode}_{corner}_{phase}.tsv")
                for mode in modes for corner in CORNERS for phase in ("signoff", "fill")}
    failures, out = [], []
    out.append("Worst slack (ns): the sign-off run's figure, its parasitics timed again here, and with the metal fill")
    out.append("")
    out.append(f"{'mode':<14}{'check':<14}{'sign-off':>10}{'again':>10}{'with fill':>11}{'change':>10}{'ends below 0':>14}")
    for mode in modes:
        for check, side, corner in CHECKS:
            key = f"{'setup' if side == 'max' else 'hold'}_slack_{mode}_{CORNERS[corner]}_ns"
            if key not in figures:
                raise Unreadable(f"no {key} in the sign-off figures")
            recorded = figures[key]
            before = sessions[mode, corner, "signoff"]["worst"][side]
            after = sessions[mode, corner, "fill"]["worst"][side]
            failing = sum(slack < 0 for slack, _ in sessions[mode, corner, "fill"]["ends"][side].values())
            out.append(f"{mode:<14}{check:<14}{signed(recorded):>10}{signed(before):>10}{signed(after):>11}"
                       f"{after - before:>+10.3f}{failing:>14}")
            if abs(before - recorded) > SIGNOFF_TOLERANCE:
                failures.append(f"{mode} {check}: {before:.6f} ns without fill, the sign-off run has {recorded:.6f} ns")
            if after < 0:
                failures.append(f"{mode} {check}: {after:.3f} ns with the fill")
        for corner in CORNERS:
            counts = [sessions[mode, corner, phase]["unannotated"] for phase in ("signoff", "fill")]
            if counts[0] != counts[1]:
                failures.append(f"{mode} {corner}: {counts[0]} drivers without parasitics before the fill, {counts[1]} with it")
    return out, failures, sessions


def path_tables(sessions, mode, caps):
    """The worst endpoints either way, and the nets of the worst path with the fill."""
    out, failures = [], []
    for title, side, corner in (("Setup at the slow corner", "max", "slow"), ("Hold at the fast corner", "min", "fast")):
        before = sessions[mode, corner, "signoff"]["ends"][side]
        after = sessions[mode, corner, "fill"]["ends"][side]
        worst_before = sorted(before, key=lambda end: before[end][0])[:PATH_COUNT]
        worst_after = sorted(after, key=lambda end: after[end][0])[:PATH_COUNT]
        ends = worst_before + [end for end in worst_after if end not in worst_before]
        out += ["", f"{title}, {mode}: the {PATH_COUNT} worst endpoints without the fill and with it (ns)", ""]
        out.append(f"{'sign-off':>9}{'with fill':>10}{'change':>9}  endpoint (startpoint)")
        for end in sorted(ends, key=lambda end: after.get(end, (float("inf"),))[0]):
            if end not in before or end not in after:
                failures.append(f"{mode} {title}: {end} is timed on one side only")
                continue
            slack_before, start = before[end]
            slack_after = after[end][0]
            out.append(f"{signed(slack_before):>9}{signed(slack_after):>10}{slack_after - slack_before:>+9.3f}  {end} ({start})")

        out += ["", f"Nets of the worst path with the fill, {CORNERS[corner]} (fF)", ""]
        out.append(f"{'role':<7}{'sign-off':>10}{'with fill':>10}{'added':>9}  net")
        for role, net in sessions[mode, corner, "fill"]["nets"][side]:
            if net not in caps["bare"]:
                out.append(f"{role:<7}{'-':>10}{'-':>10}{'-':>9}  {net} (no metal)")
                continue
            bare, filled = femto(caps, corner, caps["bare"][net]), femto(caps, corner, caps["filled"][net])
            out.append(f"{role:<7}{bare:>10.2f}{filled:>10.2f}{filled - bare:>+9.2f}  {net}")
    return out, failures


def layer_table(work, sessions, mode, caps, layers):
    """Slack and added capacitance with each layer's fill left out in turn."""
    rows = read_table(work / "layers.tsv")
    totals = {words[0]: float(words[1]) for words in rows.get("total", [])}
    without = {}
    for words in rows.get("net", []):
        without.setdefault(words[0], {})[words[1]] = float(words[2])
    missing = [layer for layer in layers if layer not in totals]
    if missing:
        raise Unreadable(f"{work / 'layers.tsv'} lacks {' '.join(missing)}")

    total_bare, total_filled = sum(caps["bare"].values()), sum(caps["filled"].values())
    out = ["", f"Each layer's fill left out in turn, {mode} (slack in ns; capacitance of all nets in pF, typical unit)", ""]
    out.append(f"{'fill left out':<15}{'setup slow':>11}{'hold fast':>11}{'capacitance':>13}{'layer share':>13}")
    out.append(f"{'none':<15}{signed(sessions[mode, 'slow', 'fill']['worst']['max']):>11}"
               f"{signed(sessions[mode, 'fast', 'fill']['worst']['min']):>11}{total_filled:>13.1f}{'':>13}")
    for layer in layers:
        setup = read_session(work / f"{mode}_slow_without_{layer}.tsv")["worst"]["max"]
        hold = read_session(work / f"{mode}_fast_without_{layer}.tsv")["worst"]["min"]
        share = (total_filled - totals[layer]) / (total_filled - total_bare)
        out.append(f"{layer:<15}{signed(setup):>11}{signed(hold):>11}{totals[layer]:>13.1f}{100 * share:>12.1f}%")

    # the worst setup path's nets: what each layer's fill adds, as the drop when it is left out
    out += ["", f"Capacitance that each layer's fill adds to the worst setup path's nets, {CORNERS['slow']} (fF)", ""]
    out.append(f"{'net':<28}{'added':>8}" + "".join(f"{layer:>10}" for layer in layers))
    for role, net in sessions[mode, "slow", "fill"]["nets"]["max"]:
        if net not in caps["bare"] or net not in without:
            continue
        filled = caps["filled"][net]
        added = femto(caps, "slow", filled - caps["bare"][net])
        shares = [femto(caps, "slow", filled - without[net][layer]) for layer in layers]
        out.append(f"{net[:27]:<28}{added:>8.2f}" + "".join(f"{share:>10.2f}" for share in shares))
    return out


# steps

def prepare(args, work):
    for path in (args.def_path, args.gds):
        if not path.is_file():
            raise Unreadable(f"no {path}")
    shapes = work / "fill_shapes.txt"
    counts = write_fill_shapes(args.gds, args.map, def_units(args.def_path), shapes)
    with open(work / "fill_shapes.tsv", "w") as summary:
        for name, (count, area) in counts.items():
            summary.write(f"fill\t{name}\t{count}\t{area:.1f}\n")
            log(f"fill {name}: {count} shapes, {area / 1e6:.4f} mm2")

    run_all([extraction(args.def_path, None, work / "bare.spef"), extraction(args.def_path, shapes, work / "filled.spef")],
            min(2, args.threads))
    units, bare_body = check_reproduced(work / "bare.spef", args.signoff)
    log("the extraction without fill gives the sign-off run's parasitics again")
    _, filled = corner_copies(work / "filled.spef", units, "fill")
    (work / "filled.spef").unlink()
    bare = net_totals(bare_body)
    with open(work / "net_capacitance.tsv", "w") as table:
        for corner, unit in units.items():
            table.write(f"corner\t{corner}\t{unit}\n")
        for net in sorted(bare):
            if net not in filled:
                raise Unreadable(f"net {net} has parasitics only without the fill")
            table.write(f"net\t{net}\t{bare[net]:.6g}\t{filled[net]:.6g}\n")

    jobs = []
    for mode in args.modes:
        for corner, name in CORNERS.items():
            for phase, spef in (("signoff", args.signoff / "parasitics" / f"{name}.spef"), ("fill", work / f"fill_{name}.spef")):
                jobs.append(timing(args.def_path, mode, corner, spef.resolve(), work / f"{mode}_{corner}_{phase}.tsv"))
    run_all(jobs, args.threads)


def break_down(args, work, layers, worst_nets):
    """Extract and time with each layer's fill left out in turn."""
    shapes = (work / "fill_shapes.txt").read_text().splitlines(keepends=True)
    jobs = []
    for layer in layers:
        with open(work / f"fill_without_{layer}.txt", "w") as output:
            output.writelines(line for line in shapes if not line.startswith(f"{layer} "))
        jobs.append(extraction(args.def_path, work / f"fill_without_{layer}.txt", work / f"without_{layer}.spef"))
    run_all(jobs, args.threads)
    for layer in layers:
        (work / f"fill_without_{layer}.txt").unlink()

    units = {corner: unit for corner, (_, unit) in signoff_spefs(args.signoff).items()}
    mode = args.modes[0]
    jobs = []
    with open(work / "layers.tsv", "w") as table:
        for layer in layers:
            paths, totals = corner_copies(work / f"without_{layer}.spef", units, f"without_{layer}")
            (work / f"without_{layer}.spef").unlink()
            table.write(f"total\t{layer}\t{sum(totals.values()):.6f}\n")
            for net in worst_nets:
                if net in totals:
                    table.write(f"net\t{net}\t{layer}\t{totals[net]:.6g}\n")
            for corner, path in paths.items():
                jobs.append(timing(args.def_path, mode, corner, path, work / f"{mode}_{corner}_without_{layer}.tsv"))
    run_all(jobs, args.threads)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path, help="routed DEF")
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path,
                        help="sign-off run folder, with parasitics/ and report.json")
    parser.add_argument("--map", required=True, type=pathlib.Path, help="the platform's GDS layer map")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist"])
    parser.add_argument("--constraints", type=pathlib.Path, help="folder of the mode files, if not constraints/")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layers", action="store_true", help="also leave out each layer's fill in turn")
    parser.add_argument("--report-only", action="store_true", help="tables from the results in --work alone")
    args = parser.parse_args()
    if args.constraints:
        global CONSTRAINTS
        CONSTRAINTS = args.constraints.resolve()

    started = time.monotonic()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    args.def_path = args.def_path.resolve()
    try:
        if not args.report_only:
            prepare(args, work)
        caps = read_capacitance(work / "net_capacitance.tsv")
        lines, failures, sessions = slack_table(work, args.modes, args.signoff)
        more, wrong = path_tables(sessions, args.modes[0], caps)
        lines += more
        failures += wrong

        filled_layers = [words[0] for words in read_table(work / "fill_shapes.tsv").get("fill", []) if int(words[1]) > 0]
        if args.layers:
            if not args.report_only:
                worst_nets = [net for _, net in sessions[args.modes[0], "slow", "fill"]["nets"]["max"]]
                break_down(args, work, filled_layers, worst_nets)
            lines += layer_table(work, sessions, args.modes[0], caps, filled_layers)
    except Unreadable as error:
        print(f"fill timing: {error}")
        return 2

    header = [f"Metal fill of {args.gds} in the parasitics of {args.def_path}, against {args.signoff}", ""]
    for name, count, area in read_table(work / "fill_shapes.tsv").get("fill", []):
        header.append(f"fill {name}: {int(count)} shapes, {float(area) / 1e6:.4f} mm2")
    total_bare, total_filled = sum(caps["bare"].values()), sum(caps["filled"].values())
    header.append(f"capacitance of all nets as extracted (typical unit): {total_bare:.1f} pF without fill, "
                  f"{total_filled:.1f} pF with it ({100 * (total_filled / total_bare - 1):+.1f} %)")
    header.append("")
    verdict = f"fill timing: {'FAIL' if failures else 'PASS'}"
    if not args.report_only:
        verdict += f", {time.monotonic() - started:.0f} s"
    text = "\n".join(header + lines + [""] + [f"FAIL {failure}" for failure in failures] + [verdict]) + "\n"
    (work / ("layers.txt" if args.layers else "report.txt")).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
