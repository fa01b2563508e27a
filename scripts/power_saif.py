#!/usr/bin/env python3
"""Net activity from a SAIF trace"""

import argparse
import re
import sys

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
NET_LINE = re.compile(
    r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)(?: \(TB (\d+)\))? \(TC (\d+)\)\)\s*$")
HEADER_LINE = re.compile(r'^\s*(//.*|\(SAIFILE|\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION)\b.*\)'
                         r'|\(DIVIDER / \))\s*$')


def fail(message):
    print(f"power-saif: FAIL, {message}")
    sys.exit(1)


def read_saif(path, scope):
    """Return the duration in seconds and the nets of one instance scope."""
    timescale = None
    duration = None
    stack = []
    in_net = False
    nets = {}
    unknown = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = NET_LINE.match(line)
            if match:
                if not in_net:
                    fail(f"line {number} of {path} is a net outside a NET block")
                if "/".join(stack) == scope:
                    name = match.group(1).replace("\\", "")
                    zero, one, z_time, x_time, _, toggles = (int(value or 0) for value in match.groups()[1:])
                    nets[name] = (zero, one, z_time + x_time, toggles)
                continue
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                stack.append(stripped.split()[1].replace("\\", ""))
            elif stripped == "(NET":
                in_net = True
            elif stripped == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif match := re.match(r"^\(TIMESCALE (\d+) ?([munpf]?s)\)$", stripped):
                timescale = int(match.group(1)) * TIME_UNITS[match.group(2)]
            elif match := re.match(r"^\(DURATION (\d+)\)$", stripped):
                duration = int(match.group(1))
            elif not HEADER_LINE.match(line):
                unknown += 1
                if unknown <= 5:
                    print(f"power-saif: unparsed line {number}: {stripped[:80]}")
    if unknown:
        fail(f"{unknown} unparsed lines in {path}")
    if timescale is None or not duration:
        fail(f"no TIMESCALE or DURATION in {path}")
    if not nets:
        fail(f"no net under the scope {scope} in {path}")
    return duration * timescale, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, joined with /")
    parser.add_argument("--title", required=True, help="text for the report's header line")
    parser.add_argument("--mark", required=True, help="text for the title of each table")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the trace
    print(f"power-saif: reading {arguments.saif}")
    seconds, nets = read_saif(arguments.saif, arguments.scope)
    unknown_time = sum(net[2] for net in nets.values())
    known_time = sum(net[0] + net[1] for net in nets.values())
    print(f"power-saif: {len(nets)} nets over {seconds * 1e9:.1f} ns, "
          f"{100.0 * unknown_time / max(1, unknown_time + known_time):.3f}% of net time unknown or floating")

    # Write density in toggles per second and the share of time at 1
    lines = [f"# title {arguments.title}",
             f"# mark {arguments.mark}",
             "# Written by scripts/power_saif.py. Columns: net, toggles per second, share of time at 1.",
             f"# duration {seconds * 1e9:.3f} ns"]
    for name in sorted(nets):
        zero, one, _, toggles = nets[name]
        duty = one / (zero + one) if zero + one else 0.0
        lines.append(f"net\t{name}\t{toggles / seconds:.6g}\t{duty:.6g}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power-saif: wrote {len(nets)} nets to {arguments.out}")


if __name__ == "__main__":
    main()
