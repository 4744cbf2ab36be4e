#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    print("usage: scan_netlists.py NETLIST OUT_DIR")
    sys.exit(1)
source, out = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

# SCAN FLOPS
flops = list(re.finditer(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))
if len(flops) < 2:
    print(f"no scan flops in {source}")
    sys.exit(1)


def rewrite(flop, pin, value, name):
    body = flop.group(0)
    changed = re.sub(r"\.%s\((.*?)\)" % pin, f".{pin}({value})", body, count=1, flags=re.S)
    if changed == body:
        print(f"{flop.group(1)} has no connected {pin}")
        sys.exit(1)
    with open(f"{out}/{name}.v", "w") as handle:
        handle.write(text[:flop.start()] + changed + text[flop.end():])
    print(f"{name}.v: {pin} of {flop.group(1)} is now {value or 'open'}")


# CUT LINK
# The middle flop in file order loses its scan input, so its chain breaks.
rewrite(flops[len(flops) // 2], "SI", "", "cut_link")

# SCAN ENABLE LOW
# A later flop keeps its chain link but loads D in shift, which only the
# simulation can see.
rewrite(flops[3 * len(flops) // 4], "SE", "1'b0", "scan_enable_low")
