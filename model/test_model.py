"""Checks the reference model against the lz4 and xxhash packages, and the case folders against the generator."""

import dataclasses
import random

import lz4.block
import lz4.frame
import pytest
import xxhash

import gen_cases
from lfa_model import (Block, beat_count, deal, frame_header, lane_blocks, raw_beats, run, sequence_error,
                       sequence_items, turn_bytes, xxh32)
from lfa_seqgen import greedy_sequences, make_data, new_rng

CASE_NAMES = list(gen_cases.CASES)


@pytest.fixture(scope="module")
def built_cases():
    return {name: gen_cases.build(name) for name in CASE_NAMES}


# decode check

def egress_frames(words):
    frames = []
    current = bytearray()
    for word in words:
        assert 1 <= word.count <= 32
        assert word.data >> 8 * word.count == 0, "bytes above the count are not zero"
        assert word.last or word.count == 32, "a short word that does not end its frame"
        current += word.data.to_bytes(32, "little")[:word.count]
        if word.last:
            frames.append(bytes(current))
            current = bytearray()
    assert not current, "egress ends inside a frame"
    return frames


def check_frame(frame, blocks, config, dict_id):
    """Decodes one frame and compares it with the raw bytes of its blocks."""
    dict_enable = config & 1
    descriptor = bytes([0x70 | dict_enable, 0x40 | (config >> 4 & 3) << 4])
    if dict_enable:
        descriptor += dict_id.to_bytes(4, "little")
    header_length = 4 + len(descriptor) + 1
    assert frame[:4] == bytes.fromhex("04224d18")
    assert frame[4:header_length - 1] == descriptor
    assert frame[header_length - 1] == xxhash.xxh32_intdigest(descriptor) >> 8 & 0xFF, "header checksum"

    # whole frame through the lz4 package
    content, used = lz4.frame.decompress(frame, return_bytes_read=True)
    assert used == len(frame)
    assert content == b"".join(blocks)

    # block by block
    position = header_length
    for raw in blocks:
        size_word = int.from_bytes(frame[position:position + 4], "little")
        size = size_word & 0x7FFFFFFF
        data = frame[position + 4:position + 4 + size]
        checksum = int.from_bytes(frame[position + 4 + size:position + 8 + size], "little")
        assert 1 <= size <= 4096
        assert checksum == xxhash.xxh32_intdigest(data), "block checksum"
        if size_word >> 31:
            assert data == raw
        else:
            assert size < len(raw), "an encoded block that does not shrink"
            assert lz4.block.decompress(data, uncompressed_size=len(raw)) == raw
        position += size + 8
    assert frame[position:] == bytes(4), "end mark"


def kept_bytes(block):
    # what the lane keeps from the matcher's beats, which differs from block.raw only for beat faults
    kept = b"".join(beat.data.to_bytes(8, "little")[:beat_count(beat)] for beat in raw_beats(block, 0))
    return kept[:4096]


def check_case(frames, result):
    decoded = egress_frames(result.egress)
    assert len(decoded) == len(frames)
    for frame, blocks in zip(decoded, frames):
        check_frame(frame, [kept_bytes(block) for block in blocks], result.config, result.dict_id)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_decodes(built_cases, name):
    frames, result = built_cases[name]
    check_case(frames, result)


def test_flipped_checksum_fails(built_cases):
    frames, result = built_cases["sizes"]
    words = list(result.egress)

    # first frame: 7 header bytes, size word, one data byte, then the checksum
    word = words[0]
    words[0] = dataclasses.replace(word, data=word.data ^ 1 << 8 * 12)
    with pytest.raises((AssertionError, RuntimeError)):
        check_case(frames, dataclasses.replace(result, egress=words))


# case folders

def folder_differences(folder, files):
    differences = []
    on_disk = {path.name for path in folder.glob("*")} if folder.is_dir() else set()
    for name in sorted(on_disk | set(files)):
        if name not in files:
            differences.append(f"{name}: not written by the generator")
        elif name not in on_disk:
            differences.append(f"{name}: missing")
        elif (folder / name).read_text() != files[name]:
            differences.append(f"{name}: differs")
    return differences


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_folder_matches_generator(built_cases, name):
    _, result = built_cases[name]
    differences = folder_differences(gen_cases.CASES_DIR / name, gen_cases.case_files(result))
    assert not differences, f"run python3 model/gen_cases.py: {differences}"


def test_folder_compare_sees_change(tmp_path, built_cases):
    _, result = built_cases["after_reset"]
    files = gen_cases.case_files(result)
    gen_cases.write_cases(tmp_path, ["after_reset"])
    folder = tmp_path / "after_reset"
    assert folder_differences(folder, files) == []

    text = (folder / "meta.hex").read_text()
    (folder / "meta.hex").write_text("1" + text[1:])
    assert folder_differences(folder, files) == ["meta.hex: differs"]


# steady-rate cases

# raw bytes and sequences of every whole turn
STEADY_TURNS = {"short_frames": (4100, 683), "frames_600": (4200, 693), "frames_800": (4800, 798)}


def dealt_turns(blocks):
    turns = []
    turn_size = 0
    for block in blocks:
        if turn_size == 0:
            turns.append([])
        turns[-1].append(block)
        turn_size += turn_bytes(block)
        if turn_size >= 4096:
            turn_size = 0
    return turns


@pytest.mark.parametrize("name", list(STEADY_TURNS))
def test_steady_case_turns(built_cases, name):
    frames, _ = built_cases[name]
    blocks = gen_cases.flat_blocks(frames)
    for block in blocks:
        *matches, last = block.sequences
        assert last[1] == 0
        if matches:
            assert matches[0] == (1, 5, 1)
            assert all(0 <= literals <= 2 and literals + match == 6 and offset <= 64
                       for literals, match, offset in matches)

    # short_frames opens with a long block alone and ends with a short one, the others end on lane 3
    turns = dealt_turns(blocks)
    if name == "short_frames":
        turns = turns[1:-1]
    else:
        assert len(turns) % 4 == 0
    shapes = {(sum(len(block.raw) for block in turn), sum(len(block.sequences) for block in turn)) for turn in turns}
    assert shapes == {STEADY_TURNS[name]}


# model units

def test_xxh32_matches_package():
    rng = random.Random(7)
    for length in list(range(40)) + [255, 256, 4095, 4096]:
        data = rng.randbytes(length)
        assert xxh32(data) == xxhash.xxh32_intdigest(data)
        assert xxh32(data, 0x12345678) == xxhash.xxh32_intdigest(data, seed=0x12345678)


def test_headers():
    assert frame_header() == bytes.fromhex("04224d187040ad")
    descriptor = bytes.fromhex("7170d4c3b2a1")
    expected = bytes.fromhex("04224d18") + descriptor + bytes([xxhash.xxh32_intdigest(descriptor) >> 8 & 0xFF])
    assert frame_header(0x31, 0xA1B2C3D4) == expected


@pytest.mark.parametrize("seed", range(6))
def test_greedy_sequences_are_legal(seed):
    rng = new_rng(seed)
    size = [1, 12, 13, 100, 4095, 4096][seed]
    raw = make_data(rng, size, text=1.0, runs=0.2, noise=0.2, repeats=0.5)
    sequences = greedy_sequences(raw)
    assert not sequence_error(size, sequences)
    [stored] = lane_blocks(0, raw_beats(Block(raw, sequences), 1), sequence_items(Block(raw, sequences)))
    assert not stored.error
    if stored.encoded:
        assert lz4.block.decompress(stored.encoded, uncompressed_size=size) == raw


@pytest.mark.parametrize("size, sequences, error", [
    (20, [(4, 3, 2), (13, 0, 0)], True),
    (64, [(10, 8, 5), (6, 0, 0), (40, 0, 0)], True),
    (64, [(16, 8, 0), (40, 0, 0)], True),
    (64, [(16, 8, 17), (40, 0, 0)], True),
    (64, [(16, 8, 16), (40, 0, 0)], False),
    (48, [(16, 8, 4), (20, 4, 0)], True),
    (120, [(40, 20, 10), (50, 0, 0)], True),
    (120, [(40, 20, 10), (70, 0, 0)], True),
    (34, [(20, 10, 5), (4, 0, 0)], True),
    (34, [(20, 9, 5), (5, 0, 0)], False),
    (40, [(29, 4, 10), (7, 0, 0)], True),
    (40, [(28, 4, 10), (8, 0, 0)], False),
    (4, [(4, 0, 0)], False),
    (4, [(4, 0, 9)], False),
])
def test_sequence_rules(size, sequences, error):
    assert sequence_error(size, sequences) == error


def test_raw_when_encoding_does_not_shrink():
    tie = Block(b"abcdabcd01234567", [(4, 4, 4), (8, 0, 0)])
    shrink = Block(b"abcdabcda0123456" + b"7", [(4, 5, 4), (8, 0, 0)])
    for block, stored_raw in ((tie, True), (shrink, False)):
        [stored] = lane_blocks(0, raw_beats(block, 1), sequence_items(block))
        assert len(stored.encoded) == 16
        assert stored.stored_raw == stored_raw


def test_beat_faults_keep_the_bytes():
    # a short beat before raw_last still gives the lane 8 bytes, fill included
    raw = bytes(range(40))
    sequences = [(40, 0, 0)]
    cases = [({"beat_bytes": {1: 3}}, 45), ({"beat_bytes": {1: 0}}, 48), ({"beat_bytes": {1: 12}}, 40),
             ({"seq_last_late": True}, 40)]
    for faults, kept_length in cases:
        block = Block(raw, sequences, faults)
        [stored] = lane_blocks(0, raw_beats(block, 1), sequence_items(block))
        assert stored.error and stored.stored_raw and stored.stored == kept_bytes(block)
        assert len(stored.stored) == kept_length


def test_overlong_block_is_cut():
    raw = bytes(range(256)) * 17
    block = Block(raw, [(4096, 0, 0)])
    [stored] = lane_blocks(0, raw_beats(block, 1), sequence_items(block))
    assert stored.error and stored.stored == raw[:4096]


def test_dealing_turns():
    assert deal([4096, 404] * 4) == [0, 1, 1, 2, 2, 3, 3, 0]
    assert deal([1, 1, 4096, 1]) == [0, 0, 0, 1]


def test_short_beats_count_eight_bytes_in_a_turn():
    # 513 beats of 4 bytes: the lane keeps 8 a beat and closes the block at 4096, so the turn moves on
    raw = bytes(range(256)) * 9
    faults = {"beat_bytes": {index: 4 for index in range(513)}}
    short = Block(raw[:2056], [(2056, 0, 0)], faults)
    assert turn_bytes(short) == 4096
    follower = Block(bytes(2100), [(2100, 0, 0)])
    frames = [[short, follower]] + [[Block(bytes(range(200)), [(200, 0, 0)])] for _ in range(3)]
    result = run(frames)
    assert result.lanes[0].blocks[0].error
    assert [len(streams.blocks) for streams in result.lanes] == [1, 4, 0, 0]
