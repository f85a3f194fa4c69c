#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_model import (PROCEDURES, REGISTER_SUFFIX, Design, Liberty, Netlist, database_name, fail,  # noqa: E402
                       tcl_word)

CONE_MODULE = "eco_cones"
PORT_LINE = re.compile(r"^\s*wire (?:width (\d+) )?(?:offset \d+ )?(input|output) \d+ \\(\S+)$")
CONNECT_LINE = re.compile(r"^  connect \\(\S+) (.+)$")
OFFSET_LINE = re.compile(r"^\s*wire (?:width \d+ )?(?:upto )?offset (\d+) \\(\S+)$")
UNPROVEN_LINE = re.compile(r"Unproven \$equiv .*: \\(\S+)_gold(?: \[(\d+)\])? \\(\S+)_gate")


# elaboration

def elaboration(root, sources, stub, models, top, name):
    files = " ".join([os.path.join(root, s) for s in sources] + [stub] + models)
    blackboxes = " ".join(f"--blackboxed-module {m}" for m in BLACKBOXES)
    return "\n".join([
        f"read_slang --ignore-assertions {blackboxes} --top {top} {files}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"expose -evert-dff -evert t:$dff {' '.join('t:' + m for m in BLACKBOXES)}",
        "opt_clean",
        f"rename {top} {name}",
        f"select -module {name}",
        f"write_rtlil -selected {name}.il",
        "select -clear",
        "",
    ])


def run_yosys(work, script, name):
    path = os.path.join(work, f"{name}.ys")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, f"{name}.log")
    result = subprocess.run(["yosys", "-q", "-l", log, f"{name}.ys"], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        fail(f"Yosys failed on {name}; see {log}")
    return log


def read_ports(path):
    ports = {}
    connects = []
    offsets = {}
    for line in open(path):
        match = PORT_LINE.match(line.rstrip())
        if match:
            ports[match.group(3)] = (match.group(2), int(match.group(1) or 1))
            continue
        match = OFFSET_LINE.match(line.rstrip())
        if match:
            if " upto " in line:
                fail(f"wire {match.group(2)} counts its bits upwards, which the patch does not follow")
            offsets[match.group(2)] = int(match.group(1))
            continue
        match = CONNECT_LINE.match(line.rstrip())
        if match:
            connects.append((match.group(1), match.group(2).strip()))
    return ports, connects, offsets


# wires joined whole by connections, each to its group's first name
def joined_wires(connects):
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in connects:
        if not right.startswith("\\") or " " in right:
            continue
        a, b = find(left), find(right[1:])
        if a != b:
            parent[max(a, b)] = min(a, b)
    return find


def internal_wires(path):
    names = set()
    for line in open(path):
        match = re.match(r"^\s*wire (.*)\\(\S+)$", line.rstrip())
        if match and not re.search(r"\b(input|output)\b", match.group(1)):
            names.add(match.group(2))
    return names


def yosys_name(name):
    return "\\" + name if not name.startswith("\\") else name


# registers of the layout, by RTL name and bit

def layout_registers(path):
    registers = {}
    pattern = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if not match or "$_" not in match.group(2):
            continue
        instance = match.group(2)
        name = REGISTER_SUFFIX.sub("", instance)
        registers[name] = (instance, match.group(1))
    return registers


def register_key(base, bit, width):
    return f"{base}[{bit}]" if width > 1 else base


def command_reach(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    stub_file, stub_module = args.stub.split(":")
    stub = os.path.join(work, f"{stub_module}_stub.sv")
    text = open(stub_file).read()
    header = re.search(rf"(?ms)^module {stub_module}\b.*?^\);", text)
    if not header:
        fail(f"no header of module {stub_module} in {stub_file}")
    with open(stub, "w") as handle:
        handle.write(header.group(0) + "\nendmodule\n")

    global BLACKBOXES
    BLACKBOXES = [stub_module] + args.blackbox
    models = [os.path.abspath(m) for m in args.models]
    for label, root in (("old", args.old), ("new", args.new)):
        run_yosys(work, elaboration(os.path.abspath(root), args.sources, stub, models, args.top, label), label)
    old_ports, _, _ = read_ports(os.path.join(work, "old.il"))
    new_ports, new_connect_list, offsets = read_ports(os.path.join(work, "new.il"))
    new_connects = dict(new_connect_list)
    joined = joined_wires(new_connect_list)

    # ports on one side only: registers added or removed, or a changed interface
    added_outputs = sorted(p for p in new_ports if p not in old_ports and new_ports[p][0] == "output")
    removed_outputs = sorted(p for p in old_ports if p not in new_ports and old_ports[p][0] == "output")
    for port in added_outputs + removed_outputs:
        if not re.search(r"\.[dc]$", port):
            fail(f"port {port} of the top is added or removed; the ECO changes no port")
    old_only_inputs = [p for p in old_ports if p not in new_ports and old_ports[p][0] == "input"]
    new_only_inputs = [p for p in new_ports if p not in old_ports and new_ports[p][0] == "input"]
    for port in old_only_inputs + new_only_inputs:
        if not port.endswith(".q"):
            fail(f"input {port} of the top is added or removed; the ECO changes no port")

    # every output of the new design against the old one, each over its whole cone
    blacklist = os.path.join(work, "internal_wires.txt")
    with open(blacklist, "w") as handle:
        names = internal_wires(os.path.join(work, "old.il")) | internal_wires(os.path.join(work, "new.il"))
        handle.write("\n".join(sorted(names)) + "\n")
    script = ["read_rtlil old.il", "read_rtlil new.il"]
    if added_outputs:
        script.append("delete -port " + " ".join(f"new/w:{p}" for p in added_outputs))
    if removed_outputs:
        script.append("delete -port " + " ".join(f"old/w:{p}" for p in removed_outputs))
    for module, inputs, ports in (("old", new_only_inputs, new_ports), ("new", old_only_inputs, old_ports)):
        if inputs:
            script.append(f"cd {module}")
            script.extend(f"add -input {yosys_name(p)} {ports[p][1]}" for p in inputs)
            script.append("cd")
    script += ["equiv_make -blacklist internal_wires.txt old new equiv", "hierarchy -top equiv",
               "equiv_simple", "equiv_status", ""]
    log = run_yosys(work, "\n".join(script), "equiv")
    status = open(log).read()
    if "Executing EQUIV_STATUS" not in status:
        fail(f"no equivalence status in {log}")
    unproven = defaultdict(set)
    for match in UNPROVEN_LINE.finditer(status):
        unproven[match.group(1)].add(int(match.group(2) or 0))
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not summary and "Found 0 $equiv" not in status:
        fail(f"cannot read the equivalence status in {log}")

    # aliases: names of one register share the data and clock of its .d and .c outputs
    layout = layout_registers(args.registers)
    groups = defaultdict(list)
    for port, (direction, width) in new_ports.items():
        if direction == "output" and port.endswith(".d"):
            base = port[:-2]
            groups[(joined(port), joined(base + ".c"))].append(base)
    alias = {}
    for key, bases in groups.items():
        in_layout = [b for b in bases if any(k == b or k.startswith(b + "[") for k in layout)]
        for base in bases:
            alias[base] = in_layout
    endpoints = []
    for port in sorted(unproven):
        if port.endswith(".c"):
            fail(f"the clock of register {port[:-2]} changed; the ECO does not patch clocks")
        if not port.endswith(".d"):
            if old_ports.get(port, ("",))[0] == "output":
                for bit in sorted(unproven[port]):
                    endpoints.append({"kind": "port", "name": port, "bit": bit,
                                      "width": new_ports[port][1]})
            continue
        base = port[:-2]
        if base not in (alias.get(base) or []):
            continue
        for bit in sorted(unproven[port]):
            endpoints.append({"kind": "changed", "name": base, "bit": bit, "width": new_ports[port][1],
                              "clock": new_connects.get(base + ".c")})
    for port in added_outputs:
        if not port.endswith(".d"):
            continue
        base = port[:-2]
        for bit in range(new_ports[port][1]):
            endpoints.append({"kind": "added", "name": base, "bit": bit, "width": new_ports[port][1],
                              "clock": new_connects.get(base + ".c")})
    removed = [p[:-2] for p in removed_outputs if p.endswith(".d")]
    if not endpoints and not removed:
        fail("no endpoint of the top changed")

    # the cone module: one output for each changed endpoint, every other output dropped
    outputs = [p for p, (d, _) in new_ports.items() if d == "output"]
    script = ["read_rtlil new.il", "cd new"]
    for index, point in enumerate(endpoints):
        source = point["name"] + (".d" if point["kind"] != "port" else "")
        select = f"{source}[{point['bit']}]" if point["width"] > 1 else source
        script.append(f"add -output eco_d_{index} 1")
        script.append(f"connect -set eco_d_{index} {select}")
    script.append("cd")
    script.append("delete -port " + " ".join(f"new/w:{p}" for p in outputs))
    script += ["opt_clean -purge", f"rename new {CONE_MODULE}", "write_verilog -noattr cones_raw.v", ""]
    run_yosys(work, "\n".join(script), "cones")

    # Register outputs of the layout are QN pins, so the cones read each register inverted. A port's second
    # declaration as a wire goes first, since synthesis reads it as a redeclaration.
    text = open(os.path.join(work, "cones_raw.v")).read()
    port_names = set(re.findall(r"(?m)^\s*(?:input|output) (?:\[\d+:\d+\] )?(\\\S+ |\w+);", text))
    text = "".join(line for line in text.splitlines(keepends=True)
                   if not any(re.fullmatch(r"\s*wire (?:\[\d+:\d+\] )?" + re.escape(name) + r";\s*", line)
                              for name in port_names))
    inverted = []
    for port, (direction, width) in new_ports.items():
        if direction != "input" or not port.endswith(".q"):
            continue
        base = port[:-2]
        escaped = "\\" + port + " "
        if escaped not in text:
            continue
        body = text[text.index(");"):]
        used = any(escaped in line for line in body.splitlines()
                   if not re.match(r"\s*(input|output|wire)\b", line))
        targets = alias.get(base)
        added = any(p["kind"] == "added" and p["name"] == base for p in endpoints)
        if not used:
            pass
        elif not targets and not added:
            fail(f"register {base} is read by a changed cone but is neither in the layout nor added")
        if used and not added:
            if len(set(targets)) != 1:
                fail(f"register {base} has several names in the layout: {', '.join(targets)}")
            for bit in range(width):
                key = register_key(targets[0], bit + offsets.get(targets[0], 0), width)
                instance, cell = layout.get(key, (None, None))
                if cell is None or not re.match(r"DFFHQN|SDFH", cell):
                    fail(f"register {base}[{bit}] of the layout is {cell}, not a flop with only QN")
        declaration = re.compile(r"(?m)^(\s*)input (\[\d+:\d+\] )?" + re.escape(escaped) + ";")
        match = declaration.search(text)
        if not match:
            fail(f"no declaration of input {port} in cones_raw.v")
        indent, bounds = match.group(1), match.group(2) or ""
        inverted_port = "\\" + base + ".qn "
        text = (text[:match.start()] + f"{indent}input {bounds}{inverted_port};\n{indent}wire {bounds}{escaped};\n"
                f"{indent}assign {escaped}= ~{inverted_port};" + text[match.end():])
        header_end = text.index(");")
        text = text[:header_end].replace(escaped, inverted_port) + text[header_end:]
        if used:
            inverted.append(base)
    with open(os.path.join(work, "cones.v"), "w") as handle:
        handle.write(text)

    clocks = {p[:-2]: new_connects.get(p) for p, (d, _) in new_ports.items() if d == "output" and p.endswith(".c")}
    record = {"endpoints": endpoints, "removed": removed, "aliases": {k: v for k, v in alias.items() if v},
              "clocks": {k: v for k, v in clocks.items() if alias.get(k) == [k]},
              "offsets": {k: offsets[k] for k in set(sum(alias.values(), [])) | {p["name"] for p in endpoints}
                          if k in offsets},
              "inverted_inputs": sorted(inverted),
              "proven": int(summary.group(1)) if summary else 0, "unproven": int(summary.group(2)) if summary else 0}
    with open(os.path.join(work, "endpoints.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"reach: {record['proven']} output bits equal, {record['unproven']} differ; "
          f"{sum(p['kind'] == 'changed' for p in endpoints)} changed and "
          f"{sum(p['kind'] == 'added' for p in endpoints)} added register bits, "
          f"{sum(p['kind'] == 'port' for p in endpoints)} changed output bits, {len(removed)} removed registers")
    for point in endpoints:
        print(f"  {point['kind']:8} {point['name']}" + (f"[{point['bit']}]" if point["width"] > 1 else ""))
    return 0


BLACKBOXES = []


# patch

class ConePatch:
    def __init__(self, args):
        self.args = args
        self.record = json.load(open(os.path.join(args.work, "endpoints.json")))
        self.liberty = Liberty(args.liberty)
        self.cones = Design(Netlist(args.mapped, CONE_MODULE), self.liberty, "cones", [])
        self.layout = layout_registers(args.registers)
        self.lookups = []
        self.body = []
        self.variables = {}
        self.masters = []
        self.created_instances = []
        self.created_nets = []
        self.net_of = {}

    def master_variable(self, master):
        if master not in self.masters:
            self.masters.append(master)
        return f"$master({master})"

    def instance_variable(self, name):
        if name not in self.variables:
            self.variables[name] = f"inst_{len(self.variables) + 1}"
            self.lookups.append(f"set {self.variables[name]} [eco_inst {tcl_word(database_name(name))}]")
        return "$" + self.variables[name]

    def new_net(self):
        name = f"{self.args.prefix}_net_{len(self.created_nets) + 1}"
        self.created_nets.append(name)
        self.body.append(f"set {name} [eco_check [odb::dbNet_create $block {name}] {{net {name}}}]")
        return "$" + name

    def new_instance(self, name, master):
        self.created_instances.append(name)
        variable = f"{self.args.prefix}_{len(self.created_instances)}"
        self.body.append(f"set {variable} [eco_check [odb::dbInst_create $block {self.master_variable(master)} "
                         f"{tcl_word(database_name(name))}] {tcl_word('instance ' + database_name(name))}]")
        return variable

    def layout_instance(self, base, bit, width):
        key = register_key(base, bit + self.record["offsets"].get(base, 0), width)
        if key not in self.layout:
            fail(f"register {key} is not in the layout's netlist")
        return self.layout[key][0]

    def boundary(self, net):
        if net in self.net_of:
            return self.net_of[net]
        if net.startswith("1'b"):
            fail(f"the cones read the constant {net}; a tie cell is not placed by this patch")
        driver = self.cones.drivers.get(net)
        if driver is None:
            fail(f"net {net} of the cones has no driver")
        if driver[0] != "port":
            fail(f"net {net} is driven by {driver[1]}, outside the cones")
        port = driver[1]
        match = re.fullmatch(r"(.*)\.qn(?:\[(\d+)\])?", port)
        variable = f"boundary_{len(self.net_of) + 1}"
        if match:
            base, bit = match.group(1), int(match.group(2) or 0)
            if (base, bit) in self.added_outputs:
                self.net_of[net] = self.added_outputs[(base, bit)]
                return self.net_of[net]
            targets = self.record["aliases"].get(base)
            if not targets:
                fail(f"register {base} has no name in the layout")
            width = self.register_width(targets[0])
            instance = self.layout_instance(targets[0], bit, width)
            self.lookups.append(f"set {variable} [eco_iterm_net {self.instance_variable(instance)} QN]")
        elif "." in port:
            instance, pin = port.rsplit(".", 1)
            self.lookups.append(f"set {variable} [eco_iterm_net {self.instance_variable(instance)} "
                                f"{tcl_word(pin)}]")
        else:
            self.lookups.append(f"set {variable} [eco_bterm_net {tcl_word(port)}]")
        self.net_of[net] = "$" + variable
        return self.net_of[net]

    def register_width(self, base):
        bits = [k for k in self.layout if k.startswith(base + "[")]
        return len(bits) if bits else 1

    def clock_reference(self, point):
        # a register of the layout on the same clock, the one whose name shares the longest start
        candidates = []
        same = [base for base, clock in self.record["clocks"].items() if clock == point["clock"]]
        for base in same:
            for key in self.layout:
                if key == base or key.startswith(base + "["):
                    common = len(os.path.commonprefix([key, point["name"]]))
                    candidates.append((-common, key))
        if not candidates:
            fail(f"no register of the layout shares the clock of {point['name']}")
        return self.layout[min(candidates)[1]][0]

    def build(self):
        prefix = self.args.prefix
        endpoints = self.record["endpoints"]
        if self.record["removed"]:
            fail(f"registers removed by the change are not patched: {', '.join(self.record['removed'])}")
        outputs = {}
        for index, point in enumerate(endpoints):
            port = f"eco_d_{index}"
            if port not in self.cones.port_direction:
                fail(f"the mapped cones have no output {port}")
            outputs[index] = self.cones.root(port)

        # added registers first, so that the cones can read them
        self.added_outputs = {}
        self.new_registers = []
        added = [(i, p) for i, p in enumerate(endpoints) if p["kind"] == "added"]
        if added:
            self.body.append("")
            self.body.append("# added registers")
        for index, point in added:
            bit = point["bit"] + self.record["offsets"].get(point["name"], 0)
            name = point["name"] + (f"[{bit}]" if point["width"] > 1 else "")
            variable = self.new_instance(name, self.args.register_master)
            self.new_registers.append(name)
            clock_instance = self.clock_reference(point)
            self.lookups.append(f"set clock_{index} [eco_iterm_net {self.instance_variable(clock_instance)} CLK]")
            self.body.append(f"[eco_iterm ${variable} CLK] connect $clock_{index}")
            net = self.new_net()
            self.body.append(f"[eco_iterm ${variable} QN] connect {net}")
            self.added_outputs[(point["name"], point["bit"])] = net
            point["variable"] = variable

        # cone gates, inputs first
        order = []
        seen = set()
        for index in outputs:
            stack = [(outputs[index], False)]
            while stack:
                net, expanded = stack.pop()
                driver = self.cones.drivers.get(net)
                if driver is None or driver[0] == "port":
                    continue
                gate = driver[1]
                if gate in seen:
                    continue
                if expanded:
                    seen.add(gate)
                    order.append(gate)
                    continue
                stack.append((net, True))
                cell = self.cones.cells[gate]
                if cell.kind != "comb":
                    fail(f"{gate} of the cones is not combinational")
                for pin, direction in cell.directions.items():
                    if direction != "output" and pin in self.cones.pins[gate]:
                        stack.append((self.cones.pins[gate][pin], False))
        if order:
            self.body.append("")
            self.body.append("# cone gates")
        for gate in order:
            cell = self.cones.cells[gate]
            for pin, direction in cell.directions.items():
                net = self.cones.pins[gate].get(pin)
                if direction == "output" and net is not None and net not in self.net_of:
                    self.net_of[net] = self.new_net()
            variable = self.new_instance(f"{prefix}_{len(self.created_instances) + 1}", cell.name)
            for pin, direction in cell.directions.items():
                net = self.cones.pins[gate].get(pin)
                if net is None:
                    if direction != "output":
                        fail(f"input {pin} of {gate} in the cones is unconnected")
                    continue
                target = self.net_of[net] if direction == "output" else self.boundary(net)
                self.body.append(f"[eco_iterm ${variable} {tcl_word(pin)}] connect {target}")

        # endpoints onto the cones
        self.body.append("")
        self.body.append("# endpoints onto the cones")
        for index, point in enumerate(endpoints):
            target = self.boundary(outputs[index])
            if point["kind"] == "added":
                self.body.append(f"[eco_iterm ${point['variable']} D] connect {target}")
            elif point["kind"] == "changed":
                width = self.register_width(self.record["aliases"][point["name"]][0])
                instance = self.layout_instance(self.record["aliases"][point["name"]][0], point["bit"], width)
                self.body.append(f"eco_move_iterm [eco_iterm {self.instance_variable(instance)} D] {target}")
            else:
                pin = point["name"] + (f"[{point['bit']}]" if point["width"] > 1 else "")
                self.body.append(f"eco_move_port [eco_bterm {tcl_word(pin)}] {target}")
        self.order = order

    def write(self, path):
        self.liberty.classify_all()
        out = [
            f"# functional patch of {len(self.record['endpoints'])} endpoints, written by flow/eco/eco_cones.py",
            "set db [ord::get_db]",
            "set block [ord::get_db_block]",
            "set ::eco_moved 0",
            "set ::eco_removed 0",
            "set ::eco_nets_removed 0",
            "set ::eco_dead {}",
            "set ::eco_removed_outputs {}",
            "set ::eco_extra_nets {}",
            "",
            PROCEDURES,
            "",
            "# combinational masters, which the sweep may remove, and buffers",
            "set ::eco_comb_masters {}",
        ]
        comb = sorted(self.liberty.comb_names)
        for index in range(0, len(comb), 6):
            out.append("lappend ::eco_comb_masters " + " ".join(comb[index:index + 6]))
        out.append("set ::eco_buffer_masters {}")
        buffers = sorted(self.liberty.buffer_names)
        for index in range(0, len(buffers), 6):
            out.append("lappend ::eco_buffer_masters " + " ".join(buffers[index:index + 6]))
        out.append("")
        out.append("# masters")
        for master in self.masters:
            out.append(f"set master({master}) [eco_master {master}]")
        out.append("")
        out.append("# cells and nets of the layout, all found before anything changes")
        out.extend(self.lookups)
        out.extend(self.body)
        out.append("")
        out.append("# cells that drive nothing now")
        out.append("eco_sweep $::eco_dead")
        out.append("")
        out.append("# every new cell is connected, every new net has a load")
        names = " ".join(tcl_word(database_name(n)) for n in self.created_instances)
        out.append(f"eco_finish [list {names}] [list {' '.join(self.created_nets)}]")
        registers = " ".join(tcl_word(database_name(n)) for n in self.new_registers)
        out.append(f"set ::eco_new_registers [list {registers}]")
        with open(path, "w") as handle:
            handle.write("\n".join(out) + "\n")


def command_patch(args):
    patch = ConePatch(args)
    patch.build()
    patch.write(args.tcl)
    cells = len(patch.created_instances)
    print(f"patch: {len(patch.record['endpoints'])} endpoints, {len(patch.order)} cone gates, "
          f"{len(patch.new_registers)} registers, {cells} cells and {len(patch.created_nets)} nets to create, "
          f"written to {args.tcl}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Functional ECO by changed cones.")
    commands = parser.add_subparsers(dest="command", required=True)
    reach = commands.add_parser("reach", help="find the changed endpoints and write their cones")
    reach.add_argument("--old", required=True, help="root of the released sources")
    reach.add_argument("--new", required=True, help="root of the patched sources")
    reach.add_argument("--sources", required=True, nargs="+", help="source files, relative to each root")
    reach.add_argument("--stub", required=True, help="FILE:MODULE of a hardened block, read as its ports only")
    reach.add_argument("--blackbox", nargs="*", default=[], help="cells read as black boxes")
    reach.add_argument("--models", nargs="*", default=[], help="files of the black boxes")
    reach.add_argument("--top", required=True)
    reach.add_argument("--registers", required=True, help="the layout's synthesized netlist, for register names")
    reach.add_argument("--work", required=True)
    patch = commands.add_parser("patch", help="write the layout patch from the mapped cones")
    patch.add_argument("--work", required=True)
    patch.add_argument("--mapped", required=True, help="the cones mapped to cells")
    patch.add_argument("--registers", required=True, help="the layout's synthesized netlist, for register names")
    patch.add_argument("--liberty", "--libs", required=True, nargs="+")
    patch.add_argument("--tcl", required=True)
    patch.add_argument("--prefix", default="eco")
    patch.add_argument("--register-master", default="DFFHQNx1_ASAP7_75t_R")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)
    if args.command == "reach":
        return command_reach(args)
    return command_patch(args)


if __name__ == "__main__":
    sys.exit(main())
