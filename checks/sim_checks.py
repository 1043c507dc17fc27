#!/usr/bin/env python3
"""Simulation checks of a finished netlist: scan shift, four-state reset and idle power."""

import argparse
import fnmatch
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys
import time

CHECKS = pathlib.Path(__file__).resolve().parent
ROOT = CHECKS.parent
sys.path.insert(0, str(CHECKS))

import saif_pins  # noqa: E402


class CheckFailed(Exception):
    pass


# simulator runs

def simulate(simulator, arguments, log, time_limit):
    """Run the simulator from the repository root; returns its exit code and log text."""
    command = shlex.split(simulator) + [str(argument) for argument in arguments]
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
        except OSError as error:
            raise CheckFailed(f"the simulator does not start: {error}") from error
        try:
            status = process.wait(timeout=time_limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailed(f"the simulation was stopped after {time_limit} s, see {log}")
    text = log.read_text(errors="replace")
    print(f"  simulation: exit {status} after {time.monotonic() - start:.0f} s, log {log}")
    return status, text


def error_lines(text, limit=5):
    lines = [line for line in text.splitlines() if re.match(r"^\s*(ERROR|Error|error)\b", line)]
    return lines[:limit]


# scan view

def read_settings(path, names):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (\S+)\s*$", line)
            if match and match.group(1) in names:
                values[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckFailed(f"{path} does not set {', '.join(missing)}")
    return values


def read_view(path):
    """Chains as lists of flops, the declared length and polarity of each, and the faults of the file."""
    chains, declared, faults = {}, {}, []
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise CheckFailed(f"no scan view: {error}") from error
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if ended:
                faults.append(f"line {number} follows the end mark")
                continue
            if line.startswith("#"):
                heading = re.match(r"^# chain (\d+): .*, (\d+) flops, (not inverted|inverted) at scan_out$", line)
                if heading:
                    declared[int(heading.group(1))] = (int(heading.group(2)), heading.group(3) == "inverted")
                elif line.startswith("# fault: "):
                    faults.append(f"layout: {line[len('# fault: '):]}")
                elif line == "# end":
                    ended = True
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in ("0", "1"):
                faults.append(f"line {number} unread: {line}")
                continue
            chain, position = int(fields[0]), int(fields[1])
            flops = chains.setdefault(chain, [])
            if position != len(flops):
                faults.append(f"line {number}: chain {chain} position {position} follows position {len(flops) - 1}")
            flops.append({"name": fields[2], "edge": fields[3], "inverted": fields[4] == "1"})
    if not ended:
        faults.append("the view has no end mark, so it may be cut short")
    return chains, declared, faults


def view_faults(chains, declared, count, balance, sync_pattern):
    faults = []
    for chain in range(count):
        if not chains.get(chain):
            faults.append(f"chain {chain} holds no flop")
        if chain not in declared:
            faults.append(f"chain {chain} has no heading")
        elif chain in chains and declared[chain][0] != len(chains[chain]):
            faults.append(f"chain {chain}: heading gives {declared[chain][0]} flops, the view lists {len(chains[chain])}")
    extra = sorted(set(chains) - set(range(count)))
    if extra:
        faults.append(f"chains {extra} beyond the {count} scan ports")
    if faults:
        return faults

    lengths = [len(chains[chain]) for chain in range(count)]
    if max(lengths) - min(lengths) > balance * min(lengths):
        faults.append(f"chain lengths {lengths} differ by {max(lengths) - min(lengths)}, "
                      f"more than {100 * balance:g} % of {min(lengths)}")

    names = set()
    for chain in range(count):
        flops = chains[chain]
        first_rising = None
        for position, flop in enumerate(flops):
            if flop["name"] in names:
                faults.append(f"chain {chain}: {flop['name']} is listed twice")
            names.add(flop["name"])
            if flop["edge"] not in ("rise", "fall"):
                faults.append(f"chain {chain} position {position}: {flop['name']} has edge {flop['edge']}")
            elif flop["edge"] == "rise" and first_rising is None:
                first_rising = position
            elif flop["edge"] == "fall" and first_rising is not None:
                faults.append(f"chain {chain} position {position}: falling-edge flop {flop['name']} "
                              f"after the rising-edge flop at position {first_rising}")
        if fnmatch.fnmatchcase(flops[-1]["name"], sync_pattern):
            faults.append(f"chain {chain} ends on the synchronizer's first stage {flops[-1]['name']}")
    return faults


def check_scan(args):
    settings = read_settings(args.settings, ["scan_chain_count", "scan_balance", "sync_first_stage_pattern"])
    count = int(settings["scan_chain_count"])
    chains, declared, faults = read_view(args.view)
    faults += view_faults(chains, declared, count, float(settings["scan_balance"]),
                          settings["sync_first_stage_pattern"])
    lengths = [len(chains.get(chain, [])) for chain in range(count)]
    falling = [sum(flop["edge"] == "fall" for flop in chains.get(chain, [])) for chain in range(count)]
    print(f"  view: {count} chains of {lengths} flops ({sum(lengths)} in all), {falling} falling-edge flops")
    for fault in faults[:20]:
        print(f"  view: {fault}")
    if len(faults) > 20:
        print(f"  view: {len(faults) - 20} more faults")
    if any(length == 0 for length in lengths) or any(chain not in declared for chain in range(count)):
        raise CheckFailed("the view does not describe every chain, so nothing was shifted")

    # the view's faults do not stop the shift, so that both show
    plusargs = []
    for chain in range(count):
        plusargs += [f"+chain{chain}_length={lengths[chain]}", f"+chain{chain}_falling={falling[chain]}",
                     f"+chain{chain}_inverted={int(declared[chain][1])}"]
    status, text = simulate(args.simulator, [CHECKS / "scan_shift_tb.sv", args.netlist] + plusargs,
                            pathlib.Path(args.work) / "scan_shift.log", args.time_limit)
    results = re.findall(r"^chain (\d+): (\d+) bits compared, (\d+) wrong, (\d+) unknown$", text, re.M)
    for chain, compared, wrong, unknown in results:
        print(f"  shift: chain {chain}, {lengths[int(chain)]} flops, {compared} bits compared, "
              f"{wrong} wrong, {unknown} unknown")
    cycles = re.search(r"^SCAN PASS: (\d+) shift cycles", text, re.M)
    shifted = status == 0 and cycles is not None and len(results) == count and \
        all(int(compared) > 0 and wrong == "0" and unknown == "0" for _, compared, wrong, unknown in results)
    if not shifted:
        for line in error_lines(text):
            print(f"  shift: {line.strip()}")
        faults.append("the shift through the chains failed" if results else "the shift run gave no chain results")
    else:
        print(f"  shift: {cycles.group(1)} cycles, every bit out of every chain after exactly its length")
    if faults:
        raise CheckFailed(f"{len(faults)} faults, the first: {faults[0]}")
    return f"{count} chains of {lengths} flops, balanced, falling-edge flops at the heads, shifted whole"


# four-state reset

def check_four_state(args):
    status, text = simulate(args.simulator, [CHECKS / "four_state_tb.sv", args.netlist],
                            pathlib.Path(args.work) / "four_state.log", args.time_limit)
    counts = re.findall(r"^(\S+)\s+unknown in (\d+) of (\d+) samples$", text, re.M)
    if not counts:
        for line in error_lines(text):
            print(f"  four-state: {line.strip()}")
        raise CheckFailed("the run gave no output counts")
    unknown = [name for name, count, _ in counts if count != "0"]
    for name, count, samples in counts:
        print(f"  four-state: {name} unknown in {count} of {samples} samples")
    start = re.search(r"^before the reset: (.*)$", text, re.M)
    if start:
        print(f"  four-state: before the reset {start.group(1)}")
    if status != 0 or unknown or not re.search(r"^FOUR-STATE PASS", text, re.M):
        for line in error_lines(text):
            print(f"  four-state: {line.strip()}")
        raise CheckFailed(f"unknown after the reset: {', '.join(unknown) or 'none counted'}, exit {status}")
    return f"{len(counts)} outputs known in every sample during and after the reset"


# activity windows

def windows(text):
    found = {}
    for name, start, end, bursts in re.findall(r"^WINDOW (load|idle) (-?[\d.]+) (-?[\d.]+) (\d+)$", text, re.M):
        found[name] = (float(start), float(end), int(bursts))
    return found


def record_activity(args):
    work = pathlib.Path(args.work)
    sources = [args.bench, CHECKS / "power_windows.sv", args.netlist]
    plusargs = ["+test=workload"] + shlex.split(args.plusargs)
    status, text = simulate(args.simulator, sources + plusargs, work / "workload.log", args.time_limit)
    verdict = re.search(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    if not verdict:
        raise CheckFailed("the workload did not reach the bench's verdict")
    print(f"  workload: BENCH {verdict.group(1)}")
    found = windows(text)
    if set(found) != {"load", "idle"}:
        raise CheckFailed("the workload run names no load and idle windows")
    load, idle = found["load"], found["idle"]
    print(f"  windows: load {load[0]:.1f} to {load[1]:.1f} ns with {load[2]} bursts, idle {idle[0]:.1f} to {idle[1]:.1f} ns")
    if load[2] < args.min_bursts or load[1] - load[0] <= 0:
        raise CheckFailed(f"the load window holds {load[2]} bursts, fewer than {args.min_bursts}")
    if idle[0] < load[1] or idle[1] - idle[0] < args.min_idle_ns:
        raise CheckFailed(f"the idle window is {idle[1] - idle[0]:.0f} ns long, less than {args.min_idle_ns} ns after the load")

    listing = []
    for name, (start, end, _) in (("load", load), ("idle", idle)):
        net_file = work / f"{name}_nets.saif"
        pin_file = work / f"{name}.saif"
        for stale in (net_file, pin_file):
            stale.unlink(missing_ok=True)
        options = [word.format(file=net_file, scope=args.scope.replace("/", "."), start=round(start * 1000))
                   for word in shlex.split(args.activity_options)]
        status, text = simulate(args.simulator, sources + plusargs + [f"+window_end_ns={end:.1f}"] + options,
                                work / f"{name}.log", args.time_limit)
        stop = re.search(r"^WINDOW end at ([\d.]+) ns$", text, re.M)
        if not stop or abs(float(stop.group(1)) - end) > 0.5:
            raise CheckFailed(f"the {name} run did not stop at the end of its window")
        if not net_file.exists():
            raise CheckFailed(f"the {name} run wrote no activity file")
        with open(net_file) as handle:
            duration = re.search(r"\(DURATION (\d+)\)", handle.read(4096))
        if not duration or abs(int(duration.group(1)) - (end - start) * 1000) > 1000:
            raise CheckFailed(f"the {name} activity spans {duration.group(1) if duration else 'no'} ps, "
                              f"not the {end - start:.1f} ns of its window")
        try:
            summary = saif_pins.convert(args.netlist, args.top, net_file, args.scope, pin_file)
        except ValueError as error:
            raise CheckFailed(f"{name} activity: {error}") from error
        print(f"  {name}: {summary}")
        listing += [name, str(pin_file)]
    (work / "windows.txt").write_text(" ".join(listing) + "\n")
    return f"activity of the load and idle windows in {work}"


# power

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_power(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckFailed(f"no power report: {error}") from error
    reports = {}
    for block in re.findall(r"^window (\S+) \S+\n(.*?)^end$", text, re.M | re.S):
        name, body = block
        rows = {}
        for group in GROUPS:
            match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body, re.M)
            if not match:
                raise CheckFailed(f"the {name} window's report has no {group} row")
            try:
                rows[group] = [float(value) for value in match.groups()]
            except ValueError as error:
                raise CheckFailed(f"the {name} window's {group} row is unread: {match.group(0)}") from error
        counts = re.search(r"^unannotated core (\d+) block (\d+) pad (\d+) other (\d+)$", body, re.M)
        if not counts:
            raise CheckFailed(f"the {name} window's report gives no annotation counts")
        core_pins = re.search(r"^unannotated_core_pins (.*)$", body, re.M)
        reports[name] = {"rows": rows, "unannotated": [int(value) for value in counts.groups()],
                         "core_pins": core_pins.group(1) if core_pins else ""}
    if set(reports) != {"load", "idle"}:
        raise CheckFailed(f"the power report holds the windows {sorted(reports)}, not load and idle")
    return reports


def check_power(args):
    reports = read_power(args.report)
    cells = {}
    for name in ("load", "idle"):
        rows = reports[name]["rows"]
        core, block, pad, other = reports[name]["unannotated"]
        if core or other:
            raise CheckFailed(f"{core + other} cell pins of the {name} window have no activity from the simulation, "
                              f"such as {reports[name]['core_pins']}")
        cells[name] = sum(rows[group][3] for group in ("Sequential", "Combinational", "Clock"))
        print(f"  {name}: standard cells {1e3 * cells[name]:.3f} mW (sequential {1e3 * rows['Sequential'][3]:.3f}, "
              f"combinational {1e3 * rows['Combinational'][3]:.3f}, clock {1e3 * rows['Clock'][3]:.3f}), "
              f"apart from them macros {1e3 * rows['Macro'][3]:.3f} mW and pads {1e3 * rows['Pad'][3]:.3f} mW")
    if cells["load"] <= 0:
        raise CheckFailed("the load window draws no standard-cell power")
    ratio = cells["idle"] / cells["load"]
    summary = (f"idle {1e3 * cells['idle']:.3f} mW against {1e3 * cells['load']:.3f} mW under load, "
               f"{100 * ratio:.1f} % with a limit of {100 * args.limit:g} %")
    if ratio > args.limit:
        raise CheckFailed(summary)
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def simulation(name):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--work", required=True)
        command.add_argument("--simulator", required=True, help="the simulator's command line up to the sources")
        command.add_argument("--time-limit", type=float, default=300.0, help="seconds for one simulation")
        return command

    scan = simulation("scan")
    scan.add_argument("--view", required=True)
    scan.add_argument("--settings", required=True, help="layout settings with the chain count, balance and synchronizer pattern")
    simulation("four-state")
    activity = simulation("activity")
    activity.add_argument("--activity-options", required=True, help="the simulator's activity options, with {file}, {scope} and {start}")
    activity.add_argument("--top", required=True)
    activity.add_argument("--bench", default=str(ROOT / "tb" / "atyrau_fdeq_tb.sv"), help="the testbench whose workload run gives the activity")
    activity.add_argument("--plusargs", default="", help="more plusargs of the workload runs, such as the core period")
    activity.add_argument("--scope", required=True, help="path of the design in the testbench, such as tb/dut")
    activity.add_argument("--min-bursts", type=int, default=3)
    activity.add_argument("--min-idle-ns", type=float, default=2000.0)
    power = commands.add_parser("power")
    power.add_argument("--report", required=True)
    power.add_argument("--limit", type=float, required=True, help="largest idle power as a share of the load's")
    args = parser.parse_args()

    name = {"scan": "scan shift", "four-state": "four-state reset", "activity": "activity", "power": "idle power"}[args.command]
    run = {"scan": check_scan, "four-state": check_four_state, "activity": record_activity, "power": check_power}[args.command]
    if getattr(args, "netlist", None) and not pathlib.Path(args.netlist).is_file():
        print(f"{name}: FAIL, no netlist at {args.netlist}")
        return 1
    try:
        summary = run(args)
    except CheckFailed as error:
        print(f"{name}: FAIL, {error}")
        return 1
    print(f"{name}: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
