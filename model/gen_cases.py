#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases/ from the reference model."""

import argparse
import sys
from pathlib import Path

from lfa_model import BLOCK_BYTES, NUM_LANES, Block, deal, encode_block, minimum_cycles, run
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


def text_block(rng, size, sequences):
    """Text bytes with sequences that need not describe them (for the rule violations)."""
    return Block(make_data(rng, size), sequences)


def split_frame(rng, size, mix=TEXT_MIX):
    blocks = []
    while size > 0:
        blocks.append(compressible_block(rng, min(size, BLOCK_BYTES), mix))
        size -= BLOCK_BYTES
    return blocks


# cases

def workload():
    rng = new_rng(1001)
    sizes = [16384, 4500, 13000, 4500, 16384, 13000, 4500, 13000, 16384, 4500, 13000, 16384, 4500]
    return [split_frame(rng, size) for size in sizes], 0, 0


def incompressible():
    rng = new_rng(1002)
    return [[literal_block(rng.randbytes(BLOCK_BYTES)) for _ in range(8)] for _ in range(3)], 0, 0


def sizes():
    rng = new_rng(1003)
    frames = [[literal_block(b"\x5a")], [literal_block(b"\x00")]]

    frames.append([compressible_block(rng, BLOCK_BYTES), literal_block(rng.randbytes(BLOCK_BYTES)),
                   compressible_block(rng, 100)])

    # literal and match lengths around each extension byte
    frames.append([designed_block(rng, [(14, 18, 3), (15, 19, 1), (269, 273, 200), (270, 274, 1),
                                        (1000, 1000, 1)], BLOCK_BYTES)])

    # offsets 1 and 4084, the largest that a 4096-byte block allows
    frames.append([designed_block(rng, [(20, 4060, 1), (4, 7, 4084)], BLOCK_BYTES),
                   designed_block(rng, [(10, 4000, 1)], BLOCK_BYTES),
                   designed_block(rng, [(4, 4, 4)], 16),
                   designed_block(rng, [(4, 5, 4)], 17),
                   literal_block(rng.randbytes(12)),
                   designed_block(rng, [(1, 4, 1)], 13)])

    frames.append([compressible_block(rng, BLOCK_BYTES), compressible_block(rng, BLOCK_BYTES),
                   literal_block(b"\xff")])
    frames.append([compressible_block(rng, BLOCK_BYTES), designed_block(rng, [(1, 3000, 1)], BLOCK_BYTES),
                   compressible_block(rng, 777)])
    return frames, 0, 0


def violation_blocks(rng):
    overlong = make_data(rng, BLOCK_BYTES + 40)
    return [
        text_block(rng, 20, [(4, 3, 2), (13, 0, 0)]),
        text_block(rng, 64, [(10, 8, 5), (6, 0, 0), (40, 0, 0)]),
        text_block(rng, 64, [(16, 8, 0), (40, 0, 0)]),
        text_block(rng, 64, [(16, 8, 17), (40, 0, 0)]),
        text_block(rng, 48, [(16, 8, 4), (20, 4, 0)]),
        text_block(rng, 120, [(40, 20, 10), (50, 0, 0)]),
        text_block(rng, 120, [(40, 20, 10), (70, 0, 0)]),
        text_block(rng, 34, [(20, 10, 5), (4, 0, 0)]),
        text_block(rng, 40, [(29, 4, 10), (7, 0, 0)]),
        compressible_block(rng, 300, beat_bytes={3: 3}),
        compressible_block(rng, 300, beat_bytes={5: 0}),
        compressible_block(rng, 300, beat_bytes={2: 12}),
        Block(overlong, greedy_sequences(overlong[:BLOCK_BYTES])),
        compressible_block(rng, 200, seq_last_late=True),
    ]


def violations():
    """Each bad block and the good block after it fill one turn, and lane 3 only gets good blocks."""
    rng = new_rng(1004)
    bad_blocks = violation_blocks(rng)
    frames = []
    dealt_sizes = []

    def lane_now():
        return deal(dealt_sizes + [BLOCK_BYTES])[-1]

    for index, bad in enumerate(bad_blocks):
        while lane_now() == NUM_LANES - 1:
            frames.append([compressible_block(rng, BLOCK_BYTES, frame_end_noise=True)])
            dealt_sizes.append(BLOCK_BYTES)
        good_size = BLOCK_BYTES - len(bad.raw) if len(bad.raw) < BLOCK_BYTES else BLOCK_BYTES
        good = compressible_block(rng, good_size, data_noise=index % 2 == 0)
        if index % 2:
            frames += [[bad], [good]]
        else:
            frames.append([bad, good])
        dealt_sizes += [len(bad.raw), good_size]

    frames.append([compressible_block(rng, 500)])

    # the model must flag exactly the bad blocks
    bad_ids = {id(block) for block in bad_blocks}
    expected = [id(block) in bad_ids for frame in frames for block in frame]
    if [block.error for block in run(frames).blocks] != expected:
        raise ValueError("the violations case flags other blocks than the bad ones")
    return frames, 0, 0


def short_frames():
    rng = new_rng(1005)
    frames = []
    for _ in range(8):
        matches = []
        position = 0
        while position + 2 <= BLOCK_BYTES - 12:
            matches.append((2, 4, rng.randint(1, position + 2)))
            position += 6
        frames.append([designed_block(rng, matches, BLOCK_BYTES), literal_block(rng.randbytes(4))])
    return frames, 0, 0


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


def after_reset():
    rng = new_rng(1008)
    return [split_frame(rng, 3 * BLOCK_BYTES + 12), split_frame(rng, 600)], 0x11, 0x0F1E2D3C


CASES = {
    "workload": workload,
    "incompressible": incompressible,
    "sizes": sizes,
    "violations": violations,
    "short_frames": short_frames,
    "config": config,
    "same_lane": same_lane,
    "after_reset": after_reset,
}


# vector files

def build(name):
    frames, config_value, dict_id = CASES[name]()
    result = run(frames, config_value, dict_id)
    for lane, streams in enumerate(result.lanes):
        if not streams.raw:
            raise ValueError(f"case {name} leaves lane {lane} without blocks")
    if name != "violations" and result.status:
        raise ValueError(f"case {name} breaks a sequence rule")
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
