"""Register ring: frames, register map and reset rules of ``register_ring``.

The chip's four instances share one 8-bit ring, each with its own node. A request carries a
hop count. Every node that passes it on counts the hop down, and the node that sees hop 0
performs the access on its own registers and sends an answer frame, which the remaining
nodes pass on unchanged. The model is untimed: it gives the frames and register contents
that the RTL produces when the ring master keeps one access outstanding at a time.

Typical use::

    ring = Ring()
    back = ring.send(request_frame(OP_WRITE, hop=2, address=CFG_CTRL, data=1))
    answer = parse_frame(back[0])       # Frame(op=OP_ANSWER, ..., status=STATUS_OK, data=1)
    ring.nodes[2].cfg[CFG_CTRL]         # 1

A frame is a list of six byte values in ring order. ``RESET_RULES`` lists the outcome of
each reset case as plain data for the case generator.
"""

from dataclasses import dataclass

# FRAMES
FRAME_BYTES = 6
NODES = 4                                # instances on one ring

OP_READ = 0b01
OP_WRITE = 0b10
OP_ANSWER = 0b11

STATUS_OK = 0b00
STATUS_IN_RESET = 0b01                   # the core was in reset when the request reached it
STATUS_BUSY = 0b10                       # the node already had an access open
STATUS_UNMAPPED = 0b11                   # no such word, or a write to a read-only word

# Ring clock cycles from the first request byte at the ring master's output to the last
# answer byte at its input, with four nodes and clk at 1474.56 MHz, wherever the node is.
ACCESS_CYCLES = 20

# REGISTER MAP (word addresses)
CFG_WORDS = 16
STATUS_WORDS = 16
CFG_BASE = 0x00
STATUS_BASE = 0x10
ADDRESS_ERRORS = 0x20
ADDRESS_IDENTITY = 0x21
IDENTITY = 0x4552_4931                   # "ERI1"

CFG_CTRL = 0
CFG_CARRIER = 1
CFG_REGION = 2
CFG_DETECT0 = 3
CFG_CAND0 = 7
CFG_DEMAP0 = 10
CFG_DECODE0 = 13

# Values after a core reset, as listed in rtl/config_regs.sv.
CFG_DEFAULTS = (
    0x0000_0000,                         # CFG_CTRL: detection off, NR carrier
    0x0000_0111,                         # CFG_CARRIER: 273 PRBs, PUCCH region from PRB 0
    0x0000_0110,                         # CFG_REGION: PUCCH region up to PRB 272
    0, 0, 0, 0,                          # detector
    0x0000_7C80, 0x0000_046A, 0x0000_0002,  # candidates and reports
    0, 0x0000_E80B, 0,                   # demapper
    0, 0, 0,                             # decoders
)

WORD_MASK = 0xFFFF_FFFF


def readable(address):
    """True for the words that a read returns: 0x00 to 0x21."""
    return 0 <= address <= ADDRESS_IDENTITY


def writable(address):
    """True for the configuration words 0x00 to 0x0F and the error word 0x20."""
    return 0 <= address < CFG_BASE + CFG_WORDS or address == ADDRESS_ERRORS


@dataclass(frozen=True)
class Frame:
    """A decoded frame. ``hop`` is set for requests and ``status`` for answers."""

    op: int
    address: int
    data: int
    hop: int = None
    status: int = None


def _data_bytes(data):
    return [(data >> (8 * i)) & 0xFF for i in range(4)]


def request_frame(op, hop, address, data=0):
    """A request: {op, 2'b00, hop}, the word address, then the data, least significant byte first."""
    return [(op << 6) | (hop & 0xF), address & 0xFF] + _data_bytes(data)


def answer_frame(status, address, data=0):
    """An answer: {2'b11, status, 4'h0}, the word address, then the data, least significant byte first."""
    return [(OP_ANSWER << 6) | (status << 4), address & 0xFF] + _data_bytes(data)


def parse_frame(frame):
    """Decode six bytes. The reserved bits of byte 0 are ignored, as the nodes do."""
    if len(frame) != FRAME_BYTES:
        raise ValueError(f"a frame has {FRAME_BYTES} bytes, not {len(frame)}")
    op = frame[0] >> 6
    data = sum(byte << (8 * i) for i, byte in enumerate(frame[2:]))
    if op == OP_ANSWER:
        return Frame(op, frame[1], data, status=(frame[0] >> 4) & 0b11)
    return Frame(op, frame[1], data, hop=frame[0] & 0xF)


def is_request(frame):
    return frame[0] >> 6 in (OP_READ, OP_WRITE)


def taken(frame):
    """True if a node performs this frame itself: a read or write request with hop 0."""
    return is_request(frame) and frame[0] & 0xF == 0


def forwarded(frame):
    """The frame as a node passes it on: a request one hop nearer. Other frames are unchanged."""
    if not is_request(frame):
        return list(frame)
    return [(frame[0] & 0xF0) | ((frame[0] - 1) & 0xF)] + list(frame[1:])


class RegisterFile:
    """The core-domain registers of one instance.

    ``status`` stands for the sixteen status words that the other units drive. ``in_reset``
    marks the core reset, during which every request is answered with STATUS_IN_RESET and
    performs nothing.
    """

    def __init__(self):
        self.status = [0] * STATUS_WORDS
        self.in_reset = False
        self.reset()

    def reset(self):
        """A core reset: configuration to its defaults (detection off), error word cleared."""
        self.cfg = list(CFG_DEFAULTS)
        self.errors = 0

    def pulse(self, mask):
        """Error pulses from the units set their sticky bits."""
        if not self.in_reset:
            self.errors |= mask & WORD_MASK

    def access(self, op, address, data=0):
        """Perform one request and return (status, answer data).

        A read answers the word, a write the data it was given, also when the word is not
        writable. Any other outcome answers zero data. A write of ones to the error word
        clears those bits.
        """
        if self.in_reset:
            return STATUS_IN_RESET, 0
        data &= WORD_MASK
        if op == OP_WRITE:
            if not writable(address):
                return STATUS_UNMAPPED, data
            if address == ADDRESS_ERRORS:
                self.errors &= ~data & WORD_MASK
            else:
                self.cfg[address] = data
            return STATUS_OK, data
        if not readable(address):
            return STATUS_UNMAPPED, 0
        if address < STATUS_BASE:
            return STATUS_OK, self.cfg[address]
        if address < ADDRESS_ERRORS:
            return STATUS_OK, self.status[address - STATUS_BASE] & WORD_MASK
        if address == ADDRESS_ERRORS:
            return STATUS_OK, self.errors
        return STATUS_OK, IDENTITY


class Ring:
    """Four nodes in a ring, the ring master between the last node and the first."""

    def __init__(self, nodes=NODES):
        self.nodes = [RegisterFile() for _ in range(nodes)]

    def send(self, frame):
        """Send one frame from the ring master and return the frames that come back to it.

        A request with a hop count beyond the last node comes back with the hop count
        reduced by the number of nodes. Frames that are not requests come back unchanged.
        """
        for node in self.nodes:
            if taken(frame):
                request = parse_frame(frame)
                status, data = node.access(request.op, request.address, request.data)
                frame = answer_frame(status, request.address, data)
            else:
                frame = forwarded(frame)
        return [frame]


# RESET RULES
@dataclass(frozen=True)
class ResetRule:
    """One case of a reset of one clock domain alone.

    reset      "core" (rst_n) or "ring" (ring_rst_n)
    case       when the reset meets the access
    answer     status of the answer frame, or None when no answer comes back
    performed  True, False, or None where either can happen
    registers  what the core's registers hold afterwards
    """

    reset: str
    case: str
    answer: int
    performed: bool
    registers: str


RESET_RULES = (
    ResetRule("core", "request reaches the core while its reset is asserted",
              STATUS_IN_RESET, False, "defaults"),
    ResetRule("core", "reset asserted before the core answers (at the latest in its answer cycle)",
              STATUS_IN_RESET, False, "defaults"),
    ResetRule("core", "reset asserted after the core answered",
              STATUS_OK, True, "defaults"),
    ResetRule("core", "request reaches the core in the first cycle after its reset ends, or later",
              STATUS_OK, True, "defaults, then the write"),
    ResetRule("core", "access to another node, or a frame passing through this one",
              STATUS_OK, True, "unchanged"),
    ResetRule("ring", "reset asserted before the last byte of the request frame",
              None, False, "unchanged"),
    ResetRule("ring", "reset asserted after the request frame, before the answer has left",
              None, None, "unchanged, or the write done"),
    ResetRule("ring", "reset asserted while the answer frame is being sent (the master sees a short frame)",
              None, True, "the write done"),
    ResetRule("ring", "frame already under way on ring_in when the reset ends",
              None, False, "unchanged"),
    ResetRule("ring", "request frame whose first byte comes in the first cycle after the reset ends",
              STATUS_OK, True, "the write done"),
)
