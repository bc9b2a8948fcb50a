#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pearl_model.py    Section-level reference model of the engine
# ----------------------------------------------------------------------

import random
import sys

# ----------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------

BEAT_BYTES = 32
HEADER_BYTES = 16
VALUES_PER_PRB = 24
RULES = 48

TAG_HEADER = 1 << 31
TAG_LAST = 1 << 30
TAG_SHORT = 1 << 29

EB, WB = 0, 1
WEST, EAST = 0, 1

# Sources carried in header byte 12, sequence number in bytes 13 to 15
SOURCE_WEST_RX = 0
SOURCE_EAST_RX = 1
SOURCE_EB_INSERT = 2
SOURCE_WB_INSERT = 3

# Counter order of the register map
RX, DROP, INSERT, TX, DISCARD, SHORT = range(6)


def own_port(direction):
    return EAST if direction == EB else WEST


def rx_direction(port):
    return EB if port == WEST else WB


# ----------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def bits_needed(value):
    n = 1
    while not (-(1 << (n - 1)) <= value <= (1 << (n - 1)) - 1):
        n += 1
    return n


def decompress(exponent, mantissas):
    return [saturate(m << exponent, 16) for m in mantissas]


def compress(values, width):
    widest = max(bits_needed(v) for v in values)
    exponent = max(0, widest - width)
    if exponent == 0:
        mantissas = list(values)
    else:
        half = 1 << (exponent - 1)
        mantissas = [(v + half) >> exponent for v in values]
    return exponent, [saturate(m, width) for m in mantissas]


def prb_length(width):
    return 1 + 3 * width


def pack_prb(exponent, mantissas, width):
    stream = 0
    for m in mantissas:
        stream = (stream << width) | (m & ((1 << width) - 1))
    body = stream.to_bytes(3 * width, "big")
    return bytes([exponent & 0x0F]) + body


def unpack_prb(data, width):
    exponent = data[0] & 0x0F
    stream = int.from_bytes(data[1:1 + 3 * width], "big")
    mantissas = []
    for k in range(VALUES_PER_PRB):
        shift = (VALUES_PER_PRB - 1 - k) * width
        raw = (stream >> shift) & ((1 << width) - 1)
        if raw >> (width - 1):
            raw -= 1 << width
        mantissas.append(raw)
    return exponent, mantissas


def width_byte(width):
    return ((width % 16) << 4) | 1


# ----------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------

def make_header(source, sequence, start_prb, num_prb, beam_id, width=8,
                rng=None, byte10=None):
    rng = rng or random.Random(sequence * 7 + source)
    header = bytearray(HEADER_BYTES)
    header[0] = rng.randrange(256) | 0x10
    header[1] = rng.randrange(256)
    header[2] = rng.randrange(256)
    header[3] = rng.randrange(256)
    section_id = rng.randrange(4096)
    header[4] = section_id >> 4
    header[5] = ((section_id & 0xF) << 4) | (rng.randrange(4) << 2) | ((start_prb >> 8) & 3)
    header[6] = start_prb & 0xFF
    header[7] = num_prb & 0xFF
    header[8] = (rng.randrange(2) << 7) | ((beam_id >> 8) & 0x7F)
    header[9] = beam_id & 0xFF
    header[10] = width_byte(width) if byte10 is None else byte10
    header[11] = rng.randrange(256)
    header[12] = source
    header[13] = (sequence >> 16) & 0xFF
    header[14] = (sequence >> 8) & 0xFF
    header[15] = sequence & 0xFF
    return bytes(header)


def header_fields(header):
    return {
        "start": ((header[5] & 3) << 8) | header[6],
        "count": header[7],
        "beam": ((header[8] & 0x7F) << 8) | header[9],
        "source": header[12],
        "sequence": (header[13] << 16) | (header[14] << 8) | header[15],
    }


def section_key(source, sequence):
    return (source << 24) | sequence


def header_key(header):
    fields = header_fields(header)
    return section_key(fields["source"], fields["sequence"])


# ----------------------------------------------------------------------
# Packets and beats
# ----------------------------------------------------------------------

def to_beats(packet):
    beats = []
    for offset in range(0, max(len(packet), 1), BEAT_BYTES):
        chunk = packet[offset:offset + BEAT_BYTES]
        last = offset + BEAT_BYTES >= len(packet)
        keep = (1 << len(chunk)) - 1
        beats.append((int.from_bytes(chunk, "little"), keep, last))
    return beats


def egress_packet(header, prb_values, width):
    out = bytearray(header)
    out[10] = width_byte(width)
    for values in prb_values:
        exponent, mantissas = compress(values, width)
        out += pack_prb(exponent, mantissas, width)
    return bytes(out)


def ring_packet(header, prbs, width):
    out = bytearray(header)
    for exponent, mantissas in prbs:
        out += pack_prb(exponent, mantissas, width)
    return bytes(out)


# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

def values_to_data(values):
    data = 0
    for k, v in enumerate(values):
        data |= (v & 0xFFFF) << (16 * k)
    return data


def data_to_values(data):
    values = []
    for k in range(VALUES_PER_PRB):
        v = (data >> (16 * k)) & 0xFFFF
        values.append(v - 0x10000 if v & 0x8000 else v)
    return values


def header_data(header):
    return int.from_bytes(header, "little")


def data_header(data):
    return (data & ((1 << 128) - 1)).to_bytes(16, "little")


def drop_records(header, prb_values, rule, short):
    records = [(header_data(header), TAG_HEADER | rule)]
    count = header_fields(header)["count"]
    for k, values in enumerate(prb_values):
        last = (k == count - 1) and not short
        records.append((values_to_data(values), rule | (TAG_LAST if last else 0)))
    if short:
        records.append((0, TAG_LAST | TAG_SHORT | rule))
    return records


# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------

class Rules:
    def __init__(self):
        self.match = [0] * RULES
        self.range = [0] * RULES

    def copy(self):
        other = Rules()
        other.match = list(self.match)
        other.range = list(self.range)
        return other

    def lookup(self, beam, start, count):
        end = start + count - 1
        for n in range(RULES):
            enable = (self.match[n] >> 31) & 1
            rule_beam = self.match[n] & 0x7FFF
            low = self.range[n] & 0x3FF
            high = (self.range[n] >> 16) & 0x3FF
            if enable and rule_beam == beam and start >= low and end <= high:
                return n
        return None


# ----------------------------------------------------------------------
# Scenario entries
# ----------------------------------------------------------------------

class Beat:
    def __init__(self, data, keep, last, gap=0, first=False, overrun=False):
        self.data = data
        self.keep = keep
        self.last = last
        self.gap = gap
        self.first = first
        self.overrun = overrun
        self.lost = False


class Barrier:
    def __init__(self, index):
        self.index = index


class LocalEvent:
    """An event that one rx driver starts on its own, beside its stream."""

    def __init__(self, event):
        self.event = event


class Record:
    def __init__(self, data, tag, gap=0, timeout=False):
        self.data = data
        self.tag = tag
        self.gap = gap
        self.timeout = timeout


class Wait:
    def __init__(self, barrier):
        self.barrier = barrier


# Barrier events
EV_LINK = 1          # port, up
EV_CORE_RESET = 2    # clk cycles, started beside the streams
EV_CTL_RESET = 3     # ctl_clk cycles, started beside the streams
EV_WRITE = 4         # address, data, strobes
EV_DROP_GAP = 5      # direction, cycles, started beside the streams
EV_QUIET = 6         # cycles with every port idle
EV_IDLE = 7          # cycles
EV_MEASURE = 8       # 1 start, 0 stop
EV_READ = 9          # address, expected value, mask
EV_DROP_RANDOM = 10  # direction, percent of cycles low, longest gap
EV_RESET_DONE = 11   # waits for the end of a core reset
EV_REGISTERS = 12    # register map checks of the testbench
EV_COUNT_READS = 13  # counter reads beside the streams
EV_DROP_HOLD = 14    # direction, cycles: a drop ready gap whose outcome is exact
EV_SEEN = 15         # key: the section has left whole by this barrier
EV_COUNT_MARK = 16   # reads every counter as the base of later increments
EV_COUNT_DELTA = 17  # address, increment since the mark

# Replaced by the model with the counters' values at its barrier, or with
# their increments since the last mark
COUNTER_CHECK = 0x100  # direction, first counter, number of counters
COUNTER_MARK = 0x101
COUNTER_DELTA = 0x102  # direction, first counter, number of counters
COUNTER_BASE = {EB: 0x040, WB: 0x060}


class Section:
    """Nominal outcome of one section, as the bench will look it up."""

    def __init__(self, key, direction):
        self.key = key
        self.direction = direction
        self.header = None
        self.values = []
        self.short = False
        self.rule = None
        self.alternate = False
        self.may_miss = False
        self.tx_port = None          # None when it never reaches a tx port
        self.width = {WEST: 8, EAST: 8}
        self.ingress_width = None
        self.insert = False
        self.drop_lost = False
        self.cut = False


# ----------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------

class Engine:
    def __init__(self, cuts=()):
        self.cuts = set(cuts)
        self.width = {WEST: 8, EAST: 8}
        self.rules = Rules()
        self.link = {WEST: True, EAST: True}
        self.counters = [[0] * 6 for _ in range(2)]
        self.sections = []
        self.parsers = {WEST: self.new_parser(), EAST: self.new_parser()}
        self.inserts = [{"open": None, "discarding": True} for _ in range(2)]
        self.segment = 0
        self.mark = [[0] * 6 for _ in range(2)]

    def count(self, direction, which):
        self.counters[direction][which] += 1

    # ------------------------------------------------------------------
    # Barrier events
    # ------------------------------------------------------------------

    def apply(self, event):
        kind = event[0]
        if kind == EV_LINK:
            port, up = event[1], bool(event[2])
            if self.link[port] and not up:
                self.parser_link_down(port)
            if up and not self.link[port]:
                self.parsers[port]["resync"] = True
            self.link[port] = up
        elif kind == EV_CORE_RESET:
            for port in (WEST, EAST):
                parser = self.parsers[port]
                if parser["open"] is not None:
                    parser["open"].may_miss = True
                self.parsers[port] = self.new_parser()
            for state in self.inserts:
                if state["open"] is not None:
                    state["open"].may_miss = True
                state["open"] = None
                state["discarding"] = True
            self.counters = [[0] * 6 for _ in range(2)]
        elif kind == EV_CTL_RESET:
            self.width = {WEST: 8, EAST: 8}
            self.rules = Rules()
            self.counters = [[0] * 6 for _ in range(2)]
        elif kind == EV_WRITE:
            self.width, self.rules = register_write(self.width, self.rules,
                                                    event[1], event[2], event[3])

    # ------------------------------------------------------------------
    # Parser
    # ------------------------------------------------------------------

    def new_parser(self):
        return {"open": None, "skip": False, "resync": True, "buffer": bytearray()}

    def parser_link_down(self, port):
        parser = self.parsers[port]
        if parser["open"] is not None:
            self.end_short(parser["open"])
            parser["open"] = None
        parser["skip"] = False
        parser["resync"] = False

    def end_short(self, section):
        section.short = True
        self.count(section.direction, SHORT)

    def parser_beat(self, port, beat, next_rules):
        parser = self.parsers[port]
        direction = rx_direction(port)
        if not self.link[port]:
            return
        if parser["resync"]:
            if beat.last:
                parser["resync"] = False
            return

        # a beat lost on input overflow cuts the open section
        if beat.lost:
            if parser["open"] is not None:
                self.end_short(parser["open"])
                parser["open"] = None
            parser["skip"] = False
            parser["resync"] = not beat.last
            return
        raw = beat.data.to_bytes(BEAT_BYTES, "little")
        if beat.last:
            valid = 0
            while valid < BEAT_BYTES and (beat.keep >> valid) & 1:
                valid += 1
            raw = raw[:valid]
        if parser["skip"]:
            if beat.last:
                parser["skip"] = False
            return

        section = parser["open"]
        if section is None:
            if len(raw) < HEADER_BYTES:
                return
            header = raw[:HEADER_BYTES]
            fields = header_fields(header)
            if fields["count"] == 0:
                self.count(direction, DISCARD)
                parser["skip"] = not beat.last
                return
            self.count(direction, RX)
            section = Section(header_key(header), direction)
            section.header = header
            section.ingress_width = self.width[port]
            rule = self.rules.lookup(fields["beam"], fields["start"], fields["count"])
            if next_rules is not None:
                other = next_rules.lookup(fields["beam"], fields["start"], fields["count"])
                if other != rule:
                    if rule is not None and other is not None:
                        raise ValueError("a rule change may only switch between hit and miss")
                    section.alternate = True
                    rule = rule if rule is not None else other
            section.rule = rule
            if rule is not None and not section.alternate:
                self.count(direction, DROP)
            self.route(section)
            self.sections.append(section)
            parser["open"] = section
            parser["buffer"] = bytearray(raw[HEADER_BYTES:])
        else:
            parser["buffer"] += raw

        width = section.ingress_width
        size = prb_length(width)
        count = header_fields(section.header)["count"]
        buffer = parser["buffer"]
        while len(buffer) >= size and len(section.values) < count:
            exponent, mantissas = unpack_prb(bytes(buffer[:size]), width)
            section.values.append(decompress(exponent, mantissas))
            del buffer[:size]
        if len(section.values) == count:
            parser["open"] = None
            parser["skip"] = not beat.last
        elif beat.last:
            parser["open"] = None
            self.end_short(section)

    # ------------------------------------------------------------------
    # Merge destination
    # ------------------------------------------------------------------

    def route(self, section):
        section.segment = self.segment
        section.width = dict(self.width)
        if section.rule is not None and not section.alternate:
            return
        own = own_port(section.direction)
        other = 1 - own
        if self.link[own]:
            section.tx_port = own
        elif self.link[other]:
            section.tx_port = other
        else:
            section.tx_port = None
            if not section.alternate:
                self.count(section.direction, DISCARD)
        if section.tx_port is not None and not section.alternate:
            self.count(section.direction, TX)

        # the port's link falls while this packet is sent
        if section.tx_port is not None and section.key in self.cuts:
            section.cut = True
            self.count(section.direction, DISCARD)

    # ------------------------------------------------------------------
    # Insert port
    # ------------------------------------------------------------------

    def insert_record(self, direction, record):
        state = self.inserts[direction]
        if record.timeout:
            if state["open"] is not None:
                self.end_short(state["open"])
                state["open"] = None
            state["discarding"] = True
        tag = record.tag
        if state["discarding"]:
            if not tag & TAG_HEADER:
                return
            state["discarding"] = False
        section = state["open"]
        if tag & TAG_HEADER:
            if section is not None:
                self.end_short(section)
                state["open"] = None
            header = data_header(record.data)
            count = header_fields(header)["count"]
            if count == 0:
                self.count(direction, DISCARD)
                state["discarding"] = True
                return
            self.count(direction, INSERT)
            section = Section(header_key(header), direction)
            section.header = header
            section.insert = True
            self.route(section)
            self.sections.append(section)
            state["open"] = section
            return
        if section is None:
            return
        section.values.append(data_to_values(record.data))
        count = header_fields(section.header)["count"]
        if len(section.values) == count:
            state["open"] = None
        elif tag & TAG_LAST:
            self.end_short(section)
            state["open"] = None

    def counter_reads(self, event):
        direction, first, number = event[1], event[2], event[3]
        reads = []
        for which in range(first, first + number):
            address = COUNTER_BASE[direction] + 4 * which
            value = self.counters[direction][which]
            if event[0] == COUNTER_DELTA:
                reads.append((EV_COUNT_DELTA, address, value - self.mark[direction][which]))
            else:
                reads.append((EV_READ, address, value, 0xFFFFFFFF))
        return reads

    # ------------------------------------------------------------------
    # Whole scenario
    # ------------------------------------------------------------------

    def run(self, scenario):
        """Walks the streams barrier by barrier. Between barriers the two
        ring ports and the insert ports share no state, so their order
        inside a segment does not change the outcome."""
        position = {WEST: 0, EAST: 0}
        insert_position = [0, 0]
        barriers = scenario.barriers

        for segment in range(len(barriers) + 1):
            self.segment = segment
            next_rules = None
            if segment in scenario.ambiguous:
                _, next_rules = self.width, self.rules.copy()
                for event in barriers[segment]:
                    if event[0] == EV_WRITE:
                        _, next_rules = register_write(self.width, next_rules,
                                                       event[1], event[2], event[3])
            for port in (WEST, EAST):
                stream = scenario.rx[port]
                while position[port] < len(stream):
                    entry = stream[position[port]]
                    position[port] += 1
                    if isinstance(entry, Barrier):
                        break
                    if isinstance(entry, Beat):
                        self.parser_beat(port, entry, next_rules)
                    elif isinstance(entry, LocalEvent) and entry.event[0] == EV_LINK:
                        self.apply(entry.event)
            for direction in (EB, WB):
                stream = scenario.inserts[direction]
                while insert_position[direction] < len(stream):
                    entry = stream[insert_position[direction]]
                    if isinstance(entry, Wait):
                        if entry.barrier > segment:
                            break
                    else:
                        self.insert_record(direction, entry)
                    insert_position[direction] += 1
            if segment < len(barriers):
                events = []
                for event in barriers[segment]:
                    if event[0] in (COUNTER_CHECK, COUNTER_DELTA):
                        events += self.counter_reads(event)
                    elif event[0] == COUNTER_MARK:
                        self.mark = [list(values) for values in self.counters]
                        events.append((EV_COUNT_MARK,))
                    else:
                        events.append(event)
                barriers[segment][:] = events
                for event in events:
                    self.apply(event)
        return self.sections


class InputBuffer:
    """Cycle rule of one parser's input buffer of 4 beats. It follows a
    stream that starts with the parser idle and the buffer empty, takes
    the cycles at the parser (one after the rx pins), and marks the beats
    that the buffer loses. Records are emitted one a cycle, and an entry
    freed in a cycle takes a beat from the next one."""

    DEPTH = 4

    def __init__(self, width):
        self.width = width
        self.entries = []
        self.resync = False
        self.packet_open = False
        self.end_pending = False
        self.phase = "header"
        self.offset = 0
        self.remaining = 0
        self.size = prb_length(width)

    def read(self):
        """One cycle of the read side; returns the number of beats freed."""
        entries = self.entries
        present = len(entries)
        if self.phase == "close":
            self.phase = "header"
            return 0
        if self.phase == "skip":
            if not present:
                return 0
            if entries[0]["last"]:
                self.phase = "header"
            return 1
        if self.phase == "header":
            if not present:
                return 0
            head = entries[0]
            if head["last"] and head["size"] < HEADER_BYTES:
                return 1
            if head["count"] == 0:
                self.phase = "header" if head["last"] else "skip"
                return 1
            self.offset = HEADER_BYTES
            self.remaining = head["count"]
            self.size = prb_length(self.width)
            self.phase = "body"
            return 0

        # body: the next PRB fits, is cut by a tlast beat, or waits
        end = self.offset + self.size
        fit = False
        cut = 0
        for k in range(min(present, 3)):
            if entries[k]["last"]:
                fit = end <= BEAT_BYTES * k + entries[k]["size"]
                cut = 0 if fit else k + 1
                break
            if end <= BEAT_BYTES * (k + 1):
                fit = True
                break
        else:
            fit = present >= 3
        if cut:
            self.offset = 0
            self.phase = "header"
            return cut
        if not fit:
            return 0
        tail = next((k for k in range(min(present, 3)) if entries[k]["last"]), None)
        consumed = end // BEAT_BYTES
        self.remaining -= 1
        if self.remaining == 0:
            self.offset = 0
            if tail is not None:
                self.phase = "header"
                return tail + 1
            self.phase = "skip"
            return consumed
        self.offset = end % BEAT_BYTES
        if tail is not None and ((tail == 0 and consumed) or (tail == 1 and consumed == 2)):
            self.offset = 0
            self.phase = "close"
        return consumed

    def cycle(self, beat, link):
        full = len(self.entries) == self.DEPTH
        arriving = beat is not None and link and not self.resync
        taken = arriving and not self.end_pending and not full
        lost = arriving and (self.end_pending or full)
        end_written = self.end_pending and not full
        freed = self.read()
        del self.entries[:freed]

        if not link:
            self.resync = True
        elif beat is not None and self.resync and beat.last:
            self.resync = False
        elif lost and not beat.last:
            self.resync = True
        cut = not link or lost
        if self.packet_open and cut:
            self.end_pending = True
        elif end_written:
            self.end_pending = False
        if cut:
            self.packet_open = False
        elif taken:
            self.packet_open = not beat.last

        if taken:
            size = BEAT_BYTES
            if beat.last:
                size = 0
                while size < BEAT_BYTES and (beat.keep >> size) & 1:
                    size += 1
            count = (beat.data >> (8 * 7)) & 0xFF
            self.entries.append({"size": size, "last": beat.last, "count": count})
        elif end_written:
            self.entries.append({"size": 0, "last": True, "count": 0})
        return lost


def mark_lost_beats(entries, width, link=True):
    """Places the beats and link events of a stream on cycles as the
    testbench's driver sends them, with no beat held by the 5-in-8 limit,
    and marks the beats that the input buffer loses."""
    beats = {}
    links = {}
    slot = 0
    for entry in entries:
        if isinstance(entry, Beat):
            if not entry.overrun:
                raise ValueError("a timed stream holds only beats that the driver never holds")
            slot += entry.gap
            beats[slot] = entry
            slot += 1
        elif isinstance(entry, LocalEvent) and entry.event[0] == EV_LINK:
            links[slot] = bool(entry.event[2])
        elif isinstance(entry, Barrier):
            raise ValueError("a timed stream holds no barrier")
    buffer = InputBuffer(width)
    lost = []
    for cycle in range(slot + 64):
        link = links.get(cycle, link)
        beat = beats.get(cycle)
        if buffer.cycle(beat, link):
            beat.lost = True
            lost.append(beat)
    return lost


def hold_drop_fifo(sections, counters, depth=8):
    """Dropped sections that meet a drop port held back from an empty FIFO.
    A record enters while two entries are free, the section's last record
    while one is. A header that cannot enter loses the section, and a PRB
    record that cannot enter ends it with a marker in the last free entry."""
    free = depth
    for section in sections:
        count = header_fields(section.header)["count"]
        if free < 2:
            section.drop_lost = True
            counters[section.direction][DISCARD] += 1
            continue
        free -= 1
        taken = 0
        for k in range(len(section.values)):
            need = 1 if (k == count - 1) else 2
            if free < need:
                break
            free -= 1
            taken += 1
        if taken < len(section.values):
            section.values = section.values[:taken]
            if not section.short:
                section.short = True
                counters[section.direction][SHORT] += 1
            free -= 1
        elif section.short:
            free -= 1


def register_write(width, rules, address, data, strobes):
    mask = 0
    for b in range(4):
        if (strobes >> b) & 1:
            mask |= 0xFF << (8 * b)
    width = dict(width)
    rules = rules.copy()
    if address == 0x004:
        old = width[WEST] | (width[EAST] << 8)
        new = (old & ~mask) | (data & mask)
        west, east = new & 0x1F, (new >> 8) & 0x1F
        if 8 <= west <= 16 and 8 <= east <= 16:
            width = {WEST: west, EAST: east}
    elif 0x100 <= address < 0x100 + 8 * RULES:
        n = (address - 0x100) // 8
        if address & 4:
            old = rules.range[n]
            rules.range[n] = ((old & ~mask) | (data & mask)) & 0x03FF03FF
        else:
            old = rules.match[n]
            rules.match[n] = ((old & ~mask) | (data & mask)) & 0x80007FFF
    return width, rules


class Scenario:
    """Streams of one run: ring beats and barriers per rx port, insert
    records and waits per direction, and the events of each barrier."""

    def __init__(self, name):
        self.name = name
        self.rx = {WEST: [], EAST: []}
        self.inserts = [[], []]
        self.barriers = []
        self.ambiguous = set()

    def barrier(self, *events):
        """Adds a barrier to both rx streams; returns the number of barriers
        passed once it has run, which is what a Wait entry names."""
        self.barriers.append(list(events))
        for port in (WEST, EAST):
            self.rx[port].append(Barrier(len(self.barriers) - 1))
        return len(self.barriers)


# ----------------------------------------------------------------------
# Self-test of the arithmetic
# ----------------------------------------------------------------------

def self_test():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    # bits needed
    check("bits 0", bits_needed(0), 1)
    check("bits -1", bits_needed(-1), 1)
    check("bits 1", bits_needed(1), 2)
    check("bits 127", bits_needed(127), 8)
    check("bits -128", bits_needed(-128), 8)
    check("bits 128", bits_needed(128), 9)
    check("bits -32768", bits_needed(-32768), 16)
    check("bits 32767", bits_needed(32767), 16)

    # round half up, positive and negative halves
    check("round exact", compress([256] + [0] * 23, 8), (2, [64] + [0] * 23))
    check("round half up +", compress([258] + [0] * 23, 8)[1][0], 65)   # 64.5 -> 65
    check("round half up -", compress([-258] + [0] * 23, 8)[1][0], -64)  # -64.5 -> -64
    check("round below half", compress([257] + [0] * 23, 8)[1][0], 64)
    check("round above half -", compress([-259] + [0] * 23, 8)[1][0], -65)

    # saturation after rounding a positive value
    exponent, mantissas = compress([32767, -32768] + [0] * 22, 8)
    check("largest exponent", exponent, 8)
    check("saturate positive", mantissas[0], 127)
    check("exact negative", mantissas[1], -128)
    exponent, mantissas = compress([255] + [0] * 23, 8)
    check("saturate e1", (exponent, mantissas[0]), (1, 127))
    exponent, mantissas = compress([32767] * 24, 16)
    check("width 16 no shift", (exponent, mantissas[0]), (0, 32767))
    exponent, mantissas = compress([16383, -16384] + [0] * 22, 9)
    check("width 9", (exponent, mantissas[:2]), (6, [255, -256]))

    # W + e > 16 saturates on decompression
    check("decompress sat +", decompress(15, [127]), [32767])
    check("decompress sat -", decompress(15, [-128]), [-32768])
    check("decompress sat small", decompress(9, [64]), [32767])
    check("decompress fits", decompress(8, [127, -128]), [32512, -32768])
    check("decompress -1", decompress(15, [-1]), [-32768])
    check("decompress 0", decompress(15, [0]), [0])

    # PRB bit order: first mantissa in the top bits of byte 1
    raw = pack_prb(5, [-1] + [0] * 23, 8)
    check("pack first byte", raw[:3], bytes([5, 0xFF, 0]))
    raw = pack_prb(0, [1] + [0] * 23, 9)
    check("pack width 9", raw[1:3], bytes([0x00, 0x80]))
    rng = random.Random(7)
    for width in range(8, 17):
        for _ in range(50):
            mantissas = [rng.randrange(-(1 << (width - 1)), 1 << (width - 1))
                         for _ in range(24)]
            exponent = rng.randrange(16)
            raw = pack_prb(exponent, mantissas, width)
            check(f"length {width}", len(raw), prb_length(width))
            check(f"unpack {width}", unpack_prb(raw, width), (exponent, mantissas))

    # recompression exponent never above 8, result always fits
    for _ in range(2000):
        width = rng.randrange(8, 17)
        values = [rng.randrange(-32768, 32768) >> rng.randrange(16) for _ in range(24)]
        exponent, mantissas = compress(values, width)
        if exponent > 8 or any(bits_needed(m) > width for m in mantissas):
            failures.append(f"compress range {width} {values}")
            break
        exact = [m << exponent for m in mantissas]
        if any(abs(a - b) > (1 << exponent) for a, b in zip(exact, values)):
            failures.append(f"compress error {width} {values}")
            break

    # the hardware hint agrees with bits_needed
    for _ in range(2000):
        values = [rng.randrange(-32768, 32768) >> rng.randrange(16) for _ in range(24)]
        mask = 0
        for v in values:
            u = v & 0xFFFF
            mask |= ((u >> 1) ^ u) & 0x7FFF
        hint = mask.bit_length() + 1 if mask else 1
        check("hint", hint, max(bits_needed(v) for v in values))

    # equal widths pass a compressed PRB unchanged
    for width in range(8, 17):
        for _ in range(50):
            values = [rng.randrange(-32768, 32768) >> rng.randrange(16) for _ in range(24)]
            exponent, mantissas = compress(values, width)
            again = compress(decompress(exponent, mantissas), width)
            check(f"round trip {width}", again, (exponent, mantissas))

    # rule edges
    rules = Rules()
    rules.match[3] = (1 << 31) | 0x1234
    rules.range[3] = (200 << 16) | 100
    rules.match[7] = (1 << 31) | 0x1234
    rules.range[7] = (1023 << 16) | 0
    check("rule inside", rules.lookup(0x1234, 100, 101), 3)
    check("rule low edge", rules.lookup(0x1234, 99, 1), 7)
    check("rule high edge", rules.lookup(0x1234, 200, 1), 3)
    check("rule past high", rules.lookup(0x1234, 200, 2), 7)
    check("rule no wrap", rules.lookup(0x1234, 1000, 255), None)
    check("rule beam", rules.lookup(0x1235, 150, 1), None)

    for line in failures:
        print("FAIL", line)
    print(f"self-test: {len(failures)} failures")
    return not failures


if __name__ == "__main__":
    if "--self-test" in sys.argv[1:]:
        sys.exit(0 if self_test() else 1)
    print("usage: pearl_model.py --self-test")
    sys.exit(2)
