#!/usr/bin/env python3
# ==============================================================================
# register_census.py  Registers by unit with clocks, loads and power
# ==============================================================================

import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown  # noqa: E402
import stage_levels  # noqa: E402

# ==============================================================================
# Settings, as in the power breakdown
# ==============================================================================

VOLTS        = power_breakdown.VOLTS
CLOCK_HZ     = power_breakdown.CLOCK_HZ
CLOCK_PIN_PF = power_breakdown.CLOCK_PIN_PF["CLK"]
REGISTER     = power_breakdown.REGISTER
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATE   = re.compile(r"^sg13g2_s?lgcp_\d+$")

# A group with an enable (a clock gate, or a synchronous enable that
# synthesis made a DFFE) is a gating candidate when no bit of it loads on
# this many of the cycles; a group with a bit at or above it loads on most
CANDIDATE_LOAD = 0.5

# Groups without an enable are listed when no bit loads on this many cycles,
# and only groups that could save this many mW are listed one by one
SELDOM_LOAD = 0.1
LIST_MW     = 0.005

# A bit that changes on this many cycles is counted as busy: random data
# changes on half of them
BUSY_LOAD = 0.4

# The decimator's register stages, by RTL name
DECIMATOR_STAGES = [
    ("delay lines", ("odd_line", "even_line", "odd_tail", "even_tail")),
    ("pair subtraction", ("low_sum", "high_sum", "low_delayed")),
    ("tree[3]", ("tree[3]",)), ("tree[6]", ("tree[6]",)), ("tree[9]", ("tree[9]",)),
    ("constant fold", ("folded_sum", "folded_carry")),
    ("output stages", ("carry_7", "middle_low", "middle_high", "top", "result_low", "carry_high",
                       "top_delayed", "q_result")),
    ("I path", ("negate_high", "i_low", "i_result")),
    ("control", ("valid_line", "output_count", "dec_valid", "dec_first", "word_odd", "sample_odd")),
]

# ==============================================================================
# Inputs, each read strictly
# ==============================================================================

ACTIVITY_LINE  = re.compile(r'^set "::so::activity\(([^()]*)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL  = re.compile(r"^(\s+\S|\})")


def read_activity(path):
    """{pin: (transitions per second, probability high)}; every line must parse."""
    activity = {}
    tail = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match and not tail:
                try:
                    rate, probability = float(match.group(2)), float(match.group(3))
                except ValueError:
                    sys.exit(f"{path}:{number}: cannot read the numbers of '{line}'")
                if rate < 0 or not 0.0 <= probability <= 1.0:
                    sys.exit(f"{path}:{number}: rate or probability out of range in '{line}'")
                activity[match.group(1).replace("\\", "")] = (rate, probability)
            elif line.startswith("foreach ") and activity and not tail:
                tail = True           # the Tcl loop that applies the table
            elif tail and ACTIVITY_TAIL.match(line):
                pass
            else:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
    if not activity:
        sys.exit(f"{path}: no activity")
    return activity


def read_power(path):
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not needed <= set(reader.fieldnames or []):
            sys.exit(f"{path}: columns {sorted(needed - set(reader.fieldnames or []))} are missing")
        for row in reader:
            try:
                values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (TypeError, ValueError):
                sys.exit(f"{path}: cannot read the row of {row.get('instance')}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12):
                sys.exit(f"{path}: {row['instance']}: internal + switching + leakage is not total")
            power[row["instance"]] = (row["cell"], values[0], values[1], values[2])
    if not power:
        sys.exit(f"{path}: no instances")
    return power


def pin(activity, name, label):
    value = activity.get(name)
    if value is None:
        sys.exit(f"{label}: {name} has no activity")
    return value


# ==============================================================================
# Clock tracing
# ==============================================================================

def trace_clock(name, cells, drivers):
    """Clock pad and the clock gates (nearest first) between it and a register."""
    net = cells[name][1].get("CLK")
    gates = []
    for _ in range(200):
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"{name}: clock net {net} has no driver")
        cell, _ = driver
        master, pins = cells[cell]
        if master.startswith("sg13g2_IOPad"):
            clocks = [clock for clock in CLOCK_HZ if f"u_pad_{clock}." in cell]
            if len(clocks) != 1:
                sys.exit(f"{name}: clock traced to pad {cell}, which is not a known clock")
            return clocks[0], gates
        if CLOCK_GATE.match(master):
            gates.append(cell)
            net = pins.get("CLK")
        elif CLOCK_BUFFER.match(master):
            net = pins.get("A")
        else:
            sys.exit(f"{name}: clock passes {master} {cell}, which is neither a buffer nor a clock gate")
    sys.exit(f"{name}: clock trace does not end")


# ==============================================================================
# Names
# ==============================================================================

SUFFIX = re.compile(r"^(.*)\$(_[A-Z0-9_]+_)$")


def rtl_name(instance):
    """RTL register bit and the synthesized kind ($_DFF_PN0_ etc.)."""
    match = SUFFIX.match(instance)
    return (match.group(1), match.group(2)) if match else (instance, "")


def unit_of(source):
    parts = source.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return parts[0]
    if parts[1] in ("u_lane0", "u_lane1") and len(parts) > 3 and parts[2] in ("u_buffer", "u_builder"):
        return ".".join(parts[:3])
    return ".".join(parts[:2])


def group_of(unit, source):
    rest = source[len(unit) + 1:]
    tree = re.match(r"^(tree\[\d+\])\.", rest)
    if tree:
        return tree.group(1)
    rest = re.sub(r"\[\d+\]$", "", rest)
    return re.sub(r"\[\d+\]", "[*]", rest)


def decimator_stage(group):
    for stage, names in DECIMATOR_STAGES:
        if group in names:
            return stage
    sys.exit(f"decimator register {group} belongs to no stage of the census")


# ==============================================================================
# Census of one run
# ==============================================================================

def census(label, folder):
    paths = {"netlist": os.path.join(folder, "layout", "final.v"),
             "power": os.path.join(folder, "power", "instances.tsv"),
             "activity": os.path.join(folder, "activity", "activity.tcl")}
    for path in paths.values():
        if not os.path.isfile(path):
            sys.exit(f"{label}: {path} is missing")
    cells = power_breakdown.read_netlist(paths["netlist"])
    drivers, _ = power_breakdown.connectivity(cells)
    activity = read_activity(paths["activity"])
    power = read_power(paths["power"])

    flops = sorted(name for name, (master, _) in cells.items() if REGISTER.match(master))
    with open(paths["netlist"]) as handle:
        declared = len(re.findall(r"^\s*sg13g2_\w*df\w*_\d+\s", handle.read(), re.M))
    if not flops or len(flops) != declared:
        sys.exit(f"{label}: read {len(flops)} flip-flops of the {declared} in {paths['netlist']}")
    in_table = sum(1 for master, *_ in power.values() if REGISTER.match(master))
    if in_table != len(flops):
        sys.exit(f"{label}: {in_table} flip-flops in {paths['power']}, {len(flops)} in the netlist")
    masters = sorted({cells[name][0] for name in flops})
    energy = power_breakdown.clock_pin_energy(power_breakdown.TYPICAL_LIBRARY, masters)

    gates = {}
    registers = []
    for name in flops:
        master = cells[name][0]
        clock, chain = trace_clock(name, cells, drivers)
        hz = CLOCK_HZ[clock]
        for gate in chain:
            if gate not in gates:
                gate_rate, gate_duty = pin(activity, f"{gate}.GATE", label)
                gclk_rate, _ = pin(activity, f"{gate}.GCLK", label)
                _, sce_duty = pin(activity, f"{gate}.SCE", label)
                gates[gate] = {"clock": clock, "gate_duty": gate_duty, "gate_rate": gate_rate,
                               "clock_runs": gclk_rate / 2 / hz, "scan_enable_duty": sce_duty}
        clk_rate, _ = pin(activity, f"{name}.CLK", label)
        q_rate, q_high = pin(activity, f"{name}.Q", label)
        d_rate, _ = pin(activity, f"{name}.D", label)
        expected = 2 * hz * (gates[chain[0]]["clock_runs"] if chain else 1.0)
        if abs(clk_rate - expected) > 0.01 * 2 * hz:
            sys.exit(f"{label}: {name}.CLK toggles at {clk_rate:g}/s, its clock {clock}"
                     f"{' behind ' + chain[0] if chain else ''} at {expected:g}/s")
        if name not in power:
            sys.exit(f"{label}: {name} is not in {paths['power']}")
        _, internal, switching, leakage = power[name]
        clock_internal = min(internal, energy[master] * 1e-12 * clk_rate / 2)
        clock_wire = CLOCK_PIN_PF * 1e-12 * VOLTS ** 2 * clk_rate / 2
        source, kind = rtl_name(name)
        unit = unit_of(source)
        registers.append({"instance": name, "source": source, "kind": kind, "unit": unit,
                          "group": group_of(unit, source), "clock": clock, "gate": chain[0] if chain else None,
                          "load": q_rate / hz, "d_load": d_rate / hz, "clock_runs": clk_rate / 2 / hz,
                          "high": q_high, "power_w": internal + switching + leakage,
                          "clock_pin_w": clock_internal + clock_wire, "clock_wire_w": clock_wire})
    return registers, gates


def summarize(registers, gates):
    """Figures of a set of registers."""
    count = len(registers)
    loads = [register["load"] for register in registers]
    runs = [register["clock_runs"] for register in registers]
    pin_w = sum(register["clock_pin_w"] for register in registers)
    widest = max(loads)
    run = max(runs)
    closed = max(0.0, 1.0 - widest / run) if run > 0 else 0.0
    own = sorted({register["gate"] for register in registers if register["gate"]})
    return {"registers": count,
            "clocks": sorted({register["clock"] for register in registers}),
            "enable_share": sum(1 for register in registers if "DFFE" in register["kind"]) / count,
            "load_mean": sum(loads) / count,
            "load_max": widest,
            "never_share": sum(1 for load in loads if load == 0.0) / count,
            "gates": own,
            "gated_share": sum(1 for register in registers if register["gate"]) / count,
            "gate_duty": (sum(gates[gate]["gate_duty"] for gate in own) / len(own)) if own else None,
            "clock_runs": sum(runs) / count,
            "power_mw": sum(register["power_w"] for register in registers) * 1e3,
            "clock_pin_mw": pin_w * 1e3,
            "clock_wire_mw": sum(register["clock_wire_w"] for register in registers) * 1e3,
            "d_load_mean": sum(register["d_load"] for register in registers) / count,
            "closed_max": closed,
            "save_max_mw": pin_w * closed * 1e3,
            "busy_share": sum(1 for load in loads if load >= BUSY_LOAD) / count}


def collect(registers, gates):
    by_group = collections.defaultdict(list)
    by_unit = collections.defaultdict(list)
    by_stage = collections.defaultdict(list)
    for register in registers:
        by_group[register["unit"], register["group"]].append(register)
        by_unit[register["unit"]].append(register)
        if register["unit"] == "u_core.u_decimator":
            by_stage[decimator_stage(register["group"])].append(register)
    return ({f"{unit}:{group}": summarize(members, gates) for (unit, group), members in sorted(by_group.items())},
            {unit: summarize(members, gates) for unit, members in sorted(by_unit.items())},
            {stage: summarize(by_stage[stage], gates) for stage, _ in DECIMATOR_STAGES if by_stage[stage]},
            summarize(registers, gates))


# ==============================================================================
# Report
# ==============================================================================

def percent(value):
    return "    --" if value is None else f"{100 * value:6.1f}"


def group_table(label, groups):
    lines = [f"Register groups at {label} activity (load: mean and widest bit's new values per clock cycle, %;",
             "never: bits that never toggle, %; DFFE: bits synthesized with an enable, %; duty: gate enable",
             "high, %; runs: clock cycles that reach the registers, %; mW: register power; pin: clock pin mW;",
             "save: clock pin mW on cycles that no bit loads, at most)",
             f"{'unit:group':58s} {'bits':>5s} {'clock':>8s} {'gates':>5s} {'DFFE':>6s} {'load':>6s} {'widest':>6s} "
             f"{'never':>6s} {'duty':>6s} {'runs':>6s} {'mW':>7s} {'pin':>7s} {'save':>7s}"]
    for key, row in groups.items():
        lines.append(f"{key:58s} {row['registers']:5d} {'+'.join(row['clocks']):>8s} {len(row['gates']):5d} "
                     f"{percent(row['enable_share'])} {percent(row['load_mean'])} {percent(row['load_max'])} "
                     f"{percent(row['never_share'])} {percent(row['gate_duty'])} {percent(row['clock_runs'])} "
                     f"{row['power_mw']:7.3f} {row['clock_pin_mw']:7.3f} {row['save_max_mw']:7.3f}")
    return lines


def side_by_side(title, labels, tables, order):
    head = f"{title:32s} {'bits':>5s} {'clock':>17s} {'gated':>6s} {'DFFE':>6s}" + \
        "".join(f" {'load ' + label:>14s} {'mW ' + label:>12s} {'pin ' + label:>13s}" for label in labels)
    lines = [head]
    for key in order:
        first = tables[labels[0]][key]
        lines.append(f"{key:32s} {first['registers']:5d} {'+'.join(first['clocks']):>17s} "
                     f"{percent(first['gated_share'])} {percent(first['enable_share'])}" +
                     "".join(f" {100 * tables[label][key]['load_mean']:14.1f} {tables[label][key]['power_mw']:12.3f}"
                             f" {tables[label][key]['clock_pin_mw']:13.3f}" for label in labels))
    return lines


def kind_of(row):
    """How a group could be gated: behind a gate already, by its RTL enable, or not without new logic."""
    if row["gated_share"] > 0.5:
        return "gated"
    return "enable" if row["enable_share"] > 0.5 else "none"


def candidates(label, groups):
    """Groups with an enable (a gate or a synthesized DFFE) whose every bit loads on fewer than half
    the cycles, and groups without one whose bits seldom change, by the clock pin power they could save."""
    lines = []
    for kinds, limit, title in ((("gated", "enable"), CANDIDATE_LOAD,
                                 f"Gating candidates at {label}: an enable (gate or DFFE), no bit loads on "
                                 f"{100 * CANDIDATE_LOAD:.0f}% of cycles"),
                                (("none",), SELDOM_LOAD,
                                 f"No enable in the RTL, no bit loads on {100 * SELDOM_LOAD:.0f}% of cycles at {label} "
                                 f"(a gate needs new enable logic)")):
        rows = sorted(((row["save_max_mw"], key, row) for key, row in groups.items()
                       if kind_of(row) in kinds and row["load_max"] < limit and row["save_max_mw"] > 0.0),
                      key=lambda item: (-item[0], item[1]))
        lines += [title + "; save = clock pin mW on cycles that no bit loads, at most",
                  f"{'unit:group':58s} {'bits':>5s} {'kind':>6s} {'load':>6s} {'widest':>6s} {'runs':>6s} "
                  f"{'pin':>7s} {'save':>7s}"]
        shown = [item for item in rows if item[0] >= LIST_MW]
        for save, key, row in shown:
            lines.append(f"{key:58s} {row['registers']:5d} {kind_of(row):>6s} {percent(row['load_mean'])} "
                         f"{percent(row['load_max'])} {percent(row['clock_runs'])} {row['clock_pin_mw']:7.3f} {save:7.3f}")
        rest = rows[len(shown):]
        if rest:
            lines.append(f"{f'{len(rest)} more groups below {LIST_MW} mW':58s} "
                         f"{sum(row['registers'] for _, _, row in rest):5d} {'':6s} {'':6s} {'':6s} {'':6s} "
                         f"{sum(row['clock_pin_mw'] for _, _, row in rest):7.3f} {sum(save for save, _, _ in rest):7.3f}")
        lines.append(f"{'total':58s} {sum(row['registers'] for _, _, row in rows):5d} {'':6s} {'':6s} {'':6s} {'':6s} "
                     f"{sum(row['clock_pin_mw'] for _, _, row in rows):7.3f} {sum(save for save, _, _ in rows):7.3f}")
        lines.append("")
    return lines[:-1]


def busy(label, groups):
    """Groups with a bit that changes on at least CANDIDATE_LOAD of the cycles, by unit."""
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for key, row in groups.items():
        if row["load_max"] >= CANDIDATE_LOAD:
            entry = by_unit[key.split(":")[0]]
            entry[0] += 1
            entry[1] += row["registers"]
            entry[2] += row["power_mw"]
            entry[3] += row["clock_pin_mw"]
    lines = [f"Groups that load on most cycles at {label}: a bit changes on at least "
             f"{100 * CANDIDATE_LOAD:.0f}% of cycles",
             f"{'unit':40s} {'groups':>6s} {'bits':>5s} {'mW':>8s} {'pin':>8s}"]
    for unit, (count, bits, power_mw, pin_mw) in sorted(by_unit.items()):
        lines.append(f"{unit:40s} {count:6d} {bits:5d} {power_mw:8.3f} {pin_mw:8.3f}")
    lines.append(f"{'total':40s} {sum(entry[0] for entry in by_unit.values()):6d} "
                 f"{sum(entry[1] for entry in by_unit.values()):5d} {sum(entry[2] for entry in by_unit.values()):8.3f} "
                 f"{sum(entry[3] for entry in by_unit.values()):8.3f}")
    return lines


def gate_table(label, gates):
    lines = [f"Clock gates at {label} (duty: GATE high, %; runs: GCLK pulses per clock cycle, %)",
             f"{'gate':62s} {'clock':>8s} {'duty':>6s} {'runs':>6s}"]
    for gate, row in sorted(gates.items()):
        lines.append(f"{gate:62s} {row['clock']:>8s} {percent(row['gate_duty'])} {percent(row['clock_runs'])}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER",
                        help="a sign-off power run: its folder holds activity/activity.tcl, layout/final.v "
                             "and power/instances.tsv")
    parser.add_argument("--json", help="all figures")
    parser.add_argument("--stage-levels", action="store_true",
                        help="add the decimator's register bits for each value of STAGE_LEVELS")
    parser.add_argument("--rtl", default=os.path.join(stage_levels.ROOT, "rtl"),
                        help="RTL folder for --stage-levels")
    parser.add_argument("--registers", help="synthesis register map to hold the plan to, for --stage-levels")
    args = parser.parse_args()

    results = {}
    lines = []
    for entry in args.run:
        if "=" not in entry:
            sys.exit(f"--run {entry}: expected NAME=FOLDER")
        label, folder = entry.split("=", 1)
        registers, gates = census(label, folder)
        groups, units, stages, total = collect(registers, gates)
        for row in groups.values():
            row["kind"] = kind_of(row)
        results[label] = {"folder": folder, "total": total, "units": units, "groups": groups,
                          "decimator_stages": stages, "gates": gates}
    labels = list(results)
    keys = [set(results[label]["groups"]) for label in labels]
    if any(key != keys[0] for key in keys):
        sys.exit("the runs do not have the same registers")

    for label in labels:
        total = results[label]["total"]
        lines.append(f"{label}: {total['registers']} registers, mean load {100 * total['load_mean']:.1f}%, "
                     f"{100 * total['never_share']:.1f}% never toggle, {len(results[label]['gates'])} clock gates, "
                     f"register power {total['power_mw']:.3f} mW, their clock pins {total['clock_pin_mw']:.3f} mW "
                     f"(of which the clock wire's charge of the pins {total['clock_wire_mw']:.3f} mW)")
    for label in labels:
        decimator = results[label]["units"].get("u_core.u_decimator")
        if decimator:
            lines.append(f"{label}: decimator {decimator['registers']} registers, {100 * decimator['enable_share']:.1f}% "
                         f"with an enable, {100 * decimator['gated_share']:.1f}% behind a gate, clock runs on "
                         f"{100 * decimator['clock_runs']:.1f}% of cycles; bits change on {100 * decimator['load_mean']:.1f}% "
                         f"of cycles on average, {100 * decimator['busy_share']:.1f}% of bits on at least "
                         f"{100 * BUSY_LOAD:.0f}%, {100 * decimator['never_share']:.1f}% never")
    lines.append("")
    lines += side_by_side("By unit", labels, {label: results[label]["units"] for label in labels},
                          list(results[labels[0]]["units"]))
    lines.append("")
    lines += side_by_side("Decimator by stage", labels,
                          {label: results[label]["decimator_stages"] for label in labels},
                          list(results[labels[0]]["decimator_stages"]))
    for label in labels:
        lines.append("")
        lines += candidates(label, results[label]["groups"])
    for label in labels:
        lines.append("")
        lines += busy(label, results[label]["groups"])
    for label in labels:
        lines.append("")
        lines += gate_table(label, results[label]["gates"])
    for label in labels:
        lines.append("")
        lines += group_table(label, results[label]["groups"])

    if args.stage_levels:
        constants, heights, rows = stage_levels.stage_levels(args.rtl)
        results["stage_levels"] = {"constants": constants, "heights": heights, "rows": rows}
        lines.append("")
        lines.append(f"Decimator register bits by STAGE_LEVELS K (TAPS {constants['TAPS']}, "
                     f"LEVELS {len(heights) - 1}, RTL K {constants['STAGE_LEVELS']})")
        # Register power that scales with K: the bits of the tree, the I
        # path's delay line and the valid line, at their mean power per bit
        # in each run
        per_bit = {}
        for label in labels:
            groups = results[label]["groups"]
            scaled = [row for key, row in groups.items()
                      if key.startswith("u_core.u_decimator:tree[") or key in
                      ("u_core.u_decimator:even_line", "u_core.u_decimator:valid_line")]
            per_bit[label] = sum(row["power_mw"] for row in scaled) / sum(row["registers"] for row in scaled)
        current = next(row for row in rows if row["stage_levels"] == constants["STAGE_LEVELS"])
        lines.append("mW: those bits at the mean power per bit of tree, even_line and valid_line in each run ("
                     + ", ".join(f"{label} {1e3 * per_bit[label]:.2f} uW" for label in labels)
                     + "), change from the RTL's K")
        lines.append(f"{'K':>3s} {'tree bits by level':28s} {'tree':>5s} {'latency':>8s} {'even_line':>10s} "
                     f"{'valid_line':>11s} {'all':>5s}" + "".join(f" {'mW ' + label:>12s}" for label in labels))
        for row in rows:
            named = ", ".join(f"{level}:{bits}" for level, bits in row["tree_bits_by_level"].items()) or "none"
            change = row["latency_bits"] - current["latency_bits"]
            row["register_mw_change"] = {label: change * per_bit[label] for label in labels}
            lines.append(f"{row['stage_levels']:3d} {named:28s} {row['tree_bits']:5d} {row['latency']:8d} "
                         f"{row['even_line_bits']:10d} {row['valid_line_bits']:11d} {row['latency_bits']:5d}"
                         + "".join(f" {change * per_bit[label]:+12.3f}" for label in labels))
        if args.registers:
            kept, _ = stage_levels.synthesized_tree(args.registers)
            current = next(row for row in rows if row["stage_levels"] == constants["STAGE_LEVELS"])
            found = {f"tree[{level}]": sum(kept[level].values()) for level in current["registered_levels"]}
            lines.append("Synthesis keeps " + ", ".join(f"{key} {value}" for key, value in found.items())
                         + " at K " + str(constants["STAGE_LEVELS"]) + "; the plan has "
                         + ", ".join(f"tree[{level}] {bits}" for level, bits in current["tree_bits_by_level"].items()))
            results["stage_levels"]["synthesis"] = found
        for label in labels:
            netlist = {key.split(":")[1]: row["registers"] for key, row in results[label]["groups"].items()
                       if key.startswith("u_core.u_decimator:tree[")}
            lines.append(f"The {label} netlist has " + ", ".join(f"{key} {value}" for key, value in netlist.items()))

    print("\n".join(lines))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)


if __name__ == "__main__":
    main()
