#!/usr/bin/env python3
# Threshold-voltage share of a netlist

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    args = parser.parse_args()

    # count kit cell instances by flavour
    cell_line = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL|SRAM)\s+\\?\S+\s*\(")
    counts = Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = cell_line.match(line)
            if not match:
                continue
            cell, flavour = match.groups()
            if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            counts[FLAVOURS[flavour]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: no kit cells found in {args.netlist}")
        return 1

    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"vt_share: {name:5s} {counts[name]:8d} {100.0 * counts[name] / total:6.2f}%")
    slvt_pct = 100.0 * counts["SLVT"] / total
    print(f"vt_share: {total} cells, SLVT {slvt_pct:.2f}% (limit {args.max_slvt_pct}%)")
    if slvt_pct > args.max_slvt_pct:
        print("vt_share: FAIL")
        return 1
    print("vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
