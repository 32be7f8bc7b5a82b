#!/usr/bin/env python3
import argparse
import collections
import re
import sys

TARGET = 83000
BRANCH_COPIES = 4
TAPS_RANGE = range(8, 14)
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            start = re.match(r"^module\s+(\\\S+|[\w$]+)", line)
            if start:
                current = modules.setdefault(start.group(1), [])
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if current is not None and found and found.group(1) not in KEYWORDS:
                current.append((found.group(1), found.group(2)))
    return modules


def read_areas(path):
    areas = {}
    cell = None
    with open(path) as liberty:
        for line in liberty:
            start = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if start:
                cell = start.group(1)
                continue
            area = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if area and cell:
                areas[cell] = float(area.group(1))
                cell = None
    return areas


def kind_of(cell):
    if cell.startswith("sg13g2_buf_"):
        return "buffers"
    if cell.startswith("sg13g2_"):
        return "cells"
    return "macros"


def tally(modules, name, areas, memo):
    if name in memo:
        return memo[name]
    total = collections.Counter()
    for cell, _ in modules.get(name, []):
        if cell in modules:
            total.update(tally(modules, cell, areas, memo))
        else:
            kind = kind_of(cell)
            total[kind] += 1
            total[kind + "_area"] += areas.get(cell, 0.0)
    memo[name] = total
    return total


def unit_name(module):
    return re.sub(r"^\\?\$paramod\\?", "", module).split("\\")[0]


def count_level(path, top, areas):
    modules = read_netlist(path)
    if top not in modules:
        sys.exit(f"{path}: module {top} not found")
    memo = {}
    units = collections.OrderedDict()
    glue = collections.Counter()
    for cell, instance in modules[top]:
        if cell in modules:
            units[f"{instance} ({unit_name(cell)})"] = tally(modules, cell, areas, memo)
        else:
            kind = kind_of(cell)
            glue[kind] += 1
            glue[kind + "_area"] += areas.get(cell, 0.0)
    if glue:
        units["(top module)"] = glue
    total = collections.Counter()
    for counts in units.values():
        total.update(counts)
    return units, total


def print_level(label, units, total):
    print(f"{label}")
    print(f"  {'unit':<40} {'cells':>8} {'area um2':>11} {'abc buffers':>12} {'macros':>7}")
    for name, counts in units.items():
        print(f"  {name:<40} {counts['cells']:>8} {counts['cells_area']:>11.0f} {counts['buffers']:>12} {counts['macros']:>7}")
    print(f"  {'total':<40} {total['cells']:>8} {total['cells_area']:>11.0f} {total['buffers']:>12} {total['macros']:>7}")


def main():
    parser = argparse.ArgumentParser(description="Cells of each level and unit, and the TAPS nearest the size target.")
    parser.add_argument("branch", help="synthesized netlist of tnc_branch")
    parser.add_argument("top", help="synthesized netlist of plumet_tnc, or - for the branch alone")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the areas")
    parser.add_argument("--taps", type=int, required=True, help="TAPS of these netlists")
    parser.add_argument("--probe", nargs=3, metavar=("TAPS", "BRANCH", "TOP"),
                        help="netlists of both levels synthesized at another TAPS")
    args = parser.parse_args()
    areas = read_areas(args.liberty)

    branch_units, branch = count_level(args.branch, "tnc_branch", areas)
    print_level(f"tnc_branch at TAPS = {args.taps}", branch_units, branch)
    if args.top == "-":
        return
    top_units, top = count_level(args.top, "plumet_tnc", areas)
    print_level(f"plumet_tnc at TAPS = {args.taps} (tnc_branch as a macro)", top_units, top)
    total = BRANCH_COPIES * branch["cells"] + top["cells"]
    print(f"all levels: {BRANCH_COPIES} x {branch['cells']} + {top['cells']} = {total} cells "
          f"({BRANCH_COPIES * branch['buffers'] + top['buffers']} abc buffers apart), target {TARGET}")

    if not args.probe:
        return
    # Cells grow close to linearly with TAPS (tap registers, regressor lines, tap store, solver state),
    # so two synthesized sizes give every other size by a straight line.
    probe_taps = int(args.probe[0])
    _, probe_branch = count_level(args.probe[1], "tnc_branch", areas)
    _, probe_top = count_level(args.probe[2], "plumet_tnc", areas)
    probe_total = BRANCH_COPIES * probe_branch["cells"] + probe_top["cells"]
    slope = (total - probe_total) / (args.taps - probe_taps)
    print(f"all levels at TAPS = {probe_taps}: {BRANCH_COPIES} x {probe_branch['cells']} + {probe_top['cells']} = {probe_total}")
    print(f"{'TAPS':>5} {'cells':>8} {'from target':>12}")
    best = None
    for taps in TAPS_RANGE:
        estimate = total + slope * (taps - args.taps)
        marker = "synthesized" if taps in (args.taps, probe_taps) else "interpolated"
        print(f"{taps:>5} {estimate:>8.0f} {estimate - TARGET:>+12.0f}  {marker}")
        if best is None or abs(estimate - TARGET) < abs(best[1] - TARGET):
            best = (taps, estimate)
    print(f"nearest to {TARGET}: TAPS = {best[0]} ({best[1]:.0f} cells)")


if __name__ == "__main__":
    main()
