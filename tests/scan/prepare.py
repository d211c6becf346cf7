# Scan chain trace and shift bench set-up

import argparse
import glob
import os
import re
import shutil
import sys

# Chains of each level as the flow stitches them, IN:OUT or IN:OUT:CLOCK
DEFAULT_CHAINS = {
    "rop_slice": [f"scan_in[{index}]:scan_out[{index}]" for index in range(4)],
    "jasper_rop": ["scan_in[0]:scan_out[0]:clk_core", "scan_in[1]:scan_out[1]:clk_core",
                   "scan_in[2]:scan_out[2]:clk_reg"],
}
DEFAULT_STUBS = {"jasper_rop": ["rop_slice"]}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|//[^\n]*|/\*.*?\*/|(\S)", re.S)
VARIANT = re.compile(r"^(.*_ASAP7_75t_)(L|SL|SRAM)$")


def fail(message):
    print(f"scan_prepare: {message}")
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif number is not None:
            tokens.append(("num", number))
        elif other is not None:
            tokens.append(("op", other))
    return tokens


def constant_bits(text):
    """Expand a sized constant to its bits, most significant first."""
    if "'" not in text:
        value, width = int(text), 32
        return [f"1'b{(value >> shift) & 1}" for shift in range(width - 1, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = bin(value)[2:]
    else:
        bits = "".join(digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.wires = set()
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            fail(f"netlist parse error near token {self.position}: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self, module):
        """Return the bits of a connection, most significant first."""
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "num":
            self.take()
            return constant_bits(text)
        if kind != "id":
            fail(f"netlist parse error: unexpected {text!r} in a connection")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{text}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{text}[{high}]"]
        bounds = module.ranges.get(text)
        if bounds is None:
            return [text]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{text}[{index}]" for index in range(high, low + step, step)]

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, text = self.take()
                if kind == "id":
                    module.ports.append(text)
            self.take(")")
        self.take(";")
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                return module
            if kind == "eof":
                fail(f"netlist parse error: module {module.name} has no endmodule")
            if text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                bounds = self.range()
                while True:
                    name = self.take()[1]
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if text in ("input", "output", "inout"):
                        module.directions[name] = text
                    else:
                        module.wires.add(name)
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif text == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    fail(f"netlist parse error: assign of {len(source)} bits to {len(target)}")
                module.assigns += list(zip(target, source))
            elif kind == "id":
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        token = self.take()[1]
                        depth += {"(": 1, ")": -1}.get(token, 0)
                name = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
            else:
                fail(f"netlist parse error: unexpected {text!r} in module {module.name}")


def read_netlist(path):
    with open(path) as stream:
        parser = Parser(tokenize(stream.read()))
    modules = []
    while parser.peek()[0] != "eof":
        if parser.peek()[1] == "module":
            modules.append(parser.module())
        else:
            parser.take()
    if not modules:
        fail(f"no module in {path}")
    used = {cell for module in modules for cell, _, _ in module.instances}
    tops = [module for module in modules if module.name not in used]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules")
    if len(modules) > 1:
        fail(f"{path} is hierarchical ({len(modules)} modules); write it flat")
    return tops[0]


def split_units(text):
    """Cut a kit model file into its modules and primitives."""
    modules, primitives = {}, {}
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule\b", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def port_directions(text):
    """Directions and widths of a model's ports, from its declarations."""
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
    pins = {}
    for match in re.finditer(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;()]*?)\s*[;)]", body):
        direction = match.group(1)
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in re.split(r"\s*,\s*", match.group(5)):
            name = re.sub(r"^(?:input|output|inout|reg|wire|logic)\s+", "", name.strip())
            if re.fullmatch(r"\w+", name):
                pins[name] = (direction, width)
    return pins


def cell_function(text):
    """Return 'buffer' or 'inverter' for a one-gate model, otherwise None."""
    body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|altos_\w+)\s*\(", body, re.M)
    if gates == ["buf"]:
        return "buffer"
    if gates == ["not"]:
        return "inverter"
    return None


def trim_timing(text):
    text = re.sub(r"\n\s*// Timing\b.*?(?=^endmodule)", "\n", text, flags=re.S | re.M)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    pins = port_directions(text)

    # Drop the declarations of the former delayed inputs, which now name the pins
    def keep(match):
        names = [name.strip() for name in match.group(1).split(",") if name.strip() not in pins]
        return f"{match.group(0)[:match.start(1) - match.start(0)]}{', '.join(names)};\n" if names else ""
    return re.sub(r"^\s*wire\s+([^;\[]*);\n", keep, text, flags=re.M)


def behavioural_flop(name, text, clock_to_q):
    """Return an edge-triggered model of a plain or scan flop, or None for other sequential cells."""
    family = re.match(r"(SDF|DFF)(H|L)", name)
    pins = port_directions(text)
    if family is None or "RESETN" in pins or "SETN" in pins or "CLK" not in pins or "D" not in pins:
        return None
    edge = "posedge" if family.group(2) == "H" else "negedge"
    data = "(SE ? SI : D)" if "SE" in pins and "SI" in pins else "D"
    output = "QN" if "QN" in pins else "Q"
    value = f"~{data}" if output == "QN" else data
    inputs = ", ".join(pin for pin in pins if pins[pin][0] == "input")
    ports = ", ".join(pins)
    return (f"module {name} ({ports});\n\toutput {output};\n\tinput {inputs};\n\treg stored;\n\n"
            f"\talways @({edge} CLK) stored <= #({clock_to_q}) {value};\n\tassign {output} = stored;\nendmodule")


def build_models(module, kit_dir, project_models, stubs, output, clock_to_q):
    """Write the models of every cell in the netlist and return their pins and roles."""
    kit_modules, kit_primitives = {}, {}
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(kit_dir, "empty.v")]
    for path in files:
        if not os.path.isfile(path):
            fail(f"no kit model file {path}")
        with open(path) as stream:
            found, primitives = split_units(stream.read())
        for name, text in found.items():
            kit_modules.setdefault(name, text)
        for name, text in primitives.items():
            kit_primitives.setdefault(name, text)
    if not kit_modules:
        fail(f"no cell models under {kit_dir}")

    own = {}
    for path in project_models:
        with open(path) as stream:
            found, _ = split_units(stream.read())
        for name, text in found.items():
            own[name] = text

    cells = {}
    emitted = []
    missing = []
    for cell in sorted({cell for cell, _, _ in module.instances}):
        if cell in own:
            text = own[cell]
        elif cell in stubs:
            cells[cell] = {"pins": {}, "role": "stub"}
            continue
        else:
            base = cell
            variant = VARIANT.match(cell)
            if cell not in kit_modules and variant:
                base = variant.group(1) + "R"
            if base not in kit_modules:
                missing.append(cell)
                continue
            text = kit_modules[base]
            if base != cell:
                text = re.sub(rf"^module\s+{base}\b", f"module {cell}", text, flags=re.M)

            # Drop the timing checks and their gates, which the shift does not need. The checks' delayed
            # inputs become the pins themselves.
            text = trim_timing(text)

            # Model the flops by their clock edge, since the kit's tables also evaluate on every change of D.
            # Every output is delayed, since zero-delay clock gates and buffers would otherwise race the data.
            if "altos_dff" in text or "altos_latch" in text:
                text = behavioural_flop(cell, text, clock_to_q) or \
                    re.sub(r"^(\s*)buf\s*\((Q|QN),", rf"\1buf #({clock_to_q}) (\2,", text, flags=re.M)
            emitted.append(text)
        pins = port_directions(text)
        role = cell_function(text)
        if "SI" in pins and ("QN" in pins or "Q" in pins):
            role = "scan"
        cells[cell] = {"pins": pins, "role": role}
    if missing:
        fail(f"no model for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # Stubs take every port as an input, so that a stubbed partition drives nothing
    stub_text = []
    for stub in sorted(cell for cell, data in cells.items() if data["role"] == "stub"):
        widths = {}
        for cell, _, pins in module.instances:
            if cell == stub:
                for pin, bits in pins.items():
                    widths[pin] = max(widths.get(pin, 1), len(bits))
        cells[stub]["pins"] = {pin: ("input", width) for pin, width in widths.items()}
        declarations = "".join(f"  input [{width - 1}:0] {pin};\n" for pin, width in sorted(widths.items()))
        stub_text.append(f"module {stub} ({', '.join(sorted(widths))});\n{declarations}endmodule\n")

    with open(output, "w") as stream:
        stream.write("`timescale 1ns/10ps\n\n")
        for text in kit_primitives.values():
            stream.write(text + "\n\n")
        for text in emitted:
            stream.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
        stream.write("\n".join(stub_text))
    return cells


class Graph:
    """Bit-level connectivity of the netlist, with assigns merged."""

    def __init__(self, module, cells):
        self.parent = {}
        for target, source in module.assigns:
            self.union(target, source)
        self.loads = {}
        self.drivers = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            data = cells[cell]
            nets = {}
            for pin, bits in pins.items():
                direction, width = data["pins"].get(pin, (None, 1))
                if direction is None:
                    fail(f"instance {name} of {cell} has a pin {pin} that its model lacks")
                for offset, bit in enumerate(bits):
                    label = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    net = self.find(bit)
                    nets[label] = net
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, label))
                    else:
                        self.loads.setdefault(net, []).append((name, label))
            self.instances[name] = (cell, data["role"], nets)
        self.ports = {}
        for port, direction in module.directions.items():
            bounds = module.ranges.get(port)
            bits = [port] if bounds is None else [f"{port}[{index}]" for index in range(min(bounds), max(bounds) + 1)]
            for bit in bits:
                self.ports.setdefault(self.find(bit), []).append((bit, direction))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def next_stages(self, net, out_base):
        """Scan inputs, scan outputs and stubs that a net reaches through buffers and inverters."""
        found = []
        queue = [(net, 0, [])]
        seen = {net}
        while queue:
            current, inverted, path = queue.pop()
            for bit, direction in self.ports.get(current, []):
                if direction == "output" and re.fullmatch(rf"{re.escape(out_base)}\[\d+\]|{re.escape(out_base)}", bit):
                    found.append(("port", bit, inverted, path))
            for name, pin in self.loads.get(current, []):
                cell, role, nets = self.instances[name]
                if role == "scan" and pin == "SI":
                    found.append(("scan", name, inverted, path))
                elif role == "stub" and pin.startswith("scan_in"):
                    # A partition's functional inputs are loads of the flop's
                    # output, not a stage of the chain
                    found.append(("stub", f"{name} ({cell}) pin {pin}", inverted, path))
                elif role in ("buffer", "inverter") and pin == "A":
                    output = nets.get("Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inverted ^ (role == "inverter"), path + [(name, role)]))
        return found

    def clock_root(self, name):
        """Follow a flop's clock back through buffers, inverters and clock gates to a port."""
        _, _, nets = self.instances[name]
        net = nets.get("CLK")
        for _ in range(256):
            if net is None:
                return None
            for bit, direction in self.ports.get(net, []):
                if direction == "input":
                    return bit
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            driver, _ = drivers[0]
            _, _, driver_nets = self.instances[driver]
            net = driver_nets.get("CLK", driver_nets.get("A"))
        return None


def trace(graph, spec, clocks):
    in_bit, out_bit = spec[0], spec[1]
    out_base = out_bit.split("[")[0]
    net = graph.find(in_bit)
    if not any(direction == "input" for _, direction in graph.ports.get(net, [])):
        fail(f"no input port {in_bit}")
    flops, buffers, inverters, inverted = [], 0, 0, 0
    visited = set()
    while True:
        stages = graph.next_stages(net, out_base)
        where = f"after {flops[-1]}" if flops else f"at {in_bit}"
        if not stages:
            fail(f"chain {in_bit}: the trace stops {where}, which reaches no SI pin and no {out_base} port")
        if len(stages) > 1:
            names = ", ".join(stage[1] for stage in stages[:4])
            fail(f"chain {in_bit}: the trace forks {where}, into {names}")
        kind, target, flip, path = stages[0]
        buffers += sum(1 for _, role in path if role == "buffer")
        inverters += sum(1 for _, role in path if role == "inverter")
        inverted ^= flip
        if kind == "stub":
            fail(f"chain {in_bit}: the trace enters the stubbed partition {target}")
        if kind == "port":
            if target != out_bit:
                fail(f"chain {in_bit}: ends on {target}, not {out_bit}")
            break
        if target in visited:
            fail(f"chain {in_bit}: {target} closes a loop")
        visited.add(target)
        flops.append(target)
        _, _, nets = graph.instances[target]
        if "QN" in nets:
            inverted ^= 1
            net = nets["QN"]
        else:
            net = nets.get("Q")
        if net is None:
            fail(f"chain {in_bit}: {target} has no output net")

    # Check the clock of every stage
    roots = {}
    for name in flops:
        root = graph.clock_root(name)
        roots[root] = roots.get(root, 0) + 1
    if None in roots:
        fail(f"chain {in_bit}: {roots[None]} flops have a clock that cannot be traced to a port")
    if len(roots) != 1:
        fail(f"chain {in_bit}: flops on several clocks ({', '.join(f'{root} {count}' for root, count in roots.items())})")
    clock = next(iter(roots))
    if len(spec) > 2 and clock != spec[2]:
        fail(f"chain {in_bit}: clocked by {clock}, not {spec[2]}")
    if clock not in clocks:
        fail(f"chain {in_bit}: clocked by {clock}, which is not a clock port")
    return {"in": in_bit, "out": out_bit, "length": len(flops), "inverted": inverted, "buffers": buffers,
            "inverters": inverters, "clock": clock}


def bit_index(bit):
    match = re.fullmatch(r"\w+\[(\d+)\]", bit)
    return int(match.group(1)) if match else 0


def write_bench(module, chains, arguments, path):
    """Write the design instance and chain table that the shift bench includes."""
    roles = {}
    for port, direction in module.directions.items():
        if port in arguments.clocks:
            roles[port] = "clock"
        elif port in (arguments.enable, arguments.test_mode):
            roles[port] = "one"
        elif direction == "input" and re.search(r"(^|_)(rst|reset)", port):
            roles[port] = "reset"
        elif port in ("scan_in", "scan_out"):
            roles[port] = port
        elif direction == "input":
            roles[port] = "zero"
        else:
            roles[port] = "open"
    for name in (arguments.enable, arguments.test_mode, "scan_in", "scan_out"):
        if name not in module.directions:
            fail(f"{module.name} has no port {name}")

    def width(port):
        bounds = module.ranges.get(port)
        return 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1

    lines = [f"localparam integer CHAINS = {len(chains)};",
             f"localparam integer LONGEST = {max(chain['length'] for chain in chains)};",
             f"localparam integer MARGIN = {arguments.margin};",
             f"reg [{width('scan_in') - 1}:0] scan_in;",
             f"wire [{width('scan_out') - 1}:0] scan_out;",
             "integer chain_in [0:CHAINS-1];",
             "integer chain_out [0:CHAINS-1];",
             "integer chain_length [0:CHAINS-1];",
             "reg chain_inverted [0:CHAINS-1];",
             "initial begin"]
    for index, chain in enumerate(chains):
        lines.append(f"  chain_in[{index}] = {bit_index(chain['in'])}; chain_out[{index}] = {bit_index(chain['out'])}; "
                     f"chain_length[{index}] = {chain['length']}; chain_inverted[{index}] = {chain['inverted']};")
    lines.append("end")

    connections = []
    for port in module.ports:
        role = roles.get(port)
        if role == "clock":
            connections.append(f".{port}(clock)")
        elif role == "one":
            connections.append(f".{port}(1'b1)")
        elif role == "reset":
            connections.append(f".{port}({width(port)}'b{'1' if port.endswith('_n') else '0'})")
        elif role in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif role == "zero":
            connections.append(f".{port}({width(port)}'b0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"{module.name} dut (\n  " + ",\n  ".join(connections) + ");")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return roles


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist and set up the shift bench")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="project models that replace kit cells")
    parser.add_argument("--chains", nargs="*", help="IN:OUT or IN:OUT:CLOCK for each chain")
    parser.add_argument("--stubs", nargs="*", help="masters simulated as empty partitions")
    parser.add_argument("--clocks", nargs="*", default=["clk", "clk_core", "clk_reg"])
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--clock-to-q", default="0.05", help="flop output delay in ns")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"scan_prepare: reading {arguments.netlist}")
    module = read_netlist(arguments.netlist)
    print(f"scan_prepare: {module.name} has {len(module.instances)} instances and {len(module.ports)} ports")
    specs = arguments.chains if arguments.chains else DEFAULT_CHAINS.get(module.name)
    if not specs:
        fail(f"no chains known for {module.name}; give --chains")
    stubs = arguments.stubs if arguments.stubs is not None else DEFAULT_STUBS.get(module.name, [])

    # Stop on an instance that shares a net's name, which Verilog forbids
    nets = module.wires | set(module.directions)
    clashes = sorted(name for _, name, _ in module.instances if name in nets)
    if clashes:
        fail(f"{len(clashes)} instances share the name of a net, such as {clashes[0]}")
    shutil.copyfile(arguments.netlist, os.path.join(arguments.out, "design.v"))

    # Collect the cell models
    cells = build_models(module, arguments.kit, arguments.models, stubs, os.path.join(arguments.out, "cells.v"),
                         arguments.clock_to_q)
    counts = {}
    for cell, _, _ in module.instances:
        role = cells[cell]["role"] or "other"
        counts[role] = counts.get(role, 0) + 1
    print(f"scan_prepare: {len(cells)} cell types, {counts.get('scan', 0)} scan flops, "
          f"{counts.get('stub', 0)} stubbed partitions")

    # Trace every chain
    graph = Graph(module, cells)
    clocks = [port for port in arguments.clocks if module.directions.get(port) == "input"]
    if not clocks:
        fail(f"{module.name} has none of the clock ports {' '.join(arguments.clocks)}")
    chains = [trace(graph, spec.split(":"), clocks) for spec in specs]
    traced = sum(chain["length"] for chain in chains)
    lines = [f"{'chain':<26}{'clock':<10}{'flops':>7}{'buffers':>9}{'inverters':>11}  polarity"]
    for chain in chains:
        polarity = "inverted" if chain["inverted"] else "true"
        lines.append(f"{chain['in'] + ' to ' + chain['out']:<26}{chain['clock']:<10}{chain['length']:>7}"
                     f"{chain['buffers']:>9}{chain['inverters']:>11}  {polarity}")
    lines.append(f"{traced} of {counts.get('scan', 0)} scan flops on {len(chains)} chains")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "chains.txt"), "w") as stream:
        stream.write(report)
    sys.stdout.write(report)

    # Chain table and design instance for the bench
    roles = write_bench(module, chains, arguments, os.path.join(arguments.out, "scan_design.vh"))
    held = [f"{port}={'1' if port.endswith('_n') else '0'}" for port, role in roles.items() if role == "reset"]
    print(f"scan_prepare: clocks {' '.join(clocks)} at the bench clock, {arguments.enable} and {arguments.test_mode} at 1, "
          f"resets held idle ({' '.join(held) if held else 'none'})")
    if traced != counts.get("scan", 0):
        fail(f"{counts.get('scan', 0) - traced} scan flops lie on no chain")


if __name__ == "__main__":
    main()
