#!/usr/bin/env python3
# Barred cells in netlists

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # read the release's list
    listing = f"{args.kit}/banned_cells.txt"
    if not os.path.exists(listing):
        sys.exit(f"banned_cells: FAIL, {listing} does not exist; run make kit")
    with open(listing) as handle:
        banned = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    if not banned:
        sys.exit(f"banned_cells: FAIL, {listing} bars no cell")
    print(f"banned_cells: {len(banned)} cells barred by {listing}")

    # count the barred instances of each netlist
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    total = 0
    missing = []
    for path in args.netlists:
        if not os.path.exists(path):
            missing.append(path)
            print(f"banned_cells: {path} does not exist")
            continue
        found = 0
        cells = 0
        with open(path) as netlist:
            for line in netlist:
                match = instance.match(line)
                if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                    continue
                cells += 1
                if match.group(1) in banned:
                    found += 1
                    print(f"banned_cells: {path}: {match.group(2)} is {match.group(1)}")
        print(f"banned_cells: {path}: {found} barred of {cells} instances")
        total += found
    print(f"banned_cells: {total} barred cells in {len(args.netlists) - len(missing)} netlists")
    if missing:
        sys.exit(f"banned_cells: FAIL, {len(missing)} netlists missing")
    if total:
        sys.exit(f"banned_cells: FAIL, {total} barred cells")
    print("banned_cells: PASS")


if __name__ == "__main__":
    main()
