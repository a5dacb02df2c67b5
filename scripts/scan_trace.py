#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write the flush testbench's tables."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)

CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF([HL])x\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D([HL])Lx\w+_ASAP7_75t_\w+$")
ICG = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
ASYNC_FLOP = re.compile(r"^DFFASRH\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q\w*_ASAP7_75t_\w+$")


class TraceError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise TraceError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind != "skip":
            tokens.append(match.group(kind))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def bit_name(name, index):
    return f"{name}[{index}]"


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise TraceError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise TraceError(f"{self.path}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise TraceError(f"{self.path}: assign of {len(right)} bits to {len(left)} bits")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bits = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bits:
                module.ranges[name] = bits
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise TraceError(f"{self.path}: parameters on {cell} are not expected in a netlist")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise TraceError(f"{self.path}: instance {name} appears twice")
        module.instances[name] = (cell, pins)

    # Bits of an expression, most significant first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            width = int(width) if width else 32
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(width))]
        name = self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [bit_name(name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [bit_name(name, msb)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, index) for index in range(msb, lsb + step, step)]
        return [name]


def port_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [bit_name(name, index) for index in range(msb, lsb + step, step)]
    return [name]


class Design:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}
        self.flops_back = 0

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == "output"
        if cell in self.cell_outputs:
            return pin in self.cell_outputs[cell]
        return pin in CELL_OUTPUTS

    # Driver of every net bit in a module: an instance pin, a port or an assign
    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}

        def add(bit, driver):
            if bit.startswith("1'b"):
                return
            if bit in drivers:
                raise TraceError(f"{name}: net {bit} has two drivers, {drivers[bit]} and {driver}")
            drivers[bit] = driver

        for port, direction in module.directions.items():
            if direction == "input":
                for bit in port_bits(module, port):
                    add(bit, ("port", bit))
        for instance, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if not self.is_output(cell, pin):
                    continue
                if cell in self.modules:
                    inner = port_bits(self.modules[cell], pin)
                    if len(inner) != len(bits):
                        raise TraceError(f"{name}: {instance}.{pin} has {len(bits)} bits, {cell} has {len(inner)}")
                    for bit, inner_bit in zip(bits, inner):
                        add(bit, ("instance", instance, inner_bit))
                elif len(bits) == 1:
                    add(bits[0], ("instance", instance, pin))
                else:
                    for index, bit in enumerate(bits):
                        add(bit, ("instance", instance, bit_name(pin, len(bits) - 1 - index)))
        for left, right in module.assigns:
            add(left, ("assign", right))
        self.drivers[name] = drivers
        return drivers

    def pin_bit(self, module_name, instance, pin):
        cell, pins = self.modules[module_name].instances[instance]
        if cell in self.modules:
            inner = port_bits(self.modules[cell], re.sub(r"\[\d+\]$", "", pin))
            bits = pins.get(re.sub(r"\[\d+\]$", "", pin), [])
            if len(bits) != len(inner):
                return None
            return bits[inner.index(pin)]
        bits = pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    # Walk back from a net bit to a port of the module through buffers and inverters
    def back_to_port(self, module_name, bit, path):
        drivers = self.driver_map(module_name)
        inverted = False
        for _ in range(64):
            if bit.startswith("1'b"):
                raise TraceError(f"{path}{bit} is tied to a constant")
            driver = drivers.get(bit)
            if driver is None:
                raise TraceError(f"{path}{bit} has no driver")
            if driver[0] == "port":
                return driver[1], inverted
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance = driver[1]
            cell, _ = self.modules[module_name].instances[instance]
            if not PASS_CELL.match(cell):
                raise TraceError(f"{path}{bit} comes from {cell} {path}{instance}")
            inverted ^= cell.startswith(("INV", "CKINV"))
            bit = self.pin_bit(module_name, instance, "A")
            if bit is None:
                raise TraceError(f"{path}{instance}/A is not connected")
        raise TraceError(f"{path}{bit} passes more than 64 buffers")

    # Elements of one chain from the scan input to the scan output, traced backwards
    def trace(self, module_name, bit, path, visited):
        module = self.modules[module_name]
        drivers = self.driver_map(module_name)
        elements = []
        reached = path + bit
        for _ in range(1_000_000):
            if bit.startswith("1'b"):
                raise TraceError(f"{reached} is tied to {bit}")
            driver = drivers.get(bit)
            if driver is None:
                raise TraceError(f"{reached} (net {path}{bit}) has no driver")
            if driver[0] == "port":
                elements.reverse()
                return driver[1], elements
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin = driver
            full_name = path + instance
            cell, pins = module.instances[instance]
            if cell not in self.modules:
                if full_name in visited:
                    raise TraceError(f"{reached} comes from {full_name}, which is already on a chain")
                visited.add(full_name)
            else:
                start, inner = self.trace(cell, pin, full_name + "/", visited)
                elements.extend(reversed(inner))
                reached = f"{full_name}/{start}"
                bit = self.pin_bit(module_name, instance, start)
                if bit is None:
                    raise TraceError(f"{full_name}/{start} is not connected")
                continue
            flop = SCAN_FLOP.match(cell)
            latch = LATCH.match(cell)
            if flop:
                if pin != "QN":
                    raise TraceError(f"chain leaves {full_name} from {pin}")
                enable, inverted = self.back_to_port(module_name, self.pin_bit(module_name, instance, "SE") or "", path)
                if enable != "scan_en" or inverted:
                    raise TraceError(f"{full_name}/SE comes from {'inverted ' if inverted else ''}{enable}, not scan_en")
                elements.append(("flop", flop.group(1), full_name, cell))
                self.flops_back += 1
                next_pin = "SI"
            elif latch:
                elements.append(("latch", latch.group(1), full_name, cell))
                next_pin = "D"
            elif PASS_CELL.match(cell):
                kind = "inverter" if cell.startswith(("INV", "CKINV")) else "buffer"
                elements.append((kind, "", full_name, cell))
                next_pin = "A"
            else:
                raise TraceError(f"{reached} is driven by {full_name} ({cell})")
            reached = f"{full_name}/{next_pin}"
            bit = self.pin_bit(module_name, instance, next_pin)
            if bit is None:
                raise TraceError(f"{full_name}/{next_pin} is not connected")
        raise TraceError("chain longer than a million cells")

    def scan_flops(self, module_name, path=""):
        found = []
        for instance, (cell, _) in self.modules[module_name].instances.items():
            if cell in self.modules:
                found.extend(self.scan_flops(cell, path + instance + "/"))
            elif SCAN_FLOP.match(cell):
                found.append(path + instance)
        return found

    def cells(self, module_name, counts):
        for cell, _ in self.modules[module_name].instances.values():
            counts[cell] = counts.get(cell, 0) + 1
            if cell in self.modules:
                self.cells(cell, counts)
        return counts


# A lockup latch must be closed while the flop before it launches and must not
# open on the edge at which the flop after it captures. Either would race the
# data against the clock, and a zero-delay simulation cannot judge that.
def check_lockups(elements):
    flops = [(index, element) for index, element in enumerate(elements) if element[0] == "flop"]
    for index, (kind, level, name, cell) in enumerate(elements):
        if kind != "latch":
            continue
        before = [element for position, element in flops if position < index]
        after = [element for position, element in flops if position > index]
        edge_name = {"H": "rising", "L": "falling"}
        if before and before[-1][1] == level:
            raise TraceError(f"lockup latch {name} ({cell}) is open while {before[-1][2]} launches on the {edge_name[level]} edge")
        if after and after[0][1] == level:
            raise TraceError(f"lockup latch {name} ({cell}) opens on the {edge_name[level]} edge on which {after[0][2]} captures")


# Cycles from scan_in to scan_out. Time runs in half cycles: rising edges are
# even, falling edges odd. A value that changes just after edge t is caught by
# a rising-edge flop on the next even edge and by a falling-edge flop on the
# next odd one. A latch passes it at once when open, otherwise when it opens.
# scan_in changes just after a rising edge and scan_out is sampled late in
# the cycle.
def latency(elements):
    time = 0
    for kind, edge, _, _ in elements:
        if kind == "flop":
            time += 2 if (time % 2 == 0) == (edge == "H") else 1
        elif kind == "latch":
            open_phase = 0 if edge == "H" else 1
            if time % 2 != open_phase:
                time += 1
    return time // 2


def icg_models(cells):
    text = []
    for cell in sorted(cells):
        text.append(f"""module {cell} (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
""")
    return "\n".join(text)


def dut_instance(module, clocks):
    lines = []
    for port in module.port_order:
        direction = module.directions.get(port)
        if port == "scan_in":
            source = "scan_in"
        elif port == "scan_out":
            source = "scan_out"
        elif direction == "output":
            source = ""
        elif port in clocks:
            source = "clock"
        elif port in ("test_mode", "scan_en"):
            source = "1'b1"
        elif port.endswith("_rst_n"):
            source = "1'b1"
        else:
            source = "'0"
        lines.append(f"    .{port}({source})")
    return f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", required=True, help="cell models written by yosys from Liberty")
    parser.add_argument("--model", action="append", default=[], help="behavioural models of macros")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", required=True, help="ports driven by the test clock")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Pin directions of the leaf cells
    cell_outputs = {}
    for path in [args.cells] + args.model:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
            cell_outputs[name] = set(re.findall(r"\boutput\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))

    modules = {}
    for path in args.netlist:
        with open(path) as file:
            modules.update(Parser(tokenize(file.read(), path), path).modules())
    if args.top not in modules:
        raise TraceError(f"module {args.top} is not in {', '.join(args.netlist)}")
    design = Design(modules, cell_outputs)
    top = modules[args.top]

    for port in ("test_clk", "test_mode", "scan_en", "scan_in", "scan_out"):
        if port not in top.directions:
            raise TraceError(f"{args.top} has no port {port}")
    widths = [len(port_bits(top, port)) for port in ("scan_in", "scan_out")]
    if widths != [args.chains, args.chains]:
        raise TraceError(f"{args.top} has scan_in[{widths[0]}] and scan_out[{widths[1]}], expected {args.chains} chains")

    counts = design.cells(args.top, {})
    unknown = [cell for cell in counts if cell not in cell_outputs and not ICG.match(cell) and cell not in modules]
    if unknown:
        raise TraceError(f"no model for {', '.join(sorted(unknown))}")

    # scan_en into every partition and clock gate
    for module_name in set([args.top] + [cell for cell in counts if cell in modules]):
        for instance, (cell, _) in modules[module_name].instances.items():
            pin = "scan_en" if cell in modules else "SE" if ICG.match(cell) else None
            if pin:
                enable, inverted = design.back_to_port(module_name, design.pin_bit(module_name, instance, pin) or "", "")
                if enable != "scan_en" or inverted:
                    raise TraceError(f"{module_name}: {instance}/{pin} comes from {'inverted ' if inverted else ''}{enable}")

    # Chains
    results = []
    visited = set()
    failures = 0
    for chain in range(args.chains):
        design.flops_back = 0
        try:
            start, elements = design.trace(args.top, f"scan_out[{chain}]", "", visited)
            if start != f"scan_in[{chain}]":
                raise TraceError(f"the chain starts at {start}")
        except TraceError as error:
            results.append((chain, [], f"is broken {design.flops_back} flops back from scan_out[{chain}], where {error}"))
            failures += 1
            continue
        try:
            check_lockups(elements)
            results.append((chain, elements, None))
        except TraceError as error:
            results.append((chain, [], f"has a lockup race, {error}"))
            failures += 1

    # Flops left off every chain
    stray = [name for name in design.scan_flops(args.top) if name not in visited]

    with open(f"{args.out}/chains.txt", "w") as report:
        report.write("# chain flops latches inverters buffers cycles inverted first last\n")
        for chain, elements, error in results:
            if error:
                print(f"scan flush: chain {chain} {error}")
                report.write(f"{chain} {error}\n")
                continue
            kinds = [element[0] for element in elements]
            flops = [element for element in elements if element[0] == "flop"]
            inverted = (kinds.count("flop") + kinds.count("inverter")) % 2
            report.write(f"{chain} {kinds.count('flop')} {kinds.count('latch')} {kinds.count('inverter')} "
                         f"{kinds.count('buffer')} {latency(elements)} {inverted} {flops[0][2] if flops else '-'} "
                         f"{flops[-1][2] if flops else '-'}\n")
        report.write("\n# chain position kind edge instance cell\n")
        for chain, elements, error in results:
            for position, (kind, edge, name, cell) in enumerate(elements):
                report.write(f"{chain} {position} {kind} {edge or '-'} {name} {cell}\n")

    flops_total = sum(len([e for e in elements if e[0] == "flop"]) for _, elements, _ in results)
    asynchronous = sum(count for cell, count in counts.items() if ASYNC_FLOP.match(cell))
    plain = sum(count for cell, count in counts.items() if PLAIN_FLOP.match(cell))
    traced = len([error for _, _, error in results if not error])
    where = f"{args.chains} chains" if traced == args.chains else f"the {traced} sound chains"
    print(f"scan flush: {flops_total} scan flops on {where}, "
          f"{asynchronous} flops without scan (asynchronous set or reset)")
    if plain:
        print(f"scan flush: {plain} flops without asynchronous set or reset were not swapped to scan flops")
        failures += 1
    if stray:
        print(f"scan flush: {len(stray)} scan flops are on no chain, for example {stray[0]}")
        failures += 1
    if failures:
        print(f"scan flush: FAIL ({failures} structural error{'s' if failures > 1 else ''}, see {args.out}/chains.txt)")
        return 1

    # Testbench tables
    with open(f"{args.out}/scan_flush_chains.svh", "w") as table:
        def vector(values):
            return "'{" + ", ".join(str(value) for value in values) + "}"
        lengths = [len([e for e in elements if e[0] == "flop"]) for _, elements, _ in results]
        latches = [len([e for e in elements if e[0] == "latch"]) for _, elements, _ in results]
        cycles = [latency(elements) for _, elements, _ in results]
        inverted = [(len([e for e in elements if e[0] in ("flop", "inverter")])) % 2 for _, elements, _ in results]
        table.write(f"localparam int CHAINS = {args.chains};\n")
        table.write(f"localparam int FLOPS [CHAINS] = {vector(lengths)};\n")
        table.write(f"localparam int LATCHES [CHAINS] = {vector(latches)};\n")
        table.write(f"localparam int LATENCY [CHAINS] = {vector(cycles)};\n")
        table.write(f"localparam bit INVERTED [CHAINS] = {vector(inverted)};\n")
        table.write(f"localparam int CYCLES = {2 * max(cycles) + 16};\n")
    with open(f"{args.out}/scan_flush_dut.svh", "w") as dut:
        dut.write(dut_instance(top, set(args.clocks.split(","))))
    with open(f"{args.out}/icg_cells.v", "w") as models:
        models.write(icg_models([cell for cell in counts if ICG.match(cell)]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TraceError, OSError) as error:
        print(f"scan flush: {error}")
        print("scan flush: FAIL (netlist not traced)")
        sys.exit(1)
