#!/usr/bin/env python3
"""Stage-by-stage comparison of the layer RC estimate against extraction on chosen paths.

select: from check-rc's paths.txt and paths_compared.txt, the paths whose delay error exceeds a bar (or the
        largest errors where none does) and the worst register-to-register paths, for flow/scripts/rc_breakdown.tcl.
table:  the two reports of that script side by side, stage by stage, with each net's global-route and routed
        length and vias by layer.
"""
import argparse
import re
import sys
from collections import defaultdict


def tcl_list(text):
    """Split a Tcl list of words and braced groups."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if depth:
        raise ValueError(f"unbalanced braces in: {text[:80]}")
    if word:
        words.append(word)
    return words


def select(arguments):
    errors = {}
    for line in open(arguments.compared):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 8:
            sys.exit(f"paths_compared line not understood: {line.strip()}")
        if fields[4] == "unpaired":
            continue
        errors[(fields[0], fields[1], fields[2], fields[3])] = float(fields[6])
    edge_words = {"^": "rise", "v": "fall"}
    paths = []
    for line in open(arguments.paths):
        if not line.strip():
            continue
        pins, edges, delay, slack = tcl_list(line.strip())
        pins, edges = tcl_list(pins), tcl_list(edges)
        key = (pins[0], pins[-1], edge_words[edges[0]], edge_words[edges[-1]])
        if key not in errors:
            sys.exit(f"path {key} has no compared figure")
        paths.append((line.strip(), errors[key], "/" in pins[0] and "/" in pins[-1]))

    # beyond the bar, or the largest errors where none is, then the worst register paths by slack
    largest = sorted(paths, key=lambda path: -abs(path[1]))
    chosen = [path for path in largest if abs(path[1]) > arguments.bar] or largest[:arguments.largest]
    register_paths = [path for path in paths if path[2] and path not in chosen][:arguments.registers]
    if not chosen and not register_paths:
        sys.exit("no path chosen")
    with open(arguments.out, "w") as out:
        out.write("\n".join(path[0] for path in chosen + register_paths) + "\n")
    print(f"{len(chosen)} paths by error (bar {arguments.bar}%), {len(register_paths)} register paths by slack")


def read_report(file):
    """Points of each path: pin, cell, kind (port, cell output, wire into an input), delay, slew, load, net."""
    paths, current, net, last_instance = {}, None, None, None
    for line in open(file):
        match = re.match(r"^PATH (\d+)$", line.strip())
        if match:
            current = int(match.group(1))
            paths[current] = {"stages": []}
            last_instance, net = None, None
            continue
        if current is None:
            continue
        fields = line.split()
        if len(fields) == 2 and fields[1] == "(net)":
            net = fields[0]
            continue
        edge = next((place for place, field in enumerate(fields) if field in ("^", "v")), None)
        if edge is None or edge + 2 >= len(fields) + 1 or not fields[-1].startswith("("):
            continue
        numbers = fields[:edge]
        if len(numbers) not in (3, 5) or "time" in line or "clock" in line:
            continue
        fanout, cap = (int(numbers[0]), float(numbers[1])) if len(numbers) == 5 else (None, None)
        slew, delay = float(numbers[-3]), float(numbers[-2])
        pin, cell = fields[edge + 1], fields[edge + 2].strip("()")
        instance = pin.rsplit("/", 1)[0] if "/" in pin else None
        if cell in ("in", "out"):
            kind = "port"
        elif instance is not None and instance == last_instance:
            kind = "cell"
        else:
            kind = "wire"
        if not paths[current]["stages"]:
            kind = "start"
        last_instance = instance
        paths[current]["stages"].append({"pin": pin, "cell": cell, "kind": kind, "delay": delay, "slew": slew,
                                         "cap": cap, "fanout": fanout, "net": net if kind == "wire" else None})
        net = None
    return paths


def read_guides(file):
    """Global-route length by layer of each net in um, from the guides that the router kept."""
    guides = defaultdict(lambda: defaultdict(float))
    for line in open(file):
        fields = tcl_list(line.strip())
        if len(fields) != 7 or fields[1] != "guide":
            sys.exit(f"nets line not understood: {line.strip()}")
        name, layer = fields[0], fields[2]
        x0, y0, x1, y1 = (int(value) for value in fields[3:])
        # a guide covers the gcells of one run, so the run spans its long side less one gcell
        guides[name][layer] += abs((x1 - x0) - (y1 - y0))
    return guides


def read_def_wires(file, names):
    """Routed length by layer (um) and vias by name of the named nets, from a routed DEF."""
    wires = defaultdict(lambda: defaultdict(float))
    vias = defaultdict(lambda: defaultdict(int))
    units, inside, current, wanted = 1000.0, False, None, set(names)
    for line in open(file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1].replace("\\", "")
            if current not in wanted:
                current = None
            continue
        if current is None:
            continue
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)$", stripped)
        if not match:
            continue
        layer, rest = match.group(1), match.group(2)
        rest = re.sub(r"\s(RECT|VIRTUAL).*$", "", rest)
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", rest):
            if previous is not None:
                x = previous[0] if x == "*" else float(x)
                y = previous[1] if y == "*" else float(y)
                wires[current][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
            elif x == "*" or y == "*":
                continue
            else:
                x, y = float(x), float(y)
            previous = (x, y)
        via = re.search(r"\)\s+(\w*VIA\w*)\s*;?$", rest)
        if via:
            vias[current][via.group(1)] += 1
    return wires, vias, units


def layer_text(table, name):
    entries = table.get(name, {})
    return " ".join(f"{layer}:{value:.1f}" if isinstance(value, float) else f"{layer}:{value}"
                    for layer, value in sorted(entries.items()) if value) or "-"


def net_names(paths):
    return {stage["net"] for path in paths.values() for stage in path["stages"] if stage["net"]}


def table(arguments):
    extracted = read_report(arguments.extracted)
    estimated = read_report(arguments.estimated)
    guides = read_guides(arguments.nets)
    wires, vias, units = read_def_wires(arguments.def_file, guides.keys() | net_names(extracted))
    guides = {name: {layer: length / units for layer, length in layers.items()} for name, layers in guides.items()}
    out = open(arguments.out, "w")
    totals = defaultdict(float)
    for index in sorted(extracted):
        ext, est = extracted[index]["stages"], estimated.get(index, {"stages": []})["stages"]
        if [stage["pin"] for stage in ext] != [stage["pin"] for stage in est]:
            sys.exit(f"path {index}: the two reports do not give the same pins")
        # as check-rc counts it, from the start point's arrival, so the launch (a port's driver, or a register's
        # clock pin and output) is shown but not added
        launch = 1 if ext[0]["cell"] == "in" else 2
        for stage in ext[:launch] + est[:launch]:
            stage["kind"] = "start"
        ext_total = sum(stage["delay"] for stage in ext[launch:])
        est_total = sum(stage["delay"] for stage in est[launch:])
        start, end = ext[0]["pin"], ext[-1]["pin"]
        out.write(f"path {index}: {start} to {end}, data delay estimated {est_total:.2f} ps, extracted "
                  f"{ext_total:.2f} ps, {est_total - ext_total:+.2f} ps ({100 * (est_total - ext_total) / ext_total:+.2f}%)\n")
        out.write(f"{'kind':5} {'pin':48} {'cell':22} {'est_ps':>7} {'ext_ps':>7} {'diff':>6} {'est_slew':>8} "
                  f"{'ext_slew':>8} {'est_fF':>7} {'ext_fF':>7}  net: global route um / routed um / vias\n")
        for stage_est, stage_ext in zip(est, ext):
            difference = stage_est["delay"] - stage_ext["delay"]
            if stage_ext["kind"] != "start":
                totals[(index, stage_ext["kind"])] += difference
            cap_est = f"{stage_est['cap']:.2f}" if stage_est["cap"] is not None else ""
            cap_ext = f"{stage_ext['cap']:.2f}" if stage_ext["cap"] is not None else ""
            net_text = ""
            if stage_ext["kind"] == "wire" and stage_ext["net"]:
                name = stage_ext["net"]
                net_text = (f"{name}: {layer_text(guides, name)} / {layer_text(wires, name)} / "
                            f"{layer_text(vias, name)}")
            out.write(f"{stage_ext['kind']:5} {stage_ext['pin'][:48]:48} {stage_ext['cell'][:22]:22} "
                      f"{stage_est['delay']:7.2f} {stage_ext['delay']:7.2f} {difference:+6.2f} "
                      f"{stage_est['slew']:8.2f} {stage_ext['slew']:8.2f} {cap_est:>7} {cap_ext:>7}  {net_text}\n")
        cell_part = totals[(index, "cell")] + totals[(index, "port")]
        out.write(f"  difference: drivers {cell_part:+.2f} ps, wires {totals[(index, 'wire')]:+.2f} ps\n\n")
    out.close()
    print(open(arguments.out).read())


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("select")
    chooser.add_argument("--paths", required=True)
    chooser.add_argument("--compared", required=True)
    chooser.add_argument("--bar", type=float, default=4.0)
    chooser.add_argument("--registers", type=int, default=10)
    chooser.add_argument("--largest", type=int, default=5)
    chooser.add_argument("--out", required=True)
    tabler = commands.add_parser("table")
    tabler.add_argument("--extracted", required=True)
    tabler.add_argument("--estimated", required=True)
    tabler.add_argument("--nets", required=True)
    tabler.add_argument("--def", dest="def_file", required=True)
    tabler.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"select": select, "table": table}[arguments.command](arguments)


if __name__ == "__main__":
    main()
