#!/usr/bin/env python3
"""Cell count and threshold voltage share."""

import argparse
import glob
import os
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "parameter", "localparam", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
FLAVORS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"),
           ("_ASAP7_75t_R", "RVT"), ("_ASAP7_75t_SRAM", "SRAM"))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1), Counter())
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                current[match.group(1)] += 1
    return modules


def read_areas(platform, extra_lefs):
    areas = {}
    for lef in glob.glob(os.path.join(platform, "lef", "*.lef")) + extra_lefs:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    areas[name] = float(words[1]) * float(words[3])
                    name = None
    return areas


def flatten(modules, top, cache):
    if top in cache:
        return cache[top]
    total = Counter()
    for cell, count in modules[top].items():
        if cell in modules:
            for leaf, leaf_count in flatten(modules, cell, cache).items():
                total[leaf] += leaf_count * count
        else:
            total[cell] += count
    cache[top] = total
    return total


def flavor(cell):
    for suffix, name in FLAVORS:
        if cell.endswith(suffix):
            return name
    return "macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-slvt", type=float, default=28.0,
                        help="largest SLVT share of standard cells in percent")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of a hardened block")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    print(f"cell_report: reading {args.netlist}")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"cell_report: FAIL, no module {args.top} in {args.netlist}")
    cells = flatten(modules, args.top, {})
    areas = read_areas(args.platform, args.lef)
    unknown = sorted(cell for cell in cells if flavor(cell) != "macro" and cell not in areas)
    if unknown:
        sys.exit(f"cell_report: FAIL, no LEF size for {' '.join(unknown[:5])}")

    # Sum standard cells by flavor, macros apart
    by_flavor = Counter()
    area_by_flavor = Counter()
    macros = Counter()
    flops = 0
    for cell, count in cells.items():
        if PHYSICAL.match(cell):
            continue
        kind = flavor(cell)
        if kind == "macro":
            macros[cell] += count
            continue
        by_flavor[kind] += count
        area_by_flavor[kind] += count * areas[cell]
        if re.match(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)", cell):
            flops += count
    standard = sum(by_flavor.values())
    if standard == 0:
        sys.exit("cell_report: FAIL, no standard cells found")

    # Report
    area = sum(area_by_flavor.values())
    print(f"{'flavor':8} {'cells':>8} {'share':>7} {'area_um2':>10}")
    for kind in ("LVT", "RVT", "SLVT", "SRAM"):
        if by_flavor[kind]:
            print(f"{kind:8} {by_flavor[kind]:8d} {100.0 * by_flavor[kind] / standard:6.1f}% "
                  f"{area_by_flavor[kind]:10.1f}")
    print(f"{'total':8} {standard:8d} {100.0:6.1f}% {area:10.1f}")
    print(f"flip-flops {flops}")
    for cell, count in sorted(macros.items()):
        macro_area = areas.get(cell, 0.0)
        print(f"macro {cell} x{count} ({macro_area:.1f} um2 each)")
    share = 100.0 * by_flavor["SLVT"] / standard
    print(f"slvt_share_pct {share:.1f}")
    print(f"cell_area_um2 {area:.1f}")
    if share > args.max_slvt:
        print(f"cell_report: FAIL, SLVT share {share:.1f}% over {args.max_slvt:.0f}%")
        return 1
    print(f"cell_report: PASS, SLVT share {share:.1f}% within {args.max_slvt:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
