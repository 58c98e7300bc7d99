#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ==============================================================================

import argparse
import os
import re
import sys

# ==============================================================================
# Targets
# ==============================================================================

UTILIZATION_RANGE = (50.0, 54.0)
KEEPOUT_SIZE      = 400.0
MAX_ASPECT        = 1.3
MACRO_HALO        = 40.0
MACRO_MASTER      = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
SIGNAL_TOP_LAYER  = "Metal5"
ABOVE_SIGNAL      = {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
KEEPOUT_LAYERS    = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4",
                     "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}

EDGE_COUNTS = {"W": 27, "E": 29, "N": 15, "S": 6}

# Planned edge by port, where the first match counts. Supply pads carry
# their edge in the name.
PORT_EDGES = [
    (r"adc_rst_n$",                              "N"),
    (r"adc_(clk|data\[\d+\])$",                  "W"),
    (r"(line_clk|lane[01]_\w+(\[\d+\])?)$",      "E"),
    (r"(ring_\w+|\w+_rst_n|test_mode|scan_en)$", "N"),
]
SUPPLY_PAD = re.compile(r"u_pad_(vdd|vss|iovdd|iovss)_([nsew])\d*$")

# Scan-in port and scan-out multiplexer of each chain
SCAN_CHAINS = [
    ("adc_data[0]", "u_scan_out_0"),
    ("adc_data[1]", "u_scan_out_1"),
    ("adc_data[2]", "u_scan_out_2"),
    ("adc_data[3]", "u_scan_out_3"),
    ("adc_data[4]", "u_scan_out_4"),
    ("adc_data[5]", "u_scan_out_5"),
    ("lane0_hold",  "u_scan_out_6"),
    ("ring_sdi",    "u_scan_out_7"),
]

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT  = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM  = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef")
LEF_FILES = [
    os.path.join(PLATFORM, "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "sg13g2_io.lef"),
    os.path.join(PLATFORM, "bondpad_70x70.lef"),
    os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lef", MACRO_MASTER + ".lef"),
]

# Words of a DEF route that are neither layers, points nor vias
ROUTE_WORDS = {"+", "SHAPE", "STRIPE", "RING", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE", "PADRING",
               "IOWIRE", "BLOCKRING", "FILLWIRE", "DRCFILL", "STYLE", "MASK", "VIRTUAL", "TAPER",
               "TAPERRULE", "USE", "WEIGHT", "SOURCE", "ORIGINAL", "PROPERTY", "POLYGON"}


# ==============================================================================
# Readers
# ==============================================================================

def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        name, kind = None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                name, kind = words[1], words[0]
                if kind == "MACRO":
                    masters[name] = {"class": None, "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS" and kind == "MACRO" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters, sites


def read_netlist_masters(path):
    text = open(path).read()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
    return [match.group(1) for match in instance.finditer(text) if match.group(1) not in keywords]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def def_statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.MULTILINE | re.DOTALL)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path, sites):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"dbu": dbu, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "connections": {}, "signal_nets": set(), "wires": []}

    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    design["die"] = tuple(float(value) / dbu for value in corners)

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.MULTILINE):
        site, x, y, count, step = row.groups()
        x, y = float(x) / dbu, float(y) / dbu
        design["rows"].append((x, y, x + int(count) * float(step) / dbu, y + sites[site][1]))

    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        location = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        placed, status = None, None
        if location:
            status = location.group(1)
            placed = (float(location.group(2)) / dbu, float(location.group(3)) / dbu, location.group(4))
        design["components"][unescape(words[1])] = {"master": words[2], "placed": placed, "status": status}

    for statement in def_statements(text, "PINS"):
        use = re.search(r"\+ USE (\w+)", statement)
        design["pins"][unescape(statement.split()[1])] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
        }

    for statement in def_statements(text, "BLOCKAGES"):
        layer = re.search(r"- LAYER (\S+)", statement)
        kind = layer.group(1) if layer else "PLACEMENT"
        soft = "+ SOFT" in statement or "+ PARTIAL" in statement
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            design["blockages"].append((kind, soft, tuple(float(value) / dbu for value in rect.groups())))

    for section in ("SPECIALNETS", "NETS"):
        for statement in def_statements(text, section):
            head = statement.split("+")[0]
            name = unescape(head.split()[1])
            pairs = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            design["connections"].setdefault(name, []).extend(pairs)
            use = re.search(r"\+ USE (\w+)", statement)
            if section == "NETS" or (use and use.group(1) in ("SIGNAL", "CLOCK")):
                design["signal_nets"].add(name)
            design["wires"].extend(route_shapes(statement, name, section == "SPECIALNETS", dbu))
    return design


# Wire segments as boxes of their width, vias as points
def route_shapes(statement, net, special, dbu):
    shapes = []
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()

    # Special net shapes given as plain rectangles
    for layer, corners in re.findall(r"\+ RECT (\S+) ((?:\( -?\d+ -?\d+ \) ?){2})", " ".join(tokens)):
        x0, y0, x1, y1 = [float(value) / dbu for value in re.findall(r"-?\d+", corners)]
        shapes.append((net, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))

    index = 0
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            index += 1
            continue
        index += 1
        if index >= len(tokens):
            break
        layer = tokens[index]
        index += 1

        # Regular wires carry no width, so they count as 0.2 um wide
        width = 0.2
        if special and index < len(tokens) and re.match(r"^\d+$", tokens[index]):
            width = max(width, float(tokens[index]) / dbu)
            index += 1
        last = None
        while index < len(tokens) and tokens[index] != "NEW" and not \
                (tokens[index] == "+" and tokens[index + 1:index + 2] not in (["SHAPE"], ["MASK"], ["STYLE"])):
            token = tokens[index]
            if token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                close = tokens.index(")", index)
                point = (last[0] if x == "*" else float(x) / dbu, last[1] if y == "*" else float(y) / dbu)
                if last is not None:
                    half = width / 2.0
                    shapes.append((net, layer, (min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                                max(last[0], point[0]) + half, max(last[1], point[1]) + half)))
                last = point
                index = close + 1
            elif token == "RECT" and tokens[index + 1:index + 2] == ["("] and last is not None:
                values = [float(tokens[position]) / dbu for position in range(index + 2, index + 6)]
                shapes.append((net, layer, (last[0] + values[0], last[1] + values[1],
                                            last[0] + values[2], last[1] + values[3])))
                index += 7
            elif token not in ROUTE_WORDS and not re.match(r"^-?\d+$", token) and last is not None:
                shapes.append((net, "via " + token, (last[0], last[1], last[0], last[1])))
                index += 1
            else:
                index += 1
    return shapes


# ==============================================================================
# Geometry
# ==============================================================================

def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def touches(shape, region):
    if shape[0] == shape[2] and shape[1] == shape[3]:
        return region[0] < shape[0] < region[2] and region[1] < shape[1] < region[3]
    return overlap(shape, region)


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and
            outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# Global placement leaves cells overlapping by up to a bin, and only the
# legalizer puts them in rows. An unlegalized cell therefore counts where its
# centre is, and a fixed instance with its whole outline.
def occupies(component, masters, region):
    box = component_box(component, masters)
    if component["status"] == "PLACED" and masters[component["master"]]["class"] == "CORE":
        centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        return region[0] < centre[0] < region[2] and region[1] < centre[1] < region[3]
    return overlap(box, region)


def component_box(component, masters):
    x, y, orient = component["placed"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ==============================================================================
# Report
# ==============================================================================

class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value, passed, detail=""):
        print("%s  %-36s %-28s %s" % ("ok  " if passed else "MISS", name, value, detail))
        if not passed:
            self.misses += 1


# ==============================================================================
# Checks
# ==============================================================================

def check_settings(report, settings, fastroute):
    max_layer = settings.get("MAX_ROUTING_LAYER", "(unset)")
    report.figure("MAX_ROUTING_LAYER setting", max_layer, max_layer == SIGNAL_TOP_LAYER)

    signal = re.search(r"set_routing_layers\s+-signal\s+(\S+)", fastroute)
    layers = signal.group(1) if signal else "(none)"
    passed = bool(signal) and layers.split("-")[-1] in (SIGNAL_TOP_LAYER, "$::env(MAX_ROUTING_LAYER)")
    report.figure("global route signal layers", layers, passed)

    keepout = settings.get("KEEPOUT_SIZE", "0")
    report.figure("KEEPOUT_SIZE setting", keepout + " um", float(keepout) == KEEPOUT_SIZE)


def check_die(report, design, frozen_die):
    die = design["die"]
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    if frozen_die:
        frozen = tuple(float(side) for side in frozen_die.split("x"))
        report.figure("die", "%.0f x %.0f um" % (width, height),
                      abs(width - frozen[0]) < 0.001 and abs(height - frozen[1]) < 0.001,
                      "frozen at %s um" % frozen_die)
    else:
        report.figure("die", "%.0f x %.0f um" % (width, height), True)
    report.figure("core", "%.2f x %.2f um" % (core[2] - core[0], core[3] - core[1]), True,
                  "from (%.2f, %.2f)" % (core[0], core[1]))
    report.figure("die aspect", "%.3f" % aspect, aspect <= MAX_ASPECT, "at most %.1f" % MAX_ASPECT)
    return core


def check_utilization(report, design, masters, netlist_masters, core):
    cell_area = sum(masters[name]["size"][0] * masters[name]["size"][1] for name in netlist_masters
                    if masters.get(name, {}).get("class") == "CORE")
    macro_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                     for component in design["components"].values()
                     if masters.get(component["master"], {}).get("class") == "BLOCK")
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - KEEPOUT_SIZE ** 2
    utilization = 100.0 * (cell_area + macro_area) / free_area
    low, high = UTILIZATION_RANGE
    report.figure("synthesized cell area", "%.0f um2" % cell_area, cell_area > 0)
    report.figure("SRAM area", "%.0f um2" % macro_area, macro_area > 0)
    report.figure("core area less keep-out", "%.0f um2" % free_area, free_area > 0)
    report.figure("starting utilization", "%.2f %%" % utilization, low <= utilization <= high,
                  "%.0f to %.0f %%" % (low, high))


def check_keepout(report, design, masters, core):
    region = (core[0], core[3] - KEEPOUT_SIZE, core[0] + KEEPOUT_SIZE, core[3])
    report.figure("keep-out", "(%.2f, %.2f) to" % region[:2], True, "(%.2f, %.2f)" % region[2:])

    placement = any(kind == "PLACEMENT" and not soft and covers(box, region)
                    for kind, soft, box in design["blockages"])
    report.figure("keep-out placement blockage", "present" if placement else "missing", placement)

    blocked = {kind for kind, soft, box in design["blockages"] if covers(box, region)}
    missing = sorted(KEEPOUT_LAYERS - blocked)
    report.figure("keep-out routing blockages", "%d of %d layers" % (len(KEEPOUT_LAYERS) - len(missing),
                  len(KEEPOUT_LAYERS)), not missing, " ".join(missing))

    cells = [name for name, component in design["components"].items()
             if component["placed"] and occupies(component, masters, region)]
    report.figure("cells and macros in keep-out", len(cells), not cells, " ".join(cells[:3]))

    rows = [row for row in design["rows"] if overlap(row, region)]
    report.figure("rows in keep-out", len(rows), not rows)

    shapes = [(net, layer) for net, layer, box in design["wires"] if touches(box, region)]
    report.figure("wires and vias in keep-out", len(shapes), not shapes,
                  " ".join("%s:%s" % shape for shape in shapes[:3]))


def pad_ports(design):
    ports = {}
    for net, pairs in design["connections"].items():
        pins = [pin for inst, pin in pairs if inst == "PIN"]
        for inst, pin in pairs:
            master = design["components"].get(inst, {}).get("master", "")
            if pins and pin == "pad" and master.startswith("sg13g2_IOPad"):
                ports[inst] = pins[0]
    return ports


def planned_edge(port):
    for pattern, edge in PORT_EDGES:
        if re.match(pattern, port):
            return edge
    return None


def check_pads(report, design, masters):
    ports = pad_ports(design)
    die = design["die"]
    counts = {"W": 0, "E": 0, "N": 0, "S": 0}
    wrong = []
    for name, component in sorted(design["components"].items()):
        if masters.get(component["master"], {}).get("class") != "PAD" or component["master"] == "sg13g2_Corner" \
           or component["master"].startswith("sg13g2_Filler"):
            continue
        box = component_box(component, masters)
        distance = {"W": box[0] - die[0], "E": die[2] - box[2], "S": box[1] - die[1], "N": die[3] - box[3]}
        edge = min(distance, key=distance.get)
        counts[edge] += 1
        supply = SUPPLY_PAD.search(name)
        planned = supply.group(2).upper() if supply else planned_edge(ports.get(name, ""))
        if planned != edge:
            wrong.append("%s (%s) on %s, planned %s" % (name, ports.get(name, "supply"), edge, planned))
    for edge in ("W", "E", "N", "S"):
        report.figure("pads on edge %s" % edge, counts[edge], counts[edge] == EDGE_COUNTS[edge],
                      "planned %d" % EDGE_COUNTS[edge])
    report.figure("pads off their planned edge", len(wrong), not wrong, "; ".join(wrong[:3]))


def check_macros(report, design, masters):
    quads = {"0": [], "1": []}
    for name, component in design["components"].items():
        lane = re.search(r"lane_?([01])", name)
        if component["master"] == MACRO_MASTER and lane:
            quads[lane.group(1)].append((name, component))
    count = sum(len(quad) for quad in quads.values())
    report.figure("SRAMs in lane quads", count, count == 8, "eight")
    if any(len(quad) != 4 for quad in quads.values()):
        return

    boxes = {}
    for lane, quad in sorted(quads.items()):
        quad.sort(key=lambda entry: -entry[1]["placed"][1])
        upper, lower = quad[:2], quad[2:]
        orients = [component["placed"][2] for name, component in upper + lower]
        report.figure("lane %s orientations" % lane, " ".join(orients), orients == ["N", "N", "FS", "FS"],
                      "upper R0 (N), lower MX (FS)")
        level = len({c["placed"][1] for n, c in upper}) == 1 and len({c["placed"][1] for n, c in lower}) == 1
        report.figure("lane %s pairs side by side" % lane, "yes" if level else "no", level)
        for name, component in quad:
            boxes[name] = component_box(component, masters)
        channel = min(boxes[n][1] for n, c in upper) - max(boxes[n][3] for n, c in lower)
        report.figure("lane %s pin channel" % lane, "%.2f um" % channel, channel >= 2 * MACRO_HALO,
                      "two halos at least")
    lane_gap = min(boxes[n][1] for n, c in quads["0"]) - max(boxes[n][3] for n, c in quads["1"])
    report.figure("lane 0 quad above lane 1 quad", "%.2f um apart" % lane_gap, lane_gap >= 2 * MACRO_HALO)

    # Halos may meet but not overlap, are hard placement blockages and hold
    # no row, so the legalizer keeps every cell out of them
    names = sorted(boxes)
    faults = []
    for index, name in enumerate(names):
        halo = grow(boxes[name], MACRO_HALO)
        if any(overlap(halo, grow(boxes[other], MACRO_HALO)) for other in names[index + 1:]):
            faults.append("%s is closer than two halos to another SRAM" % name)
        if not any(kind == "PLACEMENT" and not soft and covers(box, halo) for kind, soft, box in design["blockages"]):
            faults.append("%s has no hard halo blockage" % name)
        if any(overlap(row, halo) for row in design["rows"]):
            faults.append("%s has rows in its halo" % name)
    report.figure("SRAM halos of %.0f um" % MACRO_HALO, "%d faults" % len(faults), not faults, "; ".join(faults[:2]))


def check_scan(report, design):
    pin_net = {}
    for net, pairs in design["connections"].items():
        for inst, pin in pairs:
            pin_net.setdefault(inst, {})[pin] = net
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("sg13g2_sdf")}
    pads = {port: inst for inst, port in pad_ports(design).items()}

    chained = set()
    for number, (scan_in, mux) in enumerate(SCAN_CHAINS):
        net = pin_net.get(pads.get(scan_in), {}).get("p2c")
        mux_pattern = re.compile(r"(^|[./])%s([./]|$)" % mux)
        length, last, fault, ended = 0, None, None, False
        while net is not None:
            pairs = design["connections"].get(net, [])
            if any(pin == "A1" and mux_pattern.search(inst) for inst, pin in pairs):
                ended = True
                break
            followers = [inst for inst, pin in pairs if pin == "SCD" and inst in scan_flops]
            if len(followers) != 1:
                fault = "%d scan inputs on %s" % (len(followers), net)
                break
            last = followers[0]
            if last in chained:
                fault = "%s is on a chain twice" % last
                break
            chained.add(last)
            length += 1
            net = pin_net.get(last, {}).get("Q")
        if not ended and fault is None:
            fault = "no path from %s to %s" % (scan_in, mux)
        if last and "stage1" in last:
            fault = "ends on synchronizer stage %s" % last
        report.figure("scan chain %d from %s" % (number, scan_in), "%d flops" % length,
                      fault is None and length > 0, fault or "")
    loose = len(scan_flops - chained)
    report.figure("scan flops", "%d, %d on no chain" % (len(scan_flops), loose), loose == 0 and scan_flops)


def check_layers(report, design):
    wires = [(net, layer) for net, layer, box in design["wires"]
             if net in design["signal_nets"] and layer.split()[-1] in ABOVE_SIGNAL]
    report.figure("signal wires above %s" % SIGNAL_TOP_LAYER, len(wires), not wires,
                  " ".join("%s:%s" % wire for wire in wires[:3]))
    ports = [name for name, pin in design["pins"].items()
             if pin["use"] not in ("POWER", "GROUND") and pin["layers"] & ABOVE_SIGNAL]
    report.figure("signal ports above %s" % SIGNAL_TOP_LAYER, len(ports), not ports, " ".join(ports[:3]))


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the placed design against the floorplan and scan targets.")
    parser.add_argument("def_file", nargs="?", default=os.path.join(ROOT, "build/drtx/place/drtx_chip.def"))
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/drtx/synth/drtx_chip.v"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--fastroute", default=os.path.join(ROOT, "flow/fastroute.tcl"))
    parser.add_argument("--die", help="frozen die outline as WIDTHxHEIGHT in um")
    args = parser.parse_args()

    for path in [args.def_file, args.netlist, args.config, args.fastroute] + LEF_FILES:
        if not os.path.exists(path):
            print("MISS  missing input %s" % path)
            return 1

    masters, sites = read_lef(LEF_FILES)
    design = read_def(args.def_file, sites)
    report = Report()

    check_settings(report, read_settings(args.config), open(args.fastroute).read())
    core = check_die(report, design, args.die)
    check_utilization(report, design, masters, read_netlist_masters(args.netlist), core)
    check_keepout(report, design, masters, core)
    check_pads(report, design, masters)
    check_macros(report, design, masters)
    check_scan(report, design)
    check_layers(report, design)

    print("floorplan check %s with %d misses" % ("FAILED" if report.misses else "passed", report.misses))
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
