#!/usr/bin/env python3
# Kit update for the release

import argparse
import fnmatch
import glob
import gzip
import os
import re
import subprocess
import sys

# wire capacitance factors of the release, by metal level
CAP_FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

# The platform's averages for signal and clock wires span every layer, and
# take the larger of the two factors.
AVERAGE_FACTOR = max(CAP_FACTORS.values())

LIB_TAGS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def flow_settings(names):
    script = "source flow/settings.tcl\n" + "".join(f"puts [join ${name} \\t]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(zip(names, (line.split("\t") for line in result.stdout.splitlines())))


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def factor(level):
    return CAP_FACTORS.get(level, 1.0)


# Read every cell's size and the text of its pins and obstructions from
# the kit's cell LEFs. Two cells with the same text, threshold implants
# aside, share a footprint.
def read_lef_cells(kit_dir):
    cells = {}
    for path in sorted(glob.glob(f"{kit_dir}/lef/asap7sc7p5t_28_*_1x_*.lef")):
        flavour = re.search(r"_28_([A-Z]+)_1x_", path).group(1)
        name = None
        shapes = []
        layer = ""
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    shapes = []
                    layer = ""
                elif words[:1] == ["SIZE"] and name:
                    cells[name] = {"flavour": flavour, "width": float(words[1])}
                elif words[:1] == ["END"] and words[1:2] == [name]:
                    cells[name]["shapes"] = "\n".join(shapes)
                    name = None
                elif name and cells.get(name) and words:
                    if words[0] == "LAYER":
                        layer = words[1]
                    if words[0] not in ("FOREIGN", "ORIGIN") and not layer.endswith(("VTN", "VTP")):
                        shapes.append(" ".join(words))
    return cells


# Read pins, directions and output functions from the typical Liberty of
# one flavour. The kit writes one statement a line, which this relies on.
def read_liberty_cells(kit_dir, flavour):
    cells = {}
    for path in sorted(glob.glob(f"{kit_dir}/lib/NLDM/asap7sc7p5t_*_{LIB_TAGS[flavour]}_TT_nldm_*.lib*")):
        cell = pin = None
        with open_text(path) as liberty:
            for line in liberty:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "area": 0.0})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {})
                    continue
                match = re.match(r"area\s*:\s*([\d.eE+-]+)", line)
                if match and pin is None:
                    cell["area"] = float(match.group(1))
                    continue
                match = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if match and pin is not None:
                    pin.setdefault(match.group(1), match.group(2).replace(" ", ""))
    return cells


# Derive the banned cells and a twin for each. A SLVT scan flop takes the
# same flop in the flow's first flavour, then in the others. An xp33 cell
# takes a cell of its own flavour with the same pins and functions, first
# one that the flow itself allows, then one of the same width, then the
# smallest.
def banned_cells(kit_dir, flavours, flow_dont_use):
    lef = read_lef_cells(kit_dir)
    banned = sorted(name for name, cell in lef.items()
                    if "xp33" in name or (cell["flavour"] == "SL" and name.startswith("SDF")))
    liberty = {}
    twins = {}
    for name in banned:
        cell = lef[name]
        candidates = []
        if name.startswith("SDF"):
            for vt in flavours:
                other = re.sub(r"_SL$", f"_{vt}", name)
                if other in lef and other not in banned and lef[other]["width"] == cell["width"]:
                    candidates.append(other)
        else:
            if cell["flavour"] not in liberty:
                liberty[cell["flavour"]] = read_liberty_cells(kit_dir, cell["flavour"])
            library = liberty[cell["flavour"]]
            if name in library:
                pins = library[name]["pins"]
                for other, data in library.items():
                    if other == name or other in banned or other not in lef or data["pins"] != pins:
                        continue
                    barred = any(fnmatch.fnmatchcase(other, pattern) for pattern in flow_dont_use)
                    wider = lef[other]["width"] != cell["width"]
                    candidates.append((barred, wider, data["area"], other))
                candidates = [entry[-1] for entry in sorted(candidates)]
        twins[name] = candidates[0] if candidates else ""
    same = {name for name in banned if twins[name] and lef[twins[name]]["shapes"] == cell_shapes(lef, name)}
    return banned, twins, same


def cell_shapes(lef, name):
    return lef[name]["shapes"]


# Scale the capacitance columns of the extraction rules. Rows under a
# RESOVER pattern hold widths and resistance only, and stay as they are.
def scale_rules(source, target, factor=factor):
    totals = {}
    level = None
    resistance_only = False
    lines = []
    with open(source) as rules:
        for line in rules:
            match = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
            if match:
                level = int(match.group(1))
                resistance_only = match.group(2) == "RESOVER"
                lines.append(line)
                continue
            words = line.split()
            if level is None or resistance_only or len(words) != 4 or not re.match(r"^[\d.]", words[0]):
                lines.append(line)
                continue
            values = [float(word) for word in words]
            before = values[1] + values[2]
            scaled = [values[0], values[1] * factor(level), values[2] * factor(level), values[3]]
            entry = totals.setdefault(level, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += before
            entry[2] += scaled[1] + scaled[2]
            lines.append(" ".join([words[0], f"{scaled[1]:.6g}", f"{scaled[2]:.6g}", words[3]]) + "\n")
    with open(target, "w") as rules:
        rules.writelines(lines)
    return totals


# scale the layer capacitance of the platform's wire estimates
def scale_layer_rc(source, target):
    table = []
    lines = ["# Generated by scripts/kit_update.py from the platform's setRC.tcl\n"]
    with open(source) as setrc:
        for line in setrc:
            match = re.match(r"(set_layer_rc -layer M(\d+) .*-capacitance )(\S+)(.*)", line)
            if match:
                level = int(match.group(2))
                before = float(match.group(3))
                after = before * factor(level)
                table.append((f"M{level}", before, after))
                line = f"{match.group(1)}{after:.6g}{match.group(4)}\n"
            match = re.match(r"(set_wire_rc -(signal|clock) .*-capacitance )(\S+)(.*)", line)
            if match:
                before = float(match.group(3))
                after = before * AVERAGE_FACTOR
                table.append((f"{match.group(2)} average", before, after))
                line = f"{match.group(1)}{after:.6g}{match.group(4)}\n"
            lines.append(line)
    with open(target, "w") as setrc:
        setrc.writelines(lines)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    flow = flow_settings(["kit_dir", "vt_flavours", "dont_use"])
    kit_dir = flow["kit_dir"][0]
    report = []

    def say(text):
        print(f"kit_update: {text}", flush=True)
        report.append(text)

    # bar cells
    banned, twins, same = banned_cells(kit_dir, flow["vt_flavours"], flow["dont_use"])
    say(f"{len(banned)} cells barred from {kit_dir}: "
        f"{sum('xp33' in name for name in banned)} xp33 cells, {sum(name.startswith('SDF') for name in banned)} SLVT scan flops")
    lonely = [name for name in banned if not twins[name]]
    for name in banned:
        if twins[name]:
            say(f"barred {name}, twin {twins[name]}{', same footprint' if name in same else ''}")
    if lonely:
        families = sorted({name.rsplit("_", 1)[0] for name in lonely})
        say(f"{len(lonely)} barred cells, in every flavour, have no twin of the same function: {' '.join(families)}")
    with open(f"{args.out}/banned_cells.txt", "w") as listing:
        listing.write("# Generated by scripts/kit_update.py: barred cell, its twin, same footprint\n")
        for name in banned:
            listing.write(f"{name} {twins[name] or '-'} {'yes' if name in same else 'no'}\n")

    # scale the extraction rules
    rules = f"{args.out}/rcx_patterns.rules"
    totals = scale_rules(f"{kit_dir}/rcx_patterns.rules", rules)
    say(f"wrote {rules}")
    say("extraction rules, coupling and fringe capacitance summed over each layer's patterns:")
    for level in sorted(totals):
        rows, before, after = totals[level]
        if not before:
            continue
        ratio = after / before if before else 1.0
        say(f"  M{level}: {rows} rows, {before:.6g} before, {after:.6g} after, {100 * (ratio - 1):+.1f}%")
        expected = factor(level)
        if before and abs(ratio - expected) > 1e-4:
            sys.exit(f"kit_update: M{level} rules scaled by {ratio:.5f}, not {expected}")

    # scale the layer RC
    setrc = f"{args.out}/setRC.tcl"
    table = scale_layer_rc(f"{kit_dir}/setRC.tcl", setrc)
    say(f"wrote {setrc}")
    say("layer capacitance of the wire estimates, fF/um:")
    for layer, before, after in table:
        say(f"  {layer}: {before:.6g} before, {after:.6g} after, {100 * (after / before - 1):+.1f}%")

    # settings for the ECO stages
    with open(f"{args.out}/kit.tcl", "w") as settings:
        settings.write("# Generated by scripts/kit_update.py\n")
        settings.write(f"set kit_banned {{{' '.join(banned)}}}\n")
        settings.write(f"set kit_twins {{{' '.join(f'{name} {twins[name]}' for name in banned if twins[name])}}}\n")
        settings.write(f"set kit_same_footprint {{{' '.join(sorted(same))}}}\n")
        settings.write(f"set kit_rules {rules}\n")
        settings.write(f"set kit_corner_rules {{SS {rules} TT {rules} FF {rules}}}\n")
        settings.write(f"set kit_setrc {setrc}\n")
    with open(f"{args.out}/kit_update.txt", "w") as listing:
        listing.write("\n".join(report) + "\n")
    say(f"wrote {args.out}/kit.tcl and {args.out}/kit_update.txt")


if __name__ == "__main__":
    main()
