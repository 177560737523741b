#!/usr/bin/env python3
"""Utilization of a level at floorplan, as initialize_floorplan counts it."""

import os
import re
import subprocess
import sys

# Outside OpenROAD the script runs itself under openroad -python. A database that OpenROAD cannot read
# aborts it, so the verdict for that case is printed here.
try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        status = subprocess.run(command).returncode
    except OSError as error:
        status = f"not started ({error})"
    if status not in (0, 1):
        print(f"FAIL openroad stopped with status {status}")
        print("utilization: FAIL")
        sys.exit(1)
    sys.exit(status)

# the specification's starting utilization, in percent
TARGETS = {"lfa_lane": 53.0, "lfa_packer": 52.0, "oxpecker_lfa": None}
TOLERANCE = 1.0


def fail(message):
    print(f"FAIL {message}")
    print("utilization: FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in TARGETS:
        fail(f"usage: utilization.py {{{'|'.join(TARGETS)}}} FLOORPLAN_ODB")
    level, path = sys.argv[1], sys.argv[2]

    # database
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        fail(f"{path} cannot be read: {error}")
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{path} holds no design")
    if block.getName() != level:
        fail(f"{path} holds {block.getName()}, not {level}")

    # Every instance counts at its master's full size, as initialize_floorplan sums it. The figure is only
    # meaningful on the scan netlist, so a database that still has plain flops is refused.
    plain_flops = 0
    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
        if re.match(r"DFFHQN", master.getName()):
            plain_flops += 1
    if plain_flops:
        fail(f"{plain_flops} flops have no scan input, so this is not the scan netlist")

    # core area
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area <= 0:
        fail(f"{path} has no core rows")
    micron = block.getDbUnitsPerMicron()
    value = 100.0 * (cell_area + macro_area) / core_area
    print(f"{level}: cells {cell_area / micron ** 2:.1f} um2, macros {macro_area / micron ** 2:.1f} um2, "
          f"core {core.dx() / micron:.3f} x {core.dy() / micron:.3f} um")

    target = TARGETS[level]
    if target is None:
        print(f"{level}: utilization {value:.2f}%, no target at this level")
        print("utilization: PASS")
        return
    print(f"{level}: utilization {value:.2f}%, the specification's {target:.0f}% +- {TOLERANCE:.0f}")
    if abs(value - target) > TOLERANCE:
        fail(f"utilization {value:.2f}% is more than {TOLERANCE:.0f} point from {target:.0f}%")
    print("utilization: PASS")


if __name__ == "__main__":
    main()
