# LZP parse reference model

import bisect

SEGMENT = 4096
WINDOW = 32
PROBE_LENGTH = 16
RUN_LIMIT = 131071
COUNT_LIMIT = 65535
COST_LIMIT = 1 << 21
INITIAL_REPEATS = (1, 4, 8)
DEFAULT_BLOCK_SEGMENTS = 32
LITERAL_KEY = 8 * (WINDOW - 1) + 7

# History reach of the repeat probes, in 16-byte words and bytes
HISTORY_BYTES = 16384
HISTORY_WORDS = HISTORY_BYTES // 16
WRITE_AHEAD_WORDS = 3
PROBE_REACH = HISTORY_BYTES - 4 * 16

# Code tables of RFC 8878 section 3.1.1.3.2.1 as (baseline, extra bits)
LITERAL_LENGTH_CODES = [(value, 0) for value in range(16)] + [
    (16, 1), (18, 1), (20, 1), (22, 1), (24, 2), (28, 2), (32, 3), (40, 3),
    (48, 4), (64, 6), (128, 7), (256, 8), (512, 9), (1024, 10), (2048, 11),
    (4096, 12), (8192, 13), (16384, 14), (32768, 15), (65536, 16),
]
MATCH_LENGTH_CODES = [(value + 3, 0) for value in range(32)] + [
    (35, 1), (37, 1), (39, 1), (41, 1), (43, 2), (47, 2), (51, 3), (59, 3),
    (67, 4), (83, 4), (99, 5), (131, 7), (259, 8), (515, 9), (1027, 10),
    (2051, 11), (4099, 12), (8195, 13), (16387, 14), (32771, 15), (65539, 16),
]
OFFSET_CODES = 32

LITERAL_LENGTH_BASES = [base for base, _ in LITERAL_LENGTH_CODES]
MATCH_LENGTH_BASES = [base for base, _ in MATCH_LENGTH_CODES]


def _check_table(table, first):
    assert table[0][0] == first
    for (base, bits), (following, _) in zip(table, table[1:]):
        assert base + (1 << bits) == following, (base, bits, following)


_check_table(LITERAL_LENGTH_CODES, 0)
_check_table(MATCH_LENGTH_CODES, 3)
assert len(LITERAL_LENGTH_CODES) == 36 and len(MATCH_LENGTH_CODES) == 53


def _code(table, bases, value):
    code = bisect.bisect_right(bases, value) - 1
    base, bits = table[code]
    if code < 0 or value >= base + (1 << bits):
        raise ValueError(f"value {value} outside the code table")
    return code, bits


def literal_length_code(length):
    return _code(LITERAL_LENGTH_CODES, LITERAL_LENGTH_BASES, length)


def match_length_code(length):
    return _code(MATCH_LENGTH_CODES, MATCH_LENGTH_BASES, length)


def offset_code(offset_value):
    code = offset_value.bit_length() - 1
    return code, code


# Prices

def lg(value):
    exponent = value.bit_length() - 1
    return 8 * exponent + (((value << 3) >> exponent) & 7)


def price_list(counts):
    saturated = [min(count, COUNT_LIMIT) for count in counts]
    top = lg(sum(saturated) + len(counts))
    return [top - lg(count + 1) for count in saturated]


class Histograms:
    def __init__(self):
        self.literals = [0] * 256
        self.literal_lengths = [0] * len(LITERAL_LENGTH_CODES)
        self.match_lengths = [0] * len(MATCH_LENGTH_CODES)
        self.offsets = [0] * OFFSET_CODES

    def count_bytes(self, data):
        for byte in data:
            self.literals[byte] += 1

    def count_sequence(self, run, length, offset_value):
        self.literal_lengths[literal_length_code(run)[0]] += 1
        self.match_lengths[match_length_code(length)[0]] += 1
        self.offsets[offset_code(offset_value)[0]] += 1


class Prices:
    def __init__(self, histograms):
        self.literal = price_list(histograms.literals)
        self.literal_length = price_list(histograms.literal_lengths)
        self.match_length = price_list(histograms.match_lengths)
        self.offset = price_list(histograms.offsets)
        self.match = [0] * 3 + [self.match_length[length - 3] for length in range(3, WINDOW + 1)]

    def llp(self, run):
        code, bits = literal_length_code(run)
        return self.literal_length[code] + 8 * bits

    def ofp(self, offset_value):
        code, bits = offset_code(offset_value)
        return self.offset[code] + 8 * bits


# Repeat state

def repeat_offsets(repeats, run):
    if run:
        return repeats
    return (repeats[1], repeats[2], repeats[0] - 1)


def next_repeats(repeats, run, offset_value):
    if offset_value > 3:
        return (offset_value - 3, repeats[0], repeats[1])
    index = offset_value - 1 + (0 if run else 1)
    if index == 0:
        return repeats
    if index == 1:
        return (repeats[1], repeats[0], repeats[2])
    if index == 2:
        return (repeats[2], repeats[0], repeats[1])
    return (repeats[0] - 1, repeats[0], repeats[1])


# Beat packing

def pack(literal_length, match_length, offset_value, block_end=0, frame_end=0, start=0):
    assert literal_length < 1 << 13 and match_length < 1 << 13 and offset_value < 1 << 21
    assert start < 1 << 13
    return (literal_length | match_length << 13 | offset_value << 26 | block_end << 47
            | frame_end << 48 | start << 49)


def unpack(tdata):
    """Fields of one beat: literal length, match length, offset value, block end, frame end, start."""
    return (tdata & 0x1FFF, (tdata >> 13) & 0x1FFF, (tdata >> 26) & 0x1FFFFF, (tdata >> 47) & 1,
            (tdata >> 48) & 1, (tdata >> 49) & 0x1FFF)


class Counters:
    def __init__(self):
        self.bad_slots = 0
        self.clipped = 0
        self.stale_probes = 0
        self.long_candidates = 0


def _stale_probe(data, position, offset, length, limit):
    """True when a probe could read a history word that was already rewritten."""
    frame_end = len(data)
    oldest_intact = (position >> 4) - HISTORY_WORDS + WRITE_AHEAD_WORDS + 1
    for index in range(min(length + 1, limit)):
        source = position + index - offset
        if source >> 4 >= oldest_intact:
            continue
        replaced = source + HISTORY_BYTES
        if replaced >= frame_end:
            return True
        target = data[position + index]
        if (data[replaced] == target) != (data[source] == target):
            return True
    return False


def parse_segment(data, candidates, start, end, block_start, run, repeats, prices, counters,
                  probe_reach=None):
    frame_end = len(data)
    size = end - start
    literal_prices = prices.literal
    match_prices = prices.match

    # Arrival per segment position: (cost << 8 | key), length, offset value, run, repeats
    value = [None] * (size + 1)
    length = [0] * (size + 1)
    offset_values = [0] * (size + 1)
    runs = [0] * (size + 1)
    states = [None] * (size + 1)
    value[0] = 0
    runs[0] = run
    states[0] = repeats

    index = 0
    while index < size:
        position = start + index
        cost = value[index] >> 8
        run = 0 if index == 0 and block_start else runs[index]
        repeats = states[index]
        offsets = repeat_offsets(repeats, run)
        usable = [1 <= offset <= position for offset in offsets]
        limit = end - position

        # Sanitize the slots
        slots = []
        for offset, slot_length in candidates[position]:
            if slot_length == 0:
                slots.append((0, 0))
            elif offset == 0 or offset > position or slot_length < 3:
                counters.bad_slots += 1
                slots.append((0, 0))
            else:
                segment_limit = (position // SEGMENT + 1) * SEGMENT - position
                if min(slot_length, segment_limit) > frame_end - position:
                    counters.clipped += 1
                slots.append((offset, min(slot_length, limit)))

        def slot_offset_value(offset):
            for code in range(3):
                if usable[code] and offsets[code] == offset:
                    return code + 1
            return offset + 3

        # Take a long candidate alone
        longest = max(slot_length for _, slot_length in slots)
        if longest > WINDOW:
            counters.long_candidates += 1
            offset = next(offset for offset, slot_length in slots if slot_length == longest)
            offset_value = slot_offset_value(offset)
            target = index + longest
            for dropped in range(index + 1, min(size, index + WINDOW) + 1):
                value[dropped] = None
            value[target] = cost << 8
            length[target] = longest
            offset_values[target] = offset_value
            runs[target] = 0
            states[target] = next_repeats(repeats, run, offset_value)
            index = target
            continue

        # Literal arc
        arc = (cost + literal_prices[data[position]]) << 8 | LITERAL_KEY
        target = index + 1
        if value[target] is None or arc < value[target]:
            value[target] = arc
            length[target] = 1
            offset_values[target] = 0
            runs[target] = min(run + 1, RUN_LIMIT)
            states[target] = repeats

        base = cost + prices.llp(run)

        # Candidate arcs
        floor = 2
        for slot, (offset, slot_length) in enumerate(slots):
            if slot_length <= floor:
                continue
            offset_value = slot_offset_value(offset)
            arc_cost = base + prices.ofp(offset_value)
            state = next_repeats(repeats, run, offset_value)
            for arc_length in range(floor + 1, slot_length + 1):
                arc = (arc_cost + match_prices[arc_length]) << 8 | (8 * (WINDOW - arc_length) + 3 + slot)
                target = index + arc_length
                if value[target] is None or arc < value[target]:
                    value[target] = arc
                    length[target] = arc_length
                    offset_values[target] = offset_value
                    runs[target] = 0
                    states[target] = state
            floor = slot_length

        # Repeat arcs
        probe_limit = min(PROBE_LENGTH, limit)
        for code in range(3):
            offset = offsets[code]
            if not usable[code] or (probe_reach is not None and offset > probe_reach):
                continue
            matched = 0
            while matched < probe_limit and data[position + matched] == data[position + matched - offset]:
                matched += 1
            if offset > HISTORY_BYTES - 16 * (WRITE_AHEAD_WORDS + 1) and \
                    _stale_probe(data, position, offset, matched, probe_limit):
                counters.stale_probes += 1
            if matched < 3:
                continue
            arc_cost = base + prices.ofp(code + 1)
            state = next_repeats(repeats, run, code + 1)
            for arc_length in range(3, matched + 1):
                arc = (arc_cost + match_prices[arc_length]) << 8 | (8 * (WINDOW - arc_length) + code)
                target = index + arc_length
                if value[target] is None or arc < value[target]:
                    value[target] = arc
                    length[target] = arc_length
                    offset_values[target] = code + 1
                    runs[target] = 0
                    states[target] = state

        index += 1

    assert max(arc for arc in value if arc is not None) >> 8 < COST_LIMIT
    return value, length, offset_values, runs, states


def walk_segment(length, offset_values, runs, block_start, histograms):
    """Sequences of one segment, last first, as (literal length, match length, offset value)."""
    sequences = []
    position = len(length) - 1
    if offset_values[position] == 0:
        literals = min(runs[position], position)
        sequences.append((literals, 0, 0, position - literals))
        position -= literals
    while position > 0:
        match_length = length[position]
        offset_value = offset_values[position]
        assert offset_value, "walk reached a literal arrival"
        source = position - match_length
        if source == 0 or offset_values[source]:
            literals = 0
        else:
            literals = min(runs[source], source)
        sequences.append((literals, match_length, offset_value, source - literals))
        histograms.count_sequence(literals, match_length, offset_value)
        position = source - literals
    assert position == 0
    return sequences


def parse_frame(data, candidates, block_segments=DEFAULT_BLOCK_SEGMENTS, counters=None,
                probe_reach=PROBE_REACH):
    """m_seq beats of one frame as (tdata, tlast)."""
    assert len(data) >= 1 and len(candidates) == len(data)
    counters = counters if counters is not None else Counters()
    block_bytes = SEGMENT * block_segments
    run, repeats = 0, INITIAL_REPEATS
    histograms = Histograms()
    prices = Prices(histograms)
    beats = []
    for start in range(0, len(data), SEGMENT):
        block_start = start % block_bytes == 0
        if block_start and start:
            histograms.count_bytes(data[start - block_bytes:start])
            prices = Prices(histograms)
            histograms = Histograms()
        end = min(start + SEGMENT, len(data))
        _, length, offset_values, runs, states = parse_segment(
            data, candidates, start, end, block_start, run, repeats, prices, counters, probe_reach)
        run, repeats = runs[-1], states[-1]
        sequences = walk_segment(length, offset_values, runs, block_start, histograms)
        block_end = int(end == len(data) or end % block_bytes == 0)
        frame_end = int(end == len(data))
        for number, (literals, match_length, offset_value, first) in enumerate(sequences):
            tdata = pack(literals, match_length, offset_value, block_end, frame_end, first)
            beats.append((tdata, int(number == len(sequences) - 1)))
    return beats


# Decoder

def decode(beats, source, block_segments=DEFAULT_BLOCK_SEGMENTS):
    """Rebuild one frame from its beats, taking literals from source; raise ValueError on a bad field."""
    frame_end = len(source)
    segments = []
    current = []
    for tdata, tlast in beats:
        if not 0 <= tdata < 1 << 64 or tlast not in (0, 1):
            raise ValueError("beat out of range")
        current.append(unpack(tdata))
        if tlast:
            segments.append(current[::-1])
            current = []
    if current:
        raise ValueError("beats after the last tlast")
    if len(segments) != -(-frame_end // SEGMENT):
        raise ValueError(f"{len(segments)} segments for {frame_end} bytes")

    output = bytearray()
    repeats = list(INITIAL_REPEATS)
    pending = 0
    for number, sequences in enumerate(segments):
        start = number * SEGMENT
        end = min(start + SEGMENT, frame_end)
        if number % block_segments == 0:
            pending = 0
        block_end = int(end == frame_end or (number + 1) % block_segments == 0)
        for place, fields in enumerate(sequences):
            literal_length, match_length, offset_value, block_flag, frame_flag, first = fields
            if (block_flag, frame_flag) != (block_end, int(end == frame_end)):
                raise ValueError(f"wrong segment flags in segment {number}")
            if first != len(output) - start:
                raise ValueError(f"sequence start {first} is not {len(output) - start}")
            if match_length == 0:
                if offset_value or literal_length == 0 or place != len(sequences) - 1:
                    raise ValueError(f"bad literal-only sequence at {len(output)}")
            elif not 3 <= match_length <= 4095 or offset_value == 0:
                raise ValueError(f"bad match at {len(output)}")
            if len(output) + literal_length + match_length > end:
                raise ValueError(f"sequence crosses the segment end at {len(output)}")

            output += source[len(output):len(output) + literal_length]
            pending += literal_length
            if match_length == 0:
                continue

            # Resolve the offset, RFC 8878 section 3.1.1.5
            if offset_value > 3:
                offset = offset_value - 3
                repeats = [offset, repeats[0], repeats[1]]
            else:
                index = offset_value - 1 if pending else offset_value
                offset = repeats[0] - 1 if index == 3 else repeats[index]
                if index == 1:
                    repeats = [repeats[1], repeats[0], repeats[2]]
                elif index == 2:
                    repeats = [repeats[2], repeats[0], repeats[1]]
                elif index == 3:
                    repeats = [offset, repeats[0], repeats[1]]
            if not 1 <= offset <= len(output):
                raise ValueError(f"offset {offset} at {len(output)} reads outside the frame")
            for _ in range(match_length):
                output.append(output[-offset])
            pending = 0
        if len(output) != end:
            raise ValueError(f"segment {number} ends at {len(output)}, not {end}")
    return bytes(output)
