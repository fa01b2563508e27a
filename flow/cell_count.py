#!/usr/bin/env python3
# VROB cell count by module

import glob
import json
import os
import re
import subprocess
import sys
import tempfile

results = os.environ.get("FLOW_RESULTS", "build/flow/results/asap7/vrob/base")
reports = os.environ.get("FLOW_REPORTS", "build/flow/reports/asap7/vrob/base")
netlist = os.path.join(results, "1_2_yosys.v")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")

if not os.path.exists(netlist):
    sys.exit(f"cell count: no netlist at {netlist}")

# Read the slow libraries for the cell areas
libraries = sorted(glob.glob(f"{platform}/asap7sc7p5t_*_[LS]*VT_SS_*.lib*"))
libraries += [f"{platform}/fakeregfile_64x64.lib", f"{platform}/fakeregfile_128x64.lib"]
libraries = [name for name in libraries if "FAKE" not in name]
print(f"cell count: {netlist} with {len(libraries)} libraries")

with tempfile.TemporaryDirectory() as scratch:
    stat_file = os.path.join(scratch, "stat.json")
    commands = [f"read_liberty -lib -ignore_miss_func {name}" for name in libraries]
    commands += [f"read_verilog {netlist}", "hierarchy -top vrob",
                 f"tee -q -o {stat_file} stat -json -top vrob " + " ".join(f"-liberty {name}" for name in libraries)]
    script = os.path.join(scratch, "stat.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    run = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(stat_file):
        sys.stderr.write(run.stdout + run.stderr)
        sys.exit("cell count: yosys failed")
    with open(stat_file) as handle:
        text = handle.read()
    # Skip the reader's messages ahead of the JSON
    stat = json.loads(text[text.index("\n{") + 1:])


def short(name):
    name = name.lstrip("\\")
    match = re.match(r"\$paramod\$[0-9a-f]+\\(\w+)", name) or re.match(r"\$paramod\\(\w+)", name)
    return match.group(1) if match else name


modules = {short(name): body for name, body in stat["modules"].items()}


# Sum the leaf cells of one module and everything below it; the area from yosys already includes submodules
def totals(name):
    cells = flops = slvt = 0
    for cell, count in modules[name]["num_cells_by_type"].items():
        cell = short(cell)
        if cell in modules:
            below = totals(cell)
            cells += count * below[0]
            flops += count * below[1]
            slvt += count * below[2]
            continue
        cells += count
        if re.match(r"(DFF|SDF)", cell):
            flops += count
        if cell.endswith("_SL"):
            slvt += count
    if "area" not in modules[name]:
        sys.exit(f"cell count: no area for {name}; a library is missing")
    return cells, flops, slvt, modules[name]["area"]


# Count instances of each module below the top
uses = {"vrob": 1}
order = ["vrob"]
for name in order:
    for cell, count in modules[name]["num_cells_by_type"].items():
        cell = short(cell)
        if cell in modules:
            uses[cell] = uses.get(cell, 0) + uses[name] * count
            if cell not in order:
                order.append(cell)

lines = [f"{'module':<24} {'copies':>6} {'cells':>8} {'flops':>7} {'SLVT %':>7} {'area um2':>10}"]
for name in order:
    cells, flops, slvt, area = totals(name)
    share = 100.0 * slvt / cells if cells else 0.0
    lines.append(f"{name:<24} {uses[name]:>6} {cells:>8} {flops:>7} {share:>7.1f} {area:>10.1f}")
lines.append("cells and area of one copy, submodules included; macros count as cells")


# Flop areas of the sequential library, to price the scan swap
def flop_areas(flavour):
    text = open(f"{platform}/asap7sc7p5t_SEQ_{flavour}VT_SS_nldm_220123.lib").read()
    return {name: float(area) for name, area in re.findall(r"cell \((\w+)\) \{\s*area : ([0-9.]+)", text)}


# Macro areas from their LEF outlines
def macro_area_of(name):
    text = open(os.path.join(platform, "..", "..", "lef", f"{name}.lef")).read()
    width, height = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", text).groups()
    return float(width) * float(height)


# Core for 54% after the scan swap, 2:1, in whole sites and rows
areas = flop_areas("L") | flop_areas("SL")
scan_extra = 0.0
macro_area = 0.0
liberty_macro_area = 0.0
for name in order:
    for cell, count in modules[name]["num_cells_by_type"].items():
        cell = short(cell)
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
        if match:
            scan = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            scan_extra += uses[name] * count * (areas[scan] - areas[cell])
        if cell.startswith("fakeregfile"):
            macro_area += uses[name] * count * macro_area_of(cell)
            liberty = open(f"{platform}/{cell}.lib").read()
            liberty_macro_area += uses[name] * count * float(re.search(r"area\s*:\s*([0-9.]+)", liberty).group(1))
total = totals("vrob")[3] - liberty_macro_area
cells_after_scan = total + scan_extra
core = (cells_after_scan + macro_area) / 0.54
height_rows = round((core / 2.0) ** 0.5 / 0.27)
width_sites = round(core / (height_rows * 0.27) / 0.054)
lines.append(f"cells {total:.0f} um2, {cells_after_scan:.0f} um2 after the scan swap, macros {macro_area:.0f} um2 (LEF)")
lines.append(f"core for 54%: {core:.0f} um2, 2:1 gives {width_sites * 0.054:.3f} x {height_rows * 0.27:.3f} um"
             f" ({width_sites} sites by {height_rows} rows)")

os.makedirs(reports, exist_ok=True)
with open(os.path.join(reports, "cell_count.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
