#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
PERIOD_NS = 10
MARKER = "1111111100000000"
CHAIN_LINE = re.compile(r"^chain (\d+) flops (\d+) inverters (\d+) blocks (\S+) end (\S+)$")


def stop(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def run(command, log, environment=None):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
    if status:
        print("".join(Path(log).read_text().splitlines(keepends=True)[-20:]), end="")
        stop(f"{Path(command[0]).name} exited with {status}, see {log}")


def trace(database, folder, name):
    chains_file = folder / f"{name}_chains.txt"
    netlist = folder / f"{name}.v"
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_CHAINS=str(chains_file), SCAN_NETLIST=str(netlist))
    run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "scan_chains.tcl")],
        folder / f"{name}_trace.log", environment)
    chains = []
    flops = None
    for line in chains_file.read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            index, count, inverters, blocks, end = match.groups()
            blocks = [] if blocks == "-" else [tuple(item.rsplit(":", 1)) for item in blocks.split(",")]
            chains.append({"index": int(index), "flops": int(count), "inverters": int(inverters), "blocks": blocks, "end": end})
        elif re.match(r"^flops \d+$", line):
            flops = int(line.split()[1])
        else:
            stop(f"{chains_file}: unparsed line: {line}")
    if flops is None or not chains:
        stop(f"{chains_file}: incomplete")
    return chains, flops, netlist


def cell_models(folder):
    commands = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group, date in LIBRARY_GROUPS.items():
            found = sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{date}.lib*"))
            if not found:
                stop(f"no {group} {flavour} liberty in {KIT}")
            # the clock gates have only a state table, which yosys cannot read
            option = "-ignore_miss_func " if group == "SEQ" else ""
            commands.append(f"read_liberty {option}{found[0]}")
    models = folder / "cells.v"
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], folder / "cells.log")
    return models


def clock_gate_models(netlists, folder):
    names = set()
    for netlist in netlists:
        names.update(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    models = folder / "clock_gates.v"
    text = ""
    for name in sorted(names):
        text += f"""module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

"""
    models.write_text(text)
    return models


def ports(netlist):
    found = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+);", netlist.read_text(), re.M):
        found[name] = direction
    return found


def pattern(chain, cycles):
    base = "".join("0011"[(step + chain) % 4] for step in range(cycles))
    start = 8 + 24 * chain
    return base[:start] + MARKER + base[start + len(MARKER):cycles]


def testbench(folder, module, module_ports, chains, cycles):
    connections = []
    for name, direction in module_ports.items():
        if name in ("clk", "apb_clk"):
            connections.append(f".{name}(clk)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
    lines = [pattern(chain, cycles) for chain in range(chains)]
    (folder / "pattern.mem").write_text("".join("".join(line[step] for line in reversed(lines)) + "\n" for step in range(cycles)))
    source = folder / "scan_shift_tb.sv"
    source.write_text(f"""`timescale 1ns / 1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  logic clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] shifted_in [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  {module} dut ({", ".join(connections)});

  always #{PERIOD_NS / 2} clk = ~clk;

  initial begin
    $readmemb("{folder / 'pattern.mem'}", shifted_in);
    for (int step = 0; step < CYCLES; step++) begin
      @(negedge clk);
      seen[step] = scan_out;
      scan_in = shifted_in[step];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("out %0d ", chain);
      for (int step = 0; step < CYCLES; step++) $write("%b", seen[step][chain]);
      $write("\\n");
    end
    $finish;
  end
endmodule
""")
    return source


# delays and polarities at which scan_out repeats the shifted pattern, marker included
def arrivals(sent, seen):
    cycles = len(sent)
    inverted = sent.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(cycles - sent.find(MARKER) - len(MARKER) + 1):
        for polarity, source in (("not inverted", sent), ("inverted", inverted)):
            if seen[delay:] == source[:cycles - delay]:
                found.append((delay, polarity))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, type=Path)
    parser.add_argument("--tile-db", type=Path)
    parser.add_argument("--patch", type=Path, help="sed script applied to a copy of the netlist")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for database in (arguments.db, arguments.tile_db):
        if database and not database.is_file():
            stop(f"{database} does not exist")

    # chains and netlists from the databases
    chains, level_flops, netlist = trace(arguments.db.resolve(), folder, "level")
    module = re.search(r"^module (\w+)", netlist.read_text(), re.M).group(1)
    netlists = [netlist]
    tile_lengths = {}
    if any(chain["blocks"] for chain in chains):
        if not arguments.tile_db:
            stop("the chains pass hardened tiles: give --tile-db")
        tile_chains, _, tile_netlist = trace(arguments.tile_db.resolve(), folder, "tile")
        tile_lengths = {chain["index"]: chain["flops"] for chain in tile_chains}
        netlists.append(tile_netlist)
        print(f"tile chains from {arguments.tile_db}: {', '.join(str(length) for length in tile_lengths.values())} flops")

    if arguments.patch:
        original = netlist.read_text()
        patched = folder / "level_patched.v"
        with open(patched, "w") as output:
            subprocess.run(["sed", "-f", str(arguments.patch.resolve()), str(netlist)], stdout=output, check=True)
        if patched.read_text() == original:
            stop(f"{arguments.patch} changes nothing in the netlist")
        netlists[0] = patched
        print(f"netlist patched by {arguments.patch}")

    # expected lengths: the level's own flops plus each tile's chain
    for chain in chains:
        chain["length"] = chain["flops"] + sum(tile_lengths.get(int(number), 0) for _, number in chain["blocks"])
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 24 * len(chains) + 64

    # simulation
    models = [cell_models(folder), clock_gate_models(netlists, folder)]
    if module != "agu_tile":
        models += sorted((ROOT / "sim").glob("fakeram7_*.sv"))
    source = testbench(folder, module, ports(netlists[0]), len(chains), cycles)
    build = folder / "obj"
    run(["verilator", "--binary", "--timing", "-j", os.environ.get("NUM_CORES", "4"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", str(build), "-o", "scan_shift",
         *map(str, models), *map(str, netlists), str(source)], folder / "verilator.log")
    run([str(build / "scan_shift")], folder / "simulation.log")

    seen = {}
    for line in (folder / "simulation.log").read_text().splitlines():
        match = re.match(r"^out (\d+) ([01]+)$", line)
        if match:
            seen[int(match.group(1))] = match.group(2)

    # verdict per chain
    failed = 0
    passed = 0
    for chain in chains:
        index = chain["index"]
        name = f"chain {index}"
        length = chain["length"]
        tiles = f" and {len(chain['blocks'])} tiles" if chain["blocks"] else ""
        expected = (length, "inverted" if length % 2 else "not inverted")
        if chain["end"] != f"scan_in[{index}]":
            print(f"FAIL  {name}: traced from scan_out[{index}] it ends at {chain['end']}, not scan_in[{index}]")
            failed += 1
            continue
        if length == 0:
            print(f"FAIL  {name}: no flop between scan_in[{index}] and scan_out[{index}]")
            failed += 1
            continue
        if index not in seen or len(seen[index]) != cycles:
            print(f"FAIL  {name}: no simulation output")
            failed += 1
            continue
        found = arrivals(pattern(index, cycles), seen[index])
        summary = f"{name}: {chain['flops']} flops{tiles}, {length} stages, {chain['inverters']} inverters"
        if found == [expected]:
            print(f"pass  {summary}, pattern at scan_out after {length} cycles, {expected[1]}")
            passed += 1
        elif not found:
            print(f"FAIL  {summary}, pattern never seen at scan_out in {cycles} cycles")
            failed += 1
        else:
            print(f"FAIL  {summary}, expected after {length} cycles {expected[1]}, seen {found}")
            failed += 1

    on_chains = sum(chain["flops"] for chain in chains)
    if on_chains != level_flops:
        print(f"FAIL  {module}: {level_flops} flops, {on_chains} of them on chains")
        failed += 1
    print(f"{module}: {passed} of {len(chains)} chains shift")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
