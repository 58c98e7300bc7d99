#!/usr/bin/env python3
# ==============================================================================
# stage_levels.py  Decimator register bits for each value of STAGE_LEVELS
# ==============================================================================

import argparse
import collections
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ==============================================================================
# RTL constants
# ==============================================================================


def localparam(text, name, path):
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if not match:
        sys.exit(f"{path}: no integer localparam {name}")
    return int(match.group(1))


def read_rtl(rtl_dir):
    paths = {key: os.path.join(rtl_dir, f"drtx_{key}.sv") for key in ("decimator", "coef_pkg", "core")}
    texts = {}
    for key, path in paths.items():
        if not os.path.isfile(path):
            sys.exit(f"{path} is missing")
        with open(path) as handle:
            texts[key] = handle.read()
    constants = {name: localparam(texts["decimator"], name, paths["decimator"])
                 for name in ("SAMPLE_BITS", "DIFF_BITS", "SUM_BITS", "MAX_LEVELS", "STAGE_LEVELS")}
    constants["COEF_BITS"] = localparam(texts["coef_pkg"], "COEF_BITS", paths["coef_pkg"])
    constants["TAPS"] = localparam(texts["core"], "FILTER_TAPS", paths["core"])
    # The formulas below are the RTL's; stop if they have changed
    for formula in (r"PAIRS\s*=\s*\(TAPS \+ 1\) / 4;", r"I_DELAY\s*=\s*PAIRS - 1;",
                    r"LATENCY\s*=\s*6 \+ TREE_STAGES;", r"I_TAP\s*=\s*I_DELAY \+ LATENCY - 3;",
                    r"logic \[I_TAP:0\]\[SAMPLE_BITS-1:0\]\s+even_line;",
                    r"logic \[LATENCY-2:0\]\s+valid_line;",
                    r"return level > 0 && level < LEVELS && level % STAGE_LEVELS == 0;",
                    r"target = target \* 3 / 2;",
                    r"column >= position && column < position \+ DIFF_BITS"):
        if not re.search(formula, texts["decimator"]):
            sys.exit(f"{paths['decimator']}: expected '{formula}', the plan here no longer matches the RTL")
    return constants, texts["coef_pkg"]


def coefficients(package, taps, pairs):
    block = re.search(r"\b" + str(taps) + r": begin(.*?)default:", package, re.S)
    if not block:
        sys.exit(f"no coefficients for {taps} taps in the package")
    values = {int(index): int(value) for index, value in re.findall(r"(\d+): value = (-?\d+);", block.group(1))}
    if sorted(values) != list(range(pairs)):
        sys.exit(f"{taps} taps: expected coefficients 0..{pairs - 1}, found {sorted(values)}")
    return [values[pair] for pair in range(pairs)]


# ==============================================================================
# Reduction plan, as in the RTL
# ==============================================================================


def digit_table(coefs, digits):
    """Canonical signed digits of abs(q_coef): {(pair, position): +1 or -1}."""
    table = {}
    for pair, coef in enumerate(coefs):
        value = abs(coef)
        for position in range(digits):
            digit = 0
            if value % 2 != 0:
                digit = 2 - value % 4
            value = (value - digit) // 2
            if digit:
                table[pair, position] = digit
        if value != 0:
            sys.exit(f"pair {pair}: {coef} does not fit {digits} signed digits")
    return table


def input_height(table, column, diff_bits):
    return sum(1 for (pair, position) in table if position <= column < position + diff_bits)


def dadda_target(step):
    target = 2
    for _ in range(1, step):
        target = target * 3 // 2
    return target


def reduction_plan(table, sum_bits, diff_bits, max_levels):
    """Column heights after each level, level 0 being the input."""
    height = [input_height(table, column, diff_bits) for column in range(sum_bits)]
    heights = [list(height)]
    tallest = max(height)
    levels = 0
    while dadda_target(levels + 1) < tallest:
        levels += 1
    for level in range(1, levels + 1):
        target = dadda_target(levels - level + 1)
        carries = 0
        for column in range(sum_bits):
            excess = height[column] + carries - target
            full = excess // 2 if excess > 0 else 0
            half = excess % 2 if excess > 0 else 0
            if 3 * full + 2 * half > height[column]:
                sys.exit(f"level {level} column {column}: the plan does not fit")
            height[column] = height[column] - 2 * full - half + carries
            carries = full + half
        heights.append(list(height))
    if levels > max_levels:
        sys.exit(f"{levels} levels, more than MAX_LEVELS = {max_levels}")
    return heights


def stage_levels(rtl_dir):
    constants, package = read_rtl(rtl_dir)
    pairs = (constants["TAPS"] + 1) // 4
    coefs = coefficients(package, constants["TAPS"], pairs)
    table = digit_table(coefs, constants["COEF_BITS"])
    heights = reduction_plan(table, constants["SUM_BITS"], constants["DIFF_BITS"], constants["MAX_LEVELS"])
    levels = len(heights) - 1
    rows = []
    for k in range(2, levels + 1):
        registered = [level for level in range(1, levels) if level % k == 0]
        tree_stages = 1 + len(registered)
        latency = 6 + tree_stages
        i_tap = pairs - 1 + latency - 3
        rows.append({"stage_levels": k,
                     "registered_levels": registered,
                     "tree_bits_by_level": {level: sum(heights[level]) for level in registered},
                     "tree_bits": sum(sum(heights[level]) for level in registered),
                     "tree_stages": tree_stages,
                     "latency": latency,
                     "even_line_bits": (i_tap + 1) * constants["SAMPLE_BITS"],
                     "valid_line_bits": latency - 1})
    for row in rows:
        row["latency_bits"] = row["tree_bits"] + row["even_line_bits"] + row["valid_line_bits"]
    return constants, heights, rows


# ==============================================================================
# Synthesis check
# ==============================================================================


def synthesized_tree(path):
    """Kept and removed tree bits by level and column of a register map."""
    kept = collections.defaultdict(lambda: collections.Counter())
    removed = collections.defaultdict(lambda: collections.Counter())
    pattern = re.compile(r"^u_core\.u_decimator\.tree\[(\d+)\]\.col\[(\d+)\]\.live\.bits(\[\d+\])?$")
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                sys.exit(f"{path}: cannot read '{line.strip()}'")
            match = pattern.match(fields[0])
            if not match:
                continue
            target = kept if fields[1] == "kept" else removed
            target[int(match.group(1))][int(match.group(2))] += 1
    if not kept:
        sys.exit(f"{path}: no decimator tree registers")
    return kept, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL")
    parser.add_argument("--registers", help="a synthesis register map to hold the RTL's own STAGE_LEVELS to")
    parser.add_argument("--json", help="the table, as JSON")
    args = parser.parse_args()

    constants, heights, rows = stage_levels(args.rtl)
    levels = len(heights) - 1
    print(f"TAPS {constants['TAPS']}, {constants['SUM_BITS']} columns, LEVELS {levels}, "
          f"input bits {sum(heights[0])}, RTL STAGE_LEVELS {constants['STAGE_LEVELS']}")
    print("Bits after each level: " + ", ".join(f"{level}:{sum(h)}" for level, h in enumerate(heights)))
    print()
    print(f"{'K':>3s} {'registered levels':20s} {'tree bits':>10s} {'stages':>7s} {'latency':>8s} "
          f"{'even_line':>10s} {'valid_line':>11s} {'all three':>10s} {'vs K=' + str(constants['STAGE_LEVELS']):>8s}")
    current = next((row for row in rows if row["stage_levels"] == constants["STAGE_LEVELS"]), None)
    for row in rows:
        named = ", ".join(f"{level}:{bits}" for level, bits in row["tree_bits_by_level"].items()) or "none"
        change = row["latency_bits"] - current["latency_bits"] if current else 0
        print(f"{row['stage_levels']:3d} {named:20s} {row['tree_bits']:10d} {row['tree_stages']:7d} "
              f"{row['latency']:8d} {row['even_line_bits']:10d} {row['valid_line_bits']:11d} "
              f"{row['latency_bits']:10d} {change:+8d}")

    result = {"constants": constants, "heights": heights, "rows": rows}
    if args.registers:
        if not os.path.isfile(args.registers):
            sys.exit(f"{args.registers} is missing")
        kept, removed = synthesized_tree(args.registers)
        print()
        print(f"Synthesis at STAGE_LEVELS {constants['STAGE_LEVELS']} ({args.registers}):")
        check = {}
        for level in current["registered_levels"]:
            planned = sum(heights[level])
            found = sum(kept[level].values())
            dropped = {column: heights[level][column] - kept[level][column]
                       for column in range(constants["SUM_BITS"]) if kept[level][column] != heights[level][column]}
            print(f"  tree[{level}]: plan {planned}, kept {found}, removed {sum(removed[level].values())}"
                  + (f", columns short {dropped}" if dropped else ", every column as planned"))
            check[level] = {"plan": planned, "kept": found, "columns_short": dropped}
            if found > planned:
                sys.exit(f"tree[{level}] keeps more bits than the plan has")
        extra = sorted(set(kept) - set(current["registered_levels"]))
        if extra:
            sys.exit(f"the register map has tree levels {extra} that the plan does not register")
        result["synthesis"] = check
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)


if __name__ == "__main__":
    main()
