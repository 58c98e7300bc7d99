#!/usr/bin/env python3
# ==============================================================================
# drop_maps.py  Static drop maps and hot spots of the core rails
# ==============================================================================

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import LEF_FILES, component_box, read_lef, unescape  # noqa: E402

# ==============================================================================
# Settings
# ==============================================================================

# The specification's margin over the power virus, for static drop that is
# linear in current
VIRUS_MARGIN = 1.25

BIN_SIZE       = 15.0
LOCAL_RADIUS   = 150.0
TIE_MV         = 0.0015

IMAGE_WIDTH  = 620
IMAGE_HEIGHT = 600
TEXT_SIZE    = 70.0
LINE_WIDTH   = 8.0

# Perceptual scale from low to high drop, sampled from the turbo map
PALETTE = ["#30123b", "#4454c4", "#4490fe", "#1fc8de", "#29efa2", "#7dff56",
           "#c1f334", "#f1ca3a", "#fe922a", "#ea4f0d", "#be2102", "#7a0403"]

SRAM_MASTER  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
RING_MASTERS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")

RAILS = ["VDD", "VSS"]

# The process monitor keep-out in the north-west core corner
KEEPOUT_UM = 400.0


class Miss(Exception):
    pass


# ==============================================================================
# Sign-off output
# ==============================================================================

def read_report(path):
    if not os.path.exists(path):
        raise Miss("no sign-off report %s" % path)
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Miss("the ir check did not run in %s" % path)
    items = {}
    pattern = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")
    for item in check["items"]:
        match = pattern.match(item["text"])
        if not item["name"].startswith("drop/") or not match:
            raise Miss("unparsed ir item %s: %s" % (item["name"], item["text"]))
        percent, limit, millivolts, instance, x, y = match.groups()
        items[item["name"][5:]] = {"pct": float(percent), "limit_pct": float(limit), "mv": float(millivolts),
                                   "instance": instance, "x": float(x), "y": float(y), "status": item["status"]}
    sources = {}
    for note in check.get("notes", []):
        for net, count in re.findall(r"(\w+) over its (\d+) pin shapes on TopMetal2, at pads", note):
            sources[net] = int(count)
    return report, items, sources


# The layout that the run analysed, as its report lists it, unchanged since
def analysed_def(report):
    files = [(path, digest) for path, digest in report.get("inputs", {}).items() if path.endswith(".def")]
    if len(files) != 1:
        raise Miss("the report lists %d DEF inputs, one expected" % len(files))
    path, digest = files[0]
    if not os.path.exists(path):
        raise Miss("missing input %s" % path)
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    if sha.hexdigest() != digest:
        raise Miss("%s has changed since the run" % path)
    return path


def read_log(path):
    if not os.path.exists(path):
        raise Miss("no solver log %s" % path)
    text = open(path).read()
    figures = {}
    for key, label in (("power_w", "Total power"), ("supply_v", "Supply voltage"), ("worst_v", "Worstcase IR drop")):
        match = re.search(r"^%s\s*:\s*(\S+) [WV]" % label, text, re.MULTILINE)
        if not match:
            raise Miss("no '%s' line in %s" % (label, path))
        figures[key] = float(match.group(1))
    return figures


def read_voltages(path):
    if not os.path.exists(path):
        raise Miss("no voltage file %s" % path)
    reader = csv.reader(open(path))
    header = next(reader)
    wanted = ["Instance", "Terminal", "X location", "Y location", "Voltage"]
    missing = [name for name in wanted if name not in header]
    if missing:
        raise Miss("%s has no column %s" % (path, ", ".join(missing)))
    columns = [header.index(name) for name in wanted]
    names, terminals, points = [], [], []
    for number, row in enumerate(reader, start=2):
        try:
            names.append(unescape(row[columns[0]]))
            terminals.append(row[columns[1]])
            points.append([float(row[index]) for index in columns[2:]])
        except (IndexError, ValueError):
            raise Miss("unparsed line %d of %s" % (number, path))
    if not points:
        raise Miss("%s holds no pins" % path)
    return names, terminals, numpy.array(points)


def read_currents(path):
    if not os.path.exists(path):
        raise Miss("no current file %s" % path)
    reader = csv.reader(open(path))
    header = next(reader)
    wanted = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    missing = [name for name in wanted if name not in header]
    if missing:
        raise Miss("%s has no column %s" % (path, ", ".join(missing)))
    columns = [header.index(name) for name in wanted]
    segments = []
    for number, row in enumerate(reader, start=2):
        try:
            segments.append((row[columns[0]], float(row[columns[1]]), float(row[columns[2]]),
                             row[columns[3]], float(row[columns[4]]), float(row[columns[5]]),
                             float(row[columns[6]])))
        except (IndexError, ValueError):
            raise Miss("unparsed line %d of %s" % (number, path))
    return segments


# ==============================================================================
# Layout
# ==============================================================================

def def_section(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Miss("no %s section in the DEF" % section)
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_layout(path, masters):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    layout = {"die": tuple(float(value) / dbu for value in corners), "cells": {},
              "pads": [], "srams": [], "sources": {}}

    for statement in def_section(text, "COMPONENTS"):
        words = statement.split()
        location = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        name, master = unescape(words[1]), words[2]
        layout["cells"][name] = master
        if not location or master not in masters:
            continue
        component = {"master": master, "placed": (float(location.group(2)) / dbu,
                                                  float(location.group(3)) / dbu, location.group(4))}
        if master == SRAM_MASTER:
            layout["srams"].append((name, component_box(component, masters)))
        elif master.startswith("sg13g2_IOPad") or master == "sg13g2_Corner":
            layout["pads"].append((name, master, component_box(component, masters)))

    # The keep-out is the hard placement blockage that holds no SRAM halo
    blockages = []
    for statement in def_section(text, "BLOCKAGES"):
        if statement.startswith("- PLACEMENT") and "+ SOFT" not in statement and "+ PARTIAL" not in statement:
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                blockages.append(tuple(float(value) / dbu for value in rect))
    # Release 2.0 adds a fill band around the keep-out, a larger blockage
    keepouts = [box for box in blockages if not any(overlaps(box, sram) for name, sram in layout["srams"])
                and abs(box[2] - box[0] - KEEPOUT_UM) < 0.01 and abs(box[3] - box[1] - KEEPOUT_UM) < 0.01]
    if len(keepouts) != 1:
        raise Miss("%d placement blockages of %.0f um square clear of the SRAMs, one keep-out expected"
                   % (len(keepouts), KEEPOUT_UM))
    layout["keepout"] = keepouts[0]

    # Supply pins on the bond pads, which the solver takes for its sources
    for statement in def_section(text, "PINS"):
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        if net not in RAILS:
            continue
        for layer, x0, y0, x1, y1, x, y in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                statement):
            x, y = float(x) / dbu, float(y) / dbu
            layout["sources"].setdefault(net, []).append(
                (layer, (x + float(x0) / dbu, y + float(y0) / dbu, x + float(x1) / dbu, y + float(y1) / dbu)))
    return layout


def overlaps(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def inside(box, x, y):
    return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3


# ==============================================================================
# Figures
# ==============================================================================

# Current that leaves each source shape, from the segments on any layer
# that cross its outline, since the pad's own pin carries part of it on the
# lower metals
def source_currents(segments, sources):
    currents = []
    for layer, box in sources:
        total = 0.0
        for layer0, x0, y0, layer1, x1, y1, current in segments:
            first = inside(box, x0, y0)
            second = inside(box, x1, y1)
            if first != second:
                total += current
        currents.append(total)
    return currents


def region_figures(drops, points, mask, limit_mv):
    if not mask.any():
        raise Miss("a hot-spot region holds no pins")
    values = drops[mask]
    peak = int(numpy.argmax(values))
    index = numpy.flatnonzero(mask)[peak]
    distance = numpy.hypot(points[:, 0] - points[index, 0], points[:, 1] - points[index, 1])
    local = drops[(distance <= LOCAL_RADIUS) & mask]
    return {"pins": int(mask.sum()), "peak": float(values[peak]), "mean": float(values.mean()),
            "local": float(local.mean()), "x": float(points[index, 0]), "y": float(points[index, 1]),
            "margin": limit_mv - VIRUS_MARGIN * float(values[peak])}


def bounding(points, mask):
    xs, ys = points[mask, 0], points[mask, 1]
    return (numpy.percentile(xs, 2), numpy.percentile(ys, 2), numpy.percentile(xs, 98), numpy.percentile(ys, 98))


# ==============================================================================
# Picture
# ==============================================================================

# Fewest colour steps of a round size that cover the range
def scale_levels(low, high):
    for step in (0.05, 0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0):
        if (high - low) / step <= len(PALETTE) + 1e-9:
            return max(1, int(math.ceil((high - low) / step - 1e-9))), step
    raise Miss("drop range %.2f to %.2f mV needs a coarser scale" % (low, high))


def frame(box, width):
    outer = db.Region(db.DBox(*box).to_itype(0.001))
    return outer - outer.sized(-int(width * 1000))


def draw_map(path, rail, drops, points, layout, scale, worst, title_lines):
    low, high = scale
    layout_db = db.Layout()
    layout_db.dbu = 0.001
    top = layout_db.create_cell("drop_" + rail.lower())
    die = layout["die"]

    # Heat bins, each coloured by the largest drop inside
    columns = int(math.ceil((die[2] - die[0]) / BIN_SIZE))
    rows = int(math.ceil((die[3] - die[1]) / BIN_SIZE))
    grid = numpy.full((columns, rows), -1.0)
    column = numpy.clip(((points[:, 0] - die[0]) / BIN_SIZE).astype(int), 0, columns - 1)
    row = numpy.clip(((points[:, 1] - die[1]) / BIN_SIZE).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (column, row), drops)
    levels, step_mv = scale_levels(low, high)
    colors = [PALETTE[round(index * (len(PALETTE) - 1) / max(1, levels - 1))] for index in range(levels)]
    level = numpy.clip(((grid - low) / step_mv).astype(int), 0, levels - 1)
    for index in range(levels):
        region = db.Region()
        for bin_x, bin_y in zip(*numpy.nonzero((level == index) & (grid >= 0))):
            region.insert(db.DBox(die[0] + bin_x * BIN_SIZE, die[1] + bin_y * BIN_SIZE,
                                  die[0] + (bin_x + 1) * BIN_SIZE, die[1] + (bin_y + 1) * BIN_SIZE).to_itype(0.001))
        top.shapes(layout_db.layer(100 + index, 0)).insert(region.merged())

    # Orientation: die, pad ring, SRAMs, keep-out and the rail's own pads
    outline = layout_db.layer(1, 0)
    top.shapes(outline).insert(frame(die, LINE_WIDTH))
    for name, box in layout["srams"]:
        top.shapes(outline).insert(frame(box, LINE_WIDTH))
    pads = layout_db.layer(2, 0)
    rail_pads = layout_db.layer(3, 0)
    for name, master, box in layout["pads"]:
        top.shapes(pads).insert(frame(box, LINE_WIDTH / 2))
        if master == "sg13g2_IOPad" + rail.capitalize():
            top.shapes(rail_pads).insert(db.DBox(*box).to_itype(0.001))
    keepout = layout_db.layer(4, 0)
    top.shapes(keepout).insert(db.DBox(*layout["keepout"]).to_itype(0.001))
    top.shapes(outline).insert(frame(layout["keepout"], LINE_WIDTH))

    # Worst pin
    top.shapes(outline).insert(frame((worst[0] - 90, worst[1] - 90, worst[0] + 90, worst[1] + 90), LINE_WIDTH))
    top.shapes(layout_db.layer(6, 0)).insert(frame((worst[0] - 82, worst[1] - 82, worst[0] + 82, worst[1] + 82),
                                                   LINE_WIDTH * 2))

    # Colour scale in mV
    texts = layout_db.layer(5, 0)
    bar_x = die[2] + 150
    bar_height = (die[3] - die[1]) * 0.8
    bar_y = die[1] + (die[3] - die[1] - bar_height) / 2
    step = bar_height / levels
    for index in range(levels):
        box = db.DBox(bar_x, bar_y + index * step, bar_x + 150, bar_y + (index + 1) * step)
        top.shapes(layout_db.layer(100 + index, 0)).insert(box.to_itype(0.001))
    every = 1 if levels <= 8 else 2
    for index in range(0, levels + 1, every):
        top.shapes(texts).insert(db.DText("%g" % round(low + index * step_mv, 3),
                                          db.DTrans(bar_x + 190, bar_y + index * step - TEXT_SIZE / 2)))
    top.shapes(texts).insert(db.DText("mV", db.DTrans(bar_x, bar_y + bar_height + 60)))
    for number, line in enumerate(title_lines):
        top.shapes(texts).insert(db.DText(line, db.DTrans(die[0], die[3] + 60 + (len(title_lines) - 1 - number) * 110)))

    view = lay.LayoutView()
    view.show_layout(layout_db, False)
    view.active_cellview().cell = top
    view.max_hier()
    view.clear_layers()
    styles = [("1/0", "#000000", 0), ("2/0", "#808080", 0), ("3/0", "#000000", 0), ("4/0", "#606060", 5),
              ("5/0", "#000000", 0), ("6/0", "#ffffff", 0)]
    styles += [("%d/0" % (100 + index), color, 0) for index, color in enumerate(colors)]
    for source, color, dither in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("default-text-size", str(TEXT_SIZE)), ("text-font", "0"), ("cell-box-visible", "false"),
                       ("text-color", "#000000")):
        view.set_config(key, value)
    view.zoom_box(db.DBox(die[0] - 80, die[1] - 80, die[2] + 700, die[3] + 330))
    view.save_image(path, IMAGE_WIDTH, IMAGE_HEIGHT)
    return os.path.getsize(path)


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Draw the static drop maps of a sign-off ir run.")
    parser.add_argument("run_dir", help="folder that the sign-off command wrote (--out)")
    parser.add_argument("--stem", required=True, help="maps go to STEM_vdd.png and STEM_vss.png")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lines = []
    misses = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        report, items, source_counts = read_report(os.path.join(args.run_dir, "report.json"))
        def_file = analysed_def(report)
        for path in LEF_FILES:
            if not os.path.exists(path):
                raise Miss("missing input %s" % path)
        masters, sites = read_lef(LEF_FILES)
        layout = read_layout(def_file, masters)
        core_volts = read_log(os.path.join(args.run_dir, "ir", "VDD.log"))["supply_v"]

        rails = {}
        for rail in RAILS:
            if rail not in items:
                raise Miss("the ir check has no item drop/%s" % rail)
            log = read_log(os.path.join(args.run_dir, "ir", rail + ".log"))
            names, terminals, values = read_voltages(os.path.join(args.run_dir, "ir", rail + ".voltage.csv"))
            segments = read_currents(os.path.join(args.run_dir, "ir", rail + ".current.csv"))
            drops = 1000.0 * numpy.abs(log["supply_v"] - values[:, 2])

            # The pad ring's own pins carry no current in the solver and stay off the maps
            core = numpy.array([not layout["cells"].get(name, "").startswith(RING_MASTERS) for name in names])
            rails[rail] = {"log": log, "names": [name for name, kept in zip(names, core) if kept],
                           "points": values[core, :2], "drops": drops[core], "segments": segments}
    except Miss as miss:
        print("MISS  %s" % miss)
        print("drop maps FAILED")
        return 1

    total = [item["text"] for item in report["checks"].get("power", {}).get("items", []) if item["name"] == "total"]
    match = re.match(r"([\d.]+ mW) on the run (\S+), mode (\w+)", total[0]) if total else None
    if not match:
        print("MISS  no power total in the sign-off report")
        print("drop maps FAILED")
        return 1
    workload = "%s, %s, mode %s" % (match.group(2), match.group(1), match.group(3))

    limit_pct = max(item["limit_pct"] for item in items.values())
    limit_mv = VIRUS_MARGIN * limit_pct / 100.0 * core_volts * 1000.0
    say("Static drop from %s (%s)" % (args.run_dir, workload))
    say("layout %s" % def_file)
    say("limit %.2f %% of %.2f V at the run's power, so %.1f mV at %.2f times it" %
        (limit_pct, core_volts, limit_mv, VIRUS_MARGIN))

    # Common colour scale, so the two maps compare
    all_drops = numpy.concatenate([rails[rail]["drops"] for rail in RAILS])
    scale = (math.floor(numpy.percentile(all_drops, 1) * 2) / 2, math.ceil(all_drops.max() * 2) / 2)
    if scale[1] <= scale[0]:
        scale = (scale[0], scale[0] + 0.5)

    for rail in RAILS:
        data = rails[rail]
        item = items[rail]
        names, points, drops = data["names"], data["points"], data["drops"]
        say()
        say("== %s" % rail)

        # Worst instance, as the sign-off names it, checked against the file
        worst = int(numpy.argmax(drops))
        rows = [index for index, name in enumerate(names) if name == unescape(item["instance"])]
        ties = int((drops >= drops[worst] - TIE_MV).sum())
        if not rows:
            misses.append("%s: %s, the sign-off's worst instance, is not in the voltage file" % (rail, item["instance"]))
            rows = [worst]
        named = max(rows, key=lambda index: drops[index])
        if drops[named] < drops[worst] - TIE_MV or abs(item["mv"] - drops[worst]) > 0.006:
            misses.append("%s: worst drop %.3f mV in the voltage file against %.2f mV at %s in the report" %
                          (rail, drops[worst], item["mv"], item["instance"]))
        cell = layout["cells"].get(names[named])
        if cell is None:
            misses.append("%s: %s is not in the DEF" % (rail, names[named]))
            cell = "?"
        say("worst instance   %s (%s) at (%.1f, %.1f) um" % (names[named], cell, points[named, 0], points[named, 1]))
        say("worst drop       %.3f mV, %.3f %% of %.2f V (%d pins within %.1f uV)" %
            (drops[named], drops[named] / core_volts / 10.0, core_volts, ties, TIE_MV * 1000))
        say("at %.2f times    %.2f mV, %.3f %%, limit %.1f mV, margin %.2f mV" %
            (VIRUS_MARGIN, VIRUS_MARGIN * drops[named], VIRUS_MARGIN * drops[named] / core_volts / 10.0,
             limit_mv, limit_mv - VIRUS_MARGIN * drops[named]))
        if VIRUS_MARGIN * drops[named] > limit_mv:
            misses.append("%s: %.2f mV at %.2f times the run's power exceeds %.1f mV" %
                          (rail, VIRUS_MARGIN * drops[named], VIRUS_MARGIN, limit_mv))

        # Rail current
        sources = layout["sources"].get(rail, [])
        if source_counts.get(rail) != len(sources):
            misses.append("%s: the report feeds %s pin shapes, the DEF holds %d" %
                          (rail, source_counts.get(rail, "no"), len(sources)))
        currents = source_currents(data["segments"], sources)
        total = sum(currents)
        expected = data["log"]["power_w"] / core_volts
        say("rail current     %.2f mA from the current file" % (1000 * total))
        for (layer, box), current in zip(sources, currents):
            say("  pad at (%.0f, %.0f) um  %.2f mA" % ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 1000 * current))
        say("solver power     %.2f mW, %.2f mA at %.2f V" % (1000 * data["log"]["power_w"], 1000 * expected, core_volts))

        # Hot spots by region
        decimator = numpy.array([name.startswith("u_core.u_decimator.") for name in names])
        clock = numpy.array([name.startswith(("clkbuf_", "clkload")) for name in names])
        regions = [("core", numpy.ones(len(names), bool))]
        box = bounding(points, decimator)
        regions.append(("decimator area (%.0f, %.0f)-(%.0f, %.0f)" % box,
                        (points[:, 0] >= box[0]) & (points[:, 0] <= box[2]) &
                        (points[:, 1] >= box[1]) & (points[:, 1] <= box[3])))
        for lane in ("0", "1"):
            boxes = [sram for name, sram in layout["srams"] if ".u_lane%s." % lane in name]
            quad = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            regions.append(("lane %s SRAM quad (%.0f, %.0f)-(%.0f, %.0f)" % ((lane,) + quad),
                            (points[:, 0] >= quad[0]) & (points[:, 0] <= quad[2]) &
                            (points[:, 1] >= quad[1]) & (points[:, 1] <= quad[3])))
        regions.append(("clock buffers", clock))
        say("%-44s %7s %8s %8s %8s %8s  %s" % ("region", "pins", "peak", "mean", "local", "margin", "peak at"))
        for label, mask in regions:
            figures = region_figures(drops, points, mask, limit_mv)
            say("%-44s %7d %8.3f %8.3f %8.3f %8.2f  (%.0f, %.0f)" %
                (label, figures["pins"], figures["peak"], figures["mean"], figures["local"], figures["margin"],
                 figures["x"], figures["y"]))
        say("(mV at the run's power; local is the mean within %.0f um of the peak, margin is to %.1f mV at %.2f times)" %
            (LOCAL_RADIUS, limit_mv, VIRUS_MARGIN))

        title = ["%s static drop, worst %.2f mV at %s" % (rail, drops[named], names[named]),
                 "%s: %.2f mV at %.2f times, limit %.0f mV" % (workload, VIRUS_MARGIN * drops[named],
                                                               VIRUS_MARGIN, limit_mv)]
        path = "%s_%s.png" % (args.stem, rail.lower())
        size = draw_map(path, rail, drops, points, layout, scale, points[named], title)
        say("map              %s, %d bytes" % (path, size))
        if size > 100000:
            misses.append("%s is %d bytes, over 100 kB" % (path, size))

    say()
    for miss in misses:
        say("MISS  %s" % miss)
    say("drop maps %s with %d misses" % ("FAILED" if misses else "passed", len(misses)))
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
