#!/usr/bin/env python3
"""Sign-off configuration for a grid variant"""
import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration to copy")
    parser.add_argument("--odb", required=True, help="variant database, relative to the project root")
    parser.add_argument("--sources", required=True, help="bump_sources.toml of the variant")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config) as handle:
        text = handle.read()

    # Point files.odb at the variant and drop the GDS, which the ir check does not read
    text, count = re.subn(r"^odb\s*=.*$", f'odb = "{args.odb}"', text, flags=re.M)
    if count != 1:
        sys.exit(f"ir_try: FAIL, files.odb is set {count} times in {args.config}")
    text, count = re.subn(r"^gds\s*=.*\n", "", text, flags=re.M)
    if count > 1:
        sys.exit(f"ir_try: FAIL, files.gds is set {count} times in {args.config}")

    # Take the variant's feed points
    with open(args.sources) as handle:
        lines = [line for line in handle.read().splitlines() if line.strip()]
    keys = sorted(line.split(" = ")[0] for line in lines)
    if keys != ["sources.VDD", "sources.VSS"]:
        sys.exit(f"ir_try: FAIL, {args.sources} gives {keys}, expected sources.VDD and sources.VSS")
    for line in lines:
        key = line.split(" = ")[0]
        text, count = re.subn(rf"^{re.escape(key)} = .*$", lambda match: line, text, flags=re.M)
        if count != 1:
            sys.exit(f"ir_try: FAIL, {key} is set {count} times in {args.config}")

    # Check the copy before the sign-off reads it
    text = f"# Written by scripts/ir_try.py from {args.config} for a grid variant\n\n" + text
    try:
        copy = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        sys.exit(f"ir_try: FAIL, the copy does not parse: {error}")
    if copy["files"]["odb"] != args.odb:
        sys.exit("ir_try: FAIL, the copy's files.odb is not the variant's")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"ir_try: wrote {args.out} with {len(copy['power']['sources']['VDD'])} VDD and "
          f"{len(copy['power']['sources']['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
