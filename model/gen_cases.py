#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases/ from the reference model."""

import argparse
import sys
from pathlib import Path

from lfa_model import (BLOCK_BYTES, NUM_LANES, ROW_BYTES, Block, ceil_div, deal, encode_block, minimum_cycles,
                       raw_beats, run, turn_bytes)
from lfa_seqgen import greedy_sequences, make_data, materialize, new_rng, random_literals

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

TEXT_MIX = dict(text=1.0, runs=0.1, noise=0.3, repeats=0.5)
HALF_MIX = dict(text=1.0, repeats=1.0)


# block builders

def compressible_block(rng, size, mix=TEXT_MIX, **faults):
    raw = make_data(rng, size, **mix)
    return Block(raw, greedy_sequences(raw), faults)


def literal_block(raw, **faults):
    return Block(raw, [(len(raw), 0, 0)], faults)


def designed_block(rng, sequences, size):
    """Block whose matches are given and whose final literals fill it to size."""
    covered = sum(literals + match for literals, match, _ in sequences)
    sequences = list(sequences) + [(size - covered, 0, 0)]
    return Block(materialize(sequences, random_literals(rng)), sequences)


def text_block(rng, size, sequences, **faults):
    """Text bytes with sequences that need not describe them (for the rule violations)."""
    return Block(make_data(rng, size), sequences, faults)


def dense_sequences(size, first):
    """first, then 4-byte matches at offset 1 up to 8 bytes before size, then those 8 literals.

    Such a block has twice as many sequences as raw beats, so when it breaks a rule the lane drains its
    sequence stream well after the raw bytes have been written.
    """
    covered = sum(literals + match for literals, match, _ in first)
    matches = (size - covered - 8) // 4
    return list(first) + [(0, 4, 1)] * matches + [(size - covered - 4 * matches, 0, 0)]


def split_frame(rng, size, mix=TEXT_MIX):
    blocks = []
    while size > 0:
        blocks.append(compressible_block(rng, min(size, BLOCK_BYTES), mix))
        size -= BLOCK_BYTES
    return blocks


# cases

def workload():
    rng = new_rng(1001)
    sizes = [16384, 4500, 13000, 4500, 16384, 13000, 4500, 13000, 4500, 4500]
    return [split_frame(rng, size) for size in sizes], 0, 0


# Random 4096-byte blocks with one short match, by place in the incompressible case. They encode to 4087
# and 4095 bytes (stored encoded), 4096 (as long as the raw bytes) and 4097 (past the 4096-byte limit). The
# 4087-byte one leaves 29 bytes of the first frame before its end mark, which then takes two words.
NEAR_LIMIT_MATCHES = {3: (1000, 30), 4: (1000, 22), 9: (2000, 22), 12: (1000, 21), 14: (1000, 22)}


def incompressible():
    rng = new_rng(1002)
    blocks = []
    for place in range(15):
        if place in NEAR_LIMIT_MATCHES:
            literals, match = NEAR_LIMIT_MATCHES[place]
            blocks.append(designed_block(rng, [(literals, match, 7)], BLOCK_BYTES))
        else:
            blocks.append(literal_block(rng.randbytes(BLOCK_BYTES)))

    # 4095 literals, the only length up to 4096 whose byte digits add up to 270
    blocks.append(literal_block(rng.randbytes(BLOCK_BYTES - 1)))
    return [blocks[:8], blocks[8:]], 0, 0


def length_block(rng):
    """Literal and match lengths around each extension byte, and match-length bytes at chunk places 12 and 13."""
    return designed_block(rng, [(14, 18, 3), (15, 19, 1), (269, 273, 200), (270, 274, 1), (1000, 1000, 1),
                                (8, 300, 1), (8, 600, 8)], BLOCK_BYTES)


def offset_block(rng):
    """Offsets 1 and 4084, the largest that a 4096-byte block allows."""
    return designed_block(rng, [(20, 4060, 1), (4, 7, 4084)], BLOCK_BYTES)


def tie_blocks(rng):
    """Blocks of 16 and 13 bytes that encode to exactly their length, 17 bytes that shrink by one, 12 literals."""
    return [designed_block(rng, [(4, 4, 4)], 16),
            designed_block(rng, [(4, 5, 4)], 17),
            literal_block(rng.randbytes(12)),
            designed_block(rng, [(1, 4, 1)], 13)]


def sizes():
    rng = new_rng(1003)
    frames = [[literal_block(b"\x5a")], [literal_block(b"\x00")], [length_block(rng)]]
    frames.append([compressible_block(rng, BLOCK_BYTES), literal_block(rng.randbytes(BLOCK_BYTES)),
                   compressible_block(rng, 100)])
    frames.append([designed_block(rng, [(10, 4000, 1)], BLOCK_BYTES), offset_block(rng)] + tie_blocks(rng))
    frames.append([compressible_block(rng, BLOCK_BYTES), literal_block(b"\xff")])
    frames.append([compressible_block(rng, BLOCK_BYTES), compressible_block(rng, 777)])
    return frames, 0, 0


def stalls():
    """The blocks of sizes dealt so that lane 0 gets the ones that sizes gives the other lanes.

    Lane 0 takes a run of 3900 literals, whose token and run bytes need a chunk of their own, in a block
    that encodes to 4095 bytes, right before the short sequences of the tie blocks. The 4000-byte match
    follows a single literal here, so its 18 tail bytes take two chunks after the token's.
    """
    rng = new_rng(1009)
    ties = tie_blocks(rng)
    frames = [[literal_block(b"\xa5")], [literal_block(rng.randbytes(14))],
              [designed_block(rng, [(3900, 23, 7)], BLOCK_BYTES)],
              [length_block(rng)],
              [designed_block(rng, [(1, 4000, 1)], BLOCK_BYTES)],
              [offset_block(rng)],
              ties[:2], ties[2:] + [compressible_block(rng, 777)]]
    return frames, 0, 0


def violation_blocks(rng):
    return [
        text_block(rng, 20, [(4, 3, 2), (13, 0, 0)]),
        text_block(rng, 200, dense_sequences(200, [(10, 8, 5), (6, 0, 0)])),
        text_block(rng, 64, [(16, 8, 0), (40, 0, 0)]),
        text_block(rng, 64, [(16, 8, 17), (40, 0, 0)]),
        text_block(rng, 48, [(16, 8, 4), (20, 4, 0)]),
        text_block(rng, 120, [(40, 20, 10), (50, 0, 0)]),
        text_block(rng, 120, [(40, 20, 10), (70, 0, 0)]),
        text_block(rng, 34, [(20, 10, 5), (4, 0, 0)]),
        text_block(rng, 40, [(29, 4, 10), (7, 0, 0)]),
        overlong_block(rng),
        text_block(rng, 300, dense_sequences(300, [(4, 4, 1)]), beat_bytes={3: 3}),
        text_block(rng, 300, dense_sequences(300, [(4, 4, 1)]), beat_bytes={5: 0}),
        text_block(rng, 300, dense_sequences(300, [(4, 4, 1)]), beat_bytes={2: 12}),
        compressible_block(rng, 200, seq_last_late=True),
    ]


def overlong_block(rng):
    overlong = make_data(rng, BLOCK_BYTES + 40)
    return Block(overlong, greedy_sequences(overlong[:BLOCK_BYTES]))


GOOD_BETWEEN = 160


def error_turns(rng, turns):
    """Frames for turns of bad blocks, each but an overlong one followed by a short good block.

    A turn without an overlong block opens with the good block that fills it to 4096 bytes, so that the lanes
    take their long blocks side by side and the short ones follow. An empty turn is one good 4096-byte block
    with raw_frame_end on every beat. Bad blocks that end their frame alternate with bad blocks that share a
    frame with the good block after them, and every other good block carries 0xA5 above raw_bytes.
    """
    frames = []
    count = 0
    for turn in turns:
        if not turn:
            frames.append([compressible_block(rng, BLOCK_BYTES, frame_end_noise=True)])
            continue
        if all(len(bad.raw) < BLOCK_BYTES for bad in turn):
            short_bytes = sum(len(bad.raw) + GOOD_BETWEEN for bad in turn)
            frames.append([compressible_block(rng, BLOCK_BYTES - short_bytes)])
        for bad in turn:
            if len(bad.raw) >= BLOCK_BYTES:
                frames.append([bad])
                continue
            good = compressible_block(rng, GOOD_BETWEEN, data_noise=count % 2 == 0)
            if count % 2:
                frames += [[bad], [good]]
            else:
                frames.append([bad, good])
            count += 1
    frames.append([compressible_block(rng, 500)])
    return frames


def check_errors(frames, bad_blocks, status):
    """The model must flag exactly the bad blocks, and they must set exactly the given STATUS bits."""
    bad_ids = {id(block) for block in bad_blocks}
    result = run(frames)
    if [block.error for block in result.blocks] != [id(block) in bad_ids for frame in frames for block in frame]:
        raise ValueError("an error case flags other blocks than the bad ones")
    if result.status != status:
        raise ValueError(f"an error case sets STATUS {result.status:#x}, not {status:#x}")


def violations():
    """Bad blocks on lanes 0 to 2, and only good ones on lane 3."""
    rng = new_rng(1004)
    bad = violation_blocks(rng)
    frames = error_turns(rng, [bad[0:5], bad[5:9], bad[9:10], [], bad[10:14]])
    check_errors(frames, bad, 0x7)
    return frames, 0, 0


def lane_errors():
    """The bad blocks of violations on other lanes, with lane 3 given eleven blocks in one turn."""
    rng = new_rng(1010)
    bad = violation_blocks(rng)
    second_overlong = overlong_block(rng)
    frames = error_turns(rng, [bad[5:10], bad[10:12], bad[12:14], bad[0:5] + [second_overlong]])
    check_errors(frames, bad + [second_overlong], 0xF)
    return frames, 0, 0


# sequences of the steady-rate cases
SEQUENCE_BYTES = 6
NEAR_OFFSET = 64


def six_byte_block(rng, size):
    """Random bytes as sequences of 6 raw bytes, each of 0 to 2 literals and a match at most 64 bytes back.

    The first sequence has one literal, the only byte its match can copy. The last one takes the fewest
    literals from 8 up that leave a whole number of sequences before them (10 in a 4096-byte block), so
    the last match always starts at least 12 bytes before the end.
    """
    last_literals = 8 + (size - 8) % SEQUENCE_BYTES
    sequences = [(1, SEQUENCE_BYTES - 1, 1)]
    position = SEQUENCE_BYTES
    while position < size - last_literals:
        literals = rng.randint(0, 2)
        offset = rng.randint(1, min(NEAR_OFFSET, position + literals))
        sequences.append((literals, SEQUENCE_BYTES - literals, offset))
        position += SEQUENCE_BYTES
    return designed_block(rng, sequences, size)


# A multiple of four, so the last frame's short block opens a turn of lane 0, where the next case starts.
SHORT_FRAMES = 112


def short_frames():
    """4100-byte frames of a 4096-byte block of 6-byte sequences and a block of 4 literals.

    Lane 0 takes the first frame's long block, and every later turn gives a lane one frame's short block
    and the next frame's long block, 4100 bytes and 683 sequences.
    """
    rng = new_rng(1005)
    frames = [[six_byte_block(rng, BLOCK_BYTES), literal_block(rng.randbytes(4))] for _ in range(SHORT_FRAMES)]
    return frames, 0, 0


# The lanes fill up within the first 15 KB or so, so twelve turns of every lane put the 10% mark of the bench's
# steady rate past that and leave more than nine turns a lane between its 10% and 90% marks.
STEADY_TURNS = 12


def single_block_frames(seed, size, turns):
    """Frames of one block of 6-byte sequences, in the given number of whole turns of every lane."""
    rng = new_rng(seed)
    frames = ceil_div(BLOCK_BYTES, size) * NUM_LANES * turns
    return [[six_byte_block(rng, size)] for _ in range(frames)], 0, 0


def frames_600():
    return single_block_frames(1014, 600, STEADY_TURNS)


def frames_800():
    return single_block_frames(1015, 800, STEADY_TURNS)


def config():
    rng = new_rng(1006)
    frames = [split_frame(rng, 9000),
              [literal_block(rng.randbytes(BLOCK_BYTES))],
              [literal_block(rng.randbytes(20))],
              split_frame(rng, 5000)]
    return frames, 0x31, 0xA1B2C3D4


def same_lane():
    rng = new_rng(1007)
    frames = [split_frame(rng, 4500) for _ in range(6)]

    # 4096-byte blocks that encode to about 2000 bytes
    blocks = []
    while len(blocks) < 16:
        block = compressible_block(rng, BLOCK_BYTES, HALF_MIX)
        if 1900 <= len(encode_block(block.raw, block.sequences)) <= 2100:
            blocks.append(block)
    frames.append(blocks)
    frames.append(split_frame(rng, 4500))
    return frames, 0, 0


def flat_blocks(frames):
    return [block for frame in frames for block in frame]


def sent_bytes(block):
    """Bytes of a block as a matcher that trusts its own raw_bytes fields would count them."""
    return sum(beat.count for beat in raw_beats(block, 0))


def beat_counts():
    """Bad blocks whose raw_bytes fields count other bytes than the lane keeps, then good frames on every lane.

    Lane 0 gets 513 beats of raw_bytes 4 (2052 bytes sent, 4096 kept, so its turn ends there), lane 1 beats of
    raw_bytes 12 that claim 4096 bytes but give 2732 and a block that fills the turn, and lane 2 a block with
    raw_bytes 0 on every other beat (1200 bytes sent, 2400 kept) and a block that fills the turn. Each block's
    sequences describe the bytes that its matcher meant to send. A matcher that counted raw_bytes would deal
    every later block to another lane. The case ends where a turn of lane 3 ends, so the next case can follow
    it without a reset.
    """
    rng = new_rng(1011)
    short = make_data(rng, 2052)
    four_bytes = Block(short, greedy_sequences(short),
                       dict(beat_bytes={index: 4 for index in range(512)}, data_noise=True))
    claimed = make_data(rng, BLOCK_BYTES)
    twelve_bytes = Block(claimed[:341 * 8 + 4], greedy_sequences(claimed),
                         dict(beat_bytes={index: 12 for index in range(341)}))
    gaps = make_data(rng, 1200)
    empty_beats = Block(gaps, greedy_sequences(gaps), dict(beat_bytes={2 * index: 0 for index in range(150)}))
    bad = [four_bytes, twelve_bytes, empty_beats]

    frames = [[four_bytes],
              [twelve_bytes, compressible_block(rng, 1400), empty_beats],
              [compressible_block(rng, 1700)],
              [literal_block(rng.randbytes(BLOCK_BYTES))]]
    for size in (4500, 13000, 9000, 4500, 4500):
        frames.append(split_frame(rng, size))
    frames.append(split_frame(rng, 4 * BLOCK_BYTES))
    check_errors(frames, bad, 0x7)

    blocks = flat_blocks(frames)
    kept = [turn_bytes(block) for block in blocks]
    for block in bad:
        trusted = [sent_bytes(other) if other is block else size for other, size in zip(blocks, kept)]
        if deal(trusted) == deal(kept):
            raise ValueError("a bad block of beat_counts does not move the dealing")
    return frames, 0, 0


# rounds of write_meets_read, half of them with the long block stored raw
WRITE_ROUNDS = 16


def encoded_near_limit(rng):
    """A 4096-byte block that encodes to 4057 bytes, so that reading it takes 127 rows of the encoded copy."""
    return designed_block(rng, [(500, 60, 7)], BLOCK_BYTES)


def short_last_row(rng, rows, last_bytes, copy):
    """A text block whose raw copy (copy 0) or encoded copy (copy 1) holds rows full rows and last_bytes more."""
    target = rows * ROW_BYTES + last_bytes
    if copy == 0:
        return compressible_block(rng, target)
    for _ in range(10000):
        size = rng.randint(target + 16, 2 * target + 64)
        block = compressible_block(rng, size)
        if len(encode_block(block.raw, block.sequences)) == target:
            return block
    raise ValueError(f"no text block encodes to {target} bytes")


def write_meets_read():
    """Lane 0 takes a long block and then a block whose last row is short, in every round.

    The packer reads the long block's rows one a cycle as soon as it is ready, which is while lane 0 writes
    the short block's rows. The long block is stored raw in the even rounds and encoded in the odd ones, and
    the short block's raw or encoded copy (the one being read) ends with a row of 1 to 8 bytes. Its count of
    full rows runs over eight consecutive values, so the last row meets the read of each of the four SRAMs of
    the copy in some round. Lanes 1 to 3 take blocks that encode to about 120 bytes, which keeps the packer
    free for lane 0.
    """
    rng = new_rng(1012)
    frames = []
    previous = []
    for round_number in range(WRITE_ROUNDS):
        copy = round_number % 2
        long_block = encoded_near_limit(rng) if copy else literal_block(rng.randbytes(BLOCK_BYTES))
        others = [designed_block(rng, [(rng.randint(8, 40), 4000, rng.randint(1, 8))], BLOCK_BYTES)
                  for _ in range(NUM_LANES - 1)]
        frames.append(previous + [long_block] + others)
        step = round_number // 2
        if copy:
            previous = [short_last_row(rng, 16 + step, 8 - step, copy)]
        else:
            previous = [short_last_row(rng, 12 + step, 1 + step, copy)]
    frames.append(previous)
    return frames, 0, 0


def checksum_backlog():
    """Every lane takes three 32-byte blocks that encode to 31 bytes and then a 4000-byte block, in one turn.

    A 31-byte encoded copy leaves three words and three bytes for the checksum's tail rounds, the longest
    work of the sequential finalizer, while the 32-byte raw copy needs only the avalanche. The encoded
    checksum unit holds one block in its entry while it finishes another, so the third short block and the
    first rows of the long block wait in the bank, and the long block's encoded rows fill row assembly's
    ring. The encoder then stops with a chunk in its fetch stage. The raw rows of the long block go on into
    the bank meanwhile, so the raw byte queue fills up to the row that the held chunk still reads. The long
    block opens with 120 literals and an 8-byte match, and then every sequence copies 8 literals from the
    start of a row and matches the other 24 bytes of it, so the held chunk reads one row while the
    encoder's position is already in the next.
    """
    rng = new_rng(1014)
    frames = []
    for _ in range(NUM_LANES):
        short = [designed_block(rng, [(literals, 6, 1)], 32) for literals in (1, 2, 3)]
        rows = [(120, 8, rng.randint(1, 64))] + [(8, 24, rng.randint(1, 64)) for _ in range(120)]
        frames.append(short + [designed_block(rng, rows, 4000)])
    for frame in frames:
        for block in frame[:3]:
            if len(encode_block(block.raw, block.sequences)) != 31:
                raise ValueError("a short block of checksum_backlog does not encode to 31 bytes")
    return frames, 0, 0


def full_lane():
    """Lane 0 holds four blocks while its encoder stops with a long literal run loaded but not yet sent.

    The bench holds the egress from the start, so the packer stops inside lane 0's first block, and the
    lane keeps it and the 1-byte blocks of its next turn until it holds four. The end of a later 1-byte block
    then waits in the encoder's chunk register, and two more chunks fill the stages behind it. The last
    block starts with a short match, and its 3841-literal sequence is loaded as that match is sent. The
    token and run bytes of that sequence need a chunk of their own, and they wait until the egress runs
    again, while the sequence behind it, which copies only 3 literals, waits at the head of the decoded
    queue.
    """
    rng = new_rng(1013)
    first = [literal_block(rng.randbytes(BLOCK_BYTES)) for _ in range(NUM_LANES)]
    tiny = [literal_block(rng.randbytes(1)) for _ in range(5)]
    long_run = designed_block(rng, [(1, 4, 1), (3841, 200, 7), (3, 20, 1)], BLOCK_BYTES)
    return [first, tiny[:3], tiny[3:] + [long_run]], 0, 0


def after_reset():
    rng = new_rng(1008)
    return [split_frame(rng, 3 * BLOCK_BYTES + 12), split_frame(rng, 600)], 0x11, 0x0F1E2D3C


CASES = {
    "workload": workload,
    "incompressible": incompressible,
    "sizes": sizes,
    "stalls": stalls,
    "violations": violations,
    "lane_errors": lane_errors,
    "frames_600": frames_600,
    "frames_800": frames_800,
    "short_frames": short_frames,
    "config": config,
    "same_lane": same_lane,
    "after_reset": after_reset,
    "beat_counts": beat_counts,
    "write_meets_read": write_meets_read,
    "checksum_backlog": checksum_backlog,
    "full_lane": full_lane,
}

# cases that set STATUS bits
ERROR_CASES = ("violations", "lane_errors", "beat_counts")

# cases that the bench plays right after another one in the same run, without a reset between them
FOLLOWS = {"frames_800": "frames_600", "short_frames": "frames_800", "beat_counts": "short_frames",
           "write_meets_read": "beat_counts", "checksum_backlog": "write_meets_read",
           "full_lane": "checksum_backlog"}


def played_before(name):
    """Blocks that the bench sends in the same run before the case's own."""
    blocks = []
    while name in FOLLOWS:
        name = FOLLOWS[name]
        blocks = flat_blocks(CASES[name]()[0]) + blocks
    return blocks


# vector files

def build(name):
    frames, config_value, dict_id = CASES[name]()
    result = run(frames, config_value, dict_id)
    for lane, streams in enumerate(result.lanes):
        if not streams.raw:
            raise ValueError(f"case {name} leaves lane {lane} without blocks")
    if name not in ERROR_CASES and result.status:
        raise ValueError(f"case {name} breaks a sequence rule")
    if name in FOLLOWS:
        earlier = [turn_bytes(block) for block in played_before(name)]
        later = [turn_bytes(block) for block in flat_blocks(frames)]
        if deal(earlier + later)[len(earlier):] != deal(later):
            raise ValueError(f"case {name} is dealt otherwise after {FOLLOWS[name]}")
    if name == "workload":
        covered = result.raw_bytes / sum(len(streams.sequences) for streams in result.lanes)
        if covered < 6:
            raise ValueError(f"workload sequences cover {covered:.1f} raw bytes on average, below 6")
    return frames, result


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(result):
    files = {}
    for lane, streams in enumerate(result.lanes):
        files[f"lane{lane}_raw.hex"] = hex_lines(
            (beat.frame_end << 69 | beat.last << 68 | beat.count << 64 | beat.data for beat in streams.raw), 18)
        files[f"lane{lane}_seq.hex"] = hex_lines((item.last << 48 | item.data for item in streams.sequences), 13)
    files["egress.hex"] = hex_lines((word.last << 262 | word.count << 256 | word.data for word in result.egress), 66)

    meta = [len(streams.raw) for streams in result.lanes]
    meta += [len(streams.sequences) for streams in result.lanes]
    meta += [len(result.egress), result.config, result.dict_id, result.status, len(result.frames), result.raw_bytes]
    files["meta.hex"] = hex_lines(meta, 8)
    return files


def write_cases(directory, names=CASES):
    summary = []
    for name in names:
        _, result = build(name)
        folder = Path(directory) / name
        folder.mkdir(parents=True, exist_ok=True)
        files = case_files(result)
        for stale in folder.glob("*.hex"):
            if stale.name not in files:
                stale.unlink()
        for file_name, text in files.items():
            (folder / file_name).write_text(text)

        blocks = sum(len(frame) for frame in result.frames)
        summary.append((name, len(result.frames), blocks, result.raw_bytes, len(result.egress),
                        minimum_cycles(result), result.status))
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder that receives one folder per case")
    arguments = parser.parse_args()

    summary = write_cases(arguments.out)
    print(f"{'case':16} {'frames':>6} {'blocks':>6} {'raw bytes':>9} {'words':>6} {'min cycles':>10} {'status':>6}")
    for name, frames, blocks, raw_bytes, words, cycles, status in summary:
        print(f"{name:16} {frames:6} {blocks:6} {raw_bytes:9} {words:6} {cycles:10} {status:#6x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
