#!/usr/bin/env python3
# ============================================================================
# glitch_summary.py  Glitch power and register saving per stage depth
# ============================================================================

import argparse
import csv
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("out_dir")
parser.add_argument("--levels", nargs="+", type=int, required=True)
parser.add_argument("--instances", required=True, help="per-instance power of release 1.1")
parser.add_argument("--breakdown", required=True, help="power breakdown of release 1.1")
args = parser.parse_args()


def fail(message):
    sys.exit(f"Error: {message}")


def read_rows(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def read_json(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as source:
        return json.load(source)


# ============================================================================
# Register power of release 1.1
# ============================================================================

# A register that goes saves its own internal and leakage power and its
# share of the clock network. Its output net stays as a logic net.
flops = []
all_registers = 0
for row in read_rows(args.instances):
    if "dfrbp" not in row["cell"]:
        continue
    all_registers += 1
    if row["instance"].startswith("u_core.u_decimator."):
        flops.append(float(row["internal_w"]) + float(row["leakage_w"]))
if not flops or not all_registers:
    fail(f"no decimator registers in {args.instances}")

classes = read_json(args.breakdown)["virus"]["classes_mw"]
clock_network_mw = classes["clock buffers and gates"] + classes["clock wires and buffer inputs"]
flop_uw = 1e6 * sum(flops) / len(flops)
clock_uw = 1000.0 * clock_network_mw / all_registers
register_uw = flop_uw + clock_uw

# ============================================================================
# Figures per depth
# ============================================================================

figures = {}
for levels in args.levels:
    folder = os.path.join(args.out_dir, str(levels))
    counts = read_rows(os.path.join(folder, "counts.tsv"))[0]
    entry = {
        "cells": int(counts["cells"]),
        "registers": int(counts["registers"]),
        "slack_ns": float(counts["worst_slack_ns"]),
    }
    for run in ("zero", "timed"):
        switching = read_json(os.path.join(folder, f"{run}_switching.json"))
        cycles = switching["cycles"]
        logic = switching["groups"]["logic"]
        power = {row["kind"]: row for row in read_rows(os.path.join(folder, f"{run}_power.tsv"))}
        entry[run] = {
            "cycles": cycles,
            "logic_per_cycle": logic["per_cycle"],
            "logic_switching_mw": logic["switching_mw"],
            "logic_internal_mw": float(power["logic"]["internal_mw"]),
            "register_internal_mw": float(power["register"]["internal_mw"]),
            "total_mw": sum(float(power[kind][column]) for kind in ("logic", "register")
                            for column in ("internal_mw", "switching_mw", "leakage_mw")),
        }
    zero = entry["zero"]
    timed = entry["timed"]
    if zero["cycles"] != timed["cycles"]:
        fail(f"windows differ at STAGE_LEVELS {levels}")
    entry["glitch_switching_mw"] = timed["logic_switching_mw"] - zero["logic_switching_mw"]
    entry["glitch_share"] = entry["glitch_switching_mw"] / timed["logic_switching_mw"]
    entry["glitch_internal_mw"] = (timed["logic_internal_mw"] - zero["logic_internal_mw"]
                                   + timed["register_internal_mw"] - zero["register_internal_mw"])
    entry["glitch_mw"] = entry["glitch_switching_mw"] + entry["glitch_internal_mw"]
    entry["with_clock_mw"] = timed["total_mw"] + entry["registers"] * clock_uw / 1000.0
    figures[levels] = entry

base = figures[args.levels[0]]
for entry in figures.values():
    entry["removed"] = base["registers"] - entry["registers"]
    entry["saved_mw"] = entry["removed"] * register_uw / 1000.0
    entry["growth_mw"] = entry["glitch_mw"] - base["glitch_mw"]
    entry["net_mw"] = entry["saved_mw"] - entry["growth_mw"]
    entry["measured_net_mw"] = base["with_clock_mw"] - entry["with_clock_mw"]

# ============================================================================
# Tables
# ============================================================================

print(f"Register power of release 1.1: {flop_uw:.2f} uW internal and leakage of "
      f"{len(flops)} decimator flops, {clock_uw:.2f} uW clock network share "
      f"({clock_network_mw:.3f} mW over {all_registers} registers), {register_uw:.2f} uW in all")
print()
print("STAGE_LEVELS   cells  registers  slack_ns")
for levels, entry in figures.items():
    print(f"{levels:12d} {entry['cells']:7d} {entry['registers']:10d} {entry['slack_ns']:9.3f}")
print()
print("Logic nets     transitions/cycle      switching mW         glitch")
print("STAGE_LEVELS     zero    timed      zero   timed       mW    share")
for levels, entry in figures.items():
    zero = entry["zero"]
    timed = entry["timed"]
    print(f"{levels:12d} {zero['logic_per_cycle']:8.0f} {timed['logic_per_cycle']:8.0f} "
          f"{zero['logic_switching_mw']:9.3f} {timed['logic_switching_mw']:7.3f} "
          f"{entry['glitch_switching_mw']:8.3f} {100 * entry['glitch_share']:7.1f}%")
print()
print("Internal mW    logic          registers        glitch mW             decimator")
print("STAGE_LEVELS    zero  timed     zero   timed   internal   all       timed mW")
for levels, entry in figures.items():
    zero = entry["zero"]
    timed = entry["timed"]
    print(f"{levels:12d} {zero['logic_internal_mw']:7.3f} {timed['logic_internal_mw']:6.3f} "
          f"{zero['register_internal_mw']:8.3f} {timed['register_internal_mw']:7.3f} "
          f"{entry['glitch_internal_mw']:10.3f} {entry['glitch_mw']:6.3f} {timed['total_mw']:14.3f}")
print()
print(f"Against STAGE_LEVELS {args.levels[0]} (mW)")
print("STAGE_LEVELS  removed  saved  glitch_growth    net  measured_net")
for levels, entry in figures.items():
    print(f"{levels:12d} {entry['removed']:8d} {entry['saved_mw']:6.3f} {entry['growth_mw']:14.3f} "
          f"{entry['net_mw']:6.3f} {entry['measured_net_mw']:13.3f}")

with open(os.path.join(args.out_dir, "summary.json"), "w") as out:
    json.dump({"register_uw": register_uw, "flop_uw": flop_uw, "clock_uw": clock_uw,
               "levels": figures}, out, indent=1)
