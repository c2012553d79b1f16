# Reference model unit tests
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model", "ref"))

import mpa_ref as ref
from mpa_ref import SliceModel
from mpa_traffic import MpaStream


def codes(events):
    return [(event.code, event.info) for event in events]


def beats_of(beats):
    return [(beat.fpdu_seq, beat.offset, len(beat.data), beat.last, beat.status) for beat in beats]


def test_crc32c_vectors():
    assert ref.crc32c(b"123456789") == 0xE3069283
    assert ref.crc32c(bytes(32)) == 0x8A9136AA
    assert ref.crc32c(bytes([0xFF] * 32)) == 0x62A8AB43
    assert ref.crc32c(bytes(range(32))) == 0x46DD794E


def test_crc_field_least_significant_byte_first():
    # the iSCSI specification's CRC examples (appendix B.4): 32 zero bytes give 0x8A9136AA,
    # sent as aa 36 91 8a
    assert ref.crc_field(bytes(32)) == bytes([0xAA, 0x36, 0x91, 0x8A])
    stream = MpaStream(35, 0, 100)
    stream.add_fpdu(30)
    assert stream.data[32:36] == ref.crc32c(bytes(stream.data[0:32])).to_bytes(4, "little")
    model = SliceModel()
    model.setup(35, 0, 100)
    beats, _ = model.segment(35, *stream.segment(0, 36))
    assert beats[-1].status == ref.STATUS_GOOD
    # the same field read big-endian is a bad CRC
    reversed_field = bytes(stream.data[0:32]) + bytes(reversed(stream.data[32:36]))
    model.setup(35, 0, 100)
    beats, _ = model.segment(35, 0, reversed_field)
    assert beats[-1].status == ref.STATUS_BAD


def test_crc32c_fold():
    rng = random.Random(5)
    for _ in range(20):
        first = bytes(rng.randrange(256) for _ in range(rng.randint(1, 60)))
        second = bytes(rng.randrange(256) for _ in range(rng.randint(1, 60)))
        whole = ref.crc32c_register(0xFFFFFFFF, first + second)
        head = ref.crc32c_register(0xFFFFFFFF, first)
        tail = ref.crc32c_register(0, second)
        assert ref.crc32c_fold(head, tail, len(second)) == whole


def test_markers_in():
    assert ref.markers_in(0, 512, 0) == 1
    assert ref.markers_in(4, 512, 0) == 0
    assert ref.markers_in(4, 1028, 0) == 2
    assert ref.markers_in(100, 101, 100) == 1


def test_smallest_fpdu():
    # phase 100 keeps the marker out of the 20 bytes at 0
    model = SliceModel()
    model.setup(9, 0, 100)
    stream = MpaStream(9, 0, 100)
    stream.add_fpdu(14)
    assert stream.end == 20
    beats, events = model.segment(9, *stream.segment(0, 20))
    assert beats_of(beats) == [(0, 0, 14, True, ref.STATUS_GOOD)]
    assert beats[0].data == bytes(ref.payload_byte(9, 0, i) for i in range(14))
    assert events == []
    assert model.read(9) == (20, 100, True)


def test_smallest_fpdus_cut_at_every_word():
    # every word boundary of a stream of 20-byte FPDUs, with a marker between
    # FPDUs and markers inside them
    for phase in (0, 8, 100):
        stream = MpaStream(9, 0, phase)
        for _ in range(30):
            stream.add_fpdu(14)
        for cut in range(4, stream.end, 4):
            model = SliceModel()
            model.setup(9, 0, phase)
            beats = []
            events = []
            for first, end in ((0, cut), (cut, stream.end)):
                more_beats, more_events = model.segment(9, *stream.segment(first, end))
                beats += more_beats
                events += more_events
            verdicts = {event.info for event in events if event.code == ref.FPDU_GOOD}
            assert len(verdicts) == len(events)
            for header in stream.headers():
                own = [beat for beat in beats if beat.fpdu_seq == header]
                assert b"".join(beat.data for beat in own) == bytes(
                    ref.payload_byte(9, header, i) for i in range(14))
                assert [beat.last for beat in own][-1] and sum(beat.last for beat in own) == 1
                if own[-1].status == ref.STATUS_EVENT:
                    assert header & 0x1FFFF in verdicts
                else:
                    assert own[-1].status == ref.STATUS_GOOD
            assert model.read(9) == (stream.end, phase, True)


def test_marker_is_stripped():
    # marker at 8 inside the FPDU at 0 points back 8 bytes
    model = SliceModel()
    model.setup(1, 0, 8)
    stream = MpaStream(1, 0, 8)
    stream.add_fpdu(30)
    assert stream.end == 40
    assert stream.data[10:12] == b"\x00\x08"
    beats, events = model.segment(1, *stream.segment(0, 40))
    assert beats_of(beats) == [(0, 0, 30, True, ref.STATUS_GOOD)]
    assert beats[0].data == bytes(ref.payload_byte(1, 0, i) for i in range(30))


def test_marker_ahead_of_header():
    # a marker at a header position has pointer 0 and the header follows it
    model = SliceModel()
    model.setup(2, 0, 20)
    stream = MpaStream(2, 0, 20)
    stream.add_fpdu(14)
    stream.add_fpdu(14)
    assert stream.headers() == [0, 24]
    assert stream.data[22:24] == b"\x00\x00"
    beats, events = model.segment(2, *stream.segment(0, 44))
    assert beats_of(beats) == [(0, 0, 14, True, 1), (24, 0, 14, True, 1)]


def test_beats_cut_every_64_bytes_per_segment():
    model = SliceModel()
    model.setup(3, 0, 508)
    stream = MpaStream(3, 0, 508)
    stream.add_fpdu(200)
    assert stream.end == 208
    beats, events = model.segment(3, *stream.segment(0, 208))
    assert beats_of(beats) == [(0, 0, 64, False, 0), (0, 64, 64, False, 0),
                               (0, 128, 64, False, 0), (0, 192, 8, True, 1)]
    # the same FPDU in two segments: the cut restarts at the second segment's first byte
    model.setup(3, 0, 508)
    beats, events = model.segment(3, *stream.segment(0, 104))
    assert beats_of(beats) == [(0, 0, 64, False, 0), (0, 64, 38, False, 0)]
    beats, events = model.segment(3, *stream.segment(104, 208))
    assert beats_of(beats) == [(0, 102, 64, False, 0), (0, 166, 34, True, 1)]


def test_verdict_follows_as_event():
    # the last ULPDU byte in one segment, the CRC in the next
    model = SliceModel()
    model.setup(4, 0, 508)
    stream = MpaStream(4, 0, 508)
    stream.add_fpdu(26)
    assert stream.end == 32
    beats, events = model.segment(4, *stream.segment(0, 28))
    assert beats_of(beats) == [(0, 0, 26, True, ref.STATUS_EVENT)]
    assert events == []
    beats, events = model.segment(4, *stream.segment(28, 32))
    assert beats == []
    assert codes(events) == [(ref.FPDU_GOOD, 0)]


def test_crc_errors():
    for corrupt in ("crc", "pad", "payload", "reserved"):
        model = SliceModel()
        model.setup(5, 0, 64)
        stream = MpaStream(5, 0, 64)
        stream.add_fpdu(101, corrupt=corrupt)
        beats, events = model.segment(5, *stream.segment(0, stream.end))
        assert beats[-1].status == ref.STATUS_BAD, corrupt


def test_drop_codes():
    model = SliceModel()
    stream = MpaStream(6, 1000, 0)
    stream.fill(3000, (100, 300))
    first = stream.segment(1000, 1400)
    assert codes(model.segment(6, *first)[1]) == [(ref.DROP_NOT_SETUP, 1000)]
    model.setup(6, 1000, 0)
    assert codes(model.segment(6, 1002, b"\0" * 8)[1]) == [(ref.DROP_MISALIGNED, 1002)]
    assert codes(model.segment(6, 1000, b"\0" * 6)[1]) == [(ref.DROP_MISALIGNED, 1000)]
    model.segment(6, *first)
    assert codes(model.segment(6, *stream.segment(1000, 1200))[1]) == [(ref.DROP_DUPLICATE, 1000)]
    assert codes(model.segment(6, 1400 + 65536, b"\0" * 64)[1]) == [(ref.DROP_WINDOW, 1400 + 65536)]
    assert codes(model.segment(6, 0, b"\0" * 64)[1]) == [(ref.DROP_DUPLICATE, 0)]
    # a segment that ends exactly at the window's edge passes the window check
    assert codes(model.segment(6, 1400 + 65536 - 64, b"\0" * 64)[1]) != [
        (ref.DROP_WINDOW, 1400 + 65536 - 64)]
    model.teardown(6)
    assert codes(model.segment(6, *stream.segment(1400, 1600))[1]) == [(ref.DROP_NOT_SETUP, 1400)]


def out_of_order_stream(conn, phase=0):
    # FPDUs of 200 to 300 bytes; every out-of-order cut below starts on a header
    stream = MpaStream(conn, 0, phase, seed=conn)
    stream.fill(6000, (150, 400))
    return stream


def test_third_hole_and_not_delineable():
    stream = out_of_order_stream(7)
    model = SliceModel()
    model.setup(7, 0, 0)
    headers = stream.headers()
    # blocks start on headers that a marker names, and end on headers
    delineable = []
    for h in headers[2:]:
        marker = h + (0 - h) % 512
        nxt = [x for x in headers if x > h]
        if nxt and marker + 4 <= nxt[0]:
            delineable.append((h, nxt[0]))
    (a1, b1), (a2, b2), (a3, b3) = delineable[0], delineable[3], delineable[6]
    for a, b in ((a1, b1), (a2, b2)):
        beats, events = model.segment(7, *stream.segment(a, b))
        assert events == [] and beats, (a, b)
    beats, events = model.segment(7, *stream.segment(a3, b3))
    assert codes(events) == [(ref.DROP_THIRD_HOLE, a3)]
    # a range whose first marker names a header behind its start
    inside = a3 + 8
    if (0 - inside) % 512 < b3 - inside:
        beats, events = model.segment(7, *stream.segment(inside, b3))
        assert codes(events) == [(ref.DROP_NOT_DELINEABLE, inside)]


def build_case1():
    # an in-order segment is never dropped for want of a pending entry
    stream = MpaStream(11, 1000, 1000 % 512, seed=3)
    while stream.end < 7000:
        stream.add_fpdu(stream.rng.randint(400, 700))
    return stream


def test_case_in_order_never_dropped_for_pending():
    stream = build_case1()
    model = SliceModel()
    model.setup(11, 1000, 1000 % 512)
    headers = stream.headers()
    # two out-of-order segments that start on a header a marker names and end inside an FPDU
    picks = []
    for h in headers:
        if h < 2600 or (picks and h < picks[-1][1] + 400):
            continue
        marker = h + (1000 - h) % 512
        nxt = [x for x in headers if x > h][0]
        if marker + 4 <= nxt and marker < h + 900:
            picks.append((h, h + 1000))
        if len(picks) == 2:
            break
    (a1, e1), (a2, e2) = picks
    assert not any(e1 == h for h in headers) and not any(e2 == h for h in headers)
    beats, events = model.segment(11, *stream.segment(a1, e1))
    assert events == [] and beats
    beats, events = model.segment(11, *stream.segment(a2, e2))
    assert codes(events) == [(ref.DROP_PENDING_FULL, a2)]
    # the missing in-order segment ends inside an FPDU and is still taken
    beats, events = model.segment(11, *stream.segment(1000, 2000))
    assert events == [] and beats
    assert model.read(11)[0] == 2000
    beats, events = model.segment(11, *stream.segment(2000, a1))
    assert model.read(11)[0] == e1


def test_case_first_fpdu_not_delineable():
    # a hole holds the header of the FPDU that the segment starts in
    phase = 1888 % 512
    stream = MpaStream(12, 1000, phase, seed=4)
    stream.add_fpdu(stream.fit_length(400))
    stream.add_fpdu(stream.fit_length(700))
    stream.add_fpdu(stream.fit_length(200))
    assert stream.headers() == [1000, 1400, 2100]
    stream.fill(3000)
    model = SliceModel()
    model.setup(12, 1000, phase)
    beats, events = model.segment(12, *stream.segment(2000, 3000))
    assert codes(events) == [(ref.DROP_NOT_DELINEABLE, 2000)]
    assert beats == []


def test_case_overlapping_retransmission_is_trimmed():
    # FPDU at 800 to 2200, next sequence 1000, its tail 2000 to 2200 pending, resend 1000 to 2500
    phase = 0
    stream = MpaStream(13, 800, phase, seed=5)
    stream.add_fpdu(stream.fit_length(1400))
    assert stream.fpdus[0][2] == 2200
    stream.fill(3400 - 800)
    model = SliceModel()
    model.setup(13, 800, phase)
    model.segment(13, *stream.segment(800, 1000))
    beats, events = model.segment(13, *stream.segment(2000, 2200))
    assert events == []
    assert beats and all(b.fpdu_seq == 800 for b in beats)
    assert beats[-1].last and beats[-1].status == ref.STATUS_EVENT
    # a header range after the tail would need a second partial
    beats, events = model.segment(13, *stream.segment(2200, 2204))
    assert codes(events) == [(ref.DROP_PENDING_FULL, 2200)]
    beats, events = model.segment(13, *stream.segment(1000, 2500))
    assert codes(events) == [(ref.FPDU_GOOD, 800), (ref.TRIMMED, 2000)]
    # the fold's verdict comes before TRIMMED
    assert all(b.fpdu_seq == 800 for b in beats)
    assert sum(len(b.data) for b in beats) == 1000 - 4 * ref.markers_in(1000, 2000, phase)
    assert model.read(13)[0] == 2200


def test_case_trimmed_event():
    # a resend that spans a hole beyond the block is trimmed at the block's start
    stream = MpaStream(14, 0, 0, seed=6)
    stream.add_fpdu(stream.fit_length(1000))
    stream.add_fpdu(stream.fit_length(1000))
    stream.fill(4000)
    model = SliceModel()
    model.setup(14, 0, 0)
    model.segment(14, *stream.segment(1000, 1500))
    beats, events = model.segment(14, *stream.segment(0, 1800))
    assert codes(events) == [(ref.TRIMMED, 1000)]
    assert model.read(14)[0] == 1500


def test_case_late_bad_marker_is_connection_error():
    # markers at offsets 100, 612 and 1124 of a 1460-byte in-order segment, the third one bad
    phase = 100
    stream = MpaStream(15, 0, phase, seed=7)
    stream.add_fpdu(stream.fit_length(1000))
    stream.add_fpdu(stream.fit_length(460), pointer_error=8)
    assert stream.end == 1460
    model = SliceModel()
    model.setup(15, 0, phase)
    beats, events = model.segment(15, *stream.segment(0, 1460))
    assert codes(events) == [(ref.CONN_ERROR_MARKER, 1124)]
    assert beats[0].offset == 0 and beats and beats[-1].fpdu_seq == 1000
    assert sum(len(b.data) for b in beats if b.fpdu_seq == 1000) == 1124 - 1000 - 2
    assert model.read(15)[2] is False
    assert codes(model.segment(15, 1460, b"\0" * 4)[1]) == [(ref.DROP_NOT_SETUP, 1460)]


def test_illegal_length():
    stream = MpaStream(16, 0, 300, seed=8)
    stream.add_fpdu(100)
    stream.add_fpdu(100, length_field=4089)
    model = SliceModel()
    model.setup(16, 0, 300)
    beats, events = model.segment(16, *stream.segment(0, stream.end))
    assert codes(events) == [(ref.CONN_ERROR_LENGTH, 108)]
    assert beats_of(beats) == [(0, 0, 64, False, 0), (0, 64, 36, True, 1)]


def test_tail_fragment_fold_bad():
    stream = MpaStream(17, 0, 0, seed=9)
    stream.add_fpdu(1200, corrupt="payload")
    stream.fill(2000)
    model = SliceModel()
    model.setup(17, 0, 0)
    model.segment(17, *stream.segment(0, 400))
    beats, events = model.segment(17, *stream.segment(800, stream.fpdus[0][2]))
    assert events == [] and beats[-1].status == ref.STATUS_EVENT
    beats, events = model.segment(17, *stream.segment(400, 800))
    assert codes(events) == [(ref.FPDU_BAD, stream.fpdus[0][0])]


def test_random_streams_round_trip():
    # every byte delivered once, in random order and overlaps, gives every ULPDU byte once
    for seed in range(12):
        rng = random.Random(seed)
        phase = rng.randrange(0, 512, 4)
        start = (rng.randrange(1 << 32) & ~3) | (phase & 3)
        stream = MpaStream(20 + seed, start, phase, seed=seed)
        stream.fill(12000, (14, 1200))
        model = SliceModel()
        model.setup(20 + seed, start, phase)
        got = {}
        verdicts = {}
        end = stream.end
        while True:
            n = model.conns[20 + seed].next_seq
            n = start + ((n - start) & ref.MASK32)
            if n >= end - 8:
                break
            first = n + 4 * rng.randrange(0, 600) if rng.random() < 0.6 else n
            first = min(first, end - 4)
            last = min(end, first + 4 * rng.randint(1, 400))
            try:
                beats, events = model.segment(20 + seed, *stream.segment(first, last))
            except ref.Ambiguous:
                continue
            for beat in beats:
                for i, byte in enumerate(beat.data):
                    key = (beat.fpdu_seq, beat.offset + i)
                    assert key not in got, (seed, key)
                    got[key] = byte
                if beat.last and beat.status in (1, 2):
                    verdicts[beat.fpdu_seq] = beat.status
            for event in events:
                assert event.code not in (ref.CONN_ERROR_MARKER, ref.CONN_ERROR_LENGTH), (seed, event)
                if event.code in (ref.FPDU_GOOD, ref.FPDU_BAD):
                    verdicts[event.info] = event.code
        complete = [f for f in stream.fpdus if f[2] <= n]
        for header, length, _ in complete:
            for offset in range(length):
                assert got[(header & ref.MASK32, offset)] == ref.payload_byte(20 + seed, header, offset)
            key = header & ref.MASK32
            assert verdicts.get(key, verdicts.get(key & 0x1FFFF)) == 1, (seed, header)


def test_unfinished_tail_extended_and_folded():
    # markers 100 bytes after the first header and every 512 bytes, one inside each FPDU
    start = 4000
    phase = (start + 100) % 512
    stream = MpaStream(31, start, phase)
    headers = [stream.add_fpdu(length) for length in (400, 420, 380)]
    marker = start + 100
    model = SliceModel()
    model.setup(31, start, phase)
    beats, events = model.segment(31, *stream.segment(start, marker))
    assert events == [] and not beats[-1].last
    beats, events = model.segment(31, *stream.segment(headers[1], headers[2]))
    assert events == [] and beats[-1].last and beats[-1].status == ref.STATUS_GOOD
    # a tail fragment that ends before the CRC field, then resent up to the block after it
    beats, events = model.segment(31, *stream.segment(marker + 4, headers[1] - 4))
    assert events == [] and beats[-1].last and beats[-1].status == ref.STATUS_EVENT
    beats, events = model.segment(31, *stream.segment(marker + 4, headers[1]))
    assert beats == [] and events == []
    beats, events = model.segment(31, *stream.segment(marker, marker + 4))
    assert beats == [] and codes(events) == [(ref.FPDU_GOOD, headers[0])]
    assert model.read(31)[0] == headers[2]


def test_trimmed_segment_that_is_dropped_has_no_trimmed_event():
    stream = MpaStream(32, 8000, 0)
    stream.fill(20000, (1000, 2000))
    model = SliceModel()
    model.setup(32, 8000, 0)
    fpdus = [f for f in stream.fpdus if f[0] > 9000]
    header, _, end = fpdus[0]
    # the block: an FPDU located by its own marker
    beats, events = model.segment(32, *stream.segment(header, end))
    assert events == [] and beats
    # from inside the FPDU before it, across the block and past its end: not delineable
    beats, events = model.segment(32, *stream.segment(header - 400, fpdus[1][2]))
    assert beats == [] and codes(events) == [(ref.DROP_NOT_DELINEABLE, header - 400)]


def test_setup_off_the_phase_misaligns_every_segment():
    stream = MpaStream(33, 4000, 96, seed=33)
    stream.fill(6000, (600, 1000))
    model = SliceModel()
    model.setup(33, 4002, 96)
    # whole FPDUs whose first marker names their start, and the range at N itself
    for header, _, end in stream.fpdus[2:5]:
        beats, events = model.segment(33, *stream.segment(header, end))
        assert beats == [] and codes(events) == [(ref.DROP_MISALIGNED, header)]
    assert codes(model.segment(33, 4002, b"\0" * 64)[1]) == [(ref.DROP_MISALIGNED, 4002)]
    assert model.read(33) == (4002, 96, True)


def test_teardown_keeps_next_sequence_and_phase():
    stream = MpaStream(34, 2000, 40, seed=34)
    stream.fill(3000, (100, 400))
    model = SliceModel()
    model.setup(34, 2000, 40)
    end = stream.fpdus[3][2]
    model.segment(34, *stream.segment(2000, end))
    model.teardown(34)
    assert model.read(34) == (end, 40, False)


def main():
    names = [name for name in sorted(globals()) if name.startswith("test_")]
    for name in names:
        print("running", name, flush=True)
        globals()[name]()
    print("reference model: %d tests passed" % len(names))


if __name__ == "__main__":
    main()
