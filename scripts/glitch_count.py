#!/usr/bin/env python3
# ============================================================================
# glitch_count.py  Net transitions and switching power from a VCD
# ============================================================================

import argparse
import json
import re
import sys

VOLTS = 1.2

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("--nets", required=True, help="nets.tsv of glitch_sdf.tcl")
parser.add_argument("--scope", default="glitch_decimator_tb.dut")
parser.add_argument("--period-ns", type=float, default=10.0)
parser.add_argument("--json", required=True)
parser.add_argument("--activity", required=True, help="Tcl file of pin activities")
args = parser.parse_args()


def fail(message):
    sys.exit(f"Error: {message}")


# ============================================================================
# Nets of the netlist
# ============================================================================

nets = {}
with open(args.nets) as table:
    header = table.readline().rstrip("\n").split("\t")
    for line in table:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        nets[row["net"]] = row
if not nets:
    fail(f"{args.nets} lists no nets")

# ============================================================================
# Signals of the dump
# ============================================================================

# Identifier to net names, one name a bit, most significant first. Nets
# that the dump aliases share an identifier.
signals = {}
scope = []
with open(args.vcd) as vcd:
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and ".".join(scope) == args.scope:
            width = int(words[2])
            code = words[3]
            name = words[4].lstrip("\\")
            bits = [name]
            if width > 1:
                match = re.match(r"\[(\d+):(\d+)\]", words[5])
                if not match:
                    fail(f"no range for vector {name}")
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            signals.setdefault(code, []).append(bits)
        elif words[0] == "$enddefinitions":
            break

    named = {name for aliases in signals.values() for bits in aliases for name in bits}
    missing = [name for name, row in nets.items() if int(row["loads"]) > 0 and name not in named]
    if missing:
        fail(f"{len(missing)} loaded nets are not in the dump, such as {missing[0]}")
    extra = sorted(named - set(nets))
    if extra:
        fail(f"{len(extra)} nets of the dump are not in {args.nets}, such as {extra[0]}")

    # ========================================================================
    # Transitions
    # ========================================================================

    # A bit counts once a time step, from its value at the end of the last
    # step, so that delta-cycle events of a zero-delay run are not counted
    current = {}
    settled = {}
    transitions = {name: 0 for name in named}
    unknown = 0
    first_time = None
    last_time = None
    changed = set()

    def settle():
        global unknown
        for code in changed:
            value = current[code]
            before = settled.get(code)
            if before is not None:
                for bits in signals[code]:
                    for name, old, new in zip(bits, before, value):
                        if old != new:
                            if old in "01" and new in "01":
                                transitions[name] += 1
                            else:
                                unknown += 1
            settled[code] = value
        changed.clear()

    for line in vcd:
        head = line[0:1]
        if head == "#":
            settle()
            last_time = int(line[1:])
            if first_time is None:
                first_time = last_time
        elif head in ("0", "1", "x", "z", "X", "Z"):
            code = line[1:].strip()
            if code in signals:
                current[code] = line[0].lower()
                changed.add(code)
        elif head == "b":
            value, code = line[1:].split()
            if code in signals:
                width = len(signals[code][0])
                current[code] = value.lower().rjust(width, "0" if value[0] in "01" else value[0].lower())
                changed.add(code)
    settle()

if first_time is None or last_time == first_time:
    fail(f"{args.vcd} holds no window")
if unknown:
    fail(f"{unknown} transitions to or from an unknown value in the window")

# The dump's time unit
with open(args.vcd) as vcd:
    header_text = vcd.read(4096)
match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)", header_text)
if not match:
    fail("no time scale in the dump")
unit_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
# The last change comes a little before the window closes, so the window
# is taken as the nearest whole number of clock periods
cycles = round((last_time - first_time) * unit_ns / args.period_ns)
if cycles < 100:
    fail(f"window of {cycles} cycles is too short")
window_ns = cycles * args.period_ns

# ============================================================================
# Switching power by driver kind
# ============================================================================

groups = {}
for name, row in nets.items():
    if int(row["loads"]) == 0:
        continue
    capacitance_pf = float(row["pin_pf"]) + float(row["wire_pf"])
    energy_pj = 0.5 * capacitance_pf * VOLTS * VOLTS
    group = groups.setdefault(row["kind"], {"nets": 0, "transitions": 0, "energy_pj": 0.0})
    group["nets"] += 1
    group["transitions"] += transitions[name]
    group["energy_pj"] += energy_pj * transitions[name]

result = {"vcd": args.vcd, "cycles": cycles, "window_ns": window_ns, "groups": {}}
for kind, group in sorted(groups.items()):
    result["groups"][kind] = {
        "nets": group["nets"],
        "per_cycle": group["transitions"] / cycles,
        "switching_mw": group["energy_pj"] / window_ns,
    }
with open(args.json, "w") as out:
    json.dump(result, out, indent=1)

# ============================================================================
# Activities for the timer
# ============================================================================

# Transitions a second on every net, with the clock left to the tool
with open(args.activity, "w") as out:
    for name in sorted(nets):
        if name == "clk" or name not in transitions:
            continue
        density = transitions[name] / (window_ns * 1e-9)
        key = re.sub(r'([\[\]$\\"])', r"\\\1", name)
        out.write(f'set "density({key})" {{{density:.6g} 0.5}}\n')

for kind, group in result["groups"].items():
    print(f"{kind:10s} nets {group['nets']:6d}  per cycle {group['per_cycle']:9.1f}  switching {group['switching_mw']:7.3f} mW")
