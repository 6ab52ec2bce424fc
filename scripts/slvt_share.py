#!/usr/bin/env python3
# SLVT share of the standard cells
import argparse
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "reg", "parameter", "localparam"}
MACROS = {"fakeram_256x64"}
PARTITION = "pnc_chain"
PARTITION_COUNT = 8

# Taps, fillers and decaps carry no function and are left out of every count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(\w+)$")


class NetlistError(Exception):
    pass


def read_modules(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\S+", "escaped", text)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)\b.*?;(.*?)\bendmodule\b", text, flags=re.S):
        modules[name] = body
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


def instances(path, body):
    found = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in KEYWORDS:
            continue
        match = re.match(r"^(\w+)\s+(#\s*\(.*?\)\s*)?\w+\s*\(", statement, flags=re.S)
        if not match:
            raise NetlistError(f"unparsed statement in {path}: {statement[:80]}")
        found.append(match.group(1))
    return found


def count_level(path, top, modules, counts=None, depth=0):
    if counts is None:
        counts = {"cells": {flavor: 0 for flavor in FLAVORS}, "physical": 0, "macros": 0, "partitions": 0}
    if depth > 32:
        raise NetlistError(f"module nesting too deep in {path}")
    for cell in instances(path, modules[top]):
        kit = KIT_CELL.match(cell)
        if kit and PHYSICAL.match(cell):
            counts["physical"] += 1
        elif kit:
            if kit.group(1) not in FLAVORS:
                raise NetlistError(f"unknown threshold suffix _{kit.group(1)} on {cell} in {path}")
            counts["cells"][kit.group(1)] += 1
        elif cell in MACROS:
            counts["macros"] += 1
        elif cell == PARTITION and top != PARTITION:
            counts["partitions"] += 1
        elif cell in modules:
            count_level(path, cell, modules, counts, depth + 1)
        else:
            raise NetlistError(f"unknown cell {cell} in {path}")
    return counts


def share(cells):
    total = sum(cells.values())
    return 100.0 * cells["SL"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavor and check the SLVT share.")
    parser.add_argument("--placed", action="store_true",
                        help="read the netlists written from the placed databases; the figures are estimates")
    parser.add_argument("--chain", help="pnc_chain netlist")
    parser.add_argument("--top", help="pnc_top netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    folder = "build/flat/placed/{}.v" if args.placed else "build/signoff/{}/layout/final.v"
    paths = {"pnc_chain": args.chain or folder.format("pnc_chain"), "pnc_top": args.top or folder.format("pnc_top")}

    # Count each level
    levels = {}
    try:
        for level, path in paths.items():
            print(f"slvt_share: reading {path}")
            modules = read_modules(path)
            if level not in modules:
                raise NetlistError(f"no module {level} in {path}")
            levels[level] = count_level(path, level, modules)
    except NetlistError as error:
        print(f"SLVT_SHARE FAIL: {error}")
        return 1
    copies = levels["pnc_top"]["partitions"]
    if copies != PARTITION_COUNT:
        print(f"SLVT_SHARE FAIL: {paths['pnc_top']} holds {copies} {PARTITION} instances, expected {PARTITION_COUNT}")
        return 1
    if sum(levels["pnc_chain"]["cells"].values()) == 0 or sum(levels["pnc_top"]["cells"].values()) == 0:
        print("SLVT_SHARE FAIL: a level has no standard cells")
        return 1

    # Add the top's own cells to every copy of the partition
    whole = {flavor: levels["pnc_top"]["cells"][flavor] + copies * levels["pnc_chain"]["cells"][flavor]
             for flavor in FLAVORS}
    rows = [("pnc_chain", levels["pnc_chain"]["cells"]), ("pnc_top own", levels["pnc_top"]["cells"]),
            (f"all (top + {copies} x chain)", whole)]

    # Report and judge the shares
    print(f"slvt_share: {'level':<24} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    failures = []
    for name, cells in rows:
        value = share(cells)
        print(f"slvt_share: {name:<24} {sum(cells.values()):>8} {cells['R']:>8} {cells['L']:>8} {cells['SL']:>8} {value:>7.1f}")
        if value > args.limit:
            failures.append(f"{name} {value:.1f}%")
    for level in levels:
        print(f"slvt_share: {level} also holds {levels[level]['physical']} physical-only cells and "
              f"{levels[level]['macros']} SRAMs, not counted")
    if failures:
        print(f"SLVT_SHARE FAIL: above {args.limit:g}%: {', '.join(failures)}")
        return 1
    if args.placed:
        print(f"SLVT_SHARE ESTIMATE: at most {args.limit:g}% met on placed netlists, before clock tree and repair")
    else:
        print(f"SLVT_SHARE PASS: at most {args.limit:g}% per level and in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
