#!/usr/bin/env python3
# ============================================================================
# tsu_cases.py : testbench input files for every Tabora-TSU run
# ============================================================================

import argparse
import pathlib
import random
import sys

from tsu_model import (CHANNELS, COUNTERS, EOP_ERROR, EOP_NONE, ETHER_IPV4, ETHER_IPV6,
                       ETHER_PTP, MARK_EITHER, MARK_TAKE, REVISION_ID, THRESHOLD_MASK,
                       UDP_EVENT, VLAN_TPID, TsuModel, control_word, crc24, eop_bytes)

PERIOD_NS    = 0.709
WORD_GBPS    = 64 / PERIOD_NS
RECORD_BITS  = 600

# array sizes of the testbench
RECORD_MAX   = 1 << 15
SEGMENT_MAX  = 1 << 14
PIECE_MAX    = 1 << 13
PACKET_MAX   = 1 << 13
BURST_MAX    = 1 << 14

# ----------------------------------------------------------------------------
# Record codes, shared with the testbench
# ----------------------------------------------------------------------------

OP_HEADER    = 0x7F
OP_SEG       = 0x01
OP_IDLE      = 0x02
OP_DRAIN     = 0x03
OP_SYNC      = 0x04
OP_TXMODE    = 0x05
OP_CORE_RST  = 0x06
OP_AHB_RST   = 0x07
OP_EPOCH     = 0x08
OP_MARK      = 0x09
OP_RATE      = 0x0A
OP_WINDOW    = 0x0B
OP_JUNK      = 0x0C
OP_STOP      = 0x0F

OP_WRITE     = 0x21
OP_READ      = 0x22
OP_WAITH     = 0x23
OP_BSYNC     = 0x24
OP_PROBE     = 0x25
OP_XSWEEP    = 0x26
OP_BJUNK     = 0x28
OP_BSTOP     = 0x2F

OP_PIECE     = 0x40
OP_PACKET    = 0x41

TX_ALWAYS    = 0
TX_RANDOM    = 1
TX_SWEEP     = 2
TX_PAUSE     = 3
TX_MASK      = 4

RESP_OKAY    = 0
RESP_ERROR   = 1
RESP_IGNORED = 2
RESP_NOT_OK  = 4

FLAG_PIPELINE = 0x01
FLAG_SEQ      = 0x02
FLAG_OTHER    = 0x04
FLAG_BUSY     = 0x08

RUN_LATENCY    = 0x02
RUN_FIGURES    = 0x04
RUN_THROUGHPUT = 0x08

RESET_CORE   = 1
RESET_AHB    = 2
RESET_BOTH   = 3

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REG = {
    "ID":             0x000,
    "CONTROL":        0x004,
    "CAL_LO":         0x008,
    "CAL_HI":         0x00C,
    "HELD":           0x010,
    "HELD_THRESHOLD": 0x014,
    "SEGMENTS":       0x020,
    "BURSTS":         0x024,
    "CRC_ERRORS":     0x028,
    "EDITED":         0x02C,
    "HOLDS":          0x030,
    "DROPPED":        0x034,
    "TRAILER_MISSED": 0x038,
    "TRUNCATED":      0x03C,
    "COUNTER_CLEAR":  0x040,
}
REVISION   = "A"
ID_VALUE   = REVISION_ID[REVISION]
RESERVED_A = (0x014, 0x018, 0x01C, 0x044, 0x048, 0x07C, 0x080, 0x100, 0x400, 0x800, 0xFFC)
RESERVED   = RESERVED_A
MASK32     = 0xFFFFFFFF
MASK64     = (1 << 64) - 1

# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------


def ptp_message(rng, message_type, length, version=2, old=0, sdo=0, minor=0):
    body = bytearray(rng.randbytes(length))
    body[0] = ((sdo & 0xF) << 4) | (message_type & 0xF)
    body[1] = ((minor & 0xF) << 4) | (version & 0xF)
    body[2:4] = length.to_bytes(2, "big")
    body[8:16] = (old & MASK64).to_bytes(8, "big")
    return body


def ethernet(rng, ether_type, payload, tags=(), size=None, cut=None):
    frame = bytearray(rng.randbytes(12))
    for tpid in tags:
        frame += tpid.to_bytes(2, "big") + rng.randbytes(2)
    frame += ether_type.to_bytes(2, "big") + payload
    if len(frame) < 60:
        frame += bytes(60 - len(frame))
    frame += rng.randbytes(4)
    if size is not None and size > len(frame):
        frame += rng.randbytes(size - len(frame))
    if cut is not None:
        frame = frame[:cut]
    return frame


def udp_header(rng, port, length, source=None):
    source = UDP_EVENT if source is None else source
    return (source.to_bytes(2, "big") + port.to_bytes(2, "big") +
            length.to_bytes(2, "big") + (rng.getrandbits(16) | 1).to_bytes(2, "big"))


def ipv4_header(rng, length, protocol=17, first=0x45, flags=0x4000):
    head = bytearray(rng.randbytes(20))
    head[0] = first
    head[2:4] = length.to_bytes(2, "big")
    head[6:8] = flags.to_bytes(2, "big")
    head[9] = protocol
    return head


def ipv6_header(rng, length, next_header=17, first=0x60):
    head = bytearray(rng.randbytes(40))
    head[0] = (first & 0xF0) | (head[0] & 0x0F)
    head[4:6] = length.to_bytes(2, "big")
    head[6] = next_header
    return head


def ptp_frame(rng, form, vlan=False, message_type=0, length=44, version=2, old=0,
              port=UDP_EVENT, source=None, ip_first=None, flags=0x4000, protocol=17,
              udp_extra=2, size=None, cut=None, sdo=0, minor=0, tags=None):
    message = ptp_message(rng, message_type, length, version, old, sdo, minor)
    tags = tags if tags is not None else ((VLAN_TPID,) if vlan else ())
    if form == "eth":
        return ethernet(rng, ETHER_PTP, message, tags, size, cut)
    if form == "ipv4":
        udp = udp_header(rng, port, 8 + length, source)
        ip = ipv4_header(rng, 20 + 8 + length, protocol,
                         0x45 if ip_first is None else ip_first, flags)
        return ethernet(rng, ETHER_IPV4, ip + udp + message, tags, size, cut)
    if form == "ipv6":
        extra = rng.randbytes(udp_extra)
        udp = udp_header(rng, port, 8 + length + udp_extra, source)
        ip = ipv6_header(rng, 8 + length + udp_extra, protocol,
                         0x60 if ip_first is None else ip_first)
        return ethernet(rng, ETHER_IPV6, ip + udp + message + extra, tags, size, cut)
    raise ValueError(form)


def plain_frame(rng, size, kind="random"):
    if kind == "ipv4udp":
        payload = ipv4_header(rng, size - 18) + udp_header(rng, 1024 + rng.getrandbits(12), size - 38)
    elif kind == "ipv4tcp":
        payload = ipv4_header(rng, size - 18, protocol=6)
    elif kind == "ipv6tcp":
        payload = ipv6_header(rng, size - 58, next_header=6)
    elif kind == "arp":
        payload = bytearray(rng.randbytes(28))
    else:
        payload = bytearray()
    ether = {"ipv4udp": ETHER_IPV4, "ipv4tcp": ETHER_IPV4, "ipv6tcp": ETHER_IPV6,
             "arp": 0x0806}.get(kind, 0x9000 + rng.getrandbits(8))
    frame = ethernet(rng, ether, payload)
    if len(frame) < size:
        frame = frame[:-4] + rng.randbytes(size - len(frame)) + frame[-4:]
    return frame[:size]


def frame_words(rng, frame):
    """Words of a frame, the padding of the last word random, and its valid bytes."""
    padded = bytes(frame) + rng.randbytes((-len(frame)) % 8)
    words = [int.from_bytes(padded[i:i + 8], "big") for i in range(0, len(padded), 8)]
    valid = len(frame) - 8 * (len(words) - 1)
    return words, valid


def split_bursts(count, longest=32, shortest=8):
    sizes = []
    while count > longest:
        take = count - shortest if count - longest < shortest else longest
        sizes.append(take)
        count -= take
    sizes.append(count)
    return sizes


# ----------------------------------------------------------------------------
# Run programme
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, name, seed, flags=0):
        self.name = name
        self.rng = random.Random(seed)
        self.flags = flags
        self.model = TsuModel(REVISION)
        self.lane_a = []
        self.lane_b = []
        self.words = []
        self.span = []
        self.open_code = None
        self.next_gap = 0
        self.next_not_before = 0
        self.control_flip = 0
        self.unused_bits = False
        self.syncs = 0
        self.burst_tag = 0
        self.in_burst = False
        self.segment_bursts = set()
        self.parts = 0
        self.data_words = 0
        self.segments = 0
        self.cycles_hint = 0
        self.cal = 0
        self.rate = None
        self.rate_base = 0
        self.threshold_open = None

    def pace(self, words_per_cycle):
        """Give later segments a not-before cycle for an offered load in data words a cycle."""
        self.rate = words_per_cycle
        self.rate_base = self.data_words

    # Segment stream
    def _push(self, value, is_control, opens=False):
        self.words.append((value, is_control))
        if not is_control and self.in_burst:
            self.segment_bursts.add(self.burst_tag)
            self.data_words += 1
        # a control word is a word of the burst it closes and of the one it opens
        if is_control and self.in_burst:
            self.segment_bursts.add(self.burst_tag)
        if opens:
            self.segment_bursts.add(self.burst_tag + 1)
        if len(self.words) < 8:
            return
        values = [word for word, _ in self.words]
        ctrl = sum(flag << i for i, (_, flag) in enumerate(self.words))
        ordinal = self.model.feed(values, ctrl)
        first, closing = self.model.segment_notes[ordinal]
        if self.rate:
            before = self.data_words - sum(1 for _, flag in self.words if not flag) - self.rate_base
            self.next_not_before = int(before / self.rate)
        self.lane_a.append((OP_SEG, self.next_gap, self.next_not_before, first, closing, ctrl, values))
        self.parts += max(1, len(self.segment_bursts))
        self.segments += 1
        self.cycles_hint += 1 + self.next_gap
        self.segment_bursts = set()
        self.words = []
        self.next_gap = 0
        self.next_not_before = 0

    def control(self, kind, sop=0, channel=0):
        eop = self.open_code if self.open_code is not None else EOP_NONE
        unused = 0
        if self.unused_bits:
            unused = (self.rng.getrandbits(19) << 39) | (self.rng.getrandbits(8) << 24)
        word = control_word(kind, sop, eop, channel, unused)
        word |= crc24(self.span + [word])
        self._push(word ^ self.control_flip, 1, bool(kind))
        self.control_flip = 0
        self.span = []
        self.open_code = None
        self.in_burst = bool(kind)
        if kind:
            self.burst_tag += 1

    def data(self, values, flips=()):
        for index, value in enumerate(values):
            self.span.append(value)
            flip = 0
            for word, bit in flips:
                if word == index:
                    flip ^= 1 << bit
            self._push(value ^ flip, 0)

    def burst(self, channel, sop, values, end_code, flips=()):
        self.control(1, sop, channel)
        self.data(values, flips)
        self.open_code = end_code

    def idle(self, count=1):
        for _ in range(count):
            self.control(0)

    def align(self, position):
        while len(self.words) != position % 8:
            self.control(0)

    def gap(self, cycles):
        self.next_gap = cycles

    def flush(self):
        if self.open_code is not None:
            self.control(0)
        while self.words:
            self.control(0)

    def end_segment(self):
        while self.words:
            self.control(0)

    def flip_next_control(self, bit):
        self.control_flip ^= 1 << bit

    # Packets as bursts
    def bursts_of(self, channel, frame, sizes=None, last_code=None):
        words, valid = frame_words(self.rng, frame)
        sizes = sizes or split_bursts(len(words))
        if sum(sizes) != len(words):
            raise ValueError(f"burst sizes {sizes} do not cover {len(words)} words")
        out = []
        index = 0
        for number, size in enumerate(sizes):
            chunk = words[index:index + size]
            index += size
            if index == len(words):
                code = eop_bytes(valid) if last_code is None else last_code
            else:
                code = EOP_NONE
            out.append({"channel": channel, "sop": int(number == 0), "values": chunk, "code": code})
        return out

    def send(self, item, flips=()):
        self.burst(item["channel"], item["sop"], item["values"], item["code"], flips)

    def packet(self, channel, frame, sizes=None, position=None, last_code=None):
        for number, item in enumerate(self.bursts_of(channel, frame, sizes, last_code)):
            if number == 0 and position is not None:
                self.align(position)
            self.send(item)

    # Lane operations
    def op_a(self, *op):
        self.lane_a.append(op)

    def op_b(self, *op):
        self.lane_b.append(op)
        self.cycles_hint += {OP_XSWEEP: 5000, OP_WAITH: 3 * op[1] if len(op) > 1 else 0,
                             OP_BJUNK: 60 * (op[1] if len(op) > 1 else 0)}.get(op[0], 40)

    def drain(self, timeout=6000):
        self.flush()
        self.op_a(OP_DRAIN, len(self.model.pieces), timeout)

    def sync(self):
        self.syncs += 1
        self.op_a(OP_SYNC, self.syncs)
        self.op_b(OP_BSYNC, self.syncs)

    def quiesce(self):
        self.drain()
        self.sync()
        if self.threshold_open is not None:
            self.model.close_threshold_write()
            self.read("HELD_THRESHOLD", self.threshold_open & THRESHOLD_MASK)
            self.threshold_open = None

    def tx_mode(self, mode, first=0, second=0):
        self.op_a(OP_TXMODE, mode, first, second)

    def tx_mask(self, mask):
        """tx_ready low in the cycles whose bits are set, bit 0 the next cycle."""
        self.op_a(OP_TXMODE, TX_MASK, mask & 0xFFFF, (mask >> 16) & MASK32)

    def idle_for(self, cycles):
        """Framer idle for a number of cycles, at a segment boundary."""
        if self.words:
            raise ValueError("idle cycles inside a segment")
        self.op_a(OP_IDLE, cycles)
        self.cycles_hint += cycles

    def write(self, name, value, size=2, expect=RESP_OKAY, flags=0, wait=0):
        address = REG[name] if isinstance(name, str) else name
        self.op_b(OP_WRITE, address, value & MASK32, size, expect, flags, wait)

    def read(self, name, value, mask=MASK32, size=2, expect=RESP_OKAY, flags=0, wait=0):
        address = REG[name] if isinstance(name, str) else name
        self.op_b(OP_READ, address, value & MASK32, mask, size, expect, flags, wait)

    def wait_hclk(self, cycles):
        self.op_b(OP_WAITH, cycles)

    def check_registers(self, names=None):
        values = self.model.registers()
        for name in names or (COUNTERS + ("HELD",)):
            self.read(name, values[name], 0xFF if name == "HELD" else MASK32)

    def set_cal(self, value):
        self.cal = value & MASK64
        self.write("CAL_LO", self.cal & MASK32)
        self.write("CAL_HI", self.cal >> 32)
        self.read("CAL_LO", self.cal & MASK32)
        self.read("CAL_HI", self.cal >> 32)

    def set_edit(self, value):
        self.write("CONTROL", value)
        self.read("CONTROL", value, 0x1)
        self.model.set_edit(value)

    def set_threshold(self, value):
        """Program HELD_THRESHOLD while the stream is quiet, after a sync."""
        if self.model.revision == "A":
            raise ValueError("HELD_THRESHOLD is reserved in revision A")
        self.write("HELD_THRESHOLD", value)
        self.read("HELD_THRESHOLD", value & THRESHOLD_MASK)
        self.model.set_threshold(value)

    def write_threshold_live(self, value):
        """Write HELD_THRESHOLD while traffic flows. The stream drains first, and
        every release up to the next drain may see either value."""
        if self.model.revision == "A":
            raise ValueError("HELD_THRESHOLD is reserved in revision A")
        if self.threshold_open is None:
            self.quiesce()
        self.write("HELD_THRESHOLD", value)
        self.model.open_threshold_write(value)
        self.threshold_open = value

    def clear_counters(self):
        self.write("COUNTER_CLEAR", 1)
        self.model.counter_clear()

    def core_reset(self, delay=0, length_ps=0, with_ahb=False):
        self.op_a(OP_CORE_RST, delay, length_ps, int(with_ahb))

    def epoch(self):
        """Close the stream and start the one seen after a core reset."""
        if self.threshold_open is not None:
            raise ValueError("a threshold write is still open at a core reset")
        self.flush()
        self.op_a(OP_EPOCH)
        self.model.core_reset()
        self.span = []
        self.open_code = None
        self.in_burst = False
        self.cal = 0
        self.idle(1)

    # Output
    def records(self):
        header_size = 1
        body_a = self.lane_a + [(OP_STOP,)]
        body_b = self.lane_b + [(OP_BSTOP,)]
        pieces = self.model.pieces
        packets = self.model.packets
        start_a = header_size
        start_b = start_a + len(body_a)
        start_pieces = start_b + len(body_b)
        start_packets = start_pieces + len(pieces)
        end = start_packets + len(packets)
        watchdog = 4 * self.cycles_hint + 20000 + 400 * self.syncs
        header = ((OP_HEADER << 592) | start_a | (start_b << 32) | (start_pieces << 64) |
                  (start_packets << 96) | (end << 128) | (watchdog << 160) | (self.flags << 192) |
                  (self.segments << 224))
        lines = [header]
        lines += [encode_a(op) for op in body_a]
        lines += [encode_b(op) for op in body_b]
        lines += [encode_piece(piece) for piece in pieces]
        lines += [encode_packet(packet) for packet in packets]
        return lines

    def write_file(self, folder):
        limits = {"segments": (self.segments, SEGMENT_MAX), "pieces": (len(self.model.pieces), PIECE_MAX),
                  "packets": (len(self.model.packets), PACKET_MAX), "bursts": (len(self.model.bursts), BURST_MAX)}
        for what, (count, limit) in limits.items():
            if count > limit:
                raise SystemExit(f"{self.name}: {count} {what}, the testbench holds {limit}")
        if self.model.unclear:
            raise SystemExit(f"{self.name}: cases the interface leaves open: {self.model.unclear[:4]}")
        if self.open_code is not None or self.words:
            raise SystemExit(f"{self.name}: stream not flushed")
        if self.threshold_open is not None:
            raise SystemExit(f"{self.name}: threshold write not closed by a drain")
        lines = self.records()
        if len(lines) > RECORD_MAX:
            raise SystemExit(f"{self.name}: {len(lines)} records, the testbench holds {RECORD_MAX}")
        path = folder / f"{self.name}.hex"
        with open(path, "w") as out:
            out.write(f"// generated by model/tsu_cases.py for run {self.name}, do not edit\n")
            for value in lines:
                out.write(f"{value:0{RECORD_BITS // 4}x}\n")
        return path


def encode_a(op):
    code = op[0]
    value = code << 592
    if code == OP_SEG:
        _, gap, not_before, first, closing, ctrl, words = op
        value |= (gap & 0xFF) << 584
        value |= (not_before & 0xFFFFFF) << 560
        value |= ((first + 1) if first is not None else 0) << 544
        value |= ((closing + 1) if closing is not None else 0) << 528
        value |= ctrl << 512
        for i, word in enumerate(words):
            value |= word << (64 * i)
    elif code in (OP_IDLE, OP_SYNC, OP_MARK, OP_EPOCH, OP_STOP, OP_JUNK):
        value |= (op[1] if len(op) > 1 else 0) & MASK32
    elif code == OP_DRAIN:
        value |= op[1] | (op[2] << 32)
    elif code == OP_TXMODE:
        value |= op[1] | (op[2] << 16) | (op[3] << 32)
    elif code == OP_CORE_RST:
        value |= op[1] | (op[2] << 32) | (op[3] << 64)
    elif code == OP_AHB_RST:
        value |= op[1] | (op[2] << 32)
    elif code == OP_RATE:
        value |= op[1] | (op[2] << 8) | (op[3] << 32)
    elif code == OP_WINDOW:
        value |= op[1] | (op[2] << 32)
    else:
        raise ValueError(op)
    return value


def encode_b(op):
    code = op[0]
    value = code << 592
    if code == OP_WRITE:
        _, address, data, size, expect, flags, wait = op
        value |= address | (data << 16) | (size << 48) | (expect << 52) | (flags << 56) | (wait << 64)
    elif code == OP_READ:
        _, address, data, mask, size, expect, flags, wait = op
        value |= address | (data << 16) | (size << 48) | (expect << 52) | (flags << 56) | (wait << 64)
        value |= mask << 80
    elif code in (OP_WAITH, OP_BSYNC, OP_BJUNK, OP_BSTOP):
        value |= (op[1] if len(op) > 1 else 0) & MASK32
    elif code == OP_PROBE:
        _, which, write, address, data, expect = op[:6]
        inside = op[6] if len(op) > 6 else 0
        value |= which | (write << 4) | (inside << 8) | (address << 16) | (data << 32) | (expect << 64)
    elif code == OP_XSWEEP:
        _, which, write = op
        value |= which | (write << 4)
    else:
        raise ValueError(op)
    return value


def encode_piece(piece):
    burst = piece.burst
    packet = burst.packet
    value = OP_PIECE << 592
    value |= burst.channel
    value |= burst.ident << 8
    value |= packet.ident << 32
    value |= burst.first_word << 64
    value |= len(burst.values) << 80
    value |= burst.segment << 96
    value |= burst.position << 128
    value |= burst.sop << 132
    value |= int(burst.ends) << 133
    value |= int(not burst.crc_ok) << 134
    value |= int(burst.held) << 135
    value |= burst.out_code << 136
    value |= int(burst.takes_framer) << 140
    value |= int(burst.takes_either) << 141
    value |= burst.epoch << 144
    if REVISION == "A":
        return value
    value |= burst.release_count << 160
    for segment, mark in enumerate(burst.marks):
        value |= mark << (168 + 2 * segment)
    return value


def encode_packet(packet):
    value = OP_PACKET << 592
    value |= packet.ident
    value |= int(packet.edit) << 32
    value |= int(packet.checksum_offset is not None) << 33
    value |= int(packet.trailer_offset is not None) << 34
    value |= packet.field_offset << 48
    value |= (packet.checksum_offset or 0) << 64
    value |= (packet.trailer_offset or 0) << 80
    value |= packet.old_field << 96
    value |= packet.old_trailer << 160
    return value


# ----------------------------------------------------------------------------
# Shared pieces of the runs
# ----------------------------------------------------------------------------

FORMS = [("eth", False), ("eth", True), ("ipv4", False), ("ipv4", True),
         ("ipv6", False), ("ipv6", True)]
EVENT_TYPES   = (0, 1, 2, 3)
GENERAL_TYPES = (0x8, 0x9, 0xA, 0xB, 0xC, 0xD)
MESSAGE_SIZE  = {0: 44, 1: 44, 2: 54, 3: 54, 0x8: 44, 0x9: 54, 0xA: 54, 0xB: 64, 0xC: 44, 0xD: 48}

CARRY_VALUES = (
    0x0000000000000000,
    0x00000000FFFFF000,
    0x0000FFFFFFFFF000,
    0x00FFFFFFFFFFF000,
    0x7FFFFFFFFFFFF000,
    0xFFFFFFFFFFFFF000,
    0x0000000000000800,
    0x0000000100000000,
    0x8000000000000000,
    0xFFFFFFFF00000000,
)


def start(run, cal=0, edit=1):
    """Common opening: read the reset state, then program CAL and EDIT."""
    run.read("ID", ID_VALUE)
    run.read("CONTROL", 1, 0x1)
    if cal:
        run.set_cal(cal)
    if edit != 1:
        run.set_edit(edit)
    run.sync()


def continue_run(run, name, seed, flags=0):
    """A run of its own, or the next part of a run after both resets, with the
    part's own random numbers so that its traffic is that of the run alone."""
    if run is None:
        return Run(name, seed, flags)
    if not run.lane_a and not run.lane_b:
        run.rng = random.Random(seed)
        run.flags |= flags
        return run
    run.quiesce()
    run.tx_mode(TX_ALWAYS)
    run.core_reset(0, 0, with_ahb=True)
    run.epoch()
    run.sync()
    run.wait_hclk(12)
    run.rng = random.Random(seed)
    run.flags |= flags
    return run


def finish(run):
    run.quiesce()
    run.check_registers()
    run.sync()


def event_frame(run, form, vlan, message_type=None, old=None, length=None, **extra):
    rng = run.rng
    message_type = rng.choice(EVENT_TYPES) if message_type is None else message_type
    old = rng.choice(CARRY_VALUES) + rng.getrandbits(10) if old is None else old
    length = MESSAGE_SIZE.get(message_type, 44) if length is None else length
    return ptp_frame(rng, form, vlan, message_type, length, old=old & MASK64, **extra)


def held_frame(run, vlan, first, second, third=0, message_type=None, old=None, udp_extra=2, odd=False):
    """IPv6 event frame whose first burst is held; the trailer lies in the second burst,
    or in the third when one is given. With odd set, or udp_extra below 2, the trailer
    does not apply and only the correctionField can hold the first burst.
    Returns the frame and its burst sizes."""
    rng = run.rng
    ptp = 62 + (4 if vlan else 0)
    first_end = 8 * first
    second_end = first_end + 8 * second
    total = first + second + third
    size = 8 * total - rng.randrange(8)
    if third:
        low = second_end - ptp
        high = min(second_end + 8 * third, size - 4) - ptp - 2
    else:
        low = max(34, first_end - ptp - 1)
        high = min(second_end, size - 4) - ptp - 2
    if low > high:
        raise ValueError(f"no trailer place for bursts {first}, {second}, {third}")
    length = rng.randrange(low, high + 1)
    if length % 2:
        length = length + 1 if length < high else length - 1
    if odd:
        length -= 1
    frame = event_frame(run, "ipv6", vlan, message_type, old, length, size=size, udp_extra=udp_extra)
    sizes = [first, second] + ([third] if third else [])
    return frame, sizes


def words_of(frame):
    return (len(frame) + 7) // 8


def fill_sizes(total, first, rest=8):
    """Burst sizes with the given first burst and later ones of about the given size."""
    sizes = [first]
    left = total - first
    while left > 0:
        if left <= 32 and left < rest + 8:
            take = left
        else:
            take = min(rest, left - 8, 32)
        sizes.append(take)
        left -= take
    return sizes


def short_frame(run):
    """A packet of one 64-byte burst that is no event message."""
    return plain_frame(run.rng, 64 - run.rng.randrange(8), "random")


def long_first_burst(run, vlan, length, close, ahead):
    """IPv6 event message whose first burst of 32 data words opens alone at
    position 7 and closes at position 0 five segments later, with the trailer
    (packet byte 62 + messageLength, 66 tagged) in the burst's last word."""
    rng = run.rng
    ptp = 66 if vlan else 62
    if (ptp + length) // 8 != 31:
        raise ValueError(f"trailer of messageLength {length} is not in word 31")
    channel, other, behind = rng.sample(range(CHANNELS), 3)
    size = None if close == "end" else 8 * 40 - rng.randrange(8)
    frame = event_frame(run, "ipv6", vlan, 0, length=length, size=size)
    words = words_of(frame)
    sizes = [32] if close == "end" else [32, words - 32]
    if sum(sizes) != words or (close == "end" and words != 32):
        raise ValueError(f"messageLength {length} gives {words} words")
    items = run.bursts_of(channel, frame, sizes)

    # opening segment: idle words, or the end of another burst
    run.flush()
    if ahead == "burst":
        run.align(6)
        run.packet(other, short_frame(run), [8])
    else:
        run.align(7)
    run.send(items[0])

    # closing word at position 0
    if close == "same":
        run.send(items[1])
    elif close == "other":
        run.packet(behind, short_frame(run), [8])
        run.send(items[1])
    elif close == "idle":
        run.control(0)
        run.end_segment()
        run.send(items[1])
    run.flush()


def tagged_ipv4_look_alikes(run):
    """Tagged IPv4 frames that pass every event check but the protocol and
    fragment word, each twice so that both slots parse one."""
    rng = run.rng
    for protocol, flags in ((6, 0x4000), (17, 0x2000), (17, 0x0001)):
        for _ in range(2):
            frame = ptp_frame(rng, "ipv4", True, rng.choice(EVENT_TYPES), 44,
                              protocol=protocol, flags=flags)
            run.packet(rng.randrange(CHANNELS), frame)


def long_length_events(run):
    """Untagged IPv6 event messages whose messageLength is 2038 or more while
    the UDP length stays below messageLength + 10, so no trailer applies. The
    opening word at position 6 ends a part with packet word 8, which carries
    messageLength, and the decision falls on the next part."""
    rng = run.rng
    for length in (2038, 2048):
        for first in (None, None, 12, None, 12):
            words = 14 if first is None else 20
            frame = event_frame(run, "ipv6", False, 0, length=44, size=8 * words - rng.randrange(8))
            frame[64:66] = length.to_bytes(2, "big")
            sizes = [words_of(frame)] if first is None else [first, words_of(frame) - first]
            run.packet(rng.randrange(CHANNELS), frame, sizes, 6)


def address_flip(run):
    """One flipped bit among the MAC addresses, which no check reads, so that
    the burst fails its CRC24 and is still held."""
    word = run.rng.randrange(2)
    return ((word, run.rng.randrange(32 if word else 0, 64)),)


def expect_failed_holds(run, since, count):
    """The group from burst `since` on held exactly `count` bursts that failed their CRC24."""
    bursts = run.model.bursts[since:]
    failed = sum(1 for burst in bursts if burst.held and not burst.crc_ok)
    if failed != count:
        raise SystemExit(f"{run.name}: {failed} held bursts failed their CRC24, {count} planned")


def failed_held_bursts(run, channels):
    """Held bursts that fail their CRC24, the next burst of the channel opening
    in the same segment or in the next one."""
    run.flush()
    since = len(run.model.bursts)
    shapes = ("shared", "same_segment", "next_segment", "next_shared")
    for first, vlan in ((8, False), (9, True), (12, False), (16, True)):
        for shape in shapes:
            frame, sizes = held_frame(run, vlan, first, 12)
            items = run.bursts_of(next(channels), frame, sizes)
            flips = address_flip(run)
            run.flush()
            if shape == "shared":
                run.align(3 - first)
                run.send(items[0], flips)
            elif shape == "same_segment":
                run.align(1 - first)
                run.send(items[0], flips)
                run.control(0)
                run.align(5)
            elif shape == "next_segment":
                run.align(6 - first)
                run.send(items[0], flips)
                run.control(0)
            else:
                run.align(7 - first)
                run.send(items[0], flips)
            for item in items[1:]:
                run.send(item)
            run.flush()
    expect_failed_holds(run, since, 16)


def wrong_control_words(run, channels):
    """Segments that hold two or more control words with a wrong CRC24."""
    rng = run.rng
    run.flush()

    # idle words between bursts
    for wrong in ((2, 5), (0, 7), (3, 4), tuple(range(8))):
        for position in range(8):
            if position in wrong:
                run.flip_next_control(rng.randrange(24))
            run.control(0)

    # closing word of a burst and an idle word behind it
    items = run.bursts_of(next(channels), short_frame(run), [8])
    run.send(items[0])
    run.flip_next_control(rng.randrange(24))
    run.control(0)
    run.idle(4)
    run.flip_next_control(rng.randrange(24))
    run.control(0)
    run.end_segment()

    # idle word and the burst control word that opens a burst
    run.flip_next_control(rng.randrange(24))
    run.control(0)
    run.idle(6)
    frame = event_frame(run, "ipv4", False)
    items = run.bursts_of(next(channels), frame, [words_of(frame)])
    run.flip_next_control(rng.randrange(24))
    run.send(items[0])
    run.flush()


def failed_held_before_pair(run, channels):
    """A held burst that fails its CRC24 ends at position 0 with the control
    word that opens another channel's pair."""
    run.flush()
    since = len(run.model.bursts)
    for index, (first, failed) in enumerate(((8, True), (9, True), (16, True), (10, False))):
        waiting, closing, other = next(channels), next(channels), next(channels)
        frame, sizes = held_frame(run, False, 8 + index % 2, 8)
        pair = run.bursts_of(waiting, frame, sizes)
        run.flush()
        run.send(pair[0])
        run.flush()

        frame, sizes = held_frame(run, index % 2 == 1, first, 10)
        items = run.bursts_of(closing, frame, sizes)
        flips = address_flip(run) if failed else ()
        run.align(7 - first)
        run.send(items[0], flips)
        run.send(pair[1])
        run.packet(other, short_frame(run), [8])
        for item in items[1:]:
            run.send(item)
        run.flush()
    expect_failed_holds(run, since, 3)


def short_bursts(run, channels):
    for channel in channels:
        run.packet(channel, short_frame(run), [8])


def pairs_back_to_back(run, drained):
    """Two pairs' second bursts in consecutive segments at the framer's full
    rate, the control words at positions 1, 2 and 3."""
    first_channel, second_channel, after, ahead, *tail = run.rng.sample(range(CHANNELS), 8)
    frame, sizes = held_frame(run, False, 8, 8)
    first = run.bursts_of(first_channel, frame, sizes)
    frame, sizes = held_frame(run, True, 9, 8)
    second = run.bursts_of(second_channel, frame, sizes)
    run.flush()
    run.send(first[0])
    run.send(second[0])
    if drained:
        run.quiesce()
    run.flush()
    run.packet(ahead, short_frame(run), [8])
    run.send(first[1])
    run.send(second[1])
    short_bursts(run, [after] + tail)
    run.flush()


def held_pair_then_pair(run, position):
    """Two held first bursts in one segment, and the control word that ends
    the second opens the first one's pair."""
    first_channel, second_channel, *tail = run.rng.sample(range(CHANNELS), 6)
    frame, sizes = held_frame(run, False, 8, 8)
    first = run.bursts_of(first_channel, frame, sizes)
    frame, sizes = held_frame(run, True, 8, 8)
    second = run.bursts_of(second_channel, frame, sizes)
    run.flush()
    run.align(position)
    run.send(first[0])
    run.send(second[0])
    run.send(first[1])
    short_bursts(run, tail)
    run.send(second[1])
    run.flush()


def long_held_pair(run, words, length):
    """A held first burst of 16 or 32 words whose pair opens at position 1,
    in the segment where another burst ends."""
    held_channel, ahead, *tail = run.rng.sample(range(CHANNELS), 6)
    frame = event_frame(run, "ipv6", False, 0, length=length, size=8 * (words + 8) - run.rng.randrange(8))
    items = run.bursts_of(held_channel, frame, [words, words_of(frame) - words])
    run.flush()
    run.send(items[0])
    run.flush()
    run.packet(ahead, short_frame(run), [8])
    run.send(items[1])
    short_bursts(run, tail)
    run.flush()


# ----------------------------------------------------------------------------
# Context forwarding sequences
# ----------------------------------------------------------------------------

# Each sequence is a short run of 64-byte bursts on one or two channels, in
# which a starting burst must take the context that the channel's previous
# burst wrote one or two parts earlier, while the launch stage stalls. A
# held first burst leaves pending context, an ordinary burst none. The
# sequences are driven behind 0, 2 or 3 segments of another burst and with
# tx_ready low over a range of windows, so that the stalls fall on each
# stage of the front in turn at either SLOTS value.

def held_pair(run, channel):
    frame, sizes = held_frame(run, run.rng.random() < 0.5, 8, 8)
    return run.bursts_of(channel, frame, sizes)


def ordinary(run, channel):
    return run.bursts_of(channel, short_frame(run), [8])


def sequence_shared_end(run, channel, other, position):
    """Ordinary burst, held first burst and its next burst, each control word
    ending one burst of the channel and starting the next."""
    first = ordinary(run, channel)
    held = held_pair(run, channel)
    run.align(position)
    run.send(first[0])
    run.send(held[0])
    run.send(held[1])


def sequence_next_segment(run, channel, other, position, gap=0):
    """Held first burst ended by an idle control word, its next burst in the
    following segment, after a framer gap."""
    held = held_pair(run, channel)
    run.align(3)
    run.send(held[0])
    run.control(0)
    run.end_segment()
    run.gap(gap)
    run.align(position)
    run.send(held[1])


def sequence_new_packet(run, channel, other, other_held):
    """Held first burst, a new packet on the same channel held too, another
    channel's packet start opened by its closing word, and the held packet's
    next burst opened by the closing word of that one."""
    first = held_pair(run, channel)
    second = held_pair(run, channel)
    third = held_pair(run, other) if other_held else ordinary(run, other)
    run.align(2)
    run.send(first[0])
    run.send(second[0])
    run.gap(1)
    run.send(third[0])
    run.send(second[1])
    for item in third[1:]:
        run.send(item)


def sequence_idle_end(run, channel, other, position):
    """Ordinary burst, held first burst ended by an idle control word one
    segment later, its next burst in the following segment."""
    first = ordinary(run, channel)
    held = held_pair(run, channel)
    run.align(1)
    run.send(first[0])
    run.send(held[0])
    run.control(0)
    run.end_segment()
    run.align(position)
    run.send(held[1])


def sequence_split(run, channel, other, shared):
    """Held first burst whose closing segment follows a framer gap and also
    opens the channel's next burst, by the same control word or a later one."""
    held = held_pair(run, channel)
    run.align(2)
    run.send(held[0])
    run.gap(1)
    if not shared:
        run.control(0)
        run.align(6)
    run.send(held[1])


def sequence_gaps(run, channel, other, _):
    """Held first burst with framer gaps ahead of its closing segment and
    ahead of its next burst."""
    held = held_pair(run, channel)
    run.align(2)
    run.send(held[0])
    run.gap(1)
    run.control(0)
    run.end_segment()
    run.gap(1)
    run.send(held[1])


CONTEXT_SEQUENCES = (
    (sequence_shared_end,   (1, 5),        False),
    (sequence_next_segment, (0, 6),        False),
    (sequence_next_segment, (0,),          True),
    (sequence_new_packet,   (True, False), False),
    (sequence_idle_end,     (0, 5),        False),
    (sequence_split,        (True, False), False),
    (sequence_gaps,         (None,),       True),
)


def context_sequences(run):
    rng = run.rng
    lead = 8
    for builder, knobs, gapped in CONTEXT_SEQUENCES:
        windows = [(1 << (lead + low)) - 1 for low in (0, 2, 3, 4, 5, 6, 7, 8, 9, 11)]
        if gapped:
            windows += [((1 << (lead + low)) - 1) | (0b11 << (lead + low + 1)) for low in (4, 6, 8)]
        for knob in knobs:
            for fillers in (0, 2, 3):
                for window in windows:
                    channel, other, filler = rng.sample(range(CHANNELS), 3)
                    run.flush()
                    run.idle_for(30 - lead)
                    run.tx_mask(window)
                    run.gap(lead)
                    if fillers:
                        words = 8 * fillers - 2
                        frame = plain_frame(rng, 8 * words - rng.randrange(8), "random")
                        run.packet(filler, frame, [words])
                        run.control(0)
                    if builder is sequence_next_segment and knob == 0 and gapped:
                        builder(run, channel, other, 0, gap=1 + fillers % 2)
                    else:
                        builder(run, channel, other, knob)
                    run.flush()


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_workload():
    run = Run("workload", 101, RUN_LATENCY | RUN_FIGURES)
    rng = run.rng
    start(run, cal=0x0000000000C35000)
    run.tx_mode(TX_RANDOM, 820, 8)

    # channel population and packet mix
    channels = rng.sample(range(CHANNELS), 24)
    queue = {channel: [] for channel in channels}
    frame_sizes = [64] * 3 + [594] * 3 + [1518] * 5 + [None]

    def next_packet(channel):
        pick = rng.random()
        if pick < 0.07:
            form, vlan = rng.choice(FORMS)
            frame = event_frame(run, form, vlan)
            return run.bursts_of(channel, frame)
        if pick < 0.09:
            vlan = rng.random() < 0.5
            first = rng.choice((8, 9, 10))
            frame, sizes = held_frame(run, vlan, first, 10)
            return run.bursts_of(channel, frame, sizes)
        if pick < 0.10:
            form, vlan = rng.choice(FORMS)
            frame = event_frame(run, form, vlan, rng.choice(GENERAL_TYPES))
            return run.bursts_of(channel, frame)
        size = rng.choice(frame_sizes) or rng.randrange(65, 1519)
        kind = rng.choice(("random", "ipv4udp", "ipv4tcp", "ipv6tcp"))
        return run.bursts_of(channel, plain_frame(rng, size, kind))

    run.op_a(OP_WINDOW, 1, 0)
    window_start = len(run.lane_a)
    parts_before = run.parts
    run.pace(470.0 / WORD_GBPS)
    for _ in range(2600):
        channel = rng.choice(channels)
        if not queue[channel]:
            queue[channel] = next_packet(channel)
        run.send(queue[channel].pop(0))
        if rng.random() < 0.02:
            run.gap(rng.randrange(1, 9))
    for channel in channels:
        while queue[channel]:
            run.send(queue[channel].pop(0))
    run.drain(8000)
    run.pace(None)
    parts = run.parts - parts_before
    run.lane_a[window_start - 1] = (OP_WINDOW, 1, parts)
    run.op_a(OP_WINDOW, 0, 0)
    run.sync()
    run.check_registers()
    run.sync()
    return run


def run_forms():
    run = Run("forms", 202, RUN_LATENCY)
    rng = run.rng
    run.unused_bits = True
    start(run, cal=0x000000007FFFF000)
    position = 0

    def place(frame, channel, sizes=None, code=None):
        nonlocal position
        run.packet(channel, frame, sizes, position % 8, code)
        position += 1

    # every form, every event type, carry values
    for form, vlan in FORMS:
        for message_type in EVENT_TYPES:
            for old in (CARRY_VALUES[position % len(CARRY_VALUES)],
                        CARRY_VALUES[(position + 3) % len(CARRY_VALUES)] | 0x3FF):
                channel = rng.randrange(CHANNELS)
                place(event_frame(run, form, vlan, message_type, old,
                                  sdo=rng.getrandbits(4), minor=rng.getrandbits(4)), channel)
        for message_type in GENERAL_TYPES:
            place(event_frame(run, form, vlan, message_type), rng.randrange(CHANNELS))
        place(event_frame(run, form, vlan, 0, version=1), rng.randrange(CHANNELS))
        place(event_frame(run, form, vlan, 1, version=3), rng.randrange(CHANNELS))

    # larger event messages over several bursts
    for form, vlan in FORMS:
        frame = event_frame(run, form, vlan, 0, length=400 if form != "ipv6" else 150)
        if form == "ipv6":
            place(frame, rng.randrange(CHANNELS), [words_of(frame)])
        else:
            place(frame, rng.randrange(CHANNELS))

    # non-PTP and look-alikes
    look_alikes = [
        ptp_frame(rng, "ipv4", False, 0, 44, port=320),
        ptp_frame(rng, "ipv4", False, 0, 44, port=1234, source=UDP_EVENT),
        ptp_frame(rng, "ipv4", False, 0, 44, ip_first=0x46),
        ptp_frame(rng, "ipv4", False, 0, 44, flags=0x2000),
        ptp_frame(rng, "ipv4", False, 0, 44, flags=0x0001),
        ptp_frame(rng, "ipv4", True, 0, 44, protocol=6),
        ptp_frame(rng, "ipv6", False, 0, 44, port=320),
        ptp_frame(rng, "ipv6", False, 0, 44, ip_first=0x40),
        ptp_frame(rng, "ipv6", True, 0, 44, protocol=6),
        ptp_frame(rng, "eth", False, 0, 44, tags=(VLAN_TPID, VLAN_TPID)),
        ptp_frame(rng, "eth", False, 0, 44, tags=(0x88A8,)),
        ptp_frame(rng, "ipv4", False, 0, 44, tags=(VLAN_TPID, VLAN_TPID)),
        plain_frame(rng, 64, "arp"),
        plain_frame(rng, 300, "ipv4udp"),
        plain_frame(rng, 200, "ipv4tcp"),
        plain_frame(rng, 1518, "ipv6tcp"),
        plain_frame(rng, 97, "random"),
    ]
    for frame in look_alikes:
        place(frame, rng.randrange(CHANNELS))

    # IPv6 trailer that does not apply
    place(event_frame(run, "ipv6", False, 0, length=45), rng.randrange(CHANNELS))
    place(event_frame(run, "ipv6", True, 1, udp_extra=0), rng.randrange(CHANNELS))

    # truncated messages and end codes
    place(event_frame(run, "ipv4", False, 0, cut=57), rng.randrange(CHANNELS))
    place(event_frame(run, "ipv4", True, 3, cut=61), rng.randrange(CHANNELS))
    place(event_frame(run, "ipv4", False, 2, cut=58), rng.randrange(CHANNELS))
    place(event_frame(run, "eth", True, 1), rng.randrange(CHANNELS), code=EOP_ERROR)
    channel = rng.randrange(CHANNELS)
    frame = plain_frame(rng, 400, "ipv4udp")
    items = run.bursts_of(channel, frame, [16, 16, words_of(frame) - 32])
    items[0]["code"] = 0x2
    for item in items:
        run.send(item)
    finish(run)

    # short IPv6 packets, another channel's burst directly behind
    for index in range(32):
        vlan = index % 2 == 1
        ptp = 62 + (4 if vlan else 0)
        kind = (index // 2) % 4
        length = 44
        if kind == 0:
            cut = ptp - rng.randrange(4)
        elif kind == 1:
            cut = ptp + 2 + rng.randrange(8)
        else:
            length = rng.choice((44, 54, 120, 160))
            cut = rng.randrange(ptp + 16, 8 * ((ptp + length) // 8) + 1)
        frame = event_frame(run, "ipv6", vlan, length=length, cut=cut)
        place(frame, rng.randrange(CHANNELS), [words_of(frame)])
        behind = plain_frame(rng, 8 * rng.randrange(8, 20) - rng.randrange(8), "random")
        run.packet(rng.randrange(CHANNELS), behind, [words_of(behind)])
    finish(run)

    # tagged IPv4 header at every position, with framer gaps and look-alikes
    for index in range(48):
        where = index % 8
        gap = (0, 1, 3)[(index // 8) % 3]
        if index % 3 == 1:
            frame = event_frame(run, "ipv4", True, ip_first=rng.choice((0x46, 0x44, 0x55)))
        elif index % 3 == 2:
            frame = event_frame(run, "ipv4", True)
            frame[16:18] = (ETHER_IPV4 + 1).to_bytes(2, "big")
        else:
            frame = event_frame(run, "ipv4", True)
        item = run.bursts_of(rng.randrange(CHANNELS), frame, [words_of(frame)])[0]
        run.align(where)
        run.control(1, item["sop"], item["channel"])
        for number, word in enumerate(item["values"]):
            if not run.words and number < 8:
                run.gap(gap)
            run.data([word])
        run.open_code = item["code"]
    finish(run)

    # truncated IPv4 messages in one burst, opened at every position, so that
    # the closing control word can come a segment after the last data word
    for vlan, cuts in ((False, (57,)), (True, (57, 58, 59, 60, 61))):
        for cut in cuts:
            for where in range(8):
                frame = event_frame(run, "ipv4", vlan, cut=cut)
                run.align(where)
                run.packet(rng.randrange(CHANNELS), frame, [words_of(frame)])
                run.flush()
    finish(run)

    # negative CAL
    run.set_cal(-0x0000000012345678)
    run.sync()
    for form, vlan in FORMS:
        for old in (0x0000000000000100, 0x0000000100000000, 0x0100000000000000, 0):
            place(event_frame(run, form, vlan, old=old), rng.randrange(CHANNELS))
    finish(run)

    # EDIT off, then on again
    run.set_edit(0)
    run.sync()
    for form, vlan in FORMS:
        place(event_frame(run, form, vlan), rng.randrange(CHANNELS))
    for vlan in (False, True):
        frame, sizes = held_frame(run, vlan, 8, 10)
        place(frame, rng.randrange(CHANNELS), sizes)
    finish(run)
    run.set_edit(1)
    run.sync()
    for form, vlan in FORMS:
        place(event_frame(run, form, vlan), rng.randrange(CHANNELS))
    finish(run)

    # EDIT cleared while bursts are held, and set again, kept off the run's
    # random stream so that the cases behind it keep their bytes
    state = rng.getstate()
    edit_while_held(run)
    rng.setstate(state)

    # look-alikes and long messageLength values, kept off the run's random
    # stream so that the cases behind them keep their bytes
    state = rng.getstate()
    tagged_ipv4_look_alikes(run)
    long_length_events(run)
    finish(run)
    rng.setstate(state)

    # 32-word first bursts whose closing word decides the record, five
    # segments behind the opening word. They come last, because a unit that
    # cannot wait that long hangs here, and those that end their packet come
    # after the others, because a wrongly held one never leaves.
    for vlan, length, close, ahead in ((False, 192, "same", "idle"), (False, 188, "other", "idle"),
                                       (False, 190, "idle", "burst"), (True, 184, "same", "burst"),
                                       (True, 186, "idle", "idle"), (True, 188, "other", "burst")):
        long_first_burst(run, vlan, length, close, ahead)
    finish(run)
    for vlan, length, ahead in ((False, 186, "burst"), (False, 188, "idle"),
                                (True, 182, "idle"), (True, 184, "burst")):
        long_first_burst(run, vlan, length, "end", ahead)
    finish(run)
    return run


def edit_while_held(run):
    """Three IPv6 first bursts held while EDIT is 1, then EDIT cleared before
    their channels' next bursts and set again (interface 5.1). While EDIT is
    0, a held burst whose next burst starts a new packet leaves unedited
    directly ahead of it and is not counted in TRUNCATED, and the new packet,
    whose first burst would be held, passes unedited; a held burst whose next
    burst continues its packet leaves unedited with it. With EDIT set again
    before the third channel's next burst, which starts a new packet, that
    held burst is counted in TRUNCATED and the new packet is held and edited.
    Each step drains before the next, so that no two releases stack."""
    rng = run.rng
    new_packet, continued, again, behind = rng.sample(range(CHANNELS), 4)
    held = {}
    for channel in (new_packet, continued, again):
        frame, sizes = held_frame(run, rng.random() < 0.5, 8, 10)
        held[channel] = run.bursts_of(channel, frame, sizes)
        run.send(held[channel][0])
    # an unheld burst behind them: once it has left, all three are decided
    run.packet(behind, short_frame(run), [8])
    run.quiesce()
    run.check_registers(("HOLDS", "HELD", "EDITED", "TRUNCATED"))
    run.sync()
    run.set_edit(0)
    run.sync()
    frame, sizes = held_frame(run, rng.random() < 0.5, 8, 10)
    run.packet(new_packet, frame, sizes)
    run.quiesce()
    run.check_registers()
    run.sync()
    for item in held[continued][1:]:
        run.send(item)
    run.quiesce()
    run.check_registers()
    run.sync()
    run.set_edit(1)
    run.sync()
    # the new packet's first burst is held in turn; its next burst comes
    # 8 idle cycles later, so that the two releases keep to the latency
    # condition of specification 14.3
    frame, sizes = held_frame(run, rng.random() < 0.5, 8, 10)
    first, *rest = run.bursts_of(again, frame, sizes)
    run.send(first)
    run.control(0)
    run.end_segment()
    run.gap(8)
    for item in rest:
        run.send(item)
    run.quiesce()
    run.check_registers()
    run.sync()


def run_hold():
    run = Run("hold", 303)
    rng = run.rng
    start(run, cal=0x0000000000001000)
    free = list(range(CHANNELS))
    rng.shuffle(free)
    never = []

    def fresh():
        return free.pop()

    spent = []

    def reuse():
        return spent.pop(0) if len(spent) > 4 else fresh()

    variants = ("behind", "between", "gap", "sop", "crc", "behind", "idle_words")
    count = 0
    for vlan in (False, True):
        for first in (8, 9, 10, 11, 12, 16, 24, 32):
            for variant_index in range(3):
                variant = variants[(count + variant_index) % len(variants)]
                count += 1
                channel = fresh()
                frame, sizes = held_frame(run, vlan, first, 12 if first < 24 else 20)
                items = run.bursts_of(channel, frame, sizes)
                run.align(count % 8)
                run.send(items[0])
                if variant == "between":
                    other = fresh()
                    run.packet(other, plain_frame(rng, 8 * rng.randrange(8, 33), "ipv4udp"))
                elif variant == "gap":
                    run.flush()
                    run.gap(count % 6)
                elif variant == "idle_words":
                    run.idle(1 + count % 5)
                elif variant == "sop":
                    if count % 2:
                        replacement, replacement_sizes = held_frame(run, vlan, 8, 10)
                    else:
                        replacement, replacement_sizes = plain_frame(rng, 200, "random"), None
                    run.packet(channel, replacement, replacement_sizes)
                    continue
                flips = ()
                if variant == "crc":
                    flips = ((rng.randrange(len(items[1]["values"])), rng.randrange(64)),)
                run.send(items[1], flips)
                for item in items[2:]:
                    run.send(item)

    # trailer that does not apply, next burst behind, after a gap or another channel
    for index in range(144):
        vlan = index % 2 == 1
        first = 8 + (index // 2) % 3
        shape = (index // 6) % 3
        second, third = (12, 0) if index < 72 else (8, 8)
        if shape == 0:
            frame, sizes = held_frame(run, vlan, first, second, third, odd=True)
        else:
            frame, sizes = held_frame(run, vlan, first, second, third, udp_extra=shape - 1)
        channel = reuse()
        items = run.bursts_of(channel, frame, sizes)
        run.align(index % 8)
        run.send(items[0])
        timing = (index // 18) % 4
        if timing == 1:
            run.flush()
            run.gap(1 + index % 4)
        elif timing == 2:
            run.idle(1 + index % 3)
        elif timing == 3:
            other = reuse()
            run.packet(other, plain_frame(rng, 8 * rng.randrange(8, 12), "random"))
            spent.append(other)
        for item in items[1:]:
            run.send(item)
        spent.append(channel)

    # another channel's burst in the segment that ends a held burst
    for index in range(16):
        vlan = index % 2 == 1
        frame, sizes = held_frame(run, vlan, 8 + index % 3, 10)
        channel, other = reuse(), reuse()
        items = run.bursts_of(channel, frame, sizes)
        run.align(index % 8)
        run.send(items[0])
        behind = event_frame(run, "ipv6", not vlan, cut=8 * rng.randrange(8, 11))
        run.packet(other, behind, [words_of(behind)])
        for item in items[1:]:
            run.send(item)
        spent += [channel, other]

    # message that proves not to be an event
    for message_type in (0x8, 0xB, 0x1):
        channel = fresh()
        frame = ptp_frame(rng, "ipv6", True, message_type, 60, old=0x1234)
        run.packet(channel, frame, fill_sizes(words_of(frame), 8, 16))
    frame = ptp_frame(rng, "ipv6", True, 0, 60, version=1, old=0x1234)
    run.packet(fresh(), frame, fill_sizes(words_of(frame), 8, 16))

    # trailer beyond reach
    for vlan in (False, True):
        channel = fresh()
        frame, sizes = held_frame(run, vlan, 8, 8, third=8)
        run.packet(channel, frame, sizes)

    # two held bursts meeting in one segment
    for position in (0, 3, 7):
        first_channel, second_channel = fresh(), fresh()
        first_frame, first_sizes = held_frame(run, False, 8, 10)
        second_frame, second_sizes = held_frame(run, True, 9, 10)
        first_items = run.bursts_of(first_channel, first_frame, first_sizes)
        second_items = run.bursts_of(second_channel, second_frame, second_sizes)
        run.align(position)
        run.send(first_items[0])
        run.send(second_items[0])
        run.send(first_items[1])
        run.send(second_items[1])

    # held burst whose own CRC24 fails
    for vlan in (False, True):
        channel = fresh()
        frame, sizes = held_frame(run, vlan, 9, 12)
        items = run.bursts_of(channel, frame, sizes)
        run.send(items[0], ((3, 17),))
        run.send(items[1])

    # one channel held again and again, the entry refilled each time
    channel = fresh()
    for idle_cycles in range(6):
        frame, sizes = held_frame(run, idle_cycles % 2 == 1, 8 + idle_cycles, 10)
        items = run.bursts_of(channel, frame, sizes)
        run.send(items[0])
        run.flush()
        run.gap(idle_cycles)
        run.send(items[1])
    run.quiesce()

    # next burst after a register read, far behind
    channel = fresh()
    frame, sizes = held_frame(run, False, 10, 10)
    items = run.bursts_of(channel, frame, sizes)
    run.send(items[0])
    run.quiesce()
    run.check_registers(["HELD", "HOLDS"])
    run.sync()
    run.send(items[1])

    # next bursts that never come
    for vlan in (False, True, False):
        channel = fresh()
        never.append(channel)
        frame, sizes = held_frame(run, vlan, 8 + len(never), 10)
        run.send(run.bursts_of(channel, frame, sizes)[0])
    run.quiesce()
    run.check_registers()
    run.sync()

    # a core reset empties the hold buffer
    run.core_reset(0)
    run.epoch()
    run.sync()
    run.wait_hclk(12)
    run.check_registers()
    run.sync()
    for channel in never:
        run.packet(channel, event_frame(run, "ipv4", False, 0))

    # next burst opening at the end of a segment, every segment after a gap
    # The next burst's first part then leaves S3 before its other words come,
    # so the pair is completed from the context kept beside S4.
    def send_spaced(item, cycles):
        if not run.words:
            run.gap(cycles)
        run.control(1, item["sop"], item["channel"])
        for value in item["values"]:
            if not run.words:
                run.gap(cycles)
            run.data([value])
        run.open_code = item["code"]

    for vlan in (False, True):
        for first in (9, 10):
            for control_at in (6, 7):
                for shape in range(3):
                    for pause in (2, 3):
                        if shape == 0:
                            frame, sizes = held_frame(run, vlan, first, 12, odd=True)
                        else:
                            frame, sizes = held_frame(run, vlan, first, 12, udp_extra=shape - 1)
                        items = run.bursts_of(reuse(), frame, sizes)
                        run.align((control_at - 1 - first) % 8)
                        for item in items:
                            send_spaced(item, pause)
                        spent.append(items[0]["channel"])
    finish(run)

    # held bursts of 28 and 32 words in both slots, whose later parts write
    # the last bank
    channels = rng.sample(range(CHANNELS), 5)
    for index, first in enumerate((32, 32, 28, 28)):
        frame, sizes = held_frame(run, index % 2 == 1, first, 20)
        items = run.bursts_of(channels[index], frame, sizes)
        run.align(index)
        run.send(items[0])
        run.send(items[1])
        if index % 2 == 0:
            run.packet(channels[4], short_frame(run), [8])
    finish(run)

    # release of 15, 23 and 31 words, whose closing word at position 0
    # shares its last segment with the next burst opening at position 1
    channels = rng.sample(range(CHANNELS), 7)
    for index, first in enumerate((15, 15, 23, 23, 31, 31)):
        frame, sizes = held_frame(run, index % 2 == 1, first, 12)
        items = run.bursts_of(channels[index], frame, sizes)
        run.flush()
        if index % 2:
            run.packet(channels[6], short_frame(run), [8])
        run.align(1)
        run.send(items[0])
        run.send(items[1])
    finish(run)

    # a new held packet behind a held first burst of its channel, under a
    # gearbox pause, with the other channel's held start in either slot
    for low in (6, 9):
        for split in (False, True):
            channel, other, filler = rng.sample(range(CHANNELS), 3)
            run.flush()
            run.idle_for(22)
            run.tx_mask((1 << (8 + low)) - 1)
            run.gap(8)
            frame = plain_frame(rng, 8 * 22 - rng.randrange(8), "random")
            run.packet(filler, frame, [8, 14] if split else [22])
            run.control(0)
            sequence_new_packet(run, channel, other, True)
            run.flush()
    finish(run)

    # The messages that prove not to be events once more, in the other
    # parser copy. Above, each pair's second burst, which carries the
    # message type, falls to the first copy, and the record is completed
    # from the context kept beside S4; two short bursts of another channel
    # ahead move the word positions so that the second copy takes them.
    channels = rng.sample(range(CHANNELS), 5)
    frames = [ptp_frame(rng, "ipv6", True, message_type, 60, old=0x1234) for message_type in (0x8, 0xB, 0x1)]
    frames.append(ptp_frame(rng, "ipv6", True, 0, 60, version=1, old=0x1234))
    run.packet(channels[4], short_frame(run), [8])
    run.packet(channels[4], short_frame(run), [8])
    for index, frame in enumerate(frames):
        run.packet(channels[index], frame, fill_sizes(words_of(frame), 8, 16))
    finish(run)
    return run


def run_context():
    run = Run("context", 404, RUN_LATENCY)
    rng = run.rng
    start(run, cal=0xFFFFFFFFFFFF0000)

    def mixed_packet(channel, index):
        kind = index % 5
        if kind == 0:
            frame, sizes = held_frame(run, index % 2 == 1, 8, 8)
            return run.bursts_of(channel, frame, sizes)
        if kind == 1:
            frame, sizes = held_frame(run, index % 2 == 0, 8, 8, third=8)
            return run.bursts_of(channel, frame, sizes)
        if kind == 2:
            frame = event_frame(run, "ipv4", index % 2 == 1, length=120)
            return run.bursts_of(channel, frame, fill_sizes(words_of(frame), 8, 8))
        if kind == 3:
            frame = event_frame(run, "eth", index % 2 == 0, length=100)
            return run.bursts_of(channel, frame, fill_sizes(words_of(frame), 8, 8))
        frame = plain_frame(rng, 8 * rng.randrange(16, 40) - rng.randrange(8), "ipv4udp")
        return run.bursts_of(channel, frame, fill_sizes(words_of(frame), 8, 8))

    index = 0
    for group in (1, 2, 3, 4, 2, 3):
        channels = rng.sample(range(CHANNELS), group)
        pending = {channel: [] for channel in channels}
        for _ in range(60):
            for channel in channels:
                if not pending[channel]:
                    pending[channel] = mixed_packet(channel, index)
                    index += 1
                run.send(pending[channel].pop(0))
        for channel in channels:
            while pending[channel]:
                run.send(pending[channel].pop(0))
        # bursts of 9 and 10 words move the control-word phase
        channels = rng.sample(range(CHANNELS), group)
        for step in range(24):
            channel = channels[step % group]
            frame = event_frame(run, "ipv6", step % 2 == 1, length=40 + 2 * (step % 9))
            run.packet(channel, frame, [words_of(frame)])
    finish(run)

    # the same round robin behind gearbox pauses and framer gaps
    run.tx_mode(TX_RANDOM, 6000, 9)
    for group in (2, 3, 4, 2):
        channels = rng.sample(range(CHANNELS), group)
        pending = {channel: [] for channel in channels}
        for _ in range(40):
            for channel in channels:
                if not pending[channel]:
                    pending[channel] = mixed_packet(channel, index)
                    index += 1
                run.send(pending[channel].pop(0))
                if rng.random() < 0.2:
                    run.gap(rng.randrange(1, 6))
        for channel in channels:
            while pending[channel]:
                run.send(pending[channel].pop(0))
    run.tx_mode(TX_ALWAYS)
    finish(run)

    # a channel's next burst one or two parts behind its context write,
    # with the launch stage stalled
    context_sequences(run)
    finish(run)
    return run


def run_gaps(run=None):
    run = continue_run(run, "gaps", 505, RUN_LATENCY)
    rng = run.rng
    start(run, cal=0x0000000000ABCDEF)
    run.tx_mode(TX_SWEEP, 6, 30)
    boundary = 0
    for index in range(84):
        form, vlan = FORMS[index % len(FORMS)]
        channel = rng.randrange(CHANNELS)
        if form == "ipv6" and index % 4 == 0:
            frame, sizes = held_frame(run, vlan, 8 + (index // 12) % 3, 12)
            items = run.bursts_of(channel, frame, sizes)
        else:
            frame = event_frame(run, form, vlan, length=rng.choice((44, 54, 120)))
            items = run.bursts_of(channel, frame)
        run.align(index % 8)
        for item in items:
            run.control(1, item["sop"], item["channel"])
            for word in item["values"]:
                if not run.words:
                    run.gap(boundary % 9)
                    boundary += 1
                run.data([word])
            run.open_code = item["code"]
        if index % 3 == 0:
            run.packet(rng.randrange(CHANNELS), plain_frame(rng, rng.randrange(64, 400)))
    finish(run)
    return run


def run_errors(run=None):
    run = continue_run(run, "errors", 606)
    rng = run.rng
    start(run, cal=0x0000000000000777)
    channels = iter(rng.sample(range(CHANNELS), CHANNELS))

    # unheld bursts
    for index in range(12):
        form, vlan = FORMS[index % 4]
        frame = event_frame(run, form, vlan) if index % 3 else plain_frame(rng, 600, "ipv4udp")
        items = run.bursts_of(next(channels), frame)
        target = index % len(items)
        for number, item in enumerate(items):
            flips = ()
            if number == target:
                flips = ((rng.randrange(len(item["values"])), rng.randrange(64)),)
            run.send(item, flips)

    # held bursts, and the first and last segment of the second burst
    for index in range(12):
        vlan = index % 2 == 1
        first = 8 + index % 4
        frame, sizes = held_frame(run, vlan, first, 16)
        items = run.bursts_of(next(channels), frame, sizes)
        second = len(items[1]["values"])
        where = index % 3
        if where == 0:
            run.send(items[0], ((rng.randrange(first), rng.randrange(64)),))
            run.send(items[1])
        elif where == 1:
            run.send(items[0])
            run.send(items[1], ((rng.randrange(2), rng.randrange(64)),))
        else:
            run.send(items[0])
            run.send(items[1], ((second - 1 - rng.randrange(2), rng.randrange(64)),))
        for item in items[2:]:
            run.send(item)

    # check value, unused fields and control words that close nothing
    for bit in (0, 11, 23, 24, 31, 39, 45, 57):
        items = run.bursts_of(next(channels), event_frame(run, "ipv4", bit % 2 == 1))
        run.send(items[0])
        run.flip_next_control(bit)
        run.idle(1)
    for bit in (5, 30, 50):
        run.idle(1)
        run.flip_next_control(bit)
        run.idle(1)
        run.flip_next_control(bit)
        run.packet(next(channels), event_frame(run, "eth", False))
    finish(run)

    # failed held bursts and their next bursts
    failed_held_bursts(run, channels)
    finish(run)

    # several wrong control words in one segment
    wrong_control_words(run, channels)
    finish(run)

    # failed held burst closed by the opening word of another channel's pair
    failed_held_before_pair(run, channels)
    finish(run)
    return run


def run_pairs():
    run = Run("pairs", 707, RUN_LATENCY)
    rng = run.rng
    start(run, cal=0x0000000000000010)
    patterns = ([8], [9], [8, 16], [12], [8, 9, 10])
    for number, pattern in enumerate(patterns):
        run.flush()
        run.op_a(OP_MARK, 2 * number)
        parts_before = run.parts
        channels = rng.sample(range(CHANNELS), 4)
        for step in range(120):
            size = pattern[step % len(pattern)]
            channel = channels[step % 4]
            if step % 10 == 3:
                frame = event_frame(run, "ipv4", step % 20 == 3)
                frame = frame + rng.randbytes(max(0, 8 * size - len(frame)))
                frame = frame[:8 * size]
            else:
                frame = plain_frame(rng, 8 * size - rng.randrange(8), "random")
            run.packet(channel, frame, [words_of(frame)])
        run.flush()
        run.op_a(OP_MARK, 2 * number + 1)
        run.op_a(OP_RATE, 2 * number, 2 * number + 1, run.parts - parts_before + 10)
    finish(run)

    # releases stacked in back-to-back traffic, each over the latency bound
    # that the interface states
    for drained in (False, True):
        pairs_back_to_back(run, drained)
    for position in (0, 3):
        held_pair_then_pair(run, position)
    long_held_pair(run, 16, 68)
    long_held_pair(run, 32, 200)
    finish(run)
    return run


def run_edge():
    run = Run("edge", 1313, RUN_LATENCY)
    rng = run.rng
    start(run, cal=0x0000000000001000)
    channels = rng.sample(range(CHANNELS), 80)
    held_channels = channels[:40]
    other_channels = channels[40:]
    count = {"pairs": 0, "bursts": 0}

    def position():
        return 8 * run.segments + len(run.words)

    def filler(words):
        channel = other_channels[count["bursts"] % len(other_channels)]
        count["bursts"] += 1
        frame = plain_frame(rng, 8 * words - rng.randrange(8), "random")
        run.packet(channel, frame, [words])

    def pair(words):
        channel = held_channels[count["pairs"] % len(held_channels)]
        count["pairs"] += 1
        frame, sizes = held_frame(run, count["pairs"] % 2 == 1, words, 8)
        return run.bursts_of(channel, frame, sizes)

    # Second bursts 6 + c cycles apart at the framer's full rate, c = 3, the
    # open word moving one position a pair, or held at position 0
    def spaced(words, pairs, at_zero=False):
        last = None
        for number in range(pairs):
            items = pair(words)
            run.send(items[0])
            if last is not None:
                span = 8 * 9 + number % 8
                if at_zero:
                    span = 8 * 9 + (-(last + 8 * 9)) % 8
                left = span - 9 - (words + 1)
                while left >= 18:
                    filler(8)
                    left -= 9
                filler(left - 1)
            else:
                filler(8)
            last = position()
            run.send(items[1])

    # Pairs back to back, their second bursts 6 + c cycles apart through
    # idle framer cycles ahead of each held burst
    def idle_spaced(words, pairs):
        for number in range(pairs):
            items = pair(words)
            run.end_segment()
            if number:
                run.gap(9 - (9 + words + 1 + 7) // 8)
            run.send(items[0])
            run.send(items[1])

    # each group starts 9 idle cycles after the last
    groups = ((spaced, 14, 16), (spaced, 15, 16), (lambda *args: spaced(*args, at_zero=True), 22, 8),
              (idle_spaced, 14, 8), (idle_spaced, 15, 8))
    for group, words, pairs in groups:
        group(words, pairs)
        run.flush()
        run.gap(9)
    for _ in range(8):
        filler(8)
    finish(run)
    return run


def run_registers(run=None):
    run = continue_run(run, "registers", 808)
    rng = run.rng

    # reset values
    run.read("ID", ID_VALUE)
    run.read("CONTROL", 1, 0x1)
    run.read("CAL_LO", 0)
    run.read("CAL_HI", 0)
    run.check_registers()
    for address in RESERVED:
        run.read(address, 0)

    # read-only and reserved writes
    for name in ("ID", "HELD") + COUNTERS:
        run.write(name, 0xA5A5A5A5)
    for address in RESERVED:
        run.write(address, 0xFFFFFFFF)
    run.read("ID", ID_VALUE)
    run.check_registers()
    for address in RESERVED:
        run.read(address, 0)

    # CONTROL and CAL staging
    run.write("CONTROL", 0xFFFFFFFE)
    run.read("CONTROL", 0, 0x1)
    run.write("CONTROL", 1)
    run.read("CONTROL", 1, 0x1)
    run.write("CAL_LO", 0x13572468)
    run.read("CAL_LO", 0)
    run.read("CAL_HI", 0)
    run.write("CAL_HI", 0x00000001)
    run.read("CAL_LO", 0x13572468)
    run.read("CAL_HI", 0x00000001)
    run.write("CAL_LO", 0xDEADBEEF)
    run.read("CAL_LO", 0x13572468)
    run.write("CAL_LO", 0x00000100)
    run.write("CAL_HI", 0x00000000)
    run.read("CAL_LO", 0x00000100)
    run.read("CAL_HI", 0)

    # sizes other than 32 bits
    for size in (0, 1, 3, 4, 7):
        run.write("CAL_LO", 0x11111111, size=size, expect=RESP_ERROR)
        run.write("CAL_HI", 0x22222222, size=size, expect=RESP_ERROR)
        run.write("CONTROL", 0, size=size, expect=RESP_ERROR)
        run.read("ID", 0, 0, size=size, expect=RESP_ERROR)
    run.read("CAL_LO", 0x00000100)
    run.read("CAL_HI", 0)
    run.read("CONTROL", 1, 0x1)

    # bus protocol: pipelined, sequential, other slaves, busy cycles
    run.write("CAL_LO", 0x0000A000, flags=FLAG_PIPELINE)
    run.write("CAL_HI", 0x00000000, flags=FLAG_PIPELINE | FLAG_SEQ)
    run.read("CAL_LO", 0x0000A000, flags=FLAG_PIPELINE)
    run.read("ID", ID_VALUE, flags=FLAG_PIPELINE | FLAG_SEQ)
    run.read("CAL_HI", 0)
    run.write("CAL_LO", 0x77777777, flags=FLAG_OTHER)
    run.write("CAL_HI", 0x77777777, flags=FLAG_OTHER)
    run.write("CONTROL", 0, flags=FLAG_OTHER)
    run.read("CAL_LO", 0x0000A000, wait=3)
    run.read("CAL_HI", 0, wait=5)
    run.read("CONTROL", 1, 0x1, wait=1, flags=FLAG_BUSY)
    run.write("CAL_LO", 0x0000B000, wait=2, flags=FLAG_BUSY)
    run.write("CAL_HI", 0, wait=4)
    run.read("CAL_LO", 0x0000B000)
    run.read("CAL_HI", 0)
    run.read("CONTROL", 1, 0x1)
    run.set_cal(0x0000B000)
    run.set_edit(1)
    run.sync()

    # traffic for every counter, from closed channels on
    channels = rng.sample(range(CHANNELS), 12)
    frame = plain_frame(rng, 200, "random")
    items = run.bursts_of(channels[0], frame)
    items[0]["sop"] = 0
    run.send(items[0])
    run.idle(1)
    run.data([rng.getrandbits(64) for _ in range(3)])
    run.idle(1)
    for index, (form, vlan) in enumerate(FORMS * 3):
        run.packet(channels[index % 12], event_frame(run, form, vlan))
    frame, sizes = held_frame(run, False, 8, 10)
    run.packet(channels[1], frame, sizes)
    frame, sizes = held_frame(run, True, 8, 8, third=8)
    run.packet(channels[2], frame, sizes)
    frame, sizes = held_frame(run, False, 9, 10)
    run.send(run.bursts_of(channels[3], frame, sizes)[0])
    run.packet(channels[3], event_frame(run, "ipv4", False, 0))
    run.packet(channels[4], event_frame(run, "ipv4", False, 0, cut=57))
    items = run.bursts_of(channels[5], event_frame(run, "eth", False))
    run.send(items[0], ((2, 9),))
    run.idle(1)
    run.flip_next_control(3)
    run.idle(1)
    run.quiesce()
    run.check_registers()
    run.sync()

    # clearing
    run.write("COUNTER_CLEAR", 0)
    run.check_registers()
    run.write("COUNTER_CLEAR", 2)
    run.check_registers()
    run.clear_counters()
    run.check_registers()
    run.read("COUNTER_CLEAR", 0, 0)
    run.sync()

    # CAL_HI written while edits run
    run.write("CAL_LO", 0x00FF0000)
    run.wait_hclk(10)
    run.write("CAL_HI", 0x00000002)
    for index in range(60):
        form, vlan = FORMS[index % len(FORMS)]
        run.packet(channels[index % 12], event_frame(run, form, vlan))
    run.quiesce()
    run.read("CAL_LO", 0x00FF0000)
    run.read("CAL_HI", 0x00000002)
    run.check_registers()
    run.sync()
    return run


def run_resets():
    run = Run("resets", 909)
    rng = run.rng

    # random start state, then both resets at minimum length
    run.op_a(OP_JUNK, 160)
    run.op_b(OP_BJUNK, 6)
    run.sync()
    run.core_reset(0, 0, with_ahb=True)
    run.epoch()
    run.sync()
    run.wait_hclk(12)
    run.read("ID", ID_VALUE)
    run.read("CONTROL", 1, 0x1)
    run.read("CAL_LO", 0)
    run.read("CAL_HI", 0)
    run.check_registers()
    run.set_cal(0x0000000000420000)
    run.sync()

    channels = rng.sample(range(CHANNELS), 8)

    def traffic(count, held=True):
        for index in range(count):
            channel = channels[index % len(channels)]
            form, vlan = FORMS[index % len(FORMS)]
            if held and form == "ipv6" and index % 2 == 0:
                frame, sizes = held_frame(run, vlan, 8, 10)
                run.packet(channel, frame, sizes)
            else:
                run.packet(channel, event_frame(run, form, vlan) if index % 3 else
                           plain_frame(rng, rng.randrange(64, 700)))

    # core reset alone in mid-traffic, front full behind a gearbox pause
    for delay in (40, 60):
        traffic(16)
        run.quiesce()
        run.op_b(OP_PROBE, RESET_CORE, 0, REG["ID"], 0, RESP_ERROR)
        run.tx_mode(TX_PAUSE, delay + 30, 0)
        run.core_reset(delay, 0)
        traffic(60)
        run.epoch()
        run.sync()
        run.wait_hclk(12)
        run.read("CAL_LO", 0)
        run.read("CAL_HI", 0)
        run.check_registers()
        run.set_cal(0x0000000000420000 + delay)
        run.sync()

        # channels closed until their next start of packet
        for channel in channels[:4]:
            items = run.bursts_of(channel, plain_frame(rng, 300))
            for item in items[1:]:
                run.send(item)
        run.idle(1)
        run.data([rng.getrandbits(64) for _ in range(2)])
        traffic(20)
        finish(run)

    # AHB reset alone in mid-traffic; the core keeps its registers
    run.op_b(OP_PROBE, RESET_AHB, 0, REG["ID"], 0, RESP_IGNORED)
    run.op_b(OP_WAITH, 2)
    run.op_b(OP_PROBE, RESET_AHB, 1, REG["CONTROL"], 0, RESP_IGNORED)
    run.op_a(OP_AHB_RST, 30, 0)
    traffic(40)
    run.op_a(OP_AHB_RST, 200, 0)
    traffic(40)
    finish(run)
    run.read("CAL_LO", run.cal & MASK32)
    run.read("CAL_HI", run.cal >> 32)
    run.read("CONTROL", 1, 0x1)
    run.sync()

    # both resets together in mid-traffic
    run.op_b(OP_PROBE, RESET_AHB, 0, REG["ID"], 0, RESP_NOT_OK)
    run.core_reset(50, 0, with_ahb=True)
    traffic(40)
    run.epoch()
    run.sync()
    run.wait_hclk(12)
    run.check_registers()
    run.sync()
    traffic(24)
    finish(run)

    # accesses inside each reset
    run.op_b(OP_PROBE, RESET_CORE, 1, REG["CONTROL"], 0, RESP_ERROR, 1)
    run.core_reset(5, 60000)
    run.epoch()
    run.sync()
    run.wait_hclk(10)
    run.read("CONTROL", 1, 0x1)
    run.check_registers()
    run.sync()
    run.op_b(OP_PROBE, RESET_AHB, 0, REG["ID"], 0, RESP_IGNORED, 1)
    run.op_a(OP_AHB_RST, 5, 60000)
    run.op_a(OP_IDLE, 120)
    run.sync()
    run.wait_hclk(4)
    run.read("CONTROL", 1, 0x1)
    run.sync()

    # AHB-Lite reset alone at minimum length in the middle of random accesses
    run.op_b(OP_BJUNK, 12)
    run.op_a(OP_AHB_RST, 20, 0)
    run.op_a(OP_IDLE, 100)
    run.sync()
    run.wait_hclk(6)
    run.read("ID", ID_VALUE)
    run.read("CONTROL", 1, 0x1)
    run.sync()

    # each reset alone at minimum length with the unit idle
    run.op_b(OP_PROBE, RESET_CORE, 1, REG["CONTROL"], 0, RESP_ERROR)
    run.core_reset(5, 0)
    run.epoch()
    run.sync()
    run.wait_hclk(10)
    run.read("CONTROL", 1, 0x1)
    run.set_cal(0x0000000000001234)
    run.sync()
    run.op_b(OP_PROBE, RESET_AHB, 1, REG["CONTROL"], 0, RESP_IGNORED)
    run.op_a(OP_AHB_RST, 5, 0)
    run.op_a(OP_IDLE, 40)
    run.sync()
    run.wait_hclk(4)
    run.read("CONTROL", 1, 0x1)
    run.read("CAL_LO", 0x1234)
    traffic(12)
    finish(run)
    return run


def run_crossing(run=None):
    run = continue_run(run, "crossing", 1010)
    rng = run.rng
    run.read("ID", ID_VALUE)
    run.sync()
    for which in (RESET_AHB, RESET_CORE, RESET_BOTH):
        for write in (1, 0):
            run.op_b(OP_XSWEEP, which, write)
    run.sync()
    run.epoch()
    run.sync()
    run.wait_hclk(12)
    run.read("ID", ID_VALUE)
    run.check_registers()
    run.set_cal(0x0000000000000300)
    run.sync()
    for index, (form, vlan) in enumerate(FORMS * 2):
        run.packet(rng.randrange(CHANNELS), event_frame(run, form, vlan))
    finish(run)
    return run


def run_throughput():
    run = Run("throughput", 1111, RUN_LATENCY | RUN_THROUGHPUT)
    rng = run.rng
    start(run, cal=0x0000000000002710)

    # Every burst carries exactly 8 data words, so the control words move one
    # position a burst and a burst boundary falls at every segment position.
    # IPv6 event messages are left out, because their first burst is held.
    channels = rng.sample(range(CHANNELS), 6)
    queue = {channel: [] for channel in channels}

    def next_packet(channel):
        pick = rng.random()
        if pick < 0.15:
            frame = event_frame(run, "eth", False, length=44, cut=64 - rng.randrange(8))
        elif pick < 0.30:
            form, vlan = rng.choice((("eth", True), ("ipv4", False), ("ipv4", True)))
            frame = event_frame(run, form, vlan, size=128 - rng.randrange(8))
        else:
            bursts = rng.choice((1, 1, 1, 2, 3, 4))
            kinds = ("random", "ipv4udp", "ipv4tcp") + (("ipv6tcp",) if bursts > 1 else ())
            kind = rng.choice(kinds)
            frame = plain_frame(rng, 64 * bursts - rng.randrange(8), kind)
        return run.bursts_of(channel, frame, [8] * (words_of(frame) // 8))

    for _ in range(1200):
        channel = rng.choice(channels)
        if not queue[channel]:
            queue[channel] = next_packet(channel)
        run.send(queue[channel].pop(0))
    for channel in channels:
        while queue[channel]:
            run.send(queue[channel].pop(0))
    finish(run)

    if any(burst.held for burst in run.model.bursts):
        raise SystemExit("throughput: a burst is held")
    if any(len(burst.values) != 8 for burst in run.model.bursts):
        raise SystemExit("throughput: a burst is not 64 bytes")
    return run


# The sign-off bench takes twelve runs at most, so some runs carry two parts,
# each from both resets
RUNS = {
    "workload":   run_workload,
    "forms":      run_forms,
    "hold":       lambda: run_errors(run_hold()),
    "context":    run_context,
    "pairs":      run_pairs,
    "edge":       lambda: run_gaps(run_edge()),
    "registers":  lambda: run_registers(run_crossing(Run("registers", 1010))),
    "resets":     run_resets,
    "throughput": run_throughput,
}


def select_revision(revision):
    """Identification and reserved words of the revision that the files are for."""
    global REVISION, ID_VALUE, RESERVED
    REVISION = revision
    ID_VALUE = REVISION_ID[revision]
    RESERVED = tuple(address for address in RESERVED_A
                     if revision == "A" or address != REG["HELD_THRESHOLD"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--revision", choices=sorted(REVISION_ID), default="A")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    select_revision(args.revision)
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in args.runs:
        run = RUNS[name]()
        path = run.write_file(folder)
        edited = sum(1 for packet in run.model.packets if packet.edit)
        held = sum(1 for burst in run.model.bursts if burst.held)
        taken = ""
        if REVISION != "A":
            marks = run.model.release_marks()
            taken = f" {marks[MARK_TAKE]:4d} release segments above {marks[MARK_EITHER]:4d} either"
        print(f"{name:10s} {run.segments:6d} segments {len(run.model.pieces):5d} bursts out "
              f"{len(run.model.packets):5d} packets {edited:4d} edited {held:4d} held{taken}  {path}")


if __name__ == "__main__":
    sys.exit(main())
