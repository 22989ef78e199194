#!/usr/bin/env python3
import argparse
import filecmp
import os
import random
import re
import shutil
import sys
import tempfile
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GENERATOR = "tests/gen_cases.py"

# CLOCKS (ps)
CLK_PERIOD = 914
CLK_FIRST = 457
REG_PERIOD = 5000
REG_FIRST = 1234

PORTS = 6
SLOTS = 20
CYCLES = 14
CLIENT_IDS = 20

# REGISTER MAP
REG_ID = 0x000
REG_CONFIG = 0x001
REG_COMMAND = 0x002
REG_COMMIT = 0x003
REG_STATUS = 0x004
CLIENT_SHADOW = 0x000
CLIENT_ACTIVE = 0x020
INGRESS_MAP_SHADOW = 0x040
INGRESS_MAP_ACTIVE = 0x080
EGRESS_MAP_SHADOW = 0x0C0
EGRESS_MAP_ACTIVE = 0x0E0
CLIENT_ADAPT = 0x100
CLIENT_FAULT = 0x120
PORT_STATUS = 0x140

OP_CONNECT = 1
OP_DISCONNECT = 2


def port_base(port):
    return 0x200 * (port + 1)


# BLOCKS
HEADER_DATA = 0b01
HEADER_CONTROL = 0b10
TYPE_IDLE = 0x1E
TYPE_START = 0x78
TYPE_ORDERED_SET = 0x4B
TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
# control blocks of neither class: after one of them no idle may be inserted
OTHER_TYPES = (0x1E, 0x2D, 0x33, 0x55, 0x66, 0x78, 0x00, 0x4A, 0x4C, 0x0B, 0xCB)
DATA_MARK = 0xD5


def control(block_type, rest=0):
    return HEADER_CONTROL | block_type << 2 | rest << 10


IDLE = control(TYPE_IDLE)
ERROR = control(TYPE_IDLE, sum(0x1E << (7 * i) for i in range(8)))
LOCAL_FAULT = control(TYPE_ORDERED_SET, 0x01 << 16)
REMOTE_FAULT = control(TYPE_ORDERED_SET, 0x02 << 16)

# Blocks one field away from a fault ordered set, as (block type, D1, D2, D3, O code).
# Neither revision may delete them.
NEAR_FAULTS = (
    (TYPE_ORDERED_SET, 0x00, 0x00, 0x01, 0x1),
    (TYPE_ORDERED_SET, 0x00, 0x00, 0x02, 0x8),
    (TYPE_ORDERED_SET, 0x01, 0x00, 0x01, 0x0),
    (TYPE_ORDERED_SET, 0x00, 0x80, 0x02, 0x0),
    (TYPE_ORDERED_SET, 0x00, 0x00, 0x03, 0x0),
    (TYPE_ORDERED_SET, 0x00, 0x00, 0x00, 0x0),
    (TYPE_ORDERED_SET, 0x00, 0x00, 0x41, 0x0),
    (TYPE_ORDERED_SET, 0x00, 0x00, 0x06, 0x0),
    (TYPE_ORDERED_SET, 0x00, 0x10, 0x01, 0x0),
    (TYPE_ORDERED_SET, 0x00, 0x00, 0x82, 0x0),
    (0x4A, 0x00, 0x00, 0x01, 0x0),
    (0xCB, 0x00, 0x00, 0x02, 0x0),
)

# Inbound lanes while rx_valid is low; the design must never store them.
JUNK_LANE = (0x5A << 56 | 0xC3C3C3C3C3C3C3) << 2 | 0b11
JUNK = JUNK_LANE | JUNK_LANE << 66


def mix(port, slot, seq):
    value = (port * 0x9E3779B1 ^ slot * 0x85EBCA77 ^ seq * 0xC2B2AE3D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    return value | 0x80000080


def tag(port, slot, seq):
    return port << 53 | slot << 48 | (seq & 0xFFFF) << 32 | mix(port, slot, seq)


def tagged_data(port, slot, seq):
    return HEADER_DATA | (DATA_MARK << 56 | tag(port, slot, seq)) << 2


def tagged_control(block_type, port, slot, seq):
    block = control(block_type, tag(port, slot, seq))
    assert block != ERROR
    return block


# The tag takes payload bits 63:40, which an ordered set leaves zero, so its D1 to D3
# and O code stay as given.
def tagged_near_fault(entry, port, slot, seq):
    block_type, d1, d2, d3, o_code = entry
    return control(block_type, d1 | d2 << 8 | d3 << 16 | o_code << 24 | (tag(port, slot, seq) >> 32) << 32)


# A data block whose low payload reads as a local fault set (type 8'h4B, D3 = 8'h01,
# O code 0). The O code bits are the sequence number's low bits, so it is sent only in
# rounds whose number is a multiple of 16.
def data_near_fault(port, slot, seq):
    return HEADER_DATA | (DATA_MARK << 56 | (tag(port, slot, seq) >> 32) << 32 | 0x01 << 24 | TYPE_ORDERED_SET) << 2


# STREAMS

class Stream:
    """Blocks of one client at its source, handed out in the client's order."""

    def __init__(self, rng, kind="frames", frame=(2, 8), gap=(1, 3)):
        self.rng = rng
        self.kind = kind
        self.frame = frame
        self.gap = gap
        self.left = 0
        self.idles = rng.randint(0, 2)
        self.count = 0

    def block(self, port, slot, seq):
        if self.kind == "idle":
            return IDLE
        if self.kind == "fault":
            return LOCAL_FAULT
        if self.kind == "remote":
            return REMOTE_FAULT
        if self.kind == "faults":
            # local fault, with remote fault in every other run of 64 rounds
            return REMOTE_FAULT if seq // 64 % 2 else LOCAL_FAULT
        if self.kind == "near":
            return self.near_block(port, slot, seq)
        if self.kind == "fault_near":
            # a fault ordered set in every fourth round, blocks one field away in the others
            if seq % 4 == 3:
                return REMOTE_FAULT if seq // 64 % 2 else LOCAL_FAULT
            return self.near_block(port, slot, seq)
        rng = self.rng
        if self.kind == "fault_gaps" and self.left == 0 and self.idles > 0:
            # gaps of idles and fault ordered sets
            self.idles -= 1
            return rng.choice((IDLE, LOCAL_FAULT, REMOTE_FAULT))
        if self.kind == "gaps":
            # only gap-class blocks, so any split of its slots between clients stays a valid stream
            choice = rng.random()
            if choice < 0.3:
                return IDLE
            if choice < 0.6:
                return tagged_control(TYPE_ORDERED_SET, port, slot, seq)
            return tagged_control(rng.choice(TERMINATE_TYPES), port, slot, seq)
        if self.kind == "controls" and self.left > 1 and rng.random() < 0.6:
            # frame bodies mostly of control blocks outside both classes
            self.left -= 1
            return tagged_control(rng.choice(OTHER_TYPES), port, slot, seq)
        if self.left == 0:
            if self.idles > 0:
                self.idles -= 1
                if rng.random() < 0.12:
                    return tagged_control(TYPE_ORDERED_SET, port, slot, seq)
                return IDLE
            self.left = rng.randint(*self.frame)
            return tagged_control(TYPE_START, port, slot, seq)
        self.left -= 1
        if self.left == 0:
            self.idles = rng.randint(*self.gap)
            return tagged_control(rng.choice(TERMINATE_TYPES), port, slot, seq)
        if rng.random() < 0.05:
            return tagged_control(TYPE_IDLE, port, slot, seq)
        return tagged_data(port, slot, seq)

    def near_block(self, port, slot, seq):
        if seq % 16 == 0:
            return data_near_fault(port, slot, seq)
        self.count += 1
        return tagged_near_fault(NEAR_FAULTS[self.count % len(NEAR_FAULTS)], port, slot, seq)


class Source:
    """Inbound shim of one port: round markers, transfer spacing and stops."""

    def __init__(self, sim, port):
        self.sim = sim
        self.port = port
        self.rng = random.Random(sim.seed * 31 + port)
        self.streams = [Stream(self.rng, "idle") for _ in range(SLOTS)]
        self.running = False
        self.base = 0
        self.round_index = 0
        self.deviation = [0]
        self.spacing = "even"
        self.schedule = {}
        self.seq = 0
        self.j = None
        self.stop_at = None
        self.extra = False
        self.short = False
        self.lead = 0

    def group(self, slots, stream):
        for slot in slots:
            self.streams[slot] = stream

    def start(self, cycle, phase, deviation=(0,), spacing="even", lead=0):
        first = cycle + (phase - cycle) % CYCLES
        self.running = True
        self.base = first
        self.round_index = 0
        self.deviation = list(deviation)
        self.spacing = spacing
        self.schedule = {}
        self.stop_at = None
        self.lead = lead
        for i in range(lead):
            self.schedule[first - lead + i] = ("lead", i)
        self._plan_round()

    def stop(self, cycle):
        self.stop_at = cycle

    def _marker(self, index):
        return self.base + CYCLES * index + self.deviation[index % len(self.deviation)]

    def _plan_round(self):
        start = self._marker(self.round_index)
        length = min(CYCLES, self._marker(self.round_index + 1) - start)
        count = 10
        if self.short:
            count = 9
            self.short = False
        if self.spacing == "even" and length == CYCLES:
            offsets = [0, 1, 3, 4, 6, 7, 9, 10, 12, 13][:count]
        elif self.spacing == "random":
            offsets = [0] + sorted(self.rng.sample(range(1, length), count - 1))
        else:
            offsets = list(range(count))
        if self.extra:
            self.extra = False
            spare = [t for t in range(length) if t not in offsets]
            if spare:
                offsets = sorted(offsets + [spare[-1]])
        for j, offset in enumerate(offsets):
            self.schedule[start + offset] = ("slot", j)
        self.round_index += 1
        self.next_plan = self._marker(self.round_index)

    def step(self, n):
        if not self.running:
            return (0, 0, JUNK)
        if self.stop_at is not None and n >= self.stop_at:
            self.running = False
            self.schedule = {}
            return (0, 0, JUNK)
        if n == self.next_plan:
            self._plan_round()
        entry = self.schedule.pop(n, None)
        if entry is None:
            return (0, 0, JUNK)
        marker = int(entry == ("slot", 0))
        # Slots follow the design's count: a transfer without a marker continues the open round.
        if marker:
            self.seq = (self.seq + 1) & 0xFFFF
            self.j = 0
        elif self.j is not None:
            self.j += 1
        if self.j is None or self.j >= SLOTS // 2:
            lane = tagged_data(self.port, 30, self.seq)
            return (1, marker, lane | lane << 66)
        lane0 = self.streams[2 * self.j].block(self.port, 2 * self.j, self.seq)
        lane1 = self.streams[2 * self.j + 1].block(self.port, 2 * self.j + 1, self.seq)
        return (1, marker, lane0 | lane1 << 66)


class Line:
    """Outbound shim ready: 10 of 14 cycles at the egress line's offset, plus stalls."""

    def __init__(self, ppm=0, phase=0):
        self.set(ppm, phase)
        self.stalls = []
        self.lead_from = None
        self.mode = "line"

    def set(self, ppm=0, phase=0):
        self.step_size = 10 * (1_000_000 + ppm)
        self.modulus = 14 * 1_000_000
        self.level = (phase * self.modulus) // CYCLES
        self.mode = "line"

    def retune(self, ppm):
        """A new offset from the same phase, as a line whose clock drifts."""
        self.step_size = 10 * (1_000_000 + ppm)

    def step(self, n):
        if self.mode == "off":
            return 0
        if self.mode == "on":
            return 1
        if any(a <= n < b for a, b in self.stalls):
            return 0
        self.level += self.step_size
        if self.level >= self.modulus:
            self.level -= self.modulus
            return 1
        if self.lead_from is not None and n >= self.lead_from:
            self.lead_from = None
            return 1
        return 0

    def lead(self, cycle):
        """Ready high in the first cycle from cycle on in which the line holds it low, so that
        the line runs one transfer ahead and every client's lag falls by one cycle."""
        self.lead_from = cycle


# REGISTER HOST

class Access:
    def __init__(self, write, addr, data, note=""):
        self.write = write
        self.addr = addr
        self.data = data
        self.note = note
        self.done = False
        self.acked = False
        self.abandoned = False
        self.rdata = None
        self.index = None
        self.start_clk = None
        self.ack_clk = None
        self.acks = 0
        self.rise_clk = None


class Host:
    """Four-phase register host, reacting to reg_ack as the model drives it."""

    def __init__(self, sim):
        self.sim = sim
        self.rng = random.Random(sim.seed * 17 + 5)
        self.queue = deque()
        self.current = None
        self.state = "idle"
        self.req = 0
        self.write = 0
        self.addr = 0
        self.wdata = 0
        self.waited = 0
        self.holding = 0
        # reg_clk edges for which reg_req stays high after reg_ack is taken
        self.release_delay = 0
        # a host outside the register reset keeps its request through reg_rst_n
        self.keeps_request = False
        # reg_write, reg_addr and reg_wdata as the host drops a request under reg_rst_n
        self.abandon_pins = None

    def submit(self, access):
        self.queue.append(access)
        return access

    def busy(self):
        return self.current is not None or bool(self.queue)

    def _scramble(self):
        self.write = self.rng.getrandbits(1)
        self.addr = self.rng.getrandbits(12)
        self.wdata = self.rng.getrandbits(32)

    def decide(self, reg_rst_n, ack, rdata):
        if not reg_rst_n and not self.keeps_request:
            if self.current is not None:
                self.current.abandoned = True
                self.current.done = True
                self.current = None
                if self.abandon_pins is not None:
                    self.write, self.addr, self.wdata = self.abandon_pins
                    self.abandon_pins = None
            self.state = "idle"
            self.req = 0
            return
        if self.state == "ack" and ack:
            self.current.rdata = rdata
            self.current.acked = True
            self.current.ack_clk = self.sim.n
            self.current.index = self.sim.ack_count
            self.state = "hold"
            self.holding = self.release_delay
        elif self.state == "low" and not ack:
            self.current.done = True
            self.current = None
            self.state = "idle"
        if self.state == "hold":
            if self.holding > 0:
                self.holding -= 1
            else:
                self.req = 0
                self._scramble()
                self.state = "low"
        if self.state == "idle" and self.queue:
            self.current = self.queue.popleft()
            self.current.start_clk = self.sim.n
            self.req = 1
            self.write = int(self.current.write)
            self.addr = self.current.addr
            self.wdata = self.current.data if self.current.write else self.rng.getrandbits(32)
            self.state = "ack"
            self.waited = 0
        if self.state != "idle":
            self.waited += 1
            if self.waited > 4000:
                raise RuntimeError(f"{self.sim.name}: register access {self.current.note} "
                                   f"at 0x{self.current.addr:03x} never completed")


# CONFIGURATION AS THE SPECIFICATION DEFINES IT

class Config:
    def __init__(self):
        self.reset()

    def reset(self):
        self.client = [[None] * SLOTS for _ in range(PORTS)]
        self.active_client = [[None] * SLOTS for _ in range(PORTS)]
        self.ingress_owner = [[None] * SLOTS for _ in range(PORTS)]
        self.egress_owner = [[None] * SLOTS for _ in range(PORTS)]
        self.egress_middle = [[None] * SLOTS for _ in range(PORTS)]
        self.ingress_busy = [set() for _ in range(PORTS)]
        self.egress_busy = [set() for _ in range(PORTS)]
        self.active_owner = [[None] * SLOTS for _ in range(PORTS)]
        self.active_middle = [[None] * SLOTS for _ in range(PORTS)]
        self.commits = 0
        self.last_middle = 0

    def connect(self, ip, islot, ep, es):
        if ip > 5 or ep > 5 or islot > 19 or es > 19:
            return 4, None
        if self.ingress_owner[ip][islot] is not None:
            return 1, None
        if self.egress_owner[ep][es] is not None:
            return 2, None
        middle = min(m for m in range(42) if m not in self.ingress_busy[ip] and m not in self.egress_busy[ep])
        self.ingress_owner[ip][islot] = (ep, es)
        self.egress_owner[ep][es] = (ip, islot)
        self.egress_middle[ep][es] = middle
        self.ingress_busy[ip].add(middle)
        self.egress_busy[ep].add(middle)
        self.last_middle = middle
        return 0, middle

    def disconnect(self, ep, es):
        if ep > 5 or es > 19:
            return 4
        owner = self.egress_owner[ep][es]
        if owner is None:
            return 3
        ip, islot = owner
        middle = self.egress_middle[ep][es]
        self.ingress_owner[ip][islot] = None
        self.egress_owner[ep][es] = None
        self.egress_middle[ep][es] = None
        self.ingress_busy[ip].discard(middle)
        self.egress_busy[ep].discard(middle)
        return 0

    def order_ok(self):
        for ep in range(PORTS):
            last = {}
            for es in range(SLOTS):
                client = self.client[ep][es]
                owner = self.egress_owner[ep][es]
                if client is None or owner is None:
                    continue
                if client in last:
                    ip, islot = last[client]
                    if owner[0] != ip or owner[1] <= islot:
                        return False
                last[client] = owner
        return True

    def commit(self):
        if not self.order_ok():
            return 5
        self.active_client = [row[:] for row in self.client]
        self.active_owner = [row[:] for row in self.egress_owner]
        self.active_middle = [row[:] for row in self.egress_middle]
        self.commits = (self.commits + 1) & 0xFFFF
        return 0

    def egress_map(self, ep, es, active=False):
        middle = (self.active_middle if active else self.egress_middle)[ep][es]
        return 0 if middle is None else 0x100 | middle

    def ingress_map(self, ip, middle, active=False):
        owners = self.active_owner if active else self.egress_owner
        middles = self.active_middle if active else self.egress_middle
        for ep in range(PORTS):
            for es in range(SLOTS):
                if owners[ep][es] is not None and owners[ep][es][0] == ip and middles[ep][es] == middle:
                    return 0x100 | owners[ep][es][1]
        return 0

    def table(self):
        rows = []
        for ep in range(PORTS):
            for es in range(SLOTS):
                client = self.active_client[ep][es]
                owner = self.active_owner[ep][es]
                rows.append((ep, es, client, owner))
        return rows


# SIMULATION

class Sim:
    def __init__(self, name, seed, rounds, model_class, eco=False):
        self.name = name
        self.seed = seed
        self.rounds = rounds
        self.eco = eco
        self.model = model_class(rounds=rounds, eco=eco)
        self.rng = random.Random(seed)
        self.n = 0
        self.m = 0
        self.rst_n = 0
        self.reg_rst_n = 0
        self.sources = [Source(self, k) for k in range(PORTS)]
        self.lines = [Line() for _ in range(PORTS)]
        for line in self.lines:
            line.mode = "off"
        self.host = Host(self)
        self.config = Config()
        self.clean = set()
        self.fault = set()
        self.warnings = []
        self.clk_records = []
        self.reg_records = []
        self.rx = [[] for _ in range(PORTS)]
        self.tx = [[] for _ in range(PORTS)]
        self.plan = []
        self.expects = []
        self.clk_check = False
        self.reg_check = False
        self.clk_reset_edge = None
        self.reg_reset_edge = None
        self.core_low = 0
        self.reg_low = 0
        self.previous_tx = [(0, 0, None)] * PORTS
        self.previous_ack = 0
        self.reg_out = (0, None)
        self.ack_count = 0
        self.ack_level = 0
        self.stray_acks = 0

    # edges

    def clk_edge(self):
        n = self.n
        rx = [source.step(n) for source in self.sources]
        ready = [line.step(n) for line in self.lines]
        if self.rst_n == 0:
            self.core_low += 1
            if self.clk_reset_edge is None:
                self.clk_reset_edge = n
        else:
            self.core_low = 0
        out = self.model.clk_edge({"rst_n": self.rst_n, "rx": rx, "tx_ready": ready})["tx"]
        if not self.clk_check and self.clk_reset_edge is not None and n >= self.clk_reset_edge + 5:
            self.clk_check = True
        word = self.rst_n << 47 | int(self.clk_check) << 46
        for k in range(PORTS):
            valid, marker, data = rx[k]
            word |= valid << (40 + k) | marker << (34 + k) | ready[k] << (28 + k)
            if valid:
                self.rx[k].append(data)
            exp_valid, exp_round, exp_data = out[k]
            exp_valid = int(exp_valid or 0)
            new = 0
            if self.clk_check:
                old_valid, old_round, old_data = self.previous_tx[k]
                if exp_valid:
                    if exp_data is None:
                        raise RuntimeError(f"{self.name}: model gives no tx{k}_data at edge {n}")
                    moved = old_valid and ready[k]
                    if not old_valid or moved or exp_data != old_data:
                        new = 1
                        self.tx[k].append(exp_data)
                    if old_valid and not moved and (exp_data != old_data or exp_round != old_round) \
                            and self.core_low == 0:
                        self.warn(f"model changes tx{k} without a transfer at edge {n}")
                self.previous_tx[k] = (exp_valid, exp_round, exp_data)
                word |= exp_valid << (22 + k) | new << (10 + k)
                if exp_round is not None:
                    word |= int(exp_round) << (16 + k) | 1 << (4 + k)
        self.clk_records.append(word)
        self.n += 1

    def reg_edge(self):
        if self.reg_rst_n == 0:
            self.reg_low += 1
            if self.reg_reset_edge is None:
                self.reg_reset_edge = self.m
        else:
            self.reg_low = 0
        ack, rdata = self.reg_out
        self.host.decide(self.reg_rst_n, ack, rdata)
        host = self.host
        out = self.model.reg_edge({"reg_rst_n": self.reg_rst_n, "reg_req": host.req, "reg_write": host.write,
                                   "reg_addr": host.addr, "reg_wdata": host.wdata})
        ack = int(out["reg_ack"] or 0)
        rdata = out["reg_rdata"]
        if ack and not self.ack_level:
            if host.current is None:
                self.stray_acks += 1
            else:
                host.current.acks += 1
                if host.current.rise_clk is None:
                    host.current.rise_clk = self.n
        self.ack_level = ack
        if not self.reg_check and self.reg_reset_edge is not None and self.m >= self.reg_reset_edge + 3:
            self.reg_check = True
        if self.reg_check and ack and not self.previous_ack:
            self.ack_count += 1
        self.previous_ack = ack if self.reg_check else 0
        self.reg_out = (ack, rdata)
        word = self.reg_rst_n << 111 | host.req << 110 | host.write << 109 | int(self.reg_check) << 108
        word |= host.addr << 64 | host.wdata << 32
        if self.reg_check:
            word |= ack << 107
            if ack and rdata is not None:
                word |= 1 << 106 | rdata
        self.reg_records.append(word)
        self.m += 1

    def step(self):
        clk_time = CLK_FIRST + CLK_PERIOD * self.n
        reg_time = REG_FIRST + REG_PERIOD * self.m
        if clk_time < reg_time:
            self.clk_edge()
        else:
            self.reg_edge()

    def run(self, scenario):
        flow = scenario(self)
        wait = next(flow)
        while True:
            while wait():
                try:
                    wait = flow.send(None)
                except StopIteration:
                    return
            self.step()

    def warn(self, text):
        if len(self.warnings) < 50:
            self.warnings.append(f"{self.name}: {text}")

    # waiting

    def cycles(self, count):
        end = self.n + count
        yield lambda: self.n >= end

    def until(self, cycle):
        yield lambda: self.n >= cycle

    def reg_cycles(self, count):
        end = self.m + count
        yield lambda: self.m >= end

    def idle(self):
        yield lambda: not self.host.busy()

    # register accesses

    def access(self, write, addr, data=0, note=""):
        op = self.host.submit(Access(write, addr, data, note))
        yield lambda: op.done
        return op

    def read(self, addr, note=""):
        return (yield from self.access(False, addr, 0, note))

    def write(self, addr, data, note=""):
        return (yield from self.access(True, addr, data, note))

    def expect(self, op, value, mask=0xFFFFFFFF, kind="equal"):
        if op.abandoned or op.index is None:
            return
        self.expects.append((op.index, mask, value & mask, kind))
        got = op.rdata
        if got is None:
            self.warn(f"model gives no read data for {op.note} (read {op.index})")
        elif kind == "equal" and got & mask != value & mask:
            self.warn(f"{op.note}: model reads 0x{got & mask:08x}, specification gives 0x{value & mask:08x}")
        elif kind == "nonzero" and got & mask == 0:
            self.warn(f"{op.note}: model reads zero under mask 0x{mask:08x}")

    def require(self, op, value, mask=0xFFFFFFFF):
        """What the host must see: one reg_ack for the access, with this read data."""
        if op.abandoned or not op.acked:
            problem = "was never acknowledged"
        elif op.acks != 1:
            problem = f"got {op.acks} reg_ack pulses"
        elif op.rdata is None or op.rdata & mask != value & mask:
            got = "no data" if op.rdata is None else f"0x{op.rdata & mask:08x}"
            problem = f"reads {got}, the host must see 0x{value & mask:08x} under mask 0x{mask:08x}"
        else:
            self.expect(op, value, mask)
            return
        raise RuntimeError(f"{self.name}: {op.note} {problem}")

    def check_status(self, code, note=""):
        op = yield from self.read(REG_STATUS, f"status after {note}")
        self.expect(op, code, 0xF)
        self.expect(op, self.config.last_middle << 8, 0x3F00)
        return op

    def connect(self, ip, islot, ep, es, client=None, status=True):
        code, middle = self.config.connect(ip, islot, ep, es)
        word = OP_CONNECT << 30 | ip << 24 | islot << 16 | ep << 8 | es
        yield from self.write(REG_COMMAND, word, f"connect {ip}.{islot} to {ep}.{es}")
        if status:
            yield from self.check_status(code, f"connect {ip}.{islot} to {ep}.{es}")
        if client is not None:
            yield from self.set_client(ep, es, client)
        return code, middle

    def disconnect(self, ep, es, status=True):
        code = self.config.disconnect(ep, es)
        yield from self.write(REG_COMMAND, OP_DISCONNECT << 30 | ep << 8 | es, f"disconnect {ep}.{es}")
        if status:
            yield from self.check_status(code, f"disconnect {ep}.{es}")
        return code

    def set_client(self, ep, es, client):
        value = 0 if client is None else 0x100 | client
        self.config.client[ep][es] = client
        yield from self.write(port_base(ep) + CLIENT_SHADOW + es, value, f"client of {ep}.{es}")

    def commit(self, status=True):
        code = self.config.commit()
        op = yield from self.write(REG_COMMIT, 0, "commit")
        if code == 0 and not op.abandoned:
            self.epoch(op.start_clk, op.ack_clk)
        if status:
            st = yield from self.check_status(code, "commit")
            self.expect(st, self.config.commits << 16, 0xFFFF0000)
        return code

    def epoch(self, start, end):
        self.plan.append(("epoch", start, end, self.config.table(), set(self.clean), set(self.fault)))

    # resets

    def edge(self):
        count = self.n + self.m
        yield lambda: self.n + self.m > count

    def resets(self, core=None, reg=None, after=None):
        """core, reg: (delay, length) in cycles of their own clock. after: accesses submitted as the last
        reset is released, so that the host raises the request in the first cycle after it."""
        pending = []
        if core is not None:
            pending.append(["core", self.n + core[0], self.n + core[0] + core[1], False])
        if reg is not None:
            pending.append(["reg", self.m + reg[0], self.m + reg[0] + reg[1], False])
        ops = []
        while pending:
            for item in list(pending):
                kind, start, end, asserted = item
                now = self.n if kind == "core" else self.m
                if now >= end:
                    if kind == "core":
                        self.rst_n = 1
                    else:
                        self.reg_rst_n = 1
                    pending.remove(item)
                    if not pending and after:
                        ops = [self.host.submit(Access(*access)) for access in after]
                elif now >= start and not asserted:
                    item[3] = True
                    if kind == "core":
                        self.rst_n = 0
                        self.config.reset()
                        self.plan.append(("epoch", self.n, end + 40, self.config.table(), set(), set()))
                    else:
                        self.reg_rst_n = 0
            if pending:
                yield from self.edge()
        return ops

    def core_reset(self, length=16, after=None):
        return (yield from self.resets(core=(0, length), after=after))

    def reg_reset(self, length=4, after=None):
        return (yield from self.resets(reg=(0, length), after=after))

    def power_up(self, clk_length=40, reg_length=8):
        self.rst_n = 0
        self.reg_rst_n = 0
        yield from self.reg_cycles(reg_length)
        self.reg_rst_n = 1
        yield lambda: self.n >= clk_length
        self.rst_n = 1
        yield from self.cycles(30)

    # traffic

    def client_streams(self, clients, kind="frames", **options):
        """clients: (ingress port, [ingress slots]) lists; one stream each."""
        for ip, slots in clients:
            self.sources[ip].group(slots, Stream(self.sources[ip].rng, kind, **options))

    def exempt(self, start, end):
        self.plan.append(("exempt", start, end))

    def measure(self, start, end):
        self.plan.append(("measure", start, end))

    # output

    def files(self):
        files = {}
        files["clk.hex"] = (64, rle(self.clk_records, 48))
        files["reg.hex"] = (128, rle(self.reg_records, 112))
        for k in range(PORTS):
            files[f"rx{k}.hex"] = (132, self.rx[k])
            files[f"tx{k}.hex"] = (132, self.tx[k])
        files["plan.hex"] = (128, self.plan_words(len(files["clk.hex"][1]), len(files["reg.hex"][1])))
        return files

    def plan_words(self, clk_count, reg_count):
        words = [1 << 124 | int(self.eco) << 104 | self.rounds << 96 | clk_count << 64 | reg_count << 32 | self.n]
        for k in range(PORTS):
            words.append(2 << 124 | k << 96 | len(self.rx[k]) << 32 | len(self.tx[k]))
        entries = sorted(self.plan, key=lambda entry: entry[1])
        for entry in entries:
            if entry[0] == "epoch":
                _, start, end, rows, clean, fault = entry
                words.append(3 << 124 | start << 32 | end)
                for ep, es, client, owner in rows:
                    valid = int(client is not None and owner is not None)
                    ip, islot = owner if owner is not None else (0, 0)
                    client = client or 0
                    flags = int((ep, client) in clean) | int((ep, client) in fault) << 1
                    words.append(4 << 124 | ep << 56 | es << 48 | valid << 44 | flags << 40
                                 | client << 32 | ip << 24 | islot << 16)
            elif entry[0] == "exempt":
                words.append(5 << 124 | entry[1] << 32 | entry[2])
            elif entry[0] == "measure":
                words.append(6 << 124 | entry[1] << 32 | entry[2])
        for index, mask, value, kind in self.expects:
            code = {"equal": 0, "nonzero": 1}[kind]
            words.append(7 << 124 | code << 120 | index << 64 | mask << 32 | value)
        return words


def rle(records, shift):
    out = []
    for word in records:
        if out and out[-1] & ((1 << shift) - 1) == word and out[-1] >> shift < 0xFFFF:
            out[-1] += 1 << shift
        else:
            out.append(1 << shift | word)
    return out


def write_files(folder, name, files):
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, (width, words) in files.items():
        digits = (width + 3) // 4
        with open(folder / file_name, "w") as handle:
            handle.write(f"// {name} {file_name}, generated by {GENERATOR}\n")
            for word in words:
                handle.write(f"{word:0{digits}x}\n")


# SCENARIO STEPS

def start_links(sim, phases, deviations=None, spacings=None, ppm=None, line_phases=None):
    for k in range(PORTS):
        deviation = deviations[k] if deviations else (0,)
        spacing = spacings[k] if spacings else "even"
        sim.sources[k].start(sim.n + 2, phases[k], deviation, spacing)
        sim.lines[k].set(ppm[k] if ppm else 0, line_phases[k] if line_phases else 3 * k)


def add_clients(sim, clients, kind="frames", clean=True, **options):
    """clients: (ingress port, [ingress slots], egress port, [egress slots], client)."""
    for ip, islots, ep, eslots, client in clients:
        sim.client_streams([(ip, islots)], kind, **options)
        for islot, es in zip(islots, eslots):
            yield from sim.connect(ip, islot, ep, es, client, status=False)
        if clean:
            sim.clean.add((ep, client))
        if kind in ("fault", "remote", "faults", "fault_gaps", "fault_near"):
            sim.fault.add((ep, client))


# The band holds within 100 ppm of the fabric rate. At a line 3% off, far beyond that, the
# lag of a one-slot client moves 0.42 cycles a block. At 3 rounds it then crosses the 6
# cycles from above HIGH to DROP in 14 blocks without an idle, and the 3 from below LOW
# to the latest availability in 7 without a gap, which the frames and gaps of its stream
# can exceed, so such a client is not marked clean. At 4 rounds it takes 28 and 14 blocks.
def keeps_band(sim, ppm, eslots):
    return sim.rounds == 4 or len(eslots) > 1 or abs(ppm) < 30_000


def unmark_beyond_band(sim, ppm):
    """Clean clients lose the mark where keeps_band fails for their slots as they now stand."""
    for ep, client in sorted(sim.clean):
        eslots = [es for es in range(SLOTS)
                  if sim.config.client[ep][es] == client and sim.config.egress_owner[ep][es] is not None]
        if not keeps_band(sim, ppm[ep], eslots):
            sim.clean.discard((ep, client))


def clear_slips(sim, ports=range(PORTS)):
    for k in ports:
        yield from sim.write(port_base(k) + PORT_STATUS, 0, f"clear slips of port {k}")


def expect_no_slips(sim, ports=range(PORTS)):
    for k in ports:
        op = yield from sim.read(port_base(k) + PORT_STATUS, f"slips of port {k}")
        sim.expect(op, 1 << 16, 0x1FFFF)


def expect_fault_counts(sim, ep, client, overflow=None, underflow=None, note=""):
    op = yield from sim.read(port_base(ep) + CLIENT_FAULT + client, f"fault counts of {ep}.{client} {note}")
    if overflow == "some":
        sim.expect(op, 0, 0xFF00, "nonzero")
    elif overflow is not None:
        sim.expect(op, overflow << 8, 0xFF00)
    if underflow is not None:
        sim.expect(op, underflow, 0xFF)
    return op


def expect_adapt(sim, ep, client, inserted=False, deleted=False):
    op = yield from sim.read(port_base(ep) + CLIENT_ADAPT + client, f"adapt counts of {ep}.{client}")
    if inserted:
        sim.expect(op, 0, 0xFFFF, "nonzero")
    if deleted:
        sim.expect(op, 0, 0xFFFF0000, "nonzero")
    return op


def late_pair(sim, ip, islots, ep, eslots, client, fillers):
    """Connect a two-slot client whose first slot lands on middle slot 13 and its second on 14.

    Thirteen filler connections hold middle slots 0 to 12 at the egress port while the
    client is connected, and are disconnected again before the commit."""
    for fip, fislot, fes in fillers:
        yield from sim.connect(fip, fislot, ep, fes, status=False)
    first = yield from sim.connect(ip, islots[0], ep, eslots[0], client)
    second = yield from sim.connect(ip, islots[1], ep, eslots[1], client)
    if (first[1], second[1]) != (13, 14):
        sim.warn(f"late pair at {ep}.{eslots} got middle slots {first[1]} and {second[1]}")
    for fip, fislot, fes in fillers:
        yield from sim.disconnect(ep, fes, status=False)


# RUNS

def run_workload(sim):
    """All 120 slots connected, ready at 10 of 14, blocks_per_cycle measured."""
    yield from sim.power_up()
    sizes = [[5], [2, 3], [1, 2, 2], [1, 1, 1, 2]]
    clients = []
    for ep in range(PORTS):
        index = 0
        for group in range(4):
            ip = (ep + group + 1) % PORTS
            block = 5 * ((group + 2) % 4)
            first = 5 * group
            for size in sizes[(group + ep) % 4]:
                eslots = list(range(first, first + size))
                islots = [block + es % 5 for es in eslots]
                clients.append((ip, islots, ep, eslots, (7 * index + ep) % SLOTS))
                index += 1
                first += size
    count = 0
    for ip, islots, ep, eslots, client in clients:
        sim.client_streams([(ip, islots)], "frames", frame=(2, 10), gap=(1, 3))
        for islot, es in zip(islots, eslots):
            yield from sim.connect(ip, islot, ep, es, status=count % 17 == 0)
            count += 1
        sim.clean.add((ep, client))
    for ip, islots, ep, eslots, client in clients:
        for es in eslots:
            yield from sim.set_client(ep, es, client)

    start_links(sim, phases=[0, 5, 9, 13, 2, 7],
                deviations=[(0,), (0, 1), (0, 3, 6, 7, 4, 1), (0,), (1, 0), (0, 2, 5, 7, 3)],
                spacings=["even", "random", "burst", "even", "random", "even"],
                ppm=[0, 0, 0, 0, 100, -100], line_phases=[0, 3, 7, 11, 5, 9])
    yield from sim.cycles(100)
    yield from clear_slips(sim)
    yield from sim.commit(status=False)
    start = sim.n + 420
    sim.measure(start, start + 2800)
    yield from sim.until(start + 2800 + 200)
    yield from expect_no_slips(sim)
    yield from sim.check_status(0, "workload")
    for ep, client in [(0, 0), (3, 10), (5, 5)]:
        yield from expect_fault_counts(sim, ep, client, overflow=0, underflow=0)
    yield from sim.cycles(40)


def run_rates(sim):
    """Egress lines off the fabric rate: insertion, deletion and the one-slot band."""
    yield from sim.power_up(clk_length=16, reg_length=4)
    ppm = [10000, -10000, 30000, -30000, 100, -100]
    start_links(sim, phases=[3, 8, 1, 12, 6, 10], ppm=ppm,
                spacings=["random", "even", "burst", "even", "random", "even"],
                line_phases=[1, 4, 9, 13, 2, 6])
    # R13: slots 0 and 1 of ingress 5 on middle slots 13 and 14 at egress 4
    fillers = [(0, 12 + i, 2 + i) for i in range(8)] + [(1, 12 + i, 10 + i) for i in range(5)]
    sim.client_streams([(5, [0, 1])], "frames", frame=(2, 6))
    yield from late_pair(sim, 5, [0, 1], 4, [0, 1], 17, fillers)
    sim.clean.add((4, 17))
    yield from add_clients(sim, [
        (1, [4], 0, [3], 2),                         # one slot, fast line
        (2, [8, 9, 10, 11], 0, [10, 11, 12, 13], 5),
        (3, [0, 1], 0, [6, 7], 8),                   # paired slots 2j, 2j+1
        (2, [5], 1, [9], 4),                         # one slot, slow line
        (0, [10, 11], 1, [4, 5], 6),                 # paired slots deleting in lane 0
        (4, [2, 3, 4], 1, [14, 15, 16], 9),
        (3, [6], 2, [0], 1),
        (5, [14, 15, 16, 17, 18, 19], 3, [0, 1, 2, 3, 4, 5], 12),
        (4, [9], 3, [19], 3),
        (1, [0, 1, 2, 3, 5], 5, [5, 6, 7, 8, 9], 15),
    ], frame=(2, 6), gap=(1, 3))
    # R6: a long-frame client at the fast line drains to its newest block
    yield from add_clients(sim, [(0, [0, 1, 2], 2, [5, 6, 7], 11)], frame=(30, 60), gap=(1, 1), clean=False)
    unmark_beyond_band(sim, ppm)
    yield from sim.commit()
    yield from sim.cycles(3600)
    yield from expect_adapt(sim, 0, 2, inserted=True)
    yield from expect_adapt(sim, 1, 4, deleted=True)
    yield from expect_adapt(sim, 1, 6, deleted=True)
    yield from expect_adapt(sim, 2, 1, inserted=True)
    yield from expect_adapt(sim, 3, 12, deleted=True)
    for ep, client in [(0, 2), (1, 4), (1, 6), (4, 17), (3, 12)]:
        yield from expect_fault_counts(sim, ep, client, overflow=0, underflow=0)
    yield from expect_fault_counts(sim, 2, 11)

    # counts of every client id on the adapting ports, so that a count kept for the wrong client shows
    for ep in range(4):
        for client in range(CLIENT_IDS):
            yield from sim.read(port_base(ep) + CLIENT_ADAPT + client, f"adapt counts of {ep}.{client}")
    yield from sim.cycles(40)


def run_fault(sim):
    """Clients in fault at a slow line overflow and drop (the ECO revision deletes their fault
    ordered sets instead), and a stalled line restarts its clients."""
    yield from sim.power_up()
    start_links(sim, phases=[11, 4, 7, 0, 9, 2], ppm=[0, 0, -30000, -30000, 0, 0],
                line_phases=[2, 5, 8, 11, 0, 3])
    fillers = [(0, 10 + i, 4 + i) for i in range(10)] + [(1, 16 + i, 14 + i) for i in range(3)]
    sim.client_streams([(4, [6, 7])], "remote")
    yield from late_pair(sim, 4, [6, 7], 2, [1, 2], 14, fillers)
    sim.fault.add((2, 14))
    if sim.eco:
        sim.clean.add((2, 14))
    yield from add_clients(sim, [(5, [3], 3, [8], 9)], kind="fault", clean=sim.eco)
    yield from add_clients(sim, [
        (1, [0, 1, 2], 3, [2, 3, 4], 0),
        (2, [7], 3, [11], 16),
        (0, [1, 2], 2, [10, 11], 4),
        (3, [4, 5, 6, 7], 5, [0, 1, 2, 3], 7),
        (2, [12, 13], 5, [15, 16], 8),
        (5, [10, 11], 0, [0, 1], 1),
    ])
    yield from sim.commit()
    yield from sim.cycles(900)
    # a stalled egress line drives its clients to the restart limit
    stall = sim.n + 10
    sim.lines[5].stalls.append((stall, stall + 130))
    sim.exempt(stall, stall + 260)
    sim.clean.discard((5, 7))
    sim.clean.discard((5, 8))
    yield from sim.cycles(1600)
    if sim.eco:
        for ep, client in [(3, 9), (2, 14)]:
            yield from expect_fault_counts(sim, ep, client, overflow=0, underflow=0)
            yield from expect_adapt(sim, ep, client, deleted=True)
    else:
        yield from expect_fault_counts(sim, 3, 9, overflow="some", note="one slot")
        yield from expect_fault_counts(sim, 2, 14, overflow="some", note="two slots")
    yield from expect_fault_counts(sim, 5, 7, overflow="some", note="stalled line")
    for ep, client in [(3, 0), (3, 16), (2, 4), (0, 1)]:
        yield from expect_fault_counts(sim, ep, client, overflow=0, underflow=0)
    yield from sim.cycles(40)


# A pause of ready, in cycles, lifts every client of the port by as many cycles of lag.
# These lift each client in fault to one cycle below DROP at its highest slot, so that
# the slow line's drift of 100 ppm reaches DROP within the run: client 3 of egress 2 from
# lag 38 at 3 rounds and 39 at 4, client 6 of egress 3 from 32.
FAULT_SET_PAUSES = {3: {2: 8, 3: 14}, 4: {2: 21, 3: 28}}


def fillers(sim, ip, islots, ep, eslots):
    for islot, es in zip(islots, eslots):
        yield from sim.connect(ip, islot, ep, es, status=False)


def drop_fillers(sim, ep, eslots):
    for es in eslots:
        yield from sim.disconnect(ep, es, status=False)


def expect_middle(sim, ep, eslots, middles):
    got = [sim.config.egress_middle[ep][es] for es in eslots]
    if got != list(middles):
        sim.warn(f"egress {ep} slots {eslots} got middle slots {got}, not {list(middles)}")


def run_fault_sets(sim):
    """Fault ordered sets at egress lines 100 ppm fast, then 100 ppm slow, through all three planes."""
    yield from sim.power_up(clk_length=16, reg_length=4)
    start_links(sim, phases=[9, 2, 12, 5, 0, 7], ppm=[0, 0, 100, 100, 0, 0], line_phases=[1, 5, 9, 13, 3, 7])

    # Each plane has its own classifier, so clients in fault and blocks one field away
    # from a fault ordered set are placed on every plane. Filler connections without a
    # client steer the lowest free middle slot.

    # Egress 3: client 6 in fault and client 8 with near blocks, each with its first slot
    # on plane 0 and the others on plane 1 behind twelve fillers.
    yield from add_clients(sim, [(1, [8], 3, [8], 6)], kind="faults")
    yield from add_clients(sim, [(2, [2], 3, [10], 8)], kind="near")
    yield from fillers(sim, 3, range(4, 16), 3, [0, 1, 2, 3, 4, 5, 6, 7, 13, 15, 16, 17])
    yield from add_clients(sim, [(1, [9, 10], 3, [9, 14], 6)], kind="faults")
    yield from add_clients(sim, [(2, [3, 4], 3, [11, 12], 8)], kind="near")
    sim.client_streams([(1, [8, 9, 10])], "faults")
    sim.client_streams([(2, [2, 3, 4])], "near")
    expect_middle(sim, 3, [8, 9, 14, 10, 11, 12], [0, 14, 15, 1, 16, 17])

    # Egress 2: client 3 in fault and client 9 with near blocks on plane 2 (middle slots 28
    # and 29). Ingress 0 first holds 0 to 13 towards egress 1, and egress 2 holds 14 to 27:
    # 14 to 19 from ingress 5 while ingress 5 itself holds 0 to 13 there, 20 to 25 from
    # ingress 4 while ingress 4 holds 0 to 5 towards egress 4 and egress 2 holds 6 to 19,
    # and 26 and 27 from ingress 0.
    low = [10, 12, 13, 14, 15, 16, 0, 2, 3, 5, 11, 17, 18, 19]
    yield from fillers(sim, 5, range(0, 14), 2, low)
    yield from fillers(sim, 5, range(14, 20), 2, [1, 4, 6, 7, 8, 9])
    yield from drop_fillers(sim, 2, low[:6])
    yield from fillers(sim, 4, range(8, 14), 4, range(0, 6))
    yield from fillers(sim, 4, range(14, 20), 2, low[:6])
    yield from drop_fillers(sim, 2, low[6:])
    yield from fillers(sim, 0, [0, 1, 2, 3, 5, 6, 7, 8, 9, 10, 11, 13, 14, 15], 1, range(0, 14))
    yield from fillers(sim, 0, [16, 17], 2, [18, 19])
    yield from add_clients(sim, [(0, [4], 2, [5], 3)], kind="faults")
    yield from add_clients(sim, [(0, [12], 2, [11], 9)], kind="near")
    expect_middle(sim, 2, [1, 10, 18, 5, 11], [14, 20, 26, 28, 29])

    # plane 0: frames whose gaps mix idles and fault ordered sets, and clean neighbours
    for ip, islots, ep, eslots, client, kind in [(3, [2, 3], 2, [0, 17], 11, "fault_gaps"),
                                                 (4, [6, 7], 2, [2, 3], 1, "frames"),
                                                 (2, [0, 1], 0, [6, 7], 4, "frames")]:
        yield from add_clients(sim, [(ip, islots, ep, eslots, client)], kind=kind, gap=(1, 4))
    expect_middle(sim, 2, [0, 17, 2, 3], [0, 1, 6, 7])

    if not sim.eco:
        sim.clean.discard((2, 3))
        sim.clean.discard((3, 6))
    yield from sim.commit()
    yield from sim.cycles(2400)

    # At 3 rounds client 3 takes its first block at lag LOW (25), 13 cycles below client 1,
    # so no pause could lift it to DROP - 1 alone. Egress 2 runs one transfer ahead, which
    # takes it below LOW, and its insertion puts it at 38, the highest lag of its port, as
    # at 4 rounds.
    if sim.rounds == 3:
        sim.lines[2].lead(sim.n)
    yield from sim.cycles(100)
    for ep, client in [(2, 3), (3, 6), (2, 11)]:
        yield from expect_fault_counts(sim, ep, client, overflow=0, underflow=0, note="fast line")
        yield from expect_adapt(sim, ep, client, inserted=True)

    for ep, length in FAULT_SET_PAUSES[sim.rounds].items():
        sim.lines[ep].retune(-100)
        pause = sim.n + 10
        sim.lines[ep].stalls.append((pause, pause + length))
    yield from sim.cycles(600)
    for ep, client in [(2, 3), (3, 6), (2, 9), (3, 8)]:
        yield from expect_fault_counts(sim, ep, client, overflow=0, underflow=0, note="after the pause")
    yield from sim.cycles(7800)
    if sim.eco:
        for ep, client in [(2, 3), (3, 6), (2, 11)]:
            yield from expect_fault_counts(sim, ep, client, overflow=0, underflow=0, note="slow line")
            yield from expect_adapt(sim, ep, client, deleted=True)
    else:
        # one drop each: the next would take another 14 cycles of drift
        for ep, client in [(2, 3), (3, 6)]:
            yield from expect_fault_counts(sim, ep, client, overflow=1, underflow=0, note="slow line")
            op = yield from sim.read(port_base(ep) + CLIENT_ADAPT + client, f"adapt counts of {ep}.{client}")
            sim.expect(op, 0, 0xFFFF0000)
        yield from expect_fault_counts(sim, 2, 11, overflow=0, underflow=0, note="slow line")

    # Near blocks above the band from the pause on, deleted in neither revision. At 3 rounds
    # client 9 reads 10 cycles below client 3 and stays in band (lag 36), so there only
    # client 8 (planes 0 and 1) has its near blocks judged above the band.
    for ep, client in [(2, 9), (3, 8)]:
        op = yield from sim.read(port_base(ep) + CLIENT_ADAPT + client, f"adapt counts of {ep}.{client}")
        sim.expect(op, 0, 0xFFFF0000)
    for ep, client in [(2, 9), (3, 8), (2, 1), (0, 4)]:
        yield from expect_fault_counts(sim, ep, client, overflow=0, underflow=0)
    yield from sim.cycles(40)


def steer(sim, ip, ep, count, first):
    """Connections without a client between the lowest free calendar slots, expected on
    middle slots first to first + count - 1."""
    made = []
    middles = []
    for _ in range(count):
        islot = sim.config.ingress_owner[ip].index(None)
        es = sim.config.egress_owner[ep].index(None)
        _, middle = yield from sim.connect(ip, islot, ep, es, status=False)
        made.append((ep, es))
        middles.append(middle)
    if middles != list(range(first, first + count)):
        sim.warn(f"steering {ip} to {ep} got middle slots {middles}, not {first} to {first + count - 1}")
    return made


def release(sim, made):
    for ep, es in made:
        yield from sim.disconnect(ep, es, status=False)


def plane2_client(sim, ip, ep, client, middle):
    islot = sim.config.ingress_owner[ip].index(None)
    es = sim.config.egress_owner[ep].index(None)
    yield from add_clients(sim, [(ip, [islot], ep, [es], client)], kind="fault_near", clean=sim.eco)
    if sim.config.egress_middle[ep][es] != middle:
        sim.warn(f"client {ep}.{client} got middle slot {sim.config.egress_middle[ep][es]}, not {middle}")


def run_fault_plane2(sim):
    """Fault ordered sets and blocks one field away through plane 2 of every egress port, at slow lines."""
    yield from sim.power_up(clk_length=16, reg_length=4)

    # A one-slot client lands on plane 2 when middle slots 0 to 27 are busy at one of
    # its two ports. Steering connections without a client make egress port E busy on
    # 0 to 4 (from ingress 1), 14 to 19 (from ingress 0, busy on 0 to 13 towards egress
    # 0) and 20 to 27 (from the client's ingress, busy on 5 to 13 towards egress 1), and
    # are disconnected once the client is placed. Egress 0 and 1 come last, after those
    # holdings have moved to other egress ports.
    cover = yield from steer(sim, 0, 0, 14, 0)
    yield from steer(sim, 2, 1, 5, 0)
    client_cover = yield from steer(sim, 3, 1, 9, 5)
    for ep, ip, middle in [(2, 3, 28), (3, 3, 29), (4, 3, 30), (5, 4, 28)]:
        if ip == 4:
            yield from release(sim, client_cover)
            client_cover = yield from steer(sim, 4, 1, 9, 5)
        low = yield from steer(sim, 1, ep, 5, 0)
        upper = yield from steer(sim, 0, ep, 6, 14)
        top = yield from steer(sim, ip, ep, 8, 20)
        yield from plane2_client(sim, ip, ep, 2 * ep + 1, middle)
        yield from release(sim, low + upper + top)

    # egress 0, with ingress 0 busy on 0 to 13 towards egress 2
    yield from release(sim, cover)
    yield from steer(sim, 0, 2, 14, 0)
    yield from steer(sim, 1, 0, 5, 0)
    upper = yield from steer(sim, 0, 0, 6, 14)
    top = yield from steer(sim, 4, 0, 8, 20)
    yield from plane2_client(sim, 4, 0, 1, 29)
    yield from release(sim, upper + top)

    # egress 1, with ingress 5 busy on 5 to 13 towards egress 0
    yield from steer(sim, 5, 0, 9, 5)
    yield from release(sim, client_cover)
    yield from steer(sim, 0, 1, 6, 14)
    yield from steer(sim, 5, 1, 8, 20)
    yield from plane2_client(sim, 5, 1, 3, 28)

    start_links(sim, phases=[4, 11, 1, 8, 13, 6], ppm=[-30000] * PORTS, line_phases=[2, 6, 10, 0, 4, 8])
    yield from sim.cycles(100)
    yield from sim.commit()
    yield from sim.cycles(4500)
    for ep in range(PORTS):
        client = 2 * ep + 1
        if sim.eco:
            yield from expect_fault_counts(sim, ep, client, overflow=0, underflow=0, note="slow line")
            yield from expect_adapt(sim, ep, client, deleted=True)
        else:
            yield from expect_fault_counts(sim, ep, client, overflow="some", underflow=0, note="slow line")
            op = yield from sim.read(port_base(ep) + CLIENT_ADAPT + client, f"adapt counts of {ep}.{client}")
            sim.expect(op, 0, 0xFFFF0000)
    yield from sim.cycles(40)


def run_inbound(sim):
    """Inbound phase sweep over all 14 phases with jitter, stopped links and late rounds."""
    yield from sim.power_up()
    for ip in range(PORTS):
        sim.client_streams([(ip, [0, 1])], "frames")
        sim.client_streams([(ip, [18, 19])], "frames")
    deviations = [(0,), (0, 1), (0, 3, 6, 7, 4, 1), (0,), (1, 0), (0, 2, 5, 7, 3)]
    start_links(sim, phases=[0, 1, 2, 3, 4, 5], deviations=deviations,
                spacings=["even", "random", "random", "burst", "even", "random"])
    for ip in range(PORTS):
        ep = (ip + 1) % PORTS
        yield from sim.connect(ip, 0, ep, 2 * ip, 2 * ip, status=False)
        yield from sim.connect(ip, 1, ep, 2 * ip + 1, 2 * ip, status=False)
        yield from sim.connect(ip, 18, ep, 18, 19, status=False)
        yield from sim.connect(ip, 19, ep, 19, 19, status=ip == 5)
    yield from sim.commit()

    segments = [
        ([6, 7, 8, 9, 10, 11], [(0, 1), (0,), (0, 4, 7, 3), (1, 0), (0,), (0, 2, 5, 7, 3)]),
        ([12, 13, 12, 13, 12, 13], [(0,), (0, 3, 6, 7, 4, 1), (0, 1), (0, 4, 7, 3), (0,), (1, 0)]),
    ]
    for round_number in range(3):
        yield from sim.cycles(150)
        yield from clear_slips(sim)
        yield from sim.cycles(60 * CYCLES)
        yield from expect_no_slips(sim)
        if round_number == 2:
            break
        if round_number == 1:
            # an eleventh transfer, a nine-transfer round and transfers ahead of a marker
            sim.sources[0].extra = True
            sim.sources[1].short = True
            yield from sim.cycles(60)
            for k in (0, 1):
                op = yield from sim.read(port_base(k) + PORT_STATUS, f"slips of port {k} after a bad round")
                sim.expect(op, 0, 0xFFFF, "nonzero")
        phases, deviation = segments[round_number]
        for k in range(PORTS):
            sim.sources[k].stop(sim.n + 3 + 5 * k)
        yield from sim.cycles(10 * CYCLES + 30)
        for k in range(PORTS):
            sim.sources[k].start(sim.n + 2 * k, phases[k], deviation[k], ["even", "random", "burst"][k % 3],
                                 lead=3 if k == 2 else 0)
    yield from sim.cycles(40)


def check_maps(sim, ep, es, active=False):
    offset = EGRESS_MAP_ACTIVE if active else EGRESS_MAP_SHADOW
    op = yield from sim.read(port_base(ep) + offset + es, f"egress map {ep}.{es}")
    sim.expect(op, sim.config.egress_map(ep, es, active))
    middle = (sim.config.active_middle if active else sim.config.egress_middle)[ep][es]
    owner = (sim.config.active_owner if active else sim.config.egress_owner)[ep][es]
    if middle is not None:
        offset = INGRESS_MAP_ACTIVE if active else INGRESS_MAP_SHADOW
        op = yield from sim.read(port_base(owner[0]) + offset + middle, f"ingress map {owner[0]}.{middle}")
        sim.expect(op, sim.config.ingress_map(owner[0], middle, active))


def run_connect(sim):
    """Register map, refused commands, map swaps beside live clients and the commit order check."""
    yield from sim.power_up()
    start_links(sim, phases=[2, 9, 4, 11, 6, 13], spacings=["random", "even", "burst", "even", "random", "even"],
                line_phases=[4, 8, 12, 2, 6, 10])

    # register map
    op = yield from sim.read(REG_ID, "ID")
    sim.expect(op, 0x58430001)
    op = yield from sim.read(REG_CONFIG, "CONFIG")
    sim.expect(op, sim.rounds | PORTS << 8)
    yield from sim.check_status(0, "reset")
    yield from sim.write(REG_ID, 0xFFFFFFFF, "ID write")
    op = yield from sim.read(REG_ID, "ID after a write")
    sim.expect(op, 0x58430001)
    for addr in (0x1FF, 0x005, port_base(2) + 0x1F0, port_base(5) + 0x141):
        op = yield from sim.read(addr, "unmapped")
        sim.expect(op, 0)
    yield from sim.write(port_base(3) + CLIENT_SHADOW + 5, 0xFFFFFF0A, "client shadow")
    op = yield from sim.read(port_base(3) + CLIENT_SHADOW + 5, "client shadow")
    sim.expect(op, 0x10A, 0x11F)
    yield from sim.write(port_base(3) + CLIENT_SHADOW + 5, 0, "client shadow")
    yield from sim.write(port_base(3) + CLIENT_ACTIVE + 5, 0x105, "client active")
    yield from sim.write(port_base(3) + INGRESS_MAP_SHADOW + 7, 0x103, "ingress map")
    yield from sim.write(port_base(3) + EGRESS_MAP_SHADOW + 5, 0x107, "egress map")
    for offset in (CLIENT_ACTIVE + 5, INGRESS_MAP_SHADOW + 7, EGRESS_MAP_SHADOW + 5, CLIENT_SHADOW + 5):
        op = yield from sim.read(port_base(3) + offset, "read-only register after a write")
        sim.expect(op, 0)

    # live clients; X sits on middle slots 0 and 1 of egress port 0
    sim.client_streams([(5, [10]), (1, [11]), (3, [8, 9]), (0, [14]), (2, [14])], "frames")
    yield from add_clients(sim, [
        (3, [2, 3], 0, [4, 5], 9),
        (1, [10], 0, [12], 1),
        (0, [0, 1, 2, 3], 1, [0, 1, 2, 3], 3),
        (2, [5, 6], 1, [8, 9], 7),
        (5, [7], 3, [7], 2),
    ])
    yield from add_clients(sim, [(4, [0, 1], 2, [0, 1], 5), (4, [2, 3], 2, [2, 3], 6)], kind="gaps")
    yield from sim.commit()
    yield from sim.cycles(200)

    # R7: refused commands change nothing
    yield from sim.connect(0, 0, 4, 0)
    yield from sim.connect(1, 0, 1, 2)
    yield from sim.connect(5, 7, 3, 7)
    yield from sim.disconnect(4, 19)
    for word in (OP_CONNECT << 30 | 6 << 24 | 1 << 16 | 4 << 8 | 1, OP_CONNECT << 30 | 1 << 24 | 20 << 16 | 4 << 8,
                 OP_CONNECT << 30 | 1 << 24 | 1 << 16 | 4 << 8 | 20, OP_DISCONNECT << 30 | 6 << 8,
                 0 << 30 | 1 << 24 | 1 << 16 | 4 << 8 | 1, 3 << 30 | 1 << 24 | 1 << 16 | 4 << 8 | 1):
        yield from sim.write(REG_COMMAND, word, "bad command")
        yield from sim.check_status(4, "bad command")
    yield from check_maps(sim, 1, 2)
    yield from check_maps(sim, 3, 7)
    yield from check_maps(sim, 4, 0)

    # connect and disconnect of one slot before a commit
    yield from sim.connect(5, 12, 3, 12)
    yield from sim.disconnect(3, 12)
    yield from check_maps(sim, 3, 12)

    # random commands away from the live clients
    for _ in range(14):
        if sim.rng.random() < 0.6:
            yield from sim.connect(sim.rng.randrange(PORTS), sim.rng.randrange(16, 20), 4 + sim.rng.randrange(2),
                                   sim.rng.randrange(10, 20))
        else:
            yield from sim.disconnect(4 + sim.rng.randrange(2), sim.rng.randrange(10, 20))

    # one commit drops X and gives its freed middle slots to Y and Z
    yield from sim.disconnect(0, 4)
    yield from sim.disconnect(0, 5)
    yield from sim.set_client(0, 5, None)
    yield from sim.connect(5, 10, 0, 6, 11)
    yield from sim.connect(1, 11, 0, 4, 12)
    sim.clean.update({(0, 11), (0, 12)})
    sim.clean.discard((0, 9))
    yield from sim.commit(status=False)

    # commands right after the commit find every stage swapped
    yield from sim.connect(2, 15, 4, 9)
    yield from check_maps(sim, 4, 9)
    yield from check_maps(sim, 4, 9, active=True)
    yield from check_maps(sim, 0, 6, active=True)
    yield from check_maps(sim, 0, 4, active=True)
    yield from sim.check_status(0, "commit")
    yield from sim.cycles(150)

    # R12: slot 2 of egress 2 moves from client 6 to client 5
    yield from sim.set_client(2, 2, 5)
    op = yield from sim.read(port_base(2) + CLIENT_ACTIVE + 2, "client active before the swap")
    sim.expect(op, 0x106)
    yield from sim.commit()
    op = yield from sim.read(port_base(2) + CLIENT_ACTIVE + 2, "client active after the swap")
    sim.expect(op, 0x105)
    yield from sim.cycles(150)

    # refused commits: slots paired out of order, and a client from two ingress ports
    yield from sim.connect(3, 9, 5, 2, 4)
    yield from sim.connect(3, 8, 5, 3, 4)
    yield from sim.commit()
    yield from check_maps(sim, 5, 2, active=True)
    yield from sim.disconnect(5, 2)
    yield from sim.disconnect(5, 3)
    yield from sim.connect(3, 8, 5, 2)
    yield from sim.connect(3, 9, 5, 3)
    yield from sim.connect(0, 14, 5, 6, 8)
    yield from sim.connect(2, 14, 5, 7, 8)
    yield from sim.commit()
    yield from sim.set_client(5, 7, 10)
    sim.clean.update({(5, 4), (5, 8), (5, 10)})
    yield from sim.commit()
    yield from check_maps(sim, 5, 2, active=True)
    yield from sim.cycles(300)

    # counters clear on a write
    yield from sim.write(port_base(0) + CLIENT_ADAPT + 11, 0, "clear adapt counts")
    op = yield from sim.read(port_base(0) + CLIENT_ADAPT + 11, "adapt counts after a clear")
    sim.expect(op, 0)
    yield from sim.write(port_base(2) + CLIENT_FAULT + 5, 0, "clear fault counts")
    op = yield from sim.read(port_base(2) + CLIENT_FAULT + 5, "fault counts after a clear")
    sim.expect(op, 0, 0xFFFF)
    yield from clear_slips(sim, [3])
    yield from expect_no_slips(sim, [3])
    yield from sim.cycles(40)


RESET_CLIENTS = [(0, [0, 1], 2, [3, 4], 2), (3, [5], 0, [9], 7), (5, [10, 11], 4, [0, 1], 0)]


def reconnect(sim, clients=RESET_CLIENTS):
    for ip, islots, ep, eslots, client in clients:
        for islot, es in zip(islots, eslots):
            yield from sim.connect(ip, islot, ep, es, client, status=False)
        sim.clean.add((ep, client))
    yield from sim.commit(status=False)


def run_reset_core(sim):
    """Each reset alone in mid-traffic and both together, each followed by an access in its first cycle."""
    yield from sim.power_up(clk_length=16, reg_length=4)
    start_links(sim, phases=[5, 1, 8, 12, 3, 10])
    for ip, islots, ep, eslots, client in RESET_CLIENTS:
        sim.client_streams([(ip, islots)], "frames")
    yield from reconnect(sim)
    yield from sim.cycles(300)

    # register reset alone: traffic runs on
    ops = yield from sim.reg_reset(4, after=[(False, REG_ID, 0, "ID after reg reset")])
    yield from sim.idle()
    sim.expect(ops[0], 0x58430001)
    op = sim.host.submit(Access(True, port_base(5) + CLIENT_SHADOW + 19, 0x103, "write cut by reg reset"))
    yield from sim.reg_cycles(6)
    yield from sim.reg_reset(4, after=[(False, port_base(2) + CLIENT_SHADOW + 3, 0, "client after reg reset")])
    yield from sim.idle()
    yield from sim.cycles(200)

    # core reset alone at its minimum length
    ops = yield from sim.core_reset(16, after=[(False, port_base(2) + CLIENT_SHADOW + 3, 0, "client after core reset"),
                                               (False, REG_STATUS, 0, "status after core reset")])
    yield from sim.idle()
    sim.expect(ops[0], 0)
    sim.expect(ops[1], 0)
    sim.clean.clear()
    yield from reconnect(sim)
    yield from sim.cycles(250)

    # core reset while a request is held: it is carried out after the reset
    op = sim.host.submit(Access(True, port_base(4) + CLIENT_SHADOW + 7, 0x10C, "write across core reset"))
    yield from sim.reg_cycles(2)
    yield from sim.core_reset(60)
    yield from sim.idle()
    op = yield from sim.read(port_base(4) + CLIENT_SHADOW + 7, "client written across core reset")
    sim.expect(op, 0x10C)
    yield from sim.write(port_base(4) + CLIENT_SHADOW + 7, 0, "client cleared")
    sim.clean.clear()
    yield from reconnect(sim)
    yield from sim.cycles(250)

    # both together, then in either order
    for core, reg in (((0, 16), (0, 4)), ((9, 16), (0, 4)), ((0, 30), (2, 4))):
        yield from sim.cycles(sim.rng.randrange(14))
        ops = yield from sim.resets(core=core, reg=reg, after=[(False, REG_ID, 0, "ID after both resets")])
        yield from sim.idle()
        sim.expect(ops[0], 0x58430001)
        sim.clean.clear()
        yield from reconnect(sim)
        yield from sim.cycles(250)
    yield from sim.cycles(40)


def run_reset_transfer(sim):
    """Resets of either domain, and both, asserted in each cycle of a register transfer."""
    yield from sim.power_up(clk_length=16, reg_length=4)
    accesses = [
        (True, port_base(1) + CLIENT_SHADOW + 6, "partition write"),
        (False, REG_ID, "top read"),
        (True, REG_COMMAND, "refused command"),
    ]
    value = 0x100
    for offset in range(16):
        for kind in ("core", "reg", "both"):
            write, addr, note = accesses[(offset + len(kind)) % len(accesses)]
            value = 0x100 | (value + 7) % SLOTS
            data = value if addr != REG_COMMAND else OP_DISCONNECT << 30 | 3 << 8 | 17
            sim.host.submit(Access(write, addr, data, f"{note} cut at reg cycle {offset}"))
            yield from sim.reg_cycles(1 + offset)
            after = [(False, REG_STATUS if addr == REG_COMMAND else addr, 0, "access after reset")]
            yield from sim.resets(core=(0, 16) if kind != "reg" else None,
                                  reg=(0, 4) if kind != "core" else None, after=after)
            yield from sim.idle()
            yield from sim.reg_cycles(sim.rng.randrange(3))
    op = yield from sim.read(REG_ID, "ID at the end")
    sim.expect(op, 0x58430001)
    yield from sim.cycles(40)


def run_reset_random(sim):
    """Both resets from a random start, then together from random points of traffic and transfers."""
    start_links(sim, phases=[7, 2, 11, 0, 5, 9])
    yield from sim.resets(core=(0, 16), reg=(0, 4))
    for ip, islots, ep, eslots, client in RESET_CLIENTS:
        sim.client_streams([(ip, islots)], "frames")
    yield from reconnect(sim)
    yield from sim.cycles(200)
    for _ in range(3):
        sim.host.submit(Access(False, port_base(sim.rng.randrange(PORTS)) + PORT_STATUS, 0, "read cut by resets"))
        yield from sim.reg_cycles(sim.rng.randrange(1, 14))
        yield from sim.cycles(sim.rng.randrange(5))
        first = sim.rng.choice(["core", "reg", "both"])
        core = (0 if first != "reg" else 5, 16 + sim.rng.randrange(20))
        reg = (0 if first != "core" else 2, 4 + sim.rng.randrange(3))
        ops = yield from sim.resets(core=core, reg=reg, after=[(False, REG_ID, 0, "ID after resets")])
        yield from sim.idle()
        sim.expect(ops[0], 0x58430001)
        sim.clean.clear()
        yield from reconnect(sim)
        yield from sim.cycles(200)
    yield from sim.cycles(40)


# REGISTER REQUESTS ACROSS A CORE RESET
# A phase is the time from a reg_clk edge to the next clk edge, in ps. The request rises
# at an edge of a chosen phase, which fixes where the reg_clk edges fall around the core
# acknowledge. The phase steps by 54 ps every two edges, so each case takes the first
# edge whose phase lies in a bin not yet covered.

ID_VALUE = 0x58430001
RESET_CONNECT = OP_CONNECT << 30 | 2 << 24 | 3 << 16 | 4 << 8 | 5


def phase(m):
    return (CLK_FIRST - REG_FIRST - REG_PERIOD * m) % CLK_PERIOD


def phase_bins(count):
    return [(CLK_PERIOD * k // count, CLK_PERIOD * (k + 1) // count) for k in range(count)]


def at_phase(sim, bins):
    m = sim.m + 2
    while not any(low <= phase(m) < high for low, high in bins):
        m += 1
    bins.remove(next(b for b in bins if b[0] <= phase(m) < b[1]))
    yield lambda: sim.m >= m
    return phase(m)


def core_acknowledge(sim):
    yield lambda: sim.model.core_ack == 1
    return sim.n - 1


def check_handshake(sim):
    if sim.stray_acks:
        raise RuntimeError(f"{sim.name}: {sim.stray_acks} reg_ack pulses without a request")


def read_across_reset(sim, bins, reg_length=None):
    """A CONFIG read that the host holds meets a core reset sampled at the edge after its acknowledge."""
    at = yield from at_phase(sim, bins)
    both = " and the register reset" if reg_length else ""
    config = sim.host.submit(Access(False, REG_CONFIG, 0, f"CONFIG across the core reset{both}, phase {at} ps"))
    ident = sim.host.submit(Access(False, REG_ID, 0, f"ID after the core reset{both}, phase {at} ps"))
    x = yield from core_acknowledge(sim)
    leave = sim.n + 16 + 3
    yield from sim.resets(core=(0, 16), reg=(0, reg_length) if reg_length else None)
    yield from sim.idle()

    # Either acknowledge carries CONFIG: the one raised at X before the reset, or the one
    # of the request carried out again from R+3.
    sim.require(config, sim.rounds | PORTS << 8)
    sim.require(ident, ID_VALUE)

    # The front end sees the core in reset from two reg_clk edges after A+3 (by X+16)
    # to R+3, and reg_ack must not rise in between.
    if x + 16 < config.rise_clk <= leave:
        raise RuntimeError(f"{sim.name}: {config.note} acknowledged while the core was in reset")


def reads_across_reset(sim):
    """CONFIG reads held across a core reset of minimum length in every phase, then ID."""
    bins = phase_bins(16)
    while bins:
        yield from read_across_reset(sim, bins)

    # both resets, with a host that keeps its request through reg_rst_n
    sim.host.keeps_request = True
    bins = phase_bins(4)
    while bins:
        yield from read_across_reset(sim, bins, reg_length=40)
    sim.host.keeps_request = False


def write_across_reset(sim, bins, delay, release_delay):
    """A connect whose acknowledge is raised at X, with the core reset sampled at X + delay."""
    at = yield from at_phase(sim, bins)
    note = f"connect with the core reset at X+{delay}, phase {at} ps, reg_req held {release_delay} more"
    sim.host.release_delay = release_delay
    op = sim.host.submit(Access(True, REG_COMMAND, RESET_CONNECT, note))
    x = yield from core_acknowledge(sim)
    yield from sim.until(x + delay)
    leave = sim.n + 16 + 3
    yield from sim.resets(core=(0, 16))
    yield lambda: op.done
    sim.host.release_delay = 0
    sim.require(op, 0)

    # A reg_ack before R+3 is the connect made before the reset, which the reset cleared.
    # A later one is the connect carried out again after it.
    before = op.rise_clk <= leave
    if not before:
        sim.config.connect(2, 3, 4, 5)
    middle = 0                                   # the lowest, as every slot is free after the reset
    egress = yield from sim.read(port_base(4) + EGRESS_MAP_SHADOW + 5, f"egress map 4.5 after the {note}")
    sim.require(egress, sim.config.egress_map(4, 5))
    ingress = yield from sim.read(port_base(2) + INGRESS_MAP_SHADOW + middle, f"ingress map 2.0 after the {note}")
    sim.require(ingress, sim.config.ingress_map(2, middle))

    code, _ = sim.config.connect(2, 3, 4, 5)
    if before and code != 0:
        raise RuntimeError(f"{sim.name}: reconnect after the {note} would be refused")
    yield from sim.write(REG_COMMAND, RESET_CONNECT, f"reconnect after the {note}")
    status = yield from sim.read(REG_STATUS, f"status of the reconnect after the {note}")
    sim.require(status, code | sim.config.last_middle << 8, 0x3F0F)

    # free both slots for the next case
    sim.config.disconnect(4, 5)
    yield from sim.write(REG_COMMAND, OP_DISCONNECT << 30 | 4 << 8 | 5, "disconnect 4.5")
    return before


def writes_across_reset(sim):
    """Connects acknowledged just before a core reset of minimum length, each followed by a reconnect."""
    # The reset is sampled 7 edges after the core acknowledge, so reg_ack rises before the
    # front end sees the core in reset. The host drops reg_req at once or one or two
    # reg_clk cycles later.
    for release_delay, count in ((1, 8), (0, 4), (2, 4)):
        bins = phase_bins(count)
        while bins:
            before = yield from write_across_reset(sim, bins, 7, release_delay)
            if not before:
                raise RuntimeError(f"{sim.name}: connect acknowledged after the core left reset")

    # The reset sampled at the edge after the acknowledge reaches the front end before the
    # acknowledge does, so the connect is carried out again after the reset.
    bins = phase_bins(4)
    while bins:
        before = yield from write_across_reset(sim, bins, 1, 0)
        if before:
            raise RuntimeError(f"{sim.name}: connect acknowledged before the core reset reached reg_clk")


# A client write raised while the core is in reset and dropped by the host under
# reg_rst_n, which puts the address of another slot on its pins as it drops it. The core
# leaves reset so that R+3 is the first or second clk edge after the reg_clk edge that
# samples the drop, where the synchronized request still stands, so the core carries out
# the write it was given. The other slot must read 0.
ABANDON_PORT = 1
ABANDON_SLOT = 2
ABANDON_OTHER = 9
ABANDON_VALUE = 0x105


def abandoned_write(sim, edge):
    yield from sim.idle()
    start = sim.n
    sim.rst_n = 0
    sim.config.reset()
    yield from sim.cycles(4)

    address = port_base(ABANDON_PORT) + CLIENT_SHADOW + ABANDON_SLOT
    other = port_base(ABANDON_PORT) + CLIENT_SHADOW + ABANDON_OTHER
    note = f"client write abandoned with R+3 at clk edge {edge} after the drop"
    sim.host.submit(Access(True, address, ABANDON_VALUE, note))
    drop = sim.m + 3
    first_after = (REG_FIRST + REG_PERIOD * drop - CLK_FIRST) // CLK_PERIOD + 1
    release = first_after + edge - 4
    if release - start < 16:
        raise RuntimeError(f"{sim.name}: core reset of {release - start} cycles before the abandoned write")
    sim.plan.append(("epoch", start, release + 40, sim.config.table(), set(), set()))

    yield lambda: sim.m >= drop
    sim.reg_rst_n = 0
    sim.host.abandon_pins = (1, other, ABANDON_VALUE ^ 0x01F)
    yield lambda: sim.n >= release
    sim.rst_n = 1
    yield from sim.reg_cycles(40)
    sim.reg_rst_n = 1
    yield from sim.reg_cycles(2)

    written = yield from sim.read(address, f"client of {ABANDON_PORT}.{ABANDON_SLOT} after the abandoned write")
    if written.rdata != ABANDON_VALUE:
        raise RuntimeError(f"{sim.name}: the core did not take the abandoned write at R+3")
    clear = yield from sim.read(other, f"client of {ABANDON_PORT}.{ABANDON_OTHER} after the abandoned write")
    sim.require(clear, 0)


def run_reset_access(sim):
    """CONFIG reads and connects met by a core reset of minimum length, the reads also by both resets,
    and client writes abandoned under reg_rst_n as the core leaves reset."""
    yield from sim.power_up(clk_length=16, reg_length=4)
    yield from reads_across_reset(sim)
    yield from writes_across_reset(sim)
    for edge in (1, 2):
        yield from abandoned_write(sim, edge)
    check_handshake(sim)
    yield from sim.cycles(40)


# Middle slots follow from the order of the connects. Ingress 0, 2, 3 and 4 first take 0 to 13
# on their own egress ports, egress 1 then collects 14 to 27 from three of them, and the last
# six connects from ingress 2 to egress 1 find 28 to 33 free at both ends, on plane 2. No
# connect can take 39 or above: each end holds at most 19 other middle slots.
PLANE_TWO = [
    (0, range(0, 14), 2, range(0, 14)),
    (2, range(0, 14), 4, range(0, 14)),
    (3, range(0, 14), 5, range(0, 14)),
    (4, range(0, 14), 0, range(0, 14)),
    (0, range(14, 20), 1, range(0, 6)),
    (3, range(14, 20), 1, range(6, 12)),
    (4, range(14, 16), 1, range(12, 14)),
    (2, range(14, 20), 1, range(14, 20)),
    (1, range(0, 6), 0, range(14, 20)),
    (5, range(0, 6), 2, range(14, 20)),
    (1, range(6, 12), 4, range(14, 20)),
    (5, range(6, 12), 5, range(14, 20)),
    (4, range(16, 20), 3, range(0, 4)),
    (1, range(12, 20), 3, range(4, 12)),
    (5, range(12, 20), 3, range(12, 20)),
]


def split_clients(groups, sizes=(1, 2, 3, 4)):
    """Cut each connect group into clients of a few slots, with ids distinct on every egress port."""
    clients = []
    count = [0] * PORTS
    for ip, islots, ep, eslots in groups:
        islots = list(islots)
        eslots = list(eslots)
        first = 0
        while first < len(eslots):
            size = sizes[count[ep] % len(sizes)]
            client = (7 * count[ep] + 3 * ep) % SLOTS
            clients.append((ip, islots[first:first + size], ep, eslots[first:first + size], client))
            count[ep] += 1
            first += size
    return clients


def run_assign(sim):
    """Assigner tables: plane-2 middle slots, slots in use, a disconnected slot, and the client copy after a reset."""
    yield from sim.power_up(clk_length=16, reg_length=4)
    ppm = [30000, -30000, -80000, 30000, 30000, -80000]
    start_links(sim, phases=[4, 11, 2, 9, 6, 13], spacings=["even", "random", "even", "burst", "random", "even"],
                ppm=ppm, line_phases=[3, 7, 11, 1, 5, 9])

    # Every calendar slot is connected, and egress 1 reads plane 2. Ingress 4 to egress 3 and
    # ingress 0 to egress 1 carry only gap-class blocks, because some of their slots later move
    # to other clients and any part of such a stream is still a valid stream.
    clients = split_clients(PLANE_TWO)
    for ip, islots, ep, eslots, client in clients:
        kind = "gaps" if (ip, ep) in ((4, 3), (0, 1)) else "controls" if client % 2 else "frames"
        sim.client_streams([(ip, islots)], kind, gap=(1, 8))
        for index, (islot, es) in enumerate(zip(islots, eslots)):
            yield from sim.connect(ip, islot, ep, es, status=index == 0 or ep == 1)
    for ip, islots, ep, eslots, client in clients:
        for es in eslots:
            yield from sim.set_client(ep, es, client)
        # egress 2 and 5 run 8% slow, more than deletions can absorb, so their clients drop rounds
        if ep not in (2, 5):
            sim.clean.add((ep, client))
    unmark_beyond_band(sim, ppm)
    yield from sim.commit()
    yield from sim.cycles(500)

    # one egress slot and its ingress slot are freed, every other slot stays in use
    free_ip, free_islot = sim.config.egress_owner[4][19]
    yield from sim.disconnect(4, 19)
    for ip in range(PORTS):
        for islot in range(SLOTS):
            if (ip, islot) != (free_ip, free_islot):
                yield from sim.connect(ip, islot, 4, 19, status=False)
    yield from sim.check_status(1, "connects from slots in use")
    for ep in (0, 1):
        for es in range(SLOTS):
            yield from sim.connect(free_ip, free_islot, ep, es, status=False)
    yield from sim.check_status(2, "connects onto slots in use")

    # Middle slots 34 and 35 at egress 1. Each time one slot of egress 1 and one connect of
    # ingress 4 whose middle slot egress 1 already holds are released, so the two cover 0 to 33
    # (then 34) between them. Plane 2 of egress 1 then has sources 2 and 4 in its map.
    for es, ep_other, es_other, islot in ((0, 3, 3, 19), (1, 3, 2, 18)):
        yield from sim.disconnect(1, es, status=False)
        yield from sim.disconnect(ep_other, es_other, status=False)
        sim.clean.discard((ep_other, sim.config.client[ep_other][es_other]))
        yield from sim.connect(4, islot, 1, es)
    used = {sim.config.client[1][es] for es in range(SLOTS)}
    spare = min(set(range(CLIENT_IDS)) - used)
    yield from sim.set_client(1, 1, spare)
    sim.clean.add((1, spare))

    # Ingress 3 keeps middle slot 23 to egress 1 while egress 2 frees slot 0, so the connect
    # between them must pass over 23 on the ingress side alone.
    sim.clean.discard((1, sim.config.client[1][11]))
    yield from sim.disconnect(1, 11, status=False)
    yield from sim.disconnect(2, 0, status=False)
    yield from sim.connect(3, 19, 2, 0)

    # the freed slot keeps its client and sends the error block
    yield from check_maps(sim, 4, 19)
    sim.clean.discard((4, sim.config.client[4][19]))
    unmark_beyond_band(sim, ppm)
    yield from sim.commit()
    yield from check_maps(sim, 4, 19, active=True)
    yield from sim.cycles(300)

    # counts of every client id, so that a count kept for the wrong client shows
    for ep in range(PORTS):
        for client in range(CLIENT_IDS):
            yield from sim.read(port_base(ep) + CLIENT_ADAPT + client, f"adapt counts of {ep}.{client}")
    for ep in (2, 5):
        for client in range(CLIENT_IDS):
            yield from sim.read(port_base(ep) + CLIENT_FAULT + client, f"fault counts of {ep}.{client}")

    # The core reset must clear the assigner's copy of the client table. Every slot holds
    # client 7 before it, and after it slot 0 of every port is client 7 from ingress slot 19
    # ahead of lower ingress slots, which a stale copy refuses.
    for ep in range(PORTS):
        for es in range(SLOTS):
            yield from sim.set_client(ep, es, 7)
    yield from sim.core_reset(16)
    sim.clean.clear()

    # every line turns to the other side of the fabric rate
    ppm = [-30000, 30000, 30000, -30000, -30000, 30000]
    for k in range(PORTS):
        sim.lines[k].set(ppm[k], 2 * k + 1)
    for ep in range(PORTS):
        ip = (ep + 1) % PORTS
        yield from sim.connect(ip, 19, ep, 0)
        for es in range(1, 19):
            yield from sim.connect(ip, es - 1, ep, es, status=False)
        # slot 19 comes from another ingress port, unused so far for egress 0 to 4, so its
        # middle slot shows the egress busy map
        yield from sim.connect((ep + 2) % PORTS, 18, ep, 19)
    for ep in range(PORTS):
        sim.client_streams([((ep + 1) % PORTS, [19])], "frames")
        yield from sim.set_client(ep, 0, 7)
        sim.clean.add((ep, 7))
    unmark_beyond_band(sim, ppm)
    yield from sim.commit()

    # Clients spread over the calendar, each slot 1 to 18 of a port from the same ingress port.
    # They take the ids that the port had no client for before the reset, so that every id
    # adapts on every port in this run. The first holds slots 1 and 12 alone, so its blocks
    # step over ten slots of other clients and back.
    for ep in range(PORTS):
        ip = (ep + 1) % PORTS
        before = {client for _, _, port, _, client in clients if port == ep}
        ids = [c for c in range(CLIENT_IDS) if c not in before | {7, 9}]
        sim.rng.shuffle(ids)
        slots = [es for es in range(1, 19) if es not in (1, 12)]
        sim.rng.shuffle(slots)
        cuts = sorted(sim.rng.sample(range(1, 16), len(ids) - 2))
        groups = [[1, 12]] + [slots[first:last] for first, last in zip([0] + cuts, cuts + [16])]
        for client, members in zip(ids, groups):
            members = sorted(members)
            sim.client_streams([(ip, [es - 1 for es in members])], "controls" if client % 2 else "frames",
                               gap=(1, 8))
            for es in members:
                yield from sim.set_client(ep, es, client)
            sim.clean.add((ep, client))
        sim.client_streams([((ep + 2) % PORTS, [18])], "frames")
        yield from sim.set_client(ep, 19, 9)
        sim.clean.add((ep, 9))
    unmark_beyond_band(sim, ppm)
    yield from sim.commit()
    yield from sim.cycles(800)
    for ep in range(PORTS):
        for client in range(CLIENT_IDS):
            yield from sim.read(port_base(ep) + CLIENT_ADAPT + client, f"adapt counts of {ep}.{client}")


# Egress 0 takes all 20 slots from ingress 1, slot for slot, so its middle slots equal its
# calendar slots. Client 9 wraps from slot 10 back to slot 0, client 2 starts at slot 4,
# and slots 11 and 12 later leave clients 7 and 4 for client 15.
TABLE_CLIENTS = [
    ([0, 10], 9, "frames"),
    ([1, 2, 3], 5, "frames"),
    ([4, 5], 2, "frames"),
    ([6, 7, 8, 9], 6, "frames"),
    ([11, 13], 7, "gaps"),
    ([12, 14], 4, "gaps"),
    ([15, 16], 8, "frames"),
    ([17, 18, 19], 10, "frames"),
]


def run_tables(sim):
    """Slot tables and restarts: first and wrapped slots, clients losing or gaining a slot, limit, drain, reset."""
    yield from sim.power_up(clk_length=16, reg_length=4)
    start_links(sim, phases=[6, 1, 10, 3, 12, 8], spacings=["even", "random", "even", "burst", "even", "random"],
                ppm=[0, 0, 0, 80000, 0, 0], line_phases=[2, 6, 10, 0, 4, 8])

    for slots, client, kind in TABLE_CLIENTS:
        yield from add_clients(sim, [(1, slots, 0, slots, client)], kind=kind)

    # client 4 of egress 1 later gains slot 10 from ingress slot 2 of the same stream
    sim.client_streams([(5, [0, 1, 2])], "gaps")
    for islot, es in ((0, 2), (1, 3)):
        yield from sim.connect(5, islot, 1, es, 4, status=False)
    sim.clean.add((1, 4))
    yield from add_clients(sim, [(5, [5, 6], 1, [5, 6], 11)])

    # Ingress 2 first takes middle slots 0 to 9 to egress 2, so the drain client of egress 3
    # gets 10 to 12, whose blocks are available only from lag 19 to 21. Client 3 holds no
    # slot below 7.
    yield from add_clients(sim, [
        (2, [0, 1], 2, [1, 2], 13),
        (2, [3, 4, 5], 2, [8, 9, 16], 3),
        (2, [6, 7, 8, 9, 13], 2, [10, 11, 12, 13, 14], 14),
    ])
    # The line runs 8% fast, so long frames drain the client below its band and it underflows.
    yield from add_clients(sim, [(2, [10, 11, 12], 3, [0, 1, 2], 12)], frame=(30, 60), gap=(1, 1), clean=False)
    yield from sim.commit()
    yield from sim.cycles(1000)
    yield from expect_adapt(sim, 3, 12, inserted=True)
    op = yield from sim.read(port_base(3) + CLIENT_FAULT + 12, "fault counts of 3.12 after the drain")
    sim.expect(op, 0, 0xFF, "nonzero")

    # Slots 11 and 12 move to client 15, so clients 7 and 4 restart through their old slots,
    # and client 4 of egress 1 restarts through its new slot alone.
    yield from sim.set_client(0, 11, 15)
    yield from sim.set_client(0, 12, 15)
    sim.clean.add((0, 15))
    yield from sim.connect(5, 2, 1, 10, 4)
    yield from sim.commit()
    yield from sim.cycles(400)
    for ep, client in [(0, 7), (0, 4), (0, 15), (1, 4)]:
        yield from expect_fault_counts(sim, ep, client, overflow=0, underflow=0)

    # a stalled egress line drives its clients to the restart limit
    stall = sim.n + 10
    sim.lines[2].stalls.append((stall, stall + 130))
    sim.exempt(stall, stall + 260)
    for client in (13, 3, 14):
        sim.clean.discard((2, client))
    yield from sim.cycles(350)
    for client in (13, 3, 14):
        yield from expect_fault_counts(sim, 2, client, overflow="some", underflow=0, note="stalled line")

    # Every entry written before a core reset reads 0 after it. Each shadow entry has its own
    # clock gate, and the active copies load the shadow copies during the reset.
    ops = yield from sim.core_reset(16, after=[(False, port_base(0) + EGRESS_MAP_ACTIVE + 14, 0,
                                                "egress map after core reset")])
    yield from sim.idle()
    sim.expect(ops[0], 0)
    sim.clean.clear()
    entries = [(0, CLIENT_SHADOW + es) for es in range(SLOTS)] + [(0, EGRESS_MAP_SHADOW + es) for es in range(SLOTS)]
    entries += [(1, INGRESS_MAP_SHADOW + middle) for middle in range(SLOTS)]
    entries += [(0, CLIENT_ACTIVE + 14), (1, INGRESS_MAP_ACTIVE + 14)]
    for port, offset in entries:
        op = yield from sim.read(port_base(port) + offset, f"entry 0x{offset:03x} of port {port} after core reset")
        sim.expect(op, 0)
    yield from sim.cycles(40)


# Client 7 of egress 0 (line 100 ppm slow) and of egress 3 (line 100 ppm fast) holds
# slot 0 on middle slot 13 and slot 19 on middle slot 14, as fillers to egress 2 and 5
# hold middle slots 0 to 12 of ingress 1 and 4. Its first block of a round is read at
# transfer 0 and its second at transfer 9, 13 cycles later, so the second read stands 13
# cycles of lag above the first.
ADAPT_CLIENT = 7
ADAPT_SLOTS = (2, 5)
ADAPT_SPREAD = 13
ADAPT_PORTS = {"slow": (1, 0, 2), "fast": (4, 3, 5)}   # ingress, egress, fillers' egress

# LOW, HIGH and DROP in cycles of lag, and the lag from which a block of middle cycle 13
# is available
ADAPT_BAND = {3: (25, 40, 47), 4: (28, 48, 61)}
LATEST_AVAILABLE = 22

# The line starts in the phase at which the client's first read after its restart with
# a lag of LOW is the one of slot 0, so its first block of a round takes its lowest lag.
# In this run that is cycle LOW + 37, since a later start takes every read a cycle later.
ADAPT_LINE_START = {rounds: band[0] + 37 for rounds, band in ADAPT_BAND.items()}

# The drift of 100 ppm is one cycle in 10,000, so a run holds two steps of it.
DRIFT_PERIOD = 10_000


class RoundStream:
    """The two blocks of client 7 in each inbound round, set by the round number."""

    def __init__(self, kind):
        self.kind = kind

    def block(self, port, slot, seq):
        phase = seq % 4
        terminate = TERMINATE_TYPES[seq // 4 % len(TERMINATE_TYPES)]
        first = slot == ADAPT_SLOTS[0]
        if self.kind == "slow":
            # frames of seven blocks, the idle between them in the first slot
            if first:
                return IDLE if phase == 0 else tagged_data(port, slot, seq)
            if phase == 0:
                return tagged_control(TYPE_START, port, slot, seq)
            if phase == 3:
                return tagged_control(terminate, port, slot, seq)
            return tagged_data(port, slot, seq)
        # frames of eight blocks back to back, the terminate in the first slot
        if phase == 0:
            return tagged_control(terminate if first else TYPE_START, port, slot, seq)
        return tagged_data(port, slot, seq)


class CalendarLine:
    """Outbound ready, low for 4 cycles after each transfer with j = 4 is taken.

    From cycle next_odd on, one such pause in DRIFT_PERIOD cycles lasts odd cycles, and
    once holds the lengths of the next pauses."""

    def __init__(self, sim, port, start, odd):
        self.sim = sim
        self.port = port
        self.start = start
        self.odd = odd
        self.next_odd = None
        self.once = []
        self.transfer = None
        self.low_until = 0

    def step(self, n):
        if n < self.start or n < self.low_until:
            return 0
        valid, marker, _ = self.sim.previous_tx[self.port]
        if valid:
            if marker:
                self.transfer = 0
            elif self.transfer is not None:
                self.transfer += 1
            if self.transfer == 4:
                length = 4
                if self.once:
                    length = self.once.pop(0)
                elif self.next_odd is not None and n >= self.next_odd:
                    length = self.odd
                    self.next_odd += DRIFT_PERIOD
                self.low_until = n + 1 + length
        return 1

    def lift(self, cycles):
        self.once = [4 + cycles]

    def lower(self, cycles):
        self.once = [4 - min(4, cycles - 4 * k) for k in range((cycles + 3) // 4)]


# Ingress 0 slot 0 to egress 1 slot 0 lands on middle slot 0, so the block of a round is
# available from lag 9. At ready high in every cycle the client reads every 10 cycles,
# 4 cycles of lag lower each time, and below lag 9 it underflows, or inserts an idle in
# its gap.
STALL_PORTS = (0, 1)   # ingress, egress
STALL_CLIENT = 3
IDLE_PERIOD = 16

# Stalls as (lag at which the read of an idle head falls due, lag at which it is made).
# Each falls due while the head round is the current fabric round and is made above
# HIGH and below DROP, the first after a stall of DROP - 14 cycles from lag 11.
STALL_CASES = {rounds: [(11, band[2] - 3), (9, band[2] - 3), (13, band[2] - 3), (11, band[1] + 1),
                        (11, band[2] - 1), (10, band[2] - 2), (12, band[1] + 2)]
               for rounds, band in ADAPT_BAND.items()}


class SingleIdleStream:
    """Frames of fifteen blocks, one a round, with a single idle between them."""

    def block(self, port, slot, seq):
        phase = seq % IDLE_PERIOD
        if phase == 0:
            return IDLE
        if phase == 1:
            return tagged_control(TYPE_START, port, slot, seq)
        if phase == IDLE_PERIOD - 1:
            return tagged_control(TERMINATE_TYPES[seq // IDLE_PERIOD % len(TERMINATE_TYPES)], port, slot, seq)
        return tagged_data(port, slot, seq)


class StallLine:
    """Outbound ready, high in every cycle from start on but for one stall per case.

    The line follows the model's state of the client. A stall starts at the last transfer
    that the credits allow ahead of the client's read of an idle head at the case's first
    lag, so the output FIFO is full when that read falls due, and ends so that the read is
    made at the second lag. The client's reads keep the parity of their lag between
    stalls, and one cycle of ready low changes it where the next case needs the other."""

    def __init__(self, sim, port, client, start):
        self.sim = sim
        self.port = port
        self.client = client
        self.start = start
        self.cases = []
        self.low_until = 0

    def step(self, n):
        if n < self.start or n < self.low_until:
            return 0
        model = self.sim.model.ports[self.port]
        if not self.cases or model.slot_client[0] != self.client or model.credits == 0:
            return 1
        due, made = self.cases[0]
        client = model.clients[self.client]
        ahead = (SLOTS // 2 - model.transfer) % (SLOTS // 2)
        lag = n + ahead - model.e0 - CYCLES * client.head_round
        if (lag - due) % 2:
            self.low_until = n + 1
            return 0
        plane, cycle = client.stream[0]
        word = (client.head_round % self.sim.rounds) * CYCLES + cycle
        if (ahead == model.credits and lag == due and model.egress_tag[plane][word] == client.head_round
                and model.egress_block[plane][word] == IDLE):
            self.cases.pop(0)
            self.low_until = n + made - due + model.credits - 1
            return 0
        return 1


def run_adapt_span(sim):
    """Client 7 at a line 100 ppm slow, its idles at its first block of a round alone, and
    client 7 at a line 100 ppm fast, in gap at its second block of a round alone. Between
    the drift's two steps, client 3 of egress 1 deletes idles after stalls of ready."""
    low, high, drop = ADAPT_BAND[sim.rounds]
    yield from sim.power_up(clk_length=16, reg_length=4)
    lines = {}
    for kind, (ip, ep, _) in ADAPT_PORTS.items():
        sim.sources[ip].start(sim.n + 2, 0)
        sim.sources[ip].group(ADAPT_SLOTS, RoundStream(kind))
        lines[kind] = CalendarLine(sim, ep, ADAPT_LINE_START[sim.rounds], odd=5 if kind == "slow" else 3)
        sim.lines[ep] = lines[kind]

    for ip, ep, filler_ep in ADAPT_PORTS.values():
        yield from fillers(sim, ip, range(6, 19), filler_ep, range(13))
        yield from sim.connect(ip, ADAPT_SLOTS[0], ep, 0, ADAPT_CLIENT)
        yield from sim.connect(ip, ADAPT_SLOTS[1], ep, 19, ADAPT_CLIENT)
        expect_middle(sim, ep, [0, 19], [13, 14])
        sim.clean.add((ep, ADAPT_CLIENT))
    yield from sim.commit()
    adapt = {kind: port_base(ep) + CLIENT_ADAPT + ADAPT_CLIENT for kind, (_, ep, _) in ADAPT_PORTS.items()}
    for kind, address in adapt.items():
        yield from sim.write(address, 0, f"clear adapt counts of the {kind} client")

    # The client reads its first block at lag LOW and its second at LOW + 13. At the slow
    # line a pause lifts the second read to HIGH, and the first step of the drift takes it
    # above, so the pending deletion takes the next idle at slot 0. At the fast line the
    # first step takes the first read below LOW, and the pending insertion places an idle
    # after the next terminate, at slot 19.
    lines["slow"].lift(high - low - ADAPT_SPREAD)
    first_step = sim.n + 160
    for line in lines.values():
        line.next_odd = first_step
    counts = {"slow": 1 << 16, "fast": 1}
    yield from sim.until(first_step - 80)
    for kind, address in adapt.items():
        op = yield from sim.read(address, f"adapt counts of the {kind} client before the drift")
        sim.expect(op, 0)
    yield from sim.until(first_step + 120)
    for kind, address in adapt.items():
        op = yield from sim.read(address, f"adapt counts of the {kind} client after the first step")
        sim.expect(op, counts[kind])

    # A longer pause (slow) or ready kept high through cycles of its pauses (fast) takes the
    # reads of a client that has not adjusted to DROP - 1 at slot 19 or to the latest
    # availability at slot 0, so the second step of the drift would drop two rounds there
    # or leave the first block unavailable.
    lines["slow"].lift(drop - high - 2)
    lines["fast"].lower(low - 1 - LATEST_AVAILABLE)

    # Client 3 of egress 1 is connected only here, with a commit of its own, while the host
    # is otherwise idle, so it moves none of client 7's cycles or register checks.
    yield from stalled_idles(sim, first_step + DRIFT_PERIOD - 100)
    yield from sim.until(first_step + DRIFT_PERIOD + 60)
    for _, ep, _ in ADAPT_PORTS.values():
        yield from expect_fault_counts(sim, ep, ADAPT_CLIENT, overflow=0, underflow=0, note="after the second step")
    for kind, address in adapt.items():
        op = yield from sim.read(address, f"adapt counts of the {kind} client at the end")
        sim.expect(op, counts[kind])
    yield from sim.cycles(40)


def stalled_idles(sim, deadline):
    """A one-slot client at ready high in every cycle, each stall of its line held until
    the read of an idle head stands above HIGH, so the idle is deleted and the block of
    the next round is sent in its place."""
    ip, ep = STALL_PORTS
    cases = STALL_CASES[sim.rounds]
    sim.sources[ip].start(sim.n + 2, 0)
    sim.sources[ip].group([0], SingleIdleStream())
    line = StallLine(sim, ep, STALL_CLIENT, sim.n)
    sim.lines[ep] = line
    yield from sim.connect(ip, 0, ep, 0, STALL_CLIENT)
    expect_middle(sim, ep, [0], [0])
    yield from sim.commit()
    address = port_base(ep) + CLIENT_ADAPT + STALL_CLIENT
    op = yield from sim.read(address, "adapt counts of the stalled client before its stalls")
    sim.expect(op, 0, 0xFFFF0000)

    # stalls
    line.cases = list(cases)
    yield lambda: not line.cases or sim.n >= deadline
    yield from sim.until(line.low_until + 40)
    if line.cases:
        sim.warn(f"stalled client: {len(line.cases)} of {len(cases)} stalls not placed by cycle {deadline}")
    op = yield from sim.read(address, "adapt counts of the stalled client after its stalls")
    sim.expect(op, len(cases) << 16, 0xFFFF0000)
    sim.expect(op, 0, 0xFFFF, "nonzero")
    op = yield from expect_fault_counts(sim, ep, STALL_CLIENT, overflow=0, note="after its stalls")
    sim.expect(op, 0, 0xFF, "nonzero")
    if sim.n >= deadline:
        sim.warn(f"stalled client: its reads end at cycle {sim.n}, after {deadline}")


RUNS = {
    "workload": (run_workload, 1),
    "rates": (run_rates, 2),
    "fault": (run_fault, 3),
    "inbound": (run_inbound, 4),
    "connect": (run_connect, 5),
    "reset_core": (run_reset_core, 6),
    "reset_transfer": (run_reset_transfer, 7),
    "reset_random": (run_reset_random, 8),
    "assign": (run_assign, 9),
    "tables": (run_tables, 10),
    "fault_sets": (run_fault_sets, 11),
    "fault_plane2": (run_fault_plane2, 12),
    "reset_access": (run_reset_access, 13),
    "adapt_span": (run_adapt_span, 14),
}

# Runs whose outcome differs in the ECO revision, which deletes fault ordered sets. Each
# has a second set of vectors, NAME_eco, from the model of that revision.
ECO_RUNS = ("fault", "fault_sets", "fault_plane2")
ECO_SUFFIX = "_eco"


def all_runs():
    return list(RUNS) + [name + ECO_SUFFIX for name in ECO_RUNS]


def package_rounds():
    text = (ROOT / "rtl" / "xc_pkg.sv").read_text()
    return int(re.search(r"localparam\s+int\s+ROUNDS\s*=\s*(\d+)", text).group(1))


def generate(names, out, model_class, rounds):
    warnings = []
    for name in names:
        eco = name.endswith(ECO_SUFFIX) and name[:-len(ECO_SUFFIX)] in ECO_RUNS
        scenario, seed = RUNS[name[:-len(ECO_SUFFIX)] if eco else name]
        sim = Sim(name, seed, rounds, model_class, eco)
        sim.run(scenario)
        write_files(out / name, name, sim.files())
        warnings += sim.warnings
        warnings += [f"{name}: model reports {text}" for text in getattr(sim.model, "errors", [])[:20]]
        print(f"{name}: {sim.n} clk cycles, {sim.m} reg_clk cycles", flush=True)
    return warnings


def compare(left, right):
    differences = []
    comparison = filecmp.dircmp(left, right)
    stack = [comparison]
    while stack:
        entry = stack.pop()
        differences += [f"only in {entry.left}: {name}" for name in entry.left_only]
        differences += [f"only in {entry.right}: {name}" for name in entry.right_only]
        for name in entry.common_files:
            if not filecmp.cmp(Path(entry.left) / name, Path(entry.right) / name, shallow=False):
                differences.append(f"differs: {Path(entry.right) / name}")
        stack += entry.subdirs.values()
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's vector files from the reference model.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--model", type=Path, default=ROOT / "model", help="folder of xc_model.py")
    args = parser.parse_args()

    sys.path.insert(0, str(args.model))
    from xc_model import XcTopModel

    names = args.runs or all_runs()
    unknown = [name for name in names if name not in all_runs()]
    if unknown:
        parser.error(f"unknown runs: {' '.join(unknown)}")
    rounds = package_rounds()
    if args.check:
        with tempfile.TemporaryDirectory() as folder:
            fresh = Path(folder)
            generate(names, fresh, XcTopModel, rounds)
            differences = []
            for name in names:
                if not (args.out / name).is_dir():
                    differences.append(f"missing: {args.out / name}")
                    continue
                differences += compare(fresh / name, args.out / name)
            for line in differences:
                print(line)
            if differences:
                print("CHECK FAIL: tests/cases differs from the model's vectors")
                return 1
            print("CHECK PASS")
            return 0
    for name in names:
        if (args.out / name).is_dir():
            shutil.rmtree(args.out / name)
    warnings = generate(names, args.out, XcTopModel, rounds)
    for line in warnings:
        print("warning:", line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
