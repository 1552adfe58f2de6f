#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CASE = re.compile(r"^LATENCY case (\d+) conn (\d+) measured ([01]) taken (-?\d+) decided (-?\d+) reason (\S+) label (.+)$")
COUNT = re.compile(r"^LATENCY cases (\d+)$")
PROBE_ERROR = re.compile(r"^LATENCY error (.+)$")
RUN_END = re.compile(r"^BENCH (PASS|FAIL \d+ errors in test resume)$")
BENCH_ERROR = re.compile(r"^ERROR cycle (\d+): (.+)$")
TIMEOUT_STATUS = 124

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--status", type=int, required=True)
parser.add_argument("--limit", type=int, required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

failures = []
notes = []
log = Path(options.log)

# SIMULATION LOG
cases = {}
count = None
run_end = None
bench_errors = []
if options.status == TIMEOUT_STATUS:
    failures.append("the simulation timed out")
elif options.status not in (0, 1):
    failures.append(f"the simulator exited with status {options.status}")
if not log.is_file():
    failures.append(f"no simulation log {log}")
else:
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), start=1):
        if RUN_END.match(line):
            run_end = line
        elif BENCH_ERROR.match(line):
            bench_errors.append((int(BENCH_ERROR.match(line).group(1)), line))
        if not line.startswith("LATENCY"):
            continue
        if CASE.match(line):
            index, conn, measured, taken, decided, reason, label = CASE.match(line).groups()
            cases[int(index)] = {"conn": int(conn), "measured": measured == "1", "taken": int(taken),
                                 "decided": int(decided), "reason": reason, "label": label}
        elif COUNT.match(line):
            count = int(COUNT.match(line).group(1))
        elif PROBE_ERROR.match(line):
            failures.append(f"probe: {PROBE_ERROR.match(line).group(1)}")
        else:
            failures.append(f"line {number} is not understood: {line[:100]}")

# COMPLETENESS
if run_end is None:
    failures.append("the resume run did not reach its end")
if count is None:
    failures.append("the probe reported no cases")
elif count == 0 or sorted(cases) != list(range(count)):
    failures.append(f"the probe announced {count} cases and reported {len(cases)}")
for case in cases.values():
    if case["taken"] < 0:
        failures.append(f"{case['label']}: the west port never took the header's last byte")
    elif case["decided"] < 0:
        failures.append(f"{case['label']}: no decision")
    elif case["decided"] <= case["taken"]:
        failures.append(f"{case['label']}: decided in cycle {case['decided']}, before the header in cycle {case['taken']}")
    if case["decided"] >= 0 and case["reason"] != "PASS":
        failures.append(f"{case['label']}: decided {case['reason']}, expected PASS")
measured = [case for case in cases.values() if case["measured"]]
if not measured:
    failures.append("no measured case")

# An error of the bench while the cases were in flight spoils them. Other errors of the run are
# shown but left to the bench.
taken = [case["taken"] for case in cases.values() if case["taken"] >= 0]
if taken:
    first = min(taken)
    last = max([case["decided"] for case in cases.values()] + taken)
    for cycle, line in bench_errors:
        if first <= cycle <= last:
            failures.append(f"bench error among the cases: {line}")
        else:
            notes.append(line)
if run_end and run_end != "BENCH PASS":
    notes.append(f"the resume run ended with {run_end}")

# LATENCY
figures = []
complete = not failures
for case in measured:
    if case["decided"] <= case["taken"]:
        continue
    cycles = case["decided"] - case["taken"]
    figures.append((case["label"], cycles))
    if cycles > options.limit:
        failures.append(f"{case['label']}: {cycles} cycles, above {options.limit}")

# RESULTS
with open(options.out, "w") as report:
    for label, cycles in figures:
        report.write(f"{label}: {cycles} cycles\n")
    if complete:
        report.write(f"decision_latency_cycles {max(cycles for _, cycles in figures)}\n")
        report.write(f"decision_latency_limit {options.limit}\n")
for label, cycles in figures:
    print(f"{label}: {cycles} cycles")
for note in notes:
    print(f"NOTE {note}")
for failure in failures:
    print(f"FAIL {failure}")
if complete:
    print(f"decision_latency_cycles {max(cycles for _, cycles in figures)}")
if failures:
    sys.exit(1)
print(f"Decision latency: at most {max(cycles for _, cycles in figures)} cycles over {len(figures)} cases, "
      f"limit {options.limit}")
