#!/usr/bin/env python3
"""Memory test of a finished netlist, started and read over SPI, with a table of every macro."""

import argparse
import pathlib
import re
import sys

CHECKS = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(CHECKS))

from sim_checks import CheckFailed, error_lines, simulate  # noqa: E402

# collars in the order of the MBIST_FAIL bits
MACROS = [
    "u_core.u_capture.u_cap0.u_macro",
    "u_core.u_capture.u_cap1.u_macro",
    "u_core.u_engine.u_bank0.u_macro",
    "u_core.u_engine.u_bank1.u_macro",
    "u_core.u_engine.u_bank2.u_macro",
    "u_core.u_engine.u_bank3.u_macro",
    "u_core.u_bin.u_spec0.u_macro",
    "u_core.u_bin.u_spec1.u_macro",
    "u_core.u_bin.u_chan.u_macro",
    "u_core.u_siso.u_soft0.u_macro",
    "u_core.u_siso.u_soft1.u_macro",
]
MACRO_CELL = r"RM_IHPSG13_\w+"

# March C- on 256 words: writes in five elements, reads in six
WORDS = 256
WRITES = 5 * WORDS
READS = 6 * WORDS
RUN_CYCLES = 2823
RUN_LATENCY = 32

MACRO_LINE = re.compile(
    r"^MACRO (\d+) (\S+) operations (\d+) writes (\d+) reads_a (\d+) reads_b (\d+) deviations (\d+) "
    r"wrong_reads (\d+) unknown_reads (\d+) cycles (\d+) time_ns ([\d.]+) fail (\w)$")
RUN_LINE = re.compile(r"^RUN start_to_irq_cycles ([\d.]+) mbist_status (\w{4}) mbist_fail (\w{4})$")


def netlist_macros(path):
    found = re.findall(rf"^\s*({MACRO_CELL}) \\?(\S+)\s*\(", pathlib.Path(path).read_text(), re.M)
    return {name: cell for cell, name in found}


# fault copies: one macro model with a stuck bit, and the netlist with one instance bound to it

def fault_model(models, cell, word, bit, value, out):
    source = pathlib.Path(models) / f"{cell}.v"
    try:
        text = source.read_text()
    except OSError as error:
        raise CheckFailed(f"no model of {cell}: {error}") from error
    width = re.search(r"^\s*output \[(\d+):0\] A_DOUT;", text, re.M)
    functional = re.search(r"^`ifdef FUNCTIONAL.*?$(.*?)^`else", text, re.M | re.S)
    if not width or not functional:
        raise CheckFailed(f"{source} has no port A output or no FUNCTIONAL branch")
    width = int(width.group(1)) + 1
    if not 0 <= bit < width or not 0 <= word < WORDS:
        raise CheckFailed(f"bit {bit} of word {word} is outside the {WORDS} x {width} array of {cell}")
    body, count = re.subn(r"\.A_DOUT\(A_DOUT\)", ".A_DOUT(A_DOUT_CORE)", functional.group(1))
    if count != 1:
        raise CheckFailed(f"the FUNCTIONAL branch of {source} connects A_DOUT {count} times")

    # the latched read address decides whether the output holds the faulty word
    mask = f"{width}'d1 << {bit}"
    stuck = f"A_DOUT_CORE | ({mask})" if value else f"A_DOUT_CORE & ~({mask})"
    body = f"""
    wire [{width - 1}:0] A_DOUT_CORE;
    reg stuck_word = 1'b0;
{body}
    always @(posedge (A_BIST_EN ? A_BIST_CLK : A_CLK))
        if (A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN))
            stuck_word <= (A_BIST_EN ? A_BIST_ADDR : A_ADDR) == 8'd{word};
    assign A_DOUT = stuck_word ? {stuck} : A_DOUT_CORE;

"""
    text = text[:functional.start(1)] + body + text[functional.end(1):]
    text, count = re.subn(rf"^module {cell}\b", f"module {cell}_stuck", text, flags=re.M)
    if count != 1:
        raise CheckFailed(f"{source} defines {cell} {count} times")
    out = pathlib.Path(out)
    out.write_text(f"// run-time copy of {source} written by {pathlib.Path(__file__).name}, "
                   f"bit {bit} of word {word} reads {value} on port A\n" + text)
    return out


def fault_netlist(netlist, instance, cell, out):
    text = pathlib.Path(netlist).read_text()
    pattern = re.compile(rf"^(\s*){cell} (\\{re.escape(instance)} )", re.M)
    text, count = pattern.subn(rf"\g<1>{cell}_stuck \g<2>", text)
    if count != 1:
        raise CheckFailed(f"the netlist holds {count} instances {instance} of {cell}")
    out = pathlib.Path(out)
    out.write_text(text)
    return out


# results

def read_results(text):
    runs = [RUN_LINE.match(line) for line in text.splitlines() if line.startswith("RUN ")]
    if len(runs) != 1 or not runs[0]:
        raise CheckFailed("the run line is missing or unread")
    run = runs[0]
    for register, value in (("MBIST_STATUS", run.group(2)), ("MBIST_FAIL", run.group(3))):
        if not re.fullmatch(r"[0-9a-f]{4}", value):
            raise CheckFailed(f"{register} reads {value} after the run")
    macros = {}
    for line in text.splitlines():
        if not line.startswith("MACRO "):
            continue
        match = MACRO_LINE.match(line)
        if not match:
            raise CheckFailed(f"unread macro line: {line}")
        fields = match.groups()
        index = int(fields[0])
        if fields[11] not in ("0", "1"):
            raise CheckFailed(f"the fail bit of {fields[1]} reads {fields[11]}")
        if index in macros:
            raise CheckFailed(f"macro {index} is reported twice")
        numbers = [int(value) for value in fields[2:10]]
        macros[index] = dict(zip(
            ("operations", "writes", "reads_a", "reads_b", "deviations", "wrong_reads", "unknown_reads", "cycles"),
            numbers))
        macros[index].update(instance=fields[1], time_ns=float(fields[10]), fail=fields[11] == "1")
    deviations = dict(re.findall(r"^DEVIATION (\d+) (.*)$", text, re.M))
    return float(run.group(1)), int(run.group(2), 16), int(run.group(3), 16), macros, deviations


def algorithm(macro):
    if macro["operations"] == WRITES + READS and macro["deviations"] == 0 and macro["writes"] == WRITES and \
            macro["reads_a"] + macro["reads_b"] == READS:
        return "March C-"
    return f"other ({macro['deviations']} deviations)"


def table(netlist, cells, run_cycles, status, fail_bits, macros, period):
    head = ("bit", "instance", "macro", "algorithm", "writes", "reads A", "reads B", "cycles", "time (us)",
            "wrong reads", "result")
    rows = []
    for index, name in enumerate(MACROS):
        macro = macros[index]
        rows.append((str(index), name, cells[name], algorithm(macro), str(macro["writes"]), str(macro["reads_a"]),
                     str(macro["reads_b"]), str(macro["cycles"]), f"{macro['time_ns'] / 1000:.2f}",
                     str(macro["wrong_reads"] + macro["unknown_reads"]), "fail" if macro["fail"] else "pass"))
    widths = [max(len(row[column]) for row in rows + [head]) for column in range(len(head))]
    lines = [f"MBIST of {netlist}, core clock {period} ns ({1000 / period:.1f} MHz)", ""]
    for row in [head] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += ["", f"START to the done interrupt: {run_cycles:.1f} cycles ({run_cycles * period / 1000:.2f} us), "
                  f"MBIST_STATUS 0x{status:04x}, MBIST_FAIL 0x{fail_bits:04x}"]
    return lines


def check(args):
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = work / "report.txt"
    report.unlink(missing_ok=True)
    cells = netlist_macros(args.netlist)
    if set(cells) != set(MACROS):
        missing = sorted(set(MACROS) - set(cells))
        extra = sorted(set(cells) - set(MACROS))
        raise CheckFailed(f"the netlist's macros differ from the collar list: missing {missing}, not listed {extra}")

    netlist = args.netlist
    extra_models = []
    expected = set()
    if args.fault:
        if args.fault not in cells:
            raise CheckFailed(f"no macro {args.fault} in the netlist")
        cell = cells[args.fault]
        model = fault_model(args.sram_models, cell, args.fault_word, args.fault_bit, args.fault_value,
                            work / f"{cell}_stuck.v")
        netlist = fault_netlist(args.netlist, args.fault, cell, work / "netlist_fault.v")
        extra_models = ["-v", model]
        expected = {args.fault}
        print(f"  fault: bit {args.fault_bit} of word {args.fault_word} of {args.fault} reads {args.fault_value} "
              f"on port A, model {model}")

    if args.log:
        status, text = 0, pathlib.Path(args.log).read_text(errors="replace")
    else:
        plusargs = ([f"+chip_id={args.chip_id}"] if args.chip_id else []) + [f"+period_ns={args.period}"]
        status, text = simulate(args.simulator, extra_models + [CHECKS / "mbist_tb.sv", netlist] + plusargs,
                                work / "mbist.log", args.time_limit)
    errors = error_lines(text)
    if status != 0 or errors or not re.search(r"^MBIST BENCH DONE$", text, re.M):
        for line in errors:
            print(f"  bench: {line.strip()}")
        raise CheckFailed(f"the bench did not finish cleanly, exit {status}")
    run_cycles, mbist_status, fail_bits, macros, deviations = read_results(text)
    missing = [name for index, name in enumerate(MACROS) if index not in macros]
    if missing:
        raise CheckFailed(f"no result for {', '.join(missing)}")
    extra = sorted(set(macros) - set(range(len(MACROS))))
    if extra:
        raise CheckFailed(f"results for macros {extra} beyond the {len(MACROS)} collars")

    lines = table(args.netlist, cells, run_cycles, mbist_status, fail_bits, macros, args.period)
    if args.fault:
        lines.insert(1, f"with bit {args.fault_bit} of word {args.fault_word} of {args.fault} reading {args.fault_value} "
                        f"on port A, from the model copy {model} bound to that instance alone")
    faults = []
    for index, name in enumerate(MACROS):
        macro = macros[index]
        if macro["instance"] != name:
            faults.append(f"bit {index} is reported as {macro['instance']}, not {name}")
        if algorithm(macro) != "March C-":
            first = deviations.get(str(index))
            faults.append(f"{name} saw {macro['operations']} operations, not March C-" + (f", {first}" if first else ""))
        if macro["unknown_reads"]:
            faults.append(f"{name} gave {macro['unknown_reads']} unknown reads")
        if macro["fail"] != (macro["wrong_reads"] > 0):
            faults.append(f"{name}: the chip reports {'fail' if macro['fail'] else 'pass'}, "
                          f"the bench saw {macro['wrong_reads']} wrong reads")
        if bool(fail_bits >> index & 1) != macro["fail"]:
            faults.append(f"{name}: the table's result differs from bit {index} of MBIST_FAIL")
    if fail_bits >> len(MACROS):
        faults.append(f"MBIST_FAIL 0x{fail_bits:04x} sets bits beyond the {len(MACROS)} macros")
    if (mbist_status & 0x7) != (0x6 if fail_bits else 0x2):
        faults.append(f"MBIST_STATUS 0x{mbist_status:04x} after the run, with MBIST_FAIL 0x{fail_bits:04x}")
    if not RUN_CYCLES <= run_cycles <= RUN_CYCLES + RUN_LATENCY:
        faults.append(f"the run took {run_cycles:.1f} cycles to the done interrupt, "
                      f"not {RUN_CYCLES} to {RUN_CYCLES + RUN_LATENCY}")

    failing = {name for index, name in enumerate(MACROS) if macros[index]["fail"]}
    if failing != expected:
        faults.append(f"failing macros {sorted(failing) or 'none'}, expected {sorted(expected) or 'none'}")
    if args.fault and not macros[MACROS.index(args.fault)]["wrong_reads"]:
        faults.append(f"the stuck bit never reached a read of {args.fault}")

    verdict = "PASS" if not faults else "FAIL"
    lines += [f"faults: {fault}" for fault in faults]
    lines.append(f"verdict: {verdict}, {len(MACROS) - len(failing)} of {len(MACROS)} macros pass"
                 + (f", {args.fault} expected to fail" if args.fault else ""))
    report.write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"  {line}" if line else "")
    if faults:
        raise CheckFailed(f"{len(faults)} faults, the first: {faults[0]}")
    if args.fault:
        return f"the stuck bit fails {args.fault} alone, table in {report}"
    return f"{len(MACROS)} macros pass March C- in {run_cycles:.0f} cycles, table in {report}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="the simulator's command line up to the sources")
    parser.add_argument("--time-limit", type=float, default=300.0, help="seconds for the simulation")
    parser.add_argument("--log", help="read the results from this log instead of simulating")
    parser.add_argument("--fault", help="instance of the macro whose model gets a stuck bit")
    parser.add_argument("--fault-word", type=int, default=0)
    parser.add_argument("--fault-bit", type=int, default=0)
    parser.add_argument("--fault-value", type=int, choices=(0, 1), default=1)
    parser.add_argument("--period", type=float, default=7.5, help="core clock period in ns")
    parser.add_argument("--chip-id", help="the ID that the chip must read, in hex, if not the bench's")
    parser.add_argument("--sram-models", help="folder of the kit's SRAM models, for the fault copy")
    args = parser.parse_args()
    if args.fault and not args.sram_models:
        parser.error("--fault needs --sram-models")

    name = "mbist fault" if args.fault else "mbist"
    if not pathlib.Path(args.netlist).is_file():
        print(f"{name}: FAIL, no netlist at {args.netlist}")
        return 1
    try:
        summary = check(args)
    except CheckFailed as error:
        print(f"{name}: FAIL, {error}")
        return 1
    print(f"{name}: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
