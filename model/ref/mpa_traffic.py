# MPA stream builder

import random

from mpa_ref import MASK32, crc32c, crc_field, is_marker, payload_byte, content_bytes


def marker_reserved(position):
    """Reserved bytes of the marker at position: not checked by the slice, covered by the CRC."""
    return ((position & MASK32) * 0x9E5 & MASK32) >> 3 & 0xFFFF


def checksum(data):
    value = 0
    for byte in data:
        value = (value * 31 + byte) & MASK32
    return value


class MpaStream:
    def __init__(self, conn, start, phase, seed=1):
        assert (start - phase) % 4 == 0, "stream start must be on a word of the phase"
        self.conn = conn
        self.start = start
        self.phase = phase
        self.data = bytearray()
        self.fpdus = []
        self.rng = random.Random(seed)
        self.corrupted = set()
        # one entry per FPDU: (length, length field, CRC, pointer error, patch or None, end)
        self.log = []

    @property
    def end(self):
        return self.start + len(self.data)

    def _marker(self, pointer):
        self.data += marker_reserved(self.end).to_bytes(2, "big") + (pointer & 0xFFFF).to_bytes(2, "big")

    def raw_length(self, length, position=None):
        """Raw bytes that an FPDU of this ULPDU length takes from position, markers included."""
        position = self.end if position is None else position
        first = position
        if is_marker(position, self.phase):
            position += 4
        remaining = content_bytes(length)
        while remaining:
            if is_marker(position, self.phase) and remaining != content_bytes(length):
                position += 4
                continue
            remaining -= 4
            position += 4
        return position - first

    def fit_length(self, raw):
        """ULPDU length whose FPDU fills exactly raw bytes from the end, or None."""
        for length in range(min(raw, 4088), 13, -1):
            if self.raw_length(length) == raw:
                return length
        return None

    def add_fpdu(self, length, corrupt=None, pointer_error=0, length_field=None):
        """Append one FPDU; returns its header position.

        corrupt: None, "crc", "pad", "payload" or "reserved" (a byte changed after the CRC)
        pointer_error: added to the back-pointer of the FPDU's first inner marker
        length_field: value written in place of the ULPDU length
        """
        if is_marker(self.end, self.phase):
            self._marker(0)
        header = self.end
        field = length if length_field is None else length_field
        body = bytearray(field.to_bytes(2, "big"))
        body += bytes(payload_byte(self.conn, header, offset) for offset in range(length))
        while len(body) % 4:
            body.append(0)
        inner_markers = []
        for index in range(0, len(body), 4):
            if index and is_marker(self.end, self.phase):
                inner_markers.append(self.end)
                pointer = self.end - header
                if len(inner_markers) == 1:
                    pointer += pointer_error
                self._marker(pointer)
            last_body_at = self.end
            self.data += body[index:index + 4]
        if is_marker(self.end, self.phase):
            inner_markers.append(self.end)
            pointer = self.end - header
            if len(inner_markers) == 1:
                pointer += pointer_error
            self._marker(pointer)
        crc_at = self.end
        covered = bytes(self.data[header - self.start:crc_at - self.start])
        crc = crc32c(covered)
        self.data += crc_field(covered)
        patch = None
        if corrupt == "crc":
            patch = (crc_at + self.rng.randrange(4), 0x5A)
        elif corrupt == "payload":
            position = self.payload_position(header, self.rng.randrange(length))
            self.corrupted.add(position)
            patch = (position, 0x81)
        elif corrupt == "pad":
            assert (2 + length) % 4, "no pad byte in this FPDU"
            patch = (last_body_at + 3, 0x24)
        elif corrupt == "reserved":
            assert inner_markers, "no marker inside this FPDU"
            patch = (inner_markers[-1], 0x18)
        if patch is not None:
            self.data[patch[0] - self.start] ^= patch[1]
        self.fpdus.append((header, length, self.end))
        self.log.append((length, field, crc, pointer_error, patch, self.end))
        return header

    def add_raw_fpdu(self, data):
        """Append one FPDU typed in whole, CRC field included, with no marker inside it."""
        header = self.end
        assert not any(is_marker(header + index, self.phase) for index in range(0, len(data), 4))
        length = int.from_bytes(data[0:2], "big")
        assert content_bytes(length) == len(data)
        self.data += data
        self.fpdus.append((header, length, self.end))
        self.log.append(("raw", bytes(data), self.end))
        return header

    def payload_position(self, header, offset):
        position = header
        content = 0
        while True:
            if is_marker(position, self.phase) and position != header:
                position += 4
                continue
            if content + 4 > offset + 2:
                return position + (offset + 2 - content)
            content += 4
            position += 4

    def fill(self, total, lengths=None):
        """Append FPDUs of random legal lengths until the stream holds total raw bytes."""
        lengths = lengths or (14, 1500)
        while len(self.data) < total:
            self.add_fpdu(self.rng.randint(*lengths))

    def segment(self, first, end):
        """(32-bit sequence, bytes) of the stream range [first, end)."""
        assert self.start <= first <= end <= self.end
        return first & MASK32, bytes(self.data[first - self.start:end - self.start])

    def headers(self):
        return [fpdu[0] for fpdu in self.fpdus]
