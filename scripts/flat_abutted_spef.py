#!/usr/bin/env python3
"""Partition wires of the top's nets joined by abutment, written as D_NETs of the top nets."""

import argparse
import re
import sys

from abutted_port_buffers import Netlist, NetlistError

ABUTTED = re.compile(r"^abutted: (\S+)")
MAPPED = re.compile(r"^\*(\d+)(.*)$")
SHOWN = 20


class StitchError(Exception):
    pass


def abutted_nets(path):
    try:
        with open(path) as file:
            names = [match.group(1) for match in map(ABUTTED.match, file) if match]
    except OSError as error:
        raise StitchError(f"{path}: {error.strerror}")
    if not names:
        raise StitchError(f"{path}: no abutted net")
    return names


def partition_pins(top, names, failures):
    """Direction, partition instance and pin of every abutted top port."""
    pins = {}
    for name in names:
        direction = top.ports.get(name)
        connections = top.pins.get(top.net(name), [])
        if direction not in ("input", "output"):
            failures.append(f"{name}: no input or output of {top.name}")
        elif top.others(name):
            failures.append(f"{name}: shares its net with port {top.others(name)[0]}")
        elif len(connections) != 1 or connections[0][1] != "nmb_port":
            found = " ".join(f"{pin[0]}/{pin[2]}" for pin in connections[:2]) or "nothing"
            failures.append(f"{name}: reaches {len(connections)} pins ({found}), not one nmb_port pin")
        else:
            pins[name] = (direction, connections[0][0], connections[0][2])
    return pins


class Spef:
    """Header, name map and the D_NETs that hold a port, by port name."""

    def __init__(self, path):
        self.path = path
        self.header, self.names, self.nets = [], {}, {}
        try:
            with open(path) as file:
                self.read(file)
        except OSError as error:
            raise StitchError(f"{path}: {error.strerror}")
        values = {line.split()[0]: line.split(None, 1)[1] for line in self.header if line.startswith("*")}
        for key, value in (("*DIVIDER", "/"), ("*DELIMITER", ":"), ("*BUS_DELIMITER", "[]")):
            if values.get(key) != value:
                raise StitchError(f"{path}: {key} is {values.get(key)!r}, the stitched names need {value}")

    def read(self, file):
        part = "header"
        block = None
        for line in file:
            line = line.rstrip("\n")
            if line.startswith("*D_NET"):
                part, block = "nets", [line]
            elif part == "nets":
                if block is None:
                    continue
                block.append(line)
                if line.startswith("*END"):
                    self.keep(block)
                    block = None
            elif line == "*NAME_MAP":
                part = "map"
            elif line == "*PORTS":
                part = "ports"
            elif part == "header":
                self.header.append(line)
            elif part == "map" and line:
                match = MAPPED.match(line)
                if not match or not match.group(2).startswith(" "):
                    raise StitchError(f"{self.path}: bad name map line {line!r}")
                self.names[match.group(1)] = match.group(2)[1:]
        if block is not None:
            raise StitchError(f"{self.path}: {block[0]} has no *END")

    def name(self, token):
        match = MAPPED.match(token)
        if not match:
            return token
        if match.group(1) not in self.names:
            raise StitchError(f"{self.path}: {token} is not in the name map")
        return self.names[match.group(1)] + match.group(2)

    def keep(self, block):
        ports = []
        for line in block:
            if line.startswith("*CAP"):
                break
            if line.startswith("*P "):
                ports.append(self.name(line.split()[1]))
        for port in ports:
            self.nets[port] = (block, len(ports))


def escaped(name):
    # The partition netlist is flat, so every slash in its names belongs to the name.
    return re.sub(r"(?<!\\)/", r"\\/", name)


def stitched(spef, block, port, top_name, direction, instance):
    """One D_NET of the partition renamed to the top net, with coupling grounded."""
    net = block[0].split()[1]
    pins = {}
    for line in block:
        if line.startswith("*CAP"):
            break
        if line.startswith("*I "):
            owner, pin = spef.name(line.split()[1]).rsplit(":", 1)
            pins[line.split()[1]] = f"{instance}/{escaped(owner)}:{pin}"

    def node(token):
        if token in pins:
            return pins[token]
        if spef.name(token) == port:
            return top_name
        owner, _, index = token.rpartition(":")
        if owner == net:
            return f"{top_name}:{index}"
        return None

    def own(token):
        found = node(token)
        if found is None:
            raise StitchError(f"{spef.path}: {token} in the D_NET of {port} is not a node of that net")
        return found

    lines = []
    section = None
    for line in block:
        fields = line.split()
        if line.startswith("*D_NET"):
            lines.append(f"*D_NET {top_name} {fields[2]}")
        elif line.startswith("*P "):
            if spef.name(fields[1]) != port:
                raise StitchError(f"{spef.path}: the D_NET of {port} also holds port {spef.name(fields[1])}")
            if fields[2] != {"input": "I", "output": "O"}[direction]:
                raise StitchError(f"{spef.path}: port {port} is {fields[2]}, the top's {top_name} is an {direction}")
            lines.append(" ".join(["*P", top_name] + fields[2:]))
        elif line.startswith("*I "):
            lines.append(" ".join(["*I", own(fields[1])] + fields[2:]))
        elif line.startswith("*"):
            section = fields[0]
            if section not in ("*CONN", "*CAP", "*RES", "*END"):
                raise StitchError(f"{spef.path}: section {section} in the D_NET of {port}")
            lines.append(line)
        elif not fields:
            lines.append("")
        elif section == "*CAP" and len(fields) == 3:
            lines.append(f"{fields[0]} {own(fields[1])} {fields[2]}")
        elif section == "*CAP" and len(fields) == 4:
            # The timer grounds coupling on read by default, and the other net's node
            # can be named only inside the partition, so it is grounded here.
            kept = [node(token) for token in fields[1:3] if node(token) is not None]
            if not kept:
                raise StitchError(f"{spef.path}: coupling {fields[0]} of {port} touches no node of that net")
            lines.append(f"{fields[0]} {kept[0]} {fields[3]}")
        elif section == "*RES" and len(fields) == 4:
            lines.append(f"{fields[0]} {own(fields[1])} {own(fields[2])} {fields[3]}")
        else:
            raise StitchError(f"{spef.path}: cannot read {line!r} in the D_NET of {port}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abutted_list")
    parser.add_argument("top_netlist")
    parser.add_argument("partition_netlist")
    parser.add_argument("partition_spef")
    parser.add_argument("output")
    args = parser.parse_args()

    failures = []
    try:
        names = abutted_nets(args.abutted_list)
        partition = Netlist(args.partition_netlist, "nmb_port")
        top = Netlist(args.top_netlist, "nmb", partition)
        pins = partition_pins(top, names, failures)
        spef = Spef(args.partition_spef)

        nets = []
        for name in names:
            if name not in pins:
                continue
            direction, instance, pin = pins[name]
            if pin not in spef.nets:
                failures.append(f"{name}: no D_NET of {instance}/{pin} in {args.partition_spef}")
                continue
            block, ports = spef.nets[pin]
            if ports != 1:
                failures.append(f"{name}: the D_NET of {instance}/{pin} holds {ports} ports")
                continue
            nets.append(stitched(spef, block, pin, name, direction, instance))
    except (NetlistError, StitchError) as error:
        failures.append(str(error))

    if failures:
        for failure in failures[:SHOWN]:
            print(f"flat abutted spef: {failure}", file=sys.stderr)
        if len(failures) > SHOWN:
            print(f"flat abutted spef: and {len(failures) - SHOWN} more", file=sys.stderr)
        print(f"flat abutted spef: FAIL, {len(failures)} nets or files could not be stitched", file=sys.stderr)
        return 1

    with open(args.output, "w") as out:
        for line in spef.header:
            out.write(f'*DESIGN "{top.name}"\n' if line.startswith("*DESIGN ") else line + "\n")
        for lines in nets:
            out.write("\n".join(lines) + "\n\n")
    outputs = sum(pins[name][0] == "output" for name in names)
    print(f"flat abutted spef: {len(nets)} nets joined by abutment ({len(nets) - outputs} inputs, "
          f"{outputs} outputs) written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
