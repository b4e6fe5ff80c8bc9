from collections import deque
from dataclasses import dataclass, field

PSN_MASK = 0xFFFFFF
STAMP_MASK = 0xFFFF
WINDOW = 16
PATHS = 256
PORTS = 4

REPLAY = 1
PROBE = 2

REQUEST_FIFO = 8
SLICE_CREDITS = 8
MERGE_ENTRIES = 8
QUEUE_ENTRIES = 512
TABLE_ENTRIES = 2048
TOP_CREDIT_LIMIT = 255
SLICE_LATENCY = 6             # ACK at edge T gives rq_valid after edge T+6
INIT_CYCLES = 128
ONLINE_DELAY = 2              # edges from reset release to rq_online high


def psn_delta(a, b):
    diff = (a - b) & PSN_MASK
    return diff - (1 << 24) if diff & 0x800000 else diff


def stamp_age(now, stamp):
    return (now - stamp) & STAMP_MASK


def shift_floor(value, shift):
    return value >> shift


def popcount(value):
    return bin(value).count("1")


def trailing_ones(value):
    count = 0
    while value & 1:
        value >>= 1
        count += 1
    return count


def highest_bit(value):
    return value.bit_length() - 1 if value else 0


# REGISTERS

SLICE_REGISTERS = {
    0x000: ("SRTT_GAIN", 3, 3),
    0x001: ("RTTVAR_GAIN", 3, 2),
    0x002: ("ECN_GAIN", 3, 4),
    0x003: ("THR_MIN", 6, 0x08),
    0x004: ("THR_MAX", 6, 0x30),
    0x005: ("THR_INIT", 6, 0x0C),
    0x006: ("THR_STEP", 6, 0x08),
    0x007: ("THR_DECAY", 6, 0x01),
    0x008: ("PROBE_MARGIN", 4, 1),
    0x009: ("REPLAY_TIMEOUT", 16, 0x1000),
    0x00A: ("ECN_LIMIT", 8, 0),
    0x010: ("SEND_OVERRUN_COUNT", 16, 0),
    0x011: ("ACK_OUTSIDE_COUNT", 16, 0),
    0x012: ("REQUEST_DROP_COUNT", 16, 0),
}

COUNTERS = ("SEND_OVERRUN_COUNT", "ACK_OUTSIDE_COUNT", "REQUEST_DROP_COUNT")
RESERVED = ("ECN_LIMIT",)


class SliceRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {name: value for name, _, value in SLICE_REGISTERS.values()}

    def __getitem__(self, name):
        return self.values[name]

    def read(self, address):
        entry = SLICE_REGISTERS.get(address & 0x1FFF)
        if entry is None:
            return 0
        return self.values[entry[0]]

    def write(self, address, data):
        entry = SLICE_REGISTERS.get(address & 0x1FFF)
        if entry is None:
            return
        name, width, _ = entry
        if name in COUNTERS:
            self.values[name] = 0
        elif name not in RESERVED:
            self.values[name] = data & ((1 << width) - 1)

    def count(self, name):
        self.values[name] = min(self.values[name] + 1, STAMP_MASK)


# REQUESTS

@dataclass(frozen=True)
class Request:
    type: int
    path: int
    psn: int
    bitmap: int
    srtt_log: int

    def pack(self):
        word = self.type
        word = (word << 8) | self.path
        word = (word << 24) | self.psn
        word = (word << 16) | self.bitmap
        return (word << 5) | self.srtt_log


@dataclass(frozen=True)
class TopRequest:
    conn: int
    port: int
    srtt_log: int
    type: int
    path: int
    psn: int
    bitmap: int

    def pack(self):
        word = self.conn
        word = (word << 2) | self.port
        word = (word << 5) | self.srtt_log
        word = (word << 2) | self.type
        word = (word << 8) | self.path
        word = (word << 24) | self.psn
        return (word << 16) | self.bitmap


# PATH STATE

@dataclass
class PathState:
    unset: bool = True
    base: int = 0
    recv: int = 0
    repl: int = 0
    hw: int = 0
    suspect: bool = False
    srtt: int = 0
    rttvar: int = 0
    min_rtt: int = STAMP_MASK
    ecn_frac: int = 0
    reorder: int = 0
    thr: int = 0


@dataclass
class AckResult:
    request: Request = None
    samples: list = field(default_factory=list)
    dropped: bool = False


# SLICE

class Slice:
    def __init__(self, lanes=16, init_cycles=INIT_CYCLES, ring_fill=0):
        if not 1 <= lanes <= 16:
            raise ValueError("LANES out of range")
        self.lanes = lanes
        self.init_cycles = init_cycles
        self.ring = [[ring_fill] * WINDOW for _ in range(PATHS)]
        self.registers = SliceRegisters()
        self.reset()

    # rst_n: the ring keeps its contents, everything else restarts
    def reset(self):
        self.registers.reset()
        self.paths = [PathState() for _ in range(PATHS)]
        self.next_send = [None] * PATHS
        self.now = 0
        self.scrub_counter = 0
        self.credits = SLICE_CREDITS
        self.outstanding = deque()
        self.edge = 0
        self.init_left = self.init_cycles
        self.lane_busy = 0
        self.accepted = (False, False, None)

    @property
    def sr_ready(self):
        return self.init_left == 0

    @property
    def ack_ready(self):
        return self.init_left == 0 and self.lane_busy == 0

    def has_room(self):
        return len(self.outstanding) < REQUEST_FIFO

    # SEND RECORDS

    def take_record(self, path, psn, stamp):
        psn &= PSN_MASK
        self.ring[path][psn % WINDOW] = stamp & STAMP_MASK
        self.next_send[path] = (psn + 1) & PSN_MASK
        self.now = stamp & STAMP_MASK

    # STEP 1

    def sent_offset(self, path, state, count):
        ns = self.next_send[path]
        if ns is None:
            return state.hw
        d = psn_delta(ns, state.base)
        if 0 <= d <= WINDOW:
            return max(state.hw, d)
        if d > WINDOW:
            if count:
                self.registers.count("SEND_OVERRUN_COUNT")
            return WINDOW
        return state.hw

    def open_path(self, path, state):
        ns = self.next_send[path]
        state.unset = False
        state.base = (ns + WINDOW - 1) & PSN_MASK
        state.recv = 0
        state.repl = 0
        state.hw = 0
        state.suspect = False
        state.srtt = 0
        state.rttvar = 0
        state.min_rtt = STAMP_MASK
        state.ecn_frac = 0
        state.reorder = 0
        state.thr = self.registers["THR_INIT"]

    # ACK EVENT

    def take_ack(self, path, base_psn, sack, ecn, stamp):
        state = self.paths[path]
        result = AckResult()
        if state.unset:
            if self.next_send[path] is not None:
                self.open_path(path, state)
            return result

        regs = self.registers
        hw_pre = self.sent_offset(path, state, count=True)

        # window check
        delta = psn_delta(base_psn & PSN_MASK, state.base)
        if delta > WINDOW:
            self.paths[path] = PathState()
            regs.count("ACK_OUTSIDE_COUNT")
            return result
        if delta < -(WINDOW - 1):
            regs.count("ACK_OUTSIDE_COUNT")
            return result

        # acknowledged offsets
        acked = 0
        for k in range(WINDOW):
            if k < delta or (0 <= k - delta <= WINDOW - 1 and sack >> (k - delta) & 1):
                acked |= 1 << k
        ack_hi = acked.bit_length()
        new = acked & ~state.recv

        # samples
        for k in range(WINDOW):
            if new >> k & 1 and not state.repl >> k & 1 and k < hw_pre:
                sent = self.ring[path][(state.base + k) % WINDOW]
                result.samples.append(stamp_age(stamp, sent))

        # reordering depth
        h_old = state.recv.bit_length() - 1
        reorder = 0
        for k in range(WINDOW):
            if new >> k & 1 and not state.repl >> k & 1 and k < h_old:
                reorder = max(reorder, h_old - k)

        # window advance
        merged = state.recv | acked
        advance = trailing_ones(merged)
        state.base = (state.base + advance) & PSN_MASK
        state.recv = merged >> advance
        state.repl = state.repl >> advance
        state.hw = max(max(hw_pre, ack_hi) - advance, 0)

        # filter
        if result.samples:
            latest = result.samples[-1]
            first = state.min_rtt == STAMP_MASK
            state.min_rtt = min([state.min_rtt] + result.samples)
            if first:
                state.srtt = latest
                state.rttvar = min(latest >> 1, 0x3FFF)
            else:
                error = latest - state.srtt
                state.srtt = state.srtt + shift_floor(error, regs["SRTT_GAIN"])
                spread = min(abs(error), 0x3FFF)
                state.rttvar = state.rttvar + shift_floor(spread - state.rttvar, regs["RTTVAR_GAIN"])
        if sack:
            marked = popcount(sack & ecn)
            fraction = min(255, (256 * marked) // popcount(sack))
            state.ecn_frac = state.ecn_frac + shift_floor(fraction - state.ecn_frac, regs["ECN_GAIN"])
        if reorder > 0:
            state.reorder = reorder

        # threshold
        whole = state.thr >> 2
        if reorder > whole:
            state.thr = min(regs["THR_MAX"], max(regs["THR_MIN"], state.thr + regs["THR_STEP"]))
        elif new:
            state.thr = min(regs["THR_MAX"], max(regs["THR_MIN"], max(state.thr - regs["THR_DECAY"], 0)))

        request, dropped = self.decide(path, state, whole, timed_out=0)
        result.request = request
        result.dropped = dropped
        return result

    # STEPS 9 AND 10

    def decide(self, path, state, whole, timed_out):
        regs = self.registers
        h = state.recv.bit_length()
        lost = 0
        for k in range(h):
            if not state.recv >> k & 1 and h - 1 - k > whole:
                lost |= 1 << k
        rmask = lost & ~(state.repl & ~timed_out)

        request = None
        if rmask:
            request = Request(REPLAY, path, state.base, rmask, highest_bit(state.srtt))
            update = dict(repl=state.repl | rmask)
        elif h > 0 and not state.suspect and h - 1 + regs["PROBE_MARGIN"] >= whole:
            holes = ((1 << h) - 1) & ~state.recv
            request = Request(PROBE, path, state.base, holes, highest_bit(state.srtt))
            update = dict(suspect=True)

        dropped = False
        if request is not None:
            if self.has_room():
                for name, value in update.items():
                    setattr(state, name, value)
                self.outstanding.append((self.edge + SLICE_LATENCY, request))
            else:
                regs.count("REQUEST_DROP_COUNT")
                request = None
                dropped = True

        if h == 0:
            state.suspect = False
        return request, dropped

    # SCRUB EVENT

    def scrub(self, path):
        state = self.paths[path]
        if state.unset:
            return AckResult()
        state.hw = self.sent_offset(path, state, count=False)
        timeout = self.registers["REPLAY_TIMEOUT"]
        timed_out = 0
        for k in range(WINDOW):
            if state.repl >> k & 1:
                sent = self.ring[path][(state.base + k) % WINDOW]
                if stamp_age(self.now, sent) > timeout:
                    timed_out |= 1 << k
        request, dropped = self.decide(path, state, state.thr >> 2, timed_out)
        return AckResult(request=request, dropped=dropped)

    # CYCLE LEVEL

    # One rising edge of clk. Arguments are what is offered in the cycle
    # before it; the result is rq_data in the cycle after it, or None.
    def clock(self, record=None, ack=None, rq_credit=False):
        took_record = record is not None and self.sr_ready
        took_ack = ack is not None and self.ack_ready
        event = None

        # an ACK or a scrub sees only records from earlier edges
        if took_ack:
            event = self.take_ack(*ack)
            self.lane_busy = -(-WINDOW // self.lanes) - 1
        elif self.ack_ready:
            event = self.scrub(self.scrub_counter)
            self.scrub_counter = (self.scrub_counter + 1) % PATHS
        elif self.lane_busy:
            self.lane_busy -= 1
        if took_record:
            self.take_record(*record)

        if self.init_left:
            self.init_left -= 1

        # credits and output
        if rq_credit:
            if self.credits >= SLICE_CREDITS:
                raise AssertionError("credit returned beyond the slice's 8")
            self.credits += 1
        output = None
        if self.outstanding and self.outstanding[0][0] <= self.edge and self.credits > 0:
            output = self.outstanding.popleft()[1]
            self.credits -= 1

        self.edge += 1
        self.accepted = (took_record, took_ack, event)
        return output

    def drain(self):
        requests = [request for _, request in self.outstanding]
        self.outstanding.clear()
        return requests


# TOP

TOP_REGISTERS = {
    0x00: "BANK_SELECT",
    0x01: "BANK0_QUEUED",
    0x02: "BANK1_QUEUED",
    0x03: "TABLE_ADDR",
    0x04: "TABLE_DATA_LO",
    0x05: "TABLE_DATA_HI",
    0x06: "CREDITS",
}


@dataclass
class QueueEntry:
    port: int
    bank: int
    request: Request


class Top:
    def __init__(self, lanes=16, init_cycles=INIT_CYCLES, ring_fill=0):
        self.slices = [Slice(lanes, init_cycles, ring_fill) for _ in range(PORTS)]
        self.table = [0] * TABLE_ENTRIES
        self._reset_top()

    # the connection table keeps its contents
    def reset(self):
        for block in self.slices:
            block.reset()
        self._reset_top()

    def _reset_top(self):
        self.merge = [deque() for _ in range(PORTS)]
        self.last_pick = PORTS - 1
        self.queue = deque()
        self.lookup = None
        self.slice_output = [None] * PORTS
        self.slice_credit = [False] * PORTS
        self.credits = 0
        self.online_in = ONLINE_DELAY
        self.rq_online = False
        self.bank_select = 0
        self.table_addr = 0
        self.table_data = 0
        self.queued = [0, 0]

    def clock(self, records=None, acks=None, rq_credit=False):
        records = records or [None] * PORTS
        acks = acks or [None] * PORTS

        # output register from the lookup of the previous edge
        output = None
        if self.lookup is not None:
            entry, conn = self.lookup
            request = entry.request
            output = TopRequest(conn, entry.port, request.srtt_log, request.type,
                                request.path, request.psn, request.bitmap)
            self.lookup = None

        # credits count only after rq_online was high for a cycle
        if rq_credit and self.rq_online:
            self.credits = min(self.credits + 1, TOP_CREDIT_LIMIT)

        # queue pop and table lookup
        if self.queue and self.credits > 0:
            entry = self.queue.popleft()
            self.queued[entry.bank] -= 1
            self.credits -= 1
            address = (entry.bank << 10) | (entry.port << 8) | entry.request.path
            self.lookup = (entry, self.table[address])

        # round-robin merge
        credit_back = [False] * PORTS
        for step in range(1, PORTS + 1):
            port = (self.last_pick + step) % PORTS
            if self.merge[port]:
                bank = self.bank_select >> port & 1
                self.queue.append(QueueEntry(port, bank, self.merge[port].popleft()))
                if len(self.queue) > QUEUE_ENTRIES:
                    raise AssertionError("replay queue overflow")
                self.queued[bank] += 1
                self.last_pick = port
                credit_back[port] = True
                break

        # merge buffers take the slices' requests
        for port in range(PORTS):
            if self.slice_output[port] is not None:
                self.merge[port].append(self.slice_output[port])
                if len(self.merge[port]) > MERGE_ENTRIES:
                    raise AssertionError("merge buffer overflow")

        # slices
        for port, block in enumerate(self.slices):
            self.slice_output[port] = block.clock(records[port], acks[port], self.slice_credit[port])
        self.slice_credit = credit_back

        if self.online_in:
            self.online_in -= 1
            self.rq_online = self.online_in == 0
        return output

    # REGISTER PORT

    def read(self, address):
        select = address >> 13 & 7
        if select < PORTS:
            return self.slices[select].registers.read(address & 0x1FFF)
        if select != 4:
            return 0
        name = TOP_REGISTERS.get(address & 0xFF)
        if name == "BANK_SELECT":
            return self.bank_select
        if name == "BANK0_QUEUED":
            return self.queued[0]
        if name == "BANK1_QUEUED":
            return self.queued[1]
        if name == "TABLE_ADDR":
            return self.table_addr
        if name == "TABLE_DATA_LO":
            return self.table_data & 0xFFFFFFFF
        if name == "TABLE_DATA_HI":
            return self.table_data >> 32
        if name == "CREDITS":
            return self.credits
        return 0

    def write(self, address, data):
        select = address >> 13 & 7
        if select < PORTS:
            self.slices[select].registers.write(address & 0x1FFF, data)
            return
        if select != 4:
            return
        name = TOP_REGISTERS.get(address & 0xFF)
        if name == "BANK_SELECT":
            self.bank_select = data & 0xF
        elif name == "TABLE_ADDR":
            self.table_addr = data & 0x7FF
            self.table_data = self.table[self.table_addr]
        elif name == "TABLE_DATA_LO":
            self.table_data = (self.table_data & ~0xFFFFFFFF) | (data & 0xFFFFFFFF)
            self.table[self.table_addr] = self.table_data
        elif name == "TABLE_DATA_HI":
            self.table_data = (self.table_data & 0xFFFFFFFF) | ((data & 0x7F) << 32)
