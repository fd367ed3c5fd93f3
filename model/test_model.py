# Kumasi-TSQ reference model tests

import binascii
import random
import subprocess
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tsq_model as tsq

CASES = tsq.REPO / "tests" / "cases"
VECTOR_FILES = {
    "crc32_in.hex": 352, "crc32_out.hex": 32, "crc16_in.hex": 112,
    "crc16_out.hex": 16, "key_fields.hex": 512, "key_recipe0.hex": 256,
    "key_recipe1.hex": 256, "key_first.hex": 320, "key_second.hex": 320,
}
CHECK_STRING = b"123456789"


def reflect(value, width):
    return int(f"{value:0{width}b}"[::-1], 2)


# derive CRC-32/MPEG-2 from the reflected zlib CRC
def crc32_mpeg2_reference(data):
    mirrored = bytes(reflect(byte, 8) for byte in data)
    return reflect(zlib.crc32(mirrored) ^ 0xFFFFFFFF, 32)


def test_crc32_check_value():
    value = int.from_bytes(CHECK_STRING, "big")
    assert tsq.crc32(value, 8 * len(CHECK_STRING)) == 0x0376E6E7
    assert crc32_mpeg2_reference(CHECK_STRING) == 0x0376E6E7


def test_crc16_check_value():
    value = int.from_bytes(CHECK_STRING, "big")
    assert tsq.crc16(value, 8 * len(CHECK_STRING)) == 0x29B1
    assert binascii.crc_hqx(CHECK_STRING, 0xFFFF) == 0x29B1


@pytest.mark.parametrize("length", [1, 2, 14, 44])
def test_crcs_match_library_values(length):
    rng = random.Random(length)
    for _ in range(50):
        data = bytes(rng.randrange(256) for _ in range(length))
        value = int.from_bytes(data, "big")
        assert tsq.crc32(value, 8 * length) == crc32_mpeg2_reference(data)
        assert tsq.crc16(value, 8 * length) == binascii.crc_hqx(data, 0xFFFF)


def test_crc_of_all_zero_words():
    assert tsq.crc32(0, 352) == crc32_mpeg2_reference(bytes(44))
    assert tsq.crc16(0, 112) == binascii.crc_hqx(bytes(14), 0xFFFF)


def test_read_num_selectors(tmp_path):
    assert 16 <= tsq.read_num_selectors() <= 20
    package = tmp_path / "tsq_pkg.sv"
    package.write_text("package tsq_pkg;\n  parameter int NUM_SELECTORS = 16;\nendpackage\n")
    assert tsq.read_num_selectors(package) == 16
    package.write_text("package tsq_pkg;\nendpackage\n")
    with pytest.raises(ValueError):
        tsq.read_num_selectors(package)
    with pytest.raises(OSError):
        tsq.read_num_selectors(tmp_path / "missing.sv")


def counting_fields():
    return sum((0x1000 + number) << (16 * number) for number in range(tsq.NUM_FIELDS))


def test_first_key_selects_fields_in_order():
    recipe = tsq.KeyRecipe([(unit + 3) % 32 for unit in range(20)], 3, 5).encode()
    key = tsq.first_key(counting_fields(), recipe, 20)
    assert key >> 272 == 0x1003_1004_1005
    assert key & tsq.mask(272) == 0


def test_first_key_is_cut_to_num_selectors():
    recipe = tsq.KeyRecipe([31] * 20, 20, 0).encode()
    fields = counting_fields()
    assert tsq.first_key(fields, recipe, 20) == int("101f" * 20, 16)
    assert tsq.first_key(fields, recipe, 16) == int("101f" * 16 + "0000" * 4, 16)
    empty = tsq.KeyRecipe([31] * 20, 0, 0).encode()
    assert tsq.first_key(fields, empty, 20) == 0


def test_recipe_rows_keep_reserved_bits_zero():
    key_row = tsq.KeyRecipe([31] * 20, 20, 15).encode()
    retained_row = tsq.RetainedRecipe([31] * 16, True, 15, 20).encode()
    assert key_row >> 109 == 0
    assert retained_row >> 90 == 0
    assert tsq.KeyRecipe.decode(key_row) == tsq.KeyRecipe([31] * 20, 20, 15)
    assert tsq.RetainedRecipe.decode(retained_row) == tsq.RetainedRecipe([31] * 16, True, 15, 20)


def test_second_key_layout():
    recipe = tsq.RetainedRecipe(list(range(16)), True, 2, 19).encode()
    key = tsq.second_key(counting_fields(), recipe, 0x7FFFFF)
    assert tsq.bits(key, 319, 288) == 0x7FFFFF
    assert tsq.bits(key, 287, 272) == 0x1000
    assert tsq.bits(key, 47, 32) == 0x100F
    assert tsq.bits(key, 31, 0) == 0


def test_request_word_fields_and_crc():
    request = tsq.Request(tsq.REQ_SECOND, 0xA5, 0xC, 0x2B, 0x9, 20, (1 << 320) - 1)
    word = request.encode()
    assert tsq.bits(word, 383, 380) == 2
    assert tsq.bits(word, 379, 372) == 0xA5
    assert tsq.bits(word, 371, 368) == 0xC
    assert tsq.bits(word, 367, 362) == 0x2B
    assert tsq.bits(word, 361, 358) == 0x9
    assert tsq.bits(word, 357, 353) == 20
    assert tsq.bits(word, 352, 352) == 0
    header = tsq.bits(word, 383, 32).to_bytes(44, "big")
    assert tsq.bits(word, 31, 0) == crc32_mpeg2_reference(header)
    assert tsq.Request.decode(word) == (request, True)
    assert tsq.Request.decode(word ^ (1 << 200))[1] is False


def test_response_word_fields_and_crc():
    response = tsq.Response(tsq.RSP_RESULT, 0x3C, 0x7, 0b1010, [1, 2, 3, 0x7FFFFF])
    word = response.encode()
    assert tsq.bits(word, 111, 108) == 0b1010
    assert tsq.bits(word, 107, 85) == 1
    assert tsq.bits(word, 38, 16) == 0x7FFFFF
    header = tsq.bits(word, 127, 16).to_bytes(14, "big")
    assert tsq.bits(word, 15, 0) == binascii.crc_hqx(header, 0xFFFF)
    assert tsq.Response.decode(word) == (response, True)
    assert tsq.Response.decode(response.encode(corrupt_crc=True))[1] is False
    assert response.hits() == [0, (1 << 23) | 2, 0, (1 << 23) | 0x7FFFFF]
    assert response.lowest_hit_index() == 2


def test_result_word():
    first = tsq.Response(tsq.RSP_RESULT, 1, 1, 0b0001, [0x11, 0x22, 0x33, 0x44])
    second = tsq.Response(tsq.RSP_RESULT, 1, 2, 0b1000, [0x55, 0x66, 0x77, 0x88])
    chained = 1 << tsq.ST_CHAINED
    word = tsq.result_word(0xABCDEF, chained, first, second)
    result = tsq.decode_result(word)
    assert result["packet_id"] == 0xABCDEF
    assert result["status"] == chained
    assert result["first"] == [(1 << 23) | 0x11, 0, 0, 0]
    assert result["second"] == [0, 0, 0, (1 << 23) | 0x88]

    abandoned = tsq.result_word(1, 1 << tsq.ST_FIRST_ABANDONED, first, second)
    assert tsq.bits(abandoned, 191, 0) == 0
    second_abandoned = tsq.result_word(1, chained | 1 << tsq.ST_SECOND_ABANDONED, first, second)
    assert tsq.bits(second_abandoned, 95, 0) == 0
    assert tsq.bits(second_abandoned, 191, 96) != 0


def answer(tag, generation, kind=tsq.RSP_RESULT, hit_mask=0b0001, bad=False):
    return tsq.Response(kind, tag.tag, generation, hit_mask, [7, 0, 0, 0]).encode(bad)


def test_tag_first_and_second_search():
    tag = tsq.TagModel(tag=4, timeout=2, drain_limit=4, generation=15)
    assert tag.allocate(packet_id=9, dependent=True) == 0
    stage, generation = tag.send()
    assert (stage, generation) == (tsq.REQ_FIRST, 0)
    assert tag.response(answer(tag, 0)) == "chained"
    assert tag.generation == 1
    assert tag.response(answer(tag, 0)) == "stale"
    tag.send()
    assert tag.response(answer(tag, 1)) == "completed"
    assert tag.state == tsq.TagModel.FREE
    result = tsq.decode_result(tag.results[0])
    assert result["status"] == 1 << tsq.ST_CHAINED
    assert result["first"][0] == (1 << 23) | 7


def test_tag_stale_and_bad_answers():
    tag = tsq.TagModel(tag=1, timeout=2, drain_limit=4)
    tag.allocate(packet_id=1, dependent=False)
    assert tag.response(answer(tag, 1)) == "stale"
    tag.send()
    assert tag.response(answer(tag, 1, bad=True)) == "bad_crc"
    assert tag.response(answer(tag, 2)) == "stale"
    assert tag.response(tsq.Response(3, 1, 1).encode()) == "stale"
    assert (tag.stale, tag.bad_crc) == (3, 1)
    assert tag.response(answer(tag, 1, hit_mask=0)) == "completed"


def test_tag_request_crc_error_resends_with_new_generation():
    tag = tsq.TagModel(tag=2, timeout=2, drain_limit=4)
    tag.allocate(packet_id=3, dependent=False)
    tag.send()
    assert tag.response(answer(tag, 1, kind=tsq.RSP_REQ_CRC_ERROR)) == "resend"
    assert tag.generation == 2 and tag.resends == 1
    assert tag.response(answer(tag, 2)) == "stale"
    tag.send()
    assert tag.response(answer(tag, 2)) == "completed"
    assert tag.state == tsq.TagModel.FREE


def test_tag_abandons_after_four_sends_and_holds_the_tag():
    tag = tsq.TagModel(tag=0, timeout=2, drain_limit=3)
    tag.allocate(packet_id=5, dependent=True)
    for send in range(tsq.MAX_SENDS):
        tag.send()
        tag.tick(2)
    assert tag.abandoned == 1 and tag.resends == 3
    assert tag.state == tsq.TagModel.HELD
    assert tsq.decode_result(tag.results[0])["status"] == 1 << tsq.ST_FIRST_ABANDONED
    assert tag.response(answer(tag, 4)) == "stale"
    tag.tick(1)
    assert tag.state == tsq.TagModel.HELD
    tag.tick(1)
    assert tag.state == tsq.TagModel.FREE
    assert tag.allocate(packet_id=6, dependent=False) == 5


def test_tag_link_reset_holds_age():
    tag = tsq.TagModel(tag=0, timeout=2, drain_limit=4)
    tag.allocate(packet_id=1, dependent=False)
    tag.send()
    tag.tick(1)
    tag.link_down = True
    tag.tick(10)
    assert tag.response(answer(tag, 1)) == "ignored"
    assert tag.sends == 1 and tag.waiting
    tag.link_down = False
    tag.tick(1)
    assert tag.queued and tag.sends == 2


def test_tag_reset_clears_generation_and_drains():
    tag = tsq.TagModel(tag=0, timeout=2, drain_limit=4)
    tag.allocate(packet_id=1, dependent=False)
    tag.send()
    tag.reset()
    assert tag.generation == 0 and tag.state == tsq.TagModel.FREE
    assert tag.response(answer(tag, 1)) == "drained"
    assert tag.stale == 0
    with pytest.raises(RuntimeError):
        tag.allocate(packet_id=2, dependent=False)
    tag.tick(tsq.RESET_DRAIN_TICKS)
    assert tag.allocate(packet_id=2, dependent=False) == 1


def test_ring_frames():
    command = tsq.ring_command(tsq.RING_WRITE, 2, 0x5A, 0x0002, 0x1122334455667788)
    words = command.encode()
    assert words == [0x125A, 0x0002, 0x1122, 0x3344, 0x5566, 0x7788]
    assert tsq.RingFrame.decode(words) == command
    assert tsq.ring_forward(command).hop == 1
    assert tsq.ring_forward(tsq.ring_command(tsq.RING_READ, 0, 1)) is None
    passing = tsq.ring_command(tsq.RING_POLL, tsq.RING_HOP_PASS, 3)
    assert tsq.ring_forward(passing) == passing
    reply = tsq.ring_reply(0x5A, 1)
    assert tsq.ring_forward(reply) == reply
    assert reply.encode()[:2] == [0x8F5A, 0x0001]
    assert tsq.RingFrame.decode(reply.encode()).reply_status == 1


def test_vector_files_are_readmemh_clean():
    for name, width in VECTOR_FILES.items():
        lines = (CASES / name).read_text().splitlines()
        assert lines[0] == "// generated by model/gen_vectors.py", name
        entries = lines[1:]
        assert len(entries) == 16, name
        for entry in entries:
            assert len(entry) == (width + 3) // 4, name
            int(entry, 16)


def test_vectors_are_reproducible(tmp_path):
    subprocess.run([sys.executable, str(Path(__file__).parent / "gen_vectors.py"),
                    "--out", str(tmp_path)], check=True)
    for name in VECTOR_FILES:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_vectors_agree_with_the_model():
    def load(name):
        return [int(line, 16) for line in (CASES / name).read_text().splitlines()[1:]]
    num_selectors = tsq.read_num_selectors()
    for crc_in, crc_out in zip(load("crc32_in.hex"), load("crc32_out.hex")):
        assert crc32_mpeg2_reference(crc_in.to_bytes(44, "big")) == crc_out
    for crc_in, crc_out in zip(load("crc16_in.hex"), load("crc16_out.hex")):
        assert binascii.crc_hqx(crc_in.to_bytes(14, "big"), 0xFFFF) == crc_out
    rows = zip(load("key_fields.hex"), load("key_recipe0.hex"), load("key_recipe1.hex"),
               load("key_first.hex"), load("key_second.hex"))
    for fields, recipe0, recipe1, first, second in rows:
        assert tsq.first_key(fields, recipe0, num_selectors) == first
        assert tsq.second_key(fields, recipe1, 0) == second
        assert tsq.bits(second, 319, 288) == 0
