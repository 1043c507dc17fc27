#!/usr/bin/env python3
"""The view check must pass the built views and fail each bad copy of them, with the fault named."""
import argparse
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
        if path.is_file() and path.name.startswith(top):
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

    def run(self, label, views, only, expected_status, expected_text, work):
        command = self.command + ["--views", views, "--work", work]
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args, rest = parser.parse_known_args()
    top = args.top
    first, second = args.corners[0], args.corners[-1]
    command = [sys.executable, CHECKS / "views_check.py", "--top", top, "--corners", *args.corners, *rest]
    cases = Cases(command)
    args.work.mkdir(parents=True, exist_ok=True)

    cases.run("built views", args.views, None, 0, r"^views: PASS, lef, liberty, spef, sdc$", args.work / "built")

    folder = case_folder(args.views, args.work, "lef_pin_removed", top)
    write_case(folder, f"{top}.lef", without_lef_pin((args.views / f"{top}.lef").read_text(), "sym_data[3]"))
    cases.run("LEF without pin sym_data[3]", folder, "lef", 1, r"^views lef: no pin sym_data\[3\]$", folder / "check")

    folder = case_folder(args.views, args.work, "liberty_pin_removed", top)
    write_case(folder, f"{top}_{first}.lib",
               without_liberty_pin((args.views / f"{top}_{first}.lib").read_text(), "spi_miso"))
    cases.run(f"{first} Liberty without pin spi_miso", folder, "liberty", 1,
              rf"^views liberty: {first}: no pin spi_miso$", folder / "check")

    folder = case_folder(args.views, args.work, "spef_net_removed", top)
    (folder / f"{top}_{second}.spef").unlink()
    without_spef_net(args.views / f"{top}_{second}.spef", folder / f"{top}_{second}.spef", "rst_n")
    cases.run(f"{second} SPEF without net rst_n", folder, "spef", 1, rf"^views spef: {second}: no net rst_n$",
              folder / "check")

    sdc_text = (args.views / f"{top}.sdc").read_text()
    folder = case_folder(args.views, args.work, "sdc_unmatched_port", top)
    write_case(folder, f"{top}.sdc", sdc_text + "set_false_path -to [get_ports {no_such_port}]\n")
    cases.run("SDC naming a port the chip lacks", folder, "sdc", 1,
              r"^views sdc: reading the written SDC: .*no_such_port", folder / "check")

    folder = case_folder(args.views, args.work, "sdc_clock_period", top)
    match = re.search(r"^create_clock -name clk -period ([0-9.]+) ", sdc_text, re.M)
    if match is None:
        print("FAIL  SDC with a slower clk: the SDC creates no clock clk to change")
        cases.failed += 1
    else:
        period = float(match.group(1)) + 0.5
        changed = sdc_text[:match.start(1)] + f"{period:.4f}" + sdc_text[match.end(1):]
        write_case(folder, f"{top}.sdc", changed)
        cases.run(f"SDC with clk at {period:g} ns", folder, "sdc", 1,
                  rf"^views sdc: clocks .*'clk {period:f} .*from the constraints", folder / "check")

    print(f"{cases.passed} passed, {cases.failed} failed")
    return 1 if cases.failed else 0


if __name__ == "__main__":
    sys.exit(main())
