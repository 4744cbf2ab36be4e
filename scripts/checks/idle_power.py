#!/usr/bin/env python3
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")


def fail(message):
    print(f"FAIL idle_power: {message}")
    sys.exit(1)


def normalize(name):
    return name.replace("\\", "").replace(".", "/").strip()


# NETLIST
# Registers keep their RTL names in the instance name, with the Yosys cell
# type appended. Flops of the kit drive QN alone, so their duty is inverted.
def read_netlist(path):
    targets = {}
    inputs = {}
    counts = {"flops": 0, "gates": 0}
    module_done = False
    instance = None
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if not module_done:
            match = PORT.match(line)
            if match:
                msb, lsb, name = match.groups()
                if msb is None:
                    inputs[name] = f"port {name}"
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        inputs[f"{name}[{bit}]"] = f"port {name}[{bit}]"
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            module_done = True
            cell, name = match.groups()
            name = name.lstrip("\\")
            instance = None
            if SEQUENTIAL.match(cell):
                counts["flops"] += 1
                instance = ("flop", name)
            elif cell.startswith("ICG"):
                counts["gates"] += 1
                instance = ("gate", name)
        if instance and (".QN(" in line or ".Q(" in line or ".GCLK(" in line):
            kind, name = instance
            if kind == "gate" and ".GCLK(" in line:
                targets[normalize(name + "/GCLK")] = (f"pin {name}/GCLK", False)
            elif kind == "flop" and ".QN(" in line:
                targets[normalize(YOSYS_SUFFIX.sub("", name))] = (f"pin {name}/QN", True)
            elif kind == "flop" and ".Q(" in line:
                targets[normalize(YOSYS_SUFFIX.sub("", name))] = (f"pin {name}/Q", False)
    if counts["flops"] == 0:
        fail(f"{path} has no flops")
    return targets, inputs, counts


# VCD
# Each bit keeps its toggle count and its high time up to its last toggle.
# A snapshot at each window edge gives the window by difference.
class Bit:
    __slots__ = ("value", "toggles", "high", "rise")

    def __init__(self):
        self.value = 0
        self.toggles = 0
        self.high = 0
        self.rise = 0


def high_at(bit, time):
    return bit.high + (time - bit.rise if bit.value else 0)


# UNPACKED ARRAYS
# The simulator dumps each element of an unpacked array NAME [N] apart, as
# NAME[e] [W-1:0]. Synthesis keeps the elements apart as NAME[e][b], or
# flattens the array in one of two ways, seen in Yosys's word-level netlists
# of the register-transfer level:
# - an array written at a variable index becomes one vector NAME[0 .. N*W-1]
#   with element 0 in the most significant bits, as a packed [0:N-1][W-1:0]
#   array (slot_q of anvil_pe: slot 7's dest0 is slot_q[9:0], slot 0's is
#   slot_q[425:416]);
# - an array inferred as a memory becomes NAME[0][0 .. N*W-1], word e at
#   bits e*W (entry_q of anvil_pe_input_buffer: element 1 at [87:44]).
# Every array of the register-transfer level is declared with the [N] form. A
# flattened name stands in only where synthesis did not keep the elements
# apart.
ELEMENT = re.compile(r"^(.*)\[(\d+)\]$")


def add_flattened(arrays, wanted, by_id):
    for base, elements in arrays.items():
        count = len(elements)
        if sorted(elements) != list(range(count)):
            continue
        widths = {width for _, width in elements.values()}
        if len(widths) != 1:
            continue
        width = widths.pop()
        if any(normalize(f"{base}[{index}][{bit}]") in wanted
               for index in range(1, count) for bit in range(width)):
            continue
        memory = any(normalize(f"{base}[0][{bit}]") in wanted for bit in range(width, count * width))
        for index, (code, _) in elements.items():
            if memory:
                flat = [f"{base}[0][{index * width + bit}]" for bit in range(width - 1, -1, -1)]
            else:
                flat = [f"{base}[{(count - 1 - index) * width + bit}]" for bit in range(width - 1, -1, -1)]
            keep = [wanted.get(normalize(name)) for name in flat]
            if any(keep):
                by_id.setdefault(code, []).append(([Bit() for _ in flat], keep))


def read_vcd(path, wanted, edges):
    scope = []
    by_id = {}
    arrays = {}
    timescale_ps = None
    snapshots = {}
    pending = sorted(set(edges))
    time = 0
    end_time = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    for line in handle:
        if line.startswith("$enddefinitions"):
            break
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip()
            if text not in ("1ps", "1 ps"):
                fail(f"{path} has timescale {text}, expected 1ps")
            timescale_ps = 1
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width = int(words[2])
            code = words[3]
            name = words[4]
            path_name = "/".join(scope + [name])
            rest = words[5] if len(words) > 6 else ""
            match = re.match(r"\[(-?\d+):(-?\d+)\]", rest)
            if width == 1 and not match:
                names = [path_name]
            elif match:
                msb, lsb = int(match.group(1)), int(match.group(2))
                step = -1 if msb >= lsb else 1
                names = [f"{path_name}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                names = [f"{path_name}[{index}]" for index in range(width - 1, -1, -1)]
            keep = [wanted.get(normalize(name)) for name in names]
            if any(keep):
                entry = by_id.setdefault(code, [])
                entry.append(([Bit() for _ in names], keep))
            element = ELEMENT.match(path_name)
            if element and match and int(match.group(2)) == 0 and int(match.group(1)) == width - 1:
                array = arrays.setdefault(element.group(1), {})
                array[int(element.group(2))] = (code, width)
    add_flattened(arrays, wanted, by_id)
    if timescale_ps is None:
        fail(f"{path} has no timescale")
    if not by_id:
        fail(f"no signal of {path} matches the netlist")

    def snapshot(at):
        table = {}
        for entries in by_id.values():
            for bits, keep in entries:
                for bit, key in zip(bits, keep):
                    if key:
                        table[key] = (bit.toggles, high_at(bit, at))
        return table

    def change(code, text):
        entries = by_id.get(code)
        if entries is None:
            return
        for bits, keep in entries:
            width = len(bits)
            if len(text) < width:
                pad = text[0] if text[0] in "xz" else "0"
                text = pad * (width - len(text)) + text
            for bit, character in zip(bits, text[-width:]):
                value = 1 if character == "1" else 0
                if value != bit.value:
                    bit.toggles += 1
                    if value:
                        bit.rise = time
                    else:
                        bit.high += time - bit.rise
                    bit.value = value

    first = True
    for line in handle:
        character = line[0]
        if character == "#":
            new_time = int(line[1:])
            while pending and pending[0] <= new_time:
                edge = pending.pop(0)
                snapshots[edge] = snapshot(edge)
            time = new_time
            end_time = time
            first = False
        elif character in "01xzXZ":
            change(line[1:].strip(), character.lower())
        elif character == "b":
            value, code = line[1:].split()
            change(code, value.lower())
        elif character == "$" or character in "\n":
            continue
    if first or end_time is None:
        fail(f"{path} holds no value changes")
    for edge in pending:
        fail(f"{path} ends at {end_time} ps, before the window edge at {edge} ps")
    return snapshots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--window", action="append", required=True, help="NAME FROM_NS TO_NS", nargs=3)
    parser.add_argument("--level", action="append", required=True, nargs=3, help="NAME NETLIST VCD_SCOPE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-share", type=float, default=0.9)
    args = parser.parse_args()

    windows = [(name, round(float(start) * 1000), round(float(end) * 1000)) for name, start, end in args.window]
    wanted = {}
    levels = []
    netlists = {}
    for name, netlist, scope in args.level:
        if netlist not in netlists:
            netlists[netlist] = read_netlist(netlist)
        targets, inputs, counts = netlists[netlist]
        scope = normalize(scope)
        for key, target in targets.items():
            wanted[f"{scope}/{key}"] = (name,) + target
        for key, target in inputs.items():
            wanted[f"{scope}/{key}"] = (name, target, False)
        levels.append((name, targets, inputs, counts))

    edges = [edge for _, start, end in windows for edge in (start, end)]
    snapshots = read_vcd(args.vcd, wanted, edges)

    # ACTIVITY FILES
    # One line a pin or port: density in transitions per ns, and duty.
    for name, targets, inputs, counts in levels:
        for window, start, end in windows:
            duration = end - start
            first = snapshots[start]
            last = snapshots[end]
            lines = []
            flops = gates = ports = 0
            for key in last:
                if key[0] != name:
                    continue
                _, target, inverted = key
                toggles = last[key][0] - first[key][0]
                high = last[key][1] - first[key][1]
                duty = high / duration
                if inverted:
                    duty = 1.0 - duty
                lines.append(f"{target} {toggles / (duration / 1000.0):.6g} {duty:.6g}\n")
                if target.endswith("/GCLK"):
                    gates += 1
                elif target.startswith("port"):
                    ports += 1
                else:
                    flops += 1
            path = f"{args.out}/{name}_{window}.activity"
            with open(path, "w") as handle:
                handle.writelines(sorted(lines))
            share = flops / counts["flops"]
            print(f"{name} {window}: {flops} of {counts['flops']} flops, {gates} of {counts['gates']} clock gates "
                  f"and {ports} of {len(inputs)} input bits annotated over {duration / 1000.0:.1f} ns")
            if share < args.min_share:
                missing = [key for key in targets if (name,) + targets[key] not in last][:5]
                fail(f"{name} {window}: only {share:.1%} of the flops found in the VCD, for example {missing}")
            if counts["gates"] and gates < counts["gates"]:
                fail(f"{name} {window}: {counts['gates'] - gates} clock gates not found in the VCD")


if __name__ == "__main__":
    main()
