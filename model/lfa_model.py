"""Reference model of Oxpecker-LFA, from matcher blocks to the expected egress words."""

import struct
from dataclasses import dataclass, field

LIT_BYTES = 8
NUM_LANES = 4
ROW_BYTES = 32
BLOCK_BYTES = 4096
WORD_BYTES = 32
BEAT_BYTES = 8

MAGIC = bytes([0x04, 0x22, 0x4D, 0x18])
END_MARK = bytes(4)
RAW_FLAG = 1 << 31

# xxHash32
PRIME32_1 = 0x9E3779B1
PRIME32_2 = 0x85EBCA77
PRIME32_3 = 0xC2B2AE3D
PRIME32_4 = 0x27D4EB2F
PRIME32_5 = 0x165667B1
MASK32 = 0xFFFFFFFF


def rotate_left(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def xxh32_round(accumulator, lane):
    accumulator = (accumulator + lane * PRIME32_2) & MASK32
    return (rotate_left(accumulator, 13) * PRIME32_1) & MASK32


def xxh32(data, seed=0):
    length = len(data)
    index = 0

    if length >= 16:
        v1 = (seed + PRIME32_1 + PRIME32_2) & MASK32
        v2 = (seed + PRIME32_2) & MASK32
        v3 = seed & MASK32
        v4 = (seed - PRIME32_1) & MASK32
        while index + 16 <= length:
            a, b, c, d = struct.unpack_from("<4I", data, index)
            v1 = xxh32_round(v1, a)
            v2 = xxh32_round(v2, b)
            v3 = xxh32_round(v3, c)
            v4 = xxh32_round(v4, d)
            index += 16
        result = rotate_left(v1, 1) + rotate_left(v2, 7) + rotate_left(v3, 12) + rotate_left(v4, 18)
    else:
        result = seed + PRIME32_5
    result = (result + length) & MASK32

    while index + 4 <= length:
        (word,) = struct.unpack_from("<I", data, index)
        result = (result + word * PRIME32_3) & MASK32
        result = (rotate_left(result, 17) * PRIME32_4) & MASK32
        index += 4
    while index < length:
        result = (result + data[index] * PRIME32_5) & MASK32
        result = (rotate_left(result, 11) * PRIME32_1) & MASK32
        index += 1

    result ^= result >> 15
    result = (result * PRIME32_2) & MASK32
    result ^= result >> 13
    result = (result * PRIME32_3) & MASK32
    result ^= result >> 16
    return result


# matcher side

@dataclass
class Block:
    """One block as a matcher sends it.

    raw holds every byte the matcher sends for the block, so a block longer than 4096 bytes models a
    raw_last that comes too late. sequences are (literal length, match length, offset) and the final one
    carries seq_last. faults change the beats without changing the bytes:
      beat_bytes: {beat index: raw_bytes value} for beats before the last; the lane still takes 8 bytes
      seq_last_late: the final sequence goes without seq_last, and an empty item (0, 0, 0) carries it
      frame_end_noise: raw_frame_end is also set on every beat before raw_last
      data_noise: byte lanes above raw_bytes carry 0xA5 instead of zero
    """

    raw: bytes
    sequences: list
    faults: dict = field(default_factory=dict)


@dataclass
class RawBeat:
    frame_end: int
    last: int
    count: int
    data: int


@dataclass
class SequenceItem:
    last: int
    data: int


def pack_sequence(literals, match, offset):
    for value in (literals, match, offset):
        if not 0 <= value < 1 << 16:
            raise ValueError(f"sequence field {value} does not fit 16 bits")
    return literals | match << 16 | offset << 32


def raw_beats(block, frame_end):
    beat_bytes = block.faults.get("beat_bytes", {})
    frame_end_noise = int(bool(block.faults.get("frame_end_noise")))
    fill = 0xA5 if block.faults.get("data_noise") else 0x00
    raw = block.raw
    if not raw:
        raise ValueError("empty blocks are not supported")

    beats = []
    position = 0
    while True:
        index = len(beats)
        if index in beat_bytes:
            count_field = beat_bytes[index]
            count = min(count_field, BEAT_BYTES)
            if position + count >= len(raw):
                raise ValueError("a beat_bytes fault must leave bytes for a later beat")
            last = 0
        else:
            count = min(BEAT_BYTES, len(raw) - position)
            count_field = count
            last = int(position + count == len(raw))
        chunk = raw[position:position + count] + bytes([fill]) * (BEAT_BYTES - count)
        beats.append(RawBeat(frame_end if last else frame_end_noise, last, count_field,
                             int.from_bytes(chunk, "little")))
        position += count
        if last:
            return beats


def sequence_items(block):
    items = [SequenceItem(0, pack_sequence(*sequence)) for sequence in block.sequences]
    if block.faults.get("seq_last_late"):
        items.append(SequenceItem(1, 0))
    else:
        items[-1].last = 1
    return items


def deal(sizes):
    """Lane of each block under the dealing rule: turns of at least 4096 bytes from lane 0."""
    lanes = []
    lane = 0
    turn = 0
    for size in sizes:
        lanes.append(lane)
        turn += size
        if turn >= BLOCK_BYTES:
            lane = (lane + 1) % NUM_LANES
            turn = 0
    return lanes


# lane

def sequence_error(raw_size, sequences):
    """True when the sequences break a rule of the lane for a block of raw_size bytes."""
    position = 0
    last_match_start = None
    for index, (literals, match, offset) in enumerate(sequences):
        match_start = position + literals
        if index == len(sequences) - 1:
            if match != 0:
                return True
        else:
            if match < 4:
                return True
            if not 1 <= offset <= match_start:
                return True
            last_match_start = match_start
        position = match_start + match

    if position != raw_size:
        return True
    if last_match_start is not None:
        if sequences[-1][0] < 5:
            return True
        if raw_size - last_match_start < 12:
            return True
    return False


def extended_length(value):
    return bytes([255]) * (value // 255) + bytes([value % 255])


def encode_block(raw, sequences):
    encoded = bytearray()
    position = 0
    for index, (literals, match, offset) in enumerate(sequences):
        last = index == len(sequences) - 1
        match_code = 0 if last else min(match - 4, 15)
        encoded.append(min(literals, 15) << 4 | match_code)
        if literals >= 15:
            encoded += extended_length(literals - 15)
        encoded += raw[position:position + literals]
        position += literals
        if not last:
            encoded += offset.to_bytes(2, "little")
            if match - 4 >= 15:
                encoded += extended_length(match - 19)
            position += match
    return bytes(encoded)


@dataclass
class StoredBlock:
    lane: int
    raw: bytes
    sequences: list
    error: bool
    frame_end: int
    encoded: bytes
    stored_raw: bool
    stored: bytes
    checksum: int


def beat_count(beat):
    # only a raw_last beat with raw_bytes 1 to 8 is short; every other beat gives the lane 8 bytes
    if beat.last and 1 <= beat.count <= BEAT_BYTES:
        return beat.count
    return BEAT_BYTES


def turn_bytes(block):
    # a block's share of a turn: the bytes the lane keeps, at most 4096
    kept = sum(beat_count(beat) for beat in raw_beats(block, 0))
    return min(kept, BLOCK_BYTES)


def split_raw_stream(beats):
    blocks = []
    kept = bytearray()
    beat_error = False
    for beat in beats:
        count = beat_count(beat)
        if beat.count == 0 or beat.count > BEAT_BYTES or (beat.count < BEAT_BYTES and not beat.last):
            beat_error = True
        kept += beat.data.to_bytes(BEAT_BYTES, "little")[:count]
        if beat.last:
            blocks.append((bytes(kept), beat_error, beat.frame_end))
            kept = bytearray()
            beat_error = False
    if kept or beat_error:
        raise ValueError("raw stream ends without raw_last")
    return blocks


def split_sequence_stream(items):
    blocks = []
    current = []
    for item in items:
        data = item.data
        current.append((data & 0xFFFF, data >> 16 & 0xFFFF, data >> 32 & 0xFFFF))
        if item.last:
            blocks.append(current)
            current = []
    if current:
        raise ValueError("sequence stream ends without seq_last")
    return blocks


def lane_blocks(lane, beats, items):
    """Blocks that one lane stores from its two matcher streams."""
    raw_blocks = split_raw_stream(beats)
    sequence_blocks = split_sequence_stream(items)
    if len(raw_blocks) != len(sequence_blocks):
        raise ValueError(f"lane {lane}: {len(raw_blocks)} raw blocks against {len(sequence_blocks)} sequence blocks")

    stored_blocks = []
    for (sent, beat_error, frame_end), sequences in zip(raw_blocks, sequence_blocks):
        kept = sent[:BLOCK_BYTES]
        if not kept:
            raise ValueError(f"lane {lane}: empty blocks are not supported")
        error = beat_error or len(sent) > BLOCK_BYTES or sequence_error(len(kept), sequences)

        # raw fallback
        encoded = b"" if error else encode_block(kept, sequences)
        stored_raw = error or len(encoded) >= len(kept) or len(encoded) > BLOCK_BYTES
        stored = kept if stored_raw else encoded
        stored_blocks.append(StoredBlock(lane, kept, sequences, error, frame_end, encoded, stored_raw,
                                         stored, xxh32(stored)))
    return stored_blocks


# top and packer

def frame_header(config=0, dict_id=0):
    dict_enable = config & 1
    block_max = config >> 4 & 3
    descriptor = bytes([0x70 | dict_enable, 0x40 + (block_max << 4)])
    if dict_enable:
        descriptor += (dict_id & MASK32).to_bytes(4, "little")
    return MAGIC + descriptor + bytes([xxh32(descriptor) >> 8 & 0xFF])


def block_field(block):
    size_word = len(block.stored) | (RAW_FLAG if block.stored_raw else 0)
    return size_word.to_bytes(4, "little") + block.stored + block.checksum.to_bytes(4, "little")


@dataclass
class EgressWord:
    last: int
    count: int
    data: int


def egress_words(frame_bytes):
    words = []
    for frame in frame_bytes:
        for start in range(0, len(frame), WORD_BYTES):
            chunk = frame[start:start + WORD_BYTES]
            last = int(start + WORD_BYTES >= len(frame))
            words.append(EgressWord(last, len(chunk), int.from_bytes(chunk, "little")))
    return words


def sequencer(lanes):
    """Frames in the order the top's sequencer takes the lanes' blocks, using the kept raw sizes."""
    pending = [list(lane) for lane in lanes]
    order = []
    frames = []
    frame = None
    lane = 0
    turn = 0
    while pending[lane]:
        block = pending[lane].pop(0)
        order.append(block)
        if frame is None:
            frame = []
        frame.append(block)
        turn += len(block.raw)
        if turn >= BLOCK_BYTES:
            lane = (lane + 1) % NUM_LANES
            turn = 0
        if block.frame_end:
            frames.append(frame)
            frame = None
    if any(pending):
        raise ValueError(f"the sequencer waits on lane {lane} while other lanes hold blocks")
    if frame is not None:
        raise ValueError("the last block does not end its frame")
    return order, frames


@dataclass
class LaneStreams:
    raw: list = field(default_factory=list)
    sequences: list = field(default_factory=list)
    blocks: list = field(default_factory=list)


@dataclass
class Result:
    config: int
    dict_id: int
    lanes: list
    blocks: list
    frames: list
    frame_bytes: list
    egress: list
    status: int
    raw_bytes: int


def run(frames, config=0, dict_id=0):
    """Expected lane streams and egress words for frames given as lists of Block."""
    flat = []
    for frame in frames:
        if not frame:
            raise ValueError("empty frames are not supported")
        for index, block in enumerate(frame):
            flat.append((block, int(index == len(frame) - 1)))

    # matchers deal the blocks, counting bytes as the lane keeps them
    dealt = deal([turn_bytes(block) for block, _ in flat])
    lanes = [LaneStreams() for _ in range(NUM_LANES)]
    for (block, frame_end), lane in zip(flat, dealt):
        lanes[lane].raw += raw_beats(block, frame_end)
        lanes[lane].sequences += sequence_items(block)

    for lane, streams in enumerate(lanes):
        streams.blocks = lane_blocks(lane, streams.raw, streams.sequences)

    # the sequencer must walk the lanes as the matchers dealt them
    order, stored_frames = sequencer([streams.blocks for streams in lanes])
    if [block.lane for block in order] != dealt:
        raise ValueError("the kept block sizes deal the lanes differently from the matchers")

    header = frame_header(config, dict_id)
    frame_bytes = [header + b"".join(block_field(block) for block in frame) + END_MARK for frame in stored_frames]

    status = 0
    for block in order:
        if block.error:
            status |= 1 << block.lane
    raw_bytes = sum(beat_count(beat) for streams in lanes for beat in streams.raw)
    return Result(config, dict_id, lanes, order, stored_frames, frame_bytes, egress_words(frame_bytes), status,
                  raw_bytes)


# rate estimate

def ceil_div(value, divisor):
    return -(-value // divisor)


def encoder_cycles(block):
    """Cycles for one sequence a cycle, LIT_BYTES literals a cycle and 16 encoded bytes a cycle."""
    if block.error:
        return len(block.sequences)
    cycles = 0
    for index, (literals, match, _) in enumerate(block.sequences):
        last = index == len(block.sequences) - 1
        length = 1 + literals + (literals >= 15) * (1 + (literals - 15) // 255)
        if not last:
            length += 2 + (match >= 19) * (1 + (match - 19) // 255)
        cycles += max(1, ceil_div(literals, LIT_BYTES), ceil_div(length, 16))
    return cycles


def minimum_cycles(result):
    """Lower bound on the cycles of a case when every port runs at its full rate."""
    bounds = [len(result.egress)]
    for streams in result.lanes:
        raw_rows = sum(ceil_div(len(block.raw), ROW_BYTES) for block in streams.blocks)
        encoded_rows = sum(ceil_div(min(len(block.encoded), BLOCK_BYTES), ROW_BYTES) for block in streams.blocks)
        bounds += [len(streams.raw), len(streams.sequences), 4 * raw_rows, 4 * encoded_rows,
                   sum(encoder_cycles(block) for block in streams.blocks)]

    # packer: header, size word, one row a cycle, checksum, end mark
    packer = 0
    for frame in result.frames:
        packer += 2 + sum(2 + ceil_div(len(block.stored), ROW_BYTES) for block in frame)
    bounds.append(packer)
    return max(bounds)
