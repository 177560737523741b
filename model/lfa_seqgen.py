"""Greedy LZ4 matcher and test data for the lane streams."""

import random

MIN_MATCH = 4
LAST_LITERALS = 5
MATCH_LIMIT = 12
HASH_BITS = 12

WORDS = (
    "the", "a", "of", "to", "and", "in", "is", "for", "on", "with", "from", "by", "at", "as", "or", "not",
    "packet", "frame", "header", "payload", "block", "length", "offset", "value", "status", "error",
    "request", "response", "server", "client", "session", "stream", "buffer", "queue", "engine", "port",
    "address", "timeout", "retry", "count", "total", "bytes", "time", "user", "host", "path", "version",
    "connection", "accepted", "closed", "ready", "pending", "failed", "started", "config", "level",
    "GET", "POST", "HTTP/1.1", "200", "404", "OK", "true", "false", "null", "id", "name", "type",
    "application/json", "content-length", "text/html", "keep-alive", "INFO", "WARN", "DEBUG",
)
SEPARATORS = (" ", " ", " ", ", ", ". ", "\n", "=", ": ", "/", "\"")


def prefix_hash(raw, position):
    word = int.from_bytes(raw[position:position + 4], "little")
    return (word * 2654435761 & 0xFFFFFFFF) >> (32 - HASH_BITS)


def greedy_sequences(raw):
    """Legal sequences for raw: matches of 4 or more within the block, LZ4 end rules kept."""
    size = len(raw)
    table = [-1] * (1 << HASH_BITS)
    sequences = []
    anchor = 0
    position = 0
    match_end_limit = size - LAST_LITERALS

    while position <= size - MATCH_LIMIT:
        key = prefix_hash(raw, position)
        candidate = table[key]
        table[key] = position
        if candidate < 0 or raw[candidate:candidate + MIN_MATCH] != raw[position:position + MIN_MATCH]:
            position += 1
            continue

        length = MIN_MATCH
        while position + length < match_end_limit and raw[candidate + length] == raw[position + length]:
            length += 1
        sequences.append((position - anchor, length, position - candidate))

        # index the matched bytes too
        for inside in range(position + 1, min(position + length, size - MATCH_LIMIT + 1)):
            table[prefix_hash(raw, inside)] = inside
        position += length
        anchor = position

    sequences.append((size - anchor, 0, 0))
    return sequences


def materialize(sequences, literal_source):
    """Raw bytes that the sequences describe, with literals taken from literal_source(count)."""
    raw = bytearray()
    for literals, match, offset in sequences:
        raw += literal_source(literals)
        if match:
            if not 1 <= offset <= len(raw):
                raise ValueError(f"offset {offset} reaches before the block")
            start = len(raw) - offset
            for index in range(match):
                raw.append(raw[start + index])
    return bytes(raw)


def text_chunk(rng):
    parts = []
    for _ in range(rng.randint(3, 12)):
        if rng.random() < 0.15:
            parts.append(str(rng.randrange(100000)))
        else:
            parts.append(rng.choice(WORDS))
        parts.append(rng.choice(SEPARATORS))
    return "".join(parts).encode()


def make_data(rng, size, text=1.0, runs=0.0, noise=0.0, repeats=0.0):
    """size bytes mixed from text, byte runs, random bytes and repeats of earlier phrases, by weight."""
    data = bytearray()
    while len(data) < size:
        pick = rng.random() * (text + runs + noise + repeats)
        if pick < text:
            data += text_chunk(rng)
        elif pick < text + runs:
            data += bytes([rng.randrange(256)]) * rng.randint(4, 40)
        elif pick < text + runs + noise or len(data) < 64:
            data += rng.randbytes(rng.randint(8, 64))
        else:
            length = rng.randint(16, 64)
            start = rng.randrange(len(data) - length + 1) if len(data) > length else 0
            data += data[start:start + length]
    return bytes(data[:size])


def random_literals(rng):
    return lambda count: rng.randbytes(count)


def new_rng(seed):
    return random.Random(seed)
