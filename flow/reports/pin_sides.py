#!/usr/bin/env python3
"""Edge, layers and span of each port group in a level's abstract LEF."""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL {message}")
    print("pin sides: FAIL")
    sys.exit(1)


def read_pins(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.S | re.M)
    if not body:
        fail(f"{path} has no macro {macro}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1), re.M)
    if not size:
        fail(f"{macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        name, pin_text = match.groups()
        if re.search(r"^\s*USE (POWER|GROUND) ;", pin_text, re.M):
            continue
        shapes = []
        layer = None
        for line in pin_text.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                shapes.append((layer, x1, y1, x2, y2))
        if not shapes:
            fail(f"pin {name} has no shape")
        pins[name] = shapes
    if not pins:
        fail(f"{macro} has no signal pin")
    return width, height, pins


def edge_of(shapes, width, height):
    distances = {}
    for _, x1, y1, x2, y2 in shapes:
        for edge, distance in (("west", x1), ("east", width - x2), ("south", y1), ("north", height - y2)):
            distances[edge] = min(distances.get(edge, distance), distance)
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        fail(f"a pin lies {distances[edge]:.2f} um inside the nearest edge")
    return edge


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    bit = re.search(r"\[(\d+)\]$", name)
    if base in ("scan_in", "scan_out"):
        return "scan", int(bit.group(1))
    prefix = re.match(r"^(m\d_|eg_|apb_|l\d_|rd_|blk_|rel_|st_|cmd_|out_|raw_|seq_)", base)
    return (prefix.group(1) + "*" if prefix else base), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("macro")
    options = parser.parse_args()

    width, height, pins = read_pins(options.lef, options.macro)
    groups = defaultdict(lambda: {"counts": defaultdict(int), "layers": set(), "spans": defaultdict(list),
                                  "bits": defaultdict(list)})
    for name, shapes in pins.items():
        group, bit = group_of(name)
        edge = edge_of(shapes, width, height)
        entry = groups[group]
        entry["counts"][edge] += 1
        entry["layers"].update(shape[0] for shape in shapes)
        along = [coordinate for shape in shapes
                 for coordinate in ((shape[1], shape[3]) if edge in ("north", "south") else (shape[2], shape[4]))]
        entry["spans"][edge].extend(along)
        if bit is not None:
            entry["bits"][edge].append(bit)

    print(f"{options.macro}: {width:.3f} x {height:.3f} um, {len(pins)} signal pins")
    print(f"{'group':<16} {'pins':>5}  {'edge':<6} {'layers':<10} {'from (um)':>10} {'to (um)':>10}  bits")
    for group in sorted(groups):
        entry = groups[group]
        for edge in sorted(entry["spans"]):
            along = entry["spans"][edge]
            bits = entry["bits"][edge]
            bit_text = ""
            if bits:
                bit_text = f"{len(bits)} bits, {min(bits)} to {max(bits)}"
            count = entry["counts"][edge]
            print(f"{group:<16} {count:>5}  {edge:<6} {','.join(sorted(entry['layers'])):<10} "
                  f"{min(along):>10.3f} {max(along):>10.3f}  {bit_text}")
    print("pin sides: PASS")


if __name__ == "__main__":
    main()
