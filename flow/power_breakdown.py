#!/usr/bin/env python3
"""Sign-off's workload power of one level by class: power_breakdown.py RUN_FOLDER [--config signoff/NAME.toml]"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# the share of the total that the classes may miss
RESIDUAL_LIMIT = 0.005

CLASSES = [
    ("memory_clock", "memory clock pins"),
    ("memory_access", "memory access and leakage"),
    ("memory_allowance", "memory allowance of the limits"),
    ("clock_tree", "clock tree"),
    ("flip_flops", "flip-flops"),
    ("hold_buffers", "hold buffers"),
    ("combinational", "other combinational"),
    ("leakage", "leakage"),
]

SEQUENTIAL = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
CLOCK_CELL = re.compile(r"^(BUF|INV|ICG)")
HOLD_NAME = re.compile(r"^hold\d+$")


def fail(message):
    sys.exit(f"power_breakdown.py: {message}")


# configuration with its includes, later files adding keys
def read_config(path, seen=None):
    seen = seen or set()
    if path in seen:
        fail(f"{path} includes itself")
    seen.add(path)
    if not path.is_file():
        fail(f"no configuration {path}")
    with path.open("rb") as handle:
        data = tomllib.load(handle)
    merged = {}
    includes = data.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        merge(merged, read_config(Path(name), seen))
    merge(merged, data)
    return merged


def merge(into, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value


def read_instances(path):
    if not path.is_file():
        fail(f"no instance table {path}")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unknown header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot read the line {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


# toggle rate and duty of every pin that the power check annotated, by instance.pin
def read_activity(path):
    if not path.is_file():
        fail(f"no activity file {path}")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with path.open() as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        fail(f"{path} holds no pin activity")
    return activity


# energy of each edge at the clock pin of a memory, in joules, from its Liberty view
def clock_pin_energy(lib_paths, cell):
    for path in lib_paths:
        text = path.read_text()
        found = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
        if not found:
            continue
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r"voltage_unit\s*:\s*\"?([\d.]+)\s*(m?V)\"?", text)
        if not capacitance or not voltage:
            fail(f"{path}: no capacitance or voltage unit")
        farads = float(capacitance.group(1)) * {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()]
        volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
        body = text[found.end():]
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            block = balanced(body, pin.end() - 1)
            if not re.search(r"\bclock\s*:\s*true", block):
                continue
            energies = {}
            for edge in ("rise_power", "fall_power"):
                table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", block)
                if not table:
                    fail(f"{path}: the clock pin {pin.group(1)} of {cell} has no {edge}")
                values = {float(value) for value in table.group(1).split(",")}
                if len(values) != 1:
                    fail(f"{path}: the {edge} of {cell}/{pin.group(1)} depends on the slew, which the table does not hold")
                energies[edge] = values.pop() * farads * volts * volts
            return pin.group(1), energies["rise_power"], energies["fall_power"], path
        fail(f"{path}: {cell} has no clock pin")
    fail(f"no Liberty view of {cell} among {', '.join(str(path) for path in lib_paths)}")


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    return text[start:]


def plain(name):
    return name.strip().lstrip("\\")


# instances with their pins, and assignments between nets, of a flat gate-level netlist
def read_netlist(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    instances = {}
    aliases = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for part in text.split(";"):
        words = part.split(None, 1)
        if not words:
            continue
        if words[0] == "assign":
            match = re.match(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", part)
            if match:
                aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        if words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        match = statement.match(part)
        if not match:
            continue
        pins = {pin: plain(net) for pin, net in connection.findall(match.group(3)) if net.strip()}
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances, aliases


# cells that drive clock nets: buffers, inverters and gates reached from the clock ports
def clock_tree(instances, aliases, ports):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, cell, pin))
    for target, source in aliases.items():
        loads.setdefault(source, []).append((None, None, target))
    found = set()
    pending = list(ports)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, cell, pin in loads.get(net, []):
            if name is None:
                following = [pin]
            elif CLOCK_CELL.match(cell) and pin in ("A", "CLK"):
                found.add(name)
                following = [instances[name][1].get(output) for output in ("Y", "GCLK")]
            else:
                continue
            for out in following:
                if out and out not in seen:
                    seen.add(out)
                    pending.append(out)
    return found


def breakdown(run, config_path=None):
    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"no report {report_path}")
    report = json.loads(report_path.read_text())
    name = report.get("name")
    power = report.get("checks", {}).get("power", {})
    figures = power.get("figures", {})
    if "power_mw" not in figures or power.get("status") != "pass":
        fail(f"{report_path}: the power check did not pass or gives no power_mw")
    total = figures["power_mw"]["value"]
    config = read_config(Path(config_path or f"signoff/{name}.toml"))
    allowances = config.get("power", {}).get("macro_mw", {})
    if not allowances:
        fail(f"the configuration of {name} gives no power.macro_mw")
    design = json.loads(Path(config["design"]).read_text())
    clock_ports = [clock["port"] for clock in design.get("clocks", [])]
    if not clock_ports:
        fail(f"{config['design']} names no clock port")

    rows = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    instances, aliases = read_netlist(run / "layout" / "final.v")
    tree = clock_tree(instances, aliases, clock_ports)
    libs = sorted((run / "power").glob("*.lib"))

    # each hardened partition counts with its own run's total, which the top's inputs name
    partitions = {}
    for path in report.get("inputs", {}):
        if path.endswith("/report.json"):
            partition_run = Path(path).parent
            partition_report = json.loads(Path(path).read_text())
            partitions[partition_report.get("top")] = partition_run

    sums = {key: 0.0 for key, _ in CLASSES}
    counts = {key: 0 for key, _ in CLASSES}
    memories = {}
    blocks = {}
    for instance, cell, internal, switching, leakage, watts in rows:
        if cell in allowances:
            pin, rise, fall, lib = memories.get(cell) or clock_pin_energy(libs, cell)
            memories[cell] = (pin, rise, fall, lib)
            key = f"{instance}.{pin}"
            if key not in activity:
                fail(f"the activity file has no rate for {key}")
            clock = activity[key] / 2 * (rise + fall)
            if clock > internal * (1 + 1e-4) + 1e-12:
                fail(f"{instance}: {clock * 1e3:.4f} mW at the clock pin exceeds its internal power")
            sums["memory_clock"] += clock
            sums["memory_access"] += watts - clock
            sums["memory_allowance"] += allowances[cell] * 1e-3
            counts["memory_clock"] += 1
            counts["memory_access"] += 1
            counts["memory_allowance"] += 1
            continue
        if cell in partitions:
            if watts != 0.0:
                fail(f"{instance} ({cell}) has {watts} W of its own in the table besides its run's total")
            blocks.setdefault(cell, []).append(instance)
            continue
        if instance not in instances:
            if watts != 0.0:
                fail(f"{instance} ({cell}) draws power but is not in the netlist")
            continue
        if instances[instance][0] != cell:
            fail(f"{instance} is a {cell} in the table but a {instances[instance][0]} in the netlist")
        if instance in tree:
            key = "clock_tree"
        elif SEQUENTIAL.match(cell):
            key = "flip_flops"
        elif HOLD_NAME.match(instance):
            key = "hold_buffers"
        else:
            key = "combinational"
        sums[key] += internal + switching
        sums["leakage"] += leakage
        counts[key] += 1
        counts["leakage"] += leakage > 0

    listed = {row[0] for row in rows}
    unlisted = [name for name in instances if name not in listed]
    if unlisted:
        fail(f"{len(unlisted)} instances of the netlist are not in the power table, such as {unlisted[0]}")

    own = {key: value * 1e3 for key, value in sums.items()}
    expanded = {}
    for cell, names in blocks.items():
        inner = breakdown(partitions[cell])
        counted = [note for note in power.get("notes", []) if note.startswith(f"each {cell} counts with")]
        stated = re.search(r"([0-9.]+) mW", counted[0]) if counted else None
        if not stated or abs(float(stated.group(1)) - inner["total"]) > 0.005:
            fail(f"{report_path}: the top counts {cell} with another figure than {partitions[cell]} gives")
        expanded[cell] = (len(names), inner)
    return {"name": name, "run": run, "total": total, "own": own, "counts": counts, "expanded": expanded,
            "memories": memories, "window": power.get("notes", []), "tree": len(tree)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder with its power check")
    parser.add_argument("--config", help="the level's sign-off configuration, signoff/NAME.toml unless given")
    arguments = parser.parse_args()
    result = breakdown(arguments.run, arguments.config)

    columns = [("own", result["own"])]
    for cell, (copies, inner) in result["expanded"].items():
        columns.append((f"{copies} x {cell}", {key: copies * value for key, value in inner["own"].items()}))
    slice_total = {key: sum(column[key] for _, column in columns) for key, _ in CLASSES}

    print(f"{result['name']}: {result['run']}")
    for note in result["window"]:
        if note.startswith("activity is counted"):
            print(f"  {note}")
    print(f"\n{'class':34}{'cells':>7}" + "".join(f"{title:>20}" for title, _ in columns)
          + (f"{'level':>12}" if len(columns) > 1 else "") + "   (mW)")
    for key, title in CLASSES:
        line = f"{title:34}{result['counts'][key]:7d}" + "".join(f"{column[key]:20.3f}" for _, column in columns)
        if len(columns) > 1:
            line += f"{slice_total[key]:12.3f}"
        print(line)
    added = sum(slice_total.values())
    residual = result["total"] - added
    print(f"{'sum of the classes':41}{added:>{20 * len(columns) + (12 if len(columns) > 1 else 0)}.3f}")
    print(f"{'sign-off power_mw':41}{result['total']:>{20 * len(columns) + (12 if len(columns) > 1 else 0)}.3f}")
    share = residual / result["total"]
    print(f"residual {residual:+.4f} mW ({100 * share:+.3f}%, limit {100 * RESIDUAL_LIMIT:.1f}%)")

    print()
    for cell, (pin, rise, fall, lib) in result["memories"].items():
        print(f"{cell}: memory clock power is the toggle rate of its {pin} pin in the power check's activity times "
              f"{rise * 1e12:.3f} pJ a rising and {fall * 1e12:.3f} pJ a falling edge ({lib.name}); the rest of "
              "its internal, switching and leakage power is access")
    print(f"clock tree: {result['tree']} buffers, inverters and clock gates on nets reached from the clock ports; "
          "hold buffers are the cells named hold<N>; leakage is that of every cell but the memories")
    for cell, (copies, inner) in result["expanded"].items():
        print(f"{cell}: {copies} instances, each counted with {inner['total']:.3f} mW from {inner['run']}")

    if abs(share) > RESIDUAL_LIMIT:
        print("POWER BREAKDOWN FAIL: the classes miss the total")
        return 1
    print("POWER BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
