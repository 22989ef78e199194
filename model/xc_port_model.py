from collections import deque

from blocks import BLOCK_ERROR, BLOCK_IDLE, DELETABLE, GAP, block_class

CYCLES = 14
SLOTS = 20
CLIENTS = 20
PLANES = 3
MIDDLE = PLANES * CYCLES
WORDS = 64
FIFO_DEPTH = 4
VALID = 0x100

# LOW, HIGH, DROP, LIMIT in cycles of lag
BAND = {3: (25, 40, 47, 61), 4: (28, 48, 61, 75)}

# cycles from an inbound round start to the earliest read boundary
ALIGN_OFFSET = {3: 15, 4: 22}

# a block written at W is available to a decision at W + 3, so at lag t + 9
AVAILABLE = 9

# pending adjustment of a client
NONE = 0
DELETION = 1
INSERTION = 2


class ModelError(Exception):
    pass


class Client:
    __slots__ = ('stream', 'head_round', 'head_index', 'gap', 'pending',
                 'inserted', 'deleted', 'underflows', 'overflows')

    def __init__(self):
        self.stream = []
        self.head_round = 0
        self.head_index = 0
        self.gap = True
        self.pending = NONE
        self.inserted = 0
        self.deleted = 0
        self.underflows = 0
        self.overflows = 0


class PortModel:
    def __init__(self, index, rounds, band, eco, report):
        self.index = index
        self.rounds = rounds
        self.round_modulo = 4 * rounds
        self.low, self.high, self.drop, self.limit = band
        self.align_offset = ALIGN_OFFSET[rounds]
        self.eco = eco
        self.report = report
        self.e0 = 0

        # macro payloads have no reset
        self.ingress_block = [[0] * WORDS for _ in range(2)]
        self.egress_block = [[0] * WORDS for _ in range(PLANES)]
        self.egress_class = [[0] * WORDS for _ in range(PLANES)]
        self.reset()
        self.known = False

    # RESET
    def reset(self):
        self.known = True

        # words written since reset, tagged with the round that wrote them
        self.ingress_tag = [[None] * WORDS for _ in range(2)]
        self.egress_tag = [[None] * WORDS for _ in range(PLANES)]

        self.client_shadow = [0] * SLOTS
        self.client_active = [0] * SLOTS
        self.ingress_shadow = [0] * MIDDLE
        self.ingress_active = [0] * MIDDLE
        self.egress_shadow = [0] * SLOTS
        self.egress_active = [0] * SLOTS
        self.written = [False] * SLOTS
        self.swap_round = None

        # inbound tracking
        self.started = False
        self.inbound_round = 0
        self.inbound_count = 0
        self.position = 0
        self.ring_round = [0] * self.rounds
        self.ring_complete = [False] * self.rounds
        self.aligned = False
        self.boundary = 0
        self.expected = 0
        self.expected_count = 0
        self.read_round = None
        self.read_count = None
        self.slips = 0

        # egress adaptation
        self.clients = [Client() for _ in range(CLIENTS)]
        self.slot_client = [-1] * SLOTS
        self.live = []
        self.limit_edge = None
        self.heads_moved = False
        self.credits = FIFO_DEPTH
        self.fifo = deque()
        self.issued = None
        self.transfer = 0

    def leave_reset(self, e0):
        self.e0 = e0

    # OUTPUTS
    def tx(self):
        if not self.known:
            return (None, None, None)
        if self.fifo:
            marker, data = self.fifo[0]
            return (1, marker, data)
        return (0, None, None)

    # ONE CLK EDGE
    def clock(self, x, transfer, ready, incoming):
        rounds = self.rounds

        # egress write of this edge, for the read checks
        write_word = -1
        if incoming is not None:
            write_round, write_cycle, write_blocks = incoming
            write_word = (write_round % rounds) * CYCLES + write_cycle

        # inbound write of this edge
        inbound_word = -1
        marker = False
        position = None
        if transfer is not None:
            marker, lanes = transfer
            if marker:
                position = 0
                ring = ((self.inbound_round + 1) % self.round_modulo) % rounds
            elif self.started:
                position = min(self.position + 1, 10)
                ring = self.inbound_round % rounds
            if position is not None and position < 10:
                inbound_word = ring * 10 + position

        # fabric round boundary, ingress read
        aligned_before = self.aligned
        fab_out = None
        swap_now = False
        if x >= self.e0:
            fabric_round, cycle = divmod(x - self.e0, CYCLES)
            if cycle == 0:
                if self.swap_round == fabric_round:
                    swap_now = True
                    self.ingress_active = list(self.ingress_shadow)
                self.check_boundary(fabric_round)
            fab_out = self.ingress_read(x, cycle, inbound_word)

        # inbound tracking and ingress write
        if position is not None:
            if marker:
                self.inbound_round = (self.inbound_round + 1) % self.round_modulo
                self.inbound_count += 1
                self.started = True
                ring = self.inbound_round % rounds
                self.ring_round[ring] = self.inbound_round
                self.ring_complete[ring] = False
                if not aligned_before:
                    start = x - 1
                    self.aligned = True
                    self.boundary = -(-(start + self.align_offset - self.e0) // CYCLES)
                    self.expected = self.inbound_round
                    self.expected_count = self.inbound_count
            else:
                ring = self.inbound_round % rounds
            self.position = position
            if position < 10:
                word = ring * 10 + position
                self.ingress_block[0][word] = lanes & ((1 << 66) - 1)
                self.ingress_block[1][word] = lanes >> 66
                self.ingress_tag[0][word] = self.inbound_count
                self.ingress_tag[1][word] = self.inbound_count
                if position == 9:
                    self.ring_complete[ring] = True
            else:
                self.ring_complete[ring] = False

        # egress adaptation
        restarting = None
        if self.limit_edge is not None and x >= self.limit_edge:
            restarting = self.limit_restarts(x)
        issue = None
        if self.credits > 0:
            marker_out = self.transfer == 0
            data = self.decide(x, 2 * self.transfer, write_word, restarting)
            data |= self.decide(x, 2 * self.transfer + 1, write_word, restarting) << 66
            issue = (1 if marker_out else 0, data)
            self.transfer = self.transfer + 1 if self.transfer < 9 else 0
        if restarting:
            first_round = (x - self.e0) // CYCLES + 1
            for client_index in restarting:
                self.restart(self.clients[client_index], first_round)
        if swap_now:
            self.swap_egress(fabric_round)
        if self.heads_moved:
            self.update_limit_edge()

        # egress write, header and class flops with it
        if incoming is not None:
            for plane in range(PLANES):
                block = write_blocks[plane]
                self.egress_block[plane][write_word] = block
                self.egress_class[plane][write_word] = block_class(block, self.eco)
                self.egress_tag[plane][write_word] = write_round

        # output FIFO and credits
        pop = 1 if (self.fifo and ready) else 0
        if pop:
            self.fifo.popleft()
        if self.issued is not None:
            self.fifo.append(self.issued)
        self.issued = issue
        self.credits += pop - (1 if issue is not None else 0)
        return fab_out

    # INGRESS
    def check_boundary(self, fabric_round):
        if self.aligned:
            if fabric_round < self.boundary:
                self.read_round = None
                return
            ring = self.expected % self.rounds
            if self.ring_round[ring] == self.expected and self.ring_complete[ring]:
                self.read_round = self.expected
                self.read_count = self.expected_count
                self.expected = (self.expected + 1) % self.round_modulo
                self.expected_count += 1
                return
            self.aligned = False
        self.read_round = None
        if self.slips < 0xFFFF:
            self.slips += 1

    def ingress_read(self, x, cycle, inbound_word):
        out = [BLOCK_IDLE, BLOCK_IDLE, BLOCK_IDLE]
        read_round = self.read_round
        for plane in range(PLANES):
            entry = self.ingress_active[CYCLES * plane + cycle]
            if not entry & VALID:
                continue
            if read_round is None:
                out[plane] = BLOCK_ERROR
                continue
            slot = entry & 0x1F
            bank = slot & 1
            word = (read_round % self.rounds) * 10 + (slot >> 1)
            tag = self.ingress_tag[bank][word]
            if word == inbound_word:
                self.report(x, 'port %d ingress bank %d word %d read in the cycle it is written'
                            % (self.index, bank, word))
            elif tag is None:
                self.report(x, 'port %d ingress bank %d word %d read but never written since reset'
                            % (self.index, bank, word))
            elif tag != self.read_count:
                self.report(x, 'port %d ingress bank %d word %d holds inbound round %d, read for %d'
                            % (self.index, bank, word, tag, self.read_count))
            out[plane] = self.ingress_block[bank][word]
        return out

    # EGRESS
    def limit_restarts(self, x):
        base = x - self.e0 - self.limit
        restarting = []
        for client_index in self.live:
            client = self.clients[client_index]
            if CYCLES * client.head_round <= base:
                restarting.append(client_index)
                if client.overflows < 0xFF:
                    client.overflows += 1
        return restarting

    def restart(self, client, first_round):
        client.head_round = first_round
        client.head_index = 0
        client.gap = True
        client.pending = NONE
        self.heads_moved = True

    def update_limit_edge(self):
        self.heads_moved = False
        if self.live:
            oldest = min(self.clients[c].head_round for c in self.live)
            self.limit_edge = self.e0 + CYCLES * oldest + self.limit
        else:
            self.limit_edge = None

    def egress_read(self, x, plane, word, fabric_round, write_word, what):
        tag = self.egress_tag[plane][word]
        if word == write_word:
            self.report(x, 'port %d egress plane %d word %d %s in the cycle it is written'
                        % (self.index, plane, word, what))
        elif tag is None:
            self.report(x, 'port %d egress plane %d word %d %s but never written since reset'
                        % (self.index, plane, word, what))
        elif tag != fabric_round:
            self.report(x, 'port %d egress plane %d word %d holds round %d, %s for round %d'
                        % (self.index, plane, word, tag, what, fabric_round))

    def decide(self, x, slot, write_word, restarting):
        client_index = self.slot_client[slot]
        if client_index < 0:
            return BLOCK_ERROR
        if restarting and client_index in restarting:
            return BLOCK_ERROR
        client = self.clients[client_index]
        stream = client.stream
        head_round = client.head_round
        index = client.head_index
        lag = x - self.e0 - CYCLES * head_round

        # drop the rest of the head round and the round after it
        if lag >= self.drop:
            client.head_round = head_round + 2
            client.head_index = 0
            client.pending = NONE
            self.heads_moved = True
            if client.overflows < 0xFF:
                client.overflows += 1
            return BLOCK_ERROR

        # head not yet written
        plane, cycle = stream[index]
        if lag < cycle + AVAILABLE:
            if client.gap:
                self.insert(client)
                return BLOCK_IDLE
            # The head stays, as after an insertion, so nothing is left pending.
            if client.underflows < 0xFF:
                client.underflows += 1
            client.pending = NONE
            return BLOCK_ERROR

        word = (head_round % self.rounds) * CYCLES + cycle

        # delete above the band, or for a deletion still pending
        if lag > self.high or client.pending == DELETION:
            self.egress_read(x, plane, word, head_round, write_word, 'class read')
            if self.egress_class[plane][word] & DELETABLE:
                if index + 1 < len(stream):
                    next_round, next_index, next_lag = head_round, index + 1, lag
                else:
                    next_round, next_index, next_lag = head_round + 1, 0, lag - CYCLES
                next_plane, next_cycle = stream[next_index]
                if next_lag >= next_cycle + AVAILABLE:
                    if client.deleted < 0xFFFF:
                        client.deleted += 1
                    client.pending = NONE
                    self.advance(client, next_round, next_index)
                    next_word = (next_round % self.rounds) * CYCLES + next_cycle
                    return self.send(x, client, next_plane, next_word, next_round, write_word)

        # insert below the band, or for an insertion still pending
        if client.gap and (lag < self.low or client.pending == INSERTION):
            self.insert(client)
            return BLOCK_IDLE

        self.hold(client, lag)
        self.advance(client, head_round, index)
        return self.send(x, client, plane, word, head_round, write_word)

    def insert(self, client):
        if client.inserted < 0xFFFF:
            client.inserted += 1
        client.pending = NONE

    # A lag outside the band that this decision could not correct waits for the
    # client's next deletable block or gap, wherever it falls in the round.
    def hold(self, client, lag):
        if lag > self.high:
            client.pending = DELETION
        elif lag < self.low:
            client.pending = INSERTION

    def advance(self, client, fabric_round, index):
        if index + 1 < len(client.stream):
            client.head_round = fabric_round
            client.head_index = index + 1
        else:
            client.head_round = fabric_round + 1
            client.head_index = 0
            self.heads_moved = True

    def send(self, x, client, plane, word, fabric_round, write_word):
        self.egress_read(x, plane, word, fabric_round, write_word, 'read')
        client.gap = bool(self.egress_class[plane][word] & GAP)
        return self.egress_block[plane][word]

    def swap_egress(self, fabric_round):
        restarts = set()
        for slot in range(SLOTS):
            if self.written[slot]:
                for entry in (self.client_active[slot], self.client_shadow[slot]):
                    if entry & VALID and entry & 0x1F < CLIENTS:
                        restarts.add(entry & 0x1F)
        self.client_active = list(self.client_shadow)
        self.egress_active = list(self.egress_shadow)
        self.written = [False] * SLOTS
        self.swap_round = None

        # client streams in ascending slot order
        streams = [[] for _ in range(CLIENTS)]
        for slot in range(SLOTS):
            entry = self.client_active[slot]
            middle = self.egress_active[slot]
            client_index = entry & 0x1F
            if entry & VALID and client_index < CLIENTS and middle & VALID:
                self.slot_client[slot] = client_index
                streams[client_index].append(divmod(middle & 0x3F, CYCLES))
            else:
                self.slot_client[slot] = -1
        for client_index in range(CLIENTS):
            self.clients[client_index].stream = streams[client_index]
        self.live = [c for c in range(CLIENTS) if streams[c]]
        for client_index in restarts:
            self.restart(self.clients[client_index], fabric_round)
        self.heads_moved = True

    # REGISTERS
    def read_register(self, offset):
        if offset < 0x20:
            return self.client_shadow[offset] if offset < SLOTS else 0
        if offset < 0x40:
            return self.client_active[offset - 0x20] if offset - 0x20 < SLOTS else 0
        if offset < 0x80:
            return self.ingress_shadow[offset - 0x40] if offset - 0x40 < MIDDLE else 0
        if offset < 0xC0:
            return self.ingress_active[offset - 0x80] if offset - 0x80 < MIDDLE else 0
        if offset < 0xE0:
            return self.egress_shadow[offset - 0xC0] if offset - 0xC0 < SLOTS else 0
        if offset < 0x100:
            return self.egress_active[offset - 0xE0] if offset - 0xE0 < SLOTS else 0
        if 0x100 <= offset < 0x100 + CLIENTS:
            client = self.clients[offset - 0x100]
            return client.inserted | client.deleted << 16
        if 0x120 <= offset < 0x120 + CLIENTS:
            client = self.clients[offset - 0x120]
            return client.underflows | client.overflows << 8
        if offset == 0x140:
            return self.slips | (1 << 16 if self.aligned else 0)
        return 0

    def write_register(self, offset, value):
        if offset < SLOTS:
            self.client_shadow[offset] = value & 0x11F
            self.written[offset] = True
        elif 0x100 <= offset < 0x100 + CLIENTS:
            client = self.clients[offset - 0x100]
            client.inserted = 0
            client.deleted = 0
        elif 0x120 <= offset < 0x120 + CLIENTS:
            client = self.clients[offset - 0x120]
            client.underflows = 0
            client.overflows = 0
        elif offset == 0x140:
            self.slips = 0

    def write_ingress_map(self, middle, value):
        self.ingress_shadow[middle] = value

    def write_egress_map(self, slot, value):
        self.egress_shadow[slot] = value
        self.written[slot] = True
