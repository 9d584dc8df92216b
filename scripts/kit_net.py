#!/usr/bin/env python3
# One net under the kit's rules

import argparse
import os
import re
import subprocess
import sys

from kit_update import CAP_FACTORS, factor, flow_settings, scale_rules


# total capacitance of one net in a SPEF, in fF
def net_capacitance(path, name):
    with open(path) as spef:
        text = spef.read()
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(\w+)", text, re.M)
    scale = float(unit.group(1)) * {"FF": 1.0, "PF": 1000.0}[unit.group(2).upper()]
    mapped = re.search(rf"^(\*\d+)\s+{re.escape(name)}\s*$", text, re.M)
    key = mapped.group(1) if mapped else name
    match = re.search(rf"^\*D_NET\s+{re.escape(key)}\s+([\d.eE+-]+)", text, re.M)
    if not match:
        sys.exit(f"kit_net: {path} holds no net {name}")
    return float(match.group(1)) * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/tre_slice/final.odb")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--net")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()
    out = f"{args.kit}/net"
    os.makedirs(out, exist_ok=True)
    kit_dir = flow_settings(["kit_dir"])["kit_dir"][0]
    original = f"{kit_dir}/rcx_patterns.rules"

    # Write probe rules that double one layer's capacitance each. The
    # extraction is linear in the rules, so each probe less the original
    # gives that layer's share of the net.
    rules = ["original", original, "scaled", f"{args.kit}/rcx_patterns.rules"]
    for level in sorted(CAP_FACTORS):
        probe = f"{out}/probe_M{level}.rules"
        scale_rules(original, probe, lambda other, level=level: 2.0 if other == level else 1.0)
        rules += [f"probe_M{level}", probe]
    print(f"kit_net: wrote {len(CAP_FACTORS)} probe rules in {out}", flush=True)

    # extract the net with each set
    env = dict(os.environ, ODB=args.odb, RULES=" ".join(rules), OUT=out)
    if args.net:
        env["NET"] = args.net
    with open(f"{out}/kit_net.log", "w") as log:
        result = subprocess.run([args.openroad, "-no_init", "-exit", "scripts/kit_net.tcl"], env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith("kit_net: net "):
            print(line, flush=True)
    if result.returncode:
        sys.exit(f"kit_net: openroad failed, see {out}/kit_net.log")
    with open(f"{out}/net.txt") as handle:
        words = handle.read().split()
    name, lengths = words[0], dict(zip(words[1::2], map(float, words[2::2])))

    # share the net's capacitance out by layer
    before = net_capacitance(f"{out}/original.spef", name)
    after = net_capacitance(f"{out}/scaled.spef", name)
    rows = []
    expected = before
    for level in sorted(CAP_FACTORS):
        share = net_capacitance(f"{out}/probe_M{level}.spef", name) - before
        rows.append((f"M{level}", lengths.get(f"M{level}", 0.0), share, share * factor(level)))
        expected += share * (factor(level) - 1.0)
    lines = [f"net {name} of {args.odb}", "layer  wire um  before fF  after fF  change"]
    for layer, length, share, scaled in rows:
        change = f"{100 * (scaled / share - 1):+.1f}%" if share > 1e-6 else "-"
        lines.append(f"{layer:<5}  {length:7.2f}  {share:9.4f}  {scaled:8.4f}  {change}")
    rest = before - sum(row[2] for row in rows)
    lines.append(f"rest              {rest:9.4f}  {rest:8.4f}")
    lines.append(f"total            {before:9.4f}  {expected:8.4f}  {100 * (expected / before - 1):+.2f}% expected")
    lines.append(f"extracted with the scaled rules: {after:.4f} fF, {100 * (after / before - 1):+.2f}%")
    with open(f"{out}/kit_net.txt", "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"kit_net: {line}")

    # hold the scaled extraction to the layers' shares
    if abs(after - expected) > 0.005 * before:
        sys.exit(f"kit_net: FAIL, the scaled rules give {after:.4f} fF against {expected:.4f} fF from the layers")
    print(f"kit_net: PASS, {out}/kit_net.txt")


if __name__ == "__main__":
    main()
