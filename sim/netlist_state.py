#!/usr/bin/env python3
# ============================================================================
# netlist_state.py : rail-loss forces and register lists from the netlists
# ============================================================================

import argparse
import fnmatch
import pathlib
import re
import sys

CELL = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;$", re.S)
PORT = re.compile(r"^output\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;$")
MODULE = re.compile(r"^module\s+(\w+)")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = ("wire", "input", "output", "assign", "reg", "supply0", "supply1")
MEMORY_WORDS = {"fakeregfile_64x64": 64, "fakeregfile_128x64": 128}
BANKS = 4


# Statements of one module, each joined onto one line. The layout flow's
# netlists put the first and last pins on the cell's own lines, and in any
# order, so pins are taken from the whole statement.
def module_statements(path, name):
    inside = False
    header = False
    text = []
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            found = MODULE.match(stripped)
            if found:
                inside = found.group(1) == name
                header = inside
                text = []
            if not inside or not stripped or stripped.startswith("//"):
                continue
            if stripped.startswith("endmodule"):
                return
            text.append(stripped)
            if not stripped.endswith(";"):
                continue
            statement = " ".join(text)
            text = []
            if header:
                header = False
                continue
            yield statement


def read_module(path, name):
    cells = []
    outputs = []
    pins = {}
    for statement in module_statements(path, name):
        port = PORT.match(statement)
        if port:
            width = 1 if port.group(1) is None else int(port.group(1)) - int(port.group(2)) + 1
            outputs.append((port.group(3), width))
            continue
        cell = CELL.match(statement)
        if cell and cell.group(1) not in KEYWORDS:
            cells.append((cell.group(1), cell.group(2)))
            pins[cell.group(2)] = {pin: net for pin, net in PIN.findall(cell.group(3))}
    if not cells:
        sys.exit(f"netlist_state.py: no cells of module {name} in {path}")
    return cells, outputs, pins


def reference(name):
    # escaped names keep the space that ends them
    return name + " " if name.startswith("\\") else name


def is_flop(kind):
    return kind.startswith("DFF") or kind.startswith("SDF")


def is_gate(kind):
    return kind.startswith("ICG")


def is_buffer(kind):
    return kind.startswith("BUF") or kind.startswith("HB")


# The net behind a chain of buffers, such as the input and hold buffers that
# layout puts between a port and its register
def buffered_source(net, drivers):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        net = drivers[net]
    return net


# ----------------------------------------------------------------------------
# Bank rail
# ----------------------------------------------------------------------------

def write_bank_rail(path, cells, outputs, pins, instance_prefix):
    flops = [name for kind, name in cells if is_flop(kind)]
    gates = [name for kind, name in cells if is_gate(kind)]
    memories = [(name, MEMORY_WORDS[kind]) for kind, name in cells if kind in MEMORY_WORDS]
    # Spare buffers have an open output
    drivers = {pins[name]["Y"]: pins[name]["A"] for kind, name in cells if is_buffer(kind) and "Y" in pins[name]}
    reset = [pins[name]["QN"] for name in flops if buffered_source(pins[name].get("D"), drivers) == "rst_n"]
    if len(reset) != 1:
        sys.exit(f"netlist_state.py: expected one register of the bank's rst_n, found {len(reset)}")
    lines = []
    put = lines.append

    put(f"localparam int BANK_FLOPS    = {len(flops)};")
    put(f"localparam int BANK_GATES    = {len(gates)};")
    put(f"localparam int BANK_MEMORIES = {len(memories)};")
    put(f"localparam int BANK_OUTPUTS  = {sum(width for _, width in outputs)};")
    put("")

    # Outputs, memories and the bank's registered reset turn unknown. The
    # clock pulses that the bench then gives the banks spread the unknown
    # reset into the flip-flops. Forces or writes inside the cells would do
    # this directly, but they made the simulator twenty times slower.
    put("task automatic rail_drop();")
    for bank in range(BANKS):
        scope = f"{instance_prefix}{bank}"
        for port, _ in outputs:
            put(f"  force {scope}.{port} = 'x;")
        put(f"  force {scope}.{reset[0]} = 1'bx;")
        for name, words in memories:
            put(f"  {scope}.{reference(name)}.rdata_out = 'x;")
            put(f"  for (int word = 0; word < {words}; word++) {scope}.{reference(name)}.mem[word] = 'x;")
    put("endtask")
    put("")

    put("task automatic rail_return();")
    for bank in range(BANKS):
        scope = f"{instance_prefix}{bank}"
        for port, _ in outputs:
            put(f"  release {scope}.{port};")
        put(f"  release {scope}.{reset[0]};")
    put("endtask")
    put("")

    # Gated clocks take the pulses too, because a gate whose latch holds a
    # known 0 would keep its registers from them.
    gate_clocks = [pins[name]["GCLK"] for name in gates]
    put("task automatic bank_clock_level(input logic level);")
    for bank in range(BANKS):
        scope = f"{instance_prefix}{bank}"
        put(f"  force {scope}.clk = level;")
        for net in gate_clocks:
            put(f"  force {scope}.{reference(net)} = level;")
    put("endtask")
    put("")
    put("task automatic bank_clock_low();")
    for bank in range(BANKS):
        scope = f"{instance_prefix}{bank}"
        for net in gate_clocks:
            put(f"  release {scope}.{reference(net)};")
        put(f"  force {scope}.clk = 1'b0;")
    put("endtask")
    put("")
    put("task automatic bank_clock_release();")
    for bank in range(BANKS):
        put(f"  release {instance_prefix}{bank}.clk;")
    put("endtask")
    put("")

    put("function automatic bit banks_unknown();")
    put("  return 1'b1")
    for bank in range(BANKS):
        parts = ", ".join(f"{instance_prefix}{bank}.{port}" for port, _ in outputs)
        put(f"    && $isunknown({{{parts}}})")
    put("  ;")
    put("endfunction")
    put("")

    put("function automatic int bank_flops_unknown();")
    put("  logic [BANK_FLOPS-1:0] state;")
    put("  int count;")
    put("  count = 0;")
    for bank in range(BANKS):
        parts = ",\n    ".join(f"{instance_prefix}{bank}.{reference(name)}.QN" for name in flops)
        put(f"  state = {{\n    {parts}}};")
        put("  for (int index = 0; index < BANK_FLOPS; index++) count += $isunknown(state[index]);")
    put("  return count;")
    put("endfunction")
    path.write_text("\n".join(lines) + "\n")
    return len(flops), len(gates), len(memories)


# ----------------------------------------------------------------------------
# Top registers
# ----------------------------------------------------------------------------

def read_storage(path):
    patterns = []
    if path is None:
        return patterns
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(line)
    return patterns


def write_top_flops(path, cells, scope, storage):
    flops = [name for kind, name in cells if is_flop(kind)]
    mask = 0
    for index, name in enumerate(flops):
        register = re.split(r"[\[$]", name.lstrip("\\"))[0]
        if any(fnmatch.fnmatchcase(register, pattern) for pattern in storage):
            mask |= 1 << index
    lines = [f"localparam int TOP_FLOPS = {len(flops)};", ""]
    lines.append(f"localparam bit [TOP_FLOPS-1:0] top_flop_storage = {len(flops)}'h{mask:x};")
    lines.append("")
    # A function rather than a wire, so that the vector is built once a
    # sample and not again at every flip-flop change
    lines.append("function automatic logic [TOP_FLOPS-1:0] sample_top_flops();")
    lines.append("  return {")
    body = [f"    {scope}.{reference(name)}.QN" for name in reversed(flops)]
    lines.append(",\n".join(body))
    lines.append("  };")
    lines.append("endfunction")
    lines.append("")
    lines.append("string top_flop_name [TOP_FLOPS] = '{")
    names = [f'  "{name.lstrip(chr(92))}"' for name in flops]
    lines.append(",\n".join(names))
    lines.append("};")
    path.write_text("\n".join(lines) + "\n")
    return len(flops), bin(mask).count("1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, type=pathlib.Path)
    parser.add_argument("--bank", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--scope", default="dut")
    parser.add_argument("--storage", type=pathlib.Path)
    options = parser.parse_args()

    options.out.mkdir(parents=True, exist_ok=True)
    bank_cells, bank_outputs, bank_pins = read_module(options.bank, "lsw_bank")
    top_cells, _, _ = read_module(options.top, "lsw_top")
    flops, gates, memories = write_bank_rail(options.out / "bank_rail.svh", bank_cells, bank_outputs, bank_pins,
                                             f"{options.scope}.u_bank")
    top_flops, storage = write_top_flops(options.out / "top_flops.svh", top_cells, options.scope,
                                         read_storage(options.storage))
    print(f"bank: {flops} flip-flops, {gates} clock gates, {memories} memories a bank; "
          f"top: {top_flops} flip-flops, {storage} of them storage without reset")


if __name__ == "__main__":
    main()
