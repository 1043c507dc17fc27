#!/usr/bin/env python3
"""The simulation checks must fail each bad input made from the final netlist, with the fault named."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

CHECKS = pathlib.Path(__file__).resolve().parent.parent
ROOT = CHECKS.parent
TOP = "atyrau_fdeq"


class Cases:
    def __init__(self):
        self.failures = []
        self.count = 0

    def run(self, label, command, expected_status, expected_text):
        self.count += 1
        result = subprocess.run([str(word) for word in command], cwd=ROOT, capture_output=True, text=True)
        output = result.stdout + result.stderr
        verdicts = [line for line in output.splitlines() if re.match(r"^[a-z -]+: (PASS|FAIL)", line)]
        last = verdicts[-1] if verdicts else (output.strip().splitlines() or ["(no output)"])[-1]
        faults = []
        if (result.returncode == 0) != (expected_status == 0):
            faults.append(f"exit {result.returncode}, expected {'0' if expected_status == 0 else 'non-zero'}")
        if not re.search(expected_text, output, re.M):
            faults.append(f"no line matches '{expected_text}'")
        if faults:
            self.failures.append(f"{label}: {'; '.join(faults)}")
            print(f"FAIL  {label}: {'; '.join(faults)}\n      {last}")
        else:
            print(f"ok    {label}: exit {result.returncode}, {last}")


def make(target, **variables):
    return ["make", "-s", "--no-print-directory", target] + [f"{name}={value}" for name, value in variables.items()]


def netlist_fault(source, out, *faults):
    """A copy of the netlist with each fault, given as the arguments of netlist_fault.py."""
    shutil.copyfile(source, out)
    for fault in faults:
        result = subprocess.run([sys.executable, CHECKS / "netlist_fault.py", out, "--out", out, *fault],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"bad input {out}: {result.stdout}{result.stderr}")


def instances(netlist, master, pattern):
    found = re.findall(rf"^\s*{master} \\?(\S+)\s*\(", netlist.read_text(), re.M)
    return [name for name in found if re.search(pattern, name)]


# views

def view_lines(path):
    return pathlib.Path(path).read_text().splitlines()


def write_view(lines, chains, out):
    """The view's comment lines with the chains in place of its flop lines."""
    text = []
    for line in lines:
        heading = re.match(r"^# chain (\d+): (.*), \d+ flops, (.*)$", line)
        if heading:
            chain = int(heading.group(1))
            text.append(f"# chain {chain}: {heading.group(2)}, {len(chains[chain])} flops, {heading.group(3)}")
        elif line == "# chain position instance edge inverted":
            text.append(line)
            for chain in sorted(chains):
                text += [f"{chain} {position} {name} {edge} {inverted}"
                         for position, (name, edge, inverted) in enumerate(chains[chain])]
        elif line.startswith("#"):
            text.append(line)
    pathlib.Path(out).write_text("\n".join(text) + "\n")


def view_chains(lines):
    chains = {}
    for line in lines:
        fields = line.split()
        if line.startswith("#") or len(fields) != 5:
            continue
        chains.setdefault(int(fields[0]), []).append((fields[2], fields[3], fields[4]))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--final", required=True, help="folder with the final netlist and layout database")
    parser.add_argument("--simulator", required=True, help="the simulator's command line, as the checks take it")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    final = pathlib.Path(args.final).resolve()
    netlist = final / f"{TOP}.v"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    if not netlist.is_file() or not (final / f"{TOP}.odb").is_file():
        print(f"FAIL  no netlist and layout database in {final}")
        print("0 passed, 1 failed")
        return 1
    cases = Cases()

    # the layout's own view, as the scan check writes it
    view = work / "scan_chains.txt"
    subprocess.run(make("scan-view", SIM_FINAL=final, SCAN_VIEW=view, SIM_CHECKS=work / "view"), cwd=ROOT,
                   capture_output=True, text=True)
    if not view.is_file():
        print(f"FAIL  no scan view from {final}, see {work / 'view'}")
        print("0 passed, 1 failed")
        return 1
    lines = view_lines(view)
    chains = view_chains(lines)
    scan = [sys.executable, CHECKS / "sim_checks.py", "scan", "--settings", ROOT / "flow/settings.tcl",
            "--netlist", netlist, "--simulator", args.simulator, "--work", work / "scan", "--view"]

    # view rules
    unbalanced = {chain: list(flops) for chain, flops in chains.items()}
    moved = len(unbalanced[3]) // 50
    unbalanced[0] += unbalanced[3][-moved:]
    del unbalanced[3][-moved:]
    write_view(lines, unbalanced, work / "view_unbalanced.txt")
    cases.run("scan, chains out of balance", scan + [work / "view_unbalanced.txt"], 1, r"chain lengths .* differ by")

    falling_chain = next((chain for chain, flops in chains.items() if flops and flops[0][1] == "fall"), None)
    late = {chain: list(flops) for chain, flops in chains.items()}
    if falling_chain is None:
        late[0][len(late[0]) // 2] = (late[0][len(late[0]) // 2][0], "fall", late[0][len(late[0]) // 2][2])
    else:
        flops = late[falling_chain]
        flops.insert(len(flops) // 2, flops.pop(0))
    write_view(lines, late, work / "view_falling_late.txt")
    cases.run("scan, a falling-edge flop behind rising ones", scan + [work / "view_falling_late.txt"], 1,
              r"falling-edge flop .* after the rising-edge flop")

    synchronizer = {chain: list(flops) for chain, flops in chains.items()}
    for chain, flops in synchronizer.items():
        first = next((index for index, flop in enumerate(flops) if ".sync_stage" in flop[0]), None)
        if first is not None:
            flops[first], flops[-1] = flops[-1], flops[first]
            break
    write_view(lines, synchronizer, work / "view_synchronizer_last.txt")
    cases.run("scan, a chain ending on a synchronizer's first stage", scan + [work / "view_synchronizer_last.txt"], 1,
              r"ends on the synchronizer's first stage")

    (work / "view_cut.txt").write_text("\n".join(lines[: len(lines) // 2]) + "\n")
    cases.run("scan, view cut short", scan + [work / "view_cut.txt"], 1, r"no end mark|does not describe every chain")

    # one flop short: the bits come out a cycle before the view says
    short = {chain: list(flops) for chain, flops in chains.items()}
    short[1].pop()
    write_view(lines, short, work / "view_one_short.txt")
    cases.run("scan, chain 1 one flop longer than the view", scan + [work / "view_one_short.txt"], 1,
              r"shift: chain 1, \d+ flops, \d+ bits compared, [1-9]\d* wrong")

    # a chain cut in the netlist
    middle = chains[2][len(chains[2]) // 2][0]
    netlist_fault(netlist, work / "scan_cut.v", ["--tie", middle, "SCD", "0"])
    cases.run("scan, scan input of a flop in chain 2 tied low",
              make("check-scan-shift", SIM_FINAL=final, SIM_NETLIST=work / "scan_cut.v", SCAN_VIEW=work / "view_cut_netlist.txt",
                   SIM_CHECKS=work / "scan_cut"), 1, r"shift: chain 2, \d+ flops, \d+ bits compared, [1-9]\d* wrong")

    # four-state: the forwarded clock's divider left out of the reset
    divider = instances(netlist, r"sg13g2_sdf\w+", r"^u_core\.u_llr_divider\.")
    if not divider:
        print("FAIL  four-state cases: no divider flops u_core.u_llr_divider.* in the netlist")
        cases.failures.append("no divider flops")
    else:
        netlist_fault(netlist, work / "divider_unreset.v", *[["--tie", name, "RESET_B", "1"] for name in divider])
        cases.run("four-state, divider flops without reset",
                  make("check-four-state", SIM_NETLIST=work / "divider_unreset.v", SIM_CHECKS=work / "divider"), 1,
                  r"unknown after the reset: llr_clk")
    cases.run("four-state, simulation stopped by its time limit",
              make("check-four-state", SIM_NETLIST=netlist, SIM_CHECKS=work / "time_limit", SIM_TIME_LIMIT=0.2), 1,
              r"stopped after 0\.2 s")
    cases.run("four-state, no netlist",
              make("check-four-state", SIM_NETLIST=work / "missing.v", SIM_CHECKS=work / "missing"), 1, r"no netlist at")

    # idle power: every clock gate held open
    gates = instances(netlist, r"sg13g2_slgcp_\d+", r".")
    if not gates:
        print("FAIL  idle power case: no clock gates in the netlist")
        cases.failures.append("no clock gates")
    else:
        netlist_fault(netlist, work / "gates_open.v", *[["--tie", name, "GATE", "1"] for name in gates])
        cases.run(f"idle power, {len(gates)} clock gates held open",
                  make("check-idle-power", SIM_FINAL=final, SIM_NETLIST=work / "gates_open.v", SIM_CHECKS=work / "gates_open"), 1,
                  r"idle power: FAIL, idle .* mW against .* mW under load, .* % with a limit of 15 %")

    print(f"{cases.count - len(cases.failures)} passed, {len(cases.failures)} failed")
    return 1 if cases.failures else 0


if __name__ == "__main__":
    sys.exit(main())
