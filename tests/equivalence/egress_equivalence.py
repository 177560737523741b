#!/usr/bin/env python3
"""Proof that the egress in rtl/ behaves at its ports as the frozen egress of release 1.0 does.

Usage: tests/equivalence/egress_equivalence.py [--patch FILE] [--work DIR]
A patch is applied to a copy of rtl/lfa_egress.sv first, which is how the check is seen to fail.
"""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FROZEN = ROOT / "tests/cases/egress_frozen/lfa_egress.sv"
MITER = ROOT / "tests/equivalence/egress_miter.sv"


def fail(message):
    print(f"EGRESS EQUIVALENCE FAIL: {message}")
    sys.exit(1)


# The clock gates become load enables on the free-running clock, because the solver sees one clock. The
# gate itself is proved against its cell by the sign-off's equivalence check, not here.
GATE = re.compile(r"lfa_clock_gate\s+\w+\s*\((.*?)\);", re.S)


def gates_to_enables(text):
    enables = {}
    for body in GATE.findall(text):
        pins = dict((name, value.strip()) for name, value in re.findall(r"\.(\w+)\((.*?)\)(?=\s*,|\s*$)", body, re.S))
        if "enable" not in pins or "gated_clk" not in pins:
            fail(f"a clock gate without enable or gated_clk: {body.strip()}")
        enables[pins["gated_clk"]] = pins["enable"]
    text = GATE.sub("", text)
    for clock, enable in enables.items():
        pattern = rf"always_ff @\(posedge {re.escape(clock)}\) begin"
        text, count = re.subn(pattern, f"always_ff @(posedge clk) if ({enable}) begin", text)
        if count != 1:
            fail(f"{count} register blocks on gated clock {clock}, one expected")
    if not enables:
        fail("no clock gate found")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch")
    parser.add_argument("--work", default=str(ROOT / "build/egress_equivalence"))
    arguments = parser.parse_args()

    for tool in ("sby", "yosys", "yices-smt2", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    work = Path(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    present = ROOT / "rtl/lfa_egress.sv"
    if arguments.patch:
        patched = work / "patched"
        patched.mkdir()
        shutil.copytree(ROOT / "rtl", patched / "rtl")
        with open(arguments.patch) as patch_file:
            applied = subprocess.run(["patch", "-p1", "--batch", "--quiet"], cwd=patched, stdin=patch_file)
        if applied.returncode != 0:
            fail(f"{arguments.patch} does not apply")
        present = patched / "rtl/lfa_egress.sv"

    frozen_text = gates_to_enables(FROZEN.read_text())
    frozen_text, count = re.subn(r"\bmodule lfa_egress\b", "module lfa_egress_frozen", frozen_text)
    if count != 1:
        fail("the frozen module was not found")
    (work / "frozen.sv").write_text(frozen_text)
    (work / "present.sv").write_text(gates_to_enables(present.read_text()))

    # k-induction at the full width, with the reset in the first cycle only
    sby = f"""[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_slang lfa_pkg.sv frozen.sv present.sv egress_miter.sv --top egress_miter
prep -top egress_miter
async2sync
chformal -lower

[files]
{ROOT / "rtl/lfa_pkg.sv"}
{work / "frozen.sv"}
{work / "present.sv"}
{MITER}
"""
    (work / "egress.sby").write_text(sby)
    log = work / "sby.log"
    try:
        with open(log, "w") as output:
            finished = subprocess.run(["sby", "-f", "egress.sby"], cwd=work, stdout=output,
                                      stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"sby timed out (see {log})")
    status = (work / "egress" / "status").read_text().split() if (work / "egress" / "status").exists() else []
    if finished.returncode != 0 or status[:1] != ["PASS"]:
        fail(f"sby gave {' '.join(status) or 'no status'}, exit code {finished.returncode} (see {log})")
    print("EGRESS EQUIVALENCE PASS: eg_valid, eg_bytes, eg_last, out_credit and frame_done equal in every cycle, "
          "eg_data while eg_valid is high (k-induction, depth 6)")


if __name__ == "__main__":
    main()
