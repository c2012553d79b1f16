# Testbench case generator

import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mpa_ref as ref
from mpa_ref import MASK32, Ambiguous, SliceModel
from mpa_traffic import MpaStream, checksum

# record kinds
SETUP = 0x01
TEARDOWN = 0x02
READ = 0x03
SETUP_ASYNC = 0x04
AHB_WAIT = 0x05
TEARDOWN_FIELDS = 0x06
READ_ALL = 0x07
SEGMENT = 0x12
SEGMENT_ZERO = 0x13
STREAM_START = 0x14
STREAM_FPDU = 0x15
STREAM_RAW = 0x16
EXP_BEAT = 0x20
EXP_EVENT = 0x30
SYNC = 0x40
IDLE = 0x41
FLUSH = 0x42
LATENCY = 0x43
WINDOW_START = 0x44
WINDOW_END = 0x45
STEP = 0x50
CONFIG = 0x60
END = 0xFF

# testbench steps
STEP_WAIT_READY = 1
STEP_CORE_RESET = 2
STEP_FABRIC_RESET = 3
STEP_REF_RESET = 4
STEP_ALL_RESETS = 5
STEP_RANDOM_START = 6
STEP_SWEEP_CORE = 7
STEP_SWEEP_FABRIC = 8
STEP_SETUP_IN_CLEAR = 9
STEP_PLL_DIVIDER = 10
STEP_PLL_POWER_DOWN = 11
STEP_PLL_BYPASS = 12
STEP_TEST_MODE = 13
STEP_BACKPRESSURE = 14
STEP_REGISTERS = 15
STEP_REF_STOP = 17

# figures measured over a window
FIGURE_INGRESS = 1
FIGURE_CONNECTION = 2
FIGURE_SHORT_SEGMENTS = 3

# minimum reset lengths in picoseconds
CORE_RESET_MIN_PS = 8000
FABRIC_RESET_MIN_PS = 40000
REF_RESET_MIN_PS = 40000

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases")


# One 640-bit record: kind [7:0], flags [15:8], tag [31:16], arg [63:32], word [127:64] and
# data [639:128]. The testbench runs a file's records in order.
def record(kind, flags=0, tag=0, arg=0, word=0, data=0):
    return kind | flags << 8 | tag << 16 | (arg & MASK32) << 32 | word << 64 | data << 128


def unwrap(value, near):
    delta = (value - near) & MASK32
    if delta >= 1 << 31:
        delta -= 1 << 32
    return near + delta


class Program:
    def __init__(self, name, seed, watchdog_us):
        self.name = name
        self.rng = random.Random(seed)
        self.model = SliceModel()
        self.records = [record(CONFIG, arg=watchdog_us)]
        self.notes = []
        self.segments = 0
        self.beats_in = 0
        self.beats_out = 0
        self.events = {}
        self.dropped = 0
        # per connection: the stream that the testbench holds and how many of its FPDUs it has
        self.announced = {}

    def add(self, *args, **kwargs):
        self.records.append(record(*args, **kwargs))

    # connection set-up over the registers
    def setup(self, conn, next_seq, phase, wait=True):
        self.model.setup(conn, next_seq, phase)
        self.add(SETUP if wait else SETUP_ASYNC, arg=conn | phase << 11, word=next_seq & MASK32)

    def teardown(self, conn):
        self.model.teardown(conn)
        self.add(TEARDOWN, arg=conn)

    def read(self, conn, check_seq=True):
        # read once every output of the connection is out, so that the context is final
        self.sync(20)
        next_seq, phase, valid = self.model.read(conn)
        self.add(READ, flags=int(check_seq), arg=conn,
                 word=next_seq | phase << 32 | int(valid) << 41)

    def step(self, number, word=0):
        self.add(STEP, arg=number, word=word)

    def sync(self, idle=0):
        self.add(SYNC, arg=idle)

    def expect(self, beats, events, tag=0, alternative=None):
        for beat in beats:
            formula = bytes(ref.payload_byte(beat.conn, beat.fpdu_seq, beat.offset + i)
                            for i in range(len(beat.data)))
            if formula == beat.data:
                self.add(EXP_BEAT, tag=tag, word=beat.desc())
            else:
                self.add(EXP_BEAT, flags=1, tag=tag, word=beat.desc(),
                         data=int.from_bytes(beat.data, "little"))
            self.beats_out += 1
        for event in events:
            self.add(EXP_EVENT, flags=int(event.swap), tag=tag, word=event.word())
            self.events[event.code] = self.events.get(event.code, 0) + 1
        if alternative is not None:
            self.add(EXP_EVENT, flags=2, tag=tag, word=alternative.word())

    def announce(self, stream, end):
        """Describe the stream to the testbench up to end: its start and its FPDUs."""
        held = self.announced.get(stream.conn)
        if held is None or held[0] is not stream:
            self.add(STREAM_START, arg=stream.conn | stream.phase << 11, word=stream.start & MASK32)
            held = [stream, 0]
            self.announced[stream.conn] = held
        log = stream.log
        while held[1] < len(log) and (held[1] == 0 or log[held[1] - 1][-1] < end):
            if log[held[1]][0] == "raw":
                data = log[held[1]][1]
                self.add(STREAM_RAW, arg=stream.conn | len(data) << 11, data=int.from_bytes(data, "little"))
                held[1] += 1
                continue
            length, field, crc, pointer_error, patch, _ = log[held[1]]
            offset, xor = (0, 0) if patch is None else (patch[0] - stream.start, patch[1])
            assert offset < 1 << 16
            self.add(STREAM_FPDU, tag=offset, arg=stream.conn | length << 11 | xor << 23,
                     word=crc | field << 32 | (pointer_error & 0xFFFF) << 48)
            held[1] += 1

    def send(self, stream, first, last, latency=False, tag=0, alternative=None, cut=0):
        """Send a range of a stream as one segment with its expected outputs.

        Returns False, sending nothing, when the model leaves the outcome open."""
        seq, data = stream.segment(first, last)
        try:
            beats, events = self.model.segment(stream.conn, seq, data)
        except Ambiguous:
            return False
        self.announce(stream, last)
        self.expect(beats, events, tag, alternative)
        self.count(events)
        if latency:
            self.add(LATENCY, arg=stream.conn)
        assert first - stream.start < 1 << 19
        self.add(SEGMENT, arg=stream.conn | cut << 16,
                 word=(first - stream.start) | len(data) << 19 | checksum(data) << 32)
        self.beats_in += (len(data) + 63) // 64
        self.segments += 1
        return True

    def send_zero(self, conn, seq, length):
        """A segment of zero bytes that is not part of any stream."""
        beats, events = self.model.segment(conn, seq, bytes(length))
        self.expect(beats, events)
        self.count(events)
        self.add(SEGMENT_ZERO, arg=conn, word=(seq & MASK32) | length << 32)
        self.beats_in += (length + 63) // 64
        self.segments += 1

    def count(self, events):
        if any(e.code in range(ref.DROP_DUPLICATE, ref.DROP_MISALIGNED + 1) for e in events):
            self.dropped += 1

    def write(self):
        self.add(END)
        path = os.path.join(CASES_DIR, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/ref/gen_cases.py from the reference model; do not edit\n")
            for value in self.records:
                handle.write("%x\n" % value)
        print("%-14s %6d records %5d segments %6d beats in %6d beats out %4d drops  events %s" % (
            self.name, len(self.records), self.segments, self.beats_in, self.beats_out,
            self.dropped, ",".join("%s:%d" % (ref.EVENT_NAMES[c], n) for c, n in sorted(self.events.items()))),
            flush=True)
        return path


def one_fpdu(program, stream, raw):
    """A segment that holds exactly one FPDU of about raw bytes."""
    first = stream.end
    # a marker on the last word leaves no exact fit, so take the next size down or up
    for size in (raw, raw - 4, raw + 4, raw - 8):
        length = stream.fit_length(size)
        if length is not None:
            break
    assert length is not None, "no FPDU fills %d bytes" % raw
    stream.add_fpdu(length)
    assert program.send(stream, first, stream.end)


def new_stream(program, conn, phase=None, start=None):
    rng = program.rng
    phase = rng.randrange(512) if phase is None else phase
    if start is None:
        start = rng.randrange(1 << 32)
    start = start - ((start - phase) % 4)
    return MpaStream(conn, start, phase, seed=rng.randrange(1 << 30))


def next_seq(program, stream):
    return unwrap(program.model.read(stream.conn)[0], stream.start)


def mixed_traffic(program, streams, count, out_of_order=0.4, longest=1500, duplicates=0.05):
    """Random in-order, out-of-order, overlapping and duplicate segments over streams."""
    rng = program.rng
    sent = 0
    tries = 0
    while sent < count and tries < count * 40:
        tries += 1
        stream = rng.choice(streams)
        n = next_seq(program, stream)
        if n >= stream.end - 4:
            continue
        last = None
        roll = rng.random()
        if roll < duplicates:
            first = max(stream.start, n - 4 * rng.randint(1, 200))
        elif roll < duplicates + out_of_order:
            style = rng.random()
            ahead = [h for h in stream.headers() if n < h < n + 6000]
            around = [f for f in stream.fpdus if f[0] < n < f[2]]
            if style < 0.45 and ahead:
                # a header ahead, which a marker may name
                first = rng.choice(ahead)
            elif style < 0.75 and around and around[0][2] - n > 8:
                # the tail of the FPDU in progress, up to its end or short of it
                end0 = around[0][2]
                first = n + 4 * rng.randint(1, (end0 - n) // 4 - 1)
                last = end0 if rng.random() < 0.6 else first + 4 * rng.randint(1, (end0 - first) // 4)
            else:
                first = n + 4 * rng.randint(1, 500)
        else:
            first = n
        first = min(first, stream.end - 4)
        if last is None:
            last = min(stream.end, first + 4 * rng.randint(1, longest // 4))
            ends = [f[2] for f in stream.fpdus if first < f[2] <= last]
            if ends and rng.random() < 0.3:
                last = rng.choice(ends)
        if program.send(stream, first, last):
            sent += 1
    return sent


def finish_streams(program, streams, longest=1500):
    """Fill every hole in order until each stream is fully taken."""
    rng = program.rng
    for _ in range(4000):
        open_streams = [s for s in streams if program.model.read(s.conn)[2] and next_seq(program, s) < s.end]
        if not open_streams:
            return
        stream = rng.choice(open_streams)
        n = next_seq(program, stream)
        last = min(stream.end, n + 4 * rng.randint(1, longest // 4))
        program.send(stream, n, last)
    raise RuntimeError("streams did not finish")


def set_up_streams(program, streams):
    for stream in streams:
        program.setup(stream.conn, stream.start, stream.phase)


def spread_connections(program, per_slice, first=0):
    """Global connections spread evenly over the eight slices."""
    # row 255 belongs to the testbench's own register checks
    rows = program.rng.sample(range(first, 255), per_slice)
    return [8 * row + slice_index for row in rows for slice_index in range(8)]


# sustained workload
def build_workload():
    # 1,416-byte segments, each holding one FPDU, give 23 ingress beats and 22 egress beats
    program = Program("workload", 101, 400)
    conns = spread_connections(program, 4)
    streams = [new_stream(program, conn) for conn in conns]
    set_up_streams(program, streams)
    program.add(WINDOW_START, arg=FIGURE_INGRESS)
    for _ in range(3):
        for stream in streams:
            one_fpdu(program, stream, 1416)
    program.add(WINDOW_END, arg=FIGURE_INGRESS)
    program.sync()
    return program


# one connection at full rate, then back-to-back segments of one connection
def build_single():
    program = Program("single", 102, 400)
    stream = new_stream(program, 8 * 77 + 5)
    set_up_streams(program, [stream])
    for index in range(48):
        if index == 8:
            program.add(WINDOW_START, arg=FIGURE_CONNECTION)
        one_fpdu(program, stream, 1416)
    program.add(WINDOW_END, arg=FIGURE_CONNECTION)
    # 64-byte segments back to back, each one FPDU
    for _ in range(48):
        one_fpdu(program, stream, 64)
    program.sync()
    # 1,460-byte and 64-byte segments of random cuts, back to back
    other = new_stream(program, 8 * 12 + 3)
    other.fill(40000, (14, 3000))
    program.setup(other.conn, other.start, other.phase)
    position = other.start
    while position < other.end:
        size = 1460 if program.rng.random() < 0.6 else 64
        last = min(other.end, position + size)
        program.send(other, position, last)
        position = last
    program.sync()
    program.read(other.conn)
    short_segment_rate(program, 8 * 33 + 1, 48, 11.9)
    short_segment_rate(program, 8 * 34 + 2, 32, 7.9)
    return program


def short_segment_rate(program, conn, size, minimum):
    """In-order segments of size bytes back to back on one connection. Measured once the ingress
    buffer has filled, each takes one decision of 4 cycles, so the window must reach minimum."""
    stream = new_stream(program, conn)
    stream.fill(360 * size + 3000, (100, 1500))
    program.setup(conn, stream.start, stream.phase)
    position = stream.start

    # the buffer is full after about 80 segments
    for index in range(360):
        if index == 120:
            program.add(WINDOW_START, arg=FIGURE_SHORT_SEGMENTS)
        assert program.send(stream, position, position + size)
        position += size
    program.add(WINDOW_END, arg=FIGURE_SHORT_SEGMENTS, word=round(100 * minimum))
    program.sync()
    program.read(conn)


# first-beat latency into an idle slice
def build_latency():
    program = Program("latency", 103, 200)
    streams = [new_stream(program, 8 * row + s) for s, row in ((0, 3), (3, 40), (5, 99), (7, 200))]
    for stream in streams:
        stream.fill(30000, (100, 3000))
    set_up_streams(program, streams)
    program.sync(50)
    for beats in (1, 5, 23, 64):
        for stream in streams:
            n = next_seq(program, stream)
            length = 64 * beats if beats in (1, 64) else 64 * beats - 16
            program.send(stream, n, n + length, latency=True)
            program.sync(30)
    return program


def directed_unfinished_tail(program, conn):
    """Three FPDUs with one marker each: an unfinished tail of the FPDU at N is extended to its
    end, which joins the block after it, and the in-order fill folds it."""
    rng = program.rng
    start = 4 * rng.randrange(1 << 28)
    # the first marker 100 bytes after the first header, then every 512 bytes
    phase = (start + 100) % 512
    stream = MpaStream(conn, start, phase, seed=rng.randrange(1 << 30))
    headers = [stream.add_fpdu(length) for length in (400, 420, 380)]
    first_marker = start + 100
    crc0 = headers[1] - 4
    program.setup(conn, start, phase)
    steps = ((start, first_marker),                  # in order, N inside the first FPDU
             (headers[1], headers[2]),               # the header after it, whole FPDU
             (first_marker + 4, crc0),               # tail fragment that ends before the CRC
             (first_marker + 4, headers[1]),         # resent: extends the tail up to the block
             (first_marker, first_marker + 4))       # in order: merge, fold, verdict
    for first, last in steps:
        seq, data = stream.segment(first, last)
        probe = copy.deepcopy(program.model)
        beats, events = probe.segment(conn, seq, data)
        assert not any(e.code in range(ref.DROP_DUPLICATE, ref.DROP_MISALIGNED + 1) for e in events), events
        assert program.send(stream, first, last)
    assert [(e.code, e.info) for e in events] == [(ref.FPDU_GOOD, headers[0] & 0x1FFFF)], events
    assert program.send(stream, headers[2], stream.end)
    program.sync()
    program.read(conn)


def directed_projection(program, slice_index):
    """Connection A in order, B on the same slice, A in order again, with A's FPDUs running
    across the boundary of its two segments; the gaps between them swept from 0 to 12 cycles."""
    rng = program.rng
    a = new_stream(program, 8 * 240 + slice_index)
    b = new_stream(program, 8 * 241 + slice_index)
    a.fill(40 * 200, (14, 150))
    b.fill(40 * 70, (14, 150))
    set_up_streams(program, [a, b])
    for first_gap, second_gap in [(gap, gap) for gap in range(13)] + [(gap, 12 - gap) for gap in range(13)]:
        n = next_seq(program, a)
        assert program.send(a, n, n + 128)
        program.add(IDLE, arg=first_gap)
        m = next_seq(program, b)
        assert program.send(b, m, m + 64)
        program.add(IDLE, arg=second_gap)
        assert program.send(a, n + 128, n + 192)
    finish_streams(program, [a, b])
    program.sync()
    program.read(a.conn)
    program.read(b.conn)


# out of order, holes, drops
def build_ooo():
    program = Program("ooo", 104, 600)
    rng = program.rng
    # random out-of-order traffic on two connections of each slice
    streams = []
    for conn in spread_connections(program, 2):
        stream = new_stream(program, conn)
        stream.fill(rng.randint(6000, 12000), (14, 1400))
        streams.append(stream)
    set_up_streams(program, streams)
    mixed_traffic(program, streams, 260, out_of_order=0.5)
    finish_streams(program, streams)
    program.sync()
    directed_drops(program, 8 * 201 + 1)
    directed_join(program, 8 * 202 + 7)
    directed_entry1(program)
    directed_review_cases(program)
    for slice_index in range(8):
        directed_unfinished_tail(program, 8 * 230 + slice_index)
    for slice_index in (0, 5):
        directed_projection(program, slice_index)
    # one connection near the top of the sequence space, across the wrap
    wrap = new_stream(program, 8 * 150 + 6, start=(1 << 32) - 3000)
    wrap.fill(9000, (14, 900))
    program.setup(wrap.conn, wrap.start & MASK32, wrap.phase)
    mixed_traffic(program, [wrap], 60, out_of_order=0.5)
    finish_streams(program, [wrap])
    program.sync()
    program.read(wrap.conn)
    directed_loss_behind_other_connection(program, 5)
    return program


def directed_loss_behind_other_connection(program, slice_index):
    """Two connections of one slice send 1,456-byte segments of one FPDU each. Six times a
    segment of X is lost, and the segment after it arrives behind four of Y's (92 beats), the
    next one extends its block, and the lost one is sent again."""
    streams = []
    for row in (3, 4):
        stream = new_stream(program, 8 * row + slice_index)
        for _ in range(24):
            for size in (1456, 1452, 1460, 1448):
                length = stream.fit_length(size)
                if length is not None:
                    break
            stream.add_fpdu(length)
        streams.append(stream)
    x, y = streams
    set_up_streams(program, streams)
    x_bounds = [x.start] + [fpdu[2] for fpdu in x.fpdus]
    y_bounds = [y.start] + [fpdu[2] for fpdu in y.fpdus]
    x_next = 0
    y_next = 0

    def send(stream, bounds, index):
        assert program.send(stream, bounds[index], bounds[index + 1])

    for _ in range(6):
        send(x, x_bounds, x_next)
        lost = x_next + 1
        for _ in range(4):
            send(y, y_bounds, y_next)
            y_next += 1
        send(x, x_bounds, lost + 1)
        send(x, x_bounds, lost + 2)
        send(x, x_bounds, lost)
        x_next = lost + 3
    finish_streams(program, streams)
    program.sync()
    for stream in streams:
        program.read(stream.conn)


def directed_drops(program, conn):
    """Each drop code and TRIMMED on one connection."""
    stream = new_stream(program, conn, phase=0, start=0x10000)
    stream.fill(20000, (200, 400))
    base = stream.start
    # not set up, then misaligned start and length
    assert program.send(stream, base, base + 400)
    program.setup(conn, base, stream.phase)
    assert program.send(stream, base + 2, base + 66)
    assert program.send(stream, base, base + 62)
    # in order, then the same bytes again
    assert program.send(stream, base, base + 800)
    assert program.send(stream, base + 200, base + 600)
    # beyond the window, and exactly at its edge
    n = base + 800
    far = n + 65536
    program.send_zero(conn, far & MASK32, 64)
    headers = [h for h in stream.headers() if h > n + 600]
    delineable = []
    for h in headers:
        marker = h + (0 - h) % 512
        following = [x for x in stream.headers() if x > h]
        if following and marker + 4 <= following[0]:
            delineable.append((h, following[0]))
    # a block, a block after a hole, and a third one that is dropped
    (a1, b1), (a2, b2), (a3, b3) = delineable[0], delineable[2], delineable[4]
    assert program.send(stream, a1, b1)
    assert program.send(stream, a2, b2)
    assert program.send(stream, a3, b3)
    # a range whose first marker names a header behind its start
    inside = a3 + 8
    program.send(stream, inside, b3)
    # a range that ends inside an FPDU while the pending row holds nothing yet, extending block 2
    program.send(stream, b2, b2 + 64)
    # a second trailing partial is dropped
    program.send(stream, b1, b1 + 64)
    # in order up to block 1 and past it: trimmed at block 1's start
    program.send(stream, n, min(a1 + 32, b1))
    program.send(stream, n, b1 + 64)
    finish_streams(program, [stream])
    program.sync()
    program.read(conn)
    program.teardown(conn)
    program.send(stream, stream.end - 64, stream.end)
    program.read(conn, check_seq=False)


def directed_join(program, conn):
    """An out-of-order range that fills the hole between two blocks joins them."""
    stream = new_stream(program, conn, phase=0, start=0x40000)
    stream.fill(12000, (200, 400))
    program.setup(conn, stream.start, stream.phase)
    delineable = []
    for h in stream.headers():
        marker = h + (0 - h) % 512
        following = [x for x in stream.headers() if x > h]
        if h > stream.start + 800 and following and marker + 4 <= following[0]:
            delineable.append((h, following[0]))
    (a1, b1), (a2, b2) = delineable[0], delineable[3]
    assert program.send(stream, a1, b1)
    assert program.send(stream, a2, b2)
    assert program.send(stream, b1, a2)
    # the in-order fill reaches the joined block and jumps to its end
    finish_streams(program, [stream])
    program.read(conn)
    # again, with the filling range running past the second block: trimmed at its start
    stream2 = new_stream(program, conn + 8, phase=0, start=0x80000)
    stream2.fill(12000, (200, 400))
    program.setup(stream2.conn, stream2.start, stream2.phase)
    delineable = []
    for h in stream2.headers():
        marker = h + (0 - h) % 512
        following = [x for x in stream2.headers() if x > h]
        if h > stream2.start + 800 and following and marker + 4 <= following[0]:
            delineable.append((h, following[0]))
    (a1, b1), (a2, b2) = delineable[0], delineable[3]
    assert program.send(stream2, a1, b1)
    assert program.send(stream2, a2, b2)
    assert program.send(stream2, b1, b2 + 64)
    finish_streams(program, [stream2])
    program.read(stream2.conn)
    # a range from a header inside the hole, over the second block's start: trimmed there
    stream3 = new_stream(program, conn + 16, phase=0, start=0xC0000)
    stream3.fill(12000, (200, 400))
    program.setup(stream3.conn, stream3.start, stream3.phase)
    delineable = []
    for h in stream3.headers():
        marker = h + (0 - h) % 512
        following = [x for x in stream3.headers() if x > h]
        if h > stream3.start + 800 and following and marker + 4 <= following[0]:
            delineable.append((h, following[0]))
    (a1, b1), (middle, _), (a2, b2) = delineable[0], delineable[2], delineable[4]
    assert program.send(stream3, a1, b1)
    assert program.send(stream3, a2, b2)
    assert program.send(stream3, middle, a2 + 64)
    finish_streams(program, [stream3])
    program.read(stream3.conn)


def directed_entry1(program):
    """On every slice, a segment that needs pending entry 1 right behind the one that wrote it."""
    rng = program.rng
    for slice_index in range(8):
        # a trailing partial, then the range that completes it, back to back
        conn = 8 * (180 + slice_index % 3) + slice_index
        stream = MpaStream(conn, 0, 0, seed=500 + slice_index)
        stream.fill(6000, (300, 700))
        program.setup(conn, 0, 0)
        headers = stream.headers()
        picks = [h for h in headers if h > 1500 and h + (0 - h) % 512 + 4 <= min(x for x in headers + [stream.end + 1] if x > h)]
        first = picks[0]
        following = [f for f in stream.fpdus if f[0] > first]
        middle = following[0][0] + 4 * rng.randint(20, (following[0][2] - following[0][0]) // 4 - 20)
        end = following[1][2]
        assert program.send(stream, first, middle)
        assert program.send(stream, middle, end)
        finish_streams(program, [stream])

        # the same with the entry read back from the pending memory, not forwarded
        conn = 8 * (188 + slice_index % 3) + slice_index
        stream = MpaStream(conn, 0, 0, seed=700 + slice_index)
        stream.fill(6000, (300, 700))
        program.setup(conn, 0, 0)
        headers = stream.headers()
        picks = [h for h in headers if h > 1500 and h + (0 - h) % 512 + 4 <= min(x for x in headers + [stream.end + 1] if x > h)]
        first = picks[0]
        following = [f for f in stream.fpdus if f[0] > first]
        middle = following[0][0] + 4 * rng.randint(20, (following[0][2] - following[0][0]) // 4 - 20)
        end = following[1][2]
        assert program.send(stream, first, middle)
        program.sync(30)
        assert program.send(stream, middle, end)
        finish_streams(program, [stream])

        # a tail fragment, then the in-order fill that folds it, back to back
        conn = 8 * (184 + slice_index % 3) + slice_index
        stream = MpaStream(conn, 0, 256, seed=600 + slice_index)
        stream.add_fpdu(rng.randint(1200, 2000))
        stream.fill(4000, (100, 600))
        program.setup(conn, 0, 256)
        assert program.send(stream, 0, 400)
        assert program.send(stream, 800, stream.fpdus[0][2])
        assert program.send(stream, 400, 800)
        finish_streams(program, [stream])
    program.sync()


def directed_review_cases(program):
    """Cases of the second review of the plan, numbers 1 to 3 and the pending-row case."""
    # case 1: two out-of-order partials, then the in-order segment that ends inside an FPDU
    conn = 8 * 210 + 2
    stream = MpaStream(conn, 1000, 1000 % 512, seed=3)
    while stream.end < 7000:
        stream.add_fpdu(stream.rng.randint(400, 700))
    program.setup(conn, 1000, 1000 % 512)
    headers = stream.headers()
    picks = []
    for h in headers:
        if h < 2600 or (picks and h < picks[-1][1] + 400):
            continue
        marker = h + (1000 - h) % 512
        following = [x for x in headers if x > h][0]
        if marker + 4 <= following and marker < h + 900:
            picks.append((h, h + 1000))
        if len(picks) == 2:
            break
    for first, last in picks:
        assert program.send(stream, first, last)
    assert program.send(stream, 1000, 2000)
    finish_streams(program, [stream])
    program.sync()
    program.read(conn)

    # case 2: the header of the segment's first FPDU lies in the hole
    conn = 8 * 211 + 3
    phase = 1888 % 512
    stream = MpaStream(conn, 1000, phase, seed=4)
    stream.add_fpdu(stream.fit_length(400))
    stream.add_fpdu(stream.fit_length(700))
    stream.add_fpdu(stream.fit_length(200))
    stream.fill(3000)
    program.setup(conn, 1000, phase)
    assert program.send(stream, 2000, 3000)
    finish_streams(program, [stream])
    program.sync()

    # case 3: a resend that overlaps a pending tail fragment is trimmed, then folded
    conn = 8 * 212 + 4
    stream = MpaStream(conn, 800, 0, seed=5)
    stream.add_fpdu(stream.fit_length(1400))
    stream.fill(3400 - 800)
    program.setup(conn, 800, 0)
    assert program.send(stream, 800, 1000)
    assert program.send(stream, 2000, 2200)
    assert program.send(stream, 1000, 2500)
    finish_streams(program, [stream])
    program.sync()
    program.read(conn)

    # review R6: FPDUs of 1,000 bytes, segments 0-300, 600-1,200 and 1,500-2,100
    conn = 8 * 213 + 5
    stream = MpaStream(conn, 0, 0, seed=6)
    for _ in range(4):
        stream.add_fpdu(stream.fit_length(1000))
    program.setup(conn, 0, 0)
    for first, last in ((0, 300), (600, 1200), (1500, 2100), (300, 600), (1200, 1500)):
        program.send(stream, first, last)
    finish_streams(program, [stream])
    program.sync()


# markers and back-pointers
def build_markers():
    program = Program("markers", 105, 400)
    rng = program.rng
    # every phase class against headers: 20 connections, small and large FPDUs
    streams = []
    for index, conn in enumerate(spread_connections(program, 3)[:20]):
        stream = new_stream(program, conn, phase=(index * 26) % 512)
        stream.fill(5000, (14, 600) if index % 2 else (14, 60))
        streams.append(stream)
    set_up_streams(program, streams)
    # back to back, out of order: the marker decision reads what the last segment wrote
    mixed_traffic(program, streams, 220, out_of_order=0.45, longest=700)
    finish_streams(program, streams)
    program.sync()

    # case 5: in-order 1,460-byte segment, markers at 100, 612 and 1,124, the third one bad
    conn = 8 * 220 + 1
    stream = MpaStream(conn, 0, 100, seed=7)
    stream.add_fpdu(stream.fit_length(1000))
    stream.add_fpdu(stream.fit_length(460), pointer_error=8)
    stream.fill(3000)
    program.setup(conn, 0, 100)
    assert program.send(stream, 0, 1460)
    assert program.send(stream, 1460, 2000)
    program.read(conn, check_seq=False)
    # set up again on the same connection: it works from the new sequence
    again = MpaStream(conn, 50000, 100, seed=8)
    again.fill(4000)
    program.setup(conn, 50000, 100)
    assert program.send(again, 50000, again.end)
    program.sync()
    program.read(conn)

    # a bad back-pointer inside an out-of-order block
    conn = 8 * 221 + 2
    stream = MpaStream(conn, 0, 0, seed=9)
    stream.add_fpdu(stream.fit_length(700))
    stream.add_fpdu(stream.fit_length(800))
    stream.add_fpdu(stream.fit_length(1000), pointer_error=-4)
    stream.fill(5000)
    program.setup(conn, 0, 0)
    program.send(stream, 700, 2000)
    program.send(stream, 0, 700)
    program.sync()
    program.read(conn, check_seq=False)

    # illegal ULPDU lengths: below 14, above 4,088, and zero
    for index, field in enumerate((13, 4089, 0)):
        conn = 8 * (222 + index) + 3
        stream = MpaStream(conn, 0, 64, seed=10 + index)
        stream.add_fpdu(200)
        stream.add_fpdu(300, length_field=field)
        stream.fill(1500)
        program.setup(conn, 0, 64)
        program.send(stream, 0, 600)
        program.send(stream, 600, 1200)
        program.read(conn, check_seq=False)
    program.sync()

    # a bad back-pointer and an illegal length on every slice, at each word of a 16-byte group
    for slice_index in range(8):
        for word in range(4):
            conn = 8 * (160 + 4 * word + (slice_index % 2)) + slice_index
            phase = 100 + 4 * word + 64 * slice_index
            start = 4 * (word + slice_index)
            stream = MpaStream(conn, start, phase % 512, seed=300 + 8 * word + slice_index)
            stream.add_fpdu(stream.rng.randint(200, 700))
            stream.add_fpdu(900, pointer_error=4 + 4 * word)
            program.setup(conn, start, stream.phase)
            program.send(stream, start, stream.end)
        conn = 8 * (178 + slice_index % 2) + slice_index
        stream = MpaStream(conn, 0, 480, seed=400 + slice_index)
        stream.add_fpdu(100 + 4 * slice_index + slice_index % 4)
        stream.add_fpdu(100, length_field=(13, 4089, 0, 0xFFFF)[slice_index % 4])
        program.setup(conn, 0, 480)
        program.send(stream, 0, stream.end)
    program.sync()

    # a marker at every word of an FPDU: one connection per offset class, FPDUs of 20 to 40 bytes
    streams = []
    for offset in range(0, 40, 4):
        conn = 8 * (230 + offset // 4) + (offset // 4) % 8
        stream = MpaStream(conn, 0, offset, seed=20 + offset)
        stream.fill(2048, (14, 34))
        streams.append(stream)
    set_up_streams(program, streams)
    for stream in streams:
        position = stream.start
        while position < stream.end:
            last = min(stream.end, position + 4 * rng.randint(1, 120))
            program.send(stream, position, last)
            position = last
    program.sync()
    for slice_index, offsets in ((3, (0, 320, 400, 508)), (6, (100, 380, 448))):
        directed_marker_behind_full_buffer(program, slice_index, offsets)
    return program


def stream_with_marker_at(program, conn, offset):
    """A stream of 1,200 to 3,000-byte FPDUs whose third FPDU has its first marker offset bytes
    after the range's start. At offset 0 the range starts at the marker ahead of the header, and
    at offset 508 at the header just behind such a marker."""
    rng = program.rng
    base = new_stream(program, conn)
    base.add_fpdu(rng.randint(1200, 3000))
    for length in range(1200, 3000):
        stream = copy.deepcopy(base)
        stream.add_fpdu(length)
        start = stream.end + (4 if offset == 508 else 0)
        if (stream.phase - start) % 512 == offset:
            break
    else:
        raise RuntimeError("no second FPDU puts the marker at %d" % offset)
    stream.add_fpdu(rng.randint(1200, 3000))
    stream.add_fpdu(rng.randint(1200, 3000))
    return stream, start


def directed_marker_behind_full_buffer(program, slice_index, offsets):
    """Three 40-beat in-order segments of A fill the slice's ingress buffer, and right behind
    them comes an out-of-order range of B that only its first marker can locate, with that
    marker offset bytes into the range (in its first to eighth beat)."""
    a = new_stream(program, 8 * 1 + slice_index)
    a.fill(len(offsets) * 3 * 2560 + 2000, (100, 200))
    program.setup(a.conn, a.start, a.phase)
    for offset in offsets:
        b, start = stream_with_marker_at(program, 8 * 2 + slice_index, offset)
        program.setup(b.conn, b.start, b.phase)
        assert program.send(b, b.start, b.fpdus[0][2])
        program.sync()

        # check that the model takes the range by its marker
        end = start + offset + 200
        probe = copy.deepcopy(program.model)
        beats, events = probe.segment(b.conn, *b.segment(start, end))
        assert beats and not events, events

        # A back to back, then B in the next cycle
        n = next_seq(program, a)
        for index in range(3):
            assert program.send(a, n + 2560 * index, n + 2560 * (index + 1))
        assert program.send(b, start, end)
        program.sync()
        program.read(b.conn)
    finish_streams(program, [a])
    program.sync()
    program.read(a.conn)


# small FPDUs at full rate, folds back to back
def build_small():
    program = Program("small", 106, 400)
    rng = program.rng
    streams = []
    for conn in spread_connections(program, 2):
        stream = new_stream(program, conn)
        stream.fill(1500, (14, 14))
        streams.append(stream)
    set_up_streams(program, streams)
    for round_index in range(2):
        for stream in streams:
            n = next_seq(program, stream)
            last = min(stream.end, n + 700)
            program.send(stream, n, last)
    program.sync()
    # tail fragments on eight connections of one slice, then the in-order fills back to back
    streams = []
    for row in range(8):
        conn = 8 * (100 + row) + 6
        stream = new_stream(program, conn)
        stream.add_fpdu(rng.randint(300, 600))
        stream.fill(3000, (14, 40))
        streams.append(stream)
    set_up_streams(program, streams)
    for stream in streams:
        assert program.send(stream, stream.start, stream.start + 64)
    for stream in streams:
        end0 = stream.fpdus[0][2]
        assert program.send(stream, stream.start + 128, end0)
    for stream in streams:
        end0 = stream.fpdus[0][2]
        assert program.send(stream, stream.start + 64, stream.start + 128)
    for stream in streams:
        n = next_seq(program, stream)
        program.send(stream, n, min(stream.end, n + 1400))
    program.sync()
    # small FPDUs out of order with folds on every slice
    streams = []
    for conn in spread_connections(program, 1, first=120):
        stream = new_stream(program, conn)
        stream.fill(3000, (14, 30))
        streams.append(stream)
    set_up_streams(program, streams)
    mixed_traffic(program, streams, 120, out_of_order=0.5, longest=300)
    finish_streams(program, streams, longest=300)
    program.sync()
    # one connection of 20-byte FPDUs in 1,416-byte segments back to back, measured as in single
    used = {stream.conn for stream in streams} | {8 * (100 + row) + 6 for row in range(8)}
    conn = next(8 * row + 2 for row in range(254, 0, -1) if 8 * row + 2 not in used)
    stream = new_stream(program, conn)
    stream.fill(48 * 1416 + 64, (14, 14))
    set_up_streams(program, [stream])
    position = stream.start
    for index in range(48):
        if index == 8:
            program.add(WINDOW_START, arg=FIGURE_CONNECTION)
        assert program.send(stream, position, position + 1416)
        position += 1416
    program.add(WINDOW_END, arg=FIGURE_CONNECTION)
    program.sync()
    short_segment_rate(program, 8 * 117 + 4, 44, 10.9)
    return program


# CRC errors
def build_errors():
    program = Program("errors", 107, 400)
    rng = program.rng
    streams = []
    for index, conn in enumerate(spread_connections(program, 2)):
        stream = new_stream(program, conn)
        while stream.end - stream.start < 5000:
            kind = rng.choice([None, None, "crc", "pad", "payload", "reserved"])
            length = rng.randint(14, 900)
            if kind == "pad" and (2 + length) % 4 == 0:
                length += 1
            if kind == "reserved" and stream.raw_length(length) < 600:
                length += 600
            try:
                stream.add_fpdu(length, corrupt=kind)
            except AssertionError:
                stream.add_fpdu(length)
        streams.append(stream)
    set_up_streams(program, streams)
    mixed_traffic(program, streams, 200, out_of_order=0.4)
    finish_streams(program, streams)
    program.sync()

    # in-order segments that end just before an FPDU's CRC field, at every word of a 16-byte
    # group, with the CRC field alone in the next segment: status 3, then the verdict
    for slice_index in (0, 3):
        stream = new_stream(program, 8 * 236 + slice_index)
        for index in range(24):
            stream.add_fpdu(rng.randint(14, 240), corrupt="crc" if index % 3 == 2 else None)
        program.setup(stream.conn, stream.start, stream.phase)
        for header, _, end in stream.fpdus:
            position = next_seq(program, stream)
            assert program.send(stream, position, end - 4)
            assert program.send(stream, end - 4, end)
        program.sync()
        program.read(stream.conn)
    for slice_index in (1, 6):
        directed_crc_example(program, 8 * 237 + slice_index)
    return program


# An FPDU of 30 ULPDU bytes whose length field, 26 zero bytes and four more bytes have the CRC32c
# of 32 zero bytes, 0x8A9136AA, sent as aa 36 91 8a (the iSCSI specification, appendix B.4, CRC
# examples). The last four ULPDU bytes bring the CRC register back to zero after the length field.
CRC_EXAMPLE_GOOD = bytes([0x00, 0x1E] + [0x00] * 26 + [0xE6, 0xE6, 0xF3, 0xCA] + [0xAA, 0x36, 0x91, 0x8A])
CRC_EXAMPLE_BAD = CRC_EXAMPLE_GOOD[:32] + bytes([0x8A, 0x91, 0x36, 0xAA])


def directed_crc_example(program, conn):
    """The FPDU above and its copy with the field's bytes reversed: in order, each whole in one
    segment, and as a complete tail fragment that the in-order fill folds."""
    assert ref.crc32c(bytes(32)) == 0x8A9136AA
    assert ref.crc_field(CRC_EXAMPLE_GOOD[:32]) == CRC_EXAMPLE_GOOD[32:]
    stream = MpaStream(conn, 0x20000, 256, seed=conn)
    for data in (CRC_EXAMPLE_GOOD, CRC_EXAMPLE_BAD, CRC_EXAMPLE_GOOD, CRC_EXAMPLE_BAD):
        stream.add_raw_fpdu(data)
    stream.fill(2000, (14, 300))
    base = stream.start
    program.setup(conn, base, stream.phase)
    steps = [(base, base + 72)]
    for header in (base + 72, base + 108):
        steps += [(header, header + 8), (header + 16, header + 36), (header + 8, header + 16)]
    for first, last in steps:
        assert program.send(stream, first, last)
    finish_streams(program, [stream])
    program.sync()
    program.read(conn)


# egress and event back-pressure
def build_backpressure():
    program = Program("backpressure", 108, 600)
    streams = []
    for conn in spread_connections(program, 3):
        stream = new_stream(program, conn)
        stream.fill(4000, (14, 1000))
        streams.append(stream)
    set_up_streams(program, streams)
    program.step(STEP_BACKPRESSURE, 3 | 50 << 8)
    mixed_traffic(program, streams, 200, out_of_order=0.4)
    program.step(STEP_BACKPRESSURE, 1 | 85 << 8)
    mixed_traffic(program, streams, 100, out_of_order=0.4)
    program.step(STEP_BACKPRESSURE, 2 | 90 << 8)
    finish_streams(program, streams)
    program.sync()
    program.step(STEP_BACKPRESSURE, 0)
    return program


# registers and connection set-up
def build_regs():
    program = Program("regs", 109, 600)
    rng = program.rng
    program.step(STEP_REGISTERS)
    # read op of a connection that was never set up
    program.read(8 * 5 + 1)
    # set-up, read-back, tear-down, read-back, on connections of every slice
    conns = spread_connections(program, 1)
    for conn in conns:
        program.setup(conn, rng.randrange(1 << 32), rng.randrange(512))
    for conn in conns:
        program.read(conn)
    program.teardown(conns[3])
    program.read(conns[3], check_seq=False)
    # set-up while segments of the same connection arrive; each old segment is taken or dropped
    background = [new_stream(program, c) for c in spread_connections(program, 1, first=60)]
    for stream in background:
        stream.fill(6000, (14, 800))
    set_up_streams(program, background)
    for round_index in range(3):
        conn = 8 * (30 + round_index) + 4
        old = new_stream(program, conn)
        for _ in range(40):
            old.add_fpdu(rng.randint(40, 120))
        # one segment per FPDU, so that each is whole under the old context
        bounds = [old.start] + [fpdu[2] for fpdu in old.fpdus]
        program.setup(conn, old.start, old.phase)
        for index in range(6):
            program.send(old, bounds[index], bounds[index + 1])
        fresh = MpaStream(conn, old.end + 8192 + 4 * rng.randrange(64), old.phase, seed=rng.randrange(99))
        fresh.fill(3000)
        # the old segments expect their beats, or a drop under the new context
        program.add(SETUP_ASYNC, arg=conn | fresh.phase << 11, word=fresh.start & MASK32)
        for index in range(6, 40):
            alternative = ref.Event(conn, ref.DROP_DUPLICATE, bounds[index] & MASK32)
            assert program.send(old, bounds[index], bounds[index + 1],
                                tag=1 + 40 * round_index + index, alternative=alternative)
            if index % 5 == 0:
                other = rng.choice(background)
                n = next_seq(program, other)
                if n < other.end:
                    program.send(other, n, min(other.end, n + 256))
        program.add(AHB_WAIT)
        program.model.setup(conn, fresh.start, fresh.phase)
        position = fresh.start
        while position < fresh.end:
            last = min(fresh.end, position + 4 * rng.randint(1, 300))
            program.send(fresh, position, last)
            position = last
        program.sync()
        program.read(conn)
    finish_streams(program, background)
    program.sync()
    for stream in background:
        program.read(stream.conn)

    # A set-up that reaches a slice behind queued segments of its connection waits for them:
    # with the egress stopped, twelve segments are still queued when the request arrives.
    for round_index, slice_index in enumerate((0, 6)):
        conn = 8 * (40 + round_index) + slice_index
        old = new_stream(program, conn)
        old.fill(12 * 256 + 2000, (14, 400))
        program.setup(conn, old.start, old.phase)
        program.step(STEP_BACKPRESSURE, 1 | 0 << 8)
        for index in range(12):
            assert program.send(old, old.start + 256 * index, old.start + 256 * (index + 1))
        program.add(IDLE, arg=40)
        fresh = MpaStream(conn, old.end + 8192, old.phase, seed=rng.randrange(99))
        fresh.fill(2000)
        program.setup(conn, fresh.start, fresh.phase, wait=False)
        program.add(IDLE, arg=300)
        program.step(STEP_BACKPRESSURE, 0 | 100 << 8)
        program.add(AHB_WAIT)
        position = fresh.start
        while position < fresh.end:
            last = min(fresh.end, position + 4 * rng.randint(1, 300))
            program.send(fresh, position, last)
            position = last
        program.sync()
        program.read(conn)
    for slice_index in (2, 7):
        directed_teardown_keeps_context(program, 8 * 50 + slice_index)
        directed_misaligned_setup(program, 8 * 51 + slice_index)
    return program


def teardown_with_fields(program, conn, seq, phase):
    """CONN_SEQ written with seq, then a tear-down whose phase field holds phase."""
    program.model.teardown(conn)
    program.add(TEARDOWN_FIELDS, arg=conn | phase << 11, word=seq & MASK32)


def read_all(program, conn):
    """A read op whose next sequence, phase and valid bit are all checked, valid or not."""
    program.sync(20)
    next_seq, phase, valid = program.model.read(conn)
    program.add(READ_ALL, arg=conn, word=next_seq | phase << 32 | int(valid) << 41)


def directed_teardown_keeps_context(program, conn):
    """A tear-down changes the valid bit alone, whatever CONN_SEQ and its own phase field hold."""
    stream = new_stream(program, conn)
    stream.fill(6000, (300, 900))
    ends = [fpdu[2] for fpdu in stream.fpdus]
    program.setup(conn, stream.start, stream.phase)
    assert program.send(stream, stream.start, ends[1])
    assert program.send(stream, ends[1], ends[4])
    program.sync()
    n = next_seq(program, stream)
    teardown_with_fields(program, conn, n ^ 0x5A5A5A5A, (stream.phase + 100) % 512)
    read_all(program, conn)
    assert program.send(stream, n, n + 256)

    # the same with a plain tear-down, CONN_SEQ still at the set-up's value
    program.setup(conn, n, stream.phase)
    assert program.send(stream, n, ends[6])
    program.sync()
    program.teardown(conn)
    read_all(program, conn)


def directed_misaligned_setup(program, conn):
    """A set-up two bytes after a header: every segment is dropped as DROP_MISALIGNED, also
    whole FPDUs from the third on, whose first marker names their start."""
    stream = new_stream(program, conn)
    stream.fill(7000, (600, 1000))
    program.setup(conn, stream.start + 2, stream.phase)
    fpdus = stream.fpdus
    ranges = [(header, end) for header, _, end in fpdus[2:4]]
    ranges += [(stream.start + 2, stream.start + 66), (stream.start, fpdus[0][2]), (fpdus[1][0], fpdus[1][2])]
    for first, last in ranges:
        probe = copy.deepcopy(program.model)
        _, events = probe.segment(conn, *stream.segment(first, last))
        assert [e.code for e in events] == [ref.DROP_MISALIGNED], events
        assert program.send(stream, first, last)
    program.sync()
    read_all(program, conn)


# resets
def reset_traffic(program, streams, count, cut_step=None, word=0):
    """Traffic, then a step in the middle of a segment; the model restarts after it."""
    rng = program.rng
    mixed_traffic(program, streams, count, out_of_order=0.3)
    if cut_step is None:
        return
    stream = rng.choice(streams)
    n = next_seq(program, stream)
    last = min(stream.end, n + 1024)
    program.send(stream, n, last, cut=max(1, (last - n + 63) // 64 // 2))
    program.step(cut_step, word)


def fresh_streams(program, count, first, conns=None):
    """New streams, on the given connections or on new ones spread over the slices."""
    streams = []
    for conn in conns or spread_connections(program, 1, first=first)[:count]:
        stream = new_stream(program, conn)
        stream.fill(2500, (14, 900))
        streams.append(stream)
    return streams


def after_core_reset(program, old_streams):
    """Flush; in the first cycle a segment of a connection that the reset cleared; then new streams
    on the same connections, so that state left in the SRAMs would show."""
    program.add(FLUSH)
    program.model.reset()
    stale = old_streams[0]
    program.send_zero(stale.conn, stale.start & MASK32, 128)
    program.step(STEP_WAIT_READY)
    streams = fresh_streams(program, 0, 0, conns=[s.conn for s in old_streams])
    set_up_streams(program, streams)
    return streams


def build_resets():
    program = Program("resets", 110, 1500)
    streams = fresh_streams(program, 8, 10)
    set_up_streams(program, streams)

    # core reset alone at its minimum length, in mid-segment
    reset_traffic(program, streams, 30, STEP_CORE_RESET, CORE_RESET_MIN_PS)
    streams = after_core_reset(program, streams)

    # fabric reset alone in mid-traffic: the core's traffic goes on untouched
    mixed_traffic(program, streams, 15, out_of_order=0.3)
    program.step(STEP_FABRIC_RESET, FABRIC_RESET_MIN_PS)
    mixed_traffic(program, streams, 15, out_of_order=0.3)
    finish_streams(program, streams)
    program.sync()
    for stream in streams:
        program.read(stream.conn)

    # reference reset alone: the PLL powers down, so the core is reset too
    streams = fresh_streams(program, 8, 70)
    set_up_streams(program, streams)
    reset_traffic(program, streams, 20, STEP_REF_RESET, REF_RESET_MIN_PS)
    streams = after_core_reset(program, streams)

    # all three together at their minimum lengths
    reset_traffic(program, streams, 20, STEP_ALL_RESETS, 0)
    streams = after_core_reset(program, streams)

    # a set-up during the SRAM clear ends with ERROR; one after it persists
    reset_traffic(program, streams, 10, STEP_SETUP_IN_CLEAR, 0)
    program.add(FLUSH)
    program.model.reset()
    program.step(STEP_WAIT_READY)
    streams = fresh_streams(program, 8, 160, conns=[s.conn for s in streams])
    set_up_streams(program, streams)
    program.add(IDLE, arg=400)
    for stream in streams:
        program.read(stream.conn)

    # a reset in each cycle of a register transfer between the clocks
    program.step(STEP_SWEEP_CORE, streams[0].conn | streams[0].start << 11 | streams[0].phase << 43)
    program.add(FLUSH)
    program.model.reset()
    program.step(STEP_WAIT_READY)
    streams = fresh_streams(program, 8, 190)
    set_up_streams(program, streams)
    program.step(STEP_SWEEP_FABRIC, streams[0].conn | streams[0].start << 11 | streams[0].phase << 43)
    mixed_traffic(program, streams, 10, out_of_order=0.3)
    program.sync()

    # resets from random start states
    for seed in range(3):
        program.step(STEP_RANDOM_START, 1000 + seed)
        program.add(FLUSH)
        program.model.reset()
        program.step(STEP_WAIT_READY)
        streams = fresh_streams(program, 8, 200 + 10 * seed)
        set_up_streams(program, streams)
        mixed_traffic(program, streams, 10, out_of_order=0.3)
        program.sync()
    finish_streams(program, streams)
    program.sync()
    core_resets_in_segments(program)
    return program


# Core reset in mid-segment. The testbench takes `taken` beats of a 24-beat in-order segment,
# then offers the next beat and resets the core together, holds that beat through the reset and
# sends the rest of the segment once in_ready rises. Those beats have no first beat before them,
# so the block discards them and the model sees nothing of them.
STEP_CORE_RESET_IN_SEGMENT = 30
SEGMENT_BEATS = 24


def core_reset_in_segment(program, slice_index, taken, reset_ps):
    conn = 8 * 243 + slice_index
    other = 8 * 244 + slice_index

    # the interrupted segment; the outputs of its first beats may leave before the reset
    stream = new_stream(program, conn)
    stream.fill(SEGMENT_BEATS * 64 + 1500, (14, 1500))
    program.setup(conn, stream.start, stream.phase)
    first = stream.start
    last = first + SEGMENT_BEATS * 64
    seq, data = stream.segment(first, last)
    beats, events = program.model.segment(conn, seq, data)
    program.announce(stream, last)
    program.expect(beats, events)
    program.step(STEP_CORE_RESET_IN_SEGMENT,
                 conn | (first - stream.start) << 11 | len(data) << 30 | taken << 43 | reset_ps << 48)
    program.model.reset()

    # the same connection with a new initial sequence, beside another of its slice
    streams = [new_stream(program, conn), new_stream(program, other)]
    for stream in streams:
        stream.fill(3000, (14, 1500))
    set_up_streams(program, streams)
    for _ in range(3):
        for stream in streams:
            n = next_seq(program, stream)
            if n < stream.end:
                assert program.send(stream, n, min(stream.end, n + 4 * program.rng.randint(64, 375)))
    finish_streams(program, streams)
    program.sync()
    for stream in streams:
        program.read(stream.conn)


def core_resets_in_segments(program):
    for slice_index, taken, reset_ps in ((1, 2, 8000), (4, 9, 28000), (6, 15, 17000), (3, 20, 12000)):
        core_reset_in_segment(program, slice_index, taken, reset_ps)


# PLL divider change, loss of lock and relock, bypass, test mode
def build_pll():
    program = Program("pll", 111, 3000)
    streams = fresh_streams(program, 8, 10)
    set_up_streams(program, streams)
    mixed_traffic(program, streams, 15, out_of_order=0.3)
    for step, word, first in ((STEP_PLL_DIVIDER, 8, 40), (STEP_PLL_DIVIDER, 20, 50), (STEP_PLL_DIVIDER, 10, 70),
                              (STEP_PLL_POWER_DOWN, 0, 100), (STEP_REF_STOP, 0, 115), (STEP_PLL_BYPASS, 1, 130),
                              (STEP_PLL_BYPASS, 0, 160), (STEP_TEST_MODE, 1, 190),
                              (STEP_TEST_MODE, 0, 220)):
        if step == STEP_REF_STOP:
            # stop the reference in the middle of a segment
            reset_traffic(program, streams, 6, STEP_REF_STOP, 0)
        else:
            program.step(step, word)
        program.add(FLUSH)
        program.model.reset()
        program.step(STEP_WAIT_READY)
        if step == STEP_TEST_MODE and word == 1:
            # the clock gates are enabled in test mode, which is not functional operation: no traffic
            continue
        streams = fresh_streams(program, 8, first, conns=[s.conn for s in streams])
        set_up_streams(program, streams)
        slow = step == STEP_PLL_BYPASS and word == 1
        mixed_traffic(program, streams, 4 if slow else 12, out_of_order=0.3, longest=600)
        if not slow:
            finish_streams(program, streams)
        program.sync()
    pll_changes_in_traffic(program, streams)
    return program


# PLL_CTRL change during traffic. With the egress and event ports stalled, every slice holds
# beats and a drop event when the testbench writes the new divider, so in_ready, out_valid and
# evt_valid are all 1 as the controller starts its sequence.
STEP_PLL_CHANGE_IN_TRAFFIC = 31


def pll_change_in_traffic(program, streams, divider, first):
    program.step(STEP_BACKPRESSURE, 3 | 0 << 8)
    used = {stream.conn for stream in streams}
    for stream in streams:
        # a segment of a connection that is not set up, for its drop event
        row = next(row for row in range(first, 255) if 8 * row + stream.conn % 8 not in used)
        unset = new_stream(program, 8 * row + stream.conn % 8)
        unset.fill(600, (14, 300))
        assert program.send(unset, unset.start, unset.start + 128)
        n = next_seq(program, stream)
        stream.fill(n - stream.start + 1200, (14, 600))
        assert program.send(stream, n, n + 4 * program.rng.randint(32, 150))
    program.step(STEP_PLL_CHANGE_IN_TRAFFIC, divider)
    program.add(FLUSH)
    program.model.reset()
    program.step(STEP_WAIT_READY)
    streams = fresh_streams(program, 8, first, conns=[s.conn for s in streams])
    set_up_streams(program, streams)
    mixed_traffic(program, streams, 8, out_of_order=0.3, longest=600)
    finish_streams(program, streams)
    program.sync()
    return streams


def pll_changes_in_traffic(program, streams):
    for divider, first in ((16, 230), (10, 240)):
        streams = pll_change_in_traffic(program, streams, divider, first)


BUILDERS = [build_workload, build_single, build_latency, build_ooo, build_markers, build_small,
            build_errors, build_backpressure, build_regs, build_resets, build_pll]


def main():
    os.makedirs(CASES_DIR, exist_ok=True)
    wanted = sys.argv[1:]
    index = []
    for builder in BUILDERS:
        name = builder.__name__[len("build_"):]
        if wanted and name not in wanted:
            continue
        print("generating", name, flush=True)
        program = builder()
        program.write()
        index.append("%s %d" % (name, len(program.records)))
    if not wanted:
        with open(os.path.join(CASES_DIR, "index.txt"), "w") as handle:
            handle.write("# generated by model/ref/gen_cases.py: run name and record count\n")
            handle.write("\n".join(index) + "\n")


if __name__ == "__main__":
    main()
