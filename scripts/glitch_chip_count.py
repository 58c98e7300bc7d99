#!/usr/bin/env python3
# ============================================================================
# glitch_chip_count.py  Net transitions and duty of the chip from a dump
# ============================================================================

"""Counts the transitions and the time high of every net of the chip's
netlist over a window of a simulation dump, and writes them as activities
for the power run.

A net's value counts once a time step, from its value at the end of the
last step, so the delta-cycle events of a zero-delay run make no
transition. A transition to or from an unknown value inside the window
fails the count, as does a loaded net that is missing from the dump."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("--nets", required=True, help="nets.tsv of glitch_chip_prep.tcl")
parser.add_argument("--scope", default="drtx_tb.dut")
parser.add_argument("--from-ns", type=float, required=True)
parser.add_argument("--to-ns", type=float, required=True)
parser.add_argument("--json", required=True)
parser.add_argument("--activity", required=True, help="Tcl file of net activities")
args = parser.parse_args()


def fail(message):
    sys.exit(f"Error: {message}")


if args.to_ns <= args.from_ns:
    fail("the window is empty")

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

# Identifier to bit names, most significant first. Nets that the dump
# aliases share an identifier.
signals = {}
scope = []
unit_ps = None
with open(args.vcd) as vcd:
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else vcd.readline()
            match = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                fail(f"cannot read the time scale '{text.strip()}'")
            unit_ps = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3,
                                             "ps": 1.0, "fs": 1e-3}[match.group(2)]
        elif words[0] == "$scope":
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

    if unit_ps is None:
        fail("no time scale in the dump")
    named = {name for aliases in signals.values() for bits in aliases for name in bits}
    missing = [name for name, row in nets.items() if int(row["loads"]) > 0 and name not in named]
    if missing:
        fail(f"{len(missing)} loaded nets are not in the dump, such as {missing[0]}")
    extra = sorted(named - set(nets))
    if extra:
        fail(f"{len(extra)} nets of the dump are not in {args.nets}, such as {extra[0]}")

    # ========================================================================
    # Transitions and time high
    # ========================================================================

    start = round(args.from_ns * 1000.0 / unit_ps)
    end = round(args.to_ns * 1000.0 / unit_ps)
    current = {}
    settled = {}
    since = {}
    transitions = {}
    high = {}
    unknown = {}
    stamps = 0
    first_time = None
    last_time = None
    changed = set()
    time = 0

    def settle(now):
        """Takes the values of the step that ends at now into account."""
        for code in changed:
            value = current[code]
            before = settled.get(code)
            if before is not None and before != value:
                counted = start < now <= end
                for position, (old, new) in enumerate(zip(before, value)):
                    if old == new:
                        continue
                    key = (code, position)
                    if counted:
                        if old in "01" and new in "01":
                            transitions[key] = transitions.get(key, 0) + 1
                        else:
                            unknown[key] = unknown.get(key, 0) + 1
                    if old == "1":
                        low_edge = max(since.get(key, start), start)
                        high[key] = high.get(key, 0) + max(0, min(now, end) - low_edge)
                    since[key] = now
            settled[code] = value
        changed.clear()

    for line in vcd:
        head = line[0:1]
        if head == "#":
            settle(time)
            time = int(line[1:])
            if first_time is None:
                first_time = time
            last_time = time
            if time > end:
                # The window is closed: later values, such as those that
                # end the dump, do not count
                break
            if time > start:
                stamps += 1
        elif head in ("0", "1", "x", "z", "X", "Z"):
            code = line[1:].strip()
            if code in signals:
                current[code] = line[0].lower()
                changed.add(code)
        elif head == "b":
            value, code = line[1:].split()
            if code in signals:
                width = len(signals[code][0])
                value = value.lower()
                current[code] = value.rjust(width, "0" if value[0] in "01" else value[0])
                changed.add(code)
        elif head == "$":
            if line.startswith("$dumpoff"):
                # The values that follow only mark the end of the dump
                break
    settle(time)

if first_time is None or first_time > start or last_time < end:
    fail(f"the dump covers {first_time} to {last_time} in its units, not the window "
         f"{start} to {end}")

# Bits high at the end of the window
for code, value in settled.items():
    for position, bit in enumerate(value):
        if bit == "1":
            key = (code, position)
            high[key] = high.get(key, 0) + end - max(since.get(key, start), start)
        elif bit not in "01":
            key = (code, position)
            unknown[key] = unknown.get(key, 0) + 1

window = end - start
window_s = window * unit_ps * 1e-12

# ============================================================================
# Results by net
# ============================================================================

by_net = {}
for code, aliases in signals.items():
    for bits in aliases:
        for position, name in enumerate(bits):
            key = (code, position)
            by_net[name] = (transitions.get(key, 0), high.get(key, 0) / window, unknown.get(key, 0))

bad = sorted(name for name, (count, duty, unknowns) in by_net.items()
             if unknowns and int(nets[name]["loads"]) > 0)
if bad:
    fail(f"{len(bad)} loaded nets are unknown in the window, such as {bad[0]}")

groups = {}
for name, (count, duty, unknowns) in by_net.items():
    row = nets[name]
    if int(row["loads"]) == 0:
        continue
    driver = row["driver_cell"]
    kind = ("port" if driver == "port" else "register" if re.match(r"sg13g2_\w*df", driver)
            else "macro" if driver.startswith("RM_") else "pad" if driver.startswith("sg13g2_IOPad")
            else "logic")
    group = groups.setdefault(kind, {"nets": 0, "transitions": 0})
    group["nets"] += 1
    group["transitions"] += count

cycles = args.to_ns - args.from_ns
result = {"vcd": args.vcd, "window_ns": [args.from_ns, args.to_ns], "time_stamps": stamps,
          "groups": {kind: {"nets": group["nets"], "transitions": group["transitions"],
                            "per_10ns": group["transitions"] * 10.0 / cycles}
                     for kind, group in sorted(groups.items())}}
with open(args.json, "w") as out:
    json.dump(result, out, indent=1)

with open(args.activity, "w") as out:
    out.write("# Generated by scripts/glitch_chip_count.py: transitions a second and duty of each net\n")
    for name in sorted(by_net):
        count, duty, unknowns = by_net[name]
        key = re.sub(r'([\[\]$\\"])', r"\\\1", name)
        out.write(f'set "net_activity({key})" {{{count / window_s:.6g} {duty:.6f}}}\n')

print(f"window {args.from_ns:.1f} to {args.to_ns:.1f} ns, {stamps} time stamps")
for kind, group in result["groups"].items():
    print(f"{kind:10s} nets {group['nets']:6d}  transitions per 10 ns {group['per_10ns']:10.1f}")
