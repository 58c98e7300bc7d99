#!/usr/bin/env python3
# ============================================================================
# glitch_wires.py  Wire capacitance per fanout from routed parasitics
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("--scope", default="u_core.u_decimator.")
parser.add_argument("--out", required=True)
args = parser.parse_args()

scope = args.scope.replace(".", "\\.")
data_pins = {"D", "Q"}

# The routed nets that reach a D or Q pin of the scope's registers. The
# totals leave out pin capacitance (PIN_CAP NONE).
names = {}
nets = []
with open(args.spef) as spef:
    section = None
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*D_NET"):
            section = "net"
            words = line.split()
            net = {"cap": float(words[2]), "loads": 0, "local": False}
            nets.append(net)
            continue
        if section == "map":
            words = line.split(maxsplit=1)
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1].strip()
            elif line.startswith("*PORTS") or line.startswith("*POWER"):
                section = None
        elif section == "net" and line.startswith("*I "):
            words = line.split()
            instance, pin = words[1].rsplit(":", 1)
            instance = names.get(instance, instance)
            if words[2] == "I":
                net["loads"] += 1
            if instance.startswith(scope) and pin in data_pins:
                net["local"] = True

local = [net for net in nets if net["local"] and 1 <= net["loads"] <= 8]
if len(local) < 100:
    sys.exit(f"Error: only {len(local)} nets of scope {args.scope} found in {args.spef}")

# Means by fanout
by_fanout = {}
for net in local:
    by_fanout.setdefault(net["loads"], []).append(net["cap"])

# Wire per load pin, the ratio of the totals
count = len(local)
per_load = sum(net["cap"] for net in local) / sum(net["loads"] for net in local)

with open(args.out, "w") as out:
    out.write(f"# {count} nets of {args.scope} with a D or Q pin, fanout 1 to 8\n")
    out.write("# fanout  nets  mean_ff\n")
    for fanout in sorted(by_fanout):
        caps = by_fanout[fanout]
        out.write(f"# {fanout:6d} {len(caps):5d} {1000 * sum(caps) / len(caps):8.2f}\n")
    out.write(f"wire_per_load_pf {per_load:.6f}\n")

print(open(args.out).read(), end="")
