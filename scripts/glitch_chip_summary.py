#!/usr/bin/env python3
# ============================================================================
# glitch_chip_summary.py  Glitch power of the chip from the two runs
# ============================================================================

"""Reads the folder of glitch_chip.sh and prints core logic power without
and with delays, their difference (the glitch power) by class and unit, and
what the timed run annotated. Fails where the delays cannot have acted: too
few distinct event times in the timed run, or more SDF entries left
unapplied than the SRAM model's missing timing checks and the wires to the
cells that the simulated netlist leaves out."""

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--from-ns", type=float, required=True)
parser.add_argument("--to-ns", type=float, required=True)
parser.add_argument("--signoff-report", help="a sign-off report.json, for its core logic power")
args = parser.parse_args()


def fail(message):
    sys.exit(f"Error: {message}")


def read_pairs(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    pairs = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                fail(f"{path}: cannot read '{line.strip()}'")
            pairs[words[0]] = float(words[1])
    return pairs


def read_json(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return json.load(handle)


folder = args.folder
power = {run: read_pairs(os.path.join(folder, run, "power.txt")) for run in ("zero", "timed")}
counts = {run: read_json(os.path.join(folder, run, "count.json")) for run in ("zero", "timed")}
breakdown = read_json(os.path.join(folder, "breakdown.json"))

# ============================================================================
# What the timed run annotated
# ============================================================================

messages = {"unapplied": None, "checks": []}
path = os.path.join(folder, "timed", "sim_messages.txt")
with open(path) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "sdf_unapplied" and len(words) == 2:
            messages["unapplied"] = int(words[1])
        elif words and words[0] == "timing_check" and len(words) == 4:
            messages["checks"].append((int(words[1]), words[2], words[3]))
        else:
            fail(f"{path}: cannot read '{line.strip()}'")
if messages["unapplied"] is None:
    fail(f"{path} has no count of unapplied SDF entries")

with open(os.path.join(folder, "chip.v")) as handle:
    instances = set(name.lstrip("\\") for name in
                    re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", handle.read(), re.M))
sram_checks = 0
cut_wires = 0
in_sram = False
with open(os.path.join(folder, "typ.sdf")) as handle:
    for line in handle:
        if "(CELLTYPE" in line:
            in_sram = '"RM_' in line
        elif in_sram and re.match(r"\s*\((SETUP|HOLD) ", line):
            sram_checks += 1
        elif line.lstrip().startswith("(INTERCONNECT"):
            ends = line.split()[1:3]
            for end in ends:
                if "/" in end:
                    instance = end.rsplit("/", 1)[0].replace("\\", "")
                    if instance not in instances:
                        cut_wires += 1
                        break
allowed = sram_checks + cut_wires
if messages["unapplied"] > allowed:
    fail(f"{messages['unapplied']} SDF entries were not applied, more than the {sram_checks} SRAM "
         f"setup and hold checks and {cut_wires} wires to cells left out")

stamps = {run: counts[run]["time_stamps"] for run in counts}
if stamps["timed"] < 10 * max(stamps["zero"], 1):
    fail(f"the timed run has {stamps['timed']} event times in the window against {stamps['zero']} "
         "without delays: the delays did not act")

from_ps, to_ps = args.from_ns * 1000.0, args.to_ns * 1000.0
in_window = [check for check in messages["checks"] if from_ps <= check[0] <= to_ps]

# ============================================================================
# Report
# ============================================================================

zero = power["zero"]["core_mw"]
timed = power["timed"]["core_mw"]
glitch = timed - zero
print(f"Virus window {args.from_ns:.0f} to {args.to_ns:.0f} ns ({(args.to_ns - args.from_ns) / 10:.0f} cycles of 10 ns)")
print(f"Event times in the window: {stamps['zero']} without delays, {stamps['timed']} with")
print(f"SDF entries not applied: {messages['unapplied']} (at most {sram_checks} SRAM setup and hold "
      f"checks and {cut_wires} wires to cells left out)")
print(f"Timing checks reported: {len(messages['checks'])}, {len(in_window)} inside the window")
for tick, check, instance in messages["checks"][:10]:
    print(f"  {tick / 1000.0:12.3f} ns  {check}  {instance}")
print()
print(f"{'Core logic power (mW)':32s}{'no delay':>10s}{'delays':>10s}{'glitch':>10s}")
print(f"{'Total':32s}{zero:10.3f}{timed:10.3f}{glitch:10.3f}")
print(f"{'Glitch share of the timed run':32s}{'':20s}{100.0 * glitch / timed:9.1f}%")
for section, title in (("classes_mw", "By class"), ("units_mw", "By unit")):
    print()
    print(title)
    keys = sorted(set(breakdown["zero"][section]) | set(breakdown["timed"][section]),
                  key=lambda key: -breakdown["timed"][section].get(key, 0.0))
    for key in keys:
        a = breakdown["zero"][section].get(key, 0.0)
        b = breakdown["timed"][section].get(key, 0.0)
        print(f"  {key:30s}{a:10.3f}{b:10.3f}{b - a:10.3f}")
print()
for run in ("zero", "timed"):
    print(f"Macros {power[run]['macro_mw']:.3f} mW, pads {power[run]['pad_mw']:.3f} mW ({run})")

result = {"window_ns": [args.from_ns, args.to_ns], "core_mw": {"zero": zero, "timed": timed},
          "glitch_mw": glitch, "time_stamps": stamps, "sdf_unapplied": messages["unapplied"],
          "sdf_sram_checks": sram_checks, "sdf_cut_wires": cut_wires,
          "timing_checks": len(messages["checks"]), "timing_checks_in_window": len(in_window)}
if args.signoff_report:
    report = read_json(args.signoff_report)
    figures = report.get("figures", {})
    figure = figures.get("core_logic_power_mw")
    if figure is None:
        # A level without the power goal: the goal's own formula
        parts = [figures.get(name) for name in ("power_mw", "macro_power_mw", "pad_power_mw")]
        if None in parts:
            fail(f"{args.signoff_report} has neither core_logic_power_mw nor the chip, macro and pad power")
        figure = parts[0] - parts[1] - parts[2]
    result["signoff_core_mw"] = figure
    print(f"Sign-off's core logic power {figure:.3f} mW; this run without delays {zero:.3f} mW "
          f"({100.0 * (zero - figure) / figure:+.2f}%)")
with open(os.path.join(folder, "summary.json"), "w") as handle:
    json.dump(result, handle, indent=1)
