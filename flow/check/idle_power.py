#!/usr/bin/env python3
import argparse
import re
import sys

# Output pin of each flop kind, and whether it is the register's inverse.
FLOP_PATTERNS = [
    (re.compile(r"^(SDF|DFF)[A-Z]*QN|^SDF[HL]x"), "QN", True),
    (re.compile(r"^(DFF|DHL|DLL)"), "Q", False),
]
GATE_PATTERN = re.compile(r"^ICG")
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
NET_LINE = re.compile(r"^\s*\(([^\s()]+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)(.*)\(TC\s+(\d+)\)")


def read_netlist(path, module):
    """Cells and ports of one module of a Verilog netlist."""
    cells = {}
    inputs = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            stripped = line.strip()
            if stripped.startswith("input "):
                declaration = stripped[len("input "):].rstrip(";").strip()
                bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", declaration)
                if bus:
                    high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.append(f"{name}[{bit}]")
                else:
                    inputs.append(declaration)
                continue
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                cells[name] = match.group(1)
    if not cells:
        sys.exit(f"idle_power.py: no module {module} with cells in {path}")
    return cells, inputs


def read_saif(path, scope):
    """T1 and TC of every net under scope, by dotted RTL path."""
    activity = {}
    stack = []
    with open(path) as saif:
        for line in saif:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                stack.append(stripped.split(None, 1)[1].strip())
                continue
            match = NET_LINE.match(line)
            if match:
                if stack[: len(scope)] != scope:
                    continue
                name = match.group(1).replace("\\", "")
                path_name = ".".join(stack[len(scope):] + [name])
                activity[path_name] = (int(match.group(3)), int(match.group(5)))
                continue
            if stripped == ")" and stack:
                # Verilator indents an INSTANCE's closing parenthesis by its
                # depth, one space less than that of its NET list.
                indent = len(line) - len(line.lstrip())
                if indent == len(stack):
                    stack.pop()
    if not activity:
        sys.exit(f"idle_power.py: no nets under {'/'.join(scope)} in {path}")
    return activity


def pin_entry(pin, high_time, toggles, window):
    return f"({pin} (T0 {window - high_time}) (T1 {high_time}) (TC {toggles}))"


def annotate(cells, inputs, activity, prefix, window, macro_cells):
    """SAIF lines of one level and its counts, by kind."""
    lines = []
    counts = {"flops": 0, "flops annotated": 0, "gates": 0, "gates annotated": 0,
              "macro pins annotated": 0, "inputs": len(inputs), "inputs annotated": 0}
    missing = []
    for name, cell in sorted(cells.items()):
        if GATE_PATTERN.match(cell):
            counts["gates"] += 1
            found = activity.get(f"{prefix}{name}.gclk")
            if found:
                counts["gates annotated"] += 1
                lines.append(f"(INSTANCE {name} (NET {pin_entry('GCLK', *found, window)}))")
            continue
        if cell in macro_cells:
            pins = []
            for pin in sorted(macro_cells[cell]):
                found = activity.get(f"{prefix}{name}.{pin}")
                if found:
                    pins.append(pin_entry(pin, *found, window))
            counts["macro pins annotated"] += len(pins)
            if pins:
                lines.append(f"(INSTANCE {name} (NET {' '.join(pins)}))")
            continue
        for pattern, pin, inverted in FLOP_PATTERNS:
            if pattern.match(cell):
                counts["flops"] += 1
                register = name[:-4] if name.endswith("_reg") else name
                found = activity.get(prefix + register)
                if found:
                    counts["flops annotated"] += 1
                    high_time, toggles = found
                    if inverted:
                        high_time = window - high_time
                    lines.append(f"(INSTANCE {name} (NET {pin_entry(pin, high_time, toggles, window)}))")
                else:
                    missing.append(name)
                break
    ports = []
    for name in inputs:
        found = activity.get(prefix + name)
        if found:
            counts["inputs annotated"] += 1
            ports.append(pin_entry(name, *found, window))
    if ports:
        lines.insert(0, "(NET " + " ".join(ports) + ")")
    return lines, counts, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", default="TOP/massicot_rrs_tb/dut")
    parser.add_argument("--run-log", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    scope = arguments.scope.split("/")
    activity = read_saif(arguments.saif, scope)
    with open(arguments.saif) as saif:
        header = saif.read(4096)
    unit = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", header)
    if not unit:
        sys.exit(f"idle_power.py: no TIMESCALE in {arguments.saif}")
    units_per_ns = {"fs": 1e6, "ps": 1e3, "ns": 1.0}[unit.group(2)] / int(unit.group(1))
    with open(arguments.run_log) as log:
        text = log.read()
    opened = re.search(r"^SAIF window opened at (\S+) ns$", text, re.M)
    closed = re.search(r"^SAIF window closed at (\S+) ns$", text, re.M)
    if not opened or not closed:
        sys.exit(f"idle_power.py: {arguments.run_log} gives no complete window")
    window = round((float(closed.group(1)) - float(opened.group(1))) * units_per_ns)
    if window <= 0:
        sys.exit(f"idle_power.py: empty window in {arguments.run_log}")

    macro_cells = {"fakeregfile_128x64": {f"rdata_out[{bit}]" for bit in range(64)}}
    top_cells, top_inputs = read_netlist(arguments.top_netlist, "massicot_rrs")
    partition_cells, _ = read_netlist(arguments.partition_netlist, "rrs_sector")

    body, totals, missing = annotate(top_cells, top_inputs, activity, "", window, macro_cells)
    partitions = sorted(name for name, cell in top_cells.items() if cell == "rrs_sector")
    if len(partitions) != 4:
        sys.exit(f"idle_power.py: {len(partitions)} rrs_sector instances at the top, not 4")
    for partition in partitions:
        lines, counts, partition_missing = annotate(partition_cells, [], activity, partition + ".", window, macro_cells)
        body.append(f"(INSTANCE {partition}")
        body.extend(" " + line for line in lines)
        body.append(")")
        for key, value in counts.items():
            totals[key] += value
        missing.extend(f"{partition}/{name}" for name in partition_missing)

    with open(arguments.out, "w") as out:
        out.write("// Generated by flow/check/idle_power.py from " + arguments.saif + "\n")
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "massicot_rrs")\n')
        out.write(f'(PROGRAM_NAME "idle_power.py")\n(DIVIDER / )\n(TIMESCALE {unit.group(1)} {unit.group(2)})\n')
        out.write(f"(DURATION {window})\n")
        for level in scope:
            out.write(f"(INSTANCE {level}\n")
        out.write("\n".join(body) + "\n")
        out.write(")" * len(scope) + "\n)\n")

    print(f"window {window / units_per_ns:.1f} ns")
    for key, value in totals.items():
        print(f"{key:24s} {value}")
    for name in missing[:10]:
        print(f"no RTL register for {name}")

    # A few registers are renamed or merged by synthesis, and OpenSTA
    # propagates activity to them. Below 95% the figure is not trusted.
    failures = []
    if totals["flops annotated"] < 0.95 * totals["flops"]:
        failures.append(f"only {totals['flops annotated']} of {totals['flops']} flops annotated")
    for kind in ("gates", "inputs"):
        if totals[f"{kind} annotated"] < totals[kind]:
            failures.append(f"only {totals[kind + ' annotated']} of {totals[kind]} {kind} annotated")
    rams = sum(1 for cell in top_cells.values() if cell in macro_cells)
    if totals["macro pins annotated"] < 64 * rams:
        failures.append(f"only {totals['macro pins annotated']} of {64 * rams} ring macro outputs annotated")
    for text in failures:
        print(f"FAIL: {text}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
