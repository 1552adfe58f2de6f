import argparse
import gzip
import re
import sys
import tomllib

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?$")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# RTL TOP PORTS
def rtl_ports(files, top):
    for path in files:
        with open(path) as source:
            text = source.read()
        header = re.search(r"^module\s+%s\b.*?\)\s*;" % re.escape(top), text, re.S | re.M)
        if not header:
            continue
        ports = {}
        for line in header.group(0).splitlines():
            if not re.match(r"^\s*(input|output|inout)\b", line):
                continue
            match = PORT.match(line)
            if not match:
                raise SystemExit(f"cannot read the port declaration: {line.strip()}")
            direction, _, high, low, name, _ = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
        return ports
    raise SystemExit(f"no module {top} in the RTL")


# LEF
def check_lef(path, top, ports, outline, figures, failures):
    with open(path) as lef:
        text = lef.read()
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(top), re.escape(top)), text, re.S | re.M)
    if not macro:
        failures.append(f"lef: no macro {top}")
        return
    body = macro.group(1)
    if not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M):
        failures.append("lef: the macro is not of class BLOCK")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        failures.append("lef: the macro has no size")
    else:
        width, height = float(size.group(1)), float(size.group(2))
        figures["lef_width_um"] = width
        figures["lef_height_um"] = height
        for name, value in (("die_width_um", width), ("die_height_um", height)):
            low, high = outline[name]
            if not low <= value <= high:
                failures.append(f"lef: size {value} against the outline's {name} of {low} to {high}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": len(re.findall(r"^\s*RECT\b", pin, re.M)),
        }
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    figures["lef_signal_pins"] = len(signal_pins)
    figures["lef_supply_pins"] = len(pins) - len(signal_pins)
    for name, direction in ports.items():
        if name not in pins:
            failures.append(f"lef: no pin {name}")
        elif pins[name]["direction"] != direction:
            failures.append(f"lef: pin {name} is {pins[name]['direction']}, not {direction}")
        elif not pins[name]["shapes"]:
            failures.append(f"lef: pin {name} has no shape")
    for name in sorted(signal_pins - set(ports)):
        failures.append(f"lef: pin {name} is no port of the RTL")
    if not {pin["use"] for pin in pins.values()} >= {"POWER", "GROUND"}:
        failures.append("lef: no power or no ground pin")


# LIBERTY
def liberty_groups(path):
    stack = []
    with open_text(path) as liberty:
        for line in liberty:
            line = line.strip()
            opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
            if opened:
                stack.append((opened.group(1), opened.group(2), {}))
                continue
            if line == "}":
                kind, name, attributes = stack.pop()
                yield kind, name, attributes, [entry[:2] for entry in stack]
                continue
            attribute = re.match(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;$", line)
            if attribute and stack:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
    if stack:
        raise SystemExit(f"{path}: unbalanced braces")


def check_liberty(path, kit_path, top, ports, clocks, figures, failures):
    label = path.rsplit("/", 1)[-1]
    library = {}
    pins = {}
    buses = {}
    arcs = {}
    for kind, name, attributes, parents in liberty_groups(path):
        cell = next((entry[1] for entry in parents if entry[0] == "cell"), None)
        if kind == "library":
            library = attributes
        elif kind == "bus" and cell == top:
            buses[name] = attributes.get("direction")
        elif kind == "pin" and cell == top:
            bus = next((entry[1] for entry in reversed(parents) if entry[0] == "bus"), None)
            pins[name] = {"direction": attributes.get("direction"), "clock": attributes.get("clock") == "true", "bus": bus}
        elif kind == "timing" and cell == top:
            timing_type = attributes.get("timing_type", "combinational")
            arcs[timing_type] = arcs.get(timing_type, 0) + 1
    # A bus's direction stands in its group, which closes after its pins.
    for pin in pins.values():
        if pin["direction"] is None and pin["bus"]:
            pin["direction"] = buses.get(pin["bus"])
    if not pins:
        failures.append(f"{label}: no cell {top} with pins")
        return
    with open_text(kit_path) as kit_library:
        head = kit_library.read()
    kit = dict(re.findall(r"^\s*(nom_\w+)\s*:\s*([\d.]+)\s*;", head, re.M))
    for key in ("nom_voltage", "nom_temperature"):
        if key not in library or key not in kit or float(library[key]) != float(kit[key]):
            failures.append(f"{label}: {key} {library.get(key)}, against the corner's {kit.get(key)}")
    stem = label.split(".")[0]
    figures[f"{stem}_pins"] = len(pins)
    for name, direction in ports.items():
        if name not in pins:
            failures.append(f"{label}: no pin {name}")
        elif pins[name]["direction"] != direction:
            failures.append(f"{label}: pin {name} is {pins[name]['direction']}, not {direction}")
    for name in sorted(set(pins) - set(ports)):
        failures.append(f"{label}: pin {name} is no port of the RTL")
    for name in clocks:
        if name in pins and not pins[name]["clock"]:
            failures.append(f"{label}: {name} is not a clock pin")
    for timing_type, text in (("setup_rising", "setup"), ("hold_rising", "hold"), ("rising_edge", "clock-to-output")):
        figures[f"{stem}_{text.replace('-', '_')}_arcs"] = arcs.get(timing_type, 0)
        if not arcs.get(timing_type):
            failures.append(f"{label}: no {text} arc")


# HAND-OFF SDC
def check_sdc(path, ports, clocks, figures, failures):
    with open(path) as sdc:
        lines = sdc.read().splitlines()
    budgets = {}
    created = set()
    for line in lines:
        if re.match(r"^\s*source\b", line):
            failures.append(f"sdc: sources another file: {line.strip()}")
        match = re.match(r"^create_clock\b.*-name\s+(\S+)", line)
        if match:
            created.add(match.group(1))
        match = re.match(r"^set_(input|output)_delay\b.*\s-(min|max)\b.*\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]\s*$", line)
        if match:
            kind, bound, braced, bare = match.groups()
            names = braced if braced is not None else bare
            for pattern in names.split():
                # Only * and ? are wildcards in a port query, so bus brackets match as written.
                query = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
                for name in filter(query.match, ports):
                    budgets.setdefault(name, set()).add(f"{kind} {bound}")
    for name in clocks:
        if name not in created:
            failures.append(f"sdc: no clock {name}")
    budgeted = 0
    for name, direction in ports.items():
        if name in clocks:
            continue
        kind = "input" if direction == "input" else "output"
        missing = {f"{kind} min", f"{kind} max"} - budgets.get(name, set())
        if missing:
            failures.append(f"sdc: port {name} has no {' or '.join(sorted(missing))} delay")
        else:
            budgeted += 1
    figures["sdc_ports_budgeted"] = budgeted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--outline", required=True, help="limits file with the die goals")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="MODEL=KIT_LIBRARY of the same corner")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    ports = rtl_ports(options.rtl, options.top)
    with open(options.outline, "rb") as limits:
        goals = {goal["figure"]: (goal["min"], goal["max"]) for goal in tomllib.load(limits).get("goal", [])}
    outline = {name: goals[name] for name in ("die_width_um", "die_height_um")}

    figures = {"rtl_port_bits": len(ports)}
    failures = []
    check_lef(options.lef, options.top, ports, outline, figures, failures)
    for pair in options.liberty:
        model, kit = pair.split("=", 1)
        check_liberty(model, kit, options.top, ports, options.clock, figures, failures)
    check_sdc(options.sdc, ports, options.clock, figures, failures)

    with open(options.out, "w") as report:
        for name, value in figures.items():
            report.write(f"{name} {value}\n")
            print(f"{name} {value}")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL {len(failures) - 40} more failures")
    if failures:
        sys.exit(1)
    print(f"Views: LEF, {len(options.liberty)} timing models and the SDC hold all {len(ports)} port bits of {options.top}")


if __name__ == "__main__":
    main()
