#!/usr/bin/env python3
"""Share of SLVT cells in one level's own standard cells."""

import collections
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
        print("slvt share: FAIL")
        sys.exit(1)
    sys.exit(status)

LEVELS = ("lfa_lane", "lfa_packer", "oxpecker_lfa")
LIMIT = 25.0
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def fail(message):
    print(f"FAIL {message}")
    print("slvt share: FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in LEVELS:
        fail(f"usage: slvt_share.py {{{'|'.join(LEVELS)}}} ODB")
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

    # The level's own logic cells count. Partitions and SRAMs are blocks, and taps, fillers and decaps
    # carry no logic, so they are left out of both sides of the share.
    counts = collections.Counter()
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES:
            continue
        match = re.search(r"_ASAP7_75t_(\w+)$", master.getName())
        if match and match.group(1) in VT_NAMES:
            counts[VT_NAMES[match.group(1)]] += 1
        else:
            unknown.append(master.getName())
    if unknown:
        fail(f"{len(unknown)} cells have no threshold-voltage suffix, for example {sorted(set(unknown))[:3]}")
    total = sum(counts.values())
    if total == 0:
        fail(f"{path} holds no standard cells")

    share = 100.0 * counts["SLVT"] / total
    print(f"{level}: {total} cells, " + ", ".join(f"{name} {counts[name]}" for name in VT_NAMES.values()))
    print(f"{level}: SLVT {share:.2f}% of cells, the specification's limit {LIMIT:.0f}%")
    if share > LIMIT:
        fail(f"SLVT share {share:.2f}% is over {LIMIT:.0f}%")
    print("slvt share: PASS")


if __name__ == "__main__":
    main()
