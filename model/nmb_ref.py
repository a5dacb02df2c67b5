#!/usr/bin/env python3
"""Reference model of the nmb block: transactions, registers and bank arbitration."""

import argparse
import random
import sys

PORTS = 8
BANKS = 4
BEAT_COUNT = 2048
BEAT_MASK = (1 << 128) - 1
HALF_MASK = (1 << 64) - 1

VC_READ = 0
VC_WRITE = 1

OP_READ = 0
OP_WRITE = 1
OP_READ_RESPONSE = 2
OP_WRITE_ACK = 3

STATUS_DONE = 0
STATUS_LINK_ERROR = 1
STATUS_WINDOW_ERROR = 2
STATUS_BAD_OPCODE = 3

TYPE_HEADER = 0
TYPE_DATA = 1

FIFO_DEPTH = (12, 15)

PORT_CTRL = 0x00
WINDOW = 0x04
RX_ERRORS = 0x08
REQ_ERRORS = 0x0C
STATUS = 0x100

PORT_CTRL_RESET = 0x01
WINDOW_RESET = 0x07FF0000


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def bank_of(beat_address):
    return beat_address & 3


# Link words

def parity(low_bits):
    bits = 0
    for group in range(4):
        ones = 0
        for position in range(group, 140, 4):
            ones ^= (low_bits >> position) & 1
        bits |= ones << group
    return bits


def make_word(flit, valid, flit_type, vc, credit0, credit1):
    low = (flit & BEAT_MASK) | (valid << 128) | (flit_type << 129) | (vc << 131)
    low |= (credit0 & 15) << 132
    low |= (credit1 & 15) << 136
    return low | (parity(low) << 140)


def idle_word(sent0, sent1, credit0, credit1):
    flit = (sent0 & 15) | ((sent1 & 15) << 4)
    return make_word(flit, 0, 0, 0, credit0, credit1)


def decode_word(word):
    """Return the fields of a sound word, or None for one that is discarded."""
    low = word & ((1 << 140) - 1)
    if field(word, 143, 140) != parity(low):
        return None
    fields = {
        "flit": word & BEAT_MASK,
        "valid": field(word, 128, 128),
        "type": field(word, 130, 129),
        "vc": field(word, 131, 131),
        "credit0": field(word, 135, 132),
        "credit1": field(word, 139, 136),
    }
    if fields["valid"] and fields["type"] > TYPE_DATA:
        return None
    if not fields["valid"]:
        fields["sent0"] = field(fields["flit"], 3, 0)
        fields["sent1"] = field(fields["flit"], 7, 4)
    return fields


class Receiver:
    """Receive side of one link end: stored counts, loss markers and credits."""

    def __init__(self):
        self.stored = [0, 0]
        self.freed = [0, 0]
        self.fifo = [[], []]
        self.discarded = 0

    def take(self, word):
        fields = decode_word(word)
        if fields is None:
            self.discarded += 1
            return None

        if fields["valid"]:
            vc = fields["vc"]
            assert len(self.fifo[vc]) < FIFO_DEPTH[vc], "receive FIFO overrun"
            self.fifo[vc].append(("flit", fields["type"], fields["flit"]))
            self.stored[vc] = (self.stored[vc] + 1) % 16
            return fields

        for vc, sent in enumerate((fields["sent0"], fields["sent1"])):
            lost = (sent - self.stored[vc]) % 16
            if lost:
                self.fifo[vc].append(("lost", lost))
                self.stored[vc] = sent
        return fields

    def pop(self, vc):
        item = self.fifo[vc].pop(0)
        if item[0] == "lost":
            self.freed[vc] = (self.freed[vc] + item[1]) % 16
        else:
            self.freed[vc] = (self.freed[vc] + 1) % 16
        return item


# Headers

def request_header(opcode, beats, tag, address, half_enables=0):
    header = opcode & 3
    header |= ((beats - 1) & 3) << 2
    header |= (tag & 0xFF) << 8
    header |= (address & 0x7FF) << 16
    header |= (half_enables & 0xFF) << 28
    return header


def response_header(opcode, beats_field, status, tag, address):
    header = opcode & 3
    header |= (beats_field & 3) << 2
    header |= (status & 3) << 4
    header |= (tag & 0xFF) << 8
    header |= (address & 0x7FF) << 16
    return header


def decode_response(header):
    return {
        "opcode": field(header, 1, 0),
        "beats": field(header, 3, 2) + 1,
        "status": field(header, 5, 4),
        "tag": field(header, 15, 8),
        "address": field(header, 26, 16),
    }


# Registers

class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.port_ctrl = [PORT_CTRL_RESET] * PORTS
        self.window = [WINDOW_RESET] * PORTS

    def read(self, address, counters):
        address &= ~3
        if address == STATUS:
            return 1
        port, offset = divmod(address, 0x20)
        if port >= PORTS:
            return 0
        if offset == PORT_CTRL:
            return self.port_ctrl[port]
        if offset == WINDOW:
            return self.window[port]
        if offset == RX_ERRORS:
            return counters[port].rx_errors
        if offset == REQ_ERRORS:
            return counters[port].req_errors
        return 0

    def write(self, address, data):
        address &= ~3
        port, offset = divmod(address, 0x20)
        if port >= PORTS or address >= STATUS:
            return
        if offset == PORT_CTRL:
            self.port_ctrl[port] = data & 0x31
        elif offset == WINDOW:
            self.window[port] = data & 0x07FF07FF

    def wide(self, port):
        return bool(self.port_ctrl[port] & 1)

    def weight(self, port):
        return field(self.port_ctrl[port], 5, 4)

    def window_bounds(self, port):
        return field(self.window[port], 10, 0), field(self.window[port], 26, 16)


class Counters:
    def __init__(self):
        self.rx_errors = 0
        self.req_errors = 0

    def count_request_error(self):
        self.req_errors = (self.req_errors + 1) % 256


# The block at transaction level

class Block:
    def __init__(self):
        self.registers = Registers()
        self.memory = {}
        self.core_reset()

    def core_reset(self):
        self.counters = [Counters() for _ in range(PORTS)]
        self.pending = [[None, None] for _ in range(PORTS)]
        self.receivers = [Receiver() for _ in range(PORTS)]

    def fabric_reset(self):
        self.registers.reset()

    def ahb_read(self, address):
        return self.registers.read(address, self.counters)

    def ahb_write(self, address, data):
        self.registers.write(address, data)

    def read_beat(self, beat_address):
        return self.memory.get(beat_address)

    def write_beat(self, beat_address, data, half_enables):
        old = self.memory.get(beat_address)
        new = 0 if old is None else old
        if old is None and half_enables != 3:
            new = None
        for half in range(2):
            if half_enables >> half & 1:
                mask = HALF_MASK << (64 * half)
                if new is None:
                    new = data & mask
                else:
                    new = (new & ~mask) | (data & mask)
        self.memory[beat_address] = new

    def in_window(self, port, address, beats):
        low, high = self.registers.window_bounds(port)
        last = address + beats - 1
        return last < BEAT_COUNT and low <= address and last <= high

    def noc_request(self, port, vc, header, data=(), link_ok=True):
        """Execute one request packet and return its response flits."""
        opcode = field(header, 1, 0)
        beats_field = field(header, 3, 2)
        beats = beats_field + 1
        tag = field(header, 15, 8)
        address = field(header, 26, 16)
        response_opcode = OP_READ_RESPONSE if vc == VC_READ else OP_WRITE_ACK

        status = STATUS_DONE
        if not link_ok:
            status = STATUS_LINK_ERROR
        elif opcode != (OP_READ if vc == VC_READ else OP_WRITE):
            status = STATUS_BAD_OPCODE
        elif not self.in_window(port, address, beats):
            status = STATUS_WINDOW_ERROR

        reply = response_header(response_opcode, beats_field, status, tag, address)
        if status != STATUS_DONE:
            self.counters[port].count_request_error()
            return [reply]

        if opcode == OP_READ:
            return [reply] + [self.read_beat(address + k) for k in range(beats)]

        assert len(data) == beats, "a write needs one data flit per beat"
        for k in range(beats):
            half_enables = field(header, 29 + 2 * k, 28 + 2 * k)
            self.write_beat(address + k, data[k], half_enables)
        return [reply]

    def noc_receive(self, port, vc, item):
        """Feed one received FIFO entry to the unpacker and return response packets.

        An entry is ("flit", type, bits) or ("lost", count), as Receiver.pop gives.
        """
        responses = []
        pending = self.pending[port][vc]

        if pending is not None:
            header, data = pending
            if item[0] == "flit" and item[1] == TYPE_DATA:
                data.append(item[2])
                if len(data) == field(header, 3, 2) + 1:
                    self.pending[port][vc] = None
                    responses.append(self.noc_request(port, vc, header, data))
                return responses
            self.pending[port][vc] = None
            responses.append(self.noc_request(port, vc, header, link_ok=False))

        if item[0] == "lost":
            return responses
        if item[1] == TYPE_DATA:
            self.counters[port].count_request_error()
            return responses

        header = item[2]
        if vc == VC_WRITE and field(header, 1, 0) == OP_WRITE:
            self.pending[port][vc] = (header, [])
        else:
            responses.append(self.noc_request(port, vc, header))
        return responses

    def noc_word(self, port, word):
        """Take one rx_link word and return the response packets it completes."""
        receiver = self.receivers[port]
        if receiver.take(word) is None:
            self.counters[port].rx_errors = (self.counters[port].rx_errors + 1) % 256
        responses = []
        for vc in (VC_READ, VC_WRITE):
            while receiver.fifo[vc]:
                responses += self.noc_receive(port, vc, receiver.pop(vc))
        return responses

    def fabric_request(self, port, write, address, half_enables=3, write_data=0):
        """Return (read data, error) for one fabric request."""
        beat_address = field(address, 11, 1)
        if not self.in_window(port, beat_address, 1):
            return 0, True

        if self.registers.wide(port):
            if write:
                self.write_beat(beat_address, write_data, half_enables)
                return 0, False
            return self.read_beat(beat_address), False

        half = address & 1
        if write:
            self.write_beat(beat_address, (write_data & HALF_MASK) << (64 * half), 1 << half)
            return 0, False
        beat = self.read_beat(beat_address)
        if beat is None:
            return None, False
        return (beat >> (64 * half)) & HALF_MASK, False


# Bank arbitration, cycle by cycle

class BankArbiter:
    def __init__(self, weights):
        self.weights = weights
        self.first = 0
        self.run = 0

    def grant(self, requests):
        for offset in range(PORTS):
            port = (self.first + offset) % PORTS
            if port in requests:
                break
        else:
            return None

        self.run = self.run + 1 if port == self.first else 1
        if self.run > self.weights[port]:
            self.first = (port + 1) % PORTS
            self.run = 0
        else:
            self.first = port
        return port


def arbitration(cycles, pattern, weights=None, warmup=1000, seed=1):
    """Beats granted to each port over `cycles` after `warmup` cycles."""
    weights = weights or [0] * PORTS
    generator = random.Random(seed)
    arbiters = [BankArbiter(weights) for _ in range(BANKS)]

    if pattern == "spread":
        next_address = [port * 256 + port for port in range(PORTS)]
    else:
        next_address = [generator.randrange(BEAT_COUNT) for _ in range(PORTS)]
    held = [bank_of(address) for address in next_address]
    granted = [0] * PORTS

    for cycle in range(warmup + cycles):
        winners = []
        for bank in range(BANKS):
            requests = {port for port in range(PORTS) if held[port] == bank}
            winner = arbiters[bank].grant(requests)
            if winner is not None:
                winners.append(winner)

        # the next beat moves into the arbitration register in the grant cycle
        for port in winners:
            if cycle >= warmup:
                granted[port] += 1
            if pattern == "spread":
                next_address[port] = (next_address[port] + 1) % BEAT_COUNT
            else:
                next_address[port] = generator.randrange(BEAT_COUNT)
            held[port] = bank_of(next_address[port])

    return granted


def lowest_per_kilocycle(cycles, pattern, weights=None, seed=1):
    granted = arbitration(cycles, pattern, weights, seed=seed)
    return min(granted) * 1000 // cycles


# Self test

def selftest():
    results = []

    def check(name, condition):
        results.append((name, bool(condition)))

    # link words
    check("each parity bit covers 35 bits", all(len(range(g, 140, 4)) == 35 for g in range(4)))
    word = make_word(0x1234, 1, TYPE_HEADER, VC_WRITE, 5, 9)
    fields = decode_word(word)
    check("sound word decodes", fields is not None and fields["flit"] == 0x1234
          and fields["vc"] == VC_WRITE and fields["credit0"] == 5 and fields["credit1"] == 9)
    for bit in (0, 127, 128, 131, 135, 143):
        check("flipped bit %d is discarded" % bit, decode_word(word ^ (1 << bit)) is None)
    check("reserved type is discarded", decode_word(make_word(0, 1, 2, 0, 0, 0)) is None)
    idle = decode_word(idle_word(3, 14, 1, 2))
    check("idle word carries sent counts", idle["sent0"] == 3 and idle["sent1"] == 14
          and idle["flit"] >> 8 == 0)

    # loss markers
    receiver = Receiver()
    receiver.stored = [14, 0]
    receiver.take(make_word(7, 1, TYPE_HEADER, VC_READ, 0, 0))
    receiver.take(make_word(8, 1, TYPE_HEADER, VC_READ, 0, 0) ^ 1)
    receiver.take(idle_word(0, 0, 0, 0))
    check("lost flit counted", receiver.discarded == 1)
    check("one marker for the lost flit", receiver.fifo[0] == [("flit", 0, 7), ("lost", 1)])
    receiver.pop(0)
    receiver.pop(0)
    check("marker frees the lost entry", receiver.freed[0] == 2)

    # NoC requests
    block = Block()
    write = request_header(OP_WRITE, 2, 0x5A, 100, 0b0111)
    reply = block.noc_request(0, VC_WRITE, write, [0xAAAA << 64 | 0x1111, 0xBBBB << 64 | 0x2222])
    check("write acknowledged", decode_response(reply[0]) == {
        "opcode": OP_WRITE_ACK, "beats": 2, "status": STATUS_DONE, "tag": 0x5A, "address": 100})
    check("ack is a header alone", len(reply) == 1)
    reply = block.noc_request(0, VC_READ, request_header(OP_READ, 2, 0x11, 100))
    check("read returns both beats", reply[1] == 0xAAAA << 64 | 0x1111
          and reply[2] == 0x2222)
    check("read response header", decode_response(reply[0])["opcode"] == OP_READ_RESPONSE)

    for vc, opcode in ((VC_READ, OP_WRITE), (VC_WRITE, OP_READ), (VC_READ, 2), (VC_WRITE, 3)):
        reply = decode_response(block.noc_request(1, vc, request_header(opcode, 1, 1, 0))[0])
        check("bad opcode %d on VC%d" % (opcode, vc), reply["status"] == STATUS_BAD_OPCODE
              and reply["opcode"] == (OP_READ_RESPONSE if vc == VC_READ else OP_WRITE_ACK))

    block.ahb_write(0x20 * 2 + WINDOW, 200 << 16 | 100)
    reply = decode_response(block.noc_request(2, VC_READ, request_header(OP_READ, 2, 0, 200))[0])
    check("window error when a beat leaves the window", reply["status"] == STATUS_WINDOW_ERROR)
    reply = decode_response(block.noc_request(2, VC_READ, request_header(2, 1, 0, 10),
                                              link_ok=False)[0])
    check("link error comes first", reply["status"] == STATUS_LINK_ERROR)
    reply = decode_response(block.noc_request(2, VC_READ, request_header(2, 1, 0, 10))[0])
    check("bad opcode before window error", reply["status"] == STATUS_BAD_OPCODE)
    reply = decode_response(block.noc_request(0, VC_READ, request_header(OP_READ, 2, 0, 2047))[0])
    check("no wrap past the last beat", reply["status"] == STATUS_WINDOW_ERROR)
    check("error responses counted", block.ahb_read(0x20 * 2 + REQ_ERRORS) == 3)

    # unpacker
    block = Block()
    two_beats = request_header(OP_WRITE, 2, 7, 40, 0xF)
    out = block.noc_receive(3, VC_WRITE, ("flit", TYPE_HEADER, two_beats))
    out += block.noc_receive(3, VC_WRITE, ("flit", TYPE_DATA, 1))
    out += block.noc_receive(3, VC_WRITE, ("lost", 1))
    check("marker breaks a write", len(out) == 1
          and decode_response(out[0][0])["status"] == STATUS_LINK_ERROR)
    check("broken write makes no access", block.read_beat(40) is None)
    out = block.noc_receive(3, VC_WRITE, ("flit", TYPE_DATA, 5))
    check("orphan data flit answered by nothing", out == []
          and block.ahb_read(0x60 + REQ_ERRORS) == 2)
    out = block.noc_receive(3, VC_WRITE, ("flit", TYPE_HEADER, two_beats))
    out += block.noc_receive(3, VC_WRITE, ("flit", TYPE_HEADER, request_header(OP_WRITE, 1, 8, 50, 3)))
    out += block.noc_receive(3, VC_WRITE, ("flit", TYPE_DATA, 9))
    check("header breaks a write and starts the next", len(out) == 2
          and decode_response(out[1][0])["tag"] == 8 and block.read_beat(50) == 9)

    # words at the pins
    block = Block()
    header = request_header(OP_WRITE, 1, 3, 60, 3)
    out = block.noc_word(5, make_word(header, 1, TYPE_HEADER, VC_WRITE, 0, 0))
    out += block.noc_word(5, make_word(0x99, 1, TYPE_DATA, VC_WRITE, 0, 0) ^ 1 << 140)
    out += block.noc_word(5, idle_word(0, 2, 0, 0))
    check("lost data flit gives a link error", len(out) == 1
          and decode_response(out[0][0])["status"] == STATUS_LINK_ERROR)
    check("discarded word counted", block.ahb_read(0xA0 + RX_ERRORS) == 1)

    # fabric port
    block = Block()
    block.fabric_request(4, True, 2 * 10, 3, 0xCAFE << 64 | 0xBEEF)
    check("128-bit read", block.fabric_request(4, False, 2 * 10) == (0xCAFE << 64 | 0xBEEF, False))
    block.ahb_write(0x80 + PORT_CTRL, 0)
    block.fabric_request(4, True, 2 * 10 + 1, 0, 0x1234 << 64 | 0x77)
    check("64-bit write takes the low word into its half",
          block.read_beat(10) == 0x77 << 64 | 0xBEEF)
    check("64-bit read returns the half", block.fabric_request(4, False, 2 * 10 + 1) == (0x77, False))
    block.ahb_write(0x80 + WINDOW, 5 << 16 | 5)
    check("fabric window error", block.fabric_request(4, False, 2 * 10) == (0, True))

    # registers
    block = Block()
    check("PORT_CTRL reset", block.ahb_read(0x20 * 7 + PORT_CTRL) == 0x01)
    check("WINDOW reset", block.ahb_read(0x20 * 7 + WINDOW) == 0x07FF0000)
    block.ahb_write(0x20 * 1 + PORT_CTRL + 2, 0xFFFFFFFF)
    check("PORT_CTRL keeps its fields", block.ahb_read(0x20) == 0x31)
    check("unmapped reads 0", block.ahb_read(0x1C) == 0 and block.ahb_read(0x104) == 0)
    check("STATUS shows loaded", block.ahb_read(STATUS) == 1)
    block.fabric_reset()
    check("fabric reset restores registers", block.ahb_read(0x20) == 0x01)

    # arbitration
    arbiter = BankArbiter([1] + [0] * 7)
    order = [arbiter.grant({0, 1}) for _ in range(6)]
    check("WEIGHT 1 takes two grants in a row", order == [0, 0, 1, 0, 0, 1])
    arbiter = BankArbiter([0] * 8)
    check("plain round robin", [arbiter.grant({2, 5, 6}) for _ in range(4)] == [2, 5, 6, 2])
    spread = lowest_per_kilocycle(4000, "spread")
    check("spread addresses give every port 500 beats per 1,000 cycles", spread >= 500)
    scattered = lowest_per_kilocycle(4000, "random")
    check("random addresses give less", 0 < scattered < 500)

    failures = [name for name, passed in results if not passed]
    for name in failures:
        print("FAIL", name)
    print("%d passed, %d failed" % (len(results) - len(failures), len(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.selftest:
        return 0 if selftest() else 1

    for pattern in ("spread", "random"):
        figure = lowest_per_kilocycle(arguments.cycles, pattern, seed=arguments.seed)
        print("%s addresses: lowest port %d beats per 1000 cycles" % (pattern, figure))
    return 0


if __name__ == "__main__":
    sys.exit(main())
