#!/usr/bin/env python3
"""VROB setup path families"""

import argparse
import re
import sys
from collections import defaultdict

GENERATOR = "make timing-families (scripts/timing_families.py)"

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(r"^\s*((?:" + NUMBER + r"\s+)*)(\S.*)$")
PIN = re.compile(r"^([\^v])\s+(\S+)\s+\(([^()]+)\)$")
NET = re.compile(r"^(\S+) \(net\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
EXTERNAL = re.compile(r"^(?:[\^v] )?(input|output) external delay$")
SLACK = re.compile(r"^slack \((VIOLATED|MET)\)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CAPTURE_TERMS = {"clock uncertainty", "clock reconvergence pessimism", "library setup time", "library recovery time",
                 "clock gating setup time", "max_delay", "clock source latency", "clock network delay (propagated)"}
WARNING = re.compile(r"^\[WARNING STA-\d+\] ")

# Names of cells and nets that the tools made up, as opposed to register and signal names of the RTL
MADE_UP = re.compile(r"^(_\d+_|net\d+|split\d+|rebuffer\d+|wire\d+|place\d+|hold\d+|clone\d+|load_slew\d+|input\d+|"
                     r"output\d+|max_length\d+|max_cap\d+|clkload\d+|clknet_.*|delaynet_.*|clkbuf_.*|delaybuf_.*)$")


def fail(message):
    print(f"timing-families: FAIL, {message}")
    sys.exit(1)


def leaf(name):
    return name.rsplit("/", 1)[-1]


def instance_of(pin):
    if "/" not in pin:
        return pin
    return pin.rsplit("/", 1)[0]


def pattern(name):
    """Register name with the cell suffix of synthesis dropped and every index replaced by *"""
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def module_path(name):
    """Hierarchy of a register pattern, without the register itself"""
    return name.rsplit("/", 1)[0] if "/" in name else name


def unit_of(name, units, kind):
    """Unit of an instance, as the power report maps its names; ports and macros are their own units"""
    if kind == "port":
        return "port"
    if kind == "macro":
        return "macros"
    name = name.replace("\\", "")
    slash = name.find("/")
    if slash > 0:
        prefix = re.sub(r"\[\d+\]\..*$|\[\d+\]$", "", name[:slash])
        if prefix in units:
            return units[prefix]
    if re.match(r"^(clk|delaybuf)", name):
        return "clock tree"
    if slash > 0:
        fail(f"instance {name} has a prefix that names no unit")
    if re.match(r"^hold\d+$", name):
        return "hold buffers"
    if re.match(r"^_\d+_$", name):
        return "top-level logic"
    return "repair and port buffers"


def read_endpoints(path):
    summary = None
    inputs = None
    units = {}
    endpoints = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            kind = fields[0]
            if kind == "inputs" and len(fields) == 6:
                inputs = fields[1:]
            elif kind == "summary" and len(fields) == 4:
                summary = (float(fields[1]), float(fields[2]), int(fields[3]))
            elif kind == "unit" and len(fields) == 3:
                units[fields[1]] = fields[2]
            elif kind == "endpoint" and len(fields) == 7:
                slack = float(fields[1])
                pin = fields[2]
                record = {"slack": slack, "pin": pin, "start": fields[3], "launch": fields[5], "capture": fields[6]}
                if pin not in endpoints or slack < endpoints[pin]["slack"]:
                    endpoints[pin] = record
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
    if summary is None or inputs is None:
        fail(f"{path} has no summary or inputs line")
    if not units:
        fail(f"{path} has no unit table")
    if not endpoints:
        fail(f"{path} lists no endpoint")
    return inputs, summary, units, endpoints


def numbers_of(text):
    return [float(word) for word in text.split()]


class PathParser:
    """Reads report_checks -format full_clock_expanded with fields input_pin, slew, cap, net and fanout"""

    def __init__(self, path):
        self.path = path
        self.paths = []

    def error(self, number, line, why):
        fail(f"{self.path}:{number}: {why}: '{line.strip()}'")

    def read(self):
        block = None
        with open(self.path) as handle:
            lines = handle.read().split("\n")
        for number, line in enumerate(lines, 1):
            if line.startswith("Startpoint: "):
                if block is not None:
                    self.finish(block)
                block = {"lines": [(number, line)]}
                continue
            if block is None:
                if not line.strip() or WARNING.match(line) or line.strip() == "No paths found.":
                    continue
                self.error(number, line, "text ahead of the first path")
            block["lines"].append((number, line))
        if block is not None:
            self.finish(block)
        return self.paths

    def finish(self, block):
        lines = block["lines"]
        path = {"start": None, "end": None, "start_kind": None, "group": None, "launch": [], "capture": [],
                "start_description": "",
                "text": [line for _, line in lines]}
        # Strip the blank lines at the end of the block
        while path["text"] and not path["text"][-1].strip():
            path["text"].pop()
        part = "head"
        expect_description = None
        for number, line in lines:
            stripped = line.strip()
            if expect_description:
                match = re.match(r"^\s+\((.*)\)$", line)
                if match:
                    path[expect_description + "_description"] = match.group(1)
                    expect_description = None
                    continue
                expect_description = None
            if not stripped:
                continue
            if part == "head":
                if line.startswith("Startpoint: "):
                    path["start"] = line.split(None, 1)[1].split(" (")[0]
                    path["start_description"] = line.split(" (", 1)[1].rstrip(")") if " (" in line else ""
                    expect_description = "start"
                elif line.startswith("Endpoint: "):
                    path["end"] = line.split(None, 1)[1].split(" (")[0]
                    expect_description = "end"
                elif line.startswith("Path Group: "):
                    path["group"] = line.split(": ", 1)[1]
                elif line.startswith("Path Type: "):
                    if line.split(": ", 1)[1] != "max":
                        self.error(number, line, "not a setup path")
                elif re.match(r"^\s*Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", line):
                    part = "header"
                else:
                    self.error(number, line, "unknown line in the path header")
                continue
            if re.match(r"^-+$", stripped):
                if part == "header":
                    part = "launch"
                elif part in ("required", "summary"):
                    part = "summary"
                else:
                    self.error(number, line, "rule out of place")
                continue
            match = POINT.match(line)
            if not match:
                self.error(number, line, "unknown line")
            values = numbers_of(match.group(1))
            rest = match.group(2)
            if part == "summary":
                slack = SLACK.match(rest)
                if slack and len(values) == 1:
                    path["slack"] = values[0]
                elif rest in ("data required time", "data arrival time") and len(values) == 1:
                    pass
                else:
                    self.error(number, line, "unknown line in the slack summary")
                continue
            if rest == "data arrival time" and part == "launch":
                if len(values) != 1:
                    self.error(number, line, "arrival without one time")
                path["arrival"] = values[0]
                part = "capture"
                continue
            if rest == "data required time" and part == "capture":
                if len(values) != 1:
                    self.error(number, line, "required time without one time")
                path["required"] = values[0]
                part = "required"
                continue
            if part not in ("launch", "capture"):
                self.error(number, line, "point outside the launch and capture paths")
            point = self.point(number, line, values, rest)
            path[part].append(point)
        if part != "summary" or "slack" not in path:
            fail(f"{self.path}: the path to {path['end']} ends before its slack")
        if path["start"] is None or path["end"] is None or path["group"] is None:
            fail(f"{self.path}: a path without start, end or group near line {lines[0][0]}")
        self.analyse(path, lines[0][0])
        self.paths.append(path)

    def point(self, number, line, values, rest):
        pin = PIN.match(rest)
        if pin:
            edge, name, cell = pin.groups()
            if len(values) == 5:
                fanout, cap, slew, delay, time = values
                if fanout != int(fanout):
                    self.error(number, line, "fanout is no whole number")
                return {"kind": "output", "pin": name, "cell": cell, "edge": edge, "fanout": int(fanout), "cap": cap,
                        "slew": slew, "delay": delay, "time": time, "net": None}
            if len(values) == 3:
                slew, delay, time = values
                return {"kind": "input", "pin": name, "cell": cell, "edge": edge, "slew": slew, "delay": delay,
                        "time": time}
            self.error(number, line, f"pin line with {len(values)} numbers")
        net = NET.match(rest)
        if net:
            if values:
                self.error(number, line, "net line with numbers")
            return {"kind": "net", "net": net.group(1)}
        clock = CLOCK_EDGE.match(rest)
        if clock and len(values) == 2:
            return {"kind": "clock", "clock": clock.group(1), "delay": values[0], "time": values[1]}
        external = EXTERNAL.match(rest)
        if external and len(values) == 2:
            return {"kind": external.group(1) + " external", "delay": values[0], "time": values[1]}
        if rest in CAPTURE_TERMS and len(values) == 2:
            return {"kind": rest, "delay": values[0], "time": values[1]}
        self.error(number, line, "unknown point")

    def analyse(self, path, first_line):
        where = f"{self.path}: path at line {first_line}"
        launch = path["launch"]
        # Attach each net to the output that drives it
        for index, point in enumerate(launch):
            if point["kind"] == "net" and index > 0 and launch[index - 1]["kind"] == "output":
                launch[index - 1]["net"] = point["net"]
        points = [point for point in launch if point["kind"] != "net"]
        edge = next((point["time"] for point in points if point["kind"] == "clock"), None)
        start_is_port = path["start_description"].startswith("input port")
        if start_is_port:
            at = next((index for index, point in enumerate(points) if point["kind"] == "input external"), None)
            if at is None:
                fail(f"{where}: input port start without external delay")
            clock_pins = [point for point in points[:at] if point["kind"] in ("input", "output")]
            path["launch_latency"] = clock_pins[-1]["time"] - edge if clock_pins and edge is not None else None
            path["external"] = points[at]["delay"]
            reference = points[at]["time"] - points[at]["delay"]
            data = points[at + 1:]
            path["start_kind"] = "port"
        else:
            prefix = path["start"] + "/"
            at = next((index for index, point in enumerate(points)
                       if point["kind"] in ("input", "output") and point["pin"].startswith(prefix)), None)
            if at is None:
                fail(f"{where}: no pin of the startpoint {path['start']}")
            path["launch_latency"] = points[at]["time"] - edge if edge is not None else None
            path["external"] = 0.0
            reference = points[at]["time"]
            data = points[at + 1:]
            path["start_kind"] = "macro" if points[at]["cell"].startswith("fakeregfile") else "register"
        for point in data:
            if point["kind"] not in ("input", "output"):
                fail(f"{where}: {point['kind']} inside the data path")
        if not data:
            fail(f"{where}: empty data path")
        path["data"] = data
        path["end_pin"] = data[-1]["pin"]
        path["end_cell"] = data[-1]["cell"]
        cells = [point for point in data if point["kind"] == "output" and point["cell"] not in ("in", "out")]
        path["cells"] = cells
        path["cell_delay"] = sum(point["delay"] for point in cells)
        path["wire_delay"] = sum(point["delay"] for point in data if point["kind"] == "input")
        path["port_delay"] = sum(point["delay"] for point in data if point["cell"] == "in")
        total = path["cell_delay"] + path["wire_delay"] + path["port_delay"] + path["external"]
        if abs(reference + total - path["arrival"]) > 0.05 * len(data) + 0.2:
            fail(f"{where}: the delays add up to {reference + total:.1f} ps, the arrival is {path['arrival']:.1f} ps")
        vt = defaultdict(int)
        for point in cells:
            suffix = VT_SUFFIX.search(point["cell"])
            if suffix:
                vt[VT_NAMES[suffix.group(1)]] += 1
            elif point["cell"].startswith("fakeregfile"):
                vt["macro"] += 1
            else:
                fail(f"{where}: cell {point['cell']} has no threshold voltage suffix")
        path["vt"] = dict(vt)
        # Capture clock
        capture = [point for point in path["capture"] if point["kind"] != "net"]
        edge = next((point["time"] for point in capture if point["kind"] == "clock"), None)
        clock_pins = [point for point in capture if point["kind"] in ("input", "output")]
        path["capture_latency"] = clock_pins[-1]["time"] - edge if clock_pins and edge is not None else None
        terms = {point["kind"]: point["delay"] for point in capture if point["kind"] not in ("input", "output", "clock")}
        path["crpr"] = terms.get("clock reconvergence pessimism")
        if abs(path["required"] - path["arrival"] - path["slack"]) > 0.2:
            fail(f"{where}: required less arrival is not the slack {path['slack']:.1f} ps")
        if path["launch_latency"] is not None and path["capture_latency"] is not None:
            path["skew"] = path["capture_latency"] - path["launch_latency"]
        else:
            path["skew"] = None


def table(headings, rows, align=None):
    """Plain text table with a rule under the headings"""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(heading)] + [len(row[index]) for row in cells]) for index, heading in enumerate(headings)]
    align = align or ["<"] + [">"] * (len(headings) - 1)
    lines = ["  ".join(f"{heading:{side}{width}}" for heading, side, width in zip(headings, align, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    for row in cells:
        lines.append("  ".join(f"{value:{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip())
    return lines


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def signals(path):
    """Register and net names of the RTL along the worst path"""
    names = [path["start"]]
    for point in path["data"]:
        if point["kind"] == "output" and point.get("net") and not MADE_UP.match(leaf(point["net"])):
            names.append(point["net"])
    names.append(instance_of(path["end_pin"]))
    unique = []
    for name in names:
        if name not in unique:
            unique.append(name)
    return unique


def hierarchy(path):
    """Module instances that the data path crosses, in order"""
    steps = []
    for point in path["cells"]:
        instance = instance_of(point["pin"])
        name = module_path(instance) if "/" in instance else "top level"
        if not steps or steps[-1] != name:
            steps.append(name)
    return steps


def main():
    parser = argparse.ArgumentParser(description="Group failing setup paths into families")
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--families", type=int, default=5)
    parser.add_argument("--largest", type=int, default=3)
    parser.add_argument("--out", required=True)
    parser.add_argument("--worst", required=True)
    arguments = parser.parse_args()

    # Read the endpoints and check them against the timer's own totals
    inputs, (wns, tns, violations), units, endpoints = read_endpoints(arguments.endpoints)
    print(f"timing-families: {len(endpoints)} endpoints read")
    failing = {pin: record for pin, record in endpoints.items() if record["slack"] < 0}
    if len(failing) != violations:
        fail(f"{len(failing)} endpoints below 0 in the list, the timer counts {violations}")
    total = sum(record["slack"] for record in failing.values())
    if abs(total - tns) > 0.001 * len(failing) + 0.01:
        fail(f"the failing endpoints add up to {total:.1f} ps, the timer's TNS is {tns:.1f} ps")
    if abs(min(record["slack"] for record in endpoints.values()) - wns) > 0.001:
        fail(f"the worst endpoint differs from the timer's WNS {wns:.1f} ps")

    # Read the worst path of each failing endpoint
    paths = PathParser(arguments.paths).read()
    print(f"timing-families: {len(paths)} paths read")
    worst_path = {}
    for path in paths:
        pin = path["end_pin"]
        if pin not in worst_path or path["slack"] < worst_path[pin]["slack"]:
            worst_path[pin] = path
    missing = sorted(set(failing) - set(worst_path))
    if missing:
        fail(f"{len(missing)} failing endpoints have no path in the report, for example {missing[0]}")
    for pin, record in failing.items():
        path = worst_path[pin]
        if abs(path["slack"] - record["slack"]) > 0.06:
            fail(f"the path to {pin} reads {path['slack']:.1f} ps, the endpoint list {record['slack']:.2f} ps")
        path["slack_exact"] = record["slack"]
        path["start_unit"] = unit_of(path["start"], units, path["start_kind"])
        end_kind = "port" if path["end_cell"] == "out" else "macro" if path["end_cell"].startswith("fakeregfile") else "register"
        path["end_unit"] = unit_of(instance_of(pin), units, end_kind)
        path["start_pattern"] = pattern(path["start"])
        path["end_pattern"] = pattern(instance_of(pin) if end_kind != "port" else pin)

    # Tables by end unit and by start and end unit
    failed = sorted((worst_path[pin] for pin in failing), key=lambda path: path["slack_exact"])
    by_end = defaultdict(list)
    by_pair = defaultdict(list)
    for path in failed:
        by_end[path["end_unit"]].append(path["slack_exact"])
        by_pair[(path["start_unit"], path["end_unit"])].append(path["slack_exact"])

    out = [f"# written by {GENERATOR}",
           f"# database {inputs[0]}, parasitics {inputs[1]}, constraints {inputs[2]} with core_clk at {inputs[4]} ps,"
           f" corner {inputs[3]}", ""]
    out.append("Setup summary")
    out.append("")
    below = [sum(1 for record in endpoints.values() if record["slack"] < limit) for limit in (0, -50, -100)]
    out += table(["figure", "value"], [
        ["WNS (ps)", ps(wns)], ["TNS (ps)", ps(tns)], ["failing endpoints", violations],
        ["endpoints timed", len(endpoints)],
        ["endpoints below 0 ps", below[0]], ["endpoints below -50 ps", below[1]], ["endpoints below -100 ps", below[2]]])
    out.append("")

    groups = defaultdict(list)
    for record in endpoints.values():
        groups[(record["launch"], record["capture"])].append(record["slack"])
    out.append("Worst slack by launch and capture clock")
    out.append("")
    out.append("Each endpoint counts once, under the clocks of its worst path.")
    out.append("")
    out += table(["launch", "capture", "endpoints", "failing", "WNS (ps)", "TNS (ps)"], [
        [launch, capture, len(slacks), sum(1 for slack in slacks if slack < 0), ps(min(slacks)),
         ps(sum(slack for slack in slacks if slack < 0))]
        for (launch, capture), slacks in sorted(groups.items(), key=lambda item: min(item[1]))], ["<", "<", ">", ">", ">", ">"])
    out.append("")

    out.append("Failing endpoints by end unit")
    out.append("")
    out += table(["end unit", "failing", "WNS (ps)", "TNS (ps)"], [
        [unit, len(slacks), ps(min(slacks)), ps(sum(slacks))]
        for unit, slacks in sorted(by_end.items(), key=lambda item: sum(item[1]))])
    out.append("")

    out.append("Failing endpoints by start unit and end unit")
    out.append("")
    out += table(["start unit", "end unit", "failing", "WNS (ps)", "TNS (ps)"], [
        [start, end, len(slacks), ps(min(slacks)), ps(sum(slacks))]
        for (start, end), slacks in sorted(by_pair.items(), key=lambda item: min(item[1]))], ["<", "<", ">", ">", ">"])
    out.append("")

    # Group the paths into families by start and end register pattern
    families = defaultdict(list)
    groups = defaultdict(list)
    for path in failed:
        families[(path["start_pattern"], path["end_pattern"])].append(path)
        groups[(module_path(path["start_pattern"]), module_path(path["end_pattern"]))].append(path)
    ranked = sorted(families.items(), key=lambda item: item[1][0]["slack_exact"])
    print(f"timing-families: {len(failed)} failing paths in {len(families)} families and {len(groups)} register groups")

    out.append(f"Families by start and end register ({len(families)} in all, worst 40 listed)")
    out.append("")
    out += table(["rank", "start", "end", "endpoints", "WNS (ps)", "TNS (ps)"], [
        [rank, start, end, len(members), ps(members[0]["slack_exact"]), ps(sum(path["slack_exact"] for path in members))]
        for rank, ((start, end), members) in enumerate(ranked[:40], 1)], [">", "<", "<", ">", ">", ">"])
    out.append("")

    out.append(f"Families by start and end register group ({len(groups)} in all, worst 20 listed)")
    out.append("")
    out += table(["start group", "end group", "families", "endpoints", "WNS (ps)", "TNS (ps)"], [
        [start, end, len({(path["start_pattern"], path["end_pattern"]) for path in members}), len(members),
         ps(members[0]["slack_exact"]), ps(sum(path["slack_exact"] for path in members))]
        for (start, end), members in sorted(groups.items(), key=lambda item: item[1][0]["slack_exact"])[:20]],
        ["<", "<", ">", ">", ">", ">"])
    out.append("")

    # Describe the worst path of the worst families and of the largest others
    chosen = [(rank, key, members) for rank, (key, members) in enumerate(ranked, 1)][:arguments.families]
    by_total = sorted(((rank, key, members) for rank, (key, members) in enumerate(ranked, 1)),
                      key=lambda item: sum(path["slack_exact"] for path in item[2]))
    largest = [item for item in by_total if item[0] > arguments.families][:arguments.largest]
    out.append(f"Worst path of the {len(chosen)} worst families, then of the {len(largest)} others with the largest TNS")
    out.append("")
    rows = []
    for rank, key, members in chosen + largest:
        path = members[0]
        vt = path["vt"]
        rows.append([rank, ps(path["slack"]), len(members), len(path["cells"]), ps(path["cell_delay"]),
                     ps(path["wire_delay"]), f"{vt.get('SLVT', 0)}/{vt.get('LVT', 0)}/{vt.get('RVT', 0)}",
                     ps(path["launch_latency"]), ps(path["capture_latency"]), ps(path["skew"]), ps(path["crpr"])])
    out += table(["rank", "slack", "endpoints", "stages", "cell", "wire", "SL/L/R", "launch", "capture", "skew", "CRPR"], rows,
                 [">"] * 6 + ["<"] + [">"] * 4)
    out.append("")
    out.append("Times in ps. Stages count the cells of the data path, the launching register included. Skew is the capture")
    out.append("clock latency less the launch clock latency (negative is lost), CRPR the pessimism credit.")
    out.append("")
    worst_text = [f"# written by {GENERATOR}",
                  f"# database {inputs[0]}, parasitics {inputs[1]}, core_clk at {inputs[4]} ps, corner {inputs[3]}", ""]
    for rank, (start, end), members in chosen + largest:
        path = members[0]
        heading = f"Family {rank}: {start} -> {end}"
        details = [heading, "=" * len(heading), "",
                   f"worst slack {ps(path['slack'])} ps, TNS {ps(sum(item['slack_exact'] for item in members))} ps"
                   f" over {len(members)} failing endpoints",
                   f"worst path {path['start']} -> {path['end_pin']}",
                   f"stages {len(path['cells'])}, cell delay {ps(path['cell_delay'])} ps, wire delay {ps(path['wire_delay'])} ps"
                   + (f", input external delay {ps(path['external'])} ps" if path["external"] else ""),
                   "threshold voltages " + ", ".join(f"{kind} {count}" for kind, count in sorted(path["vt"].items())),
                   f"launch latency {ps(path['launch_latency'])} ps, capture latency {ps(path['capture_latency'])} ps,"
                   f" skew {ps(path['skew'])} ps, CRPR {ps(path['crpr'])} ps",
                   "units crossed: " + " -> ".join(hierarchy(path)),
                   "RTL names along the path: " + ", ".join(signals(path)), ""]
        out += details
        worst_text += details
        worst_text.append("Cells in order")
        worst_text.append("")
        rows = []
        for point in path["cells"]:
            wire = next((item["delay"] for item in path["data"] if item["kind"] == "input"
                         and instance_of(item["pin"]) == instance_of(point["pin"])), None)
            rows.append([point["pin"], point["cell"], point["fanout"], ps(wire), ps(point["delay"]), ps(point["time"]),
                         point.get("net") or ""])
        worst_text += table(["output pin", "cell", "fanout", "wire in", "cell", "arrival", "net driven"], rows,
                            ["<", "<", ">", ">", ">", ">", "<"])
        worst_text.append("")
        worst_text.append("Path as the timer reports it")
        worst_text.append("")
        worst_text += path["text"]
        worst_text.append("")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out).rstrip("\n") + "\n")
    with open(arguments.worst, "w") as handle:
        handle.write("\n".join(worst_text).rstrip("\n") + "\n")
    print(f"timing-families: wrote {arguments.out} and {arguments.worst}")


if __name__ == "__main__":
    main()
