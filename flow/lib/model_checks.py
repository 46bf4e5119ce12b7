#!/usr/bin/env python3
"""Check arcs of a timing view written by write_timing_model.

  model_checks.py arcs LIB           print "port clock" for each data input
                                     with a setup or hold arc in LIB
  model_checks.py patch LIB TABLE    set each setup and hold arc in LIB to
                                     its derated figure in TABLE, in place

The table comes from derate_model_checks (flow/lib/model_checks.tcl) and
holds each arc computed with and without the SDC's derates. The nominal
figure must equal the view's own within TOLERANCE_PS, which shows that the
table's paths are the view's; the arc then takes the derated figure. An arc
without both figures or with a nominal figure off the view's, a check type
other than setup and hold, a view whose arcs are not scalar, or a table row
with figures that names no arc stops the script.
"""
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r'^\s*timing\(\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
CONSTRAINT = re.compile(r'^\s*(rise|fall)_constraint\(([^)]*)\)\s*\{')
VALUES = re.compile(r'^(\s*values\(")([^"]+)("\);.*)$')

CHECKS = {"setup_rising": "setup", "setup_falling": "setup",
          "hold_rising": "hold", "hold_falling": "hold"}
TOLERANCE_PS = 0.5
OTHER_CHECKS = {"recovery_rising", "recovery_falling", "removal_rising",
                "removal_falling", "skew_rising", "skew_falling",
                "non_seq_setup_rising", "non_seq_hold_rising",
                "nochange_high_high", "min_pulse_width"}


def fail(message):
    sys.exit(f"model_checks.py: {message}")


def scan(lines):
    """Yield (line index, port, clock, check, transition) for each check
    arc's value line."""
    port = clock = kind = transition = None
    depth = 0
    timing_depth = None
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            port = match.group(1)
        if TIMING.match(line):
            timing_depth = depth
            clock = kind = None
        if timing_depth is not None:
            match = RELATED.match(line)
            if match:
                clock = match.group(1)
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                if kind in OTHER_CHECKS:
                    fail(f"{port}: a {kind} arc, which this script does not move")
            match = CONSTRAINT.match(line)
            if match and kind in CHECKS:
                if match.group(2) != "scalar":
                    fail(f"{port}: a {kind} arc on template {match.group(2)}, not scalar")
                transition = match.group(1)
            match = VALUES.match(line)
            if match and kind in CHECKS and transition:
                if clock is None or port is None:
                    fail(f"line {index + 1}: a check value outside a pin's timing group")
                yield index, port, clock, CHECKS[kind], transition
                transition = None
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def arcs(lib):
    lines = read_lines(lib)
    seen = []
    for _, port, clock, _, _ in scan(lines):
        if (port, clock) not in seen:
            seen.append((port, clock))
    if not seen:
        fail(f"{lib}: no setup or hold arc")
    for port, clock in seen:
        print(port, clock)


def patch(lib, table):
    deltas = {}
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("port\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table}:{number}: {len(fields)} fields, not 6")
            port, clock, transition, check, derated, nominal = fields
            if check not in ("setup", "hold") or transition not in ("rise", "fall"):
                fail(f"{table}:{number}: unknown check or transition")
            key = (port, clock, check, transition)
            if derated == "" or nominal == "":
                deltas[key] = None
                continue
            try:
                deltas[key] = (float(derated), float(nominal))
            except ValueError:
                fail(f"{table}:{number}: a figure is not a number")
    lines = read_lines(lib)
    used = set()
    moved = []
    kept = []
    for index, port, clock, check, transition in list(scan(lines)):
        key = (port, clock, check, transition)
        if key not in deltas:
            fail(f"{port} {check} {transition} to {clock}: not in {table}")
        if deltas[key] is None:
            if check == "hold" and deltas.get((port, clock, "setup", transition)) is not None:
                kept.append(f"{port} hold {transition} to {clock}")
                continue
            fail(f"{port} {check} {transition} to {clock}: no path to compute it from")
        match = VALUES.match(lines[index])
        old = float(match.group(2))
        derated, nominal = deltas[key]
        if abs(nominal - old) > TOLERANCE_PS:
            fail(f"{port} {check} {transition} to {clock}: the table's nominal "
                 f"{nominal:.2f} ps is not the view's {old:.2f} ps")
        lines[index] = f"{match.group(1)}{derated:.5f}{match.group(3)}"
        used.add(key)
        moved.append((derated - old, port, clock, check, transition, old, derated))
    if not moved:
        fail(f"{lib}: no setup or hold arc")
    unused = [key for key, delta in deltas.items() if key not in used and delta is not None]
    if unused:
        port, clock, check, transition = unused[0]
        fail(f"{len(unused)} rows of {table} name no arc, first {port} {check} {transition} to {clock}")
    header = ("/* Setup and hold arcs set to the block's derated figures by "
              "flow/lib/model_checks.py from " + table.split("/")[-1])
    if kept:
        header += "; kept nominal, no hold path in the block's SDC: " + ", ".join(kept)
    header += " */"
    with open(lib, "w") as handle:
        handle.write(header + "\n" + "\n".join(lines))
    for arc in kept:
        print(f"model_checks.py: {arc} kept nominal: no hold path in the block's SDC")
    for check in ("setup", "hold"):
        values = [m for m in moved if m[3] == check]
        if values:
            largest = max(values)
            print(f"model_checks.py: {len(values)} {check} arcs moved, "
                  f"by {min(v[0] for v in values):.1f} to {largest[0]:.1f} ps "
                  f"(largest at {largest[1]} {largest[4]} to {largest[2]}: "
                  f"{largest[5]:.1f} to {largest[6]:.1f} ps)")


def main(argv):
    if len(argv) == 3 and argv[1] == "arcs":
        arcs(argv[2])
    elif len(argv) == 4 and argv[1] == "patch":
        patch(argv[2], argv[3])
    else:
        fail("usage: model_checks.py arcs LIB | patch LIB TABLE")


if __name__ == "__main__":
    main(sys.argv)
