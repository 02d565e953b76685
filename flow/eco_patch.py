"""Functional patch of a synthesized netlist change.

Compares the start netlist with the netlist of the changed RTL, both from the same synthesis
script, at every register input, clock gate enable and macro input. Each is simulated with
random values on the register outputs, macro outputs and input ports, which both netlists name
alike. The fan-in cones of the inputs whose values differ are written, from the changed netlist,
as a Tcl file of cells and connections for the ECO session on the routed database.

usage: eco_patch.py START.v CHANGED.v PATCH.tcl SUMMARY.txt LIBERTY...
"""

import gzip
import hashlib
import io
import os
import re
import sys
from collections import defaultdict

WIDTH = 256
MASK = (1 << WIDTH) - 1

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")


# LIBERTY
def read_liberty(paths):
    """Output functions and pin directions of every cell, and bus widths of macro pins."""
    functions = {}
    directions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            cell = cell_match.group(1)
            body = block_at(text, cell_match.end() - 1)
            for pin_match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$\[\]:]+)"?\s*\)\s*\{', body):
                pin = pin_match.group(2)
                pin_body = block_at(body, pin_match.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if direction:
                    directions[cell][pin] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function and pin_match.group(1) == "pin":
                    functions[(cell, pin)] = function.group(1)
    return functions, directions


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces in Liberty")


def compile_function(expression):
    """A Liberty function as a Python expression over a dict of input values."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^()&|]|0|1|\S", expression)
    out = []
    for token in tokens:
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        elif re.match(r"[A-Za-z_]", token):
            out.append(f"v[{token!r}]")
        else:
            raise ValueError(f"unsupported Liberty function {expression!r}")
    code = compile("(" + " ".join(out) + ") & MASK", expression, "eval")
    return code


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]")


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.widths = {}       # vector name -> (msb, lsb)
        self.inputs = []       # input port bits
        self.outputs = []      # output port bits
        self.cells = {}        # instance -> (master, {pin: [net bits]})
        self.aliases = []      # (target bit, source bit)
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        while self.next() != "module":
            pass
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "wire", "inout"):
                self.declaration(token)
            elif token == "assign":
                target = self.reference()
                assert self.next() == "="
                source = self.reference()
                assert self.next() == ";"
                if len(target) != len(source):
                    raise ValueError(f"assign of unequal widths near token {self.position}")
                self.aliases.extend(zip(target, source))
            else:
                self.instance(token)

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            assert self.next() == ":"
            lsb = int(self.next())
            assert self.next() == "]"
        while True:
            name = clean(self.next())
            if msb is not None:
                self.widths[name] = (msb, lsb)
                bits = [f"{name}[{index}]" for index in span(msb, lsb)]
            else:
                bits = [name]
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            token = self.next()
            if token == ";":
                return
            assert token == ","

    def instance(self, master):
        name = clean(self.next())
        assert self.next() == "("
        pins = {}
        while self.peek() != ")":
            assert self.next() == "."
            pin = self.next()
            assert self.next() == "("
            if self.peek() == ")":
                bits = []
            else:
                bits = self.reference()
            assert self.next() == ")"
            pins[pin] = bits
            if self.peek() == ",":
                self.next()
        self.next()
        assert self.next() == ";"
        self.cells[name] = (master, pins)

    def reference(self):
        """Net bits of an expression, most significant first."""
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.reference())
                token = self.next()
                if token == "}":
                    return bits
                assert token == ","
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
            number = int(value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        name = clean(token)
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            token = self.next()
            if token == ":":
                lsb = int(self.next())
                assert self.next() == "]"
                return [f"{name}[{index}]" for index in span(msb, lsb)]
            assert token == "]"
            return [f"{name}[{msb}]"]
        if name in self.widths:
            return [f"{name}[{index}]" for index in span(*self.widths[name])]
        return [name]


def clean(token):
    return token[1:] if token.startswith("\\") else token


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def pin_bits(pin, bits):
    """Names of a cell pin's bits: PIN for one bit, PIN[k] for a bus."""
    if len(bits) == 1:
        return [pin]
    return [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]


# DESIGN
class Design:
    def __init__(self, path, functions, directions):
        self.netlist = Netlist(path)
        self.functions = functions
        self.directions = directions
        self.driver = {}          # net bit -> (instance, pin) or ("port", bit) or ("const", value)
        self.loads = defaultdict(list)
        self.alias = {}
        for target, source in self.netlist.aliases:
            self.alias[target] = source
        for bit in self.netlist.inputs:
            self.driver[bit] = ("port", bit)
        for name, (master, pins) in self.netlist.cells.items():
            if master not in directions:
                raise ValueError(f"no Liberty for {master} ({name})")
            for pin, bits in pins.items():
                for pin_bit, net in zip(pin_bits(pin, bits), bits):
                    net = self.resolve(net)
                    direction = directions[master].get(pin) or directions[master].get(pin_bit)
                    if direction is None:
                        raise ValueError(f"no direction for {master}/{pin}")
                    if direction == "output":
                        if net in self.driver:
                            raise ValueError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise ValueError(f"assign loop at {net}")
        return net

    def behind_buffers(self, net):
        """The net that a chain of buffers repeats, since the ECO's own repair buffers anew."""
        net = self.resolve(net)
        while self.source_key(net) is None:
            instance, _ = self.driver[net]
            master, pins = self.netlist.cells[instance]
            if not master.startswith("BUFx"):
                break
            net = self.resolve(pins["A"][0])
        return net

    def kind(self, instance):
        master = self.netlist.cells[instance][0]
        if SEQUENTIAL.match(master):
            return "sequential"
        if not any(direction == "output" and (master, pin) in self.functions
                   for pin, direction in self.directions[master].items()):
            return "macro"
        return "logic"

    def source_key(self, net):
        """The boundary that a net starts at, or None for a net driven by logic."""
        net = self.resolve(net)
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        driver = self.driver.get(net)
        if driver is None:
            return ("const", "0")
        if driver[0] == "port":
            return ("port", driver[1])
        instance, pin = driver
        kind = self.kind(instance)
        if kind == "logic":
            return None
        if kind == "sequential":
            if CLOCK_GATE.match(self.netlist.cells[instance][0]):
                return ("gate", instance)
            return ("flop", instance, pin)
        return ("macro", instance, pin)

    def endpoints(self):
        """Register, clock gate and macro inputs, and output ports, by names both netlists share."""
        found = {}
        gate_sinks = defaultdict(list)
        for name, (master, pins) in self.netlist.cells.items():
            if CLOCK_GATE.match(master):
                continue
            clock = pins.get("CLK") or pins.get("clk")
            if clock:
                driver = self.driver.get(self.resolve(clock[0]))
                if driver and driver[0] != "port" and CLOCK_GATE.match(self.netlist.cells[driver[0]][0]):
                    gate_sinks[driver[0]].append(name)
        self.gate_names = {}
        for gate, sinks in gate_sinks.items():
            self.gate_names[gate] = "gate:" + hashlib.sha1(" ".join(sorted(sinks)).encode()).hexdigest()[:16]
        for name, (master, pins) in self.netlist.cells.items():
            kind = self.kind(name)
            if kind == "logic":
                continue
            for pin, bits in pins.items():
                for pin_bit, net in zip(pin_bits(pin, bits), bits):
                    direction = self.directions[master].get(pin) or self.directions[master].get(pin_bit)
                    if direction != "input" or pin_bit.lower() == "clk":
                        continue
                    if CLOCK_GATE.match(master):
                        if name not in self.gate_names:
                            raise ValueError(f"clock gate {name} has no register sinks")
                        found[(self.gate_names[name], pin_bit)] = (name, pin_bit, net)
                    else:
                        found[(name, pin_bit)] = (name, pin_bit, net)
        for bit in self.netlist.outputs:
            found[("port", bit)] = ("port", bit, bit)
        return found

    def simulate(self, nets):
        """Values of the given nets for random boundary values named alike in both netlists."""
        values = {}
        for start in nets:
            stack = [self.resolve(start)]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                key = self.source_key(net)
                if key is not None:
                    values[net] = boundary_value(key, self)
                    stack.pop()
                    continue
                instance, out_pin = self.driver[net]
                master, pins = self.netlist.cells[instance]
                inputs = {}
                missing = []
                for pin, bits in pins.items():
                    if self.directions[master].get(pin) != "input":
                        continue
                    source = self.resolve(bits[0])
                    if source in values:
                        inputs[pin] = values[source]
                    else:
                        missing.append(source)
                if missing:
                    if len(stack) > 200000:
                        raise ValueError("combinational loop")
                    stack.extend(missing)
                    continue
                code = compiled(self.functions, master, out_pin)
                values[net] = eval(code, {"MASK": MASK}, {"v": inputs})
                stack.pop()
        return values

    def cone(self, net):
        """Logic cells behind a net, up to its boundaries."""
        cells = []
        seen = set()
        stack = [self.behind_buffers(net)]
        while stack:
            net = stack.pop()
            if self.source_key(net) is not None:
                continue
            instance, _ = self.driver[net]
            if instance in seen:
                continue
            seen.add(instance)
            cells.append(instance)
            master, pins = self.netlist.cells[instance]
            for pin, bits in pins.items():
                if self.directions[master].get(pin) == "input":
                    stack.append(self.behind_buffers(bits[0]))
        return cells


_compiled = {}


def compiled(functions, master, pin):
    if (master, pin) not in _compiled:
        if (master, pin) not in functions:
            raise ValueError(f"no function for {master}/{pin}")
        _compiled[(master, pin)] = compile_function(functions[(master, pin)])
    return _compiled[(master, pin)]


def boundary_value(key, design):
    if key[0] == "const":
        return MASK if key[1] == "1" else 0
    if key[0] == "gate":
        key = ("gate", design.gate_names.get(key[1], key[1]))
    digest = hashlib.shake_256(repr(key).encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


# EQUIVALENCE
def truth_rows(functions, master, pin, inputs):
    """On-set rows of a cell output over its input pins, for a BLIF cover."""
    code = compiled(functions, master, pin)
    rows = []
    for value in range(1 << len(inputs)):
        assignment = {name: MASK if (value >> index) & 1 else 0 for index, name in enumerate(inputs)}
        if eval(code, {"MASK": MASK}, {"v": assignment}) & 1:
            rows.append("".join(str((value >> index) & 1) for index in range(len(inputs))))
    return rows


def write_blif_half(design, prefix, outputs, stream, inputs_seen):
    """One netlist's logic up to the shared boundaries, as BLIF nodes named with a prefix."""
    def name(net):
        key = design.source_key(net)
        if key is None:
            return prefix + re.sub(r"[^\w.$\[\]]", "_", design.resolve(net))
        if key[0] == "const":
            return "const" + key[1]
        if key[0] == "gate":
            key = ("gate", design.gate_names.get(key[1], key[1]))
        label = "in_" + hashlib.sha1(repr(key).encode()).hexdigest()[:20]
        inputs_seen.add(label)
        return label

    done = set()
    stack = [design.resolve(net) for net in outputs]
    while stack:
        net = stack.pop()
        if design.source_key(net) is not None or net in done:
            continue
        done.add(net)
        instance, out_pin = design.driver[net]
        master, pins = design.netlist.cells[instance]
        inputs = [pin for pin in pins if design.directions[master].get(pin) == "input"]
        sources = [design.resolve(pins[pin][0]) for pin in inputs]
        stream.write(f".names {' '.join(name(source) for source in sources)} {name(net)}\n")
        for row in truth_rows(design.functions, master, out_pin, inputs):
            stream.write(f"{row} 1\n" if row else "1\n")
        stack.extend(sources)
    return name


def prove_equal(start, changed, pairs, work):
    """Keys whose two nets ABC proves equal, by SAT sweeping of one miter."""
    import subprocess
    body = io.StringIO()
    inputs = set()
    start_name = write_blif_half(start, "s_", [pair[1] for pair in pairs], body, inputs)
    changed_name = write_blif_half(changed, "c_", [pair[2] for pair in pairs], body, inputs)
    outputs = []
    for index, (key, start_net, changed_net) in enumerate(pairs):
        output = f"miter_{index}"
        outputs.append(output)
        body.write(f".names {start_name(start_net)} {changed_name(changed_net)} {output}\n10 1\n01 1\n")
    blif = f"{work}/miter.blif"
    with open(blif, "w") as stream:
        stream.write(".model miter\n")
        stream.write(f".inputs {' '.join(sorted(inputs))}\n")
        stream.write(f".outputs {' '.join(outputs)}\n")
        stream.write(".names const0\n.names const1\n1\n")
        stream.write(body.getvalue())
        stream.write(".end\n")
    swept = f"{work}/miter_swept.blif"
    script = f"read_blif {blif}; strash; fraig -C 100000; strash; write_blif {swept}"
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    if result.returncode != 0 or "Error" in result.stdout:
        raise SystemExit(f"yosys-abc failed on the miter:\n{result.stdout}\n{result.stderr}")
    constant = {}
    with open(swept) as stream:
        text = stream.read().replace("\\\n", " ")
    # A constant is a cover without inputs, whose one row gives its value
    covers = re.findall(r"\.names ([^\n]*)\n((?:[01-]* ?[01]\n)*)", text)
    for signals, rows in covers:
        names = signals.split()
        if len(names) == 1:
            constant[names[0]] = "1" if rows.strip() == "1" else "0"
    proved = set()
    for index, (key, _, _) in enumerate(pairs):
        if constant.get(f"miter_{index}") == "0":
            proved.add(key)
    return proved


# PATCH
def net_reference(design, net, new_nets):
    net = design.behind_buffers(net)
    key = design.source_key(net)
    if key is None:
        if net not in new_nets:
            new_nets[net] = f"eco1_net_{len(new_nets)}"
        return f"{{new {new_nets[net]}}}"
    if key[0] == "const":
        return f"{{const {key[1]}}}"
    if key[0] == "port":
        return f"{{port {{{key[1]}}}}}"
    if key[0] == "flop":
        return f"{{pin {{{key[1]}}} {key[2]}}}"
    if key[0] == "macro":
        return f"{{pin {{{key[1]}}} {{{key[2]}}}}}"
    raise ValueError(f"a patched cone reads {key}, which the ECO does not bring across")


def main():
    start_path, changed_path, patch_path, summary_path = sys.argv[1:5]
    functions, directions = read_liberty(sys.argv[5:])
    start = Design(start_path, functions, directions)
    changed = Design(changed_path, functions, directions)

    start_points = start.endpoints()
    changed_points = changed.endpoints()
    only_start = sorted(set(start_points) - set(changed_points))
    only_changed = sorted(set(changed_points) - set(start_points))
    if only_start or only_changed:
        for key in only_start:
            print(f"only in the start netlist: {key}")
        for key in only_changed:
            print(f"only in the changed netlist: {key}")
        raise SystemExit("the netlists differ in registers, clock gates, macros or ports, which this ECO does not handle")

    keys = sorted(start_points)
    start_values = start.simulate([start_points[key][2] for key in keys])
    changed_values = changed.simulate([changed_points[key][2] for key in keys])
    simulated = [key for key in keys
                 if start_values[start.resolve(start_points[key][2])]
                 != changed_values[changed.resolve(changed_points[key][2])]]

    # Random values rarely meet a wide decode, so the rest is proved
    candidates = [(key, start_points[key][2], changed_points[key][2]) for key in keys if key not in simulated]
    proved = prove_equal(start, changed, candidates, os.path.dirname(os.path.abspath(patch_path)))
    differing = [key for key in keys if key not in proved]

    new_nets = {}
    cell_names = {}
    lines = ["# Generated by flow/eco_patch.py from the start and changed netlists", "set eco_endpoints {"]
    for key in differing:
        instance, pin, net = changed_points[key]
        if instance == "port":
            raise SystemExit(f"output port {pin} changes, which this ECO does not handle")
        target = start_points[key][0]
        lines.append(f"  {{{{{target}}} {pin} {net_reference(changed, net, new_nets)}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    masters = defaultdict(int)
    for key in differing:
        for instance in changed.cone(changed_points[key][2]):
            if instance in cell_names:
                continue
            cell_names[instance] = f"eco1_cell_{len(cell_names)}"
            master, pins = changed.netlist.cells[instance]
            masters[master] += 1
            connections = []
            for pin, bits in pins.items():
                connections.append(f"{pin} {net_reference(changed, bits[0], new_nets)}")
            lines.append(f"  {{{cell_names[instance]} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")
    with open(patch_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    with open(summary_path, "w") as stream:
        stream.write(f"endpoints compared: {len(keys)}\n")
        stream.write(f"endpoints that random simulation tells apart: {len(simulated)}\n")
        stream.write(f"endpoints proved equal by SAT sweeping: {len(proved)}\n")
        stream.write(f"endpoints changed or not proved equal: {len(differing)}\n")
        for key in differing:
            stream.write(f"  {changed_points[key][0]}/{changed_points[key][1]}\n")
        stream.write(f"cells in the new cones: {len(cell_names)}\n")
        for master in sorted(masters):
            stream.write(f"  {master} {masters[master]}\n")
        stream.write(f"nets in the new cones: {len(new_nets)}\n")
    with open(summary_path) as stream:
        print(stream.read(), end="")


if __name__ == "__main__":
    main()
