#!/usr/bin/env python3
"""Tapeout checklist of the finished chip as an RST table, from the sign-off run's report, the kit's
density table and the findings of the layout checks.

Exit 0 when every item that ran is met, 1 when one failed, 2 when an input is missing or unread.
"""
import argparse
import hashlib
import json
import os
import pathlib
import re
import sys
import textwrap

DENSITY_LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
SUPPLY_PADS = ("VDD", "VSS", "IOVDD", "IOVSS")
SIDES = ("west", "east", "north", "south")
EXTRA_LEFT_OUT = "extra rules were not run"


class Unreadable(Exception):
    pass


def read_text(path, what):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"no {what} at {path}: {error.strerror}") from error


def read_report(path):
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: not JSON: {error}") from error
    for key in ("verdict", "checks", "figures", "inputs"):
        if key not in report:
            raise Unreadable(f"{path}: no {key}")
    report["path"] = path
    return report


def same_file(report, path, kind):
    """The report must have judged this very file, or the table would mix two layouts."""
    name = os.path.normpath(os.path.relpath(path))
    listed = report["inputs"].get(name)
    if listed is None:
        raise Unreadable(f"{report['path']}: the run lists no {kind} {name}")
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 24), b""):
                digest.update(block)
    except OSError as error:
        raise Unreadable(f"no {kind} at {path}: {error.strerror}") from error
    if digest.hexdigest() != listed:
        raise Unreadable(f"{path} is not the {kind} that {report['path']} judged")


def check_of(report, name):
    check = report["checks"].get(name)
    if check is None:
        raise Unreadable(f"{report['path']}: no {name} check")
    if check.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{report['path']}: the {name} check has no verdict ({check.get('status')})")
    return check


def item(report, check_name, name, pattern):
    for entry in check_of(report, check_name)["items"]:
        if entry["name"] == name:
            match = re.match(pattern, entry["text"])
            if not match:
                raise Unreadable(f"{report['path']}: {check_name}/{name} unread: {entry['text']}")
            return match.groups()
    raise Unreadable(f"{report['path']}: the {check_name} check has no item {name}")


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{report['path']}: no figure {name}")
    return value


def note(report, check_name, pattern):
    for text in check_of(report, check_name).get("notes", []):
        match = re.search(pattern, text)
        if match:
            return match
    return None


def passed(report, check_name):
    return check_of(report, check_name)["status"] == "pass"


def joined(names):
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def row(item_name, text, check, state, run):
    return {"item": item_name, "figure": text, "check": check, "state": state, "run": run}


def state_of(good):
    return "met" if good else "failed"


# sign-off items

def antenna_row(report, run):
    (count,) = item(report, "antenna", "nets", r"(\d+) nets break an antenna rule")
    text = f"{count} nets over an antenna rule"
    left_out = note(report, "antenna", r"not checked, for want of \S+ in the LEF: the inputs of (.+)$")
    if left_out:
        text += (f". The inputs of {joined(left_out.group(1).split(', '))} are not checked, since their LEF gives "
                 "no gate area.")
    return row("antenna", text, "sign-off ``antenna``", state_of(passed(report, "antenna") and count == "0"), run)


def drc_row(report, run):
    violations = figure(report, "drc_violations")
    rules, extras = item(report, "drc", "deck", r"ran (\d+) KLayout rules((?:, [a-z ]+)*)")
    text = f"{violations:.0f} violations of {rules} rules"
    if "density" in extras:
        text += ", density rules included"
    boxes = note(report, "drc", r"not counted: (\d+) markers inside black boxes")
    if boxes:
        text += (f". {int(boxes.group(1)):,} markers inside the kit's pad and bond-pad cells, where a bond pad meets "
                 "its pad, are not counted.")
    good = passed(report, "drc") and violations == 0
    return row("DRC, the kit's main rules", text, "sign-off ``drc``", state_of(good), run)


def extra_drc_row(folder, report, gds, run, extra_run=""):
    name = "DRC, the kit's extra rules"
    if not folder:
        text = "left out of the whole sign-off run"
        if note(report, "drc", EXTRA_LEFT_OUT):
            text += ", since they take over an hour at this size"
        return row(name, text + ". They run apart on the same GDS.", "sign-off ``drc`` with the extra rules",
                   "not yet run", "")
    extra = read_report(os.path.join(folder, "report.json"))
    same_file(extra, gds, "GDS")
    if note(extra, "drc", EXTRA_LEFT_OUT):
        raise Unreadable(f"{extra['path']}: this DRC run left the extra rules out")
    violations = figure(extra, "drc_violations")
    (rules,) = item(extra, "drc", "deck", r"ran (\d+) KLayout rules")
    good = passed(extra, "drc") and violations == 0
    text = f"{violations:.0f} violations of {rules} rules"
    if extra_run and extra_run != run:
        text += f", from the DRC of {extra_run} on the same GDS (the same SHA-256)"
    return row(name, text, "sign-off ``drc`` with the extra rules", state_of(good), extra_run or run)


def lvs_row(report, top, run):
    (opens,) = item(report, "lvs", "opens", r"(\d+) opens")
    (shorts,) = item(report, "lvs", "shorts", r"(\d+) shorts")
    instances, nets, ports = item(report, "lvs", f"top/{top}", r"compared (\d+) instances, (\d+) nets and (\d+) ports")
    text = (f"matches the netlist over {int(instances):,} instances, {int(nets):,} nets and {ports} ports, "
            f"with {opens} opens and {shorts} shorts")
    if note(report, "lvs", r"black boxes, not checked inside"):
        text += ". The kit's macros, pads and bond pads are compared at their pins."
    good = passed(report, "lvs") and opens == "0" and shorts == "0"
    return row("LVS", text, "sign-off ``lvs``", state_of(good), run)


def layers_row(report, run):
    signals, top = item(report, "routing", "top_layer", r"(\d+) nets above (\S+)")
    supplies, top_supply = item(report, "routing", "top_supply_layer", r"(\d+) nets above (\S+)")
    used = [name[len("wire_length_"):-len("_um")] for name, value in report["figures"].items()
            if re.fullmatch(r"wire_length_\w+_um", name) and isinstance(value, (int, float)) and value > 0]
    if not used:
        raise Unreadable(f"{report['path']}: no wire length by layer")
    text = (f"signal wires on {joined(used)}, with {signals} nets above {top} and {supplies} supply nets "
            f"above {top_supply}")
    good = passed(report, "routing") and signals == "0" and supplies == "0"
    return row("signal and supply layers", text, "sign-off ``routing``", state_of(good), run)


# the kit's density table

def density_row(path, run):
    name = "density fill, every layer"
    check = "the kit's density deck"
    if not path:
        return row(name, "no density table of this GDS was given", check, "not yet run", "")
    text = read_text(path, "density table")
    if "Density Report" not in text:
        raise Unreadable(f"{path}: no density report")
    found = {}
    for line in text.splitlines():
        if "Density %" not in line:
            continue
        match = re.search(r"(\w+)\s+Density % =\s*([\d.]+)%\s*\[([^]]*)\]", line)
        if not match:
            raise Unreadable(f"{path}: unread density line: {line.strip()}")
        limits = dict(re.findall(r"(Min|Max) = ([\d.]+)%", match.group(3)))
        if not limits:
            raise Unreadable(f"{path}: no limits in: {line.strip()}")
        found[match.group(1)] = (float(match.group(2)), limits)
    missing = [layer for layer in DENSITY_LAYERS if layer not in found]
    if missing:
        raise Unreadable(f"{path}: no density of {', '.join(missing)}")
    outside = [layer for layer in DENSITY_LAYERS
               if found[layer][0] < float(found[layer][1].get("Min", 0.0))
               or found[layer][0] > float(found[layer][1].get("Max", 100.0))]
    text = "over the die " + ", ".join(f"{layer} {found[layer][0]:.2f} %" for layer in DENSITY_LAYERS)
    text += f", with {joined(outside)} outside the deck's limits" if outside else ", each within the deck's limits"
    return row(name, text, check, state_of(not outside), run)


# layout checks, each file the check's findings followed by its exit code

def read_findings(folder, name):
    path = os.path.join(folder, f"{name}.txt")
    lines = read_text(path, f"{name} findings").splitlines()
    lines = [line for line in lines if line.strip()]
    exit_line = re.fullmatch(r"exit (\d+)", lines[-1]) if lines else None
    if not exit_line:
        raise Unreadable(f"{path}: no exit code at the end")
    summary = [re.fullmatch(r"(\d+) passed, (\d+) failed", line) for line in lines]
    summary = [match for match in summary if match]
    if int(exit_line.group(1)) > 1 or not summary:
        raise Unreadable(f"{path}: the {name} check did not run to its end: {lines[0]}")
    failed = int(summary[-1].group(2))
    if (failed == 0) != (exit_line.group(1) == "0"):
        raise Unreadable(f"{path}: exit {exit_line.group(1)} with {failed} failed")
    return {"path": path, "lines": lines, "failed": failed,
            "failures": [line[6:] for line in lines if line.startswith("FAIL  ")]}


def line_of(findings, pattern):
    for line in findings["lines"]:
        match = re.fullmatch(pattern, line)
        if match:
            return match.groups()
    raise Unreadable(f"{findings['path']}: no line like {pattern}")


def failure_text(findings, text):
    if findings["failed"]:
        first = findings["failures"][0] if findings["failures"] else "none listed"
        return f"{findings['failed']} findings failed, among them {first}"
    return text


def decap_row(folder, run):
    findings = read_findings(folder, "decap")
    total, under, cells, free, _, smallest, width = line_of(
        findings, r"(\d+) row sites: (\d+) under (\d+) decap cells, (\d+) free \((\d+) fill cells\); "
                  r"the smallest decap \((\S+)\) takes (\d+) sites")
    text = (f"{int(cells):,} decap cells on {int(under):,} of {int(total):,} row sites. No free run of {width} sites "
            f"({smallest}) or more is left, and {int(free):,} sites lie free in narrower runs.")
    return row("decap in free row sites", failure_text(findings, text), "own ``check-decap``",
               state_of(not findings["failed"]), run)


def spares_row(folder, run):
    findings = read_findings(folder, "spares")
    cells, groups, spent, needed, square, _, _ = line_of(
        findings, r"(\d+) spare cells in (\d+) groups \((\d+) drive other logic\), (\d+) squares of (\d+) um "
                  r"need one, core ([\d.]+) x ([\d.]+) um")
    text = ""
    if not findings["failed"]:
        (size,) = line_of(findings, rf"ok    {groups} groups of (\d+) cells each")
        text = (f"{groups} groups of {size} cells ({int(cells):,} in all), one in each of the {needed} squares of "
                f"{square} um that hold rows, and {spent} of the groups {'drives' if spent == '1' else 'drive'} other logic")
    return row(f"one spare group per {square} um square", failure_text(findings, text), "own ``check-spares``",
               state_of(not findings["failed"]), run)


def pads_row(folder, run):
    findings = read_findings(folder, "floorplan")
    slots = {}
    for line in findings["lines"]:
        match = re.fullmatch(rf"ok    ({'|'.join(SIDES)}) (\d+): (\S+)(?: on \S+)?", line)
        if match:
            slots[(match.group(1), int(match.group(2)))] = match.group(3)
    if not slots and not findings["failed"]:
        raise Unreadable(f"{findings['path']}: no pad slot listed")
    counts = {name: sum(1 for pad in slots.values() if pad == name) for name in SUPPLY_PADS}
    signals = len(slots) - sum(counts.values())
    text = (f"{len(slots)} slots as the interface specification gives them, with {signals} signal pads, "
            + joined([f"{counts[name]} {name}" for name in SUPPLY_PADS]))
    return row("pad slots and supply pads", failure_text(findings, text), "own ``check-final-floorplan``",
               state_of(not findings["failed"]), run)


def seal_ring_row(folder, report, run):
    findings = read_findings(folder, "seal_ring")
    text = ""
    if not findings["failed"]:
        layers, near, far, width, height = line_of(
            findings, r"seal ring on (\d+) layers, each closed around the core, ([\d.]+) to ([\d.]+) um inside a die "
                      r"of ([\d,.]+) x ([\d,.]+) um")
        die = (figure(report, "die_width_um"), figure(report, "die_height_um"))
        if (float(width.replace(",", "")), float(height.replace(",", ""))) != die:
            raise Unreadable(f"{findings['path']}: a die of {width} x {height} um, the sign-off run's is "
                             f"{die[0]} x {die[1]} um")
        text = (f"one closed ring on each of its {layers} layers, {near} to {far} um inside the die edge, around "
                f"the core, and the die's boundary on EdgeSeal. The sign-off DRC holds its shapes to the kit's "
                "seal-ring rules.")
    return row("seal ring", failure_text(findings, text), "own ``check-seal-ring``",
               state_of(not findings["failed"]), run)


# table

def cell(text, first):
    lead = "   * - " if first else "     - "
    return textwrap.fill(text, width=110, initial_indent=lead, subsequent_indent=" " * 7,
                         break_long_words=False, break_on_hyphens=False)


def table(rows, run):
    lines = [f".. Generated by flow/checklist.py (make checklist) from run {run}. Do not edit, since",
             ".. make doc-checklist writes it again.",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             "   :widths: 16 50 16 6 12",
             ""]
    for entry in [{"item": "item", "figure": "figure", "check": "check", "run": "run", "state": "state"}] + rows:
        lines.append(cell(entry["item"], True))
        for key in ("figure", "check", "run", "state"):
            lines.append(cell(entry[key] or "none", False))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF that the run judged")
    parser.add_argument("--gds", required=True, help="the GDS that the run judged")
    parser.add_argument("--layout-checks", required=True, help="folder of the decap, spares, floorplan and seal-ring findings")
    parser.add_argument("--density", default="", help="the kit's density table of the GDS, empty when not yet run")
    parser.add_argument("--extra-drc", default="", help="a sign-off run folder of the extra rules, empty when not yet run")
    parser.add_argument("--extra-drc-run", default="",
                        help="the number of the run that made the extra-rule DRC, when it is not --run")
    parser.add_argument("--run", required=True, help="the run's number")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # a table left from an earlier run must not outlive a failed read
    pathlib.Path(args.output).unlink(missing_ok=True)
    run = f"run {args.run}"
    try:
        report = read_report(args.report)
        same_file(report, args.layout, "DEF")
        same_file(report, args.gds, "GDS")
        rows = [
            antenna_row(report, run),
            seal_ring_row(args.layout_checks, report, run),
            density_row(args.density, run),
            decap_row(args.layout_checks, run),
            spares_row(args.layout_checks, run),
            drc_row(report, run),
            extra_drc_row(args.extra_drc, report, args.gds, run, f"run {args.extra_drc_run}" if args.extra_drc_run else ""),
            lvs_row(report, report.get("top", ""), run),
            pads_row(args.layout_checks, run),
            layers_row(report, run),
        ]
    except Unreadable as error:
        print(f"checklist: FAIL, {error}")
        return 2

    pathlib.Path(args.output).write_text(table(rows, args.run))
    for entry in rows:
        print(f"{entry['state']:12s}  {entry['item']}: {entry['figure']}")
    failed = [entry["item"] for entry in rows if entry["state"] == "failed"]
    open_items = [entry["item"] for entry in rows if entry["state"] in ("not yet run", "not checked")]
    verdict = f"FAIL, {', '.join(failed)}" if failed else "PASS"
    print(f"checklist: {verdict}, {len(rows) - len(failed) - len(open_items)} met, {len(failed)} failed, "
          f"{len(open_items)} not run or not checked, written to {args.output}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
