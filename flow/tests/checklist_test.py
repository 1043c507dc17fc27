#!/usr/bin/env python3
"""The checklist must pass a good set of inputs and fail each bad one, with the fault named."""
import argparse
import copy
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys

FLOW = pathlib.Path(__file__).resolve().parent.parent
SIDES = ("west", "east", "north", "south")
PADS = {
    "west": ["in"] * 13 + ["VDD", "VSS", "IOVDD"],
    "east": ["VSS", "VDD", "IOVSS", "IOVDD"] + ["out"] * 12,
    "north": ["IOVSS", "VDD", "in", "in", "IOVDD", "VSS", "in", "in", "IOVSS", "in", "out", "VDD", "out", "VSS",
              "IOVDD", "IOVSS"],
    "south": ["IOVDD", "in", "in", "VDD", "in", "in", "IOVSS", "in", "in", "IOVDD", "VSS", "out", "out", "IOVSS",
              "out", "out"],
}
DENSITY = [("Activ", 39.98, "Min = 35.00%,  Max = 55.00%"), ("GatPoly", 16.95, "Min = 15.00%"),
           ("Metal1", 40.84, "Min = 35.00%,  Max = 60.00%"), ("Metal2", 39.71, "Min = 35.00%,  Max = 60.00%"),
           ("Metal3", 50.40, "Min = 35.00%,  Max = 60.00%"), ("Metal4", 51.81, "Min = 35.00%,  Max = 60.00%"),
           ("Metal5", 50.18, "Min = 35.00%,  Max = 60.00%"), ("TopMetal1", 40.50, "Min = 25.00%,  Max = 70.00%"),
           ("TopMetal2", 36.22, "Min = 25.00%,  Max = 70.00%"), ("LBE", 0.00, "Max = 20.00%")]


# inputs of a finished chip, small

def check(items, notes=(), status="pass", figures=None):
    return {"status": status, "items": [{"name": name, "status": status, "text": text} for name, text in items],
            "figures": figures or {}, "notes": list(notes)}


def signoff_report(extra_rules=False):
    figures = {"die_width_um": 2868.0, "die_height_um": 2868.0, "drc_violations": 0, "wire_length_um": 6.1e6,
               "wire_length_Metal1_um": 0.0, "wire_length_Metal2_um": 1.4e6, "wire_length_Metal3_um": 1.8e6,
               "wire_length_Metal4_um": 1.5e6, "wire_length_Metal5_um": 1.5e6, "wire_length_TopMetal1_um": 0.0,
               "wire_length_TopMetal2_um": 0.0}
    drc_notes = ["not counted: 841 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2)"]
    if not extra_rules:
        drc_notes.append("the kit's extra rules were not run: decks.extra_rules is false in a design of over "
                         "10,000 cells")
    rules = 612 if extra_rules else 591
    return {
        "verdict": "PASS", "top": "chip", "figures": figures, "inputs": {},
        "checks": {
            "antenna": check([("nets", "0 nets break an antenna rule")],
                             ["not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70"]),
            "drc": check([("deck", f"ran {rules} KLayout rules, density; markers in drc")], drc_notes,
                         figures={"drc_violations": {"value": 0}}),
            "lvs": check([("opens", "0 opens"), ("shorts", "0 shorts"),
                          ("top/chip", "compared 301264 instances, 104983 nets and 46 ports")],
                         ["black boxes, not checked inside: bondpad_70x70"]),
            "routing": check([("top_layer", "0 nets above Metal5"), ("top_supply_layer", "0 nets above TopMetal2")]),
        },
    }


def density_table(rows=DENSITY):
    stamp = "2026-12-23 00:40:03 +0000: Memory Usage (1567988K) : "
    lines = ["Density Report", "Total Area     = 8225424.00 um^2"]
    for layer, value, limits in rows:
        lines.append(f"{layer:10s} Density % = {value:5.2f}%  [{limits}]")
    return "".join(stamp + line + "\n" for line in lines)


def findings(summary, ok_lines, failures=(), status=None):
    lines = [summary] + [f"ok    {line}" for line in ok_lines] + [f"FAIL  {line}" for line in failures]
    lines.append(f"{len(ok_lines)} passed, {len(failures)} failed")
    lines.append(f"exit {status if status is not None else (1 if failures else 0)}")
    return "\n".join(lines) + "\n"


def floorplan_findings(failures=()):
    ok_lines = ["utilization at start of placement 51.4 % (target 52 % +- 1.0)"]
    for side in SIDES:
        for slot, kind in enumerate(PADS[side], 1):
            name = f"{kind}_{side}{slot}" if kind in ("in", "out") else kind
            ok_lines.append(f"{side} {slot}: {name}" + (f" on u_pad_{side[0]}{slot:02d}" if kind in ("in", "out") else ""))
    return findings("", ok_lines, failures).lstrip("\n")


def good_inputs():
    return {
        "report": signoff_report(),
        "extra": None,
        "density": density_table(),
        "seal_ring": findings("", ["EdgeSeal.boundary: the die, 2,868.0 x 2,868.0 um",
                                   "Metal3: one closed ring, 47,029.9 um2, 32.2 um inside the die edge"]).replace(
            "\n2 passed", "\nseal ring on 18 layers, each closed around the core, 25.0 to 34.2 um inside a die of "
                          "2,868.0 x 2,868.0 um\n2 passed").lstrip("\n"),
        "decap": findings("1936946 row sites: 990478 under 149263 decap cells, 64797 free (43779 fill cells); "
                          "the smallest decap (sg13g2_decap_4) takes 4 sites",
                          ["149263 decap cells", "no free run of 4 sites or more"]),
        "spares": findings("1134 spare cells in 81 groups (0 drive other logic), 81 squares of 250 um need one, "
                           "core 2147.0 x 2147.0 um",
                           ["1134 cells match spare_*", "81 groups of 14 cells each",
                            "every one of 81 squares of 250 um holds a group"]),
        "floorplan": floorplan_findings(),
        "def": "DESIGN chip ;\nEND DESIGN\n",
        "gds": b"\x00\x06\x00\x02\x02\x58",
    }


def write_case(folder, inputs):
    """Files as the flow and the sign-off run lay them out. The run's report lists the DEF and GDS it judged."""
    shutil.rmtree(folder, ignore_errors=True)
    for sub in ("signoff/drc", "final", "gds", "layout"):
        (folder / sub).mkdir(parents=True)
    (folder / "final/chip.def").write_text(inputs["def"])
    (folder / "gds/chip.gds").write_bytes(inputs["gds"])
    digests = {"final/chip.def": hashlib.sha256(good_inputs()["def"].encode()).hexdigest(),
               "gds/chip.gds": hashlib.sha256(good_inputs()["gds"]).hexdigest()}
    for name, content in (("report", inputs["report"]), ("extra", inputs["extra"])):
        if content is None:
            continue
        content.setdefault("inputs", {}).update(digests)
        target = folder / ("signoff/report.json" if name == "report" else "extra/report.json")
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(json.dumps(content))
    if inputs["density"] is not None:
        (folder / "signoff/drc/density.log").write_text(inputs["density"])
    for name in ("decap", "spares", "floorplan", "seal_ring"):
        if inputs[name] is not None:
            (folder / f"layout/{name}.txt").write_text(inputs[name])


class Cases:
    def __init__(self, work):
        self.work = work
        self.failures = []
        self.count = 0

    def run(self, label, change, expected_status, expected_text, options=None):
        self.count += 1
        inputs = copy.deepcopy(good_inputs())
        change(inputs)
        folder = self.work / re.sub(r"\W+", "_", label).strip("_")
        write_case(folder, inputs)
        arguments = {"--report": "signoff/report.json", "--def": "final/chip.def", "--gds": "gds/chip.gds",
                     "--layout-checks": "layout", "--density": "signoff/drc/density.log",
                     "--extra-drc": "extra" if inputs["extra"] is not None else "", "--run": "8",
                     "-o": "checklist.rst"}
        arguments.update(options or {})
        command = [sys.executable, FLOW / "checklist.py"] + [str(part) for pair in arguments.items() for part in pair]
        result = subprocess.run(command, capture_output=True, text=True, cwd=folder)
        output = result.stdout + result.stderr
        table = folder / "checklist.rst"
        if table.exists():
            output += table.read_text()
        last = [line for line in result.stdout.splitlines() if line.startswith("checklist:")]
        last = last[-1] if last else (output.strip().splitlines() or ["(no output)"])[-1]
        faults = []
        if result.returncode != expected_status:
            faults.append(f"exit {result.returncode}, expected {expected_status}")
        if not re.search(expected_text, output):
            faults.append(f"nothing matches '{expected_text}'")
        if expected_status == 2 and table.exists():
            faults.append("a table was written from unread inputs")
        if faults:
            self.failures.append(label)
            print(f"FAIL  {label}: {'; '.join(faults)}\n      {last}")
        else:
            print(f"ok    {label}: exit {result.returncode}, {last}")


def report_change(check_name, function):
    def change(inputs):
        function(inputs["report"]["checks"][check_name])
    return change


def set_item(name, text, status=None):
    def function(check_record):
        for entry in check_record["items"]:
            if entry["name"] == name:
                entry["text"] = text
        if status:
            check_record["status"] = status
    return function


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="scratch folder")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    cases = Cases(work)

    def extra_run(inputs, **changes):
        inputs["extra"] = signoff_report(extra_rules=True)
        inputs["extra"]["checks"] = {"drc": inputs["extra"]["checks"]["drc"]}
        for key, value in changes.items():
            inputs["extra"]["checks"]["drc"][key] = value

    # good inputs
    cases.run("good inputs, extra rules not yet run", lambda inputs: None, 0,
              r"(?s)0 nets over an antenna rule.*one closed ring on each of its 18 layers, 25.0 to 34.2 um.*not yet run"
              r".*64 slots as the interface specification")
    cases.run("good inputs with the extra-rule run", extra_run, 0, r"met +DRC, the kit's extra rules: 0 violations of 612")
    cases.run("extra-rule run of an earlier run", extra_run, 0,
              r"0 violations of 612 rules, from the DRC of run 7 on the same GDS \(the same SHA-256\)\n +- sign-off "
              r"``drc`` with the extra rules\n +- run 7\n", {"--extra-drc-run": "7"})
    cases.run("no density table given", lambda inputs: None, 0, r"no density table of this GDS",
              {"--density": ""})

    # missing or unread inputs
    cases.run("no sign-off report", lambda inputs: inputs.update(report=None), 2, r"no sign-off report at")
    cases.run("report without the antenna check",
              lambda inputs: inputs["report"]["checks"].pop("antenna"), 2, r"no antenna check")
    cases.run("antenna item in other words", report_change("antenna", set_item("nets", "no antenna faults")), 2,
              r"antenna/nets unread")
    cases.run("LVS check without a verdict", report_change("lvs", lambda record: record.update(status="n/a")), 2,
              r"the lvs check has no verdict")
    cases.run("DEF changed after the sign-off run", lambda inputs: inputs.update({"def": "DESIGN other ;\n"}), 2,
              r"is not the DEF that .* judged")
    cases.run("no seal-ring findings", lambda inputs: inputs.update(seal_ring=None), 2, r"no seal_ring findings at")
    cases.run("seal ring on another die",
              lambda inputs: inputs.update(seal_ring=inputs["seal_ring"].replace("die of 2,868.0", "die of 2,000.0")),
              2, r"a die of 2,000.0 x 2,868.0 um, the sign-off run's is 2868.0 x 2868.0 um")
    cases.run("decap findings cut short",
              lambda inputs: inputs.update(decap=inputs["decap"].split("ok ")[0]), 2, r"no exit code at the end")
    cases.run("floorplan check that could not read its layout",
              lambda inputs: inputs.update(floorplan="layout_floorplan: can't read the inputs: no DIEAREA\nexit 2\n"),
              2, r"the floorplan check did not run to its end")
    cases.run("spares findings without the exit code line",
              lambda inputs: inputs.update(spares=inputs["spares"].replace("exit 0\n", "")), 2,
              r"spares.txt: no exit code")
    cases.run("density table without Metal3",
              lambda inputs: inputs.update(density=density_table([r for r in DENSITY if r[0] != "Metal3"])), 2,
              r"no density of Metal3")
    cases.run("density line unread",
              lambda inputs: inputs.update(density=inputs["density"].replace("Metal4     Density % = 51.81%",
                                                                             "Metal4     Density % = n/a")), 2,
              r"unread density line")
    cases.run("density table given but absent", lambda inputs: inputs.update(density=None), 2, r"no density table at")
    cases.run("extra-rule folder without its report", lambda inputs: inputs.update(extra=None), 2,
              r"no sign-off report at extra/report.json", {"--extra-drc": "extra"})
    cases.run("extra-rule run that left the extra rules out",
              lambda inputs: extra_run(inputs, notes=["the kit's extra rules were not run: decks.extra_rules is false"]),
              2, r"left the extra rules out")

    # items that fail
    cases.run("seal ring broken on Metal3",
              lambda inputs: inputs.update(seal_ring=findings("", ["EdgeSeal.boundary: the die, 2,868.0 x 2,868.0 um"],
                                                              ["Metal3: the ring is not closed (0 holes)"]).lstrip("\n")),
              1, r"failed +seal ring: 1 findings failed, among them Metal3: the ring is not closed")
    cases.run("antenna violations",
              report_change("antenna", set_item("nets", "3 nets break an antenna rule", "fail")), 1,
              r"failed +antenna: 3 nets over an antenna rule")
    cases.run("spare square left empty",
              lambda inputs: inputs.update(spares=findings(
                  "1120 spare cells in 80 groups (0 drive other logic), 81 squares of 250 um need one, "
                  "core 2147.0 x 2147.0 um", ["1120 cells match spare_*"],
                  ["1 of 81 squares of 250 um hold no spare group, such as (1750, 0)"])), 1,
              r"1 findings failed, among them 1 of 81 squares")
    cases.run("density below the deck's minimum",
              lambda inputs: inputs.update(density=inputs["density"].replace("Metal2     Density % = 39.71%",
                                                                             "Metal2     Density % = 31.02%")), 1,
              r"with Metal2 outside the deck's limits")
    def extra_violations(inputs):
        extra_run(inputs, status="fail")
        inputs["extra"]["figures"]["drc_violations"] = 12

    cases.run("extra-rule run with violations", extra_violations, 1, r"failed +DRC, the kit's extra rules: 12 violations")
    cases.run("pad slot taken by another pad",
              lambda inputs: inputs.update(floorplan=floorplan_findings(
                  ["west slot 4: sym_data[0]'s pad is u_pad_w04, the slot holds u_pad_w05"])), 1,
              r"1 findings failed, among them west slot 4")

    print(f"{cases.count - len(cases.failures)} passed, {len(cases.failures)} failed")
    return 1 if cases.failures else 0


if __name__ == "__main__":
    sys.exit(main())
