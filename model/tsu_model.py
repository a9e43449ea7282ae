# ============================================================================
# tsu_model.py : reference model of the Tabora-TSU segment path
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Stream formats
# ----------------------------------------------------------------------------

CRC_POLY     = 0x328B63
CRC_MASK     = 0xFFFFFF
CHANNELS     = 128

EOP_NONE     = 0x0
EOP_ERROR    = 0x1

VLAN_TPID    = 0x8100
ETHER_PTP    = 0x88F7
ETHER_IPV4   = 0x0800
ETHER_IPV6   = 0x86DD
UDP_EVENT    = 319

PTP_OFFSET   = {"eth": 14, "ipv4": 42, "ipv6": 62}

COUNTERS = ("SEGMENTS", "BURSTS", "CRC_ERRORS", "EDITED", "HOLDS",
            "DROPPED", "TRAILER_MISSED", "TRUNCATED")

# The threshold resets above every held count, so revision B starts as A
REVISION_ID     = {"A": 0x54535541, "B": 0x54535542, "C": 0x54535543}
THRESHOLD_RESET = 0x80
THRESHOLD_MASK  = 0xFF

# Revision C's sticky flag in HELD_THRESHOLD, write 1 to clear
TAKEN_BIT       = 0x100

# Marks of release segments against the threshold
MARK_FREE   = 0
MARK_TAKE   = 1
MARK_EITHER = 2


def _crc_table():
    table = []
    for value in range(256):
        crc = value << 16
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY) if crc & 0x800000 else (crc << 1)
            crc &= CRC_MASK
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc24(words):
    crc = CRC_MASK
    for word in words:
        for shift in range(56, -8, -8):
            byte = (word >> shift) & 0xFF
            crc = ((crc << 8) & CRC_MASK) ^ CRC_TABLE[((crc >> 16) ^ byte) & 0xFF]
    return crc ^ CRC_MASK


def crc24_bitwise(words):
    crc = CRC_MASK
    for word in words:
        for i in range(63, -1, -1):
            feedback = ((crc >> 23) ^ (word >> i)) & 1
            crc = (crc << 1) & CRC_MASK
            if feedback:
                crc ^= CRC_POLY
    return crc ^ CRC_MASK


def eop_bytes(count):
    return 0x8 | (count & 0x7)


def eop_decode(code):
    """Return (ends_packet, valid_bytes, protocol_error)."""
    if code == EOP_NONE:
        return False, 0, False
    if code == EOP_ERROR:
        return True, 8, False
    if code & 0x8:
        return True, (code & 0x7) or 8, False
    return False, 0, True


def control_word(burst, sop=0, eop=EOP_NONE, channel=0, unused=0):
    word = (burst & 1) << 63
    word |= (sop & 1) << 62
    word |= (eop & 0xF) << 58
    word |= (channel & 0x7F) << 32
    return word | unused


def control_fields(word):
    return ((word >> 63) & 1, (word >> 62) & 1, (word >> 58) & 0xF,
            (word >> 32) & 0x7F, word & CRC_MASK)


def words_to_bytes(words):
    out = bytearray()
    for word in words:
        out += word.to_bytes(8, "big")
    return out


# ----------------------------------------------------------------------------
# PTP recognition
# ----------------------------------------------------------------------------

@dataclass
class Parse:
    form: str = ""
    vlan: int = 0
    ptp: int = -1
    event: object = False          # True, False or None while bytes are missing
    message_length: object = None
    udp_length: object = None

    @property
    def field_end(self):
        return self.ptp + 16

    def trailer(self):
        """Return (applies, offset); applies is None while unknown."""
        if self.form != "ipv6":
            return False, 0
        if self.message_length is None or self.udp_length is None:
            return None, 0
        ml = self.message_length
        applies = (ml % 2 == 0) and self.udp_length >= ml + 10
        return applies, self.ptp + ml


def parse_packet(data):
    """Classify the bytes seen so far of a packet (event stays None when cut)."""
    result = Parse()
    have = len(data)

    def be16(offset):
        if offset + 2 > have:
            return None
        return (data[offset] << 8) | data[offset + 1]

    first = be16(12)
    if first is None:
        result.event = None
        return result
    tag = 4 if first == VLAN_TPID else 0
    ether = be16(12 + tag)
    if ether is None:
        result.event = None
        return result
    result.vlan = tag
    ip = 14 + tag

    if ether == ETHER_PTP:
        result.form = "eth"
        result.ptp = ip
    elif ether == ETHER_IPV4:
        result.form = "ipv4"
        if have < ip + 24:
            result.event = None
            return result
        fragment = be16(ip + 6) & 0x3FFF
        if data[ip] != 0x45 or fragment != 0 or data[ip + 9] != 17 or be16(ip + 22) != UDP_EVENT:
            result.event = False
            return result
        result.ptp = ip + 28
    elif ether == ETHER_IPV6:
        result.form = "ipv6"
        if have < ip + 44:
            result.event = None
            return result
        if (data[ip] >> 4) != 6 or data[ip + 6] != 17 or be16(ip + 42) != UDP_EVENT:
            result.event = False
            return result
        result.ptp = ip + 48
        result.udp_length = be16(ip + 44)
    else:
        result.event = False
        return result

    if have < result.ptp + 2:
        result.event = None
        return result
    result.event = (data[result.ptp] & 0xF) <= 3 and (data[result.ptp + 1] & 0xF) == 2
    result.message_length = be16(result.ptp + 2)
    return result


# ----------------------------------------------------------------------------
# Records handed to the testbench
# ----------------------------------------------------------------------------

@dataclass
class Packet:
    ident: int
    channel: int
    epoch: int
    data: bytearray = field(default_factory=bytearray)
    words: int = 0
    length: object = None
    edit: bool = False
    field_offset: int = 0
    checksum_offset: object = None
    trailer_offset: object = None
    old_field: int = 0
    old_trailer: int = 0
    note: str = ""


@dataclass
class Burst:
    ident: int
    channel: int
    sop: int
    epoch: int
    segment: int = -1              # ordinal of the segment with the first data word
    position: int = 0
    values: list = field(default_factory=list)
    end_code: int = EOP_NONE
    out_code: int = EOP_NONE
    crc_ok: bool = True
    packet: object = None
    first_word: int = 0
    ends: bool = False
    held: bool = False
    dropped: bool = False
    release_count: int = 0         # held count in the release's launch cycles
    marks: list = field(default_factory=list)   # one MARK_ a release segment

    @property
    def takes_framer(self):
        return bool(self.marks) and all(mark == MARK_TAKE for mark in self.marks)

    @property
    def takes_either(self):
        return MARK_EITHER in self.marks


@dataclass
class Piece:
    burst: Burst
    index: int


@dataclass
class ChannelState:
    open: bool = False
    packet: object = None
    held: object = None


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

def release_segments(burst):
    """Launch cycles of a held burst's release: open word, data words, close word."""
    return (len(burst.values) + 1) // 8 + 1


class TsuModel:
    def __init__(self, revision="A"):
        if revision not in REVISION_ID:
            raise ValueError(f"revision {revision}")
        self.revision = revision
        self.epoch = 0
        self.edit_enable = 1
        self.bursts = []
        self.packets = []
        self.pieces = []
        self.segment_notes = []
        self.unclear = []
        self._reset_state()

    def _reset_state(self):
        self.counters = {name: 0 for name in COUNTERS}
        self.held_count = 0
        self.channels = [ChannelState() for _ in range(CHANNELS)]
        self.span = []
        self.open_burst = None
        self.edit_enable = 1
        self.threshold = THRESHOLD_RESET
        self.threshold_before = None
        self.taken = 0
        self.clear_open = False

    # Register-side events
    def core_reset(self):
        self.epoch += 1
        self._reset_state()

    def counter_clear(self):
        self.counters = {name: 0 for name in COUNTERS}

    def set_edit(self, value):
        self.edit_enable = value & 1

    def set_threshold(self, value):
        if self.revision != "A":
            self.threshold = value & THRESHOLD_MASK
        if self.revision == "C" and value & TAKEN_BIT:
            self.taken = 0

    # A write made while traffic flows lands at a cycle that the stream does
    # not fix, so every release from the write to the next drain may see
    # either value.
    def open_threshold_write(self, value):
        if self.revision == "A":
            return
        if self.threshold_before is None:
            self.threshold_before = self.threshold
        self.threshold = value & THRESHOLD_MASK
        if self.revision == "C" and value & TAKEN_BIT:
            self.taken = 0
            self.clear_open = True

    def close_threshold_write(self):
        self.threshold_before = None
        self.clear_open = False

    # TAKEN is None where the model cannot tell: a segment that may or may
    # not have lowered rx_ready, or a set that a clear in flight may follow
    def _note_taken(self, marks):
        for mark in marks:
            if mark == MARK_FREE:
                continue
            if mark == MARK_TAKE and not self.clear_open:
                self.taken = 1
            elif self.clear_open or self.taken != 1:
                self.taken = None

    def taken_known(self):
        return self.revision != "C" or self.taken is not None

    def registers(self):
        values = dict(self.counters)
        values["HELD"] = self.held_count
        if self.revision != "A":
            values["HELD_THRESHOLD"] = self.threshold
        if self.revision == "C" and self.taken:
            values["HELD_THRESHOLD"] |= TAKEN_BIT
        return values

    def release_marks(self):
        """Release segments of the whole stream by mark."""
        totals = {MARK_FREE: 0, MARK_TAKE: 0, MARK_EITHER: 0}
        for burst in self.bursts:
            for mark in burst.marks:
                totals[mark] += 1
        return totals

    # Segment stream
    def feed(self, words, ctrl):
        ordinal = len(self.segment_notes)
        first_packet = None
        closing = None
        self.counters["SEGMENTS"] += 1

        for position in range(8):
            word = words[position]
            if not (ctrl >> position) & 1:
                self.span.append(word)
                burst = self.open_burst
                if burst is None:
                    self.counters["DROPPED"] += 1
                    continue
                if not burst.values:
                    burst.segment = ordinal
                    burst.position = position
                    if burst.packet is not None and burst.sop:
                        first_packet = burst.packet.ident
                burst.values.append(word)
                continue

            kind, sop, eop, channel, crc = control_fields(word)
            crc_ok = crc24(self.span + [word & ~CRC_MASK]) == crc
            if not crc_ok:
                self.counters["CRC_ERRORS"] += 1
            self.span = []
            if self.open_burst is not None:
                closing = self.open_burst.ident
                self._close(self.open_burst, eop, crc_ok)
                self.open_burst = None
            if kind:
                self.counters["BURSTS"] += 1
                self.open_burst = self._open(channel, sop)

        self.segment_notes.append((first_packet, closing))
        return ordinal

    def _open(self, channel, sop):
        burst = Burst(ident=len(self.bursts), channel=channel, sop=sop, epoch=self.epoch)
        self.bursts.append(burst)
        state = self.channels[channel]
        if sop:
            burst.packet = Packet(ident=len(self.packets), channel=channel, epoch=self.epoch)
            self.packets.append(burst.packet)
        elif state.open and state.packet is not None:
            burst.packet = state.packet
        return burst

    def _emit(self, burst):
        self.pieces.append(Piece(burst=burst, index=len(self.pieces)))

    def _close(self, burst, eop, crc_ok):
        if not burst.values:
            raise ModelError(f"burst {burst.ident} has no data words")
        burst.end_code = eop
        burst.crc_ok = crc_ok
        ends, valid, protocol_error = eop_decode(eop)
        burst.out_code = EOP_NONE if protocol_error else eop
        burst.ends = ends
        state = self.channels[burst.channel]

        if burst.sop:
            if state.held is not None:
                # while EDIT is 0 the held burst leaves unedited and uncounted
                # (interface 5.1); the EDIT value is that of this burst's cycle
                self._release_unedited(state, truncated=bool(self.edit_enable))
            state.open = True
            state.packet = burst.packet
        elif not state.open:
            burst.dropped = True
            self.counters["DROPPED"] += len(burst.values)
            return
        elif state.packet is None or burst.packet is not state.packet:
            raise ModelError(f"burst {burst.ident} on channel {burst.channel} continues no packet")

        packet = state.packet
        burst.first_word = packet.words
        packet.words += len(burst.values)
        packet.data += words_to_bytes(burst.values)
        if ends:
            packet.length = 8 * (packet.words - 1) + valid
            state.packet = None

        if burst.sop:
            self._first_burst(state, burst, packet)
        elif state.held is not None:
            self._pair(state, burst, packet)
        else:
            self._emit(burst)

    def _visible(self, packet):
        if packet.length is not None:
            return packet.data[:packet.length]
        return packet.data

    def _first_burst(self, state, burst, packet):
        burst_bytes = 8 * len(burst.values)
        data = self._visible(packet)
        parse = parse_packet(data)
        if parse.event is False or not self.edit_enable:
            self._emit(burst)
            return

        if parse.form == "ipv6" and not burst.ends and parse.event in (True, None):
            applies, offset = parse.trailer()
            if parse.event is None or parse.field_end > burst_bytes or applies is None \
                    or (applies and offset + 2 > burst_bytes):
                burst.held = True
                state.held = burst
                self.counters["HOLDS"] += 1
                self.held_count += 1
                return

        if parse.event is None and burst.ends and parse.form \
                and len(data) <= PTP_OFFSET[parse.form] + parse.vlan:
            self._emit(burst)
            return

        if parse.event is None:
            self.unclear.append(f"packet {packet.ident} ends before its messageType")
            self._emit(burst)
            return

        if len(data) < parse.field_end:
            self.counters["TRUNCATED"] += 1
            packet.note = "truncated"
            self._emit(burst)
            return

        # a trailer past the packet's end lies in no burst, so it is missed
        self._edit(packet, parse, data, trailer_reach=len(data))
        self._emit(burst)

    def _release(self, state):
        """Free the channel's entry. The count still holds the entry while its
        release launches, and every earlier hold and release has reached it."""
        held = state.held
        state.held = None
        held.release_count = self.held_count
        held.marks = [self._mark(self.held_count)] * release_segments(held)
        if self.revision == "C":
            self._note_taken(held.marks)
        self.held_count -= 1
        return held

    def _mark(self, count):
        if self.revision == "A":
            return MARK_FREE
        above = count > self.threshold
        if self.threshold_before is not None and above != (count > self.threshold_before):
            return MARK_EITHER
        return MARK_TAKE if above else MARK_FREE

    def _pair(self, state, burst, packet):
        held = self._release(state)
        data = self._visible(packet)
        parse = parse_packet(data)
        if parse.event is None:
            self.unclear.append(f"packet {packet.ident} undecided after two bursts")
        elif parse.event and self.edit_enable:
            if len(data) < parse.field_end:
                self.counters["TRUNCATED"] += 1
                packet.note = "truncated"
            else:
                self._edit(packet, parse, data, trailer_reach=len(data))
        self._emit(held)
        self._emit(burst)

    def _release_unedited(self, state, truncated):
        held = self._release(state)
        if truncated:
            self.counters["TRUNCATED"] += 1
            held.packet.note = "truncated"
        self._emit(held)

    def _edit(self, packet, parse, data, trailer_reach):
        packet.edit = True
        packet.field_offset = parse.ptp + 8
        packet.old_field = int.from_bytes(data[parse.ptp + 8:parse.ptp + 16], "big")
        self.counters["EDITED"] += 1
        if parse.form == "ipv4":
            packet.checksum_offset = parse.ptp - 2
        applies, offset = parse.trailer()
        if applies:
            if offset + 2 <= trailer_reach:
                packet.trailer_offset = offset
                packet.old_trailer = (data[offset] << 8) | data[offset + 1]
            else:
                self.counters["TRAILER_MISSED"] += 1
                packet.note = "trailer missed"

    # Checks at the end of a stream
    def open_holds(self):
        return [state.held for state in self.channels if state.held is not None]


# ----------------------------------------------------------------------------
# Edit arithmetic, shared with the testbench's own copy
# ----------------------------------------------------------------------------

def ones_add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def ones_sum64(value):
    result = ones_add((value >> 48) & 0xFFFF, (value >> 32) & 0xFFFF)
    result = ones_add(result, (value >> 16) & 0xFFFF)
    return ones_add(result, value & 0xFFFF)


def corrected(old, t_arrival, t_departure, cal):
    return (old + t_departure - t_arrival + cal) & ((1 << 64) - 1)


def fixed_trailer(trailer, old, new):
    return ones_add(ones_add(trailer, ones_sum64(old)), ~ones_sum64(new) & 0xFFFF)
