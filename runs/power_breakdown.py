#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : power of a sign-off run by unit and group
# =============================================================================

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off output folder (holds report.json and power/)")
parser.add_argument("--netlist", help="final netlist, to trace the line broadcast")
parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW")
parser.add_argument("--block-mw", action="append", default=[], metavar="CELL=MW",
                    help="power of a hardened block from its own run")
args = parser.parse_args()

run = Path(args.run)
report = json.loads((run / "report.json").read_text())
figures = report["figures"]
if "power_mw" not in figures:
    sys.exit(f"power_breakdown: no power figure in {run}/report.json")

macro_mw = {}
for item in args.macro_mw:
    cell, value = item.split("=")
    macro_mw[cell] = float(value)

block_mw = {}
for item in args.block_mw:
    cell, value = item.split("=")
    block_mw[cell] = float(value)

# Line broadcast
# The broadcast register and every buffer or inverter that it drives,
# up to the first other cell or the bank pins.
broadcast = set()
if args.netlist:
    drivers = {}
    loads = collections.defaultdict(list)
    cells = {}
    text = Path(args.netlist).read_text()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        cells[name] = master
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)", body, re.S):
            net = net.strip()
            if pin in ("Y", "QN", "Q", "GCLK"):
                drivers[net] = name
            else:
                loads[net].append(name)
    outputs = collections.defaultdict(list)
    for net, name in drivers.items():
        outputs[name].append(net)
    frontier = [name for name in cells if name.startswith("u_l1_port.broadcast_q[")]
    broadcast.update(frontier)
    while frontier:
        name = frontier.pop()
        for net in outputs[name]:
            for load in loads[net]:
                if load in broadcast:
                    continue
                if re.match(r"(BUF|INV|HB)", cells.get(load, "")):
                    broadcast.add(load)
                    frontier.append(load)
    if len(broadcast) < 1024:
        sys.exit(f"power_breakdown: only {len(broadcast)} broadcast cells found")


def group_of(name, cell):
    if cell in block_mw:
        return "hardened blocks"
    if name in broadcast:
        return "line broadcast"
    if cell.startswith("fakeregfile"):
        return "register files"
    if cell.startswith("ICG") or name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock network"
    if re.match(r"S?DFF|SDF", cell):
        return "registers"
    return "combinational"


def unit_of(name, cell):
    if cell in block_mw:
        return "banks"
    if "." in name:
        return name.split(".")[0]
    if re.match(r"(clkbuf|clkload|hold|rebuffer|input|output|split|wire|place|remap|repair|load_slew|max_length)", name):
        return "layout buffers"
    return "unnamed logic"


table = collections.defaultdict(float)
fixed = 0.0
with open(run / "power" / "instances.tsv") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        total = float(row["total_w"]) * 1e3
        if row["cell"] in block_mw:
            total += block_mw[row["cell"]]
        if row["cell"] in macro_mw:
            total += macro_mw[row["cell"]]
            fixed += macro_mw[row["cell"]]
        if total == 0.0:
            continue
        table[(unit_of(row["instance"], row["cell"]), group_of(row["instance"], row["cell"]))] += total

total = sum(table.values())
groups = ["register files", "clock network", "registers", "combinational", "line broadcast"]
if block_mw:
    groups.append("hardened blocks")
units = sorted({unit for unit, _ in table}, key=lambda unit: -sum(table[(unit, group)] for group in groups))

print(f"# {run}: power_mw {figures['power_mw']:.2f}, sum of instances {total:.2f} mW")
print(f"{'unit':16s}" + "".join(f"{group:>16s}" for group in groups) + f"{'total':>10s}")
for unit in units:
    values = [table[(unit, group)] for group in groups]
    print(f"{unit:16s}" + "".join(f"{value:16.2f}" for value in values) + f"{sum(values):10.2f}")
values = [sum(table[(unit, group)] for unit in units) for group in groups]
print(f"{'total':16s}" + "".join(f"{value:16.2f}" for value in values) + f"{sum(values):10.2f}")
print(f"register files include {fixed:.2f} mW of fixed macro power")
if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
    sys.exit("power_breakdown: the instances do not add up to the run's power figure")
