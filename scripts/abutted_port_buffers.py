#!/usr/bin/env python3
"""Port buffers of the top, following abutted ports into the partition netlist."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\d+(?::\d+)?\]|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\S")
SELECT = re.compile(r"\[(\d+)(?::(\d+))?\]")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
CONSTANT = re.compile(r"(\d+)'")
BUFFERS = ("BUF", "INV", "HB")
SHOWN = 20


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module of a gate-level netlist: its ports, bus ranges and the cell pins on every net."""

    def __init__(self, path, name, partition=None):
        try:
            with open(path) as file:
                self.tokens = TOKEN.findall(file.read())
        except OSError as error:
            raise NetlistError(f"{path}: {error.strerror}")
        self.path, self.name, self.partition, self.position = path, name, partition, 0
        self.ports, self.ranges, self.alias = {}, {}, {}
        self.pins = defaultdict(list)
        self.read()

        # Merge assigned nets
        for raw in [raw for raw in self.pins if raw in self.alias]:
            self.pins[self.net(raw)] += self.pins.pop(raw)
        self.shared = defaultdict(list)
        for bit in self.ports:
            self.shared[self.net(bit)].append(bit)

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def others(self, bit):
        return [other for other in self.shared[self.net(bit)] if other != bit]

    def bus(self, name, first=None, last=None):
        if first is None:
            if name not in self.ranges:
                return [name]
            first, last = self.ranges[name]
        step = -1 if first >= last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    # Tokens
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if not token or (expected and token != expected):
            near = " ".join(self.tokens[max(0, self.position - 6):self.position + 4])
            raise NetlistError(f"{self.path}: expected {expected or 'more text'}, found {token!r} near '{near}'")
        self.position += 1
        return token

    def identifier(self):
        return self.take("" if IDENTIFIER.fullmatch(self.peek()) else "a name")

    def listing(self, item, end):
        items = [] if self.peek() == end else [item()]
        while self.peek() == ",":
            self.take()
            items.append(item())
        self.take(end)
        return items

    def select(self):
        span = SELECT.fullmatch(self.peek())
        self.take("" if span else "a bit range")
        return int(span.group(1)), int(span.group(2) or span.group(1))

    def bits(self):
        """Net bits of a connection or an assign side, most significant first, None for a constant bit."""
        if self.peek() == "{":
            self.take()
            return [bit for part in self.listing(self.bits, "}") for bit in part]
        constant = CONSTANT.match(self.peek())
        if constant:
            self.take()
            return [None] * int(constant.group(1))
        name = self.identifier()
        return self.bus(name, *self.select()) if self.peek().startswith("[") else self.bus(name)

    # Statements
    def read(self):
        self.take("module")
        if self.identifier() != self.name:
            raise NetlistError(f"{self.path}: no module {self.name} at the start")
        self.take("(")
        header = self.listing(self.identifier, ")")
        self.take(";")

        while (word := self.identifier()) != "endmodule":
            if word in ("input", "output", "inout", "wire"):
                width = self.select() if self.peek().startswith("[") else None
                for name in self.listing(self.identifier, ";"):
                    if width:
                        self.ranges[name] = width
                    if word != "wire":
                        self.ports.update((bit, word) for bit in self.bus(name))
            elif word == "assign":
                left = self.bits()
                self.take("=")
                right = self.bits()
                self.take(";")
                if len(left) != len(right) or None in left + right:
                    raise NetlistError(f"{self.path}: assign to {left[0]} joins a constant or unequal widths")
                for target, source in zip(left, right):
                    if self.net(source) != self.net(target):
                        self.alias[self.net(target)] = self.net(source)
            else:
                instance = self.identifier()
                self.take("(")
                self.listing(lambda: self.read_pin(word, instance), ")")
                self.take(";")

        if not self.ports:
            raise NetlistError(f"{self.path}: module {self.name} has no ports")
        missing = [name for name in header if self.bus(name)[0] not in self.ports]
        if missing:
            raise NetlistError(f"{self.path}: module {self.name} gives no direction for {' '.join(missing[:5])}")

    def read_pin(self, master, instance):
        self.take(".")
        pin = self.identifier()
        self.take("(")
        nets = self.bits() if self.peek() != ")" else []
        self.take(")")
        if self.partition and master == self.partition.name:
            pin_bits = self.partition.bus(pin)
        else:
            pin_bits = self.bus(pin, len(nets) - 1, 0) if len(nets) > 1 else [pin]
        if nets and len(nets) != len(pin_bits):
            raise NetlistError(f"{self.path}: {instance} pin {pin} has {len(nets)} nets for {len(pin_bits)} bits")
        for pin_bit, net in zip(pin_bits, nets):
            if net is not None:
                self.pins[net].append((instance, master, pin_bit))


def buffered(pin, direction):
    return pin[1].startswith(BUFFERS) and pin[2] == ("A" if direction == "input" else "Y")


def check(top, partition, exempt):
    counts = dict(buffered=0, abutted=0, exempted=0)
    abutted = defaultdict(list)
    failures = []
    for bit, direction in top.ports.items():
        pins = top.pins.get(top.net(bit), [])
        if bit in exempt or bit.split("[")[0] in exempt:
            counts["exempted"] += 1
        elif top.others(bit):
            failures.append(f"port {bit}: shares its net with port {top.others(bit)[0]}")
        elif len(pins) != 1:
            failures.append(f"port {bit}: {len(pins)} connections" + "".join(f" {pin[0]}" for pin in pins[:2]))
        elif buffered(pins[0], direction):
            counts["buffered"] += 1
        elif pins[0][1] == partition.name:
            counts["abutted"] += 1
            abutted[pins[0][2]].append(pins[0][0])
        else:
            failures.append(f"port {bit}: connects to {pins[0][1]} {pins[0][0]}/{pins[0][2]}")

    # Abutted pins inside the partition
    for pin_bit, instances in sorted(abutted.items()):
        where = f"{partition.name} pin {pin_bit} ({instances[0]}{' and others' if len(instances) > 1 else ''})"
        direction = partition.ports.get(pin_bit)
        pins = partition.pins.get(partition.net(pin_bit), [])
        if direction not in ("input", "output"):
            failures.append(f"{where}: no input or output port of that name")
        elif partition.others(pin_bit):
            failures.append(f"{where}: shares its net with port {partition.others(pin_bit)[0]}")
        elif len(pins) != 1:
            failures.append(f"{where}: {len(pins)} cell connections")
        elif not buffered(pins[0], direction):
            failures.append(f"{where}: {direction} reaches {pins[0][1]} {pins[0][0]}/{pins[0][2]}")

    names = {bit.split("[")[0] for bit in top.ports} | set(top.ports)
    failures += [f"exempt name {name}: no such port of {top.name}" for name in sorted(exempt - names)]
    return counts, abutted, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_netlist")
    parser.add_argument("partition_netlist")
    parser.add_argument("--exempt", nargs="*", default=[])
    args = parser.parse_args()

    try:
        partition = Netlist(args.partition_netlist, "nmb_port")
        top = Netlist(args.top_netlist, "nmb", partition)
    except NetlistError as error:
        print(f"netlist: {error}")
        print("abutted port buffers: FAIL")
        return 1
    exempt = set(args.exempt)
    counts, abutted, failures = check(top, partition, exempt)

    print(f"top {top.name} ({top.path})")
    print(f"partition {partition.name} ({partition.path})")
    print(f"  top ports          {len(top.ports)}")
    print(f"  buffered at top    {counts['buffered']}")
    print(f"  abutted            {counts['abutted']} on {len(abutted)} partition pins")
    print(f"  exempted           {counts['exempted']} ({' '.join(sorted(exempt)) or 'none'})")
    print(f"  failures           {len(failures)}")
    for failure in failures[:SHOWN]:
        print(f"    {failure}")
    if len(failures) > SHOWN:
        print(f"    and {len(failures) - SHOWN} more")
    print(f"abutted port buffers: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
