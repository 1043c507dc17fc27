#!/usr/bin/env python3
"""Write a stage's key, the SHA-256 of its inputs, only when it changes.

A stage target depends on its key file, so make redoes the stage when the
content of an input changes, and not when a file is merely touched.
"""
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--value", action="append", default=[], help="NAME=VALUE that the stage depends on")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for value in sorted(args.value):
        digest.update(f"value {value}\n".encode())
    for path in sorted(set(args.inputs)):
        if not path.is_file():
            sys.exit(f"stamp: {path} is missing, needed by {args.key}")
        digest.update(f"file {path}\n".encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    key = digest.hexdigest() + "\n"

    if args.key.is_file() and args.key.read_text() == key:
        return
    args.key.parent.mkdir(parents=True, exist_ok=True)
    args.key.write_text(key)


if __name__ == "__main__":
    main()
