import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dcmp_model as model  # noqa: E402
import gen_cases  # noqa: E402


def codes(block, dict_entries=model.DICT_ENTRIES):
    trace = []
    model.compress(block, dict_entries, trace)
    return trace


def codes_at(trace, index):
    return [(kind, value) for tuple_index, kind, value, _ in trace if tuple_index == index]


# CASES

def every_case():
    cases = []
    for name, maker in gen_cases.SETS.items():
        beats = maker(model.DICT_ENTRIES)
        for number, (block, frame_error) in enumerate(model.frame_packets(beats)):
            cases.append(pytest.param(block, id=f"{name}-{number}"))
    return cases


@pytest.mark.parametrize("block", every_case())
def test_round_trip(block):
    payload, bits = model.compress(block)
    assert len(payload) == (bits + 7) // 8
    assert model.decompress(payload) == block


@pytest.mark.parametrize("name", sorted(gen_cases.SETS))
def test_stream_parses(name):
    beats = gen_cases.SETS[name](model.DICT_ENTRIES)
    framed = model.frame_packets(beats)
    stream = model.output_stream(framed)
    parsed = model.split_stream(stream)
    assert len(parsed) == len(framed)
    for (fields, payload), (block, frame_error) in zip(parsed, framed):
        assert fields["frame_error"] == frame_error
        assert fields["reserved"] == 0 and fields["flags"] & 0xFC == 0
        assert fields["crc"] == model.crc32c(block)
        assert fields["raw"] == (fields["length"] == model.BLOCK_BYTES)
        if fields["raw"]:
            assert payload == block
            assert len(model.compress(block)[0]) > model.RAW_LIMIT_BYTES
        else:
            assert fields["length"] <= model.RAW_LIMIT_BYTES
            assert model.decompress(payload) == block


# CRC

def test_crc_check_value():
    assert model.crc32c(b"123456789") == 0xE3069283


def test_crc_of_zero_block_changes_with_one_bit():
    block = bytearray(model.BLOCK_BYTES)
    first = model.crc32c(block)
    block[4095] = 0x80
    assert model.crc32c(block) != first


# PHASED BINARY

@pytest.mark.parametrize("valid", range(1, 65))
def test_phased_binary_round_trip(valid):
    width, threshold = model.phased_parameters(valid)
    for location in range(valid):
        writer = model.BitWriter()
        model.write_location(writer, location, valid)
        expected = width if location < threshold else width + 1
        assert len(writer.bits) == expected
        reader = model.BitReader(writer.to_bytes())
        assert model.read_location(reader, valid) == location


def test_phased_binary_examples():
    assert model.phased_parameters(1) == (0, 1)
    assert model.phased_parameters(48) == (5, 16)
    writer = model.BitWriter()
    model.write_location(writer, 15, 48)
    model.write_location(writer, 16, 48)
    model.write_location(writer, 47, 48)
    assert writer.bits == [0, 1, 1, 1, 1] + [1, 0, 0, 0, 0, 0] + [1, 1, 1, 1, 1, 1]


# DICTIONARY

def test_dr1_third_tuple_is_full_match_at_location_1():
    block = gen_cases.pattern_block(1, [0, 1, 0])
    trace = codes(block)
    assert codes_at(trace, 0) == [("miss", None)]
    assert codes_at(trace, 1) == [("miss", None)]
    assert codes_at(trace, 2) == [("full", 1)]


def test_dr1_full_dictionary_then_first_is_match_at_last_location():
    depth = model.DICT_ENTRIES
    block = gen_cases.pattern_block(2, list(range(depth)) + [0])
    trace = codes(block)
    assert all(codes_at(trace, index) == [("miss", None)] for index in range(depth))
    assert codes_at(trace, depth) == [("full", depth - 1)]


def test_dr1_one_past_full_then_first_is_miss():
    depth = model.DICT_ENTRIES
    block = gen_cases.pattern_block(3, list(range(depth + 1)) + [0])
    trace = codes(block)
    assert codes_at(trace, depth + 1) == [("miss", None)]


def test_dictionary_depth_is_a_parameter():
    block = gen_cases.pattern_block(4, list(range(40)) + [0])
    assert codes_at(codes(block, 48), 40) == [("full", 39)]
    assert codes_at(codes(block, 32), 40) == [("miss", None)]
    payload, _ = model.compress(block, 32)
    assert model.decompress(payload, 32) == block


def test_dr2_first_tuple_of_each_block_is_a_miss():
    for name, maker in gen_cases.SETS.items():
        for block, _ in model.frame_packets(maker(model.DICT_ENTRIES)):
            trace = codes(block)
            assert trace[0][:2] == (0, "miss"), name


def test_dr2_block_after_a_block_with_the_same_tuples():
    previous = gen_cases.random_block(5)
    block = gen_cases.last_tuple_block(6, previous)
    assert codes_at(codes(block), 0) == [("miss", None)]
    assert codes_at(codes(gen_cases.zero_block()), 0) == [("miss", None)]


def test_partial_matches():
    a = bytes([1, 2, 3, 4])
    b = bytes([9, 9, 9, 9])
    three = bytes([1, 2, 3, 5])
    two = bytes([1, 2, 7, 8])
    block = a + b + three + two + bytes(model.BLOCK_BYTES - 16)
    trace = codes(block)
    assert codes_at(trace, 2) == [("three", 1)]
    assert codes_at(trace, 3) == [("two", 0)]


def test_entries_keep_distinct_prefixes():
    # A partial match overwrites the entry that it matched, so no two valid entries share bytes 0 and 1.
    dictionary = []
    block = gen_cases.partial_block(18)
    for index in range(model.TUPLES):
        value = block[4 * index:4 * index + 4]
        score, location = model.search(dictionary, value)
        model.update(dictionary, value, location if score else None, model.DICT_ENTRIES)
        prefixes = [entry[:2] for entry in dictionary]
        assert len(set(prefixes)) == len(prefixes)


# RUNS

def test_run_limit_and_end_of_block():
    trace = codes(bytes(model.BLOCK_BYTES))
    runs = [value for _, kind, value, _ in trace if kind == "run"]
    assert runs == [64] * 15 + [63]
    assert trace[-1][0] == model.TUPLES
    payload, bits = model.compress(bytes(model.BLOCK_BYTES))
    assert bits == 34 + 16 * 8 and len(payload) == 21


def test_longest_code_per_tuple_is_42_bits():
    longest = 0
    for maker in (lambda: gen_cases.repeated_block(7, 2), lambda: gen_cases.repeated_block(8, 3), lambda: gen_cases.partial_block(9),
                  lambda: gen_cases.runs_block(10), lambda: gen_cases.random_block(11)):
        per_tuple = {}
        for index, _, _, bits in codes(maker()):
            per_tuple[index] = per_tuple.get(index, 0) + bits
        longest = max(longest, max(per_tuple.values()))
    assert longest == 42


@pytest.mark.parametrize("times", [2, 3])
def test_dr5_repeated_values(times):
    block = gen_cases.repeated_block(12, times)
    payload, _ = model.compress(block)
    assert len(payload) <= model.RAW_LIMIT_BYTES
    assert model.decompress(payload) == block


# RAW CUTOFF

@pytest.mark.parametrize("target, raw", [(4031, False), (4032, False), (4033, True)])
def test_raw_cutoff(target, raw):
    block = gen_cases.sized_block(13, target, model.DICT_ENTRIES)
    assert len(model.compress(block)[0]) == target
    fields = model.parse_header(model.encode_block(block))
    assert fields["raw"] == raw
    assert fields["length"] == (model.BLOCK_BYTES if raw else target)


# FRAMING

def test_framing_pads_and_truncates():
    block = gen_cases.random_block(14)
    other = gen_cases.random_block(15)
    short = model.frame_packets(model.block_beats(block, 255))
    assert short == [(block[:255 * 16] + bytes(16), True)]
    long = model.frame_packets(model.block_beats(block, 257) + model.block_beats(other))
    assert long == [(block, True), (other, False)]
    exact = model.frame_packets(model.block_beats(block))
    assert exact == [(block, False)]


def test_header_layout():
    data = model.header(4096, True, True, 0x12345678)
    assert data == bytes([0x00, 0x10, 0x03, 0x00, 0x78, 0x56, 0x34, 0x12])


# DECODER STRICTNESS

def test_decoder_rejects_damaged_streams():
    block = gen_cases.partial_block(16)
    payload = bytearray(model.compress(block)[0])
    with pytest.raises(ValueError):
        model.decompress(bytes(payload[:-1]))
    damaged = 0
    rng = random.Random(17)
    for _ in range(50):
        trial = bytearray(payload)
        trial[rng.randrange(len(trial))] ^= 1 << rng.randrange(8)
        try:
            damaged += model.decompress(bytes(trial)) != block
        except ValueError:
            damaged += 1
    assert damaged == 50


# RATIO

def test_text_compression_ratio():
    blocks = [gen_cases.text_block(seed) for seed in range(100, 116)]
    stream = model.output_stream([(block, False) for block in blocks])
    ratio = len(blocks) * model.BLOCK_BYTES / len(stream)
    compressed = [len(model.compress(block)[0]) for block in blocks]
    code_ratio = len(blocks) * model.BLOCK_BYTES / sum(compressed)
    print(f"text workload: {ratio:.3f} with headers and raw cutoff, {code_ratio:.3f} for the code stream alone")
    assert code_ratio > 1.0
