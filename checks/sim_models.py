#!/usr/bin/env python3
"""Write a run-time copy of the kit's cell models in which every flip-flop's outputs change 0.1 ns
after its clock edge, for the netlist simulations that run without timing.

With all cells at zero delay, a flop deeper in the clock tree than the flop before it in a chain
sees its data change in the same time step as its clock, and takes the new value."""
import argparse
import pathlib
import re
import sys

OUTPUT = re.compile(r"^(\s*)(buf|not)(\s*)\((Q|Q_N),(\s*int_fwire_IQ\);)", re.M)
MODULE = re.compile(r"^module\s+(\w+)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", help="the kit's cell models")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--delay", default="0.1", help="output delay of a flop, in the models' time unit")
    parser.add_argument("--flops", default=r"sg13g2_s?df\w*", help="pattern of the flop cells")
    args = parser.parse_args()

    text = pathlib.Path(args.models).read_text()
    starts = [match.start() for match in MODULE.finditer(text)] + [len(text)]
    flops = re.compile(args.flops)
    pieces = [text[:starts[0]]]
    changed = 0
    for begin, end in zip(starts, starts[1:]):
        body = text[begin:end]
        name = MODULE.match(body).group(1)
        if flops.fullmatch(name):
            body, count = OUTPUT.subn(lambda m: f"{m.group(1)}{m.group(2)} #{args.delay}{m.group(3)}({m.group(4)},{m.group(5)}", body)
            if not count:
                print(f"sim_models: flop {name} has no output primitive to delay")
                return 1
            changed += 1
        pieces.append(body)
    if not changed:
        print(f"sim_models: no flop matched {args.flops}")
        return 1
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(pieces))
    print(f"sim_models: {changed} flops delayed by {args.delay} in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
