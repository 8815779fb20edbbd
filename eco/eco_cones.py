# =============================================================================
# eco_cones.py : fan-in cones of changed registers, for a routed ECO
# =============================================================================

# Usage: python3 eco/eco_cones.py NETLIST OUT.tcl REGISTER...
#
# Reads the synthesized netlist of the changed RTL and writes, for each
# named register, the logic between its D pin and the nearest registers,
# ports, macros or constants, as Tcl lists that the level's ECO script
# builds into the routed database. Cells are copied with their masters and
# pins. A net at the edge of a cone is named by what drives it, so that the
# script finds the same driver in the database.

import re
import sys

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
instance = re.compile(r"^\s*(" + identifier + r")\s+(" + identifier + r")\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
declaration = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]*);", re.M)
assignment = re.compile(r"^\s*assign\s+(" + identifier + r"(?:\s*\[\d+\])?)\s*=\s*(.*?)\s*;", re.M)

# Output pins of the kit's cells and of the register files
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+(\[)", r"\1", name)


def bits(expression):
    """The nets of one connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [clean(part) for part in expression[1:-1].split(",")]
    return [clean(expression)]


def port_bits(kind, body):
    """Every bit of the ports of one direction."""
    names = set()
    for direction, msb, lsb, group in declaration.findall(body):
        if direction != kind:
            continue
        for name in group.split(","):
            name = clean(name)
            if msb == "":
                names.add(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                names.update(f"{name}[{index}]" for index in range(low, high + 1))
    return names


def read_netlist(netlist_file, allow_assign=False):
    """Ports, cells (name: master, pin: net) and assignments of the first module."""
    with open(netlist_file) as handle:
        text = handle.read()
    top = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = top.group(3)
    assigns = {clean(target): clean(source) for target, source in assignment.findall(body)}
    if assigns and not allow_assign:
        sys.exit("eco_cones: the netlist holds assign statements, which this reader does not follow")

    cells = {}
    for master, name, pins in instance.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = clean(name)
        connections = {}
        for pin, expression in connection.findall(pins.strip()):
            nets = bits(expression)
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{index}]"] = net
        cells[name] = (master, connections)
    return {
        "name": top.group(1),
        "inputs": port_bits("input", body),
        "outputs": port_bits("output", body),
        "cells": cells,
        "assigns": assigns,
    }


def sequential(master):
    return bool(re.match(r"(DFF|SDF|DHL|DLL|ICG)", master)) or master.startswith("fakeregfile") \
        or master == "lsw_bank"


def constant(net):
    match = re.fullmatch(r"1'[bh]([01])", net)
    return match.group(1) if match else None


def main():
    netlist_file, out_file, *registers = sys.argv[1:]
    if not registers:
        sys.exit("eco_cones: no register named")

    netlist = read_netlist(netlist_file)
    inputs = netlist["inputs"]
    cells = netlist["cells"]
    driver = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUTS or pin.startswith("rdata_out"):
                driver[net] = (name, pin)

    # Cones
    lookup = {}
    for name in cells:
        lookup.setdefault(re.sub(r"\$.*$", "", name), name)

    cone_cells = {}
    edges = {}
    targets = []
    for register in registers:
        name = lookup.get(register)
        if name is None:
            sys.exit(f"eco_cones: no register {register} in {netlist_file}")
        master, connections = cells[name]
        start = connections.get("D")
        if start is None:
            sys.exit(f"eco_cones: {name} has no D pin")
        targets.append((name, master, start))

        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if constant(net) is not None:
                edges[net] = ("constant", constant(net))
                continue
            if net in inputs:
                edges[net] = ("port", net)
                continue
            if net not in driver:
                sys.exit(f"eco_cones: nothing drives {net} in the cone of {name}")
            cell, pin = driver[net]
            cell_master, cell_connections = cells[cell]
            if sequential(cell_master):
                edges[net] = ("pin", cell, pin)
                continue
            cone_cells[cell] = (cell_master, cell_connections)
            for input_pin, input_net in cell_connections.items():
                if input_pin not in OUTPUTS:
                    stack.append(input_net)


    def tcl(word):
        return "{" + word + "}"


    with open(out_file, "w") as out:
        out.write(f"# Written by eco/eco_cones.py from {netlist_file}\n\n")
        out.write("set eco_targets {\n")
        for name, master, net in targets:
            out.write(f"  {tcl(name)} {master} {tcl(net)}\n")
        out.write("}\n\nset eco_edges {\n")
        for net, edge in sorted(edges.items()):
            out.write(f"  {tcl(net)} {{{' '.join(tcl(part) for part in edge)}}}\n")
        out.write("}\n\nset eco_cells {\n")
        for name, (master, connections) in sorted(cone_cells.items()):
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
            out.write(f"  {tcl(name)} {master} {{{pins}}}\n")
        out.write("}\n")

    print(f"eco_cones: {len(targets)} registers, {len(cone_cells)} cells, {len(edges)} edge nets")


if __name__ == "__main__":
    main()
