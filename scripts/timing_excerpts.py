#!/usr/bin/env python3
# ============================================================================
# timing_excerpts.py  Slack table and worst paths of every mode
# ============================================================================

import csv
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "bist"]
CORNERS = ["slow", "typ", "fast"]

# Reports and sign-off run the same extraction and timer, so a difference
# above a few picoseconds means the inputs have drifted apart
TOLERANCE_NS = 0.005

COLUMNS = ["mode", "corner", "setup_wns", "setup_tns", "setup_fail", "hold_wns",
           "hold_tns", "hold_fail", "slew", "cap", "fanout", "ports"]

# ============================================================================
# Path reports
# ============================================================================

# Paths are printed with three digits, so a slack agrees with the summary's
# six when it is off by half the last digit at most
PATH_DIGIT_NS = 0.0005

PATH_FIELDS = ["Fanout", "Cap", "Slew", "Delay", "Time"]
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
PIN = re.compile(r"(\S+) \(([^()\s]+)\)")
CLOCK_EDGE = re.compile(r"clock \S+ \((?:rise|fall) edge\)")
STEP = re.compile(
    r"clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \(propagated\)"
    r"|clock uncertainty|clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time"
    r"|clock gating (?:setup|hold) time|(?:input|output) external delay|max_delay|min_delay"
    r"|data arrival time|data required time|slack \((?:MET|VIOLATED)\)")


def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(1)


def read_summary(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) != 2 or len(lines[1].split()) != len(COLUMNS):
        fail(f"cannot read {path}")
    row = dict(zip(COLUMNS, lines[1].split()))
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "ports"):
        row[key] = float(row[key])
    return lines[0], lines[1], row


class PathReport:
    """First path of a report in full_clock_expanded format, row by row."""

    def __init__(self, path):
        self.path = path
        if not path.is_file():
            fail(f"{path} is missing")
        self.lines = path.read_text().splitlines()
        self.number = next((number for number, line in enumerate(self.lines)
                            if line.startswith("Startpoint:")), None)
        if self.number is None:
            fail(f"{path} holds no path")
        self.first = self.number
        self.startpoint = self.point("Startpoint")
        self.endpoint = self.point("Endpoint")
        self.field("Path Group")
        self.kind = self.field("Path Type")
        self.expect(lambda line: line == "", "a blank line after the header")
        self.columns = self.column_header()
        self.expect(lambda line: set(line) == {"-"}, "the rule under the column header")
        self.launch = self.rows("data arrival time")
        self.expect(lambda line: line == "", "a blank line after the data arrival time")
        self.capture = self.rows("data required time")
        self.expect(lambda line: set(line) == {"-"}, "the rule under the required time")
        required = self.row(self.next_line("the required time"))
        arrival = self.row(self.next_line("the arrival time"))
        self.expect(lambda line: set(line) == {"-"}, "the rule above the slack")
        result = self.row(self.next_line("the slack"))
        if (required["text"] != "data required time" or arrival["text"] != "data arrival time"
                or not result["text"].startswith("slack (")):
            self.error("does not end in required time, arrival time and slack")
        self.slack = result["time"]
        # The arrival time is printed negated, and a hold slack is arrival
        # less required time
        margin = required["time"] + arrival["time"]
        if self.kind == "min":
            margin = -margin
        if (abs(required["time"] - self.capture[-1]["time"]) > PATH_DIGIT_NS
                or abs(arrival["time"] + self.launch[-1]["time"]) > PATH_DIGIT_NS
                or abs(margin - self.slack) > 3 * PATH_DIGIT_NS):
            self.error("has a slack that its required and arrival times do not give")
        self.text = self.lines[self.first:self.number]
        self.check_fields()
        self.check_clock(self.launch, self.startpoint, "input port", "launch")
        self.check_clock(self.capture, self.endpoint, "output port", "capture")

    def error(self, message):
        fail(f"the first path of {self.path} {message} (line {self.number + 1})")

    def next_line(self, what):
        if self.number >= len(self.lines):
            self.error(f"ends before {what}")
        line = self.lines[self.number]
        self.number += 1
        return line

    def expect(self, test, what):
        if not test(self.next_line(what)):
            self.number -= 1
            self.error(f"has no {what}")

    def point(self, key):
        line = self.next_line(key)
        if not line.startswith(f"{key}: "):
            self.number -= 1
            self.error(f"has no {key} line")
        text = line.split(": ", 1)[1].strip()
        if self.number < len(self.lines) and self.lines[self.number].lstrip().startswith("("):
            text += " " + self.next_line(key).strip()
        name, _, details = text.partition(" ")
        return {"name": name, "details": details}

    def field(self, key):
        line = self.next_line(key)
        if not line.startswith(f"{key}: "):
            self.number -= 1
            self.error(f"has no {key} line")
        return line.split(": ", 1)[1].strip()

    def column_header(self):
        line = self.next_line("the column header")
        if line.split() != PATH_FIELDS + ["Description"]:
            self.number -= 1
            self.error("is not reported with fanout, capacitance, slew, delay and time")
        edges = []
        start = 0
        for name in PATH_FIELDS:
            start = line.index(name, start) + len(name)
            edges.append(start)
        return edges

    def row(self, line):
        values = []
        start = 0
        for edge in self.columns:
            cell = line[start:edge].strip()
            if cell and not NUMBER.fullmatch(cell):
                self.error(f"has a row that cannot be read: {line.strip()}")
            values.append(float(cell) if cell else None)
            start = edge
        rest = line[start:]
        if len(rest) < 4 or rest[0] != " " or rest[1] not in " ^v" or rest[2] != " ":
            self.error(f"has a row that cannot be read: {line.strip()}")
        row = dict(zip(["fanout", "cap", "slew", "delay", "time"], values))
        row["edge"] = rest[1].strip()
        row["text"] = rest[3:].strip()
        pin = PIN.fullmatch(row["text"]) if row["edge"] else None
        row["pin"] = pin.group(1) if pin else None
        if not pin and not STEP.fullmatch(row["text"]):
            self.error(f"has a row that cannot be read: {line.strip()}")
        if row["time"] is None:
            self.error(f"has a row without time: {line.strip()}")
        return row

    def rows(self, last):
        section = []
        while True:
            line = self.next_line(last)
            if not line.strip():
                self.number -= 1
                self.error(f"ends before the {last}")
            row = self.row(line)
            section.append(row)
            if row["text"] == last and not row["edge"]:
                return section

    def check_fields(self):
        pins = [row for row in self.launch + self.capture if row["pin"]]
        if not pins or any(row["slew"] is None or row["delay"] is None for row in pins):
            self.error("has pins without slew or incremental delay")
        if not any(row["fanout"] is not None and row["cap"] is not None for row in pins):
            self.error("has no driver with fanout and capacitance")
        if not any(row["fanout"] is None for row in pins):
            self.error("shows no input pins")

    def check_clock(self, section, point, port, side):
        """A register's clock network must be expanded pin by pin."""
        if port in point["details"] or not any(CLOCK_EDGE.fullmatch(row["text"]) for row in section):
            return
        if any(row["text"].startswith("clock network delay") for row in section):
            self.error(f"gives the {side} clock network as one delay")
        network = 0
        for row in section:
            if row["pin"] and row["pin"].startswith(point["name"] + "/"):
                break
            network += row["pin"] is not None
        else:
            self.error(f"never reaches a pin of {point['name']} on the {side} side")
        if network == 0:
            self.error(f"shows no {side} clock network")


def table(rows, header):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)
    text = [rule, "   " + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


def main():
    if len(sys.argv) != 5:
        fail("usage: timing_excerpts.py REPORT_DIR SIGNOFF_CSV DESIGN_NAME OUTPUT_RST")
    report_dir, figures_file, name, output = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], Path(sys.argv[4])

    # Summary of all sessions
    header = None
    lines = []
    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            header, line, row = read_summary(report_dir / f"{mode}_{corner}" / "summary.rpt")
            lines.append(line)
            rows[mode, corner] = row
    (report_dir / "summary.rpt").write_text("\n".join([header] + lines) + "\n")

    # Worst path of every session
    worst = {}
    for (mode, corner), row in rows.items():
        for side in ("setup", "hold"):
            report = PathReport(report_dir / f"{mode}_{corner}" / f"worst_{side}.rpt")
            if report.kind != {"setup": "max", "hold": "min"}[side]:
                fail(f"{report.path} holds a {report.kind} path")
            if abs(report.slack - row[f"{side}_wns"]) > PATH_DIGIT_NS:
                fail(f"{report.path} starts with a path of {report.slack:.3f} ns, "
                     f"but the worst {side} slack is {row[side + '_wns']:.6f} ns")
            worst[mode, corner, side] = report

    # Agreement with the recorded sign-off
    with open(figures_file, newline="") as handle:
        recorded = {entry["figure"]: float(entry["value"]) for entry in csv.DictReader(handle)
                    if entry["name"] == name}
    checks = []
    for figure, key in (("setup_slack_ns", "setup_wns"), ("hold_slack_ns", "hold_wns")):
        if figure not in recorded:
            fail(f"{figures_file} has no {figure}")
        (mode, corner), row = min(rows.items(), key=lambda item: item[1][key])
        difference = row[key] - recorded[figure]
        checks.append((figure, recorded[figure], row[key], difference, f"{mode} {row['corner']}"))
    comparison = [f"{'Figure':<16} {'Sign-off':>10} {'Reports':>10} {'Diff (ps)':>10}  Where"]
    for figure, given, found, difference, where in checks:
        comparison.append(f"{figure:<16} {given:10.6f} {found:10.6f} {difference * 1e3:10.3f}  {where}")
    (report_dir / "signoff_comparison.rpt").write_text("\n".join(comparison) + "\n")
    print("\n".join([header] + lines + [""] + comparison))
    for figure, given, found, difference, where in checks:
        if abs(difference) > TOLERANCE_NS:
            fail(f"{figure} is {found:.6f} ns in the reports and {given:.6f} ns at sign-off")

    # Each mode's paths at the corner where the check is tightest
    chosen = []
    for mode in MODES:
        for side in ("setup", "hold"):
            corner = min(CORNERS, key=lambda corner: rows[mode, corner][f"{side}_wns"])
            chosen.append((mode, side, corner, worst[mode, corner, side]))

    # Document
    text = [
        ".. ============================================================================",
        ".. timing_excerpts.rst  Worst slack and paths of every mode",
        ".. ============================================================================",
        "",
        ".. Generated by scripts/timing_excerpts.py from the reports of make reports.",
        "   Edits are lost when it runs again.",
        "",
        "============================",
        "Trieste-DRTX Timing Excerpts",
        "============================",
        "",
        "Trieste-DRTX is timed in its three modes (func, shift and bist) at the",
        "slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C corners, one session for",
        "each, with the sign-off SDC of the mode and the SPEF of the corner that the",
        "hand-off views deliver. Parasitics are extracted from the final layout, with",
        "capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one.",
        f"The layout is the one that the sign-off configuration {name} judges.",
        "",
        "1 Slack",
        "=======",
        "",
        "Table 1 gives the worst slack and the total negative slack of every session.",
        "Setup includes recovery and output checks, and hold includes removal. The",
        "electrical columns count violations in the core and, after the plus sign, at",
        "the outside pins of the output pads, which drive the board's 5 pF beyond",
        "their Liberty limit and are listed in the sign-off configuration.",
        "",
        ".. table:: Table 1. Worst slack by mode and corner (ns)",
        "",
    ]
    body = [[row["mode"], row["corner"], f"{row['setup_wns']:.3f}", f"{row['setup_tns']:.3f}",
             f"{row['hold_wns']:.3f}", f"{row['hold_tns']:.3f}", row["slew"], row["cap"], row["fanout"]]
            for row in rows.values()]
    text += table(body, ["Mode", "Corner", "Setup", "Setup TNS", "Hold", "Hold TNS", "Slew", "Cap", "Fanout"])
    text += [
        "",
        "2 Agreement with sign-off",
        "=========================",
        "",
        "Table 2 compares the worst slacks of the reports with the figures recorded",
        f"for {name} in runs/signoff.csv. They must agree within {TOLERANCE_NS * 1e3:.0f} ps.",
        "",
        ".. table:: Table 2. Worst slack against sign-off",
        "",
    ]
    body = [[figure, f"{given:.6f}", f"{found:.6f}", f"{difference * 1e3:+.3f}", where]
            for figure, given, found, difference, where in checks]
    text += table(body, ["Figure", "Sign-off (ns)", "Reports (ns)", "Difference (ps)", "Session"])
    text += [
        "",
        "3 Worst paths",
        "=============",
        "",
        "The worst setup path of each mode is taken at the corner with the least setup",
        "slack of that mode, and the worst hold path at the corner with the least hold",
        "slack. Table 3 lists them.",
        "",
        ".. table:: Table 3. Worst path of each mode and check",
        "",
    ]
    body = [[mode, side, rows[mode, corner]["corner"], f"{report.slack:.3f}",
             report.startpoint["name"], report.endpoint["name"]]
            for mode, side, corner, report in chosen]
    text += table(body, ["Mode", "Check", "Corner", "Slack (ns)", "Startpoint", "Endpoint"])
    text += [
        "",
        "Each path is given as the timer reports it, stage by stage, with the launch",
        "and capture clock networks expanded from the clock port. Fanout and",
        "capacitance (pF) belong to the net that a pin drives, and slew, incremental",
        "delay and arrival time are in ns. A path bounded by set_max_delay with",
        "-ignore_clock_latency is timed without clock latency, so it shows no clock",
        "network. The external delay of a port counts from its clock at the chip's",
        "pin, which shows as a clock network delay of 0, or for a forwarded clock as",
        "the path to its output pin.",
    ]
    for number, mode in enumerate(MODES, 1):
        title = f"3.{number} Mode {mode}"
        text += ["", title, "-" * len(title)]
        for path_mode, side, corner, report in chosen:
            if path_mode != mode:
                continue
            text += ["", f"Worst {side} path, at {rows[mode, corner]['corner']}:", "", ".. code-block:: text", ""]
            text += ["   " + line if line else "" for line in report.text]
    output.write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
