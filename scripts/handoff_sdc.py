#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="hand-off SDC of one mode, in the form that the chip top reads")
parser.add_argument("mode_sdc", type=Path)
parser.add_argument("arrivals", type=Path, help="lines of 'clock ns' from scripts/handoff_corner.tcl")
parser.add_argument("output", type=Path)
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL {message}")


# mean arrivals
arrivals = {}
for number, line in enumerate(args.arrivals.read_text().splitlines(), 1):
    match = re.fullmatch(r"(\w+) (-?[0-9.]+)", line.strip())
    if not match:
        fail(f"{args.arrivals}:{number}: unparsed line '{line}'")
    arrivals[match[1]] = float(match[2])

variables = {}
propagated = []
delay_pattern = re.compile(r"set_(input|output)_delay \{\*\}\$outside -(max|min) ([0-9.]+) (.+)")


def common_lines(path):
    clock = None
    inside_condition = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("source /opt/signoff/"):
            continue
        if line.startswith("set_driving_cell"):
            continue
        if line == "# drivers and loads":
            yield "# loads"
            continue
        if line.startswith("if {[info exists ::clock_tree_built]"):
            inside_condition = True
            propagated.append(where)
            yield "set_propagated_clock [all_clocks]"
            continue
        if inside_condition:
            inside_condition = line.strip() != "}"
            continue
        match = re.fullmatch(r"set outside \[at_mean_arrival (\S+)\]", line)
        if match:
            name = match[1]
            if name.startswith("$"):
                if name[1:] not in variables:
                    fail(f"{where}: {name} is not set by the mode's SDC")
                name = variables[name[1:]]
            clock = name
            if clock not in arrivals:
                fail(f"{where}: no arrival of {clock}")
            yield f"# budgets from the mean arrival of {clock} at the block's registers, {arrivals[clock]:.3f} ns"
            continue
        match = delay_pattern.fullmatch(line)
        if match:
            if clock is None:
                fail(f"{where}: port delay before any clock")
            direction, side, budget, ports = match[1], match[2], float(match[3]), match[4]
            mean = arrivals[clock]
            value = budget + mean if direction == "input" else budget - mean
            yield f"set_{direction}_delay -clock {clock} -{side} {value:.3f} {ports}"
            continue
        if "at_mean_arrival" in line or "$outside" in line or "/opt/signoff" in line:
            fail(f"{where}: unparsed line '{line}'")
        yield line


lines = []
for number, line in enumerate(args.mode_sdc.read_text().splitlines(), 1):
    match = re.fullmatch(r"set (\w+) (\w+)", line)
    if match:
        variables[match[1]] = match[2]
    match = re.fullmatch(r"source \[file join \[file dirname \[info script\]\] (\S+)\]", line)
    if match:
        lines.extend(common_lines(args.mode_sdc.parent / match[1]))
        continue
    if line.startswith("source"):
        fail(f"{args.mode_sdc}:{number}: unparsed line '{line}'")
    lines.append(line)

text = "\n".join(lines) + "\n"
for word in ("set_driving_cell", "at_mean_arrival", "/opt/signoff", "clock_tree_built"):
    if word in text:
        fail(f"{word} is left in the hand-off SDC")
if not propagated:
    fail("the propagated clock setting of the common SDC was not found")
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text)
print(f"wrote {args.output}")
