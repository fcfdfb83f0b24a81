#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bump_map.py : bump sites, IR feed points and straps of tau_top
# -----------------------------------------------------------------------------

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# -----------------------------------------------------------------------------
# Plan figures
# -----------------------------------------------------------------------------

SUPPLY_V    = 0.7
BUMP_PITCH  = 50.0
IR_SCALE    = 1.25
BANK_MW     = 1.8
BANKS       = 8
QUEUE_MW    = 2.6
QUEUE_RAMS  = 4

# The straps under a bump are sized for 20 mA at the workload's power.
MAX_BUMP_MA = 20.0

# Pads are taken as 16 um squares until the package gives its own. The pad's
# via field lands on every M9 strap that lies wholly under it.
PAD_SIZE = 16.0

# Logic power of the placed slice at the typical corner, vectorless with every
# net toggling in one cycle of five: 9.5 mW for 16,794 cells. The top is scaled
# from it by its 36,997 placed cells.
SLICE_LOGIC_MW = 9.5
TOP_LOGIC_MW   = 20.9

# -----------------------------------------------------------------------------
# Straps
# -----------------------------------------------------------------------------

# M8 and M9 straps repeat 18 times in a bump pitch, so that the same six straps
# lie under every pad: two of each net on M9, three of each on M8.
STRAP_WIDTH      = 1.6
STRAPS_PER_PITCH = 18
M9_NETS          = ["VDD_SW", "VSS", "VDD_AON"]
M8_SLICE_NETS    = ["VDD_SW", "VSS"]
M8_BAND_NETS     = ["VDD_AON", "VSS"]

# The rule deck's M9.W.5 and M8.W.5; the LEF gives M8 only.
MAX_WIDTH_UM = 2.0

DBU = 1000


class Failure(Exception):
    pass


def dbu(value):
    return int(round(value * DBU))


def um(value):
    return value / DBU


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def make_setting(path, name):
    text = path.read_text()
    match = re.search(rf"^export\s+{name}\s*=\s*(.+?)\s*$", text, re.M)
    if not match:
        raise Failure(f"{path}: {name} is not set")
    return match.group(1)


def numbers(text, count, where):
    values = text.split()
    if len(values) != count:
        raise Failure(f"{where}: expected {count} numbers, found {text!r}")
    try:
        return [float(value) for value in values]
    except ValueError:
        raise Failure(f"{where}: not numbers: {text!r}")


def tcl_number(text, pattern, where):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Failure(f"{where}: no match for {pattern!r}")
    return float(match.group(1))


def floorplan(root):
    """Die, core, slice outlines and the band, as the floorplan scripts make them."""
    top_config = root / "flow/tau_top/config.mk"
    slice_config = root / "flow/tau_slice/config.mk"
    floorplan_tcl = root / "flow/scripts/tau_top_floorplan.tcl"

    die = numbers(make_setting(top_config, "DIE_AREA"), 4, top_config)
    core = numbers(make_setting(top_config, "CORE_AREA"), 4, top_config)
    halo = float(make_setting(top_config, "MACRO_ROWS_HALO_Y"))
    slice_die = numbers(make_setting(slice_config, "DIE_AREA"), 4, slice_config)

    script = floorplan_tcl.read_text()
    channel = tcl_number(script, r"^set\s+channel\s+([0-9.]+)", floorplan_tcl)
    count = int(tcl_number(script, r"find_macros\s+tau_slice\s+\{[^}]*\}\s+([0-9]+)", floorplan_tcl))
    if "-location [list $x $core_bottom]" not in script:
        raise Failure(f"{floorplan_tcl}: the slices are no longer placed on the core's bottom edge")

    width = slice_die[2] - slice_die[0]
    height = slice_die[3] - slice_die[1]
    row_width = count * width + (count - 1) * channel
    left = (core[0] + core[2] - row_width) / 2
    slices = []
    for index in range(count):
        x = left + index * (width + channel)
        slices.append({"name": f"u_slice{index}", "box": (x, core[1], x + width, core[1] + height)})

    band = (core[0], core[1] + height + halo, core[2], core[3])
    return {"die": die, "core": core, "slices": slices, "band": band, "channel": channel}


def odb_dump(odb):
    """Slice origins and M8/M9 supply shapes of a database, through OpenROAD."""
    script = r"""
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[regexp {^u_slice[0-9]+$} [$inst getName]]} {
    set box [$inst getBBox]
    puts "slice [$inst getName] [$inst getOrient] [expr {[$box xMin]*$scale}] [expr {[$box yMin]*$scale}] [expr {[$box xMax]*$scale}] [expr {[$box yMax]*$scale}]"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      puts "shape [$net getName] $layer [expr {[$box xMin]*$scale}] [expr {[$box yMin]*$scale}] [expr {[$box xMax]*$scale}] [expr {[$box yMax]*$scale}]"
    }
  }
}
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", path],
                                env=dict(os.environ, BUMP_ODB=str(odb)), capture_output=True, text=True,
                                timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"openroad on {odb}: {error}")
    finally:
        os.unlink(path)
    if result.returncode != 0:
        raise Failure(f"openroad on {odb} ended with {result.returncode}: {result.stderr.strip()[-400:]}")

    slices, shapes = {}, []
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["slice"]:
            slices[fields[1]] = {"orient": fields[2], "box": tuple(float(v) for v in fields[3:7])}
        elif fields[:1] == ["shape"]:
            shapes.append((fields[1], fields[2], tuple(float(v) for v in fields[3:7])))
    if not slices:
        raise Failure(f"{odb}: no u_slice instances")
    if not shapes:
        raise Failure(f"{odb}: no M8 or M9 supply shapes")
    return slices, shapes


# -----------------------------------------------------------------------------
# Technology rules
# -----------------------------------------------------------------------------

def layer_rules(tech_lef, layer):
    """Maximum width and the long-run spacing table of one routing layer."""
    text = tech_lef.read_text()
    match = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", text, re.M | re.S)
    if not match:
        raise Failure(f"{tech_lef}: no layer {layer}")
    body = match.group(1)
    if not re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body):
        raise Failure(f"{tech_lef}: {layer} has no direction")
    direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)

    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([0-9.\s]+?)\s+(WIDTH.*?);", body, re.S)
    if not table:
        raise Failure(f"{tech_lef}: {layer} has no parallel run length spacing table")
    runs = [float(value) for value in table.group(1).split()]
    rows = []
    for row in re.findall(r"WIDTH\s+([0-9.\s]+)", table.group(2)):
        values = [float(value) for value in row.split()]
        if len(values) != len(runs) + 1:
            raise Failure(f"{tech_lef}: {layer} spacing row {row.strip()!r} does not match the run lengths")
        rows.append(values)

    maximum = re.search(r"MAXWIDTH\s+([0-9.]+)", body)
    return {
        "direction": direction,
        "runs": runs,
        "rows": rows,
        "max_width": float(maximum.group(1)) if maximum else None,
    }


def required_spacing(rules, width, run):
    row = [r for r in rules["rows"] if r[0] < width][-1]
    column = [index for index, value in enumerate(rules["runs"]) if value < run][-1]
    return row[1 + column]


# -----------------------------------------------------------------------------
# Straps
# -----------------------------------------------------------------------------

def strap_plan(plan, grid):
    """Proposed M8 and M9 stripes, aligned to the bump columns and rows."""
    core = plan["core"]
    strap_pitch = BUMP_PITCH / STRAPS_PER_PITCH
    spacing = math.floor((strap_pitch - STRAP_WIDTH) * DBU) / DBU
    half_field = 2.5 * strap_pitch

    def offset(first_center, start, period):
        value = (first_center - start) % period
        if value < STRAP_WIDTH / 2:
            value += period
        return round(value, 3)

    stripes = []
    period = round(len(M9_NETS) * strap_pitch, 3)
    stripes.append({"layer": "M9", "width": STRAP_WIDTH, "spacing": spacing, "pitch": period,
                    "offset": offset(grid["x"][0] - half_field, core[0], period),
                    "count": None, "nets": M9_NETS})

    # M8 carries VDD_SW over the slices and VDD_AON over the band. The first
    # pair that would reach into the band's halo is left out, because pdngen
    # drops a strap that stands next to the other stripe's last one.
    period = round(len(M8_SLICE_NETS) * strap_pitch, 3)
    first = offset(grid["y"][0] - half_field, core[1], period)
    slice_top = max(box["box"][3] for box in plan["slices"])
    pair_span = strap_pitch + STRAP_WIDTH / 2

    pairs = []
    index = 0
    while core[1] + first + index * period + pair_span <= core[3]:
        low = core[1] + first + index * period - STRAP_WIDTH / 2
        high = low + STRAP_WIDTH + strap_pitch
        pairs.append((index, low, high))
        index += 1

    slice_pairs = [index for index, low, high in pairs if high <= slice_top]
    band_pairs = [index for index, low, high in pairs if low >= plan["band"][1]]
    if not slice_pairs or not band_pairs:
        raise Failure("no room for M8 straps over the slices or the band")
    stripes.append({"layer": "M8", "width": STRAP_WIDTH, "spacing": spacing, "pitch": period,
                    "offset": round(first + slice_pairs[0] * period, 3), "count": len(slice_pairs),
                    "nets": M8_SLICE_NETS})
    stripes.append({"layer": "M8", "width": STRAP_WIDTH, "spacing": spacing, "pitch": period,
                    "offset": round(first + band_pairs[0] * period, 3), "count": len(band_pairs),
                    "nets": M8_BAND_NETS})
    return stripes


def stripe_line(stripe):
    count = f" -number_of_straps {stripe['count']}" if stripe["count"] else ""
    return (f"add_pdn_stripe -grid core -layer {stripe['layer']} -width {stripe['width']:g} "
            f"-spacing {stripe['spacing']:g} -pitch {stripe['pitch']:g} -offset {stripe['offset']:g}"
            f"{count} -nets {{{' '.join(stripe['nets'])}}}")


def script_stripes(pdn_tcl):
    """M8 and M9 stripes of the core grid, as written in the PDN script."""
    text = pdn_tcl.read_text().replace("\\\n", " ")
    stripes = []
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        if not line.startswith("add_pdn_stripe"):
            continue
        layer = re.search(r"-layer\s+(\S+)", line)
        grid = re.search(r"-grid\s+(\S+)", line)
        if not layer or layer.group(1) not in ("M8", "M9") or (grid and grid.group(1) != "core"):
            continue
        if "[" in line or "$" in line:
            raise Failure(f"{pdn_tcl}: M8 and M9 stripes must be literal numbers: {line}")
        stripe = {"layer": layer.group(1), "count": None, "spacing": 0.0}
        for key in ("width", "spacing", "pitch", "offset"):
            match = re.search(rf"-{key}\s+([0-9.]+)", line)
            if match:
                stripe[key] = float(match.group(1))
            elif key != "spacing":
                raise Failure(f"{pdn_tcl}: a stripe without -{key}: {line}")
        if stripe["pitch"] <= 0:
            raise Failure(f"{pdn_tcl}: a stripe without a pitch: {line}")
        count = re.search(r"-number_of_straps\s+([0-9]+)", line)
        if count:
            stripe["count"] = int(count.group(1))
        nets = re.search(r"-nets\s+\{([^}]*)\}", line)
        if not nets:
            raise Failure(f"{pdn_tcl}: a stripe without -nets: {line}")
        stripe["nets"] = nets.group(1).split()
        stripes.append(stripe)
    if not any(stripe["layer"] == "M9" for stripe in stripes):
        raise Failure(f"{pdn_tcl}: no M9 stripes in the core grid")
    return stripes


def place_stripes(stripes, core):
    """Strap centre lines as pdngen places them, in database units."""
    straps = []
    for stripe in stripes:
        vertical = stripe["layer"] == "M9"
        low, high = (core[0], core[2]) if vertical else (core[1], core[3])
        width = dbu(stripe["width"])
        step = dbu(stripe["width"] + stripe["spacing"])
        index = 0
        while stripe["count"] is None or index < stripe["count"]:
            base = dbu(low) + dbu(stripe["offset"]) + index * dbu(stripe["pitch"])
            if base + (len(stripe["nets"]) - 1) * step + width // 2 > dbu(high):
                break
            for position, net in enumerate(stripe["nets"]):
                straps.append({"layer": stripe["layer"], "net": net, "center": base + position * step,
                               "width": width})
            index += 1
    return straps


def check_legal(stripes, tech_lef, core):
    """Strap width and spacing against the technology LEF."""
    problems = []
    text = tech_lef.read_text()
    units = re.search(r"DATABASE\s+MICRONS\s+([0-9]+)", text)
    grid = re.search(r"MANUFACTURINGGRID\s+([0-9.]+)", text)
    if not units or int(units.group(1)) != DBU or not grid:
        raise Failure(f"{tech_lef}: expected {DBU} database units a micron and a manufacturing grid")
    step = dbu(float(grid.group(1)))

    for stripe in stripes:
        for key in ("width", "spacing", "pitch", "offset"):
            if dbu(stripe[key]) % step or abs(dbu(stripe[key]) - stripe[key] * DBU) > 1e-6:
                problems.append(f"{stripe['layer']} {key} {stripe[key]} is off the manufacturing grid")
        if dbu(stripe["width"]) % (2 * step):
            problems.append(f"{stripe['layer']} width {stripe['width']} puts strap edges off the grid")
        rules = layer_rules(tech_lef, stripe["layer"])
        expected = "VERTICAL" if stripe["layer"] == "M9" else "HORIZONTAL"
        if rules["direction"] != expected:
            problems.append(f"{stripe['layer']} is {rules['direction']} in the LEF")
        limit = rules["max_width"] if rules["max_width"] is not None else MAX_WIDTH_UM
        if stripe["width"] > limit:
            problems.append(f"{stripe['layer']} width {stripe['width']} above {limit}")
        run = (core[3] - core[1]) if stripe["layer"] == "M9" else (core[2] - core[0])
        need = required_spacing(rules, stripe["width"], run)
        if stripe["spacing"] < need:
            problems.append(f"{stripe['layer']} spacing {stripe['spacing']} below {need} for width {stripe['width']}")
        group = len(stripe["nets"]) * (stripe["width"] + stripe["spacing"])
        if stripe["pitch"] + 1e-9 < group:
            problems.append(f"{stripe['layer']} pitch {stripe['pitch']} below its {len(stripe['nets'])} straps ({group:.3f})")
    return problems


# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------

def inside(box, outer):
    return box[0] >= outer[0] - 1e-9 and box[1] >= outer[1] - 1e-9 and \
        box[2] <= outer[2] + 1e-9 and box[3] <= outer[3] + 1e-9


def bump_grid(plan, origin):
    die = plan["die"]
    if origin is None:
        columns = int((die[2] - die[0] - PAD_SIZE) // BUMP_PITCH) + 1
        rows = int((die[3] - die[1] - PAD_SIZE) // BUMP_PITCH) + 1
        origin = (die[0] + (die[2] - die[0] - (columns - 1) * BUMP_PITCH) / 2,
                  die[1] + (die[3] - die[1] - (rows - 1) * BUMP_PITCH) / 2)
    x0 = origin[0] - math.floor((origin[0] - die[0]) / BUMP_PITCH) * BUMP_PITCH
    y0 = origin[1] - math.floor((origin[1] - die[1]) / BUMP_PITCH) * BUMP_PITCH
    xs = [round(x0 + index * BUMP_PITCH, 3) for index in range(int((die[2] - x0) // BUMP_PITCH) + 1)]
    ys = [round(y0 + index * BUMP_PITCH, 3) for index in range(int((die[3] - y0) // BUMP_PITCH) + 1)]
    return {"x": xs, "y": ys}


def pad_box(x, y):
    half = PAD_SIZE / 2
    return (x - half, y - half, x + half, y + half)


def assign_nets(plan, grid, slice_vss):
    """Net of every bump site whose pad lies inside the die."""
    bumps = []
    for row, y in enumerate(grid["y"]):
        for column, x in enumerate(grid["x"]):
            box = pad_box(x, y)
            if not inside(box, plan["die"]):
                continue
            over = next((s["name"] for s in plan["slices"] if inside(box, s["box"])), None)
            if over is None and inside(box, plan["band"]):
                over = "band"
            bumps.append({"name": f"{chr(ord('A') + row)}{column + 1}", "x": x, "y": y, "row": row,
                          "column": column, "over": over or "between", "net": None})

    # The queue SRAMs stand in the middle of the band, so the band site nearest
    # to it is VDD_AON and the others alternate from there.
    band = sorted((b for b in bumps if b["over"] == "band"), key=lambda b: (b["y"], b["x"]))
    middle = (plan["band"][0] + plan["band"][2]) / 2
    centre = min(range(len(band)), key=lambda index: abs(band[index]["x"] - middle)) if band else 0
    for index, bump in enumerate(band):
        bump["net"] = "VDD_AON" if (index - centre) % 2 == 0 else "VSS"
    for bump in bumps:
        if bump["over"] == "between":
            bump["net"] = "VSS"

    # Each slice gives its sites to VDD_SW and VSS in a checkerboard. The first
    # VSS site is the one farthest from the VSS bumps outside the slices.
    fixed = [b for b in bumps if b["net"] == "VSS"]
    for item in plan["slices"]:
        sites = [b for b in bumps if b["over"] == item["name"]]

        def reach(bump):
            return round(min(math.hypot(bump["x"] - v["x"], bump["y"] - v["y"]) for v in fixed), 3)

        chosen = []
        if sites and slice_vss > 0:
            first = max(sites, key=lambda b: (reach(b), -b["row"], -b["x"]))
            parity = (first["row"] + first["column"]) % 2
            same = [b for b in sites if b is not first and (b["row"] + b["column"]) % 2 == parity]
            same.sort(key=lambda b: (-reach(b), b["row"], b["x"]))
            chosen = ([first] + same)[:min(slice_vss, len(sites) - 1)]
        for bump in sites:
            bump["net"] = "VSS" if bump in chosen else "VDD_SW"
    return bumps


def feed_points(bumps, straps):
    """Points on the M9 straps of each bump's net that lie under its pad."""
    extent = {}
    for strap in straps:
        if strap["layer"] == "M8":
            low = strap["center"] - strap["width"] // 2
            high = strap["center"] + strap["width"] // 2
            known = extent.get(strap["net"], (low, high))
            extent[strap["net"]] = (min(known[0], low), max(known[1], high))

    for bump in bumps:
        box = [dbu(value) for value in pad_box(bump["x"], bump["y"])]
        reach = extent.get(bump["net"])
        columns = [s["center"] for s in straps if s["layer"] == "M9" and s["net"] == bump["net"]
                   and s["center"] - s["width"] // 2 >= box[0] and s["center"] + s["width"] // 2 <= box[2]]
        rows = [s["center"] for s in straps if s["layer"] == "M8" and s["net"] == bump["net"]
                and s["center"] - s["width"] // 2 >= box[1] and s["center"] + s["width"] // 2 <= box[3]]
        if not rows and reach and reach[0] <= dbu(bump["y"]) <= reach[1]:
            rows = [dbu(bump["y"])]
        bump["points"] = [(x, y) for x in columns for y in rows] if reach else []
        bump["m9_straps"] = len(columns) if reach else 0
        bump["m8_straps"] = len(rows)


# -----------------------------------------------------------------------------
# Current
# -----------------------------------------------------------------------------

def bump_currents(plan, bumps, slice_mw, top_mw, step=1.0):
    """Load current of each bump, every load taken by the nearest bump of its net."""
    loads = []
    for item in plan["slices"]:
        loads.append(("VDD_SW", item["box"], slice_mw))
    loads.append(("VDD_AON", plan["band"], top_mw))

    for bump in bumps:
        bump["current_ma"] = 0.0
    for net, box, power_mw in loads:
        cells = []
        y = box[1] + step / 2
        while y < box[3]:
            x = box[0] + step / 2
            while x < box[2]:
                cells.append((x, y))
                x += step
            y += step
        share = power_mw / SUPPLY_V / len(cells)
        for supply in (net, "VSS"):
            candidates = [b for b in bumps if b["net"] == supply]
            if not candidates:
                raise Failure(f"no {supply} bump for the load of {box}")
            for x, y in cells:
                nearest = min(candidates, key=lambda b: (b["x"] - x) ** 2 + (b["y"] - y) ** 2)
                nearest["current_ma"] += share


# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

def banner(name, description, command, mark="#"):
    rule = mark + " " + "-" * (78 - len(mark))
    return (f"{rule}\n{mark} {name} : {description}\n{rule}\n\n"
            f"{mark} Generated by scripts/bump_map.py; do not edit. Command, from the project root:\n"
            f"{mark}   {command}\n\n")


def write_outputs(out, plan, bumps, stripes, command, estimate):
    out.mkdir(parents=True, exist_ok=True)

    lines = [f"# tau_top_bumps.csv : bump sites and nets of tau_top",
             f"# Generated by scripts/bump_map.py; do not edit. Command, from the project root:",
             f"#   {command}",
             f"# Coordinates are pad centres in um from the die origin, pads {PAD_SIZE:g} um square.",
             f"# current_ma is the load at the workload's power ({estimate}),",
             f"# each load taken by the nearest bump of its net.",
             f"# current_125_ma is the same load at {IR_SCALE:g} times that power, where the",
             f"# specification's static IR limit applies.",
             f"# Both currents are estimates, because the SRAM power is the specification's",
             f"# figure for each macro and not a characterised view.",
             "name,net,x_um,y_um,over,current_ma,current_125_ma"]
    for bump in bumps:
        lines.append(f"{bump['name']},{bump['net']},{bump['x']:.3f},{bump['y']:.3f},{bump['over']},"
                     f"{bump['current_ma']:.1f},{bump['current_ma'] * IR_SCALE:.1f}")
    (out / "tau_top_bumps.csv").write_text("\n".join(lines) + "\n")

    # Slice map
    slices = plan["slices"]
    patterns = {tuple(sorted((b["net"], round(b["x"] - item["box"][0], 3), round(b["y"] - item["box"][1], 3))
                             for b in bumps if b["over"] == item["name"]))
                for item in slices}
    step = slices[1]["box"][0] - slices[0]["box"][0] if len(slices) > 1 else 0.0
    lines = [f"# tau_slice_bumps.csv : bump sites over each tau_slice copy",
             f"# Generated by scripts/bump_map.py; do not edit. Command, from the project root:",
             f"#   {command}",
             f"# origin_x_um and origin_y_um are the lower-left corner of the copy in tau_top,",
             f"# x_um and y_um the pad centre from that corner, pads {PAD_SIZE:g} um square.",
             f"# name is the bump's name in the top's map, which also gives its current."]
    if len(patterns) > 1:
        lines += [f"# The copies stand {step:.3f} um apart on a {BUMP_PITCH:g} um bump pitch, so the",
                  f"# sites fall elsewhere in each copy. Every copy is listed with its own sites."]
    else:
        lines += [f"# Every copy sees the same sites."]
    lines.append("instance,origin_x_um,origin_y_um,name,net,x_um,y_um")
    for item in slices:
        left, bottom = item["box"][:2]
        for bump in bumps:
            if bump["over"] == item["name"]:
                lines.append(f"{item['name']},{left:.3f},{bottom:.3f},{bump['name']},{bump['net']},"
                             f"{bump['x'] - left:.3f},{bump['y'] - bottom:.3f}")
    (out / "tau_slice_bumps.csv").write_text("\n".join(lines) + "\n")

    text = banner("tau_top_bumps.toml", "IR feed points of the bumps", command)
    text += "# Each bump feeds the M9 straps of its net under its pad, at the M8 straps\n"
    text += "# of the same net there.\n\n[power]\n"
    for net in ("VDD_AON", "VDD_SW", "VSS"):
        points = [p for b in bumps if b["net"] == net for p in b["points"]]
        entries = ",\n  ".join(f'["M9", {um(x):.3f}, {um(y):.3f}]' for x, y in points)
        text += f"sources.{net} = [\n  {entries},\n]\n"
    (out / "tau_top_bumps.toml").write_text(text)

    text = banner("tau_top_bumps.tcl", "bump sites of tau_top", command)
    text += f"set tau_bump_pitch {BUMP_PITCH:g}\nset tau_bump_pad   {PAD_SIZE:g}\n\n"
    text += "# name net x y\nset tau_bumps {\n"
    for bump in bumps:
        text += f"  {{{bump['name']:<4} {bump['net']:<7} {bump['x']:8.3f} {bump['y']:8.3f}}}\n"
    text += "}\n"
    (out / "tau_top_bumps.tcl").write_text(text)

    text = banner("tau_top_straps.tcl", "M8 and M9 straps under the bumps", command)
    text += "# M9 repeats VDD_SW, VSS and VDD_AON six times in a bump pitch. M8 pairs\n"
    text += "# VDD_SW with VSS over the slices and VDD_AON with VSS over the band.\n"
    for stripe in stripes:
        text += stripe_line(stripe) + "\n"
    (out / "tau_top_straps.tcl").write_text(text)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Bump map, IR feed points and straps of tau_top.")
    parser.add_argument("--out", default="build/bumps", help="folder of the generated files")
    parser.add_argument("--pdn", default="flow/scripts/tau_top_pdn.tcl",
                        help="PDN script whose M8 and M9 stripes the feed points must land on")
    parser.add_argument("--odb", help="floorplan database to check slice origins and feed points against")
    parser.add_argument("--origin", nargs=2, type=float, metavar=("X", "Y"),
                        help="centre of one bump of the chip's grid, in um from the die origin "
                             "(default: the grid centred on the die)")
    parser.add_argument("--slice-vss", type=int, default=2, help="VSS bumps among each slice's sites")
    parser.add_argument("--slice-logic-mw", type=float, default=SLICE_LOGIC_MW)
    parser.add_argument("--top-logic-mw", type=float, default=TOP_LOGIC_MW)
    parser.add_argument("--max-bump-ma", type=float, default=MAX_BUMP_MA,
                        help="highest load of one bump at the workload's power")
    args = parser.parse_args()

    command = "python3 scripts/bump_map.py " + " ".join(shlex.quote(a) for a in sys.argv[1:])
    command = command.strip()
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    tech_lefs = sorted((flow_home / "platforms/asap7/lef").glob("*tech*.lef"))
    failures = []

    try:
        if len(tech_lefs) != 1:
            raise Failure(f"expected one technology LEF under {flow_home}/platforms/asap7/lef, found {len(tech_lefs)}")
        plan = floorplan(ROOT)
        grid = bump_grid(plan, args.origin)
        bumps = assign_nets(plan, grid, args.slice_vss)
        proposal = strap_plan(plan, grid)
        stripes = script_stripes(ROOT / args.pdn)
        straps = place_stripes(stripes, plan["core"])
        feed_points(bumps, straps)

        slice_mw = BANKS * BANK_MW + args.slice_logic_mw
        top_mw = QUEUE_RAMS * QUEUE_MW + args.top_logic_mw
        bump_currents(plan, bumps, slice_mw, top_mw)

        shapes = None
        if args.odb:
            found, shapes = odb_dump(ROOT / args.odb)
            for item in plan["slices"]:
                actual = found.get(item["name"])
                if actual is None:
                    failures.append(f"{item['name']} is not in {args.odb}")
                    continue
                shift = max(abs(a - b) for a, b in zip(actual["box"], item["box"]))
                print(f"{item['name']:<9} floorplan scripts {item['box'][0]:8.3f} {item['box'][1]:7.3f}  "
                      f"database {actual['box'][0]:8.3f} {actual['box'][1]:7.3f} {actual['orient']}  "
                      f"shift {shift:.3f} um")
                if shift > 0.5 or actual["orient"] != "R0":
                    failures.append(f"{item['name']} stands {shift:.3f} um from the floorplan scripts' "
                                    f"place, {actual['orient']}")
    except (Failure, OSError) as error:
        print(f"FAIL  {error}")
        return 1

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------

    estimate = (f"slice {slice_mw:.1f} mW, of which banks {BANKS * BANK_MW:.1f}; "
                f"top {top_mw:.1f} mW, of which queue SRAMs {QUEUE_RAMS * QUEUE_MW:.1f}")
    print(f"die {plan['die'][2]:.3f} x {plan['die'][3]:.3f} um, band from y = {plan['band'][1]:.3f} um")
    print(f"bump columns x = {', '.join(f'{x:.3f}' for x in grid['x'])}")
    print(f"bump rows    y = {', '.join(f'{y:.3f}' for y in grid['y'])}")
    print(f"load estimate: {estimate}, at {SUPPLY_V} V\n")

    print("row  " + " ".join(f"{b['name']:>8}" for b in bumps if b["row"] == 0))
    for row in sorted({b["row"] for b in bumps}, reverse=True):
        print(f"{chr(ord('A') + row):<4} " + " ".join(f"{b['net']:>8}" for b in bumps if b["row"] == row))
    print()

    slice_ma = slice_mw / SUPPLY_V
    for item in plan["slices"]:
        own = [b for b in bumps if b["over"] == item["name"]]
        supply = [b for b in own if b["net"] == "VDD_SW"]
        needed = math.ceil(slice_ma / args.max_bump_ma)
        local = ", ".join(f"{b['name']} {b['net']} at x {b['x'] - item['box'][0]:.3f}" for b in own)
        print(f"{item['name']}: slice-local sites {local}")
        share = slice_ma / len(supply) if supply else float("inf")
        print(f"  {len(supply)} VDD_SW bumps for {slice_ma:.1f} mA, {share:.1f} mA a bump "
              f"({share * IR_SCALE:.1f} at 1.25 times), {needed} needed at {args.max_bump_ma:g} mA")
        if len(supply) < needed:
            failures.append(f"{item['name']}: {len(supply)} VDD_SW bumps, {needed} needed")
    print()

    # Each load is taken by the nearest bump of its net, so these figures show
    # where the load gathers rather than what a solver would give.
    print(f"{'net':<8} {'bumps':>5} {'load mA':>8} {'at 1.25':>8} {'nearest-bump worst':>19} {'needed':>6}")
    for net in ("VDD_AON", "VDD_SW", "VSS"):
        group = [b for b in bumps if b["net"] == net]
        load = sum(b["current_ma"] for b in group)
        worst = max(group, key=lambda b: b["current_ma"])
        needed = math.ceil(load / args.max_bump_ma)
        print(f"{net:<8} {len(group):>5} {load:8.1f} {load * IR_SCALE:8.1f} "
              f"{worst['name'] + ' ' + format(worst['current_ma'], '.1f') + ' mA':>19} {needed:>6}")
        if len(group) < needed:
            failures.append(f"{net}: {len(group)} bumps, {needed} needed at {args.max_bump_ma:g} mA a bump")
    print()

    for bump in bumps:
        if bump["net"] == "VDD_SW" and not bump["over"].startswith("u_slice"):
            failures.append(f"{bump['name']} is VDD_SW outside the slices")
        if bump["net"] == "VDD_AON" and bump["over"] != "band":
            failures.append(f"{bump['name']} is VDD_AON outside the band")
        if not bump["points"]:
            failures.append(f"{bump['name']} ({bump['net']}): no M9 strap of its net under its pad in {args.pdn}")

    print(f"straps of {args.pdn}:")
    for stripe in stripes:
        print("  " + stripe_line(stripe))
    counts = sorted({(b["m9_straps"], b["m8_straps"]) for b in bumps})
    print(f"M9 and M8 straps of its own net under a pad: {', '.join(f'{a} and {b}' for a, b in counts)}")
    for problem in check_legal(stripes, tech_lefs[0], plan["core"]):
        failures.append(f"{args.pdn}: {problem}")

    if shapes is not None:
        missed = 0
        for bump in bumps:
            for x, y in bump["points"]:
                hit = any(net == bump["net"] and layer == "M9" and box[0] <= um(x) <= box[2] and box[1] <= um(y) <= box[3]
                          for net, layer, box in shapes)
                if not hit:
                    missed += 1
                    failures.append(f"{bump['name']}: feed point {um(x):.3f} {um(y):.3f} is on no M9 "
                                    f"{bump['net']} wire of {args.odb}")
        print(f"feed points on M9 wires of their net in {args.odb}: "
              f"{sum(len(b['points']) for b in bumps) - missed} of {sum(len(b['points']) for b in bumps)}")

    print("\nproposed straps (tau_top_straps.tcl):")
    for stripe in proposal:
        print("  " + stripe_line(stripe))
    same = sorted(map(stripe_line, stripes)) == sorted(map(stripe_line, proposal))
    print(f"the M8 and M9 stripes of {args.pdn} {'are' if same else 'are not'} the proposed ones")
    for problem in check_legal(proposal, tech_lefs[0], plan["core"]):
        failures.append(f"proposed straps: {problem}")

    out = ROOT / args.out
    if failures:
        out.mkdir(parents=True, exist_ok=True)
        text = banner("tau_top_straps.tcl", "M8 and M9 straps under the bumps", command)
        text += "".join(stripe_line(stripe) + "\n" for stripe in proposal)
        (out / "tau_top_straps.tcl").write_text(text)
        print()
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"FAIL  {len(failures)} {'problem' if len(failures) == 1 else 'problems'}; only {args.out}/tau_top_straps.tcl was written")
        return 1

    write_outputs(out, plan, bumps, proposal, command, estimate)
    print(f"\nPASS  {len(bumps)} bumps written to {args.out}/tau_top_bumps.csv, .toml and .tcl, "
          f"straps to tau_top_straps.tcl, slice sites to tau_slice_bumps.csv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
