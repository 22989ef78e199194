import os
import re

import clock
from blocks import BLOCK_IDLE
from xc_port_model import BAND, CYCLES, MIDDLE, PLANES, SLOTS, VALID, ModelError, PortModel

PORTS = 6
ID_VALUE = 0x5843_0001
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'xc_pkg.sv')

# fabric round 0 starts this many edges after R
FIRST_ROUND = 16

# access times in clk cycles, synchronized request to core acknowledge
ACCESS_TOP = 2
ACCESS_PARTITION = 8
ACCESS_COMMAND = 16
COMMIT_CHECK = 125
COMMIT_MARGIN = 8
COMMIT_ACKNOWLEDGE = 28

# A partition register access takes effect at this edge after the synchronized
# request. Reads return the value after that edge.
PARTITION_ACCESS = 4

# edges from a top register to the partition register it drives
CFG_LAUNCH = 2
SWAP_LAUNCH = 3


def read_rounds(path=PACKAGE):
    with open(path) as package:
        text = package.read()
    match = re.search(r'localparam\s+int\s+ROUNDS\s*=\s*(\d+)\s*;', text)
    if not match:
        raise ValueError('ROUNDS not found in %s' % path)
    return int(match.group(1))


class XcTopModel:
    def __init__(self, rounds=None, band=None, eco=False, strict=False):
        self.rounds = rounds if rounds is not None else read_rounds()
        if self.rounds not in BAND:
            raise ValueError('ROUNDS must be 3 or 4, not %r' % self.rounds)
        self.band = tuple(band) if band is not None else BAND[self.rounds]
        self.eco = eco
        self.strict = strict
        self.errors = []
        self.ports = [PortModel(k, self.rounds, self.band, eco, self.record) for k in range(PORTS)]

        self.clk_count = 0
        self.reg_count = 0
        self.now_ps = 0

        # clk reset chain, None until the pin has been sampled
        self.reset_sync = [None, None]
        self.top_reset = None
        self.port_reset_drive = None
        self.port_reset = None
        self.top_in_reset = False
        self.ports_in_reset = False
        self.e0 = None
        self.port_e0 = None

        self.rx_reg = [None] * PORTS
        self.fab_out = {}
        self.selected = {}
        self.pending_action = None
        self.reset_top()

        # reg_clk front end
        self.reg_sync = [None, None]
        self.reg_front = None
        self.write_reg = 0
        self.addr_reg = 0
        self.wdata_reg = 0
        self.ack_sync = [0, 0]
        self.core_ok_sync = [0, 0]
        self.reset_front()
        self.front_known = False

    # ERRORS
    def record(self, edge, message):
        text = 'clk edge %d: %s' % (edge, message)
        self.errors.append(text)
        if self.strict:
            raise ModelError(text)

    # TOP RESET STATE
    def reset_top(self):
        self.plane_shadow = [[[0] * CYCLES for _ in range(PORTS)] for _ in range(PLANES)]
        self.plane_active = [[[0] * CYCLES for _ in range(PORTS)] for _ in range(PLANES)]
        self.ingress_busy = [0] * PORTS
        self.egress_busy = [0] * PORTS
        self.ingress_owner = [[None] * SLOTS for _ in range(PORTS)]
        self.egress_owner = [[None] * SLOTS for _ in range(PORTS)]
        self.status_code = 0
        self.last_middle = 0
        self.commits = 0
        self.swap_round = None
        self.plane_swap_edge = None

        # core half of the register port
        # The request synchronizer and read_data have no reset and keep their values.
        if not hasattr(self, 'request_sync'):
            self.request_sync = [0, 0]
            self.core_rdata = 0
        self.core_state = 'idle'
        self.core_ack = 0
        self.abandoned = False
        self.ack_edge = None
        self.access_rdata = 0
        self.access_status = None

    def reset_front(self):
        self.front_known = True
        self.request_reg = 0
        self.reg_ack = 0
        self.reg_rdata = 0

    def fabric_edge(self, fabric_round):
        return self.e0 + CYCLES * fabric_round

    # CLK EDGE
    def clk_edge(self, inp):
        x = self.clk_count
        self.now_ps = clock.clk_time(x)
        ready = inp.get('tx_ready', [0] * PORTS)

        # partitions
        port_state = self.port_reset
        if port_state == 1:
            if self.ports_in_reset:
                self.ports_in_reset = False
                self.port_e0 = self.e0
                for port in self.ports:
                    port.leave_reset(self.port_e0)
            incoming = self.selected.pop(x, None)
            outputs = []
            for k, port in enumerate(self.ports):
                write = None
                if incoming is not None:
                    write = (incoming[0], incoming[1], incoming[2][k])
                outputs.append(port.clock(x, self.rx_reg[k], ready[k], write))
            if outputs[0] is not None:
                fabric_round, cycle = divmod(x - self.port_e0, CYCLES)
                self.fab_out[x + 3] = (fabric_round, cycle, outputs)
            action = self.pending_action
            if action is not None and action[0] == x:
                self.pending_action = None
                self.partition_access(action)
        elif port_state == 0:
            if not self.ports_in_reset:
                self.ports_in_reset = True
                for port in self.ports:
                    port.reset()
            self.selected.pop(x, None)
            if self.pending_action is not None and self.pending_action[0] <= x:
                self.pending_action = None

        # column selection
        if self.plane_swap_edge == x:
            self.plane_swap_edge = None
            self.plane_active = [[list(entries) for entries in plane] for plane in self.plane_shadow]
        source = self.fab_out.pop(x, None)
        if source is not None:
            fabric_round, cycle, blocks = source
            selected = [[BLOCK_IDLE] * PLANES for _ in range(PORTS)]
            for plane in range(PLANES):
                plane_map = self.plane_active[plane]
                for output in range(PORTS):
                    entry = plane_map[output][cycle]
                    if entry & VALID:
                        selected[output][plane] = blocks[entry & 7][plane]
            self.selected[x + 3] = (fabric_round, cycle, selected)

        # top control and register port core half
        top_state = self.top_reset
        if top_state == 1:
            self.top_in_reset = False
            self.core_clock(x)
        elif top_state == 0:
            if not self.top_in_reset:
                self.top_in_reset = True
                self.enter_top_reset(x)
            # The request synchronizer has no reset, so a held request is seen at R+3.
            self.request_sync = [self.request_reg if self.front_known else 0, self.request_sync[0]]

        # reset synchronizer and pipeline
        pin = inp.get('rst_n', 1)
        if pin == 1 and self.reset_sync[0] == 0:
            self.e0 = x + FIRST_ROUND
        self.port_reset = self.port_reset_drive
        self.port_reset_drive = self.top_reset
        self.top_reset = self.reset_sync[1]
        self.reset_sync[1] = self.reset_sync[0]
        self.reset_sync[0] = pin

        # shim input registers
        rx = inp.get('rx')
        for k in range(PORTS):
            if rx is not None and rx[k][0]:
                self.rx_reg[k] = (bool(rx[k][1]), rx[k][2])
            else:
                self.rx_reg[k] = None

        self.clk_count = x + 1
        return {'tx': [port.tx() for port in self.ports]}

    def enter_top_reset(self, x):
        # Registers launched before the reset edge still reach the partitions.
        if self.pending_action is not None and self.pending_action[0] >= x + CFG_LAUNCH:
            self.pending_action = None
        if self.swap_round is not None and self.fabric_edge(self.swap_round) >= x + SWAP_LAUNCH:
            for port in self.ports:
                port.swap_round = None
        self.reset_top()

    # REGISTER PORT, CORE HALF
    def core_clock(self, x):
        request = self.request_sync[1]
        if self.core_state == 'idle':
            if request and not self.core_ack:
                self.start_access(x, x - 1)
        elif self.core_state == 'busy':
            if x == self.ack_edge:
                if self.access_status is not None:
                    self.access_status()
                self.core_rdata = self.access_rdata
                if request and not self.abandoned:
                    self.core_ack = 1
                    self.core_state = 'acked'
                else:
                    self.core_state = 'idle'
                self.abandoned = False
            elif not request:
                self.abandoned = True
        elif not request:
            self.core_ack = 0
            self.core_state = 'idle'
        self.request_sync = [self.request_reg if self.front_known else 0, self.request_sync[0]]

    def start_access(self, x, request_edge):
        address = self.addr_reg & 0xFFF
        write = self.write_reg
        value = self.wdata_reg & 0xFFFF_FFFF
        self.core_state = 'busy'
        self.access_rdata = 0
        self.access_status = None
        self.ack_edge = request_edge + ACCESS_TOP
        window = address >> 9
        if 1 <= window <= PORTS:
            self.ack_edge = request_edge + ACCESS_PARTITION
            self.pending_action = (request_edge + PARTITION_ACCESS, window - 1, address & 0x1FF, write, value)
        elif window == 0 and write and address == 0x002:
            self.ack_edge = request_edge + ACCESS_COMMAND
            self.status_code = self.command(value)
        elif window == 0 and write and address == 0x003:
            self.start_commit(request_edge)
        elif window == 0 and not write:
            self.access_rdata = self.read_top(address)

    def partition_access(self, action):
        _, port_index, offset, write, value = action
        port = self.ports[port_index]
        if write:
            port.write_register(offset, value)
        else:
            self.access_rdata = port.read_register(offset)

    def read_top(self, address):
        if address == 0x000:
            return ID_VALUE
        if address == 0x001:
            return self.rounds | PORTS << 8
        if address == 0x004:
            return self.status_code | self.last_middle << 8 | self.commits << 16
        return 0

    # ASSIGNER
    def command(self, value):
        operation = value >> 30 & 3
        ingress_port = value >> 24 & 7
        ingress_slot = value >> 16 & 0x1F
        egress_port = value >> 8 & 7
        egress_slot = value & 0x1F

        if operation == 1:
            if ingress_port >= PORTS or ingress_slot >= SLOTS or egress_port >= PORTS or egress_slot >= SLOTS:
                return 4
            if self.ingress_owner[ingress_port][ingress_slot] is not None:
                return 1
            if self.egress_owner[egress_port][egress_slot] is not None:
                return 2
            free = ~(self.ingress_busy[ingress_port] | self.egress_busy[egress_port]) & ((1 << MIDDLE) - 1)
            middle = (free & -free).bit_length() - 1
            plane, cycle = divmod(middle, CYCLES)
            self.ingress_busy[ingress_port] |= 1 << middle
            self.egress_busy[egress_port] |= 1 << middle
            self.ingress_owner[ingress_port][ingress_slot] = (egress_port, egress_slot)
            self.egress_owner[egress_port][egress_slot] = (ingress_port, ingress_slot, middle)
            self.ports[ingress_port].write_ingress_map(middle, VALID | ingress_slot)
            self.plane_shadow[plane][egress_port][cycle] = VALID | ingress_port
            self.ports[egress_port].write_egress_map(egress_slot, VALID | middle)
            self.last_middle = middle
            return 0

        if operation == 2:
            if egress_port >= PORTS or egress_slot >= SLOTS:
                return 4
            owner = self.egress_owner[egress_port][egress_slot]
            if owner is None:
                return 3
            ingress_port, ingress_slot, middle = owner
            plane, cycle = divmod(middle, CYCLES)
            self.ingress_busy[ingress_port] &= ~(1 << middle)
            self.egress_busy[egress_port] &= ~(1 << middle)
            self.ingress_owner[ingress_port][ingress_slot] = None
            self.egress_owner[egress_port][egress_slot] = None
            self.ports[ingress_port].write_ingress_map(middle, 0)
            self.plane_shadow[plane][egress_port][cycle] = 0
            self.ports[egress_port].write_egress_map(egress_slot, 0)
            return 0

        return 4

    # COMMIT
    def client_order_ok(self):
        for egress_port in range(PORTS):
            shadow = self.ports[egress_port].client_shadow
            previous = {}
            for slot in range(SLOTS):
                owner = self.egress_owner[egress_port][slot]
                entry = shadow[slot]
                if owner is None or not entry & VALID:
                    continue
                client = entry & 0x1F
                source = (owner[0], owner[1])
                if client in previous:
                    last = previous[client]
                    if last[0] != source[0] or source[1] <= last[1]:
                        return False
                previous[client] = source
        return True

    def start_commit(self, request_edge):
        check_end = request_edge + COMMIT_CHECK
        if not self.client_order_ok():
            self.ack_edge = check_end + 1
            self.access_status = self.refuse_commit
            return
        earliest = check_end + COMMIT_MARGIN
        swap_round = max(0, -(-(earliest - self.e0) // CYCLES))
        self.swap_round = swap_round
        swap_edge = self.fabric_edge(swap_round)
        self.plane_swap_edge = swap_edge + 3
        self.ack_edge = swap_edge + COMMIT_ACKNOWLEDGE
        self.access_status = self.accept_commit
        for port in self.ports:
            port.swap_round = swap_round

    def refuse_commit(self):
        self.status_code = 5

    def accept_commit(self):
        self.status_code = 0
        self.commits = (self.commits + 1) & 0xFFFF
        self.swap_round = None

    # REG_CLK EDGE
    def reg_edge(self, inp):
        self.now_ps = clock.reg_time(self.reg_count)
        state = self.reg_front
        request_open = self.request_reg
        if state == 1:
            held = 1 if inp.get('reg_req') else 0
            take = request_open and self.ack_sync[1] and self.core_ok_sync[1]
            if take:
                self.reg_rdata = self.core_rdata
            elif not (self.reg_ack and held):
                self.reg_rdata = 0
            self.request_reg = 1 if held and not self.reg_ack and not take \
                and (request_open or not self.ack_sync[1]) else 0
            self.reg_ack = 1 if held and (self.reg_ack or take) else 0
        elif state == 0:
            self.reset_front()

        # held request, loaded while no request is open
        if not request_open:
            self.write_reg = 1 if inp.get('reg_write') else 0
            self.addr_reg = inp.get('reg_addr', 0)
            self.wdata_reg = inp.get('reg_wdata', 0)

        # synchronizers into reg_clk
        self.ack_sync = [self.core_ack, self.ack_sync[0]]
        self.core_ok_sync = [1 if self.top_reset == 1 else 0, self.core_ok_sync[0]]

        pin = inp.get('reg_rst_n', 1)
        self.reg_front = self.reg_sync[1]
        self.reg_sync[1] = self.reg_sync[0]
        self.reg_sync[0] = pin

        self.reg_count += 1
        if not self.front_known:
            return {'reg_ack': None, 'reg_rdata': None}
        if self.reg_ack:
            return {'reg_ack': 1, 'reg_rdata': self.reg_rdata}
        return {'reg_ack': 0, 'reg_rdata': None}
