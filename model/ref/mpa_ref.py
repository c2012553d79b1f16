# MPA slice reference model

import copy

MASK32 = 0xFFFFFFFF
WINDOW_BYTES = 65536
MIN_ULPDU = 14
MAX_ULPDU = 4088
MARKER_SPACING = 512
BEAT_BYTES = 64

# event codes
FPDU_GOOD = 1
FPDU_BAD = 2
DROP_DUPLICATE = 3
DROP_WINDOW = 4
DROP_THIRD_HOLE = 5
DROP_NOT_DELINEABLE = 6
DROP_PENDING_FULL = 7
DROP_NOT_SETUP = 8
DROP_MISALIGNED = 9
TRIMMED = 10
CONN_ERROR_MARKER = 11
CONN_ERROR_LENGTH = 12

EVENT_NAMES = {
    FPDU_GOOD: "FPDU_GOOD", FPDU_BAD: "FPDU_BAD", DROP_DUPLICATE: "DROP_DUPLICATE",
    DROP_WINDOW: "DROP_WINDOW", DROP_THIRD_HOLE: "DROP_THIRD_HOLE",
    DROP_NOT_DELINEABLE: "DROP_NOT_DELINEABLE", DROP_PENDING_FULL: "DROP_PENDING_FULL",
    DROP_NOT_SETUP: "DROP_NOT_SETUP", DROP_MISALIGNED: "DROP_MISALIGNED",
    TRIMMED: "TRIMMED", CONN_ERROR_MARKER: "CONN_ERROR_MARKER",
    CONN_ERROR_LENGTH: "CONN_ERROR_LENGTH",
}

# beat status
STATUS_NONE = 0
STATUS_GOOD = 1
STATUS_BAD = 2
STATUS_EVENT = 3


# Raised, with no state changed, for a table state that the specification's rules cannot reach,
# so that the case generator can leave that segment out.
class Ambiguous(Exception):
    pass


# CRC32c, reflected polynomial 0x82F63B78 (0x1EDC6F41 bit-reversed)
def _make_crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ (0x82F63B78 if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = _make_crc_table()


def crc32c_register(register, data):
    """Advance the CRC register over data (no initial value, no final XOR)."""
    for byte in data:
        register = (register >> 8) ^ CRC_TABLE[(register ^ byte) & 0xFF]
    return register


def crc32c(data):
    """Standard CRC32c: initial 0xFFFFFFFF, final XOR 0xFFFFFFFF."""
    return crc32c_register(0xFFFFFFFF, data) ^ 0xFFFFFFFF


def crc_field(data):
    """CRC field of an FPDU whose bytes up to the field are data, least significant byte first."""
    return crc32c(data).to_bytes(4, "little")


def _gf2_multiply(a, b):
    """Multiply two reflected CRC32c residues modulo the polynomial."""
    product = 0
    for _ in range(32):
        if b & 0x80000000:
            product ^= a
        b = (b << 1) & MASK32
        a = (a >> 1) ^ (0x82F63B78 if a & 1 else 0)
    return product


def _x_power_8n(count):
    """x^(8*count) modulo the polynomial, in reflected form."""
    result = 0x80000000
    base = 0x00800000
    bits = count
    while bits:
        if bits & 1:
            result = _gf2_multiply(result, base)
        base = _gf2_multiply(base, base)
        bits >>= 1
    return result


def crc32c_fold(register_first, register_second_zero_start, second_length):
    """Register of A followed by B from the register of A and B's zero-start register."""
    return _gf2_multiply(register_first, _x_power_8n(second_length)) ^ register_second_zero_start


def payload_byte(conn, fpdu_seq, offset):
    """ULPDU byte that the traffic generator puts at (connection, header, offset)."""
    value = (conn * 0x9E37 + (fpdu_seq & MASK32) * 0x85EB + offset * 0x2F + 0x1234567) & MASK32
    return (value ^ (value >> 11) ^ (value >> 19)) & 0xFF


def is_marker(position, phase):
    return (position - phase) % MARKER_SPACING == 0


def markers_in(first, end, phase):
    """Number of marker positions in [first, end)."""
    if end <= first:
        return 0
    start = first + (phase - first) % MARKER_SPACING
    if start >= end:
        return 0
    return (end - 1 - start) // MARKER_SPACING + 1


def content_bytes(length):
    """Non-marker bytes of an FPDU: length field, ULPDU, pad and CRC."""
    return (2 + length + 3) // 4 * 4 + 4


class Fpdu:
    """Delineation of one FPDU, as far as the slice has seen it."""

    def __init__(self, header, length):
        self.header = header
        self.length = length
        self.content = content_bytes(length)
        self.owed = False

    def raw_end(self, phase):
        """Position just after the CRC field, markers included."""
        position = self.header + 4
        remaining = self.content - 4
        while remaining:
            if not is_marker(position, phase):
                remaining -= 4
            position += 4
        return position

    def crc_position(self, phase):
        return self.raw_end(phase) - 4


class Block:
    """An out-of-order block [start, end) beyond the next sequence."""

    def __init__(self, start, end, tail, end_state):
        self.start = start
        self.end = end
        # tail: the block begins with a tail fragment of the FPDU in progress at N
        self.tail = tail
        # end_state: None (at a header) or (Fpdu, content index) of a partial FPDU
        self.end_state = end_state


class Connection:
    def __init__(self):
        self.valid = False
        self.next_seq = 0
        self.phase = 0
        self.state = None
        self.blocks = []
        self.stream = {}

    def setup(self, next_seq, phase):
        self.valid = True
        self.next_seq = next_seq & MASK32
        self.phase = phase & 0x1FF
        self.state = None
        self.blocks = []
        self.stream = {}


class Beat:
    __slots__ = ("conn", "fpdu_seq", "offset", "data", "last", "status")

    def __init__(self, conn, fpdu_seq, offset, data, last, status):
        self.conn = conn
        self.fpdu_seq = fpdu_seq & MASK32
        self.offset = offset
        self.data = bytes(data)
        self.last = last
        self.status = status

    def desc(self):
        return (self.conn
                | self.fpdu_seq << 11
                | self.offset << 43
                | (len(self.data) - 1) << 55
                | int(self.last) << 61
                | self.status << 62)

    def __repr__(self):
        return "Beat(conn=%d seq=%d off=%d n=%d last=%d st=%d)" % (
            self.conn, self.fpdu_seq, self.offset, len(self.data), self.last, self.status)


class Event:
    __slots__ = ("conn", "code", "info", "swap")

    def __init__(self, conn, code, info, swap=False):
        self.conn = conn
        self.code = code
        self.info = info & 0x1FFFF
        # swap: may come before the event ahead of it (fold verdict and TRIMMED of one segment)
        self.swap = swap

    def word(self):
        return self.conn | self.code << 11 | self.info << 15

    def __eq__(self, other):
        return (self.conn, self.code, self.info) == (other.conn, other.code, other.info)

    def __repr__(self):
        return "Event(conn=%d %s info=%d)" % (self.conn, EVENT_NAMES[self.code], self.info)


class Walk:
    """Streams one accepted range and collects its beats and events."""

    def __init__(self, model_conn, conn_id, start, end, state, tail):
        self.c = model_conn
        self.conn_id = conn_id
        self.start = start
        self.end = end
        # state: None at a header, else [Fpdu, content index]
        self.state = state
        self.tail = tail
        self.beats = []
        self.events = []
        self.error = False
        self.pending = None
        self.stop = end

    def flush(self, last=False, status=STATUS_NONE):
        if self.pending is None:
            return
        fpdu, offset, data = self.pending
        self.beats.append(Beat(self.conn_id, fpdu.header, offset, data, last, status))
        self.pending = None

    def verdict(self, fpdu):
        phase = self.c.phase
        crc_at = fpdu.crc_position(phase)
        data = bytes(self.c.stream[position] for position in range(fpdu.header, crc_at))
        field = bytes(self.c.stream[position] for position in range(crc_at, crc_at + 4))
        return field == crc_field(data)

    def run(self):
        c = self.c
        position = self.start
        while position < self.end:
            word = bytes(c.stream[position + index] for index in range(4))
            if is_marker(position, c.phase):
                pointer = int.from_bytes(word[2:4], "big")
                named = position + 4 if pointer == 0 else position - pointer
                expected = position + 4 if self.state is None else self.state[0].header
                if named != expected:
                    self.conn_error(CONN_ERROR_MARKER, position)
                    return
                position += 4
                continue
            if self.state is None:
                length = int.from_bytes(word[0:2], "big")
                if length < MIN_ULPDU or length > MAX_ULPDU:
                    self.conn_error(CONN_ERROR_LENGTH, position)
                    return
                self.state = [Fpdu(position, length), 0]
            fpdu, index = self.state
            for byte_index in range(4):
                content = index + byte_index
                offset = content - 2
                if 0 <= offset < fpdu.length:
                    if self.pending is None:
                        self.pending = (fpdu, offset, bytearray())
                    self.pending[2].append(word[byte_index])
                    if offset == fpdu.length - 1:
                        self.last_byte(fpdu, position)
                    elif len(self.pending[2]) == BEAT_BYTES:
                        self.flush()
            index += 4
            self.state[1] = index
            if index == fpdu.content:
                if fpdu.owed and not self.tail:
                    code = FPDU_GOOD if self.verdict(fpdu) else FPDU_BAD
                    self.events.append(Event(self.conn_id, code, fpdu.header))
                    fpdu.owed = False
                self.state = None
                self.tail = False
            position += 4
        self.flush()

    def last_byte(self, fpdu, position):
        crc_at = fpdu.crc_position(self.c.phase)
        if crc_at + 4 <= self.end and not self.tail:
            # a connection error before the CRC field: status 3, and no verdict follows
            if self.error_before(fpdu, position, crc_at):
                self.flush(True, STATUS_EVENT)
                return
            status = STATUS_GOOD if self.verdict(fpdu) else STATUS_BAD
            self.flush(True, status)
        else:
            fpdu.owed = True
            self.flush(True, STATUS_EVENT)

    def error_before(self, fpdu, current, crc_at):
        c = self.c
        for position in range(current + 4, crc_at, 4):
            if is_marker(position, c.phase):
                pointer = int.from_bytes(bytes(c.stream[position + 2 + i] for i in range(2)), "big")
                named = position + 4 if pointer == 0 else position - pointer
                if named != fpdu.header:
                    return True
        return False

    def conn_error(self, code, position):
        self.flush()
        self.events.append(Event(self.conn_id, code, position))
        self.error = True
        self.stop = position


class SliceModel:
    """All 2,048 connections; the slices are independent, so one table serves."""

    def __init__(self):
        self.conns = {}

    def conn(self, conn_id):
        if conn_id not in self.conns:
            self.conns[conn_id] = Connection()
        return self.conns[conn_id]

    def setup(self, conn_id, next_seq, phase):
        self.conn(conn_id).setup(next_seq, phase)

    def teardown(self, conn_id):
        self.conn(conn_id).valid = False

    def read(self, conn_id):
        c = self.conn(conn_id)
        return c.next_seq & MASK32, c.phase, c.valid

    def reset(self):
        self.conns = {}

    def segment(self, conn_id, seq, data):
        """Process one segment; returns (beats, events) or raises Ambiguous."""
        c = self.conn(conn_id)
        saved = copy.deepcopy(c)
        try:
            return self._segment(c, conn_id, seq & MASK32, bytes(data))
        except Ambiguous:
            self.conns[conn_id] = saved
            raise

    def _segment(self, c, conn_id, seq, data):
        beats = []
        events = []
        drop = lambda code: ([], [Event(conn_id, code, seq)])
        if not c.valid:
            return drop(DROP_NOT_SETUP)
        # a next sequence off the phase's words misaligns every segment
        if (seq - c.phase) % 4 or len(data) % 4 or (c.next_seq - c.phase) % 4:
            return drop(DROP_MISALIGNED)

        # unwrap the segment against the next sequence
        n = c.next_seq
        delta = (seq - n) & MASK32
        if delta >= 1 << 31:
            delta -= 1 << 32
        s = n + delta
        e = s + len(data)

        # trim to the first missing range
        p = None
        x = max(s, n)
        while x < e:
            inside = [b for b in c.blocks if b.start <= x < b.end]
            if not inside:
                p = x
                break
            x = inside[0].end
        if p is None:
            return drop(DROP_DUPLICATE)
        later = [b.start for b in c.blocks if b.start > p]
        q = min([e] + later)
        trimmed = False
        x = q
        while x < e:
            inside = [b for b in c.blocks if b.start <= x < b.end]
            if not inside:
                trimmed = x >= n
                break
            x = inside[0].end
        if q - n > WINDOW_BYTES:
            return drop(DROP_WINDOW)

        # the bytes of the range, kept for CRC verdicts
        chunk = data[p - s:q - s]

        def store():
            for x in range(p, q):
                c.stream[x] = chunk[x - p]

        self._folded = False
        if p == n:
            beats, events, outcome = self._in_order(c, conn_id, p, q, store)
        else:
            beats, events, outcome = self._out_of_order(c, conn_id, seq, p, q, chunk, store)
        # TRIMMED only for a range that was taken and streamed without a connection error,
        # after the fold's verdict
        if trimmed and outcome == "accepted":
            events.append(Event(conn_id, TRIMMED, q))
        self._prune(c)
        return beats, events

    def _prune(self, c):
        if not c.valid:
            c.stream = {}
            return
        keep = c.next_seq
        if c.state is not None:
            keep = min(keep, c.state[0].header)
        for x in [x for x in c.stream if x < keep]:
            del c.stream[x]

    def _in_order(self, c, conn_id, p, q, store):
        store()
        state = None if c.state is None else [c.state[0], c.state[1]]
        walk = Walk(c, conn_id, p, q, state, False)
        walk.run()
        beats, events = walk.beats, walk.events
        if walk.error:
            c.valid = False
            c.next_seq = walk.stop
            return beats, events, "error"
        c.next_seq = q
        c.state = walk.state
        if c.blocks and c.blocks[0].start == q:
            block = c.blocks.pop(0)
            if block.tail:
                if c.state is None:
                    raise Ambiguous("in-order range reaches a tail block at a header")
                fpdu = c.state[0]
                end = fpdu.raw_end(c.phase)
                if block.end <= end:
                    advanced = c.state[1] + (block.end - q) - 4 * markers_in(q, block.end, c.phase)
                    if advanced == fpdu.content:
                        if fpdu.owed:
                            code = FPDU_GOOD if walk.verdict(fpdu) else FPDU_BAD
                            events.append(Event(conn_id, code, fpdu.header))
                            fpdu.owed = False
                            self._folded = True
                        c.state = None
                    else:
                        c.state = [fpdu, advanced]
                else:
                    if fpdu.owed:
                        code = FPDU_GOOD if walk.verdict(fpdu) else FPDU_BAD
                        events.append(Event(conn_id, code, fpdu.header))
                        fpdu.owed = False
                        self._folded = True
                    c.state = block.end_state
            else:
                if c.state is not None:
                    # the FPDU at q runs past the block's start
                    c.blocks.insert(0, block)
                    events.append(Event(conn_id, CONN_ERROR_LENGTH, c.state[0].header))
                    c.valid = False
                    return beats, events, "error"
                c.state = block.end_state
            c.next_seq = block.end
        return beats, events, "accepted"

    def _out_of_order(self, c, conn_id, seq, p, q, chunk, store):
        n = c.next_seq
        drop = lambda code: ([], [Event(conn_id, code, seq)], "dropped")
        phase = c.phase
        kind = None
        start_state = None
        tail = False
        extended = None
        in_progress = c.state
        in_progress_end = None
        if in_progress is not None:
            in_progress_end = in_progress[0].raw_end(phase)

        # where the range starts
        for index, block in enumerate(c.blocks):
            if block.end == p:
                kind = "extend"
                extended = index
                if block.end_state is not None:
                    start_state = [block.end_state[0], block.end_state[1]]
                    # an unfinished tail continues from its zero-start CRC
                    if block.tail and in_progress is not None and block.end_state[0] is in_progress[0]:
                        tail = True
                break
        if kind is None and in_progress is not None and p < in_progress_end:
            kind = "tail"
            tail = True
            fpdu, index = in_progress
            advanced = index + (p - n) - 4 * markers_in(n, p, phase)
            start_state = [fpdu, advanced]
        if kind is None and in_progress is not None and p == in_progress_end:
            kind = "header"
        if kind is None:
            marker = p + (phase - p) % 512
            if marker + 4 <= q:
                pointer = int.from_bytes(chunk[marker + 2 - p:marker + 4 - p], "big")
                if (pointer == 0 and marker == p) or (pointer != 0 and marker - pointer == p):
                    kind = "marker"
        if kind is None:
            return drop(DROP_NOT_DELINEABLE)

        # third hole
        touches_end = [index for index, block in enumerate(c.blocks) if block.start == q]
        if len(c.blocks) == 2 and kind != "extend" and not touches_end:
            return drop(DROP_THIRD_HOLE)

        # walk a copy to learn where the range ends
        trial = copy.deepcopy(c)
        for x in range(p, q):
            trial.stream[x] = chunk[x - p]
        trial_state = None if start_state is None else [copy.deepcopy(start_state[0]), start_state[1]]
        trial_walk = Walk(trial, conn_id, p, q, trial_state, tail)
        trial_walk.run()
        if trial_walk.error:
            end_inside = False
        else:
            end_inside = trial_walk.state is not None
        join_error = touches_end and end_inside and not trial_walk.error

        # pending entry 1: what this range needs, exactly and as known from its descriptor
        holder = None
        for index, block in enumerate(c.blocks):
            if block.tail or block.end_state is not None:
                holder = index
        consumed = kind == "extend" and c.blocks[extended].end_state is not None
        if tail:
            ends_in_tail = q <= in_progress_end
            needs_exact = 1 + (0 if ends_in_tail else int(end_inside))
            needs_early = 1 + (0 if ends_in_tail or touches_end else 1)
        else:
            needs_exact = int(end_inside)
            needs_early = 0 if touches_end else 1
            if consumed:
                needs_early = 1

        def pending_full(needs):
            if needs >= 2:
                return True
            if needs == 1 and holder is not None and not (consumed and holder == extended):
                return True
            return False

        # the need is judged from the descriptor and the tables; the exact need is never more
        exact = pending_full(needs_exact)
        early = pending_full(needs_early)
        if exact and not early:
            raise Ambiguous("range needs more of the pending row than its descriptor shows")
        if early:
            return drop(DROP_PENDING_FULL)

        # accepted: stream it for real
        store()
        walk = Walk(c, conn_id, p, q, start_state, tail)
        walk.run()
        if walk.error:
            c.valid = False
            return walk.beats, walk.events, "error"
        end_state = walk.state
        if join_error:
            # the range reaches the next block inside an FPDU
            c.valid = False
            return walk.beats, walk.events + [Event(conn_id, CONN_ERROR_LENGTH, end_state[0].header)], "error"
        if tail and end_state is not None and end_state[0] is not in_progress[0]:
            raise Ambiguous("tail range ends inside another FPDU")
        if kind == "extend":
            block = c.blocks[extended]
            block.end = q
            block.end_state = end_state
        else:
            block = Block(p, q, tail, end_state)
            c.blocks.append(block)
            c.blocks.sort(key=lambda b: b.start)
        # join a block that the range reaches
        for index in range(len(c.blocks) - 1):
            if c.blocks[index].end == c.blocks[index + 1].start:
                first, second = c.blocks[index], c.blocks[index + 1]
                if first.end_state is not None:
                    raise Ambiguous("join inside an FPDU")
                first.end = second.end
                first.end_state = second.end_state
                del c.blocks[index + 1]
                break
        return walk.beats, walk.events, "accepted"
