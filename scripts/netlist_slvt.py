#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1)\b")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(.*\)$", re.DOTALL)
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLDS = {"R": "rvt", "L": "lvt", "SL": "slvt"}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--macro", action="append", required=True)
parser.add_argument("--limit-pct", type=float, required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

failures = []
figures = {}
netlist = Path(options.netlist)

# STATEMENTS
# Every statement of the netlist must be a module line, a declaration, an assignment or a cell, so
# nothing is left uncounted.
masters = Counter()
modules = 0
ends = 0
if not netlist.is_file():
    failures.append(f"no netlist {netlist}")
else:
    statement = ""
    start = 0
    for number, line in enumerate(netlist.open(), start=1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if not statement:
            start = number
        statement = f"{statement} {text}".strip()
        if statement == "endmodule":
            ends += 1
            statement = ""
            continue
        if not statement.endswith(";"):
            continue
        body = statement[:-1].strip()
        statement = ""
        if body.startswith("module "):
            modules += 1
        elif DECLARATION.match(body) or body.startswith("assign "):
            pass
        elif INSTANCE.match(body):
            masters[INSTANCE.match(body).group(1)] += 1
        else:
            failures.append(f"line {start} is not understood: {body[:80]}")
            break
    if statement and not failures:
        failures.append(f"the netlist ends inside a statement from line {start}")
    if (modules != 1 or ends != 1) and not failures:
        failures.append(f"{modules} modules and {ends} ends, where a flat netlist has one of each")

# CELLS BY THRESHOLD
# Taps, fill and decap cells are left out of the count, and so are the macros.
counts = Counter()
for master, count in masters.items():
    cell = STANDARD_CELL.match(master)
    if master in options.macro:
        counts["macros"] += count
    elif cell and PHYSICAL.match(master):
        counts["physical"] += count
    elif cell:
        counts[THRESHOLDS[cell.group(2)]] += count
    else:
        failures.append(f"cell {master} is neither an ASAP7 standard cell nor a macro")
cells = counts["rvt"] + counts["lvt"] + counts["slvt"]
figures["cells"] = cells
for name in ("rvt", "lvt", "slvt"):
    figures[f"{name}_cells"] = counts[name]
figures["physical_cells_left_out"] = counts["physical"]
figures["macros"] = counts["macros"]
if cells == 0 and not failures:
    failures.append("no standard cells")
if not failures:
    share = 100.0 * counts["slvt"] / cells
    figures["slvt_share_pct"] = f"{share:.2f}"
    figures["slvt_limit_pct"] = f"{options.limit_pct:g}"
    if share > options.limit_pct:
        failures.append(f"slvt_share_pct is {share:.2f}, over {options.limit_pct:g}")

# RESULTS
with open(options.out, "w") as report:
    for name, value in figures.items():
        report.write(f"{name} {value}\n")
for name, value in figures.items():
    print(f"{name} {value}")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"SLVT share: {figures['slvt_share_pct']}% of {cells} cells, limit {options.limit_pct:g}%")
