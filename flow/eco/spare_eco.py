#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_model import Liberty, Netlist, REGISTER_SUFFIX, fail  # noqa: E402


# placement from the DEF, in microns
def read_def_places(path):
    places = {}
    units = 1000
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        fail(f"{path}: no placed component")
    return places


class Logic:
    """The base netlist as nets, drivers and loads, with the functions of its combinational cells."""

    def __init__(self, netlist_path, liberty):
        netlist = Netlist(netlist_path)
        self.netlist = netlist
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.assigns:
            a, b = find(left), find(right)
            if a != b:
                if a.startswith("1'b"):
                    a, b = b, a
                parent[a] = b
        self.root = find
        self.driver = {}
        self.loads = defaultdict(list)
        self.instances = {}
        self.registers = {}
        for instance, (master, connections) in netlist.instances.items():
            cell = liberty.cell(master)
            if cell is None:
                continue
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = find(bits[0])
            self.instances[instance] = (master, cell, pins)
            for pin, net in pins.items():
                direction = cell.directions.get(pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
            if cell.kind == "register":
                name = REGISTER_SUFFIX.sub("", instance)
                self.registers[name] = instance
        self.port_nets = {}
        for name, direction in netlist.ports:
            bounds = netlist.ranges.get(name)
            if bounds:
                low, high = min(bounds), max(bounds)
                bits = [f"{name}[{b}]" for b in range(low, high + 1)]
            else:
                bits = [name]
            for bit in bits:
                self.port_nets[bit] = find(bit)

    # the net of a register's output, with its polarity against the register's state
    def register_output(self, name):
        instance = self.registers.get(name) or fail(f"no register {name} in the base netlist")
        master, cell, pins = self.instances[instance]
        for pin, direction in cell.directions.items():
            if direction == "output" and pin in pins:
                inverted = pin.startswith("QN") or cell.functions.get(pin) is not None and \
                    cell.functions[pin].text.startswith("!") or pin == "QN"
                return pins[pin], (0 if inverted else 1)
        fail(f"register {name} has no connected output")

    # Every net whose cone reaches only the given inputs, by its function over all their values.
    def functions_over(self, inputs):
        width = 1 << len(inputs)
        mask = (1 << width) - 1
        values = {}
        for index, net in enumerate(inputs):
            half = 1 << index
            pattern = ((1 << half) - 1) << half
            length = 2 * half
            while length < width:
                pattern |= pattern << length
                length *= 2
            values[net] = pattern & mask
        values["1'b0"] = 0
        values["1'b1"] = mask
        frontier = list(inputs)
        while frontier:
            net = frontier.pop()
            for instance, _ in self.loads.get(net, []):
                master, cell, pins = self.instances[instance]
                if cell.kind != "comb":
                    continue
                for pin, function in cell.functions.items():
                    out = pins.get(pin)
                    if out is None or out in values:
                        continue
                    arguments = []
                    for name in function.inputs:
                        source = pins.get(name)
                        if source not in values:
                            break
                        arguments.append(values[source])
                    else:
                        values[out] = function.evaluate(arguments, mask) & mask
                        frontier.append(out)
        return values, mask


# expressions over the base registers, as the change's description writes them
class Expression:
    name = re.compile(r"q\('([^']+)'\)")

    def __init__(self, text):
        self.text = text
        self.registers = sorted(set(self.name.findall(text)))

    def evaluate(self, register_values, mask):
        scope = {
            "q": lambda name: register_values[name],
            "NOT": lambda a: mask ^ a,
            "AND": lambda *a: _fold(a, lambda x, y: x & y, mask),
            "OR": lambda *a: _fold(a, lambda x, y: x | y, 0),
            "XOR": lambda a, b: a ^ b,
        }
        return eval(self.text, {"__builtins__": {}}, scope) & mask


def _fold(items, operator, start):
    result = start
    for item in items:
        result = operator(result, item)
    return result


# find: each signal that the change reads, as the AND of the fewest nets of the base netlist (each taken
# true or complemented), proved by evaluating every value of the registers that the signal reads
# Of nets that cover as much, the one whose driver lies nearest the place given is taken, so that the tap is short.
def cover(values, mask, target, distance):
    literals = []
    for net, value in values.items():
        if net.startswith("1'b"):
            continue
        for polarity, literal in ((1, value), (0, mask ^ value)):
            if literal != mask and target & ~literal & mask == 0:
                literals.append((net, polarity, literal))
    chosen = []
    current = mask
    while current != target:
        best = None
        for net, polarity, literal in sorted(literals, key=lambda item: (distance(item[0]), item[0], item[1])):
            gain = (current & ~literal & mask).bit_count()
            if gain and (best is None or gain > best[0]):
                best = (gain, net, polarity, literal)
        if best is None:
            return None
        chosen.append((best[1], best[2]))
        current &= best[3]
    return chosen


def command_find(args):
    with open(args.change) as handle:
        change = json.load(handle)
    liberty = Liberty(args.liberty)
    logic = Logic(args.netlist, liberty)
    places = read_def_places(args.def_file)
    found = {}
    for signal, text in change["signals"].items():
        expression = Expression(text)
        outputs = {name: logic.register_output(name) for name in expression.registers}
        inputs = sorted({net for net, _ in outputs.values()})
        if len(inputs) > 24:
            fail(f"{signal}: {len(inputs)} inputs are too many to compare exhaustively")
        values, mask = logic.functions_over(inputs)
        register_values = {name: values[net] if polarity else mask ^ values[net]
                           for name, (net, polarity) in outputs.items()}
        target = expression.evaluate(register_values, mask)
        near = change.get("near", {}).get(signal)
        if near:
            near_place = places[logic.registers.get(near) or fail(f"no register {near}")][1:]
        else:
            near_place = None

        def distance(net):
            driver = logic.driver.get(net)
            if near_place is None or driver is None or driver[0] not in places:
                return 0
            place = places[driver[0]]
            return abs(place[1] - near_place[0]) + abs(place[2] - near_place[1])

        chosen = cover(values, mask, target, distance)
        if chosen is None:
            fail(f"no AND of nets of the base netlist equals {signal}")
        terms = []
        for net, polarity in chosen:
            instance, pin = logic.driver.get(net, (None, None))
            place = places.get(instance) if instance else None
            terms.append({
                "net": net, "polarity": polarity, "driver": instance, "pin": pin,
                "master": logic.instances[instance][0] if instance else None,
                "x": place[1] if place else None, "y": place[2] if place else None,
                "loads": len(logic.loads.get(net, [])),
            })
        found[signal] = terms
        print(f"{signal} = AND of {len(terms)} nets, proved over all {1 << len(inputs)} values of {len(inputs)} register bits")
        for term in terms:
            print(f"  {'' if term['polarity'] else '~'}{term['net']} from {term['driver']}/{term['pin']}"
                  f" {term['master']} at ({term['x']}, {term['y']}), {term['loads']} loads")
    with open(args.output, "w") as handle:
        json.dump(found, handle, indent=1)


# cones: each module of the change's logic as Verilog, reading the nets that find chose
class Verilog:
    def __init__(self, known):
        self.known = known
        self.used = set()

    def translate(self, text):
        scope = {
            "AND": lambda *a: "(" + " & ".join(a) + ")",
            "OR": lambda *a: "(" + " | ".join(a) + ")",
            "NOT": lambda a: "~" + a,
            "XOR": lambda a, b: f"({a} ^ {b})",
        }

        class Names(dict):
            def __missing__(inner, key):
                if key in scope:
                    return scope[key]
                if key not in self.known:
                    fail(f"the change's logic reads {key}, which is neither found nor made")
                self.used.add(key)
                return key

        return eval(text, {"__builtins__": {}}, Names())


def port_name(net):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)


def command_cones(args):
    with open(args.change) as handle:
        change = json.load(handle)
    with open(args.found) as handle:
        found = json.load(handle)
    made = {out for outputs in change["logic"].values() for out in outputs}
    known = set(found) | made | set(change["registers"]) | set(change["rewired"])
    ports = {}
    for module, outputs in change["logic"].items():
        verilog = Verilog(known)
        bodies = [(out, verilog.translate(text)) for out, text in outputs.items()]
        inputs, wires = [], []
        for name in sorted(verilog.used):
            if name in found:
                literals = []
                for term in found[name]:
                    port = port_name(term["net"])
                    if port not in inputs:
                        inputs.append(port)
                    literals.append(port if term["polarity"] else "~" + port)
                wires.append(f"  wire {name} = {' & '.join(literals)};")
            elif name in change["registers"]:
                inputs.append(f"qn_{name}")
                wires.append(f"  wire {name} = ~qn_{name};")
            else:
                inputs.append(name)
        lines = [f"module eco_cones ("]
        lines.append(",\n".join([f"  input {p}" for p in inputs] + [f"  output {o}" for o, _ in bodies]))
        lines.append(");")
        lines.extend(wires)
        lines.extend(f"  assign {out} = {body};" for out, body in bodies)
        lines.append("endmodule")
        with open(os.path.join(args.work, f"{module}.v"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        ports[module] = {"inputs": inputs, "outputs": [o for o, _ in bodies]}
        print(f"{module}: {len(inputs)} inputs, {len(bodies)} outputs")
    with open(os.path.join(args.work, "ports.json"), "w") as handle:
        json.dump(ports, handle, indent=1)


# plan: the mapped cells and the new registers on free spares, legs buffered, the flops stitched into their
# chain, and the connections as a Tcl patch of the routed database
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Plan:
    def __init__(self, args):
        with open(args.change) as handle:
            self.change = json.load(handle)
        with open(args.found) as handle:
            self.found = json.load(handle)
        with open(os.path.join(args.work, "ports.json")) as handle:
            self.module_ports = json.load(handle)
        self.args = args
        self.liberty = Liberty(args.liberty)
        self.logic = Logic(args.netlist, self.liberty)
        self.places = read_def_places(args.def_file)
        self.kinds = self.change["spares"]["kinds"]
        self.kind_of_master = {master: kind for kind, master in self.kinds.items()}
        self.prefix = self.change["spares"]["net_prefix"]
        self.pool = self.free_spares()
        self.cells = {}     # new cell name -> {"kind", "pins": {pin: net}, "outputs": set}
        self.net_places = {}
        self.assigned = {}  # new cell name -> spare instance
        self.report = []

    def place(self, instance):
        place = self.places.get(instance) or fail(f"{instance} has no place in the DEF")
        return (place[1], place[2])

    # free spares of the base netlist: every input on the group's tie net
    def free_spares(self):
        pool = defaultdict(list)
        for instance, (master, cell, pins) in self.logic.instances.items():
            match = SPARE_NAME.match(instance)
            if not match:
                continue
            tie = self.logic.root(f"spare_g{match.group(1)}_tie")
            inputs = [pin for pin, d in cell.directions.items() if d == "input" and pin not in cell.clock_pins]
            if match.group(2) == "tielo":
                continue
            if all(pins.get(pin) == tie for pin in inputs):
                clock = self.clock_root(pins.get("CLK")) if cell.kind == "register" else None
                pool[match.group(2)].append({"name": instance, "group": int(match.group(1)), "tie": tie,
                                             "at": self.place(instance), "clock": clock, "master": master})
        return pool

    def clock_root(self, net):
        for _ in range(64):
            if net is None:
                return None
            if net in self.logic.port_nets.values():
                return [p for p, n in self.logic.port_nets.items() if n == net][0]
            driver = self.logic.driver.get(net)
            if driver is None:
                return None
            master, cell, pins = self.logic.instances[driver[0]]
            inputs = [p for p, d in cell.directions.items() if d == "input"]
            if len(inputs) == 1:
                net = pins.get(inputs[0])
            elif master.startswith("ICG"):
                net = pins.get("CLK")
            else:
                return None
        return None

    def take_spare(self, kind, at, clock=None):
        candidates = [s for s in self.pool.get(kind, []) if clock is None or s["clock"] == clock]
        if not candidates:
            fail(f"no free spare {kind}{' on ' + clock if clock else ''} is left")
        best = min(candidates, key=lambda s: (manhattan(s["at"], at), s["name"]))
        self.pool[kind].remove(best)
        return best

    def net_name(self, module, net):
        return f"{self.prefix}_{module}_{net}".replace("[", "_").replace("]", "_")

    # the mapped modules as cells on nets; module ports are joined to the base nets, the made signals and
    # the new registers
    def read_modules(self):
        made = {}
        for module, ports in self.module_ports.items():
            for out in ports["outputs"]:
                made[out] = f"{self.prefix}_{out}"
        self.base_inputs = {}
        for signal, terms in self.found.items():
            for term in terms:
                self.base_inputs[port_name(term["net"])] = term["net"]
        self.rewired = {}
        for name, rewire in self.change["rewired"].items():
            instance = self.logic.registers.get(rewire["register"]) or fail(f"no register {rewire['register']}")
            net = self.logic.instances[instance][2].get(rewire["pin"]) or fail(f"{instance}/{rewire['pin']} is open")
            self.rewired[name] = (instance, rewire["pin"], net)
            self.base_inputs[name] = net
        for register in self.change["registers"]:
            made[f"qn_{register}"] = f"{self.prefix}_{register}_qn"
        self.made = made
        for module in self.module_ports:
            netlist = Netlist(os.path.join(self.args.work, f"{module}_mapped.v"))
            assigns = dict((l, r) for l, r in netlist.assigns)
            for instance, (master, connections) in netlist.instances.items():
                kind = self.kind_of_master.get(master) or fail(f"{module}: {master} is not a spare kind")
                cell = self.liberty.cell(master)
                name = f"{module}/{instance}"
                pins = {}
                outputs = set()
                for pin, bits in connections.items():
                    bit = bits[0]
                    while bit in assigns:
                        bit = assigns[bit]
                    if bit in self.base_inputs:
                        net = self.base_inputs[bit]
                    elif bit in made:
                        net = made[bit]
                    elif bit.startswith("1'b0"):
                        net = "TIE0"
                    elif bit.startswith("1'b1"):
                        fail(f"{name} needs a constant 1, which the spares give only through an inverter")
                    else:
                        net = self.net_name(module, bit)
                    pins[pin] = net
                    if cell.directions.get(pin) == "output":
                        outputs.add(pin)
                self.cells[name] = {"kind": kind, "master": master, "pins": pins, "outputs": outputs, "module": module}

    def fixed_place(self, net):
        driver = self.logic.driver.get(net)
        if driver:
            return self.place(driver[0])
        return None

    # cells and registers go to the mean place of what they connect to, then each to the nearest free spare
    def assign(self):
        registers = self.change["registers"]
        for register, spec in registers.items():
            self.cells[f"reg/{register}"] = {
                "kind": "sdfh", "master": self.kinds["sdfh"], "module": "reg", "outputs": {"QN"},
                "pins": {"D": self.made[spec["d"]] if spec["d"] in self.made else fail(f"{spec['d']} is not made"),
                         "QN": self.made[f"qn_{register}"]},
                "clock": spec["clock"]}
        loads_at = defaultdict(list)
        for name, (instance, pin, net) in self.rewired.items():
            rewire = self.change["rewired"][name]
            loads_at[self.made[rewire["to"]]].append(self.place(instance))
        self.loads_at = loads_at
        places = {}
        for name in self.cells:
            fixed = [p for pin, net in self.cells[name]["pins"].items() for p in [self.fixed_place(net)] + loads_at.get(net, []) if p]
            places[name] = self.mean(fixed) if fixed else None
        start = self.mean([p for p in places.values() if p])
        for name in places:
            places[name] = places[name] or start
        # one module after another, in the change's order, the new registers named "reg"
        stages = self.change["placement_order"]
        if sorted(stages) != sorted(list(self.module_ports) + ["reg"]):
            fail("placement_order must name every module of the logic and reg once")
        order = [n for stage in stages for n in self.cells if self.cells[n]["module"] == stage]
        for _ in range(len(order)):
            for _round in range(40):
                for name in self.cells:
                    if name in self.assigned:
                        continue
                    points = self.neighbour_places(name, places)
                    if points:
                        places[name] = self.mean(points)
            pending = [n for n in order if n not in self.assigned]
            if not pending:
                break
            stage = self.cells[pending[0]]["module"]
            pending = [n for n in pending if self.cells[n]["module"] == stage]
            best = None
            for name in pending:
                cell = self.cells[name]
                candidates = [s for s in self.pool.get(cell["kind"], []) if cell.get("clock") is None or s["clock"] == cell["clock"]]
                if not candidates:
                    fail(f"no free spare {cell['kind']} is left for {name}")
                distance = min(manhattan(s["at"], places[name]) for s in candidates)
                if best is None or distance < best[0]:
                    best = (distance, name)
            name = best[1]
            spare = self.take_spare(self.cells[name]["kind"], places[name], self.cells[name].get("clock"))
            self.assigned[name] = spare
            places[name] = spare["at"]
        self.places_new = places

    def mean(self, points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def neighbour_places(self, name, places):
        points = []
        for pin, net in self.cells[name]["pins"].items():
            fixed = self.fixed_place(net)
            if fixed:
                points.append(fixed)
            points.extend(self.loads_at.get(net, []))
            for load, _ in self.logic.loads.get(net, []):
                if net in self.base_inputs.values():
                    points.append(self.place(load))
            module = self.cells[name]["module"]
            inputs_only = module in self.change.get("placed_by_inputs", [])
            for other, cell in self.cells.items():
                if inputs_only and cell["module"] not in (module, "reg"):
                    continue
                if other != name and net in cell["pins"].values():
                    points.append(places[other])
        return points

    # the new nets: driver and loads, as spare pins and base pins
    def new_nets(self):
        nets = defaultdict(lambda: {"driver": None, "loads": []})
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if net == "TIE0":
                    continue
                end = (self.assigned[name]["name"], pin)
                if pin in cell["outputs"]:
                    nets[net]["driver"] = end
                else:
                    nets[net]["loads"].append(end)
        for name, (instance, pin, net) in self.rewired.items():
            nets[self.made[self.change["rewired"][name]["to"]]]["loads"].append((instance, pin))
        return nets

    def instance_place(self, instance):
        return self.places[instance][1:] if instance in self.places else fail(f"no place for {instance}")

    # a leg longer than the limit is driven from a spare buffer beside its driver
    def buffer_legs(self, nets):
        limit = self.change["spares"]["leg_um"]
        buffers = []
        for net in list(nets):
            ends = nets[net]
            driver = ends["driver"]
            if driver is None:
                driver_place = self.fixed_place(net) or fail(f"net {net} has no driver")
                driver_name = self.logic.driver[net][0]
            else:
                driver_place = self.instance_place(driver[0])
                driver_name = driver[0]
            far = [load for load in ends["loads"] if manhattan(self.instance_place(load[0]), driver_place) > limit]
            if not far:
                continue
            length = max(manhattan(self.instance_place(l[0]), driver_place) for l in far)
            spare = self.take_spare("buf", driver_place)
            leg = f"{net}_leg"
            buffers.append({"net": net, "leg": leg, "spare": spare, "loads": far, "length": length})
            nets[net]["loads"] = [l for l in ends["loads"] if l not in far] + [(spare["name"], "A")]
            nets[leg] = {"driver": (spare["name"], "Y"), "loads": far}
            self.report.append(f"leg {net}: {length:.1f} um from {driver_name} to its farthest load, driven by {spare['name']}"
                               f" at ({spare['at'][0]:.2f}, {spare['at'][1]:.2f}), {manhattan(spare['at'], driver_place):.1f} um from the driver")
        self.buffers = buffers

    # chain walk from the chain's port, through buffers and inverters, flop to flop by SI
    def chain(self):
        port = self.change["scan"]["chain_port"]
        net = self.logic.port_nets.get(port) or fail(f"no port {port}")
        flops = []
        seen = set()
        while True:
            target = self.follow_to_si(net, seen)
            if target is None:
                break
            instance, si_net = target
            flops.append((instance, si_net))
            seen.add(instance)
            net = self.register_qn(instance)
        if not flops:
            fail(f"no flop on the chain of {port}")
        return flops

    def register_qn(self, instance):
        master, cell, pins = self.logic.instances[instance]
        return pins.get("QN") or pins.get("Q")

    def follow_to_si(self, net, seen, depth=0):
        if depth > 8:
            return None
        for load, pin in self.logic.loads.get(net, []):
            if pin == "SI" and load not in seen and not SPARE_NAME.match(load):
                return load, net
        for load, pin in self.logic.loads.get(net, []):
            master, cell, pins = self.logic.instances[load]
            outputs = [p for p, d in cell.directions.items() if d == "output"]
            inputs = [p for p, d in cell.directions.items() if d == "input"]
            if cell.kind == "comb" and len(inputs) == 1 and len(outputs) == 1 and pins.get(outputs[0]):
                found = self.follow_to_si(pins[outputs[0]], seen, depth + 1)
                if found:
                    return found
        return None

    def stitch(self, nets):
        flops = self.chain()
        registers = [self.assigned[f"reg/{r}"] for r in self.change["registers"]]
        centre = self.mean([r["at"] for r in registers])
        neighbour, si_net = min(flops, key=lambda f: (manhattan(self.place(f[0]), centre), f[0]))
        enable = self.logic.instances[neighbour][2].get("SE") or fail(f"{neighbour} has no SE net")
        self.chain_length = len(flops)
        stitched = []
        previous = si_net
        for register, spare in zip(self.change["registers"], registers):
            stitched.append((spare["name"], "SI", previous))
            stitched.append((spare["name"], "SE", enable))
            previous = self.made[f"qn_{register}"]
        stitched.append((neighbour, "SI", previous))
        self.stitched = stitched
        self.neighbour = neighbour
        for instance, pin, net in stitched:
            if net in nets:
                nets[net]["loads"].append((instance, pin))
        self.report.append(f"chain of {self.change['scan']['chain_port']}: {len(flops)} flops, the new flops go ahead of {neighbour}"
                           f" at ({self.place(neighbour)[0]:.2f}, {self.place(neighbour)[1]:.2f}), {manhattan(self.place(neighbour), centre):.1f} um"
                           f" from them; SE from {enable}")

    def write(self, nets):
        used = {}
        for name, spare in self.assigned.items():
            used[spare["name"]] = spare
        for buffer in self.buffers:
            used[buffer["spare"]["name"]] = buffer["spare"]
        ties = sorted({spare["tie"] for spare in used.values()})
        lines = ["# written by flow/eco/spare_eco.py plan from the change's description; do not edit"]
        lines.append(f"set eco_used_spares {{{' '.join(sorted(used))}}}")
        lines.append(f"set eco_tie_nets {{{' '.join(ties)}}}")
        lines.append("eco_release_marks $eco_used_spares $eco_tie_nets")
        created = sorted(n for n in nets if not self.logic.driver.get(n))
        tapped = sorted({n for n in nets if self.logic.driver.get(n)} |
                        {net for _, _, net in self.stitched if self.logic.driver.get(net)})
        for net in created:
            lines.append(f"eco_create_net {net}")
        for net in sorted(nets):
            ends = nets[net]
            if ends["driver"] and net in created:
                instance, pin = ends["driver"]
                lines.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
            for instance, pin in ends["loads"]:
                lines.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
        for instance, pin, net in self.stitched:
            if net not in nets:
                lines.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
        lines.append("eco_restore_marks $eco_used_spares $eco_tie_nets")
        lines.append(f"set eco_tapped_nets {{{' '.join(tapped)}}}")
        with open(self.args.tcl, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(self.args.work, "tapped.txt"), "w") as handle:
            handle.write("\n".join(tapped) + "\n")
        with open(os.path.join(self.args.work, "used.txt"), "w") as handle:
            handle.write("\n".join(sorted(used)) + "\n")
        with open(self.args.report, "w") as handle:
            handle.write("assignment\n")
            for register, spec in self.change["registers"].items():
                spare = self.assigned[f"reg/{register}"]
                handle.write(f"  {spec['rtl']}: {spare['name']} ({spare['master']}) at ({spare['at'][0]:.3f}, {spare['at'][1]:.3f})\n")
            for module, ports in self.module_ports.items():
                names = [n for n in self.cells if self.cells[n]["module"] == module]
                handle.write(f"  {module} ({', '.join(ports['outputs'])}):\n")
                for n in names:
                    spare = self.assigned[n]
                    handle.write(f"    {spare['name']} ({spare['master']}) at ({spare['at'][0]:.2f}, {spare['at'][1]:.2f})\n")
            for buffer in self.buffers:
                handle.write(f"  leg of {buffer['net']}: {buffer['spare']['name']}\n")
            handle.write("taps\n")
            for signal, terms in self.found.items():
                for term in terms:
                    handle.write(f"  {signal}: {'' if term['polarity'] else '~'}{term['net']} from {term['driver']}"
                                 f" ({term['master']}) at ({term['x']}, {term['y']})\n")
            for line in self.report:
                handle.write(line + "\n")
            counts = defaultdict(int)
            for spare in used.values():
                counts[SPARE_NAME.match(spare["name"]).group(2)] += 1
            handle.write("spares used " + " ".join(f"{k} {counts[k]}" for k in sorted(counts)) + f" total {len(used)}\n")
            left = {k: len(v) for k, v in self.pool.items()}
            handle.write("pool left " + " ".join(f"{k} {left[k]}" for k in sorted(left)) + "\n")
        print(open(self.args.report).read())


# the change's registers and rewired points must be exactly those where the two RTL versions differ
def check_points(change, folder):
    changed, added = set(), set()
    with open(os.path.join(folder, "reach.log")) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ("changed", "added"):
                (changed if words[0] == "changed" else added).add(words[1])
    described_changed = {r["register"] for r in change["rewired"].values()}
    described_added = {r["rtl"] for r in change["registers"].values()}
    if changed != described_changed or added != described_added:
        fail(f"the change describes changed {sorted(described_changed)} and added {sorted(described_added)}, "
             f"but the RTL versions differ at changed {sorted(changed)} and added {sorted(added)}")
    with open(os.path.join(folder, "checker_points.txt")) as handle:
        for line in handle:
            kind, _, names = line.partition(": ")
            for name in re.split(r",\s*", names.strip()):
                name = re.sub(r"^candidate\s+", "", name)
                name = re.sub(r":\w+$", "", name)
                if name and name not in changed | added:
                    fail(f"the equivalence checker names {name}, which the RTL comparison does not")
    print(f"points: {len(changed)} changed and {len(added)} added registers, as the change describes them")


def command_plan(args):
    with open(args.change) as handle:
        check_points(json.load(handle), args.points)
    plan = Plan(args)
    plan.read_modules()
    plan.assign()
    nets = plan.new_nets()
    plan.buffer_legs(nets)
    plan.stitch(nets)
    plan.write(nets)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    find = commands.add_parser("find")
    find.add_argument("--change", required=True)
    find.add_argument("--netlist", required=True)
    find.add_argument("--def", dest="def_file", required=True)
    find.add_argument("--liberty", nargs="+", required=True)
    find.add_argument("--output", required=True)
    cones = commands.add_parser("cones")
    cones.add_argument("--change", required=True)
    cones.add_argument("--found", required=True)
    cones.add_argument("--work", required=True)
    plan = commands.add_parser("plan")
    plan.add_argument("--change", required=True)
    plan.add_argument("--found", required=True)
    plan.add_argument("--work", required=True)
    plan.add_argument("--netlist", required=True)
    plan.add_argument("--def", dest="def_file", required=True)
    plan.add_argument("--liberty", nargs="+", required=True)
    plan.add_argument("--points", required=True)
    plan.add_argument("--tcl", required=True)
    plan.add_argument("--report", required=True)
    args = parser.parse_args()
    {"find": command_find, "cones": command_cones, "plan": command_plan}[args.command](args)


if __name__ == "__main__":
    main()
