#!/usr/bin/env python3
# Scan shift flush of a stitched netlist
import argparse
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

from cell_models import ModelError, write_cell_models

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
SRAM_MODEL = ROOT / "sim" / "fakeram_256x64.v"
HEADER = ["chain", "position", "instance", "clock"]

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


# Read a chain table into chain -> list of (instance, clock) in position order
def read_chains(path):
    if not path.is_file():
        raise CheckError(f"missing chain table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        if (chain, position) in rows:
            raise CheckError(f"{path}:{number}: chain {chain} position {position} given twice")
        rows[(chain, position)] = (plain(fields[2]), fields[3])
    chains = {}
    for chain in sorted({chain for chain, _ in rows}):
        positions = sorted(position for other, position in rows if other == chain)
        if positions != list(range(len(positions))):
            raise CheckError(f"{path}: chain {chain} positions are not 0 to {len(positions) - 1}")
        chains[chain] = [rows[(chain, position)] for position in positions]
    return chains


# Check that a level's chains are the expected numbers on the expected clocks
def check_clocks(chains, expected, path):
    if sorted(chains) != sorted(expected):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected {sorted(expected)}")
    for chain, members in chains.items():
        clocks = {clock for _, clock in members}
        if clocks != {expected[chain]}:
            raise CheckError(f"{path}: chain {chain} on clocks {sorted(clocks)}, expected {expected[chain]}")


# Run a tool with a time limit; a failure, a crash or a time-out ends the check
def run_tool(command, log, limit, what):
    say(f"{what}: {' '.join(str(part) for part in command[:1])} (log {log})")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                       cwd=ROOT, start_new_session=True)
            try:
                returncode = process.wait(timeout=limit)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise CheckError(f"{what} timed out after {limit} s (log {log})")
    except OSError as error:
        raise CheckError(f"{what} did not start: {error}")
    if returncode != 0:
        tail = "".join(open(log).readlines()[-15:])
        raise CheckError(f"{what} failed with exit code {returncode} (log {log}):\n{tail}")
    say(f"{what}: done in {time.monotonic() - start:.0f} s")


# Read a netlist through Yosys into its JSON form
def netlist_json(netlist, top, libraries, out, name, limit):
    script = out / f"{name}.ys"
    target = out / f"{name}.json"
    lines = [f"read_verilog -lib {library}" for library in libraries]
    lines += [f"read_verilog {netlist}", f"hierarchy -check -top {top}", "opt_clean", f"write_json {target}"]
    script.write_text("\n".join(lines) + "\n")
    run_tool(["yosys", "-q", "-s", script], out / f"{name}.yosys.log", limit, f"read {netlist}")
    return json.loads(target.read_text())["modules"][top]


# Follow each scan_out bit back to its scan_in through flops, buffers, inverters and partitions
def trace_chains(module, chain_count, partition=None):
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (name, port, index)
    port_bits = {}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for index, bit in enumerate(info["bits"]):
                port_bits[bit] = (port, index + info.get("offset", 0))
    outputs = module["ports"].get("scan_out")
    if outputs is None or len(outputs["bits"]) != chain_count:
        raise CheckError(f"netlist has no scan_out[{chain_count - 1}:0]")

    traced = {}
    for chain in range(chain_count):
        try:
            traced[chain] = trace_one(module, drivers, port_bits, outputs["bits"][chain], chain, partition)
        except CheckError as error:
            traced[chain] = {"error": str(error), "flops": [], "inverters": 0, "partitions": []}
    return traced


# Follow one chain back from its scan_out bit
def trace_one(module, drivers, port_bits, bit, chain, partition):
    flops = []
    inverters = 0
    partitions = []
    visited = set()
    while True:
        if not isinstance(bit, int):
            raise CheckError(f"scan path tied to constant {bit}")
        if bit in visited:
            raise CheckError("scan path loops")
        visited.add(bit)
        if bit in port_bits:
            port, index = port_bits[bit]
            if (port, index) != ("scan_in", chain):
                raise CheckError(f"scan path starts at {port}[{index}]")
            break
        if bit not in drivers:
            raise CheckError("scan path net has no driver")
        name, port, index = drivers[bit]
        cell = module["cells"][name]
        kind = cell["type"]
        if SCAN_FLOP.match(kind) and port == "QN":
            flops.append(plain(name))
            bit = cell["connections"]["SI"][0]
        elif BUFFER.match(kind):
            bit = cell["connections"]["A"][0]
        elif INVERTER.match(kind):
            inverters += 1
            bit = cell["connections"]["A"][0]
        elif partition is not None and kind == "pnc_chain" and port == "scan_out":
            if "error" in partition[index]:
                raise CheckError(f"passes partition chain {index}, which cannot be traced")
            partitions.append((plain(name), index))
            inverters += partition[index]["inverters"]
            bit = cell["connections"]["scan_in"][index]
        else:
            raise CheckError(f"scan path passes through {kind} {plain(name)} pin {port}")
    flops.reverse()
    partitions.reverse()
    return {"flops": flops, "inverters": inverters, "partitions": partitions}


# Compare a traced level with its chain table
def compare_trace(traced, chains, level):
    problems = [f"{level} chain {chain}: {info['error']}" for chain, info in traced.items() if "error" in info]
    for chain, members in chains.items():
        names = [instance for instance, _ in members]
        own = traced[chain]["flops"]
        if "error" in traced[chain]:
            continue
        if len(own) != len(names):
            problems.append(f"{level} chain {chain}: netlist has {len(own)} flops, table {len(names)}")
        elif own != names:
            index = next(i for i, (a, b) in enumerate(zip(own, names)) if a != b)
            problems.append(f"{level} chain {chain}: position {index} is {own[index]} in the netlist, "
                            f"{names[index]} in the table")
    for chain, info in traced.items():
        if chain not in chains and info["flops"]:
            problems.append(f"{level} chain {chain}: {len(info['flops'])} flops that the table does not list")
    return problems


# Take the netlist of the latest stage that exists: routed, clock tree, placed and stitched
def default_netlist(level_dir):
    for name in ("6_final.v", "4_cts.v", "3_scan.v"):
        if (level_dir / name).is_file():
            return level_dir / name
    return level_dir / "3_scan.v"


def main():
    parser = argparse.ArgumentParser(description="Flush a random pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=["pnc_chain", "pnc_top"])
    parser.add_argument("--build", default="build", help="build area with the level folders")
    parser.add_argument("--netlist", help="netlist of the level (default the latest of 6_final.v, 4_cts.v, 3_scan.v)")
    parser.add_argument("--chains", help="chain table of the level (default scan_chains.tsv beside it)")
    parser.add_argument("--partition-netlist", help="partition netlist for the top")
    parser.add_argument("--partition-chains", help="partition chain table for the top")
    parser.add_argument("--out", help="work folder (default BUILD/scan/LEVEL)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=20251)
    parser.add_argument("--build-timeout", type=int, default=5400)
    parser.add_argument("--run-timeout", type=int, default=1800)
    args = parser.parse_args()

    build = ROOT / args.build
    level_dir = build / args.level
    netlist = pathlib.Path(args.netlist) if args.netlist else default_netlist(level_dir)
    table = pathlib.Path(args.chains) if args.chains else level_dir / "scan_chains.tsv"
    out = pathlib.Path(args.out) if args.out else build / "scan" / args.level
    out.mkdir(parents=True, exist_ok=True)
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    stdcell = flow_home / "platforms" / "asap7" / "verilog" / "stdcell"
    failures = []

    try:
        # Read the chain tables
        say(f"{args.level}: netlist {netlist}, chain table {table}")
        for path in (netlist, SRAM_MODEL, BENCH):
            if not path.is_file():
                raise CheckError(f"missing file {path}")
        chains = read_chains(table)
        if args.level == "pnc_chain":
            check_clocks(chains, {chain: "core_clk" for chain in range(4)}, table)
            chain_count = 4
            lengths = [len(chains[chain]) for chain in range(4)]
            sources = [netlist]
        else:
            partition_netlist = (pathlib.Path(args.partition_netlist) if args.partition_netlist
                                 else default_netlist(build / "pnc_chain"))
            partition_table = (pathlib.Path(args.partition_chains) if args.partition_chains
                               else build / "pnc_chain" / "scan_chains.tsv")
            say(f"partition: netlist {partition_netlist}, chain table {partition_table}")
            if not partition_netlist.is_file():
                raise CheckError(f"missing file {partition_netlist}")
            partition_chains = read_chains(partition_table)
            check_clocks(partition_chains, {chain: "core_clk" for chain in range(4)}, partition_table)
            own = {chain: members for chain, members in chains.items() if chain < 16}
            check_clocks({chain: members for chain, members in chains.items() if chain >= 16},
                         {16: "core_clk", 17: "core_clk", 18: "core_clk", 19: "ring_clk"}, table)
            for chain, members in own.items():
                if {clock for _, clock in members} != {"core_clk"}:
                    raise CheckError(f"{table}: chain {chain} is not on core_clk")
            chain_count = 20
            lengths = [len(chains.get(chain, [])) + (2 * len(partition_chains[chain % 4]) if chain < 16 else 0)
                       for chain in range(20)]
            sources = [netlist, partition_netlist]
        say("expected lengths: " + " ".join(f"{chain}:{length}" for chain, length in enumerate(lengths)))

        # Prepare the cell models
        models, stubs, summary = write_cell_models(stdcell, out, two_state=True)
        say(f"cell models: {summary}")

        # Trace the scan paths for their order and polarity
        inverted = [length % 2 == 1 for length in lengths]
        try:
            if args.level == "pnc_chain":
                module = netlist_json(netlist, "pnc_chain", [stubs, SRAM_MODEL], out, "pnc_chain", args.build_timeout)
                traced = trace_chains(module, 4)
                problems = compare_trace(traced, chains, "pnc_chain")
                inverters = {chain: traced[chain]["inverters"] for chain in range(4)}
            else:
                part = netlist_json(partition_netlist, "pnc_chain", [stubs, SRAM_MODEL], out, "pnc_chain",
                                    args.build_timeout)
                part_traced = trace_chains(part, 4)
                problems = compare_trace(part_traced, partition_chains, "pnc_chain")
                module = netlist_json(netlist, "pnc_top", [stubs, SRAM_MODEL, partition_netlist], out, "pnc_top",
                                      args.build_timeout)
                traced = trace_chains(module, 20, partition=part_traced)
                problems += compare_trace(traced, chains, "pnc_top")
                inverters = {}
                for chain in range(20):
                    info = traced[chain]
                    expected_parts = [(f"u_chain{chain // 4}", chain % 4), (f"u_chain{chain // 4 + 4}", chain % 4)]
                    inverters[chain] = info["inverters"]
                    if "error" in info:
                        continue
                    if chain < 16 and info["partitions"] != expected_parts:
                        problems.append(f"pnc_top chain {chain}: passes {info['partitions']}, "
                                        f"expected {expected_parts}")
                    if chain >= 16 and info["partitions"]:
                        problems.append(f"pnc_top chain {chain}: passes partitions {info['partitions']}")
            for problem in problems:
                say(f"trace: {problem}")
            failures += problems
            # Expect each inverter between flops to flip the chain's output
            for chain in range(chain_count):
                if inverters[chain]:
                    inverted[chain] = (lengths[chain] + inverters[chain]) % 2 == 1
                    say(f"trace: chain {chain} has {inverters[chain]} inverter(s) on its scan path, so its output "
                        f"is expected {'inverted' if inverted[chain] else 'not inverted'}")
            if not problems:
                say(f"trace: {chain_count} chains match the chain tables")
        except CheckError as error:
            say(f"trace: {error}")
            failures.append(f"trace: {error}")

        # Write the bench parameters
        cycles = max(lengths) + max(256, max(lengths))
        params = out / "scan_params.svh"
        params.write_text(
            f"localparam integer CHAINS = {chain_count};\n"
            f"localparam integer CYCLES = {cycles};\n"
            f"localparam bit [31:0] SEED = 32'd{args.seed or 1};\n"
            f"localparam integer LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n"
            f"localparam bit INVERTED [CHAINS] = '{{{', '.join('1' if value else '0' for value in inverted)}}};\n")

        # Build the bench with Verilator. At the top, keep the partition a module of its own, so that
        # its eight instances share one model instead of being flattened into the top.
        define = []
        if args.level == "pnc_top":
            config = out / "scan.vlt"
            config.write_text('`verilator_config\nno_inline -module "pnc_chain"\n')
            define = ["-DSCAN_TOP", config]
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-SPECIFYIGN", "-j", str(args.threads), "--top-module", "scan_shift_tb",
                   "--Mdir", out / "obj_dir", "-o", "scan_shift_tb", f"-I{out}", *define, BENCH, *sources,
                   SRAM_MODEL, models]
        run_tool(command, out / "build.log", args.build_timeout, "build")

        # Shift and read the verdict of every chain
        log = out / "run.log"
        run_tool([out / "obj_dir" / "scan_shift_tb"], log, args.run_timeout, "shift")
        verdicts = {}
        final = None
        for line in log.read_text().splitlines():
            match = re.match(r"chain (\d+): (PASS|FAIL)", line)
            if match:
                verdicts[int(match.group(1))] = match.group(2)
                print(line, flush=True)
            elif line.startswith("SCAN "):
                final = line
        if sorted(verdicts) != list(range(chain_count)):
            raise CheckError(f"the bench reported chains {sorted(verdicts)}, expected 0 to {chain_count - 1}")
        if final is None:
            raise CheckError("the bench gave no verdict")
        broken = [chain for chain, verdict in verdicts.items() if verdict != "PASS"]
        if broken or not final.startswith("SCAN PASS"):
            failures.append(f"broken chains {broken}")
    except (CheckError, ModelError) as error:
        failures.append(str(error))

    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        print(f"SCAN FAIL {args.level}", flush=True)
        return 1
    print(f"SCAN PASS {args.level}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
