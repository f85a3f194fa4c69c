#!/usr/bin/env python3
"""Per-layer wire R and C for placement and global-route estimation.

Reads the kit's technology LEF (width, pitch, direction of each routing layer) and the
extraction rules (resistance and capacitance tables by context and spacing), and writes
the set_layer_rc / set_wire_rc lines that the flow sources in place of the kit's setRC.tcl.
With --routed, the capacitance of each layer listed there is the extracted capacitance of
the routed partition per micron of its global routes, rounded up to --step. A file that lists a
layer once for each of several layouts gives the sums over those layouts. With --routed-top, a
layer listed there takes the extracted capacitance per micron of routed wire on the top, since the
two routers lay that layer on different nets and its global-route length is no stable measure.
Resistance is the rules' value as it stands, unrounded.

    flow/derive_rc.py TECH.lef RULES [--routed FIGURES] [--routed-top FIGURES] [--occupancy 0.5] [--table] > flow/asap7_rc.tcl
"""

import argparse
import math
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# via resistances: neither the LEF nor the rules give them, so the kit's own values stand
KIT_VIA_RESISTANCE = {
    "V1": 1.72e-02, "V2": 1.72e-02, "V3": 1.72e-02, "V4": 1.18e-02,
    "V5": 1.18e-02, "V6": 8.20e-03, "V7": 8.20e-03, "V8": 6.30e-03,
}


def read_lef(path):
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers.setdefault(name, {})
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name in LAYERS:
                if words[0] == "WIDTH" and "width" not in layers[name]:
                    layers[name]["width"] = float(words[1])
                elif words[0] == "PITCH" and "pitch" not in layers[name]:
                    layers[name]["pitch"] = float(words[1])
                elif words[0] == "DIRECTION":
                    layers[name]["direction"] = words[1].lower()
    return {layer: layers[layer] for layer in LAYERS}


def read_rules(path):
    """Tables keyed by (metal, context); each row is (spacing, coupling, fringe, resistance)."""
    tables = {}
    key = None
    header = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)?\s*(.*)$")
    with open(path) as rules:
        for line in rules:
            line = line.strip()
            if line.startswith("DIST count") or line.startswith("WIDTH Table"):
                continue
            if line == "END DIST":
                key = None
                continue
            match = header.match(line)
            if match and match.group(3) and not match.group(3).startswith("WIDTH"):
                metal = int(match.group(1))
                words = match.group(3).split()
                if match.group(2) is None:
                    continue
                context = (match.group(2),) + tuple(words)
                key = (metal, " ".join(context))
                tables[key] = []
                continue
            if key is not None:
                values = line.split()
                if len(values) == 4:
                    tables[key].append(tuple(float(value) for value in values))
    return tables


def side_capacitance(rows, spacing):
    """Coupling plus fringe on one side of a wire for a neighbour at the given spacing (pF/um)."""
    rows = sorted(row for row in rows if row[0] > 0)
    if spacing is None or spacing > rows[-1][0]:
        far = [row for row in rows if row[1] == 0]
        return sum(row[2] for row in far) / len(far)
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            coupling = low[1] + share * (high[1] - low[1])
            fringe = low[2] + share * (high[2] - low[2])
            return coupling + fringe
    return rows[0][1] + rows[0][2]


def context_table(tables, metal):
    """Rows for a wire between the layer below and the layer above, or the nearest context the rules give."""
    for context in (f"OVER {metal - 1} UNDER {metal + 1}", f"OVER {metal - 1}", f"UNDER {metal + 1}", "OVER 0"):
        rows = tables.get((metal, context))
        if rows:
            return context, rows
    raise SystemExit(f"derive_rc: no capacitance table for M{metal}")


def read_routed(path):
    """Extracted fF, global-route um and detailed-route um of each layer, summed over the layouts listed."""
    figures = {}
    with open(path) as routed:
        for line in routed:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or words[0] not in LAYERS:
                raise SystemExit(f"derive_rc: {path}: cannot read '{line.strip()}'")
            layer = figures.setdefault(words[0], {"extracted": 0.0, "global_route": 0.0, "detailed_route": 0.0})
            layer["extracted"] += float(words[1])
            layer["global_route"] += float(words[2])
            layer["detailed_route"] += float(words[3])
    return figures


def round_up(value, step):
    return math.ceil(value / step - 1e-6) * step


def layer_values(lef, tables, occupancy):
    values = {}
    for index, layer in enumerate(LAYERS, start=1):
        width = lef[layer]["width"]
        pitch = lef[layer]["pitch"]
        resistance = tables.get((index, "RESOVER 0"))
        if not resistance:
            raise SystemExit(f"derive_rc: no resistance table for {layer}")
        ohms = resistance[0][3]
        context, rows = context_table(tables, index)
        # neighbour on each side: next track with the given occupancy, else the one after, else none
        near = pitch - width
        next_out = 2 * pitch - width
        per_side = (occupancy * side_capacitance(rows, near)
                    + (1 - occupancy) * occupancy * side_capacitance(rows, next_out)
                    + (1 - occupancy) ** 2 * side_capacitance(rows, None))
        values[layer] = {
            "width": width, "pitch": pitch, "context": context,
            "resistance": ohms, "capacitance": 2 * per_side * 1000.0, "rules": 2 * per_side * 1000.0,
            "min_space": 2 * side_capacitance(rows, near) * 1000.0,
            "isolated": 2 * side_capacitance(rows, None) * 1000.0,
            "direction": lef[layer].get("direction", ""),
        }
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("rules")
    parser.add_argument("--occupancy", type=float, default=0.5)
    parser.add_argument("--routed", help="per-layer figures of the routed partition")
    parser.add_argument("--routed-top", help="per-layer figures of the routed top, fitted per micron of routed wire")
    parser.add_argument("--step", type=float, default=0.001, help="fF/um to which a routed value is rounded up")
    parser.add_argument("--clock-layer", default="M5")
    parser.add_argument("--table", action="store_true", help="print an RST table in place of the Tcl")
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef)
    tables = read_rules(arguments.rules)
    values = layer_values(lef, tables, arguments.occupancy)
    signal_layers = ["M2", "M3", "M4", "M5", "M6"]
    signal_c = sum(values[layer]["capacitance"] for layer in signal_layers) / len(signal_layers)

    # The estimate prices the global routes, so a routed layer's value is its extracted capacitance per
    # micron of global route. Rounding up keeps the estimate on the slow side of extraction.
    routed = read_routed(arguments.routed) if arguments.routed else {}
    for layer, figures in routed.items():
        if figures["global_route"] <= 0:
            raise SystemExit(f"derive_rc: {layer} has no global-route length in {arguments.routed}")
        values[layer]["fitted"] = figures["extracted"] / figures["global_route"]
        values[layer]["capacitance"] = round_up(values[layer]["fitted"], arguments.step)
    if all(layer in routed for layer in signal_layers):
        extracted = sum(routed[layer]["extracted"] for layer in signal_layers)
        length = sum(routed[layer]["global_route"] for layer in signal_layers)
        signal_c = round_up(extracted / length, arguments.step)
    elif routed:
        raise SystemExit(f"derive_rc: {arguments.routed} must give every one of {' '.join(signal_layers)}")

    routed_top = read_routed(arguments.routed_top) if arguments.routed_top else {}
    for layer, figures in routed_top.items():
        if layer in routed:
            raise SystemExit(f"derive_rc: {layer} is given for both the partition and the top")
        if figures["detailed_route"] <= 0:
            raise SystemExit(f"derive_rc: {layer} has no routed length in {arguments.routed_top}")
        values[layer]["fitted"] = figures["extracted"] / figures["detailed_route"]
        values[layer]["capacitance"] = round_up(values[layer]["fitted"], arguments.step)

    if arguments.table:
        print("===== ======== ======== =============== ======== ============= ============ ============= ======= =======")
        print("layer width um pitch um context         R ohm/um C rules fF/um C near fF/um C alone fF/um fitted  C fF/um")
        print("===== ======== ======== =============== ======== ============= ============ ============= ======= =======")
        for layer, value in values.items():
            fitted = f"{value['fitted']:.4f}" if "fitted" in value else "none"
            print(f"{layer:<5} {value['width']:<8.3f} {value['pitch']:<8.3f} {value['context']:<15} "
                  f"{value['resistance'] * 1000:<8.1f} {value['rules']:<13.3f} "
                  f"{value['min_space']:<12.3f} {value['isolated']:<13.3f} {fitted:<7} {value['capacitance']:.3f}")
        print("===== ======== ======== =============== ======== ============= ============ ============= ======= =======")
        print(f"signal C {signal_c:.3f} fF/um")
        return

    out = sys.stdout
    inputs = "the technology LEF and the extraction rules"
    for name in (arguments.routed, arguments.routed_top):
        if name:
            inputs += f", {name}"
    out.write(f"# generated by flow/derive_rc.py from {inputs}\n")
    if routed:
        out.write(f"# {' '.join(routed)} fitted to the routed partition and rounded up to {arguments.step} fF/um, "
                  f"the rest at track occupancy {arguments.occupancy}\n")
    if routed_top:
        out.write(f"# {' '.join(routed_top)} fitted per micron of routed wire to the routed tops of "
                  f"{arguments.routed_top}\n")
    else:
        out.write(f"# track occupancy {arguments.occupancy}\n")
    out.write("# units: kohm/um and fF/um\n")
    for layer, value in values.items():
        out.write(f"set_layer_rc -layer {layer} -resistance {value['resistance']:.5E} "
                  f"-capacitance {value['capacitance']:.5E}\n")
    signal_r = sum(values[layer]["resistance"] for layer in signal_layers) / len(signal_layers)
    out.write(f"set_wire_rc -signal -resistance {signal_r:.5E} -capacitance {signal_c:.5E}\n")
    out.write(f"set_wire_rc -clock -layer {arguments.clock_layer}\n")
    out.write("\n")
    for via, ohms in KIT_VIA_RESISTANCE.items():
        out.write(f"set_layer_rc -via {via} -resistance {ohms:.2E}\n")


if __name__ == "__main__":
    main()
