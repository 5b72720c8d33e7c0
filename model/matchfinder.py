# Hash-chain match finder

MAX_OFFSET = 4095
MAX_LENGTH = 4095
SLOTS = 4
MIN_MATCH = 3
CHAIN_DEPTH = 32


def match_length(data, source, target, limit):
    matched = 0
    step = 16
    while matched < limit:
        size = min(step, limit - matched)
        if data[source + matched:source + matched + size] == data[target + matched:target + matched + size]:
            matched += size
            step = min(step * 2, 1024)
            continue
        while data[source + matched] == data[target + matched]:
            matched += 1
        return matched
    return matched


def find_candidates(data, depth=CHAIN_DEPTH):
    """Up to four (offset, length) slots per position, nearest first, each longer than the one before."""
    frame_end = len(data)
    empty = [(0, 0)] * SLOTS
    beats = []
    head = {}
    previous = [-1] * frame_end
    for position in range(frame_end):
        if position + MIN_MATCH > frame_end:
            beats.append(list(empty))
            continue
        key = data[position:position + MIN_MATCH]
        limit = min(MAX_LENGTH, frame_end - position)

        # Walk the chain nearest first
        slots = []
        best = MIN_MATCH - 1
        source = head.get(key, -1)
        steps = 0
        while source >= 0 and position - source <= MAX_OFFSET and steps < depth and len(slots) < SLOTS:
            length = match_length(data, source, position, limit)
            if length > best:
                slots.append((position - source, length))
                best = length
                if length == limit:
                    break
            source = previous[source]
            steps += 1

        previous[position] = head.get(key, -1)
        head[key] = position
        beats.append(slots + empty[len(slots):])
    return beats
