#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
CELL = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(L|SL)(\s)")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--chains")
parser.add_argument("--out", required=True)
options = parser.parse_args()

out = Path(options.out)
out.mkdir(parents=True, exist_ok=True)
netlist = Path(options.netlist)
if not netlist.is_file():
    fail(f"no netlist {netlist}")

# NETLIST COPY
# The kit has cell models for RVT only, so LVT and SLVT cells are simulated as their RVT twins,
# which have the same function.
ports = []
in_top = False
mapped = 0
with netlist.open() as source, (out / "netlist.v").open("w") as copy:
    for line in source:
        if line.startswith("module "):
            in_top = re.match(r"module\s+(\S+)", line).group(1) == options.top
        elif in_top:
            port = PORT.match(line)
            if port:
                direction, msb, lsb, name = port.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports.append((direction, name, width, msb, lsb))
        line, count = CELL.subn(r"\1\2_ASAP7_75t_R\4", line, count=1)
        mapped += count
        copy.write(line)
if not ports:
    fail(f"no ports of {options.top} in {netlist}")
print(f"Netlist: {len(ports)} ports, {mapped} LVT and SLVT cells mapped to RVT models")

# PORT DECLARATIONS
# Every input starts idle at 0, and the testbench drives only the ones that matter.
# Single-bit outputs are the control outputs, and the apb_ ones belong to the APB clock. Names are
# listed from bit 0 of each control vector.
names = {name for _, name, _, _, _ in ports}
lines = []
for direction, name, width, msb, lsb in ports:
    vector = f"[{msb}:{lsb}] " if msb is not None else ""
    if direction == "input":
        lines.append(f"logic {vector}{name} = '0;")
    else:
        lines.append(f"wire {vector}{name};")
controls = {"core": [], "apb": []}
for direction, name, width, _, _ in ports:
    if direction == "output" and width == 1:
        controls["apb" if name.startswith("apb_") else "core"].append(name)
for domain, members in controls.items():
    if not members:
        fail(f"no single-bit {domain} output")
    upper = domain.upper()
    lines.append(f"localparam int {upper}_CONTROLS = {len(members)};")
    lines.append(f"wire [{upper}_CONTROLS-1:0] {domain}_controls = {{{', '.join(members)}}};")
    quoted = ", ".join(f'"{name}"' for name in reversed(members))
    lines.append(f"localparam string {upper}_CONTROL_NAMES [{upper}_CONTROLS] = '{{{quoted}}};")
(out / "ports.svh").write_text("\n".join(lines) + "\n")
print("Control outputs: " + " ".join(controls["core"] + controls["apb"]))

# SCAN CHAINS
if options.chains:
    chains_file = Path(options.chains)
    if not chains_file.is_file():
        fail(f"no chain list {chains_file}")
    rows = chains_file.read_text().splitlines()
    if not rows or rows[0].split("\t")[:4] != ["chain", "clock", "flops", "inverting"]:
        fail(f"{chains_file} has no chain header")
    chains = []
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        if len(fields) < 4 or not all(field.isdigit() for field in (fields[0], fields[2], fields[3])):
            fail(f"{chains_file} line {number} is not a chain: {row!r}")
        index, clock, flops, inverting = int(fields[0]), fields[1], int(fields[2]), int(fields[3])
        if index != len(chains):
            fail(f"{chains_file} line {number}: chain {index} out of order")
        if clock not in names:
            fail(f"chain {index} is on {clock}, which is no port of {options.top}")
        if flops < 1 or inverting not in (0, 1):
            fail(f"chain {index}: {flops} flops, inverting {inverting}")
        chains.append((clock, flops, inverting))
    widths = {name: width for _, name, width, _, _ in ports}
    for port in ("scan_in", "scan_out"):
        if widths.get(port) != len(chains):
            fail(f"{len(chains)} chains, but {port} has {widths.get(port, 0)} bits")
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        "localparam int CHAIN_FLOPS [CHAINS] = '{" + ", ".join(str(flops) for _, flops, _ in chains) + "};",
        "localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(inverting) for _, _, inverting in chains) + "};",
        "localparam string CHAIN_CLOCKS [CHAINS] = '{" + ", ".join(f'"{clock}"' for clock, _, _ in chains) + "};",
        "localparam int LONGEST_CHAIN = " + str(max(flops for _, flops, _ in chains)) + ";",
    ]
    (out / "chains.svh").write_text("\n".join(lines) + "\n")
    print(f"Scan chains: {len(chains)}, longest {max(flops for _, flops, _ in chains)} flops")
