import argparse
import random
import sys
import time

import clock
from blocks import (BLOCK_ERROR, BLOCK_IDLE, BLOCK_LOCAL_FAULT, BLOCK_REMOTE_FAULT, DELETABLE, GAP, TYPE_ORDERED_SET,
                    TYPE_START, block_class, control_block, data_block, ordered_set)
from host import RegisterHost
from xc_model import XcTopModel

PORTS = 6
CYCLES = 14
TRANSIT_BOUND = {3: 94, 4: 115}

COMMAND = 0x002
COMMIT = 0x003
STATUS = 0x004


def partition(port, offset):
    return 0x200 * (port + 1) + offset


def connect(ingress_port, ingress_slot, egress_port, egress_slot):
    return 1 << 30 | ingress_port << 24 | ingress_slot << 16 | egress_port << 8 | egress_slot


def disconnect(egress_port, egress_slot):
    return 2 << 30 | egress_port << 8 | egress_slot


class CheckFailed(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CheckFailed(message)


# CLIENT STREAMS
class ClientSource:
    def __init__(self, client, seed):
        self.client = client
        self.random = random.Random(seed)
        self.sequence = 0
        self.pending = []
        self.sent = []

    def tagged(self, kind):
        self.sequence += 1
        tag = self.client << 40 | self.sequence
        if kind == 'start':
            return control_block(TYPE_START, tag)
        if kind == 'terminate':
            return control_block(0x87, tag)
        return data_block(tag)

    def next_block(self, edge):
        if not self.pending:
            self.pending.append(self.tagged('start'))
            for _ in range(self.random.randint(1, 12)):
                self.pending.append(self.tagged('data'))
            self.pending.append(self.tagged('terminate'))
            self.pending.extend([BLOCK_IDLE] * self.random.randint(2, 5))
        block = self.pending.pop(0)
        self.sent.append((block, edge))
        return block


class InboundShim:
    """One round of ten back-to-back transfers every 14 cycles from edge `first`."""

    def __init__(self, first, slot_sources):
        self.first = first
        self.slot_sources = slot_sources
        self.stops = []

    def transfer(self, edge):
        if edge < self.first:
            return (0, 0, 0)
        for begin, end in self.stops:
            if begin <= edge < end:
                return (0, 0, 0)
        position = (edge - self.first) % CYCLES
        if position >= 10:
            return (0, 0, 0)
        lanes = 0
        for lane in range(2):
            source = self.slot_sources.get(2 * position + lane)
            block = source.next_block(edge) if source else BLOCK_IDLE
            lanes |= block << (66 * lane)
        return (1, 1 if position == 0 else 0, lanes)


class ReadyPattern:
    def __init__(self, ppm):
        self.rate = 10 / 14 * (1 + ppm * 1e-6)
        self.level = 0.0

    def next(self):
        self.level += self.rate
        if self.level >= 1.0:
            self.level -= 1.0
            return 1
        return 0


class CalendarReady:
    """Low for 4 cycles after each transfer with j = 4; one pause in `period` cycles lasts `odd`."""

    def __init__(self, bench, port, odd, period):
        self.bench = bench
        self.port = port
        self.odd = odd
        self.period = period
        self.edge = 0
        self.next_odd = period
        self.low_until = 0
        self.position = None

    def next(self):
        edge = self.edge
        self.edge += 1
        if edge < self.low_until:
            return 0
        valid, marker, _ = self.bench.last_tx[self.port]
        if valid:
            if marker:
                self.position = 0
            elif self.position is not None:
                self.position += 1
            if self.position == 4:
                length = 4
                if edge >= self.next_odd:
                    length = self.odd
                    self.next_odd += self.period
                self.low_until = edge + 1 + length
        return 1


class OutboundMonitor:
    def __init__(self, slot_clients):
        self.slot_clients = slot_clients
        self.position = None
        self.received = {client: [] for client in set(slot_clients.values())}
        self.transfers = 0

    def transfer(self, edge, marker, data):
        if marker:
            check(self.position in (None, 0), 'tx_round out of calendar order at edge %d' % edge)
            self.position = 0
        if self.position is None:
            return
        check(self.position != 0 or marker, 'tx_round missing at edge %d' % edge)
        self.transfers += 1
        for lane in range(2):
            client = self.slot_clients.get(2 * self.position + lane)
            if client is not None:
                self.received[client].append(((data >> (66 * lane)) & ((1 << 66) - 1), edge))
        self.position = (self.position + 1) % 10


# BENCH
class Bench:
    def __init__(self, model, reset_edges=20):
        self.model = model
        self.host = RegisterHost()
        self.edges = clock.edges()
        self.reset_edges = reset_edges
        self.shims = {}
        self.ready = {}
        self.monitors = {}
        self.last_tx = [(0, None, None)] * PORTS
        self.clk = 0
        self.reg_reset_edges = 4
        self.rst_n_low = []
        self.reg_rst_n_low = []
        self.tx_log = None
        self.reg_log = None
        self.rx_forced_off = {}

    def run(self, clk_edges):
        target = self.clk + clk_edges
        model = self.model
        while self.clk < target:
            kind, index, _ = next(self.edges)
            if kind == 'reg':
                pins = dict(self.host.next_pins(index))
                pins['reg_rst_n'] = 0 if index < self.reg_reset_edges else 1
                for begin, end in self.reg_rst_n_low:
                    if begin <= index < end:
                        pins['reg_rst_n'] = 0
                request = model.request_reg
                out = model.reg_edge(pins)
                if self.reg_log is not None:
                    self.reg_log[index] = (pins['reg_req'], out['reg_ack'], model.request_reg and not request)
                self.host.observe(index, out)
                continue
            edge = index
            rx = [self.shims[k].transfer(edge) if k in self.shims else (0, 0, 0) for k in range(PORTS)]
            ready = [self.ready[k].next() if k in self.ready else 1 for k in range(PORTS)]
            rst_n = 0 if edge < self.reset_edges else 1
            for begin, end in self.rst_n_low:
                if begin <= edge < end:
                    rst_n = 0
            for k in range(PORTS):
                valid, marker, data = self.last_tx[k]
                if valid and ready[k] and k in self.monitors:
                    self.monitors[k].transfer(edge, marker, data)
            out = model.clk_edge({'rst_n': rst_n, 'rx': rx, 'tx_ready': ready})
            self.last_tx = out['tx']
            if self.tx_log is not None:
                self.tx_log.append(tuple(tx[0] for tx in out['tx']))
            self.clk = edge + 1

    def access(self, accesses, limit=20000):
        results = []
        for write, address, value in accesses:
            if write:
                self.host.write(address, value, results.append)
            else:
                self.host.read(address, results.append)
        spent = 0
        while not self.host.idle() or self.host.state != 'idle':
            self.run(10)
            spent += 10
            check(spent < limit, 'register access did not complete')
        return results


def configure(bench, connections, clients, removals=()):
    """connections: (ingress port, ingress slot, egress port, egress slot); clients: {(port, slot): client}."""
    accesses = [(1, partition(port, slot), 0x100 | client) for (port, slot), client in clients.items()]
    for connection in connections:
        accesses.append((1, COMMAND, connect(*connection)))
        accesses.append((0, STATUS, 0))
    for port, slot in removals:
        accesses.append((1, COMMAND, disconnect(port, slot)))
        accesses.append((0, STATUS, 0))
    accesses.append((1, COMMIT, 0))
    accesses.append((0, STATUS, 0))
    results = bench.access(accesses)
    for result in results:
        if result[1] == STATUS:
            check(result[3] & 0xF == 0, 'status code %d after configuration' % (result[3] & 0xF))
    return results


# STREAM CHECKS
def check_stream(name, source, received, rounds, allow_errors=False):
    sent_index = {}
    for index, (block, edge) in enumerate(source.sent):
        if block != BLOCK_IDLE:
            sent_index[block] = (index, edge)
    expected = None
    previous = None
    worst = 0
    errors = 0
    matched = 0
    for block, edge in received:
        if block == BLOCK_ERROR:
            errors += 1
            previous = None
            continue
        if block == BLOCK_IDLE:
            if previous is not None:
                check(block_class(previous) & GAP, '%s: idle at edge %d after a block outside a gap' % (name, edge))
            continue
        check(block in sent_index, '%s: unknown block %x at edge %d' % (name, block, edge))
        index, sent_edge = sent_index[block]
        if expected is not None:
            skipped = [b for b, _ in source.sent[expected:index] if b != BLOCK_IDLE]
            check(index >= expected, '%s: block at edge %d repeated or out of order' % (name, edge))
            check(not skipped, '%s: %d blocks lost before edge %d' % (name, len(skipped), edge))
        expected = index + 1
        worst = max(worst, edge - sent_edge)
        previous = block
        matched += 1
    check(matched > 0, '%s: no block arrived' % name)
    check(worst <= TRANSIT_BOUND[rounds], '%s: transit %d above %d' % (name, worst, TRANSIT_BOUND[rounds]))
    if not allow_errors:
        check(errors == 0, '%s: %d error blocks after the first block' % (name, errors))
    return matched, worst, errors


def trim_start(received):
    """Drop what the egress sent before the first block of the stream (restart idles)."""
    for index, (block, _) in enumerate(received):
        if block not in (BLOCK_IDLE, BLOCK_ERROR):
            return received[index:]
    return []


# SCENARIOS
def case_commands(options):
    model = XcTopModel(rounds=options.rounds, band=options.band, strict=True)
    bench = Bench(model)
    bench.run(200)
    bench.reg_log = {}
    results = bench.access([
        (0, 0x000, 0),
        (0, 0x001, 0),
        (1, COMMAND, connect(0, 3, 1, 5)),
        (0, STATUS, 0),
        (1, COMMAND, connect(0, 3, 2, 5)),
        (0, STATUS, 0),
        (1, COMMAND, connect(2, 4, 1, 5)),
        (0, STATUS, 0),
        (1, COMMAND, disconnect(3, 7)),
        (0, STATUS, 0),
        (1, COMMAND, 3 << 30),
        (0, STATUS, 0),
        (1, COMMAND, connect(0, 4, 1, 2)),
        (0, STATUS, 0),
        (1, partition(1, 5), 0x107),
        (1, partition(1, 2), 0x107),
        (1, COMMIT, 0),
        (0, STATUS, 0),
        (1, partition(1, 2), 0x108),
        (1, COMMIT, 0),
        (0, STATUS, 0),
        (0, partition(1, 0x0E5), 0),
        (0, partition(1, 0x0E2), 0),
        (0, partition(0, 0x080 + 1), 0),
        (0, partition(1, 0x025), 0),
    ])
    data = [r[3] for r in results]
    check(data[0] == 0x5843_0001, 'ID reads %x' % data[0])
    check(data[1] == (options.rounds | 6 << 8), 'CONFIG reads %x' % data[1])
    check(data[3] & 0x3F0F == 0, 'first connect status %x' % data[3])
    check(data[5] & 0xF == 1, 'connect onto a used ingress slot gives %d' % (data[5] & 0xF))
    check(data[7] & 0xF == 2, 'connect onto a used egress slot gives %d' % (data[7] & 0xF))
    check(data[9] & 0xF == 3, 'disconnect of an unused slot gives %d' % (data[9] & 0xF))
    check(data[11] & 0xF == 4, 'unknown op gives %d' % (data[11] & 0xF))
    check(data[13] & 0x3F0F == 0x100, 'second connect status %x' % data[13])
    check(data[17] & 0xF == 5, 'out-of-order client gives %d' % (data[17] & 0xF))
    check(data[20] & 0xF == 0 and data[20] >> 16 == 1, 'commit status %x' % data[20])
    check(data[21] == 0x100, 'EGRESS_MAP_ACTIVE[5] reads %x' % data[21])
    check(data[22] == 0x101, 'EGRESS_MAP_ACTIVE[2] reads %x' % data[22])
    check(data[23] == 0x104, 'INGRESS_MAP_ACTIVE[1] reads %x' % data[23])
    check(data[24] == 0x107, 'CLIENT_ACTIVE[5] reads %x' % data[24])

    # Round trips in reg_clk edges, from the edge that raises the front end's request to the
    # first with reg_ack high. A request waits for the previous acknowledge to fall first.
    latency = {}
    waits = set()
    for write, address, _, _, start, end in results:
        raised = [edge for edge in range(start, end + 1) if bench.reg_log[edge][2]]
        check(len(raised) == 1, 'request raised at edges %s for the access from edge %d' % (raised, start))
        waits.add(raised[0] - start)
        check(all(bench.reg_log[edge][1] == 0 for edge in range(start, end)), 'reg_ack high before edge %d' % end)
        check(bench.reg_log[end + 1] == (0, 0, False), 'reg_ack still high at edge %d with reg_req low' % (end + 1))
        kind = 'command' if address == COMMAND else 'partition' if address >= 0x200 else 'top'
        if write and address == COMMIT:
            continue
        latency.setdefault(kind, set()).add(end - raised[0])
    expected = {'top': {3}, 'partition': {4}, 'command': {6}}
    check(latency == expected, 'round trips %s, expected %s' % (latency, expected))
    return ('status codes, maps, round trips (top 3, partition 4, command 6 reg_clk edges), reg_ack low at'
            ' the first edge with reg_req low, request raised %s edges after reg_req' % sorted(waits))


def traffic_case(options, phase, ppm=0, cycles=3000, stop=None, eco=False):
    model = XcTopModel(rounds=options.rounds, band=options.band, eco=eco, strict=True)
    bench = Bench(model)

    # client 7: ingress port 0 slots 0 and 1 to egress port 1 slots 2 and 9 (middle slots 13 and 14)
    # client 3: ingress port 2 slot 6 to egress port 1 slot 5
    sources = {7: ClientSource(7, 100 + phase), 3: ClientSource(3, 200 + phase)}
    bench.shims[0] = InboundShim(60 + phase, {0: sources[7], 1: sources[7]})
    bench.shims[2] = InboundShim(60 + (phase + 5) % CYCLES, {6: sources[3]})
    bench.ready[1] = ReadyPattern(ppm)
    bench.monitors[1] = OutboundMonitor({2: 7, 9: 7, 5: 3})
    if stop is not None:
        bench.shims[0].stops.append(stop)

    bench.run(200)
    fillers = [(0, 7 + k, 3, k) for k in range(13)]
    configure(bench, fillers + [(0, 0, 1, 2), (0, 1, 1, 9), (2, 6, 1, 5)], {(1, 2): 7, (1, 9): 7, (1, 5): 3},
              [(3, k) for k in range(13)])
    start = bench.clk
    bench.run(cycles)

    results = bench.access([(0, partition(1, 0x100 + 7), 0), (0, partition(1, 0x120 + 7), 0),
                            (0, partition(1, 0x100 + 3), 0), (0, partition(0, 0x140), 0),
                            (0, partition(1, 0x0C0 + 2), 0), (0, partition(1, 0x0C0 + 9), 0)])
    adapt7, fault7, adapt3, port_status, middle2, middle9 = [r[3] for r in results]
    check(middle2 == 0x100 | 13 and middle9 == 0x100 | 14, 'middle slots %x %x' % (middle2, middle9))
    summary = []
    for client in (7, 3):
        received = trim_start(bench.monitors[1].received[client])
        matched, worst, errors = check_stream('client %d' % client, sources[client], received,
                                              options.rounds, allow_errors=stop is not None)
        summary.append('client %d: %d blocks, transit %d' % (client, matched, worst))
    check(not model.errors, model.errors[:3])
    return adapt7, fault7, adapt3, port_status, start, summary


def case_phases(options):
    lines = []
    for phase in range(CYCLES):
        adapt7, fault7, adapt3, port_status, start, summary = traffic_case(options, phase, cycles=1500)
        check(fault7 == 0, 'phase %d: underflow or overflow counted (%x)' % (phase, fault7))
        check(port_status & 1 << 16, 'phase %d: port 0 not aligned' % phase)
        lines.append('phase %2d: %s, slips %d' % (phase, '; '.join(summary), port_status & 0xFFFF))
    return '\n    '.join(lines)


def case_stopped(options):
    stop_begin = 1700 + 60
    adapt7, fault7, adapt3, port_status, start, summary = traffic_case(
        options, 4, cycles=2500, stop=(stop_begin, stop_begin + 10 * CYCLES))
    slips = port_status & 0xFFFF
    check(slips >= 10, 'only %d slips after a 10-round stop' % slips)
    check(port_status & 1 << 16, 'port 0 did not realign')
    return '%s, slips %d' % ('; '.join(summary), slips)


def case_rates(options):
    lines = []
    for ppm in (10000, -10000):
        adapt7, fault7, adapt3, port_status, start, summary = traffic_case(options, 9, ppm=ppm, cycles=12000)
        inserted, deleted = adapt7 & 0xFFFF, adapt7 >> 16
        check(fault7 == 0, 'ready %+d ppm: underflow or overflow counted (%x)' % (ppm, fault7))

        # client 7 has two slots a round, so the line takes this many blocks more or less
        drift = 2 * 12000 / CYCLES * abs(ppm) * 1e-6
        if ppm > 0:
            check(inserted >= 0.8 * drift and deleted == 0,
                  'ready %+d ppm: %d inserted, %d deleted for a drift of %.0f' % (ppm, inserted, deleted, drift))
        else:
            check(deleted >= 0.8 * drift and inserted < 12,
                  'ready %+d ppm: %d inserted, %d deleted for a drift of %.0f' % (ppm, inserted, deleted, drift))
        lines.append('ready %+d ppm: client 7 inserted %d deleted %d; %s'
                     % (ppm, inserted, deleted, '; '.join(summary)))
    return '\n    '.join(lines)


def fault_case(options, eco):
    model = XcTopModel(rounds=options.rounds, band=options.band, eco=eco, strict=True)
    bench = Bench(model)

    # client 4 sends only local fault ordered sets, client 3 beside it is clean
    class FaultSource(ClientSource):
        def next_block(self, edge):
            self.sent.append((BLOCK_LOCAL_FAULT, edge))
            return BLOCK_LOCAL_FAULT

    fault = FaultSource(4, 0)
    clean = ClientSource(3, 1)
    bench.shims[2] = InboundShim(63, {6: clean, 8: fault})
    bench.ready[1] = ReadyPattern(-10000)
    bench.monitors[1] = OutboundMonitor({5: 3, 11: 4})
    bench.run(200)
    configure(bench, [(2, 6, 1, 5), (2, 8, 1, 11)], {(1, 5): 3, (1, 11): 4})
    bench.run(6000)
    results = bench.access([(0, partition(1, 0x100 + 4), 0), (0, partition(1, 0x120 + 4), 0),
                            (0, partition(1, 0x120 + 3), 0)])
    adapt4, fault4, fault3 = [r[3] for r in results]
    matched, worst, errors = check_stream('client 3', clean, trim_start(bench.monitors[1].received[3]),
                                          options.rounds)
    check(fault3 == 0, 'clean client counted faults %x' % fault3)
    check(not model.errors, model.errors[:3])
    return adapt4 >> 16, fault4 >> 8


def case_fault(options):
    deleted, overflows = fault_case(options, eco=False)
    check(overflows > 0 and deleted == 0, 'base revision: %d deleted, %d overflows' % (deleted, overflows))
    eco_deleted, eco_overflows = fault_case(options, eco=True)
    check(eco_overflows == 0 and eco_deleted > 0,
          'late revision: %d deleted, %d overflows' % (eco_deleted, eco_overflows))
    return ('base revision %d overflows, late revision %d deleted and no overflow'
            % (overflows, eco_deleted))


# Client 7 holds egress slots 0 and 19 on middle slots 13 and 14, so its first block of a
# round is read 13 cycles of lag below its second. Its idles (slow line) or its gaps (fast
# line) come at one of the two blocks alone, and only the pending adjustment reaches them.
class RoundSource(ClientSource):
    def __init__(self, client, pattern):
        super().__init__(client, 0)
        self.pattern = pattern

    def next_block(self, edge):
        kind = self.pattern[len(self.sent) % len(self.pattern)]
        block = BLOCK_IDLE if kind == 'idle' else self.tagged(kind)
        self.sent.append((block, edge))
        return block


def pending_case(options, slow, cycles=6000):
    model = XcTopModel(rounds=options.rounds, band=options.band, strict=True)
    bench = Bench(model)
    if slow:
        pattern = ['idle', 'start'] + ['data'] * 5 + ['terminate']
    else:
        pattern = ['terminate', 'start'] + ['data'] * 6
    source = RoundSource(7, pattern)
    bench.shims[0] = InboundShim(60, {0: source, 1: source})
    bench.ready[1] = CalendarReady(bench, 1, odd=5 if slow else 3, period=100)
    bench.monitors[1] = OutboundMonitor({0: 7, 19: 7})
    bench.run(200)
    fillers = [(0, 7 + k, 3, k) for k in range(13)]
    configure(bench, fillers + [(0, 0, 1, 0), (0, 1, 1, 19)], {(1, 0): 7, (1, 19): 7},
              [(3, k) for k in range(13)])
    start = bench.clk
    bench.run(cycles)
    results = bench.access([(0, partition(1, 0x100 + 7), 0), (0, partition(1, 0x120 + 7), 0)])
    adapt7, fault7 = [r[3] for r in results]
    matched, worst, errors = check_stream('client 7', source, trim_start(bench.monitors[1].received[7]),
                                          options.rounds)
    check(not model.errors, model.errors[:3])
    inserted, deleted = adapt7 & 0xFFFF, adapt7 >> 16
    name = 'slow' if slow else 'fast'
    check(fault7 == 0, '%s line: underflow or overflow counted (%x)' % (name, fault7))

    # Two slots a round at a line 1% off. The lag may first cross the whole band, whose
    # width in blocks is (HIGH - LOW) x 2 / 14, before the first adjustment.
    drift = 2 * (bench.clk - start) / CYCLES * 0.01
    low, high = model.band[:2]
    made = deleted if slow else inserted
    check(made >= drift - (high - low) * 2 / CYCLES - 1, '%s line: %d inserted, %d deleted for a drift of %.1f blocks'
          % (name, inserted, deleted, drift))
    return '%s line: %d inserted, %d deleted, %d blocks, transit %d' % (name, inserted, deleted, matched, worst)


def case_pending(options):
    return '; '.join(pending_case(options, slow) for slow in (True, False))


def case_classes(options):
    # fault ordered sets, with payload bits 63:36 set, which the rule does not examine
    faults = [BLOCK_LOCAL_FAULT, BLOCK_REMOTE_FAULT, BLOCK_LOCAL_FAULT | 0xFFFFFFF << 38]
    near = [ordered_set(0, 0, 0x01, 0x1), ordered_set(0, 0, 0x02, 0x8), ordered_set(0x01, 0, 0x01),
            ordered_set(0, 0x80, 0x02), ordered_set(0, 0, 0x03), ordered_set(0, 0, 0x00), ordered_set(0, 0, 0x82),
            control_block(0x4A, 0x01 << 16), control_block(0xCB, 0x02 << 16),
            data_block(TYPE_ORDERED_SET | 0x01 << 24)]
    for block in faults:
        check(block_class(block) == GAP, 'base revision: fault set %017x is %d' % (block, block_class(block)))
        check(block_class(block, eco=True) == DELETABLE | GAP,
              'ECO revision: fault set %017x is %d' % (block, block_class(block, eco=True)))
    for block in near:
        for eco in (False, True):
            check(not block_class(block, eco) & DELETABLE, 'block %017x deletable (eco %s)' % (block, eco))
            check(block_class(block, eco) == block_class(block), 'block %017x changes class' % block)
    check(block_class(BLOCK_IDLE) == block_class(BLOCK_IDLE, eco=True) == DELETABLE | GAP, 'idle class')
    return '%d fault sets deletable in the ECO revision only, %d near blocks in neither' % (len(faults), len(near))


def case_stalled(options):
    model = XcTopModel(rounds=options.rounds, band=options.band, strict=True)
    bench = Bench(model)
    source = ClientSource(3, 5)
    bench.shims[2] = InboundShim(63, {6: source})
    bench.monitors[1] = OutboundMonitor({5: 3})
    bench.run(200)
    configure(bench, [(2, 6, 1, 5)], {(1, 5): 3})
    bench.run(600)

    # hold tx_ready low for 400 cycles
    stall = ReadyPattern(0)
    stall.rate = 0.0
    bench.ready[1] = stall
    bench.run(400)
    del bench.ready[1]
    bench.run(600)
    results = bench.access([(0, partition(1, 0x120 + 3), 0)])
    overflows = results[0][3] >> 8
    limit = model.band[3]
    check(overflows >= 400 // (limit + 14), 'only %d restarts by LIMIT in a 400-cycle stall' % overflows)
    check(not model.errors, model.errors[:3])
    return '%d restarts by LIMIT, no read of an unwritten word' % overflows


def case_resets(options):
    model = XcTopModel(rounds=options.rounds, band=options.band, strict=True)
    bench = Bench(model)
    source = ClientSource(3, 9)
    bench.shims[2] = InboundShim(63, {6: source})
    bench.ready[1] = ReadyPattern(0)
    bench.run(200)
    configure(bench, [(2, 6, 1, 5)], {(1, 5): 3})
    bench.run(500)

    # core reset of 16 cycles in mid-traffic
    begin = bench.clk + 3
    bench.rst_n_low.append((begin, begin + 16))
    bench.tx_log = []
    log_start = bench.clk
    bench.run(60)
    valid = [entry[1] for entry in bench.tx_log]
    low = [log_start + i for i, v in enumerate(valid) if v == 0]
    check(valid[begin + 4 - log_start] == 1, 'tx_valid fell before edge A+5')
    check(low[0] == begin + 5, 'tx_valid low from edge %d, A+5 is %d' % (low[0], begin + 5))
    first_high = min(e for e in range(begin + 5, log_start + 60) if valid[e - log_start])
    release = begin + 16
    check(first_high == release + 6, 'tx_valid high again after edge %d, R+6 is %d' % (first_high, release + 6))
    results = bench.access([(0, 0x000, 0), (0, partition(1, 0x020 + 5), 0)])
    check(results[0][3] == 0x5843_0001 and results[1][3] == 0, 'reads after core reset %s' % results)

    # register reset during a command, then a read in the first cycle after it
    bench.host.write(COMMAND, connect(2, 6, 1, 5))
    bench.run(12)
    reg_edge = bench.host.current[4] + 1
    bench.reg_rst_n_low.append((reg_edge, reg_edge + 4))
    while bench.host.state != 'release':
        bench.run(1)
    results = bench.access([(0, 0x000, 0)])
    check(results[0][3] == 0x5843_0001, 'read after register reset returned %s' % results)
    check(not model.errors, model.errors[:3])
    return ('tx_valid low from A+5 and back after R+6, reads answered after each reset'
            ' (first read after the register reset took %d reg_clk edges)' % (results[0][5] - results[0][4]))


def case_speed(options):
    model = XcTopModel(rounds=options.rounds, band=options.band)
    bench = Bench(model)
    bench.run(200)
    connections = []
    clients = {}
    for port in range(PORTS):
        for slot in range(20):
            connections.append((port, slot, (port + 1) % PORTS, slot))
            clients[((port + 1) % PORTS, slot)] = slot
    configure(bench, connections, clients)
    for port in range(PORTS):
        bench.shims[port] = InboundShim(bench.clk + port, {s: ClientSource(s, s) for s in range(20)})
        bench.ready[port] = ReadyPattern(100)
    began = time.perf_counter()
    bench.run(5000)
    rate = 5000 / (time.perf_counter() - began)
    check(not model.errors, model.errors[:3])
    return '%.0f clk edges per second with 120 connections' % rate


CASES = [('commands', case_commands), ('phases', case_phases), ('stopped link', case_stopped),
         ('ready at +-1%', case_rates), ('pending adjustment', case_pending), ('faulted client', case_fault),
         ('fault classes', case_classes), ('stalled line', case_stalled), ('resets', case_resets),
         ('speed', case_speed)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rounds', type=int, default=None)
    parser.add_argument('--band', default=None, help='LOW,HIGH,DROP,LIMIT in place of the specified constants')
    options = parser.parse_args()
    if options.rounds is None:
        options.rounds = XcTopModel().rounds
    if options.band is not None:
        options.band = tuple(int(value) for value in options.band.split(','))

    failures = 0
    for name, case in CASES:
        try:
            text = case(options)
            print('PASS %s: %s' % (name, text))
        except Exception as error:
            failures += 1
            print('FAIL %s: %s: %s' % (name, type(error).__name__, error))
    print('selftest %s' % ('failed' if failures else 'passed'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
