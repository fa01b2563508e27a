#!/usr/bin/env python3
"""Static IR hot spots"""
import argparse
import csv
import math
import os
import re
import statistics
import subprocess
import sys
import tempfile
import tomllib

RAILS = ("VDD", "VSS")
VIA_LEVELS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8")
TOP_CELLS = 5

DUMP_TCL = r"""
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(IR_DUMP) w]
proc um {value} { format %.4f [expr {$value / $::micron}] }
proc box {shape} { list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] }
puts $out [join [list die {*}[box [$block getDieArea]]] \t]

# Cells with their output load
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set fanout 0
    set clock 0
    set macro_clock 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} { set clock 1 }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            incr fanout
            set pin [$sink getMTerm]
            set sink_master [[$sink getInst] getMaster]
            if {[$pin getSigType] eq "CLOCK"} { set clock 1 }
            if {[$sink_master isBlock] && [regexp -nocase {clk} [$pin getName]]} {
                set clock 1
                set macro_clock 1
            }
        }
    }
    puts $out [join [list cell [string map {\\ {}} [$inst getName]] [$master getName] [expr {[$master isBlock] ? 1 : 0}] \
        $fanout $clock $macro_clock {*}[box [$inst getBBox]]] \t]
}

# Supply straps and via cuts
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no supply net $net_name" }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                puts $out [join [list strap $net_name [[$shape getTechLayer] getName] {*}[box $shape]] \t]
                continue
            }
            set via [$shape getBlockVia]
            if {$via ne "NULL"} {
                set cuts 1
                if {[$via hasParams]} {
                    set params [$via getViaParams]
                    set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
                }
            } else {
                set via [$shape getTechVia]
                set cuts 1
            }
            puts $out [join [list via $net_name [[$via getBottomLayer] getName] $cuts {*}[box $shape]] \t]
        }
    }
}
puts $out end
close $out
"""


def fail(message):
    sys.exit(f"ir_hotspots: FAIL, {message}")


def read_drops(path, supply, ground):
    """Each node's drop in volts, with its place, layer and instance."""
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = {"X location", "Y location", "Voltage", "Instance"} - set(reader.fieldnames or [])
        if missing:
            fail(f"{path} lacks the columns {', '.join(sorted(missing))}")
        for line, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path} line {line} does not parse: {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path} line {line} holds a value that is not finite")
            drop = volts if ground else supply - volts
            nodes.append((x, y, drop, row.get("Layer", ""), row["Instance"].replace("\\", "")))
    if not nodes:
        fail(f"no nodes in {path}")
    return nodes


def window_worst(nodes, window):
    """The worst node of each window, keyed by (column, row)."""
    worst = {}
    for node in nodes:
        key = (int(node[0] // window), int(node[1] // window))
        if key not in worst or node[2] > worst[key][2]:
            worst[key] = node
    return worst


def find_hotspots(worst, supply, floor_pct, rise_pct):
    """Windows at or above the floor that rise above the mean of their neighbours, as (key, drop, neighbour mean)."""
    floor = supply * floor_pct / 100.0
    rise = supply * rise_pct / 100.0
    found = []
    for (column, row), node in worst.items():
        if node[2] < floor - 1e-12:
            continue

        # Windows off the die or without nodes (over a macro) are left out of the mean
        around = [worst[(column + dx, row + dy)][2] for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                  if (dx or dy) and (column + dx, row + dy) in worst]
        if not around:
            continue
        mean = sum(around) / len(around)
        if node[2] - mean >= rise - 1e-12:
            found.append(((column, row), node[2], mean))
    return sorted(found, key=lambda item: -item[1])


def read_config(path):
    """Feed points by rail and macro power in mW, with the included files."""
    merged = {}
    pending = [path]
    while pending:
        name = pending.pop()
        if not os.path.isfile(name):
            fail(f"no configuration {name}")
        with open(name, "rb") as handle:
            try:
                part = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                fail(f"{name} does not parse: {error}")
        included = part.get("include", [])
        pending.extend([included] if isinstance(included, str) else included)
        power = part.get("power", {})
        merged.setdefault("sources", {}).update(power.get("sources", {}))
        merged.setdefault("macro_mw", {}).update(power.get("macro_mw", {}))
    for rail in RAILS:
        if not merged["sources"].get(rail):
            fail(f"{path} gives no power.sources for {rail}")
    return merged


def read_database(odb, log):
    """Die box, cells, straps and vias of the database, from an OpenROAD session."""
    if not os.path.isfile(odb):
        fail(f"no database {odb}")
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        dump = os.path.join(folder, "dump.tsv")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        environment = dict(os.environ, IR_ODB=os.path.abspath(odb), IR_DUMP=dump)
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", script],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
        if status != 0 or not os.path.isfile(dump):
            fail(f"openroad stopped with status {status} reading {odb}; see {log}")
        with open(dump) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle]
    if not lines or lines[-1] != ["end"]:
        fail(f"the dump of {odb} is incomplete; see {log}")

    database = {"cells": [], "straps": [], "vias": []}
    for fields in lines[:-1]:
        try:
            if fields[0] == "die":
                database["die"] = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "cell":
                name, master, block, fanout, clock, macro_clock = fields[1:7]
                box = tuple(float(value) for value in fields[7:11])
                database["cells"].append({"name": name, "master": master, "macro": block == "1", "fanout": int(fanout),
                                          "clock": clock == "1", "macro_clock": macro_clock == "1", "box": box})
            elif fields[0] == "strap":
                database["straps"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
            elif fields[0] == "via":
                database["vias"].append((fields[1], fields[2], int(fields[3]), tuple(float(value) for value in fields[4:8])))
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            fail(f"the dump of {odb} has a line that does not parse: {fields}")
    if "die" not in database or not database["cells"]:
        fail(f"the dump of {odb} has no die or no cells; see {log}")
    return database


def read_power(path, macro_mw, cells):
    """Each instance's power in watts, with the macros' estimates added."""
    if not os.path.isfile(path):
        fail(f"no power table {path}")
    watts = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path} does not start with the sign-off's header (instance, cell, ..., total_w)")
        for line, text in enumerate(handle, 2):
            fields = text.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                watts[fields[0]] = float(fields[-1])
            except ValueError:
                fail(f"{path} line {line} does not parse: {text.strip()}")
    known = {cell["name"] for cell in cells}
    if not watts or not set(watts) <= known:
        stray = sorted(set(watts) - known)[:3]
        fail(f"{path} names instances that the database lacks ({', '.join(stray)}); power and database differ")
    for cell in cells:
        if cell["macro"] and cell["master"] in macro_mw:
            watts[cell["name"]] = watts.get(cell["name"], 0.0) + macro_mw[cell["master"]] / 1000.0
    return watts


def shown(path):
    """A path relative to the project root where it lies inside it."""
    full = os.path.abspath(path)
    return os.path.relpath(full) if full.startswith(os.getcwd() + os.sep) else os.path.normpath(path)


def via_name(bottom):
    return f"{bottom}-M{int(bottom[1:]) + 1}"


def drive(master):
    """Drive strength from the cell name (BUFx12 gives 12, BUFx2p5 gives 2.5)."""
    match = re.search(r"x(\d+)(?:p(\d+))?_", master)
    if not match:
        return 1.0
    return float(f"{match.group(1)}.{match.group(2) or 0}")


def overlap(box, window_box):
    """The share of a box's length or area that lies inside a window."""
    width = min(box[2], window_box[2]) - max(box[0], window_box[0])
    height = min(box[3], window_box[3]) - max(box[1], window_box[1])
    own_width, own_height = box[2] - box[0], box[3] - box[1]
    if width < 0 or height < 0:
        return 0.0
    share_x = width / own_width if own_width > 0 else 1.0
    share_y = height / own_height if own_height > 0 else 1.0
    return share_x * share_y


def grid_in(database, rail, window_box):
    """Strap length per layer and via cuts per level of a rail inside a window."""
    straps, cuts = {}, {}
    for net, layer, box in database["straps"]:
        if net == rail:
            share = overlap(box, window_box)
            if share:
                straps[layer] = straps.get(layer, 0.0) + share * max(box[2] - box[0], box[3] - box[1])
    for net, layer, count, box in database["vias"]:
        if net == rail:
            share = overlap(box, window_box)
            if share:
                cuts[layer] = cuts.get(layer, 0.0) + share * count
    return straps, cuts


def via_means(database, rail, columns, rows):
    """Mean via cuts per window at each level, over the whole die."""
    totals = {}
    for net, layer, count, _ in database["vias"]:
        if net == rail:
            totals[layer] = totals.get(layer, 0.0) + count
    return {layer: total / (columns * rows) for layer, total in totals.items()}


def describe(spot, rail, database, watts, sources, means, supply, window, density_mean, median):
    """Cells, causes and fixes of one hot spot."""
    (column, row), drop, mean = spot
    window_box = (column * window, row * window, (column + 1) * window, (row + 1) * window)
    inside = [cell for cell in database["cells"]
              if window_box[0] <= (cell["box"][0] + cell["box"][2]) / 2 < window_box[2]
              and window_box[1] <= (cell["box"][1] + cell["box"][3]) / 2 < window_box[3]]
    inside += [cell for cell in database["cells"] if cell["macro"] and cell not in inside and overlap(cell["box"], window_box)]

    # Rank the cells by power, else by drive and load
    if watts is not None:
        ranked = sorted(inside, key=lambda cell: -watts.get(cell["name"], 0.0) * (overlap(cell["box"], window_box) if cell["macro"] else 1))
        window_watts = sum(watts.get(cell["name"], 0.0) * (overlap(cell["box"], window_box) if cell["macro"] else 1) for cell in inside)
    else:
        ranked = sorted(inside, key=lambda cell: (-cell["clock"], -drive(cell["master"]) * max(1, cell["fanout"])))
        window_watts = None
    top = ranked[:TOP_CELLS]
    clocks = [cell for cell in inside if cell["clock"] and not cell["macro"]]
    macro_clocks = [cell for cell in inside if cell["macro_clock"]]

    # Judge the causes
    causes, clock_share = [], None
    if watts is not None and window_watts:
        share_top = sum(watts.get(cell["name"], 0.0) for cell in top if not cell["macro"]) / window_watts
        clock_share = sum(watts.get(cell["name"], 0.0) for cell in clocks) / window_watts
    else:
        # Without power, drive times fanout stands in for each cell's current
        load = {cell["name"]: drive(cell["master"]) * max(1, cell["fanout"]) for cell in inside if not cell["macro"]}
        share_top = sum(load.get(cell["name"], 0.0) for cell in top) / max(sum(load.values()), 1e-9)
    if macro_clocks:
        causes.append("macro clock buffer (" + ", ".join(cell["name"] for cell in macro_clocks[:3]) + ")")
    if len(clocks) >= 3 or (clock_share is not None and clock_share >= 0.3):
        text = f"clock buffer cluster ({len(clocks)} clock cells"
        causes.append(text + (f", {100 * clock_share:.0f}% of the window's power)" if clock_share is not None else ")"))
    centre = ((window_box[0] + window_box[2]) / 2, (window_box[1] + window_box[3]) / 2)
    distance = min(math.dist(centre, (point[1], point[2])) for point in sources[rail])
    if distance > 35.0:
        causes.append(f"distance from the bumps ({distance:.0f} um to the nearest {rail} feed point)")
    straps, cuts = grid_in(database, rail, window_box)
    thin = [level for level in VIA_LEVELS[1:] if means.get(level) and cuts.get(level, 0.0) < 0.5 * means[level]]
    if thin:
        causes.append("thin via stack (" + ", ".join(f"{via_name(level)} {cuts.get(level, 0.0):.0f} cuts against a mean "
                                                f"of {means[level]:.0f}" for level in thin) + ")")
    if window_watts is not None and density_mean and window_watts / window ** 2 > 1.5 * density_mean:
        causes.append(f"dense switching ({1e3 * window_watts:.2f} mW, {window_watts / window ** 2 / density_mean:.1f} times the mean)")
    if not causes:
        causes.append("none of the listed causes; the rise is spread over many cells")

    # Estimate what each fix can take off, to rank them
    # Spreading is credited with the share of the local rise that the moved cells draw, grid work in a thin window with
    # the rest, and straps toward a far bump with the excess of the surrounding area over the die's median window.
    rise = drop - mean
    fixes = []
    spread_share = share_top
    movable = [cell["name"] for cell in top if not cell["macro"]][:3]
    if movable:
        fixes.append((rise * spread_share, f"spread drivers: move {', '.join(movable)} into the neighbouring windows"))
    if thin:
        levels = ", ".join(via_name(level) for level in thin)
        fixes.append((rise * (1 - spread_share), f"add vias or straps where the grid is thin: {levels}"))
    if distance > 35.0:
        fixes.append((max(0.0, mean - median), f"add M8 and M9 straps toward the nearest {rail} bump"))
    fixes.sort(key=lambda fix: -fix[0])

    return {"rail": rail, "box": window_box, "drop": drop, "mean": mean, "top": top, "watts": watts,
            "window_watts": window_watts, "causes": causes, "fixes": fixes, "straps": straps, "cuts": cuts,
            "supply": supply}


def self_test():
    """Check the hot-spot rule on a made-up 50 x 50 um map whose answer is known."""
    supply = 0.7
    print("ir_hotspots: self-test of the hot-spot rule on a 5 x 5 window map")
    percent = {key: 1.0 for key in ((column, row) for column in range(5) for row in range(5))}
    percent[(2, 2)] = 1.5    # rises 0.5 over its neighbours: hot
    percent[(0, 4)] = 1.35   # corner, three neighbours at 1.0 and 1.2: rises 0.283, hot
    percent[(1, 4)] = 1.2    # neighbours 1.35, 1.0, 1.0, 1.0, 1.0: rises 0.13, not hot
    percent[(4, 0)] = 1.19   # below the 1.2% floor
    percent[(4, 4)] = 1.2    # exactly the floor with its neighbours at 1.05: rise exactly 0.15, hot
    for key in ((3, 3), (3, 4), (4, 3)):
        percent[key] = 1.05
    nodes = []
    for (column, row), value in percent.items():
        nodes.append((column * 10 + 5, row * 10 + 5, supply * value / 100, "M1", f"cell_{column}_{row}"))
        nodes.append((column * 10 + 2, row * 10 + 2, supply * (value - 0.3) / 100, "M1", ""))
    found = {spot[0] for spot in find_hotspots(window_worst(nodes, 10.0), supply, 1.2, 0.15)}
    expected = {(2, 2), (0, 4), (4, 4)}
    print(f"ir_hotspots: found {sorted(found)}, expected {sorted(expected)}")
    if found != expected:
        print("ir_hotspots: self-test FAIL")
        return 1

    # A damaged voltage file must stop the run
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "VDD.voltage.csv")
        with open(path, "w") as handle:
            handle.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            handle.write("cell_a,VDD,M1,1.0,1.0,0.695\n")
            handle.write("cell_b,VDD,M1,2.0,oops,0.694\n")
        try:
            read_drops(path, supply, False)
        except SystemExit as stop:
            print(f"ir_hotspots: damaged file stopped the run as it must: {stop}")
        else:
            print("ir_hotspots: self-test FAIL, a damaged voltage file was read")
            return 1
    print("ir_hotspots: self-test PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", help="the sign-off's ir folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--odb", help="database that the sign-off analysed")
    parser.add_argument("--config", help="sign-off configuration with power.sources")
    parser.add_argument("--power", help="the sign-off's power/instances.tsv; without it cells are ranked by drive and load")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="expected die size in um")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--window", type=float, default=10.0, help="window edge in um")
    parser.add_argument("--floor-pct", type=float, default=1.2, help="least worst drop of a hot spot, %% of VDD")
    parser.add_argument("--rise-pct", type=float, default=0.15, help="least rise over the neighbours' mean, %% of VDD")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    for option in ("ir", "odb", "config", "out"):
        if getattr(args, option) is None:
            parser.error(f"--{option} is required")
    if not os.path.isdir(args.ir):
        fail(f"no ir folder {args.ir}")

    # Read the inputs
    sys.stdout.reconfigure(line_buffering=True)
    config = read_config(args.config)
    drops = {}
    for rail in RAILS:
        drops[rail] = read_drops(os.path.join(args.ir, f"{rail}.voltage.csv"), args.supply, rail == "VSS")
        print(f"ir_hotspots: {len(drops[rail])} {rail} nodes from {shown(args.ir)}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    print(f"ir_hotspots: reading {args.odb}")
    database = read_database(args.odb, os.path.splitext(args.out)[0] + "_odb.log")
    die = database["die"]
    if args.die and (abs(die[2] - die[0] - args.die[0]) > 0.01 or abs(die[3] - die[1] - args.die[1]) > 0.01):
        fail(f"the database's die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, not {args.die[0]} x {args.die[1]}")
    print(f"ir_hotspots: {len(database['cells'])} cells, {len(database['straps'])} straps, {len(database['vias'])} vias")
    watts = None
    if args.power:
        watts = read_power(args.power, config["macro_mw"], database["cells"])
        print(f"ir_hotspots: power of {len(watts)} instances from {args.power}, {1e3 * sum(watts.values()):.2f} mW in all")
    else:
        print("ir_hotspots: no per-instance power given, so cells are ranked by drive and load")
    columns = math.ceil((die[2] - die[0]) / args.window)
    rows = math.ceil((die[3] - die[1]) / args.window)
    density_mean = sum(watts.values()) / ((die[2] - die[0]) * (die[3] - die[1])) if watts else None

    # Find each rail's worst node and hot spots
    lines = ["Static IR hot spots, written by scripts/ir_hotspots.py", "",
             f"Inputs: {shown(args.ir)} and {os.path.basename(args.odb)}"
             + (f", power from {shown(args.power)}" if args.power else ", no per-instance power (cells by drive and load)"),
             f"Rule: a {args.window:g} x {args.window:g} um window whose worst node drops at least {args.floor_pct}% of VDD and "
             f"{args.rise_pct}% of VDD more than the mean worst drop of its neighbouring windows (VDD {args.supply} V)", ""]
    spots = []
    for rail in RAILS:
        nodes = drops[rail]
        worst = window_worst(nodes, args.window)
        top = max(nodes, key=lambda node: node[2])
        found = find_hotspots(worst, args.supply, args.floor_pct, args.rise_pct)
        lines.append(f"{rail}: worst node {100 * top[2] / args.supply:.3f}% ({1e3 * top[2]:.1f} mV) at "
                     f"{top[4] or 'a ' + (top[3] or 'grid') + ' node'} ({top[0]:.2f}, {top[1]:.2f}) um, {len(nodes)} nodes, "
                     f"{len(worst)} windows, {len(found)} hot spots")
        print(f"ir_hotspots: {lines[-1]}")
        means = via_means(database, rail, columns, rows)
        median = statistics.median(node[2] for node in worst.values())
        for spot in found:
            spots.append(describe(spot, rail, database, watts, config["sources"], means, args.supply, args.window,
                                  density_mean, median))
    lines.append("")
    listing = len(lines)

    # List the hot spots
    for index, spot in enumerate(spots, 1):
        box = spot["box"]
        lines.append(f"{index}. {spot['rail']} window ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g}) um: "
                     f"{100 * spot['drop'] / spot['supply']:.3f}% ({1e3 * spot['drop']:.1f} mV), neighbours' mean "
                     f"{100 * spot['mean'] / spot['supply']:.3f}% ({1e3 * spot['mean']:.1f} mV)")
        if spot["window_watts"] is not None:
            lines.append(f"   window power {1e3 * spot['window_watts']:.3f} mW")
        for cell in spot["top"]:
            figure = (f"{1e3 * spot['watts'].get(cell['name'], 0.0):.4f} mW" if spot["watts"] is not None
                      else f"drive {drive(cell['master']):g}")
            kind = "macro" if cell["macro"] else "clock" if cell["clock"] else "logic"
            lines.append(f"   {cell['name']} {cell['master']} {kind}, {figure}, fanout {cell['fanout']}")
        grid = ", ".join(f"{layer} {length:.0f} um" for layer, length in sorted(spot["straps"].items(), key=lambda item: int(item[0][1:])))
        cuts = ", ".join(f"{via_name(level)} {count:.0f}"
                         for level, count in sorted(spot["cuts"].items(), key=lambda item: int(item[0][1:])))
        lines.append(f"   {spot['rail']} straps: {grid or 'none'}; via cuts: {cuts or 'none'}")
        lines.append("   likely cause: " + "; ".join(spot["causes"]))
        lines.append("")

    # Rank the fixes over all hot spots
    ranked = sorted(((gain, text, index) for index, spot in enumerate(spots, 1) for gain, text in spot["fixes"]),
                    key=lambda fix: -fix[0])
    lines.append("Fixes, ranked by the estimated drop they take off (first-order estimates):")
    for gain, text, index in ranked:
        lines.append(f"   {1e3 * gain:5.2f} mV  hot spot {index}: {text}")
    if not ranked:
        lines.append("   none, since there is no hot spot")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[listing:]))
    print(f"ir_hotspots: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
