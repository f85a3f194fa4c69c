import glob
import gzip
import re
import sys
from collections import defaultdict


# registers keep their RTL name, with a suffix that names the inferred flop type
REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.kind = "comb"
        self.state_vars = None
        self.state_polarity = 1
        self.data_pin = None


class BooleanParser:
    token = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.token.match(text, position)
            if not match:
                raise ValueError(f"cannot read function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0
        self.names = []

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        source = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected '{self.peek()}' in function")
        return source

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
            elif token is None or token in ("|", "+", ")", "^", "'"):
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return f"(M ^ {self.parse_unary()})"
        source = self.parse_primary()
        while self.peek() == "'":
            self.take()
            source = f"(M ^ {source})"
        return source

    def parse_primary(self):
        token = self.take()
        if token == "(":
            source = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses in function")
            return source
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected '{token}' in function")
        if token not in self.names:
            self.names.append(token)
        return f"v[{self.names.index(token)}]"


class Function:
    def __init__(self, text):
        parser = BooleanParser(text)
        source = parser.parse()
        self.text = re.sub(r"\s+", "", text)
        self.inputs = parser.names
        self.evaluate = eval(f"lambda v, M: {source}")


class Liberty:
    group_start = re.compile(r"(?m)^\s*(cell|type)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
    braces = re.compile(r"/\*.*?\*/|\"(?:[^\"\\]|\\.)*\"|[{}]", re.S)
    space = re.compile(r"(?:\s|\\\n|/\*.*?\*/)*", re.S)
    name = re.compile(r"[A-Za-z_][\w.\[\]]*")
    value = re.compile(r"\s*(\"(?:[^\"\\]|\\.)*\"|[^;\n]*?)\s*(?:;|\n)", re.S)
    arguments = re.compile(r"((?:\"(?:[^\"\\]|\\.)*\"|[^)\"])*)\)", re.S)
    kept_groups = {"pin", "bus", "bundle", "ff", "latch", "statetable", "type"}

    def __init__(self, paths):
        self.texts = []
        for pattern in [p for text in paths for p in text.split()]:
            matches = sorted(glob.glob(pattern)) or fail(f"no Liberty file matches {pattern}")
            for path in matches:
                opener = gzip.open if path.endswith(".gz") else open
                with opener(path, "rt") as handle:
                    self.texts.append((path, handle.read()))
        self.cells = {}
        self.types = {}
        self.comb_names = set()
        self.buffer_names = set()
        self.tie_cells = {}
        self.locations = {}
        for path, text in self.texts:
            for match in self.group_start.finditer(text):
                kind, name = match.groups()
                if kind == "type":
                    body, _ = self.parse_group(text, match.end())
                    attributes = {s[1]: s[2] for s in body if s[0] == "attr"}
                    if "bit_from" in attributes and "bit_to" in attributes:
                        self.types[name] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
                elif name not in self.locations:
                    self.locations[name] = (text, match.end())

    def classify_all(self):
        # combinational masters for the sweep, by a quick look at each cell
        starts = {}
        for path, text in self.texts:
            positions = [(m.start(), m.group(1), m.group(2)) for m in self.group_start.finditer(text)]
            for index, (start, kind, name) in enumerate(positions):
                if kind != "cell" or name in starts:
                    continue
                end = positions[index + 1][0] if index + 1 < len(positions) else len(text)
                starts[name] = text[start:end]
        for name, block in starts.items():
            if re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", block):
                continue
            functions = re.findall(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
            if functions:
                self.comb_names.add(name)
            if len(functions) == 1 and re.fullmatch(r"[\s(]*[A-Za-z_]\w*[\s)]*", functions[0]):
                self.buffer_names.add(name)

    def parse_group(self, text, position):
        statements = []
        while True:
            position = self.space.match(text, position).end()
            if position >= len(text):
                raise ValueError("Liberty group not closed")
            if text[position] == "}":
                return statements, position + 1
            match = self.name.match(text, position)
            if not match:
                raise ValueError(f"cannot read Liberty near '{text[position:position + 40]}'")
            keyword = match.group()
            position = self.space.match(text, match.end()).end()
            character = text[position]
            if character == ":":
                match = self.value.match(text, position + 1)
                statements.append(("attr", keyword, match.group(1).strip().strip('"')))
                position = match.end()
            elif character == "(":
                match = self.arguments.match(text, position + 1)
                arguments = match.group(1).strip()
                position = self.space.match(text, match.end()).end()
                if position < len(text) and text[position] == "{":
                    if keyword in self.kept_groups:
                        body, position = self.parse_group(text, position + 1)
                    else:
                        body, position = None, self.skip_group(text, position + 1)
                    statements.append(("group", keyword, arguments, body))
                else:
                    if position < len(text) and text[position] == ";":
                        position += 1
                    statements.append(("complex", keyword, arguments))
            else:
                position += 1

    def skip_group(self, text, position):
        depth = 1
        for match in self.braces.finditer(text, position):
            token = match.group()
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
                if depth == 0:
                    return match.end()
        raise ValueError("Liberty group not closed")

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        if name not in self.locations:
            return None
        text, position = self.locations[name]
        body, _ = self.parse_group(text, position)
        cell = Cell(name)
        sequential = None
        for statement in body:
            if statement[0] != "group":
                continue
            _, keyword, arguments, group = statement
            if keyword == "pin":
                for pin in [a.strip().strip('"') for a in arguments.split(",")]:
                    self.read_pin(cell, pin, group)
            elif keyword in ("bus", "bundle"):
                bus = arguments.strip('"')
                attributes = {s[1]: s[2] for s in group if s[0] == "attr"}
                width = self.types.get(attributes.get("bus_type"))
                if width is None:
                    raise ValueError(f"bus {bus} of {name} has no known bus_type")
                step = -1 if width[0] > width[1] else 1
                for bit in range(width[0], width[1] + step, step):
                    self.read_pin(cell, f"{bus}[{bit}]", group)
            elif keyword in ("ff", "latch"):
                variables = [a.strip().strip('"') for a in arguments.split(",")]
                attributes = {s[1]: s[2] for s in group if s[0] == "attr"}
                sequential = (keyword, variables, attributes)
            elif keyword == "statetable":
                cell.kind = "box"
        outputs = [p for p, d in cell.directions.items() if d == "output"]
        if sequential and cell.kind != "box":
            self.read_state(cell, *sequential)
        if cell.kind == "comb" and any(p not in cell.functions for p in outputs):
            cell.kind = "box"
        if cell.kind == "comb" and outputs and all(not cell.functions[p].inputs for p in outputs):
            for pin in outputs:
                self.tie_cells[name] = (pin, cell.functions[pin].text)
        self.cells[name] = cell
        return cell

    def read_pin(self, cell, pin, group):
        attributes = {s[1]: s[2] for s in group if s[0] == "attr"}
        direction = attributes.get("direction", "input")
        if direction == "internal":
            return
        cell.directions[pin] = direction
        if attributes.get("clock") == "true":
            cell.clock_pins.add(pin)
        if direction == "output" and "function" in attributes:
            cell.functions[pin] = Function(attributes["function"])

    def read_state(self, cell, keyword, variables, attributes):
        # the register holds a random state S; its two variables are S or not S as the data pin says
        data = attributes.get("next_state") if keyword == "ff" else attributes.get("data_in")
        if not data:
            cell.kind = "box"
            return
        function = Function(data)
        cell.data_pin = "D" if "D" in function.inputs else (function.inputs[0] if function.inputs else None)
        if cell.data_pin is None or any(name in variables for name in function.inputs):
            cell.kind = "box"
            return
        values = []
        for data_value in (1, 0):
            arguments = [data_value if name == cell.data_pin else 0 for name in function.inputs]
            values.append(function.evaluate(arguments, 1) & 1)
        if values == [1, 0]:
            cell.state_polarity = 1
        elif values == [0, 1]:
            cell.state_polarity = 0
        else:
            cell.kind = "box"
            return
        cell.kind = "register"
        cell.state_vars = variables


# netlist

class Netlist:
    token = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][\w$]*)"
                       r"|(\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{}:;,.=#])", re.S)

    def __init__(self, path, top=None):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.tokens = []
        for match in self.token.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped:
                self.tokens.append(("id", escaped[1:]))
            elif word:
                self.tokens.append(("id", word))
            elif constant:
                self.tokens.append(("const", constant))
            elif number:
                self.tokens.append(("num", number))
            elif symbol:
                self.tokens.append(("sym", symbol))
        self.position = 0
        self.modules = {}
        while self.position < len(self.tokens):
            if self.tokens[self.position] == ("id", "module"):
                self.read_module()
            else:
                self.position += 1
        if not self.modules:
            fail(f"{path} holds no module")
        name = top or list(self.modules)[-1]
        if name not in self.modules:
            fail(f"{path} has no module {name}")
        (self.name, self.ports, self.ranges, self.instances, self.assigns) = self.modules[name]

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, symbol):
        token = self.next()
        if token != ("sym", symbol):
            fail(f"{self.path}: expected '{symbol}', found '{token[1]}'")

    def peek(self):
        return self.tokens[self.position]

    def read_module(self):
        self.position += 1
        name = self.next()[1]
        ports, ranges, instances, assigns = [], {}, {}, []
        if self.peek() == ("sym", "#"):
            self.skip_parentheses()
        if self.peek() == ("sym", "("):
            self.next()
            depth = 1
            while depth:
                token = self.next()
                if token == ("sym", "("):
                    depth += 1
                elif token == ("sym", ")"):
                    depth -= 1
                elif token[0] == "id" and token[1] in ("input", "output", "inout"):
                    self.position -= 1
                    self.read_declaration(ports, ranges, ansi=True)
        self.expect(";")
        while True:
            kind, word = self.next()
            if (kind, word) == ("id", "endmodule"):
                break
            if kind != "id":
                continue
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.position -= 1
                self.read_declaration(ports, ranges)
            elif word == "assign":
                left = self.read_expression(ranges)
                self.expect("=")
                right = self.read_expression(ranges)
                self.expect(";")
                if len(left) != len(right):
                    fail(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                assigns.extend(zip(left, right))
            else:
                master = word
                if self.peek() == ("sym", "#"):
                    self.next()
                    self.skip_parentheses()
                instance = self.next()[1]
                self.expect("(")
                connections = {}
                while self.peek() != ("sym", ")"):
                    self.expect(".")
                    pin = self.next()[1]
                    self.expect("(")
                    bits = [] if self.peek() == ("sym", ")") else self.read_expression(ranges)
                    self.expect(")")
                    connections[pin] = bits
                    if self.peek() == ("sym", ","):
                        self.next()
                self.expect(")")
                self.expect(";")
                instances[instance] = (master, connections)
        self.modules[name] = (name, ports, ranges, instances, assigns)

    def skip_parentheses(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.next()
            if token == ("sym", "("):
                depth += 1
            elif token == ("sym", ")"):
                depth -= 1

    def read_declaration(self, ports, ranges, ansi=False):
        direction = self.next()[1]
        while self.peek()[0] == "id" and self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.next()
        bounds = None
        if self.peek() == ("sym", "["):
            self.next()
            high = int(self.next()[1])
            self.expect(":")
            low = int(self.next()[1])
            self.expect("]")
            bounds = (high, low)
        while True:
            token = self.next()
            if token[0] != "id":
                fail(f"{self.path}: bad declaration near '{token[1]}'")
            name = token[1]
            if bounds:
                ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                ports.append((name, direction))
            if self.peek() == ("sym", ","):
                self.next()
                if ansi and self.peek()[0] == "id" and self.peek()[1] in ("input", "output", "inout"):
                    return
                continue
            if not ansi:
                self.expect(";")
            return

    def read_expression(self, ranges):
        token = self.next()
        if token == ("sym", "{"):
            bits = []
            if self.peek()[0] == "num" and self.tokens[self.position + 1] == ("sym", "{"):
                count = int(self.next()[1])
                self.next()
                inner = self.read_expression(ranges)
                self.expect("}")
                self.expect("}")
                return inner * count
            while True:
                bits.extend(self.read_expression(ranges))
                token = self.next()
                if token == ("sym", "}"):
                    return bits
                if token != ("sym", ","):
                    fail(f"{self.path}: bad concatenation near '{token[1]}'")
        if token[0] == "const":
            return constant_bits(token[1])
        if token[0] == "num":
            return constant_bits(f"32'd{token[1]}")
        if token[0] != "id":
            fail(f"{self.path}: bad expression near '{token[1]}'")
        name = token[1]
        if self.peek() == ("sym", "["):
            self.next()
            high = int(self.next()[1])
            low = high
            if self.peek() == ("sym", ":"):
                self.next()
                low = int(self.next()[1])
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, bits[0] if bits[0] in "xz?" else "0")[-width:]
    return ["1'b1" if b == "1" else "1'b0" for b in bits]


class Design:
    def __init__(self, netlist, liberty, label, scan_pins):
        self.netlist = netlist
        self.label = label
        self.scan_pins = set(scan_pins)
        self.cells = {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in netlist.assigns:
            a, b = find(left), find(right)
            if a != b:
                if a.startswith("1'b"):
                    a, b = b, a
                parent[a] = b
        self.root = find

        self.port_direction = {}
        for name, direction in netlist.ports:
            bounds = netlist.ranges.get(name)
            bits = [name] if not bounds else [f"{name}[{b}]" for b in
                                              range(bounds[0], bounds[1] + (-1 if bounds[0] >= bounds[1] else 1),
                                                    -1 if bounds[0] >= bounds[1] else 1)]
            for bit in bits:
                self.port_direction[bit] = direction

        self.drivers = {}
        self.loads = defaultdict(list)
        self.pins = {}
        missing = set()
        for bit, direction in self.port_direction.items():
            net = find(bit)
            if direction == "input":
                self.add_driver(net, ("port", bit))
            else:
                self.loads[net].append(("port", bit))
        for instance, (master, connections) in netlist.instances.items():
            cell = liberty.cell(master)
            if cell is None:
                if any(connections.values()):
                    missing.add(master)
                continue
            if not any(d == "output" for d in cell.directions.values()):
                continue
            self.cells[instance] = cell
            pins = {}
            for pin, bits in connections.items():
                names = self.pin_bits(cell, pin, len(bits))
                for name, bit in zip(names, bits):
                    pins[name] = find(bit)
            for pin, direction in cell.directions.items():
                net = pins.get(pin)
                if net is None:
                    continue
                if direction == "output":
                    self.add_driver(net, ("pin", instance, pin))
                else:
                    self.loads[net].append(("pin", instance, pin))
            self.pins[instance] = pins
        if missing:
            fail(f"{netlist.path}: no Liberty cell for {', '.join(sorted(missing))}")

        # sequential cells go by their RTL register name
        self.canonical = {}
        self.by_canonical = {}
        for instance, cell in self.cells.items():
            if cell.kind == "comb":
                continue
            name = REGISTER_SUFFIX.sub("", instance)
            if name in self.by_canonical:
                name = instance
            self.canonical[instance] = name
            self.by_canonical[name] = instance

    def add_driver(self, net, driver):
        if net.startswith("1'b"):
            fail(f"{self.netlist.path}: constant {net} is driven by {driver}")
        if net in self.drivers:
            fail(f"{self.netlist.path}: net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def pin_bits(self, cell, pin, width):
        if pin in cell.directions:
            if width != 1:
                fail(f"{self.netlist.path}: pin {pin} of {cell.name} takes {width} bits")
            return [pin]
        names = [p for p in cell.directions if p.startswith(pin + "[")]
        if len(names) != width:
            fail(f"{self.netlist.path}: pin {pin} of {cell.name} has {len(names)} bits, connected to {width}")
        return names

    # compared points: name to net, role, instance and pin
    def endpoints(self):
        points = {}
        for instance, cell in self.cells.items():
            if cell.kind == "comb":
                continue
            name = self.canonical[instance]
            pins = self.pins[instance]
            for pin, direction in cell.directions.items():
                if direction != "input":
                    continue
                role = "clock" if pin in cell.clock_pins else "data"
                if cell.kind == "register" and pin in self.scan_pins:
                    role = "scan"
                points[f"{name}/{pin}"] = (pins.get(pin), role, instance, pin)
        for bit, direction in self.port_direction.items():
            if direction != "input":
                points[bit] = (self.root(bit), "port", None, bit)
        return points


# patch

def tcl_word(text):
    if not re.fullmatch(r"(?:[^{}\\\n]|\\[\[\]])+", text):
        fail(f"name cannot be quoted for Tcl: {text}")
    return "{" + text + "}"


def database_name(name):
    # the database keeps the brackets of escaped names with a backslash
    return name.replace("[", "\\[").replace("]", "\\]")


PROCEDURES = r"""proc eco_check {object what} {
  if {$object eq "" || $object eq "NULL"} {
    error "eco: missing $what"
  }
  return $object
}

proc eco_master {name} {
  return [eco_check [[ord::get_db] findMaster $name] "master $name"]
}

proc eco_inst {name} {
  return [eco_check [[ord::get_db_block] findInst $name] "instance $name"]
}

proc eco_iterm {inst pin} {
  return [eco_check [$inst findITerm $pin] "pin $pin of [$inst getName]"]
}

proc eco_bterm {name} {
  return [eco_check [[ord::get_db_block] findBTerm $name] "port $name"]
}

# an input port that the flow buffered is read behind its buffer, as the rest of the logic reads it
proc eco_bterm_net {name} {
  set net [eco_check [[eco_bterm $name] getNet] "net of port $name"]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
      return [eco_check [[eco_iterm $buffer Y] getNet] "net behind the buffer of port $name"]
    }
  }
  return $net
}

# a register output without a net gets one, so that a new cone can read it
proc eco_iterm_net {inst pin} {
  set iterm [eco_iterm $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "[$inst getName]_$pin"
    set net [eco_check [odb::dbNet_create [ord::get_db_block] $name] "net $name"]
    $iterm connect $net
    lappend ::eco_extra_nets $name
  }
  return $net
}

proc eco_move_iterm {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_dead [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  incr ::eco_moved
}

proc eco_move_bterm {bterm net} {
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_dead [$old getName]
    $bterm disconnect
  }
  $bterm connect $net
  incr ::eco_moved
}

# An output port keeps its own net and port buffer where it has one: the buffer's input moves instead.
proc eco_move_port {bterm net} {
  set port_net [$bterm getNet]
  if {$port_net ne "NULL" && [llength [$port_net getBTerms]] == 1} {
    set drivers {}
    set loads 0
    foreach iterm [$port_net getITerms] {
      if {[eco_is_load $iterm]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads == 0 && [llength $drivers] == 1
        && [[[lindex $drivers 0] getMaster] getName] in $::eco_buffer_masters} {
      eco_move_iterm [lindex [eco_pins [lindex $drivers 0] INPUT] 0] $net
      return
    }
  }
  eco_move_bterm $bterm $net
}

proc eco_is_load {iterm} {
  return [expr {[$iterm getIoType] ne "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

proc eco_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "ALL" || ($direction eq "OUTPUT") == ([$iterm getIoType] eq "OUTPUT")} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Cells whose outputs drive nothing are removed, and their input nets looked at in turn. Clock,
# supply and port nets are left, and so are registers, macros and every cell that is not combinational.
proc eco_sweep {names} {
  set block [ord::get_db_block]
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[eco_is_load $iterm]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads} {
      continue
    }
    foreach inst $drivers {
      if {[[$inst getMaster] getName] ni $::eco_comb_masters || [$inst isDoNotTouch]} {
        continue
      }
      set busy 0
      foreach output [eco_pins $inst OUTPUT] {
        set other [$output getNet]
        if {$other eq "NULL" || [$other getName] eq $name} {
          continue
        }
        if {[llength [$other getBTerms]]} {
          set busy 1
        }
        foreach load [$other getITerms] {
          if {[eco_is_load $load]} {
            set busy 1
          }
        }
      }
      if {$busy} {
        continue
      }
      set others {}
      foreach iterm [eco_pins $inst ALL] {
        if {[$iterm getNet] ne "NULL"} {
          lappend others [[$iterm getNet] getName]
        }
      }
      puts "eco: swept [$inst getName] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
      incr ::eco_removed
      lappend names {*}$others
    }
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr ::eco_nets_removed
    }
  }
}

proc eco_finish {cells nets} {
  set block [ord::get_db_block]
  foreach name $cells {
    foreach iterm [eco_pins [eco_inst $name] INPUT] {
      if {[$iterm getNet] eq "NULL"} {
        error "eco: input [[$iterm getMTerm] getName] of $name is unconnected"
      }
    }
  }
  foreach name $nets {
    set net [eco_check [$block findNet $name] "net $name"]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      error "eco: net $name has no load"
    }
  }
  foreach name $::eco_removed_outputs {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
      error "eco: net $name of a removed cell is still read"
    }
  }
  set created [expr {[llength $nets] + [llength $::eco_extra_nets]}]
  puts "eco: cells_added [llength $cells] cells_removed $::eco_removed endpoints_moved $::eco_moved\
 nets_created $created nets_removed $::eco_nets_removed"
}"""
