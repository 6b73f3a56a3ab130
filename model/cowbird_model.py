#!/usr/bin/env python3

import sys
from dataclasses import dataclass, field
from pathlib import Path

# SEGMENT LAYOUT

SUBBANDS = (
    # name, orientation, stripes, width, base
    ("LL3", "LL", 1, 8, 0),
    ("HL3", "HL", 1, 8, 8),
    ("LH3", "LH", 1, 8, 16),
    ("HH3", "HH", 1, 8, 24),
    ("HL2", "HL", 2, 16, 32),
    ("LH2", "LH", 2, 16, 64),
    ("HH2", "HH", 2, 16, 96),
    ("HL1", "HL", 4, 32, 128),
    ("LH1", "LH", 4, 32, 256),
    ("HH1", "HH", 4, 32, 384),
)

SEGMENT_BEATS = 512
COEFFICIENTS = 4 * SEGMENT_BEATS
PLANE_PAIRS = COEFFICIENTS // 2
NO_PLANE = 15
RUN_BITS = (0, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 3, 4, 4, 4, 5)
CONTEXTS = 17
SPAN_LIMIT = 188
PACKET_WORDS = 64
ABORT_WORD = 0xFFFFFFFF

CAUSE_LAST_PLANE = 0
CAUSE_BUDGET = 1
CAUSE_DROPPED = 2


def coefficient_index(base, width, row, column):
    return 4 * (base + (row // 4) * width + column) + row % 4


def split_coefficients(words):
    magnitudes = []
    signs = []
    for word in words:
        for row in range(4):
            value = (word >> (16 * row)) & 0xFFFF
            magnitudes.append(value & 0x7FFF)
            signs.append(value >> 15)
    return magnitudes, signs


def join_coefficients(magnitudes, signs):
    words = []
    for address in range(SEGMENT_BEATS):
        word = 0
        for row in range(4):
            q = 4 * address + row
            word |= ((signs[q] << 15) | magnitudes[q]) << (16 * row)
        words.append(word)
    return words


def top_plane(magnitudes):
    combined = 0
    for magnitude in magnitudes:
        combined |= magnitude
    return combined.bit_length() - 1 if combined else NO_PLANE


# NEIGHBOUR TABLES

def _neighbour_tables():
    orientation = [None] * COEFFICIENTS
    horizontal = [[] for _ in range(COEFFICIENTS)]
    vertical = [[] for _ in range(COEFFICIENTS)]
    diagonal = [[] for _ in range(COEFFICIENTS)]
    for _, kind, stripes, width, base in SUBBANDS:
        for row in range(4 * stripes):
            for column in range(width):
                q = coefficient_index(base, width, row, column)
                orientation[q] = kind
                for down in (-1, 0, 1):
                    for right in (-1, 0, 1):
                        other_row = row + down
                        other_column = column + right
                        if down == 0 and right == 0:
                            continue
                        if not (0 <= other_row < 4 * stripes and 0 <= other_column < width):
                            continue
                        if down == 1 and row % 4 == 3:
                            continue
                        n = coefficient_index(base, width, other_row, other_column)
                        # A later neighbour counts from the plane above only.
                        entry = (n, 1 if n > q else 0)
                        if down == 0:
                            horizontal[q].append(entry)
                        elif right == 0:
                            vertical[q].append(entry)
                        else:
                            diagonal[q].append(entry)
    return orientation, horizontal, vertical, diagonal


ORIENTATION, HORIZONTAL, VERTICAL, DIAGONAL = _neighbour_tables()

# CONTEXTS

SIGN_CONTEXTS = {
    (1, 1): (13, 0),
    (1, 0): (12, 0),
    (1, -1): (11, 0),
    (0, 1): (10, 0),
    (0, 0): (9, 0),
    (0, -1): (10, 1),
    (-1, 1): (11, 1),
    (-1, 0): (12, 1),
    (-1, -1): (13, 1),
}


def _count(entries, plane, magnitudes):
    count = 0
    for n, later in entries:
        if magnitudes[n] >> (plane + later):
            count += 1
    return count


def magnitude_context(q, plane, magnitudes):
    h = _count(HORIZONTAL[q], plane, magnitudes)
    v = _count(VERTICAL[q], plane, magnitudes)
    d = _count(DIAGONAL[q], plane, magnitudes)

    # refinement
    past = magnitudes[q] >> (plane + 1)
    if past > 1:
        return 16
    if past == 1:
        return 15 if h + v + d else 14

    # significance, HH
    kind = ORIENTATION[q]
    if kind == "HH":
        hv = h + v
        if d >= 3:
            return 8
        if d == 2:
            return 7 if hv else 6
        if d == 1:
            return 5 if hv >= 2 else 4 if hv == 1 else 3
        return 2 if hv >= 2 else hv

    # significance, LL LH HL
    if kind == "HL":
        h, v = v, h
    if h == 2:
        return 8
    if h == 1:
        if v:
            return 7
        return 6 if d else 5
    if v:
        return 4 if v == 2 else 3
    return 2 if d >= 2 else d


def _sign_sum(entries, plane, magnitudes, signs):
    total = 0
    for n, later in entries:
        if magnitudes[n] >> (plane + later):
            total += -1 if signs[n] else 1
    return max(-1, min(1, total))


def sign_context(q, plane, magnitudes, signs):
    h = _sign_sum(HORIZONTAL[q], plane, magnitudes, signs)
    v = _sign_sum(VERTICAL[q], plane, magnitudes, signs)
    return SIGN_CONTEXTS[(h, v)]


# PROBABILITY STATES

class ContextStates:
    def __init__(self):
        self.state = [0] * CONTEXTS
        self.mps = [0] * CONTEXTS

    def coder(self, context):
        return self.state[context] >> 1

    def update(self, context, lps):
        value = self.mps[context] ^ lps
        state = self.state[context]
        if not lps:
            self.state[context] = min(state + 1, 31)
        elif state == 0:
            self.mps[context] ^= 1
        else:
            self.state[context] = state >> 1
        return value


# SLOT ORDER

class SlotOrder:
    def __init__(self):
        self.owner = []
        self.complete = []
        self.oldest = 0

    @property
    def count(self):
        return len(self.owner)

    def reserve(self, coder):
        self.owner.append(coder)
        self.complete.append(False)
        return len(self.owner) - 1

    def finish(self, slot):
        assert not self.complete[slot]
        self.complete[slot] = True
        while self.oldest < self.count and self.complete[self.oldest]:
            self.oldest += 1

    def span(self):
        return self.count - self.oldest


# TRACE RECORDS

@dataclass
class PairTrace:
    plane: int
    pair: int
    valid: list = field(default_factory=lambda: [0, 0, 0, 0])
    coder: list = field(default_factory=lambda: [0, 0, 0, 0])
    lps: list = field(default_factory=lambda: [0, 0, 0, 0])
    context: list = field(default_factory=lambda: [0, 0, 0, 0])
    value: list = field(default_factory=lambda: [0, 0, 0, 0])


@dataclass
class Event:
    kind: str  # reserve, word, pad, stop
    plane: int
    pair: int
    position: int = -1  # bin position in the pair, -1 outside a pair
    slot: int = -1
    coder: int = -1
    value: int = 0
    how: str = ""  # code, pad or flush for a word, fill, cut or spill for a pad


@dataclass
class SegmentCode:
    top: int
    last_plane: int
    budget: int
    cause: int
    plane: int
    pairs: int
    payload: list
    pair_trace: list
    events: list
    pads: int
    interleave: list


# ENCODER

class BinCoder:
    def __init__(self, index):
        self.index = index
        self.run_bits = RUN_BITS[index]
        self.run_limit = 1 << self.run_bits
        self.longest = 1 + self.run_bits
        self.run = 0
        self.slots = []
        self.fill = 0
        self.early_slot = None
        self.early_witness = None

    def free_bits(self):
        return 32 * len(self.slots) - self.fill


class SegmentEncoder:
    def __init__(self):
        self.states = ContextStates()
        self.coders = [BinCoder(k) for k in range(16)]
        self.order = SlotOrder()
        self.payload = []
        self.events = []
        self.pads = 0
        self.interleave = []
        self.plane = NO_PLANE
        self.pair = 0
        self.position = -1

    def event(self, kind, **fields):
        self.events.append(Event(kind, self.plane, self.pair, self.position, **fields))

    # bins and words

    def code_bin(self, context, value):
        coder = self.coders[self.states.coder(context)]
        lps = value ^ self.states.mps[context]
        self.states.update(context, lps)
        self.code_flag(coder, lps)
        return coder.index, lps

    def code_flag(self, coder, lps):
        if coder.run == 0 and coder.free_bits() < coder.longest:
            self.reserve(coder)

        if lps:
            self.close_run(coder, coder.run, coder.longest, "code")
        else:
            coder.run += 1
            if coder.run == coder.run_limit:
                self.close_run(coder, 1, 1, "code")

    def reserve(self, coder):
        slot = self.order.reserve(coder.index)
        self.payload.append(0)
        self.event("reserve", slot=slot, coder=coder.index)

        # order of design review finding DR-1
        for other in self.coders:
            if other.early_slot is not None and other.early_witness is None:
                other.early_witness = (coder.index, slot)
        if coder.fill:
            coder.early_slot = slot
            coder.early_witness = None
        coder.slots.append(slot)

    def close_run(self, coder, codeword, length, how):
        straddles = length > 32 - coder.fill and len(coder.slots) > 1
        if coder.early_slot is not None and coder.early_witness is not None and straddles:
            self.interleave.append({
                "plane": self.plane,
                "pair": self.pair,
                "coder": coder.index,
                "slot": coder.early_slot,
                "other_coder": coder.early_witness[0],
                "other_slot": coder.early_witness[1],
            })
        coder.early_slot = None
        coder.early_witness = None
        self.write(coder, codeword, length, how)
        coder.run = 0

    def write(self, coder, codeword, length, how):
        for bit_index in range(length - 1, -1, -1):
            slot = coder.slots[0]
            self.payload[slot] |= ((codeword >> bit_index) & 1) << (31 - coder.fill)
            coder.fill += 1
            if coder.fill == 32:
                self.complete(coder, how)

    def complete(self, coder, how):
        slot = coder.slots.pop(0)
        coder.fill = 0
        self.order.finish(slot)
        self.event("word", slot=slot, coder=coder.index, value=self.payload[slot], how=how)

    # pad rule

    def pad(self):
        while self.order.span() > SPAN_LIMIT:
            slot = self.order.oldest
            coder = self.coders[self.order.owner[slot]]
            assert coder.slots[0] == slot
            self.pads += 1
            how = "fill"
            if coder.run:
                how = "spill" if coder.longest > 32 - coder.fill else "cut"
            self.event("pad", slot=slot, coder=coder.index, how=how)
            if coder.run:
                self.close_run(coder, coder.run, coder.longest, "pad")

            # A cut run that spills into the next word has completed this one, so no zero fill.
            if not self.order.complete[slot]:
                self.complete(coder, "pad")

    # flush

    def flush(self):
        # The order of flush writes is free, because the words leave in slot order.
        self.position = -1
        for coder in self.coders:
            if coder.run:
                self.close_run(coder, coder.run, coder.longest, "flush")
        for slot in range(self.order.oldest, self.order.count):
            if not self.order.complete[slot]:
                coder = self.coders[self.order.owner[slot]]
                assert coder.slots[0] == slot
                self.complete(coder, "flush")

    # segment

    def code_coefficient(self, q, trace, position, magnitudes, signs):
        plane = self.plane
        context = magnitude_context(q, plane, magnitudes)
        bit = (magnitudes[q] >> plane) & 1
        self.position = position
        coder, lps = self.code_bin(context, bit)
        trace.valid[position] = 1
        trace.coder[position] = coder
        trace.lps[position] = lps
        trace.context[position] = context
        trace.value[position] = bit
        if context >= 14 or not bit:
            return

        context, flip = sign_context(q, plane, magnitudes, signs)
        value = signs[q] ^ flip
        self.position = position + 1
        coder, lps = self.code_bin(context, value)
        trace.valid[position + 1] = 1
        trace.coder[position + 1] = coder
        trace.lps[position + 1] = lps
        trace.context[position + 1] = context
        trace.value[position + 1] = value

    def run(self, magnitudes, signs, budget, last_plane):
        top = top_plane(magnitudes)
        word_limit = budget // 4
        # A segment that codes no plane reports CAUSE 0 unless the budget test stopped it.
        cause = CAUSE_LAST_PLANE
        end_plane = top
        end_pairs = 0
        pair_trace = []
        planes = range(top, last_plane - 1, -1) if top != NO_PLANE else range(0)

        stopped = False
        for plane in planes:
            self.plane = plane
            for pair in range(PLANE_PAIRS):
                self.pair = pair
                self.position = -1
                if self.order.count + 4 > word_limit:
                    cause = CAUSE_BUDGET
                    end_plane, end_pairs = plane, pair
                    self.event("stop")
                    stopped = True
                    break
                self.pad()
                trace = PairTrace(plane, pair)
                self.code_coefficient(2 * pair, trace, 0, magnitudes, signs)
                self.code_coefficient(2 * pair + 1, trace, 2, magnitudes, signs)
                pair_trace.append(trace)
                assert self.order.span() <= SPAN_LIMIT + 4
            if stopped:
                break
            end_plane, end_pairs = plane, PLANE_PAIRS

        self.plane, self.pair = end_plane, end_pairs
        self.flush()
        assert self.order.count <= word_limit
        return SegmentCode(
            top=top,
            last_plane=last_plane,
            budget=budget,
            cause=cause,
            plane=end_plane,
            pairs=end_pairs,
            payload=self.payload,
            pair_trace=pair_trace,
            events=self.events,
            pads=self.pads,
            interleave=self.interleave,
        )


def encode_segment(words, budget, last_plane):
    magnitudes, signs = split_coefficients(words)
    return SegmentEncoder().run(magnitudes, signs, budget, last_plane)


def pair_stream(words, budget, last_plane):
    code = encode_segment(words, budget, last_plane)
    return code.pair_trace, code.events


# PACKETS

def header_word(last, segment, packet, byte_count):
    return (last << 31) | (segment << 24) | (packet << 16) | byte_count


def status_word(cause, top, plane, pairs):
    return (cause << 30) | (top << 26) | (plane << 22) | (pairs << 11)


def make_packets(segment, region, status, payload):
    words = len(payload)
    count = max(1, -(-words // PACKET_WORDS))
    stream = []
    for packet in range(count):
        chunk = payload[packet * PACKET_WORDS:(packet + 1) * PACKET_WORDS]
        last = packet == count - 1
        byte_count = 4 * (packet * PACKET_WORDS + len(chunk))
        body = [header_word(int(last), segment, packet, byte_count)]
        if last:
            body += [status, region]
        body += chunk
        stream += [(0, word) for word in body[:-1]]
        stream.append((1, body[-1]))
    return stream


def segment_packets(segment, region, code):
    status = status_word(code.cause, code.top, code.plane, code.pairs)
    return make_packets(segment, region, status, code.payload)


def dropped_packets(segment, region):
    status = status_word(CAUSE_DROPPED, NO_PLANE, NO_PLANE, 0)
    return make_packets(segment, region, status, [])


# INGEST

def split_segments(beats):
    # A segment ends at its first tlast or at its 512th beat, whichever comes first.
    segments = []
    current = []
    for last, data in beats:
        current.append(data)
        if last or len(current) == SEGMENT_BEATS:
            good = last and len(current) == SEGMENT_BEATS
            segments.append(current if good else None)
            current = []
    return segments, bool(current)


# DECODER

class DecodeError(Exception):
    pass


class CoderReader:
    def __init__(self, index):
        self.index = index
        self.run_bits = RUN_BITS[index]
        self.run_limit = 1 << self.run_bits
        self.longest = 1 + self.run_bits
        self.words = []  # (slot, value)
        self.read = 0
        self.written = 0
        self.complete = 0
        self.source = None  # (mps flags, ends in lps, codeword length)
        self.delivered = 0


class SegmentDecoder:
    def __init__(self, payload):
        self.payload = payload
        self.states = ContextStates()
        self.coders = [CoderReader(k) for k in range(16)]
        self.order = SlotOrder()
        self.pads = 0

    def take_word(self, coder):
        slot = self.order.reserve(coder.index)
        if slot >= len(self.payload):
            raise DecodeError(f"coder {coder.index} asks for word {slot} of {len(self.payload)}")
        coder.words.append((slot, self.payload[slot]))

    def needs_word(self, coder):
        return 32 * len(coder.words) - coder.read < coder.longest

    def read_bits(self, coder, count):
        value = 0
        for _ in range(count):
            word, offset = divmod(coder.read, 32)
            if word >= len(coder.words):
                raise DecodeError(f"coder {coder.index} reads past its words")
            value = (value << 1) | ((coder.words[word][1] >> (31 - offset)) & 1)
            coder.read += 1
        return value

    def next_flag(self, coder):
        if coder.source is None:
            if self.needs_word(coder):
                self.take_word(coder)
            if self.read_bits(coder, 1):
                coder.source = (coder.run_limit, 0, 1)
            else:
                coder.source = (self.read_bits(coder, coder.run_bits), 1, coder.longest)
            coder.delivered = 0

        mps_flags, ends_in_lps, _ = coder.source
        flag = 1 if coder.delivered == mps_flags else 0
        coder.delivered += 1
        if coder.delivered == mps_flags + ends_in_lps:
            self.close(coder)
        return flag

    def close(self, coder):
        coder.written += coder.source[2]
        coder.source = None
        self.settle(coder)

    def settle(self, coder):
        while coder.complete < len(coder.words) and coder.written >= 32 * (coder.complete + 1):
            self.order.finish(coder.words[coder.complete][0])
            coder.complete += 1

    def cut_run(self, coder):
        # The LPS that ends a padded or flushed run was never coded.
        mps_flags, ends_in_lps, _ = coder.source
        if not ends_in_lps or coder.delivered != mps_flags:
            raise DecodeError(f"coder {coder.index} has an open run that does not end in a cut")
        self.close(coder)

    def check_zero(self, coder, start, end):
        for position in range(start, end):
            word, offset = divmod(position, 32)
            if (coder.words[word][1] >> (31 - offset)) & 1:
                raise DecodeError(f"coder {coder.index} has a one in padding, slot {coder.words[word][0]}")

    def decode_bin(self, context):
        coder = self.coders[self.states.coder(context)]
        return self.states.update(context, self.next_flag(coder))

    def pad(self):
        while self.order.span() > SPAN_LIMIT:
            slot = self.order.oldest
            coder = self.coders[self.order.owner[slot]]
            self.pads += 1
            if coder.source is not None:
                self.cut_run(coder)
            if not self.order.complete[slot]:
                assert coder.words[coder.complete][0] == slot and coder.read == coder.written
                end = 32 * (coder.complete + 1)
                self.check_zero(coder, coder.read, end)
                coder.read = end
                coder.written = end
                self.settle(coder)

    def finish(self):
        if self.order.count != len(self.payload):
            raise DecodeError(f"{self.order.count} words asked for, {len(self.payload)} sent")
        for coder in self.coders:
            if coder.source is not None:
                self.cut_run(coder)
            self.check_zero(coder, coder.read, 32 * len(coder.words))


def decode_payload(payload, top, plane, pairs):
    decoder = SegmentDecoder(payload)
    magnitudes = [0] * COEFFICIENTS
    signs = [0] * COEFFICIENTS
    planes = range(top, plane - 1, -1) if top != NO_PLANE else range(0)
    for current in planes:
        count = pairs if current == plane else PLANE_PAIRS
        for pair in range(count):
            decoder.pad()
            for q in (2 * pair, 2 * pair + 1):
                context = magnitude_context(q, current, magnitudes)
                if not decoder.decode_bin(context):
                    continue
                magnitudes[q] |= 1 << current
                if context < 14:
                    context, flip = sign_context(q, current, magnitudes, signs)
                    signs[q] = decoder.decode_bin(context) ^ flip
    decoder.finish()
    return magnitudes, signs, decoder.pads


@dataclass
class DecodedSegment:
    segment: int
    region: int
    cause: int
    top: int
    plane: int
    pairs: int
    payload: list
    magnitudes: list
    signs: list
    pads: int


def split_packets(stream):
    packets = []
    current = []
    for last, word in stream:
        current.append(word)
        if last:
            packets.append(current)
            current = []
    if current:
        raise DecodeError("stream ends inside a packet")
    return packets


def decode_segment(stream):
    packets = split_packets(stream)
    if not packets:
        raise DecodeError("no packet")

    # headers
    payload = []
    segment = packets[0][0] >> 24 & 0x7F
    for number, words in enumerate(packets):
        header = words[0]
        last = header >> 31
        if header == ABORT_WORD:
            raise DecodeError(f"packet {number} is an abort word")
        if (header >> 24 & 0x7F) != segment or (header >> 16 & 0xFF) != number:
            raise DecodeError(f"packet {number} has header {header:08x}")
        if last != (number == len(packets) - 1):
            raise DecodeError(f"packet {number} has LAST {last}")
        body = words[3:] if last else words[1:]
        if len(words) < (3 if last else 1) or len(body) > PACKET_WORDS:
            raise DecodeError(f"packet {number} has {len(words)} words")
        if not last and len(body) != PACKET_WORDS:
            raise DecodeError(f"packet {number} is short")
        payload += body
        if (header & 0xFFFF) != 4 * len(payload):
            raise DecodeError(f"packet {number} has BYTES {header & 0xFFFF}, {4 * len(payload)} sent")

    # status
    status = packets[-1][1]
    region = packets[-1][2]
    cause = status >> 30
    top = status >> 26 & 0xF
    plane = status >> 22 & 0xF
    pairs = status >> 11 & 0x7FF
    if status & 0x7FF or cause == 3 or pairs > PLANE_PAIRS:
        raise DecodeError(f"status {status:08x}")
    if cause == CAUSE_DROPPED:
        if (top, plane, pairs) != (NO_PLANE, NO_PLANE, 0) or payload:
            raise DecodeError(f"dropped segment with status {status:08x}")
        return DecodedSegment(segment, region, cause, top, plane, pairs, payload, None, None, 0)
    if top == NO_PLANE and (plane, pairs) != (NO_PLANE, 0):
        raise DecodeError(f"empty segment with status {status:08x}")
    if plane > top:
        raise DecodeError(f"status {status:08x}")

    magnitudes, signs, pads = decode_payload(payload, top, plane, pairs)
    return DecodedSegment(segment, region, cause, top, plane, pairs, payload, magnitudes, signs, pads)


# CHECK

class Mismatch(Exception):
    pass


def check_segment(words, decoded, budget=None, last_plane=None):
    magnitudes, signs = split_coefficients(words)
    top = top_plane(magnitudes)
    if decoded.top != top:
        raise Mismatch(f"TOP {decoded.top}, segment top plane {top}")

    # extent against the descriptor
    word_count = len(decoded.payload)
    if budget is not None:
        limit = budget // 4
        if word_count > limit:
            raise Mismatch(f"{word_count} words over a budget of {budget} bytes")
        if decoded.cause == CAUSE_BUDGET and word_count + 4 <= limit:
            raise Mismatch(f"budget stop with {word_count} words of {limit}")
    if last_plane is not None and decoded.cause == CAUSE_LAST_PLANE:
        expected = (last_plane, PLANE_PAIRS) if last_plane <= top < NO_PLANE else (top, 0)
        if (decoded.plane, decoded.pairs) != expected:
            raise Mismatch(f"PLANE {decoded.plane} PAIRS {decoded.pairs}, expected {expected}")

    # coded bits and signs
    for q in range(COEFFICIENTS):
        mask = 0
        if top != NO_PLANE:
            mask = ((1 << (top + 1)) - 1) & ~((1 << (decoded.plane + 1)) - 1)
            if q // 2 < decoded.pairs:
                mask |= 1 << decoded.plane
        expected = magnitudes[q] & mask
        sign = signs[q] if expected else 0
        if decoded.magnitudes[q] != expected or decoded.signs[q] != sign:
            raise Mismatch(
                f"coefficient {q}: decoded {decoded.signs[q]}:{decoded.magnitudes[q]:04x}, "
                f"coded {sign}:{expected:04x}"
            )


def check_stream(words, stream, budget=None, last_plane=None):
    decoded = decode_segment(stream)
    if words is None:
        if decoded.cause != CAUSE_DROPPED:
            raise Mismatch("dropped segment sent with payload")
    else:
        check_segment(words, decoded, budget, last_plane)
    return decoded


# CASE FILES

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def case_directory(name):
    path = Path(name)
    if path.is_dir():
        return path
    return Path(__file__).resolve().parent.parent / "tests" / "cases" / name


def load_case(name):
    directory = case_directory(name)
    beats = [(value >> 64, value & (1 << 64) - 1) for value in read_hex(directory / "beats.hex")]
    table = read_hex(directory / "table.hex")
    params = read_hex(directory / "params.hex")
    segments, _ = split_segments(beats)
    segments = segments[:params[1]]
    descriptors = []
    for index in range(len(segments)):
        region = table[2 * index]
        control = table[2 * index + 1]
        descriptors.append((region, control & 0xFFFF, control >> 16 & 0xF))
    return directory, segments, descriptors


def read_stream(path):
    return [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(path)]


def sort_stream(stream):
    per_segment = {}
    for words in split_packets(stream):
        if words[0] == ABORT_WORD:
            raise DecodeError("abort word in the stream")
        segment = words[0] >> 24 & 0x7F
        for word in words[:-1]:
            per_segment.setdefault(segment, []).append((0, word))
        per_segment.setdefault(segment, []).append((1, words[-1]))
    return per_segment


# COMMAND LINE

def check_case(name, stream_path=None):
    directory, segments, descriptors = load_case(name)
    per_segment = sort_stream(read_stream(stream_path or directory / "expect.hex"))
    lines = []
    failures = 0
    for index, words in enumerate(segments):
        region, budget, last_plane = descriptors[index]
        try:
            decoded = check_stream(words, per_segment.get(index, []), budget, last_plane)
            if decoded.region != region:
                raise Mismatch(f"region {decoded.region:08x}, descriptor {region:08x}")
        except (DecodeError, Mismatch) as error:
            failures += 1
            lines.append(f"segment {index}: FAIL {error}")
            continue
        lines.append(f"segment {index}: ok cause {decoded.cause} top {decoded.top} plane {decoded.plane} "
                     f"pairs {decoded.pairs} words {len(decoded.payload)}")
    extra = sorted(set(per_segment) - set(range(len(segments))))
    if extra:
        failures += 1
        lines.append(f"FAIL packets of segments {extra} without a descriptor")
    return lines, failures


def print_trace(code):
    events = {}
    for event in code.events:
        events.setdefault((event.plane, event.pair), []).append(event)

    def show(event):
        if event.kind == "reserve":
            return f"  reserve slot {event.slot} coder {event.coder} at bin {event.position}"
        if event.kind == "word":
            return f"  word slot {event.slot} coder {event.coder} value {event.value:08x} by {event.how}"
        if event.kind == "pad":
            return f"  pad slot {event.slot} coder {event.coder} by {event.how}"
        return "  budget stop"

    print(f"top {code.top} last {code.last_plane} budget {code.budget}")
    for trace in code.pair_trace:
        here = events.get((trace.plane, trace.pair), [])
        for event in here:
            if event.position < 0:
                print(show(event))
        columns = []
        for position in range(4):
            if trace.valid[position]:
                columns.append(f"{trace.coder[position]:2d}/{trace.lps[position]}")
            else:
                columns.append(" -/-")
        valid = "".join(str(bit) for bit in trace.valid)
        print(f"plane {trace.plane:2d} pair {trace.pair:4d} valid {valid} coder/lps {' '.join(columns)}")
        for event in here:
            if event.position >= 0:
                print(show(event))

    # stop and flush
    for event in events.get((code.plane, code.pairs), []):
        print(show(event))
    print(f"cause {code.cause} plane {code.plane} pairs {code.pairs} words {len(code.payload)} pads {code.pads}")


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "trace":
        _, segments, descriptors = load_case(arguments[1])
        index = int(arguments[2])
        if segments[index] is None:
            print(f"segment {index} is dropped")
            return 0
        _, budget, last_plane = descriptors[index]
        print_trace(encode_segment(segments[index], budget, last_plane))
        return 0

    if len(arguments) in (2, 3) and arguments[0] == "check":
        lines, failures = check_case(*arguments[1:])
        print("\n".join(lines))
        print("FAIL" if failures else "PASS")
        return 1 if failures else 0

    print("usage: cowbird_model.py trace CASE SEGMENT | check CASE [STREAM]", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
