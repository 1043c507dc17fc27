#!/usr/bin/env python3
"""Copy a flat netlist with one known fault, as the bad input that a netlist check must fail on."""

import argparse
import re
import sys


def instance_span(text, name):
    """Start and end of the instance statement of this name."""
    escaped = "\\" + name + " " if re.search(r"[^\w$]", name) else name + " "
    pattern = re.compile(r"^ *\S+ " + re.escape(escaped) + r"\s*\(", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise SystemExit(f"netlist fault: {len(found)} instances named {name}")
    end = text.index(");", found[0].end())
    return found[0].start(), end + 2


def pin_span(text, start, end, pin):
    match = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)").search(text, start, end)
    if not match:
        raise SystemExit(f"netlist fault: no pin {pin} in {text[start:start + 120]}")
    return match.start(1), match.end(1)


def set_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    low, high = pin_span(text, start, end, pin)
    return text[:low] + value + text[high:], text[low:high]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--cut", nargs=2, metavar=("INSTANCE", "PIN"), help="leave the pin open")
    group.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"), help="tie the pin to 0 or 1")
    group.add_argument("--swap", nargs=3, metavar=("FIRST", "SECOND", "PIN"), help="swap the nets on this pin of two instances")
    group.add_argument("--rename-net", nargs=2, metavar=("NET", "NEW"), help="give one net another name")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.cut:
        text, was = set_pin(text, args.cut[0], args.cut[1], "")
        change = f"{args.cut[0]} pin {args.cut[1]} cut from {was.strip()}"
    elif args.tie:
        text, was = set_pin(text, args.tie[0], args.tie[1], f"1'b{int(args.tie[2])}")
        change = f"{args.tie[0]} pin {args.tie[1]} tied to {args.tie[2]}, was {was.strip()}"
    elif args.swap:
        first, second, pin = args.swap
        start, end = instance_span(text, first)
        low, high = pin_span(text, start, end, pin)
        first_net = text[low:high]
        text, second_net = set_pin(text, second, pin, first_net)
        start, end = instance_span(text, first)
        low, high = pin_span(text, start, end, pin)
        text = text[:low] + second_net + text[high:]
        change = f"pin {pin} of {first} and {second} swapped ({first_net.strip()}, {second_net.strip()})"
    else:
        old, new = args.rename_net
        pattern = re.compile(r"(?<![\w$\\])" + re.escape(old) + r"(?![\w$\[])")
        text, count = pattern.subn(new, text)
        if count == 0:
            raise SystemExit(f"netlist fault: no net {old}")
        change = f"net {old} renamed {new} in {count} places"

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"netlist fault: {change}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
