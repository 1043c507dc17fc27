#!/usr/bin/env python3
"""The view check must pass the built views and fail each bad copy of them, with the fault named."""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

CHECKS = pathlib.Path(__file__).resolve().parent.parent
ROOT = CHECKS.parent


def case_folder(views, work, name, top):
    """A folder of links to the built views, into which a case writes its one bad file."""
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    for path in views.iterdir():
        if path.is_file():
            link = folder / path.name
            if link.is_symlink() or link.exists():
                link.unlink()
            link.symlink_to(path.resolve())
    return folder


def write_case(folder, name, text):
    path = folder / name
    if path.is_symlink() or path.exists():
        path.unlink()
    path.write_text(text)


def without_lef_pin(text, pin):
    cut, count = re.subn(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", "", text, flags=re.M | re.S)
    if count != 1:
        raise ValueError(f"the LEF has no pin {pin} to remove")
    return cut


def without_liberty_pin(text, pin):
    match = re.search(rf'^(\s*)pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text, re.M)
    if match is None:
        raise ValueError(f"the Liberty has no pin {pin} to remove")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[:match.start()] + text[index + 1:]
    raise ValueError(f"the group of pin {pin} never closes")


def without_spef_net(source, target, net):
    key = None
    skipping = False
    removed = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if key is None and line.rstrip("\n").endswith(f" {net}") and line.startswith("*") and line.split()[1] == net:
                key = line.split()[0]
            if line.startswith("*D_NET"):
                skipping = line.split()[1] in (key, net)
                removed = removed or skipping
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if not removed:
        raise ValueError(f"the SPEF has no net {net} to remove")


class Cases:
    def __init__(self, command):
        self.command = command
        self.passed = 0
        self.failed = 0

    def run(self, label, views, only, expected_status, expected_text, work, extra=()):
        command = self.command + ["--views", views, "--work", work, *extra]
        if only:
            command += ["--only", only]
        result = subprocess.run([str(word) for word in command], cwd=ROOT, capture_output=True, text=True)
        output = result.stdout + result.stderr
        last = (output.strip().splitlines() or ["(no output)"])[-1]
        faults = []
        if (result.returncode == 0) != (expected_status == 0):
            faults.append(f"exit {result.returncode}, expected {'0' if expected_status == 0 else 'non-zero'}")
        if not re.search(expected_text, output, re.M):
            faults.append(f"no line matches '{expected_text}'")
        if faults:
            self.failed += 1
            print(f"FAIL  {label}: {'; '.join(faults)}\n      {last}")
            for line in output.strip().splitlines()[-12:]:
                print(f"      | {line}")
        else:
            self.passed += 1
            found = re.search(expected_text, output, re.M).group(0)
            print(f"ok    {label}: exit {result.returncode}, {found}")


def changed_copy(source, target, old, new, label):
    text = source.read_text()
    if old not in text:
        raise ValueError(f"{source.name} has no {label} to change")
    target.write_text(text.replace(old, new, 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--model-mode", required=True)
    parser.add_argument("--signoff-report", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
    args, rest = parser.parse_known_args()
    top = args.top
    first, second = args.corners[0], args.corners[-1]
    command = [sys.executable, CHECKS / "views_check.py", "--top", top, "--corners", *args.corners,
               "--modes", *args.modes, "--model-mode", args.model_mode, "--def", args.def_path, *rest]
    report_option = ["--signoff-report", args.signoff_report]
    cases = Cases(command)
    args.work.mkdir(parents=True, exist_ok=True)

    cases.run("built views", args.views, None, 0,
              r"^views: PASS, files, lef, liberty, spef, sdc, exceptions, chains, gds$", args.work / "built", report_option)

    # the folder
    folder = case_folder(args.views, args.work, "files_extra", top)
    write_case(folder, f"{top}_notes.txt", "left behind\n")
    cases.run("a file that is no view", folder, "files", 1, rf"^views files: {top}_notes.txt is no view of the hand-off$",
              folder / "check", report_option)

    folder = case_folder(args.views, args.work, "files_wrong_sum", top)
    sums = (args.views / "SHA256SUMS").read_text()
    match = re.search(rf"^([0-9a-f]{{64}})  {re.escape(top)}\.lef$", sums, re.M)
    write_case(folder, "SHA256SUMS", sums[:match.start(1)] + "0" * 64 + sums[match.end(1):])
    cases.run("SHA256SUMS with a wrong sum for the LEF", folder, "files", 1,
              rf"^views files: {top}.lef does not match its sum in SHA256SUMS$", folder / "check", report_option)

    # LEF, Liberty, SPEF
    folder = case_folder(args.views, args.work, "lef_pin_removed", top)
    write_case(folder, f"{top}.lef", without_lef_pin((args.views / f"{top}.lef").read_text(), "sym_data[3]"))
    cases.run("LEF without pin sym_data[3]", folder, "lef", 1, r"^views lef: no pin sym_data\[3\]$", folder / "check",
              report_option)

    folder = case_folder(args.views, args.work, "liberty_pin_removed", top)
    write_case(folder, f"{top}_{first}.lib",
               without_liberty_pin((args.views / f"{top}_{first}.lib").read_text(), "spi_miso"))
    cases.run(f"{first} Liberty without pin spi_miso", folder, "liberty", 1,
              rf"^views liberty: {first}: no pin spi_miso$", folder / "check", report_option)

    # the pads' supply at the core voltage, as the model writer gives it
    folder = case_folder(args.views, args.work, "liberty_iovdd_core", top)
    middle = args.corners[len(args.corners) // 2]
    text = (args.views / f"{top}_{middle}.lib").read_text()
    core = re.search(r'voltage_map\("VDD", ([0-9.]+)\);', text).group(1)
    write_case(folder, f"{top}_{middle}.lib", re.sub(r'voltage_map\("IOVDD", [0-9.]+\);',
                                                     f'voltage_map("IOVDD", {core});', text, count=1))
    cases.run(f"{middle} Liberty with IOVDD at the core's {core} V", folder, "liberty", 1,
              rf"^views liberty: {middle}: IOVDD at {float(core):g} V, the pad Liberty \S+ gives", folder / "check",
              report_option)

    folder = case_folder(args.views, args.work, "spef_net_removed", top)
    (folder / f"{top}_{second}.spef").unlink()
    without_spef_net(args.views / f"{top}_{second}.spef", folder / f"{top}_{second}.spef", "rst_n")
    cases.run(f"{second} SPEF without net rst_n", folder, "spef", 1, rf"^views spef: {second}: no net rst_n$",
              folder / "check", report_option)

    # SDC of each mode
    func = f"{top}_{args.model_mode}.sdc"
    sdc_text = (args.views / func).read_text()
    folder = case_folder(args.views, args.work, "sdc_unmatched_port", top)
    write_case(folder, func, sdc_text + "set_false_path -to [get_ports {no_such_port}]\n")
    cases.run("SDC naming a port the chip lacks", folder, "sdc", 1,
              rf"^views sdc: {args.model_mode}: reading the written SDC: .*no_such_port", folder / "check", report_option)

    folder = case_folder(args.views, args.work, "sdc_clock_period", top)
    match = re.search(r"^create_clock -name clk -period ([0-9.]+) ", sdc_text, re.M)
    if match is None:
        print("FAIL  SDC with a slower clk: the SDC creates no clock clk to change")
        cases.failed += 1
    else:
        period = float(match.group(1)) + 0.5
        write_case(folder, func, sdc_text[:match.start(1)] + f"{period:.4f}" + sdc_text[match.end(1):])
        cases.run(f"SDC with clk at {period:g} ns", folder, "sdc", 1,
                  rf"^views sdc: {args.model_mode}: clocks .*'clk {period:f} .*from the constraints", folder / "check",
                  report_option)

    last_mode = args.modes[-1]
    folder = case_folder(args.views, args.work, "sdc_mode_missing", top)
    (folder / f"{top}_{last_mode}.sdc").unlink()
    cases.run(f"no SDC of mode {last_mode}", folder, "sdc", 1, rf"^views sdc: {last_mode}: no file at .*{top}_{last_mode}\.sdc$",
              folder / "check", report_option)

    # scan shift written with the case analysis of capture
    shift, capture = "scan_shift", "scan_capture"
    if shift in args.modes and capture in args.modes:
        folder = case_folder(args.views, args.work, "sdc_shift_as_capture", top)
        write_case(folder, f"{top}_{shift}.sdc", (args.views / f"{top}_{capture}.sdc").read_text())
        cases.run("scan_shift SDC with scan_en low", folder, "sdc", 1,
                  rf"^views sdc: {shift}: case analysis differs, written scan_en 0, from the constraints scan_en 1$",
                  folder / "check", report_option)

    # what the models leave out
    listed_name = f"{top}_model_exceptions.sdc"
    listed = (args.views / listed_name).read_text()
    folder = case_folder(args.views, args.work, "exceptions_line_removed", top)
    match = re.search(r"^set_max_delay\\\n    -to \[get_ports \{irq\}\] [0-9.]+\n", listed, re.M)
    if match is None:
        print("FAIL  list without the irq bound: the list has no irq bound to remove")
        cases.failed += 1
    else:
        write_case(folder, listed_name, listed[:match.start()] + listed[match.end():])
        cases.run("list of what the models leave out without the irq bound", folder, "exceptions", 1,
                  r"^views exceptions: not listed: set_max_delay$", folder / "check", report_option)

    folder = case_folder(args.views, args.work, "exceptions_kept_listed", top)
    kept = re.search(r"^set_false_path -hold\\\n    -from \[get_ports \{rst_n\}\]$", sdc_text, re.M)
    if kept is None:
        print("FAIL  list with a kept false path: the SDC has no false path from rst_n")
        cases.failed += 1
    else:
        write_case(folder, listed_name, listed + kept.group(0) + "\n")
        cases.run("list that gives the rst_n false path as left out", folder, "exceptions", 1,
                  r"^views exceptions: listed, though the models keep it: set_false_path -hold$", folder / "check",
                  report_option)

    # the proof models, one that differs and one that does not
    folder = case_folder(args.views, args.work, "exceptions_model_differs", top)
    model = args.views / f"{top}_{first}.lib"
    changed_copy(model, folder / "model_without_listed.lib", "nom_temperature", "nom_temperature ", "temperature")
    cases.run("model without the listed exceptions that differs", folder, "exceptions", 1,
              rf"^views exceptions: the model written without the listed exceptions differs from {top}_{first}.lib",
              folder / "check", report_option + ["--model-without-listed", folder / "model_without_listed.lib"])
    cases.run("model without every exception that is the same", folder, "exceptions", 1,
              rf"^views exceptions: the model written without the \d+ kept exceptions is {top}_{first}.lib byte for byte",
              folder / "check", report_option + ["--model-without-kept", model])

    # scan chain order
    chains_name = f"{top}_scan_chains.txt"
    lines = (args.views / chains_name).read_text().splitlines(keepends=True)
    body = [index for index, line in enumerate(lines) if not line.startswith("#")]

    def flop_line(index):
        return lines[index].split()

    folder = case_folder(args.views, args.work, "chains_swapped", top)
    pair = next(index for index in body if flop_line(index)[0] == "1" and int(flop_line(index)[1]) == 20)
    swapped = list(lines)
    a, b = flop_line(pair), flop_line(pair + 1)
    swapped[pair] = " ".join([a[0], a[1], b[2], b[3], b[4]]) + "\n"
    swapped[pair + 1] = " ".join([b[0], b[1], a[2], a[3], a[4]]) + "\n"
    write_case(folder, chains_name, "".join(swapped))
    cases.run("chain 1 with positions 20 and 21 swapped", folder, "chains", 1,
              rf"^views chains: chain 1 position 20: SCD of {re.escape(b[2])} comes from Q of ", folder / "check",
              report_option)

    folder = case_folder(args.views, args.work, "chains_edge", top)
    head = body[0]
    flipped = list(lines)
    words = flop_line(head)
    other = "rise" if words[3] == "fall" else "fall"
    flipped[head] = " ".join(words[:3] + [other, words[4]]) + "\n"
    write_case(folder, chains_name, "".join(flipped))
    cases.run(f"chain {words[0]} head given the {other} edge", folder, "chains", 1,
              rf"^views chains: chain {words[0]} position 0: {re.escape(words[2])} is given the {other} edge, "
              rf"the netlist clocks it on the {words[3]} edge$", folder / "check", report_option)

    folder = case_folder(args.views, args.work, "chains_flop_dropped", top)
    last = max(index for index in body if flop_line(index)[0] == "2")
    write_case(folder, chains_name, "".join(lines[:last] + lines[last + 1:]))
    cases.run("chain 2 without its last flop", folder, "chains", 1,
              rf"^views chains: placed scan flop {re.escape(flop_line(last)[2])} is on no chain$", folder / "check",
              report_option)

    # a spare flop whose scan input the end of chain 2 drives, left off the list
    folder = case_folder(args.views, args.work, "chains_spare_stitched", top)
    netlist = (args.views / f"{top}.v").read_text()
    end = flop_line(last)[2]
    end_pins = re.search(rf"(?:\\{re.escape(end)} |\b{re.escape(end)}\b)\s*\((.*?)\);", netlist, re.S)
    end_q = re.search(r"\.Q\((\\\S+ |[^()\s]+)\)", end_pins.group(1)) if end_pins else None
    spare = re.search(r"^\s*sg13g2_sdf\w+\s+(spare_\w+)\s*\(.*?\.SCD\(([^()\s]+)\)", netlist, re.M | re.S)
    if end_q is None or spare is None:
        print("FAIL  chain 2 feeding a spare flop: no Q net of the chain's end or no spare flop in the netlist")
        cases.failed += 1
    else:
        write_case(folder, f"{top}.v", netlist[:spare.start(2)] + end_q.group(1) + netlist[spare.end(2):])
        cases.run(f"spare flop {spare.group(1)} fed by chain 2, not listed", folder, "chains", 1,
                  rf"^views chains: placed scan flop {spare.group(1)} is on no chain$", folder / "check", report_option)

    # the GDS and the sign-off run
    folder = case_folder(args.views, args.work, "gds_cut", top)
    (folder / f"{top}.gds").unlink()
    with open(args.views / f"{top}.gds", "rb") as source:
        (folder / f"{top}.gds").write_bytes(source.read(1 << 20))
    cases.run("GDS cut short", folder, "gds", 1, r"^views gds: GDS \S+ has SHA-256 \w+, the signed-off one \w+$",
              folder / "check", report_option)

    signed = json.loads(args.signoff_report.read_text())
    folder = case_folder(args.views, args.work, "gds_failed_signoff", top)
    failed = dict(signed, verdict="FAIL")
    (folder / "report.json").write_text(json.dumps(failed))
    cases.run("sign-off report with a FAIL verdict", folder, "gds", 1,
              rf"^views gds: the sign-off report gives FAIL for {top}, not PASS", folder / "check",
              ["--signoff-report", folder / "report.json"])

    folder = case_folder(args.views, args.work, "gds_other_def", top)
    key = os.path.relpath(args.def_path)
    other = dict(signed, inputs=dict(signed.get("inputs", {}), **{key: "0" * 64}))
    (folder / "report.json").write_text(json.dumps(other))
    cases.run("sign-off report of another DEF", folder, "gds", 1,
              rf"^views gds: DEF {re.escape(key)} has SHA-256 \w+, the signed-off one 000000000000$", folder / "check",
              ["--signoff-report", folder / "report.json"])

    print(f"{cases.passed} passed, {cases.failed} failed")
    return 1 if cases.failed else 0


if __name__ == "__main__":
    sys.exit(main())
