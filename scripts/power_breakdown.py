#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py  Core power by class, unit and clock buffer
# ==============================================================================

import argparse
import collections
import csv
import json
import os
import re
import sys

# ==============================================================================
# Settings
# ==============================================================================

VOLTS = 1.20

# Clock frequency of each input pad's tree, in Hz
CLOCK_HZ = {"adc_clk": 100e6, "line_clk": 100e6, "ring_clk": 25e6}

# Clock pin capacitance at the typical corner, pF
CLOCK_PIN_PF = {"CLK": 0.00294}

# The typical library, for the registers' own energy on each clock edge
TYPICAL_LIBRARY = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

CLOCK_PINS = ("CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp)_")
REGISTER   = re.compile(r"^sg13g2_\w*df\w*_\d+$")
REPAIR     = re.compile(r"^(load_slew|fanout|rebuffer|max_cap|max_length|split|wire|hold|input|output)\d")
UNIT_ORDER = ["decimator", "compressor", "packer", "lane 0 buffer", "lane 0 builder", "lane 1 buffer",
              "lane 1 builder", "ring and register file", "BIST", "ADC capture and resets", "other"]

# ==============================================================================
# Netlist
# ==============================================================================

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
        cells[plain(name)] = (master, pins)
    return cells


OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "pad")


def connectivity(cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if master.startswith("RM_"):
                if re.match(r"[AB]_DOUT", pin):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
            elif pin in OUTPUTS and not (master.startswith("sg13g2_IOPad") and pin == "pad"):
                drivers[net] = (name, pin)
            elif not master.startswith("sg13g2_IOPad") or pin in ("c2p",):
                loads[net].append((name, pin))
    return drivers, loads


# ==============================================================================
# Clock network
# ==============================================================================

def clock_input(master):
    return "CLK" if "gcp" in master else "A"


def clock_network(cells, drivers, loads):
    """Clock cells with their parent, and the register clock pins with their leaf."""
    parent = {}
    sinks = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin in CLOCK_PINS:
            net = pins.get(pin)
            if net is None or net not in drivers:
                continue
            driver = drivers[net][0]
            if not CLOCK_CELL.match(cells[driver][0]):
                continue
            sinks[driver].append((name, pin))
            cell = driver
            while cell not in parent:
                upper = drivers.get(cells[cell][1].get(clock_input(cells[cell][0])))
                upper = upper[0] if upper and CLOCK_CELL.match(cells[upper[0]][0]) else None
                parent[cell] = upper
                if upper is None:
                    break
                cell = upper
    return parent, sinks


def root_clock(cell, parent, cells, drivers):
    while parent[cell] is not None:
        cell = parent[cell]
    net = cells[cell][1].get(clock_input(cells[cell][0]))
    pad = drivers.get(net, ("", ""))[0]
    for clock in CLOCK_HZ:
        if clock in pad:
            return clock
    return "adc_clk"


# ==============================================================================
# Units
# ==============================================================================

def unit_of_register(name):
    rules = [("u_core.u_decimator", "decimator"), ("u_core.u_compressor", "compressor"),
             ("u_core.u_packer", "packer"), ("u_core.u_lane0.u_buffer", "lane 0 buffer"),
             ("u_core.u_lane0.u_builder", "lane 0 builder"), ("u_core.u_lane1.u_buffer", "lane 1 buffer"),
             ("u_core.u_lane1.u_builder", "lane 1 builder"), ("u_core.u_ring", "ring and register file"),
             ("u_core.u_regfile", "ring and register file"), ("u_core.u_cfg_", "ring and register file"),
             ("u_core.u_status_", "ring and register file"), ("u_core.u_bist", "BIST"),
             ("u_core.u_capture", "ADC capture and resets"), ("u_core.u_adc_reset", "ADC capture and resets"),
             ("u_core.u_line_reset", "ADC capture and resets"), ("u_core.u_ring_reset", "ADC capture and resets")]
    for prefix, unit in rules:
        if name.startswith(prefix):
            return unit
    return "other"


def assign_units(cells, drivers, loads, clock_cells):
    """Registers by name; other logic by the nearest register that it feeds."""
    units = {}
    for name, (master, pins) in cells.items():
        if REGISTER.match(master) or master.startswith("RM_"):
            units[name] = unit_of_register(name)
    pending = [name for name, (master, pins) in cells.items()
               if name not in units and name not in clock_cells and not master.startswith("sg13g2_IOPad")]
    for name in pending:
        seen = {name}
        frontier = [name]
        found = None
        for _ in range(64):
            following = []
            for cell in frontier:
                master, pins = cells[cell]
                for pin, net in pins.items():
                    if pin not in OUTPUTS:
                        continue
                    for load, _ in loads.get(net, []):
                        if load in units and load not in clock_cells:
                            found = units[load]
                            break
                        if load not in seen:
                            seen.add(load)
                            following.append(load)
                    if found:
                        break
                if found:
                    break
            if found or not following:
                break
            frontier = following
        units[name] = found or "other"
    return units


# ==============================================================================
# Register clock energy
# ==============================================================================

def clock_pin_energy(library, masters):
    """pJ per clock cycle drawn at a register's clock pin with its data quiet:
    the mean over the Liberty states of the CLK pin's rise and fall energy at
    a slew of 0.0966 ns, the second point of the tables."""
    with open(library) as handle:
        text = handle.read()
    energy = {}
    for master in masters:
        start = text.find(f"cell ({master})")
        if start < 0:
            sys.exit(f"{master} is not in {library}")
        end = text.find("\n  cell (", start + 1)
        cell = text[start:end]
        pin = cell[cell.find("pin (CLK)"):]
        pin = pin[:pin.find("\n    pin (")]
        sums = {"rise_power": [], "fall_power": []}
        for group in re.finditer(r"(rise_power|fall_power) \((\w+)\) \{(.*?)\}", pin, re.S):
            kind, template, body = group.groups()
            values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", body.split("values")[1])]
            sums[kind].append(values[1] if len(values) > 1 else values[0])
        if not sums["rise_power"] or not sums["fall_power"]:
            sys.exit(f"{master}: no CLK internal power in {library}")
        energy[master] = sum(sums["rise_power"]) / len(sums["rise_power"]) + \
            sum(sums["fall_power"]) / len(sums["fall_power"])
    return energy


def read_activity(path):
    activity = {}
    # The sign-off command's activity file, or that of glitch_chip_power.tcl
    pattern = re.compile(r'^set "(?:::so::activity|pin_activity)\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


# ==============================================================================
# Breakdown
# ==============================================================================

def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]))
    return power


def breakdown(netlist_path, power_path, activity_path):
    cells = read_netlist(netlist_path)
    activity = read_activity(activity_path)
    masters = {master for master, pins in cells.values() if REGISTER.match(master)}
    energy = clock_pin_energy(TYPICAL_LIBRARY, sorted(masters))
    drivers, loads = connectivity(cells)
    parent, sinks = clock_network(cells, drivers, loads)
    clock_cells = set(parent)
    units = assign_units(cells, drivers, loads, clock_cells)
    power = read_power(power_path)

    classes = collections.defaultdict(float)
    by_unit = collections.defaultdict(float)
    census = collections.defaultdict(lambda: [0, 0.0])
    core = 0.0
    for name, (master, internal, switching, leakage) in power.items():
        if master.startswith("sg13g2_IOPad") or master.startswith("RM_"):
            continue
        total = internal + switching + leakage
        core += total
        if name in clock_cells:
            clock = root_clock(name, parent, cells, drivers)
            pin_pf = sum(CLOCK_PIN_PF.get(pin, 0.0) for sink, pin in sinks.get(name, [])
                         if REGISTER.match(cells[sink][0]))
            pin_w = min(switching, pin_pf * 1e-12 * VOLTS ** 2 * CLOCK_HZ[clock])
            classes["clock buffers and gates"] += internal + leakage
            classes["clock wires and buffer inputs"] += switching - pin_w
            classes["register clock pins"] += pin_w
            pins = cells[name][1]
            fanout = len(loads.get(pins.get("GCLK", pins.get("X", pins.get("Y"))), []))
            key = (master, "1" if fanout <= 1 else "2-4" if fanout <= 4 else "5-8")
            census[key][0] += 1
            census[key][1] += total
            leaves = sinks.get(name)
            by_unit[collections.Counter(units.get(sink, "other") for sink, _ in leaves).most_common(1)[0][0]
                    if leaves else "clock trunks and branches"] += total
            continue
        if REGISTER.match(master):
            edges = activity.get(f"{name}.CLK")
            if edges is None:
                sys.exit(f"{name}.CLK has no activity")
            clock_w = min(internal, energy[master] * 1e-12 * edges / 2)
            classes["register clock pins"] += clock_w
            classes["register data"] += total - clock_w
        elif master.startswith("sg13g2_dlygate"):
            classes["hold delay cells"] += total
        elif re.match(r"sg13g2_(buf|inv)_", master) and REPAIR.match(name):
            classes["repair buffers"] += total
        else:
            classes["combinational"] += total
        by_unit[units.get(name, "other")] += total
    return core, classes, by_unit, census


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=POWER_FOLDER",
                        help="a sign-off power run: its folder holds power/instances.tsv, activity/activity.tcl and layout/final.v")
    parser.add_argument("--json", help="all figures, in mW")
    args = parser.parse_args()

    results = {}
    for entry in args.run:
        label, folder = entry.split("=", 1)
        netlist = os.path.join(folder, "layout", "final.v")
        table = os.path.join(folder, "power", "instances.tsv")
        activity = os.path.join(folder, "activity", "activity.tcl")
        for path in (netlist, table, activity):
            if not os.path.isfile(path):
                sys.exit(f"{path} is missing")
        core, classes, by_unit, census = breakdown(netlist, table, activity)
        results[label] = {"core_mw": core * 1e3,
                          "classes_mw": {key: value * 1e3 for key, value in classes.items()},
                          "units_mw": {key: value * 1e3 for key, value in by_unit.items()},
                          "clock_census": {f"{master} fanout {fanout}": [count, value * 1e3]
                                           for (master, fanout), (count, value) in sorted(census.items())}}
        classed = sum(classes.values())
        if abs(classed - core) > 1e-9:
            sys.exit(f"{label}: classes add up to {classed * 1e3:.3f} mW of {core * 1e3:.3f}")

    labels = list(results)
    print(f"{'Core logic power (mW)':40s}" + "".join(f"{label:>12s}" for label in labels))
    print(f"{'Total':40s}" + "".join(f"{results[label]['core_mw']:12.3f}" for label in labels))
    print()
    print(f"{'By class':40s}" + "".join(f"{label:>12s}" for label in labels))
    for key in sorted({key for label in labels for key in results[label]["classes_mw"]}):
        print(f"{key:40s}" + "".join(f"{results[label]['classes_mw'].get(key, 0.0):12.3f}" for label in labels))
    print()
    print(f"{'By unit':40s}" + "".join(f"{label:>12s}" for label in labels))
    for key in UNIT_ORDER + ["clock trunks and branches"]:
        print(f"{key:40s}" + "".join(f"{results[label]['units_mw'].get(key, 0.0):12.3f}" for label in labels))
    print()
    print(f"{'Clock buffers (count, mW)':40s}" + "".join(f"{label:>{12 * 2}s}" for label in labels))
    for key in sorted({key for label in labels for key in results[label]["clock_census"]}):
        print(f"{key:40s}" + "".join("{:12d}{:12.3f}".format(*results[label]["clock_census"].get(key, [0, 0.0]))
                                     for label in labels))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)


if __name__ == "__main__":
    main()
