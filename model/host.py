from collections import deque


class RegisterHost:
    """Four-phase host: pins for reg_clk edge m are chosen from the outputs after edge m - 1."""

    def __init__(self):
        self.queue = deque()
        self.state = 'idle'
        self.current = None
        self.pins = {'reg_req': 0, 'reg_write': 0, 'reg_addr': 0, 'reg_wdata': 0}
        self.completed = []

    def read(self, address, done=None):
        self.queue.append((0, address, 0, done))

    def write(self, address, value, done=None):
        self.queue.append((1, address, value, done))

    def idle(self):
        return self.state == 'idle' and not self.queue

    def next_pins(self, edge):
        if self.state == 'idle' and self.queue:
            write, address, value, done = self.queue.popleft()
            self.current = [write, address, value, done, edge, None]
            self.pins = {'reg_req': 1, 'reg_write': write, 'reg_addr': address, 'reg_wdata': value}
            self.state = 'request'
        return self.pins

    def observe(self, edge, out):
        if self.state == 'request' and out['reg_ack'] == 1:
            self.current[5] = edge
            write, address, value, done, start, end = self.current
            result = (write, address, value, out['reg_rdata'], start, end)
            self.completed.append(result)
            if done is not None:
                done(result)
            self.pins = dict(self.pins, reg_req=0)
            self.state = 'release'
        elif self.state == 'release' and out['reg_ack'] == 0:
            self.state = 'idle'
