#!/usr/bin/env python3
"""Constraints from which the view check writes the timing model again: the written SDC of the models' mode
without the exceptions that the hand-off lists as left out of the models (in listed/), and without every
exception (in kept/, only where the models keep some)."""
import argparse
import pathlib
import sys

from views_check import EXCEPTIONS, command_name, sdc_commands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--written", type=pathlib.Path, required=True, help="the hand-off SDC of the models' mode")
    parser.add_argument("--listed", type=pathlib.Path, required=True, help="the hand-off list of what the models leave out")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    for path in (args.written, args.listed):
        if not path.is_file():
            print(f"views model: no file at {path}")
            return 1
    written = sdc_commands(args.written)

    # the generated clock stays, since the port delays name it
    dropped = {command for command in sdc_commands(args.listed) if command_name(command) != "create_generated_clock"}
    without_listed = [command for command in written if command not in dropped]
    without_kept = [command for command in without_listed if command_name(command) not in EXCEPTIONS]
    variants = [("listed", without_listed)]
    if len(without_kept) < len(without_listed):
        variants.append(("kept", without_kept))
    for name, commands in variants:
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / f"{args.mode}.sdc").write_text("\n".join(commands) + "\n")
        print(f"views model: {name}/{args.mode}.sdc, {len(written) - len(commands)} of {len(written)} commands left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
