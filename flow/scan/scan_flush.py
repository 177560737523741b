#!/usr/bin/env python3
"""Scan shift simulation of a placed level: shifts a pseudo-random stream through every chain and checks it at scan_out.

At the top the partitions' placed databases are given too, and each partition chain is checked from the top's own
scan_in port to its scan_out port.
"""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path("/opt/orfs/flow")
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
PERIOD_NS = 10
EXTRA_BITS = 64


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}")
    sys.exit(1)


def netlist_from_odb(odb, work):
    """A placed database written out as Verilog under its block's name, physical cells included.

    Every level's database is 3_place.odb, so the file name cannot come from the database's.
    """
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb.resolve()}\n"
                      f"set netlist {work.resolve()}/[[ord::get_db_block] getName].v\n"
                      "write_verilog $netlist\n"
                      "puts \"netlist $netlist\"\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True)
    written = re.search(r"^netlist (\S+)$", result.stdout, re.M)
    if result.returncode != 0 or not written or not Path(written[1]).exists():
        fail(f"openroad could not write a netlist of {odb}: {result.stdout[-400:]}{result.stderr[-400:]}")
    return Path(written[1])


def cell_models(netlists, work):
    """The kit's models, which are RVT only, repeated under every threshold voltage suffix that the netlists use.

    Each flop output gets 10 ps of delay. With zero-delay cells a flop behind a clock gate sees its clock a few
    delta cycles late and would take its neighbour's new value.
    """
    suffixes = set()
    for netlist in netlists:
        suffixes |= set(re.findall(r"_ASAP7_75t_(\w+?)\b", netlist.read_text()))
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + [CELL_MODELS / "empty.v"]
    text = "\n".join(path.read_text() for path in sources)
    text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
    primitives = "\n".join(re.findall(r"^primitive\b.*?^endprimitive", text, re.S | re.M))
    modules = re.sub(r"^primitive\b.*?^endprimitive", "", text, flags=re.S | re.M)
    models = work / "cells.v"
    with models.open("w") as out:
        out.write(primitives + "\n")
        for suffix in sorted(suffixes | {"R"}):
            out.write(modules.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}") + "\n")
    return models


def top_ports(netlist, top):
    """{name: (direction, width)} of the top module."""
    text = netlist.read_text()
    body = re.search(rf"^module {re.escape(top)}\b.*?^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{netlist} has no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(0), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
    return ports


def read_chains(specs):
    """{scan port index: (clock, length)} from the stitcher's chain files, each with its port offset."""
    chains = {}
    for spec in specs:
        path, _, offset = spec.partition(":")
        found = {}
        for line in Path(path).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            index, clock, length = line.split()[:3]
            port = int(index) + int(offset or 0)
            if port in chains:
                fail(f"scan port {port} has a chain in two records")
            chains[port] = found[port] = (clock, int(length))
        if not found:
            fail(f"{path} holds no chain")
        lengths = [length for _, length in found.values()]
        print(f"{path}: ports {min(found)} to {max(found)}, {len(found)} chains of {min(lengths)} to {max(lengths)} flops")
    return chains


def testbench(top, ports, chains, cycles, seed):
    """The bench and, per chain, the stimulus stream and the stream expected at scan_out."""
    width = ports["scan_in"][1]
    missing = sorted(set(range(width)) - chains.keys())
    if missing:
        fail(f"scan ports {missing} have no chain record")
    if max(chains) >= width:
        fail(f"chain records name scan port {max(chains)}, but {top} has {width}")
    clocks = sorted({clock for clock, _ in chains.values()})
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    for name, (direction, bits) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{bits - 1}:0] {name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append(f"  reg [{cycles - 1}:0] stimulus [0:{width - 1}];")
    lines.append(f"  reg [{cycles - 1}:0] expected [0:{width - 1}];")
    lines.append(f"  integer first [0:{width - 1}];")
    lines.append("  integer cycle, chain, errors;")
    lines.append("  initial begin")
    for name, (direction, _) in ports.items():
        if direction == "input":
            lines.append(f"    {name} = 0;")
    lines.append("    scan_en = 1;")
    for chain in range(width):
        _, length = chains[chain]
        bits = [generator.randint(0, 1) for _ in range(cycles)]
        # Every SDFH gives out QN, so a chain of odd length inverts.
        wanted = [bits[cycle - length + 1] ^ (length & 1) if cycle >= length - 1 else 0 for cycle in range(cycles)]
        as_hex = lambda stream: f"{cycles}'h{int(''.join(map(str, reversed(stream))), 2):x}"
        lines.append(f"    stimulus[{chain}] = {as_hex(bits)}; expected[{chain}] = {as_hex(wanted)}; first[{chain}] = {length - 1};")
    lines.append("    errors = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      for (chain = 0; chain < {width}; chain = chain + 1) scan_in[chain] = stimulus[chain][cycle];")
    lines.append(f"      #{PERIOD_NS / 2};")
    lines.append("      " + " ".join(f"{clock} = 1;" for clock in clocks))
    lines.append(f"      #{PERIOD_NS / 2};")
    lines.append("      " + " ".join(f"{clock} = 0;" for clock in clocks))
    lines.append(f"      for (chain = 0; chain < {width}; chain = chain + 1)")
    lines.append("        if (cycle >= first[chain] && scan_out[chain] !== expected[chain][cycle]) begin")
    lines.append("          if (errors < 20) $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain], expected[chain][cycle]);")
    lines.append("          errors = errors + 1;")
    lines.append("        end")
    lines.append("    end")
    lines.append(f"    if (errors == 0) $display(\"SCAN FLUSH PASS: {width} chains, {cycles} shifts\");")
    lines.append("    else $display(\"SCAN FLUSH FAIL: %0d mismatches\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--odb", action="append", default=[], help="placed database of the level, or of one of its partitions")
    parser.add_argument("--netlist", action="append", default=[], help="placed netlist, in place of a database")
    parser.add_argument("--chains", action="append", required=True, help="scan_chains.txt[:scan port of its chain 0 at this level]")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlists = [Path(path) for path in args.netlist] + [netlist_from_odb(Path(odb), work) for odb in args.odb]
    if not netlists:
        fail("no netlist or database given")
    top = next((netlist for netlist in netlists if re.search(rf"^module {re.escape(args.top)}\b", netlist.read_text(), re.M)), None)
    if top is None:
        fail(f"no netlist holds module {args.top}")

    ports = top_ports(top, args.top)
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    chains = read_chains(args.chains)
    longest = max(length for _, length in chains.values())
    bench = work / "scan_flush_tb.v"
    bench.write_text(testbench(args.top, ports, chains, longest + EXTRA_BITS, args.seed))

    models = cell_models(netlists, work)
    binary = work / "scan_flush.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_flush_tb", str(bench), str(models),
                       *map(str, netlists), *args.model]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode != 0 or errors:
        fail("iverilog: " + "\n".join(errors or result.stderr.splitlines()[-10:]))
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=3600)
    print(result.stdout, end="")
    if result.returncode != 0 or "SCAN FLUSH PASS" not in result.stdout:
        fail("the chains did not shift as stitched")


if __name__ == "__main__":
    main()
