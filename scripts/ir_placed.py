#!/usr/bin/env python3
"""Placed-design IR configuration"""
import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration to copy")
    parser.add_argument("--odb", required=True, help="placed database, relative to the project root")
    parser.add_argument("--synth", required=True, help="synthesized netlist of that database, relative to the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config) as handle:
        text = handle.read()

    # Point the [files] table at the placed design
    files = re.search(r"^\[files\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if not files:
        sys.exit(f"ir_placed: FAIL, no [files] table in {args.config}")
    table = files.group(1)
    for key, value in (("odb", args.odb), ("synth", args.synth)):
        table, count = re.subn(rf"^{key}\s*=.*$", f'{key} = "{value}"', table, flags=re.M)
        if count != 1:
            sys.exit(f"ir_placed: FAIL, files.{key} is set {count} times in {args.config}")

    # Drop the GDS, since a placed design has none and the ir check does not read it
    table, count = re.subn(r"^gds\s*=.*\n", "", table, flags=re.M)
    if count > 1:
        sys.exit(f"ir_placed: FAIL, files.gds is set {count} times in {args.config}")
    header = f"# Written by scripts/ir_placed.py from {args.config} for the IR map of the placed design\n\n"
    text = header + text[:files.start(1)] + table + text[files.end(1):]

    # Check the copy before the sign-off reads it
    try:
        copy = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        sys.exit(f"ir_placed: FAIL, the copy does not parse: {error}")
    if copy["files"].get("odb") != args.odb or "gds" in copy["files"]:
        sys.exit("ir_placed: FAIL, the copy's [files] table is not the placed design's")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"ir_placed: wrote {args.out} with files.odb = {args.odb}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
