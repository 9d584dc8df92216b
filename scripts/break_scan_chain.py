# Scan chain break

import re
import sys

FLOP = re.compile(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def main():
    if len(sys.argv) != 3:
        print("usage: break_scan_chain.py NETLIST COPY")
        return 1
    source, copy = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # pick the middle scan flop
    flops = list(FLOP.finditer(text))
    if not flops:
        print(f"break_scan_chain: no scan flop in {source}")
        return 1
    flop = flops[len(flops) // 2]

    # Tie its scan enable low, so that it takes D in shift. The chain then
    # still traces, and only the simulation can see the break.
    body = flop.group(2)
    broken, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", body)
    if count != 1:
        print(f"break_scan_chain: {flop.group(1).strip()} has {count} SE pins")
        return 1
    start, end = flop.span(2)
    with open(copy, "w") as handle:
        handle.write(text[:start] + broken + text[end:])
    print(f"break_scan_chain: tied SE of {flop.group(1).strip()} low in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
