#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

CELLS_MODEL = Path(__file__).with_name("scan_shift_cells.v")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
HALF_PERIODS_NS = [5, 7, 11, 13, 17, 19, 23, 29]
MIN_OVERLAP = 16


class CheckError(Exception):
    pass


# CHAIN FILES

def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no chain file {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise CheckError(f"{path}: the first line is not a comment")
    chains = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain" and len(fields) == 6 and fields[5].isdigit():
            chains.append({"in": fields[2], "out": fields[3], "clock": fields[4],
                           "length": int(fields[5]), "flops": []})
        elif len(fields) == 1 and line[0] == " " and chains:
            chains[-1]["flops"].append(fields[0].replace("\\", ""))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {chain['in']} -> {chain['out']} states {chain['length']} flops "
                             f"and lists {len(chain['flops'])}")
    return chains


# NETLIST

def clean_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, module):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    text = path.read_text()
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    ports = {}
    cells = []
    aliases = {}
    header_end = match.group(1).index(";")
    for statement in match.group(1)[header_end + 1:].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            port = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if not port:
                raise CheckError(f"{path}: unparsed port declaration: {statement}")
            width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 0
            ports[clean_name(port.group(4))] = (keyword, width)
        elif keyword == "wire":
            continue
        elif keyword == "assign":
            alias = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement)
            if not alias:
                raise CheckError(f"{path}: unparsed assignment: {statement}")
            aliases[clean_name(alias.group(1))] = clean_name(alias.group(2))
        else:
            instance = re.fullmatch(r"(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)", statement)
            if not instance:
                raise CheckError(f"{path}: unparsed statement: {statement[:120]}")
            pins = {pin: clean_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3))}
            cells.append((instance.group(1), clean_name(instance.group(2)), pins))
    return ports, cells, aliases


# STRUCTURAL TRACE
# Walk back from scan_out through buffers and scan flops (QN to SI) to
# scan_in. The walk gives the chain as the netlist wires it.

def trace_chain(cells, aliases, chain):
    drivers = {}
    for cell_type, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell_type, name, pins)
    flops = []
    seen = set()
    net = chain["out"]
    while net != chain["in"]:
        if net in aliases:
            net = aliases[net]
            continue
        if not net:
            return flops[::-1], f"open scan input after {len(flops)} flops from scan_out"
        if net in seen or net not in drivers:
            return flops[::-1], f"walk stops at net {net} after {len(flops)} flops from scan_out"
        seen.add(net)
        cell_type, name, pins = drivers[net]
        if cell_type.startswith("SDF"):
            flops.append(name)
            net = pins.get("SI", "")
        elif cell_type.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        else:
            return flops[::-1], f"walk stops at {name} ({cell_type}) after {len(flops)} flops from scan_out"
    return flops[::-1], None


def compare_trace(chain, traced, problem):
    if problem:
        return problem
    if len(traced) != chain["length"]:
        return f"netlist chain has {len(traced)} flops, chain file {chain['length']}"
    for position, (expected, found) in enumerate(zip(chain["flops"], traced)):
        if expected != found:
            return f"flop {position} is {found} in the netlist and {expected} in the chain file"
    return None


# CELL MODELS

def write_cell_models(liberty_files, work):
    missing = [name for name in liberty_files if not Path(name).is_file()]
    if missing:
        raise CheckError("no Liberty file " + " ".join(missing))
    models = work / "cells.v"
    script = work / "cells.ys"
    # The import skips the ICG cells, whose Liberty function is a statetable.
    libraries = " ".join(str(Path(name).resolve()) for name in liberty_files)
    script.write_text(f"# Generated by flow/check/scan_shift.py.\nread_liberty -ignore_miss_func {libraries}\n"
                      f"write_verilog -noattr {models}\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "cells.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not models.is_file():
        raise CheckError("cell models from Liberty failed:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    models.write_text("// Generated by flow/check/scan_shift.py from the Liberty files in cells.ys.\n" + models.read_text())
    return models


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
        names.update(re.findall(r"^`SCAN_SHIFT_ICG\((\w+)\)", Path(path).read_text(), re.M))
    return names


# TESTBENCH

def port_bits(name, width):
    return [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)]


def write_testbench(path, level, ports, chains, clocks, samples):
    lines = ["// Generated by flow/check/scan_shift.py.", "module scan_shift_tb;"]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        range_text = f"[{width - 1}:0] " if width else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {range_text}{name};")
        connections.append(f".{name}({name})")
    lines.append("  integer fd;")
    lines.append("  integer seed;")
    lines.append(f"  {level} dut ({', '.join(connections)});")

    lines.append("  initial begin")
    lines.append('    fd = $fopen("streams.txt", "w");')
    lines.append("    seed = 1;")
    # Shift mode, with every reset (all active low here) released and the
    # other inputs low.
    chain_inputs = {chain["in"] for chain in chains}
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input":
            continue
        for bit in port_bits(name, width):
            if bit in chain_inputs or name in clocks:
                continue
            if name in ("test_mode", "scan_en") or re.search(r"(rst|reset)", name):
                value = 1
            else:
                value = 0
            lines.append(f"    {bit} = 1'b{value};")
    for chain in chains:
        lines.append(f"    {chain['in']} = $random(seed);")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.append("  end")

    end_time = 0
    for clock, half in clocks.items():
        cycles = samples[clock]
        end_time = max(end_time, 2 * half * cycles + half)
        lines.append(f"  initial repeat ({2 * cycles}) #{half} {clock} = ~{clock};")
        lines.append(f"  always @(negedge {clock}) begin")
        for index, chain in enumerate(chains):
            if chain["clock"] == clock:
                lines.append(f'    $fwrite(fd, "{index} %b %b\\n", {chain["in"]}, {chain["out"]});')
                lines.append(f"    {chain['in']} <= $random(seed);")
        lines.append("  end")
    lines.append(f"  initial begin #{end_time}; $fclose(fd); $finish; end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# SIMULATION

def simulate(simulator, sources, work, jobs, timeout):
    sources = [str(Path(source).resolve()) for source in sources]
    if simulator == "verilator":
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "--timescale", "1ns/1ps",
                 "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--top-module", "scan_shift_tb", "-j", str(jobs),
                 "--build-jobs", str(jobs), "-Mdir", "obj", "-o", "scan_shift_sim"] + sources
        run = ["./obj/scan_shift_sim"]
    else:
        build = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift_sim.vvp"] + sources
        run = ["vvp", "-n", "scan_shift_sim.vvp"]
    for step, command in (("build", build), ("run", run)):
        started = time.time()
        try:
            result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation {step} timed out after {timeout} s")
        (work / f"{step}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f"simulation {step} failed, see {work / (step + '.log')}:\n" + result.stderr[-2000:])
        print(f"Simulation {step}: {time.time() - started:.1f} s")


# ANALYSIS
# Sample j holds the scan_in bit applied before clock edge j + 1 and the
# scan_out bit after it. A chain of L flops gives
# out[j] = in[j - L + 1] ^ (L & 1).

def matches(inputs, outputs, lag):
    return all(outputs[j] == inputs[j - lag + 1] ^ (lag & 1) for j in range(lag - 1, len(outputs)))


def analyse(streams_path, chains):
    inputs = [[] for _ in chains]
    outputs = [[] for _ in chains]
    unknown = [False for _ in chains]
    for line in streams_path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) >= len(chains):
            raise CheckError(f"unparsed stream line: {line}")
        index = int(fields[0])
        if fields[1] not in ("0", "1"):
            raise CheckError(f"chain {index}: scan_in bit is {fields[1]}")
        inputs[index].append(int(fields[1]))
        outputs[index].append(fields[2])
    results = []
    for index, chain in enumerate(chains):
        length = chain["length"]
        known = outputs[index][length - 1:] if length >= 1 else []
        if any(bit not in ("0", "1") for bit in known):
            unknown[index] = True
        bits = [int(bit) if bit in ("0", "1") else -1 for bit in outputs[index]]
        measured = None
        for lag in range(1, len(bits) - MIN_OVERLAP + 2):
            if -1 not in bits[lag - 1:] and matches(inputs[index], bits, lag):
                measured = lag
                break
        passed = (not unknown[index] and measured == length and len(bits) >= length + MIN_OVERLAP
                  and matches(inputs[index], bits, length))
        results.append((len(bits), measured, unknown[index], passed))
    return results


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition", help="module name of the partition linked into the level")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--copy", action="append", default=[],
                        help="INSTANCE:FIRST_PORT[:PARTITION_CLOCK=LEVEL_CLOCK...], one per partition copy")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--liberty", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--extra-cycles", type=int, default=256)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "streams.txt").unlink(missing_ok=True)
    failures = []

    # Chains and structure
    level_chains = read_chains(args.chains)
    ports, cells, aliases = read_netlist(args.netlist, args.level)
    chains = []
    for chain in level_chains:
        traced, problem = trace_chain(cells, aliases, chain)
        chains.append(dict(chain, name=f"{args.level} {chain['in']}", trace=compare_trace(chain, traced, problem)))
    sources = [args.netlist]
    cell_types = {cell_type for cell_type, _, _ in cells}
    if args.partition:
        if not (args.partition_netlist and args.partition_chains and args.copy):
            raise CheckError("a partition needs its netlist, its chain file and its copies")
        partition_chains = read_chains(args.partition_chains)
        partition_ports, partition_cells, partition_aliases = read_netlist(args.partition_netlist, args.partition)
        traces = {}
        for chain in partition_chains:
            traced, problem = trace_chain(partition_cells, partition_aliases, chain)
            traces[chain["in"]] = compare_trace(chain, traced, problem)
        instances = {name for cell_type, name, _ in cells if cell_type == args.partition}
        for copy in args.copy:
            instance, first, *clock_pairs = copy.split(":")
            if instance not in instances:
                raise CheckError(f"no instance {instance} of {args.partition} in {args.netlist}")
            clock_map = dict(pair.split("=") for pair in clock_pairs)
            for chain in partition_chains:
                renamed = {}
                for key in ("in", "out"):
                    port = re.fullmatch(r"(\w+)\[(\d+)\]", chain[key])
                    if not port:
                        raise CheckError(f"partition chain port {chain[key]} is not a bus bit")
                    renamed[key] = f"{port.group(1)}[{int(first) + int(port.group(2))}]"
                chains.append(dict(chain, **renamed, clock=clock_map.get(chain["clock"], chain["clock"]),
                                   name=f"{instance} {chain['in']}", trace=traces[chain["in"]]))
        sources.append(args.partition_netlist)
        cell_types |= {cell_type for cell_type, _, _ in partition_cells}

    port_names = {bit for name, (_, width) in ports.items() for bit in port_bits(name, width)}
    for chain in chains:
        for key in ("in", "out", "clock"):
            if chain[key] not in port_names:
                raise CheckError(f"chain {chain['name']}: no port {chain[key]} on {args.level}")

    # Cell models
    models = write_cell_models(args.liberty.split(), work)
    sources = [models, CELLS_MODEL] + args.model + sources
    available = defined_modules([models, CELLS_MODEL] + args.model)
    if args.partition:
        available.add(args.partition)
    missing = sorted(cell_types - available)
    if missing:
        raise CheckError("no model for " + " ".join(missing))

    # Testbench and run
    # Every clock gets a period of its own, so a chain that runs on another
    # clock than its file states loses its pattern.
    clocks = {}
    samples = {}
    for chain in chains:
        if chain["clock"] not in clocks:
            clocks[chain["clock"]] = HALF_PERIODS_NS[len(clocks) % len(HALF_PERIODS_NS)]
        samples[chain["clock"]] = max(samples.get(chain["clock"], 0), chain["length"] + args.extra_cycles)
    testbench = work / "scan_shift_tb.sv"
    write_testbench(testbench, args.level, ports, chains, clocks, samples)
    simulate(args.simulator, sources + [testbench], work, args.jobs, args.timeout)
    streams = work / "streams.txt"
    if not streams.is_file():
        raise CheckError("the simulation wrote no streams")
    results = analyse(streams, chains)

    # Report
    print(f"{'chain':28} {'clock':10} {'in':12} {'out':12} {'length':>7} {'shifted':>7} {'measured':>8}  result")
    for chain, (shifted, measured, unknown, passed) in zip(chains, results):
        notes = []
        if chain["trace"]:
            notes.append("netlist: " + chain["trace"])
        if unknown:
            notes.append("unknown value on scan_out")
        if measured is None:
            notes.append("no delay matches the pattern")
        elif measured != chain["length"]:
            notes.append(f"pattern delayed by {measured} cycles")
        if not passed or chain["trace"]:
            failures.append(chain["name"])
        verdict = "pass" if passed and not chain["trace"] else "FAIL"
        print(f"{chain['name']:28} {chain['clock']:10} {chain['in']:12} {chain['out']:12} {chain['length']:7d} "
              f"{shifted:7d} {measured if measured is not None else '-':>8}  {verdict}"
              + ("  (" + "; ".join(notes) + ")" if notes else ""))
    if args.simulator == "verilator":
        print("Unknown values are not modelled by the two-state simulation, so an open net shows as a mismatch.")
    print(f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, "
          f"{len(failures)} failing, {time.time() - started:.0f} s")
    return not failures


if __name__ == "__main__":
    try:
        passed = main()
    except CheckError as error:
        print(f"Error: {error}")
        passed = False
    except (OSError, ValueError) as error:
        print(f"Error: {type(error).__name__}: {error}")
        passed = False
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    sys.exit(0 if passed else 1)
