#!/usr/bin/env python3
# North band report

import argparse
import csv
import json
import re
import statistics
import sys
import tomllib
from pathlib import Path

UNITS = {
    "coalesce": "coalescer",
    "window": "head window",
    "commit": "commit",
    "alloc": "allocator",
    "release_unit": "release",
    "link": "lane buffers",
}

STRAP_MINIMUM_UM = 1.0


class Missing(Exception):
    pass


def shown(path):
    path = Path(path)
    return "/".join(path.parts[-2:])


def read_tsv(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"no {shown(path)}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Missing(f"{shown(path)} has no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        raise Missing(f"{shown(path)}: column {key} is missing or not a number in {row}")


def table(title, header, rows, note=""):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("-" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                                         for index, (cell, width) in enumerate(zip(header, widths))), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    if note:
        lines += ["", note]
    return "\n".join(lines) + "\n"


def inside(box, x, y):
    left, bottom, right, top = box
    return left <= x <= right and bottom <= y <= top


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def read_outline(path):
    boxes, origin = {}, ""
    for row in read_tsv(path):
        if row["item"] == "origin":
            origin = row["left"]
        else:
            boxes[row["item"]] = tuple(number(row, key, path) for key in ("left", "bottom", "right", "top"))
    for item in ("band", "die", "core"):
        if item not in boxes:
            raise Missing(f"{shown(path)} has no {item} box")
    return boxes, origin


def unit_of(name):
    top = re.split(r"[/.]", name, maxsplit=1)[0]
    top = re.sub(r"\[\d+\]$", "", top)
    return UNITS.get(top, "other")


def load_config(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"no sign-off configuration {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    # Paths in the configuration are relative to the project's root, where make runs
    included = config.get("include")
    merged = {}
    if included:
        if not Path(included).is_file():
            raise Missing(f"no {included}, which the sign-off configuration includes")
        with open(included, "rb") as handle:
            merged = tomllib.load(handle)
    power = dict(merged.get("power", {}))
    power.update(config.get("power", {}))
    return power


def power_section(args, boxes, cells, band_cells):
    print("north_band: reading the sign-off's power")
    signoff = Path(args.signoff)
    report_path = signoff / "report.json"
    if not report_path.is_file():
        raise Missing(f"no {shown(report_path)}")
    report = json.loads(report_path.read_text())
    items = report.get("checks", {}).get("power", {}).get("items", [])
    total_text = next((item["text"] for item in items if item.get("name") == "total"), None)
    if not total_text:
        raise Missing(f"{shown(report_path)} has no power total, so the activity and corner are not known")
    condition = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total_text)
    if not condition:
        raise Missing(f"{shown(report_path)}: cannot read the run, mode and corner from '{total_text}'")

    power_path = signoff / "power" / "instances.tsv"
    watts = {}
    for row in read_tsv(power_path):
        watts[row["instance"]] = tuple(number(row, key, power_path) for key in ("internal_w", "switching_w", "leakage_w", "total_w"))
    unknown = [name for name in cells if name not in watts]
    if unknown:
        raise Missing(f"{len(unknown)} instances of the database have no power in {shown(power_path)} "
                      f"(first {unknown[0]}), so the power is not of this layout")
    macro_mw = load_config(args.config).get("macro_mw", {})

    # Sum each region, the macros with their estimate on top of the timer's figure
    regions = {"north band": boxes["band"], "rest of core": None, "whole core": boxes["core"]}
    sums = {name: [0.0] * 5 + [0, 0.0] for name in regions}
    for name, cell in cells.items():
        parts = [1e3 * value for value in watts[name]]
        estimate = macro_mw.get(cell["master"], 0.0) if cell["kind"] == "macro" else 0.0
        values = parts[:3] + [estimate, parts[3] + estimate]
        for region in ("whole core", "north band" if name in band_cells else "rest of core"):
            for index, value in enumerate(values):
                sums[region][index] += value
            sums[region][5] += 1
            sums[region][6] += cell["area"] if cell["kind"] != "macro" else 0.0
    areas = {"north band": area(boxes["band"]), "whole core": area(boxes["core"])}
    areas["rest of core"] = areas["whole core"] - areas["north band"]
    rows = []
    for region in regions:
        internal, switching, leakage, estimate, total, count, cell_area = sums[region]
        rows.append([region, f"{areas[region]:,.0f}", f"{count:,}", f"{cell_area:,.0f}", f"{internal:.3f}", f"{switching:.3f}",
                     f"{leakage:.4f}", f"{estimate:.2f}", f"{total:.3f}", f"{1e3 * total / areas[region]:.2f}"])
    band, whole = sums["north band"], sums["whole core"]
    logic_area = areas["whole core"] - sum(cell["area"] for cell in cells.values() if cell["kind"] == "macro")
    logic_total = whole[4] - whole[3]
    text = table(
        f"Power in the workload activity ({condition[1]}, mode {condition[2]}, corner {condition[3]})",
        ["region", "area um2", "instances", "cell um2", "internal mW", "switching mW", "leakage mW", "macro mW", "total mW", "W/mm2"],
        rows,
        f"The band draws {100 * band[1] / whole[1]:.1f}% of the switching and {100 * band[4] / whole[4]:.1f}% of the total power "
        f"on {100 * areas['north band'] / areas['whole core']:.1f}% of the core. Its density is "
        f"{(band[4] / areas['north band']) / (whole[4] / areas['whole core']):.2f} times the block average, and "
        f"{(band[4] / areas['north band']) / (logic_total / logic_area):.2f} times the average of the core without the macros "
        f"({1e3 * logic_total / logic_area:.2f} W/mm2).\n"
        f"Macro power is the estimate of power.macro_mw. The sign-off's power_mw is "
        f"{report.get('figures', {}).get('power_mw', float('nan')):.3f} mW.")

    # Show where each unit's cells and power lie
    units = {}
    for name, cell in cells.items():
        if cell["kind"] != "core":
            continue
        entry = units.setdefault(unit_of(name), [0, 0, 0.0, 0.0])
        entry[0] += 1
        entry[2] += 1e3 * watts[name][3]
        if name in band_cells:
            entry[1] += 1
            entry[3] += 1e3 * watts[name][3]
    order = list(UNITS.values()) + ["other"]
    unit_rows = [[unit, f"{units[unit][0]:,}", f"{units[unit][1]:,}", f"{100 * units[unit][1] / units[unit][0]:.0f}%",
                  f"{units[unit][2]:.3f}", f"{units[unit][3]:.3f}"] for unit in order if unit in units]
    text += "\n" + table("Units in the band (logic cells without taps and fill, by hierarchy name)",
                         ["unit", "instances", "in band", "share", "total mW", "in band mW"], unit_rows)
    return text


def ir_section(args, boxes):
    print("north_band: reading the sign-off's static IR drop")
    rows = []
    for net in ("VDD", "VSS"):
        path = Path(args.signoff) / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            raise Missing(f"no {shown(path)}")
        band, die = [], []
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                instance = (row.get("Instance") or "").replace("\\", "")
                if not instance:
                    continue
                volts = number(row, "Voltage", path)
                x, y = number(row, "X location", path), number(row, "Y location", path)
                drop = volts if net == "VSS" else args.supply - volts
                die.append((drop, instance))
                if inside(boxes["band"], x, y):
                    band.append((drop, instance))
        if not die:
            raise Missing(f"{shown(path)} has no instance nodes")
        if not band:
            raise Missing(f"{shown(path)} has no instance node inside the band")

        def figures(nodes):
            worst = max(nodes)
            mean = statistics.fmean(drop for drop, _ in nodes)
            return [f"{len(nodes):,}", f"{1e3 * worst[0]:.2f}", f"{100 * worst[0] / args.supply:.3f}%", f"{1e3 * mean:.2f}",
                    f"{100 * mean / args.supply:.3f}%"]

        rows.append([net] + figures(band) + figures(die) + [max(band)[1]])
    return table(f"Static IR drop at the power virus, supply {args.supply:.2f} V",
                 ["rail", "band nodes", "worst mV", "worst", "mean mV", "mean", "die nodes", "worst mV", "worst", "mean mV", "mean",
                  "worst node in band"],
                 rows, "Nodes are the cells' supply pins in the sign-off's voltage files, placed by their own coordinates.")


def router_usage(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"no global route log {shown(path)}")
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise Missing(f"{shown(path)} has no final congestion report")
    usage = {}
    for line in lines[starts[-1] + 1:]:
        match = re.match(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%", line)
        if match:
            usage[match[1]] = (int(match[2]), int(match[3]), float(match[4]))
        elif line.startswith("Total") or (usage and not line.strip()):
            break
    if not usage:
        raise Missing(f"{shown(path)}: the congestion report has no layer rows")
    return usage


def strap_usage(work):
    path = Path(work) / "route_straps.tsv"
    straps = {}
    for row in read_tsv(path):
        entry = straps.setdefault(row["layer"], {"band": 0.0, "die": 0.0})
        entry["band"] += number(row, "band_track_um", path)
        entry["die"] += number(row, "die_track_um", path)
    return straps, read_tsv(path)


def routing_section(args, boxes, straps):
    print("north_band: reading the global route")
    route_path = Path(args.work) / "route_tracks.tsv"
    guide_path = Path(args.work) / "route_guides.tsv"
    route = {row["layer"]: row for row in read_tsv(route_path)}
    guides = {row["layer"]: row for row in read_tsv(guide_path)}
    usage = router_usage(args.route_log)
    rows = []
    for layer in args.signal_layers:
        if layer not in route:
            raise Missing(f"{shown(route_path)} has no layer {layer}")
        row = route[layer]
        band_capacity = number(row, "band_tracks", route_path) * number(row, "band_length_um", route_path)
        die_capacity = number(row, "die_tracks", route_path) * number(row, "die_length_um", route_path)
        rest_capacity = die_capacity - band_capacity
        taken = straps.get(layer, {"band": 0.0, "die": 0.0})
        band_free = band_capacity - taken["band"]
        rest_free = rest_capacity - (taken["die"] - taken["band"])
        if layer not in guides:
            raise Missing(f"{shown(guide_path)} has no layer {layer}")
        band_demand = number(guides[layer], "band_demand_um", guide_path)
        rest_demand = number(guides[layer], "die_demand_um", guide_path) - band_demand
        if layer not in usage:
            raise Missing(f"the global route log has no congestion row for {layer}")
        die_demand = band_demand + rest_demand
        _, router_demand, router_use = usage[layer]
        router_demand *= number(guides[layer], "gcell_um", guide_path)
        rows.append([layer, row["direction"], row["band_tracks"], f"{band_capacity:,.0f}", f"{100 * taken['band'] / band_capacity:.1f}%",
                     f"{band_demand:,.0f}", f"{100 * band_demand / band_free:.1f}%", f"{100 * rest_demand / rest_free:.1f}%",
                     f"{die_demand:,.0f}", f"{router_demand:,.0f}", f"{router_use:.1f}%"])
    return table("Global route use by layer",
                 ["layer", "dir", "band tracks", "band track um", "straps take", "band demand um", "band use", "rest use",
                  "die demand um", "router um", "router use"],
                 rows,
                 "Demand is the length of the route guides along the layer's direction, from gcell centre to gcell centre, so a\n"
                 "guide of one gcell (a via) counts nothing. Use is demand over the track length that the straps leave free.\n"
                 "The router's columns are its final congestion report for the whole die: demand in gcell edges times the gcell\n"
                 "size, and use against its own capacity, which the flow's layer adjustment and the blockages derate.")


def wire_section(args, boxes):
    print("north_band: reading the routed wires")
    final_path = Path(args.work) / "final_wires.tsv"
    final = {row["layer"]: row for row in read_tsv(final_path)}
    band_area = area(boxes["band"])
    rest_area = area(boxes["die"]) - band_area
    rows = []
    band_total = rest_total = 0.0
    for layer in args.signal_layers:
        if layer not in final:
            raise Missing(f"{shown(final_path)} has no layer {layer}")
        row = final[layer]
        band_wire = number(row, "band_wire_um", final_path)
        rest_wire = number(row, "die_wire_um", final_path) - band_wire
        band_total += band_wire
        rest_total += rest_wire
        share = 100 * band_wire / (band_wire + rest_wire) if band_wire + rest_wire else 0.0
        rows.append([layer, f"{band_wire:,.0f}", f"{rest_wire:,.0f}", f"{share:.1f}%", f"{band_wire / band_area:.2f}", f"{rest_wire / rest_area:.2f}"])
    if not band_total or not rest_total:
        raise Missing(f"{shown(final_path)} has no routed signal wire in the band or outside it")
    rows.append(["total", f"{band_total:,.0f}", f"{rest_total:,.0f}", f"{100 * band_total / (band_total + rest_total):.1f}%",
                 f"{band_total / band_area:.2f}", f"{rest_total / rest_area:.2f}"])
    return table("Routed signal wire by layer, final database",
                 ["layer", "band um", "rest um", "band share", "band um/um2", "rest um/um2"], rows,
                 f"The band is {100 * band_area / area(boxes['die']):.1f}% of the die area.")


def grid_section(args, boxes, strap_rows):
    print("north_band: measuring the power straps")
    path = Path(args.work) / "route_tracks.tsv"
    layers = {row["layer"]: row for row in read_tsv(path)}
    band, core = boxes["band"], boxes["core"]
    rows, added = [], []
    for layer in args.grid_layers:
        if layer not in layers:
            raise Missing(f"{shown(path)} has no layer {layer}")
        info = layers[layer]
        vertical = info["direction"] == "V"
        along_band = (band[3] - band[1]) if vertical else (band[2] - band[0])
        across_band = (band[2] - band[0]) if vertical else (band[3] - band[1])
        across_below = (core[2] - core[0]) if vertical else (band[1] - core[1])
        band_tracks = float(info["band_tracks"])
        in_band, below, local, widths = set(), set(), 0, set()
        band_track = pad_track = 0.0
        for row in (row for row in strap_rows if row["layer"] == layer):
            left, bottom, right, top = (float(row[key]) for key in ("left", "bottom", "right", "top"))
            crossing = float(row["band_length_um"]) > 0
            length = max(right - left, top - bottom)
            if crossing:
                band_track += float(row["band_track_um"])
            if length < STRAP_MINIMUM_UM:
                pad_track += float(row["band_track_um"]) if crossing else 0.0
                continue
            if row["along"] != "1":
                continue

            # Count straps along the layer in the band and in the core below it
            cross = (left + right) / 2 if vertical else (bottom + top) / 2
            if crossing:
                in_band.add((row["net"], round(cross, 3)))
                widths.add(round((right - left) if vertical else (top - bottom), 3))
                if vertical and bottom >= band[1] - 1e-3:
                    local += 1
            if (vertical and bottom < band[1] and top > core[1]) or (not vertical and core[1] <= cross < band[1]):
                below.add((row["net"], round(cross, 3)))
        if not band_tracks:
            raise Missing(f"{layer} has no tracks in the band")
        band_density = 100 * len(in_band) / across_band
        below_density = 100 * len(below) / across_below if across_below > 0 else 0.0
        is_added = local > 0 or band_density > 1.05 * below_density
        if is_added:
            added.append(layer)
        rows.append([layer, info["direction"], f"{len(in_band)}", ", ".join(f"{width:g}" for width in sorted(widths)) or "-",
                     info["band_tracks"],
                     f"{band_track / along_band:.1f}", f"{100 * band_track / (band_tracks * along_band):.1f}%",
                     f"{100 * pad_track / (band_tracks * along_band):.2f}%", f"{band_density:.1f} / {below_density:.1f}",
                     "yes" if is_added else "no"])
    verdict = (f"Straps on {', '.join(added)} start in the band or are denser there than below it."
               if added else "No strap was added for the band. No layer has a strap that starts in the band, or more straps per um\n"
               "there than below it.")
    return table("Power straps crossing the band, from the special wires of the global route database",
                 ["layer", "dir", "straps", "width um", "band tracks", "tracks taken", "share", "via pads",
                  "per 100 um band / below", "added"],
                 rows,
                 "A track is taken where a wire of minimum width on it would come closer to a strap than the minimum spacing.\n"
                 "Tracks taken is the blocked track length over the band's length along the layer, and share is that over the\n"
                 f"band tracks. Via pads are the grid's shapes under {STRAP_MINIMUM_UM:g} um and are included in the share.\n"
                 + verdict)


def read_cells(work, part):
    path = Path(work) / f"{part}_cells.tsv"
    cells = {}
    for row in read_tsv(path):
        cells[row["instance"]] = {"master": row["master"], "kind": row["kind"], "area": number(row, "area_um2", path),
                                  "x": number(row, "x_um", path), "y": number(row, "y_um", path)}
    return cells


def main():
    parser = argparse.ArgumentParser(description="North band report")
    parser.add_argument("--work", required=True, help="folder with the survey's tables from north_band.tcl")
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder of the block")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--route-log", required=True, help="log of the global route")
    parser.add_argument("--supply", type=float, required=True, help="VDD at the power corner, in V")
    parser.add_argument("--signal-layers", nargs="+", required=True)
    parser.add_argument("--grid-layers", nargs="+", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    work = Path(args.work)

    # Take the band from the surveys, which must agree
    outlines = [read_outline(work / f"{part}_outline.tsv") for part in ("final", "route") if (work / f"{part}_outline.tsv").is_file()]
    if not outlines:
        print("north_band: FAIL, neither survey wrote an outline")
        return 1
    boxes, origin = outlines[0]
    if any(abs(a - b) > 1e-3 for other, _ in outlines[1:] for a, b in zip(boxes["band"], other["band"])):
        print(f"north_band: FAIL, the global route and the final database give different bands")
        return 1
    left, bottom, right, top = boxes["band"]
    header = ["North band report, written by make north-band (scripts/north_band.py)", ""]
    if args.run:
        header.append(f"Run {args.run}.")
    header.append(f"The north band is x {left:.3f} to {right:.3f} um, y {bottom:.3f} to {top:.3f} um "
                  f"({right - left:.3f} x {top - bottom:.3f} um), taken from {origin}.")

    # Check that the band holds logic, on the final database where it exists
    part = "final" if (work / "final_cells.tsv").is_file() else "route"
    try:
        cells = read_cells(work, part)
    except Missing as error:
        print(f"north_band: FAIL, {error}")
        return 1
    band_cells = {name for name, cell in cells.items() if inside(boxes["band"], cell["x"], cell["y"])}
    logic = [name for name in band_cells if cells[name]["kind"] == "core"]
    if not logic:
        print(f"north_band: FAIL, the band {boxes['band']} holds no standard cell of {part}_cells.tsv")
        return 1
    print(f"north_band: {len(band_cells):,} instances in the band, {len(logic):,} of them logic cells ({part} survey)")
    header.append(f"It holds {len(logic):,} logic cells of the {'final' if part == 'final' else 'globally routed'} database.")

    # Make each table that its inputs allow
    sections, failures = ["\n".join(header) + "\n"], []

    def attempt(title, make):
        try:
            sections.append(make())
        except Missing as error:
            failures.append(f"{title}: {error}")
            print(f"north_band: FAIL, {title}: {error}")

    attempt("power", lambda: power_section(args, boxes, read_cells(work, "final"), band_cells))
    attempt("IR drop", lambda: ir_section(args, boxes))
    attempt("routing", lambda: routing_section(args, boxes, strap_usage(work)[0]))
    attempt("wire", lambda: wire_section(args, boxes))
    attempt("grid", lambda: grid_section(args, boxes, strap_usage(work)[1]))
    missed = len(failures)
    for part_name in ("route", "final"):
        log = work / f"{part_name}.log"
        if log.is_file():
            failures += [f"{part_name} survey: {line.split('FAIL, ', 1)[1]}" for line in log.read_text().splitlines()
                         if line.startswith("north_band: FAIL, ")]
    if failures:
        sections.append("Not made:\n\n" + "\n".join(f"* {failure}" for failure in failures) + "\n")

    text = "\n".join(sections)
    print(text)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"north_band: wrote {args.out}")
    if failures:
        print(f"north_band: FAIL, {missed} of 5 parts not made")
        return 1
    print("north_band: all 5 parts made")
    return 0


if __name__ == "__main__":
    sys.exit(main())
