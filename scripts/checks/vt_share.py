#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT = 25.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*" + IDENTIFIER + r"\s+(?:#\s*\(.*?\)\s*)?" + IDENTIFIER + r"\s*\(", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "parameter", "localparam", "tri"}


def fail(message):
    print(f"FAIL vt_share: {message}")
    sys.exit(1)


def read_modules(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")

    # COMMENTS AND ATTRIBUTES
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # INSTANCES PER MODULE
    modules = {}
    for match in re.finditer(r"\bmodule\s+" + IDENTIFIER + r"(.*?)\bendmodule\b", text, re.S):
        masters = Counter()
        for statement in match.group(2).split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                masters[found.group(1)] += 1
        modules[match.group(1)] = masters
    return modules


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: vt_share.py NETLIST [TOP]")
    modules = read_modules(sys.argv[1])
    if not modules:
        fail(f"no module in {sys.argv[1]}")

    if len(sys.argv) == 3:
        top = sys.argv[2]
    else:
        children = {master for masters in modules.values() for master in masters}
        roots = [name for name in modules if name not in children]
        if len(roots) != 1:
            fail(f"cannot tell the top among {', '.join(roots) or 'no module'}; name it")
        top = roots[0]
    if top not in modules:
        fail(f"no module {top}")

    # FLATTEN
    # Only the level's own cells are counted, so hardened blocks and macros are left out.
    cells = Counter()
    others = Counter()

    def expand(name, copies):
        for master, count in modules[name].items():
            if master in modules:
                expand(master, copies * count)
            elif CELL.search(master):
                cells[master] += copies * count
            else:
                others[master] += copies * count

    expand(top, 1)

    flavours = Counter()
    physical = 0
    for master, count in cells.items():
        if PHYSICAL.match(master):
            physical += count
        else:
            flavours[CELL.search(master).group(1)] += count
    total = sum(flavours.values())
    if total == 0:
        fail(f"no standard cell under {top}")

    print(f"{'vt':6} {'cells':>8} {'share':>7}")
    for flavour in ("R", "L", "SL", "SRAM"):
        if flavours[flavour]:
            print(f"{flavour:6} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:6.2f}%")
    if physical:
        print(f"not counted: {physical} tap, filler and decap cells")
    for master, count in sorted(others.items()):
        print(f"not counted: {count} x {master}")

    share = 100.0 * flavours["SL"] / total
    summary = f"{top} SLVT {flavours['SL']} of {total} cells ({share:.2f}%), limit {LIMIT:.0f}%"
    if share > LIMIT:
        print(f"FAIL vt_share: {summary}")
        sys.exit(1)
    print(f"PASS vt_share: {summary}")


if __name__ == "__main__":
    main()
