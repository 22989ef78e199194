HEADER_DATA = 0b01
HEADER_CONTROL = 0b10

TYPE_CONTROL = 0x1E
TYPE_ORDERED_SET = 0x4B
TYPE_START = 0x78
TERMINATE_TYPES = frozenset((0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF))

CODE_IDLE = 0x00
CODE_ERROR = 0x1E

# class bits of the egress classifier
DELETABLE = 1
GAP = 2

LANE_MASK = (1 << 66) - 1


def control_block(block_type, payload_rest=0):
    return HEADER_CONTROL | block_type << 2 | payload_rest << 10


def data_block(payload):
    return HEADER_DATA | (payload & ((1 << 64) - 1)) << 2


BLOCK_IDLE = control_block(TYPE_CONTROL)
BLOCK_ERROR = control_block(TYPE_CONTROL, sum(CODE_ERROR << (7 * i) for i in range(8)))


def ordered_set(d1, d2, d3, o_code=0):
    return control_block(TYPE_ORDERED_SET, d1 | d2 << 8 | d3 << 16 | o_code << 24)


BLOCK_LOCAL_FAULT = ordered_set(0x00, 0x00, 0x01)
BLOCK_REMOTE_FAULT = ordered_set(0x00, 0x00, 0x02)


def block_class(block, eco=False):
    if block & 3 != HEADER_CONTROL:
        return 0
    block_type = (block >> 2) & 0xFF
    if block_type == TYPE_CONTROL:
        return DELETABLE | GAP if block >> 10 == 0 else 0
    if block_type == TYPE_ORDERED_SET:
        # Late revision: sequence ordered set with local or remote fault.
        if eco and (block >> 34) & 0xF == 0 and (block >> 10) & 0xFFFFFF in (0x010000, 0x020000):
            return DELETABLE | GAP
        return GAP
    if block_type in TERMINATE_TYPES:
        return GAP
    return 0
