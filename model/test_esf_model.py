"""Reference model checks."""

import os
import random
import sys

import pytest
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import esf_model as m
import gen_vectors

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def unhex(text):
    return bytes.fromhex(text)


def random_segment(rng):
    return [rng.randbytes(16) for _ in range(m.SEGMENT_BLOCKS)]


# known answers typed in from FIPS-197, appendix C.1

def test_aes_fips197():
    key, plaintext, ciphertext = (unhex(x) for x in gen_vectors.FIPS197_C1)
    assert m.aes_encrypt(key, plaintext) == ciphertext


# known answers typed in from "The Galois/Counter Mode of Operation (GCM)", appendix B

def test_gcm_test_case_1():
    key = bytes(16)
    h = m.aes_encrypt(key, bytes(16))
    assert h == unhex("66e94bd4ef8a2c3b884cfa59ca342b2e")
    mask = m.aes_encrypt(key, m.make_j0(bytes(12)))
    s = m.ghash(h, [m.length_block(0, 0)])
    assert m.xor_blocks(s, mask) == unhex("58e2fccefa7e3061367f1d57a4e7455a")


def test_gcm_test_case_2():
    key = bytes(16)
    iv = bytes(12)
    h = m.aes_encrypt(key, bytes(16))
    ciphertext = m.xor_blocks(bytes(16), m.aes_encrypt(key, m.counter_block(iv, 0)))
    assert ciphertext == unhex("0388dace60b6a392f328c2b971b2fe78")
    s = m.ghash(h, [ciphertext, m.length_block(0, 16)])
    assert s == unhex("f38cbb1ad69223dcc3457ae5b6b0f885")
    assert m.xor_blocks(s, m.aes_encrypt(key, m.make_j0(iv))) == unhex("ab6e47d42cec13bdf53a67b21257bddf")


def test_gcm_test_case_4():
    case = gen_vectors.GCM_TEST_CASE_4
    key, iv, aad, plaintext = (unhex(case[k]) for k in ("key", "iv", "aad", "plaintext"))
    h = m.aes_encrypt(key, bytes(16))
    assert h == unhex("b83b533708bf535d0aa6e52980d53b78")
    mask = m.aes_encrypt(key, m.make_j0(iv))
    assert mask == unhex("3247184b3c4f69a44dbcd22887bbb418")
    stream = b"".join(m.aes_encrypt(key, m.counter_block(iv, i)) for i in range(4))
    ciphertext = m.xor_blocks(plaintext, stream)
    assert ciphertext == unhex(
        "42831ec2217774244b7221b784d0d49c"
        "e3aa212f2c02a4e035c17e2329aca12e"
        "21d514b25466931c7d8f6a5aac84aa05"
        "1ba30b396a0aac973d58e091"
    )
    blocks = m.pad_blocks(aad) + m.pad_blocks(ciphertext) + [m.length_block(len(aad), len(ciphertext))]
    s = m.ghash(h, blocks)
    assert s == unhex("698e57f70e6ecc7fd9463b7260a9ae5f")
    assert m.xor_blocks(s, mask) == unhex("5bc94fbc3221a5db94fae95ae7121a47")
    assert m.ghash_by_powers(m.key_powers(h, len(blocks)), blocks) == s


# bit order and field

def polynomial_multiply(a_word, b_word):
    """Multiply two bus words as polynomials, using only the bus bit map of the specification."""
    a = [(a_word >> m.bus_bit_of_coefficient(p)) & 1 for p in range(128)]
    b = [(b_word >> m.bus_bit_of_coefficient(p)) & 1 for p in range(128)]
    product = [0] * 255
    for i in range(128):
        if a[i]:
            for j in range(128):
                product[i + j] ^= b[j]
    for degree in range(254, 127, -1):
        if product[degree]:
            product[degree] = 0
            for low in (7, 2, 1, 0):
                product[degree - 128 + low] ^= 1
    word = 0
    for p in range(128):
        word |= product[p] << m.bus_bit_of_coefficient(p)
    return word


def test_multiply_matches_polynomial_bit_order():
    rng = random.Random(1)
    for _ in range(20):
        x = rng.randbytes(16)
        y = rng.randbytes(16)
        expected = polynomial_multiply(m.bus_word(x), m.bus_word(y))
        assert m.bus_word(m.gf_multiply(x, y)) == expected


def test_one_and_reduction():
    one = bytes([0x80]) + bytes(15)
    x = bytes([0x40]) + bytes(15)
    x127 = bytes(15) + bytes([0x01])
    assert m.bus_word(one) == 0x80
    assert m.gf_multiply(one, x127) == x127
    # x * x^127 = x^128 = x^7 + x^2 + x + 1
    assert m.gf_multiply(x, x127) == bytes([0xE1]) + bytes(15)


# segment against AES-GCM

def test_segment_tag_matches_aesgcm():
    rng = random.Random(2)
    for _ in range(6):
        key = rng.randbytes(16)
        epoch = rng.getrandbits(32)
        channel = rng.getrandbits(3)
        seg = rng.getrandbits(25)
        version = rng.getrandbits(32)
        plaintext = random_segment(rng)
        result = m.encrypt_segment(key, epoch, channel, seg, version, plaintext)
        sealed = AESGCM(key).encrypt(result.iv, b"".join(plaintext), result.a)
        assert sealed[:-16] == b"".join(result.ciphertext)
        assert sealed[-16:] == result.tag
        powers = m.key_powers(result.h)
        blocks = [result.a] + result.ciphertext + [m.L_BLOCK]
        assert len(blocks) == m.POWER_COUNT
        assert m.ghash_by_powers(powers, blocks) == result.s


def test_iv_layout():
    iv = m.make_iv(0x01020304, 5, 0x1ABCDEF, 0xA0B0C0D0)
    assert iv.hex() == "01020304" + "%08x" % ((5 << 25) | 0x1ABCDEF) + "a0b0c0d0"
    assert m.make_j0(iv)[12:] == bytes([0, 0, 0, 1])
    assert m.counter_block(iv, 0)[12:] == bytes([0, 0, 0, 2])
    assert m.counter_block(iv, 127)[12:] == bytes([0, 0, 0, 129])
    assert m.a_block(iv) == iv + bytes(4)
    assert m.L_BLOCK.hex() == "0000000000000080" + "0000000000004000"


def test_decrypt_rejects_changed_bit():
    rng = random.Random(3)
    key = rng.randbytes(16)
    result = m.encrypt_segment(key, 1, 2, 3, 4, random_segment(rng))
    assert m.decrypt_segment(key, 1, 2, 3, 4, result.ciphertext, result.tag) == result.plaintext
    changed = list(result.ciphertext)
    changed[77] = m.xor_blocks(changed[77], bytes([0, 0, 4]) + bytes(13))
    assert m.decrypt_segment(key, 1, 2, 3, 4, changed, result.tag) is None
    assert m.decrypt_segment(key, 1, 2, 3, 5, result.ciphertext, result.tag) is None


# block behaviour

def started(seg_base=0x1_0000_0000, tag_base=0x2_0000_0000, ctr_base=0x3_0000_0000):
    return m.start(bytes(range(16)), epoch=7, channel=2, seg_base=seg_base, tag_base=tag_base, ctr_base=ctr_base)


def test_spill_refill_and_memory_image():
    rng = random.Random(4)
    model = started(seg_base=0xFF_FFFF_F800, tag_base=0x10_0000_0000, ctr_base=0x20_0000_0000)
    plaintext = random_segment(rng)
    assert model.spill(5, plaintext) == (m.ERR_OK, 1)
    assert model.spill(5, plaintext) == (m.ERR_OK, 2)

    # segment 5 wraps past 2^40
    first = m.segment_address(model.seg_base, 5)
    assert first == (0xFF_FFFF_F800 + 5 * 2048) & m.ADDRESS_MASK
    expected = m.encrypt_segment(model.engine_key, 7, 2, 5, 2, plaintext)
    assert model.memory.read(first) == expected.ciphertext[0]
    assert model.memory.read(model.tag_base + 5 * 16) == expected.tag

    result = model.refill(5)
    assert not result.poison
    assert result.blocks == plaintext
    assert result.reads == 1
    assert result.version == 2


def test_counter_write_back_on_eviction():
    model = started(ctr_base=0x4000)
    packet = [bytes(16)] * m.SEGMENT_BLOCKS

    # lines 0, 256, 512 share set 0
    for seg in (0, 1024, 2048):
        assert model.spill(seg, packet)[0] == m.ERR_OK
    assert m.line_counters(model.memory.read(0x4000))[0] == 1
    assert model.stored_version(0) == 1
    assert model.spill(0, packet) == (m.ERR_OK, 2)
    assert model.spill(1, packet) == (m.ERR_OK, 1)


def test_wrap_refused_and_frame_not_committed():
    model = started()
    packet = [bytes(16)] * m.SEGMENT_BLOCKS
    model.memory.write(m.counter_address(model.ctr_base, 9), m.line_of_counters([0, m.VERSION_MAX - 1, 0, 0]))
    assert model.spill(9, packet) == (m.ERR_OK, m.VERSION_MAX)
    assert model.spill(9, packet) == (m.ERR_WRAP, None)
    assert model.err_status & m.ERR_STATUS_WRAP
    assert model.err_seg == 9

    before = dict(model.memory.words)
    assert model.spill(12, packet[:127]) == (m.ERR_FRAME, None)
    assert model.spill(12, packet + [bytes(16)]) == (m.ERR_FRAME, None)
    assert model.memory.words == before
    assert model.stored_version(12) == 0
    assert model.spill(12, packet) == (m.ERR_OK, 1)


def test_replay_then_release_and_poison():
    rng = random.Random(5)
    model = started()
    plaintext = random_segment(rng)
    model.spill(33, plaintext)

    def bad_tag_twice(attempt, blocks, tag):
        if attempt < 2:
            return blocks, m.xor_blocks(tag, bytes([1]) + bytes(15))
        return blocks, tag

    result = model.refill(33, bad_tag_twice)
    assert not result.poison
    assert result.reads == 3
    assert result.blocks == plaintext

    model.apb_write(m.REG_REPLAY_MAX, 1)
    result = model.refill(33, bad_tag_twice)
    assert result.poison
    assert result.reads == 2
    assert result.blocks == [bytes(16)] * m.SEGMENT_BLOCKS
    assert model.err_status & m.ERR_STATUS_POISON
    assert model.err_seg == 33


def test_key_change_sequence():
    rng = random.Random(6)
    model = started()
    plaintext = random_segment(rng)
    model.spill(4, plaintext)

    # shadows take effect only at KEY_LOAD
    model.apb_write(m.REG_KEY_EPOCH, 8)
    assert model.epoch == 7
    assert model.apb_read(m.REG_KEY_EPOCH) == (8, False)
    model.apb_write(m.REG_CTRL, m.CTRL_KEY_LOAD)
    assert model.err_status & m.ERR_STATUS_CMD
    assert model.epoch == 7

    # KEY_LOAD drops the dirty counter line without write-back
    model.apb_write(m.REG_CTRL, m.CTRL_DRAIN)
    assert model.spill(4, plaintext) is None
    model.engine_key = bytes(16)
    model.apb_write(m.REG_CTRL, m.CTRL_KEY_LOAD)
    assert model.epoch == 8
    assert model.key_valid and not model.draining
    assert model.h == m.aes_encrypt(bytes(16), bytes(16))
    assert model.stored_version(4) == 0
    assert model.spill(4, plaintext) == (m.ERR_OK, 1)


def test_flush_writes_back():
    model = started()
    model.spill(4, [bytes(16)] * m.SEGMENT_BLOCKS)
    model.apb_write(m.REG_CTRL, m.CTRL_DRAIN | m.CTRL_FLUSH)
    assert m.line_counters(model.memory.read(model.ctr_base + 16))[0] == 1
    model.apb_write(m.REG_CTRL, m.CTRL_KEY_LOAD)
    assert model.stored_version(4) == 1


def test_counter_errors_block_spills():
    model = started()
    packet = [bytes(16)] * m.SEGMENT_BLOCKS

    # fill error poisons the waiting refill without a read
    model.cache.fill_errors.add(10 >> 2)
    result = model.refill(10)
    assert result.poison and result.reads == 0
    assert model.spill_blocked
    assert model.err_status & m.ERR_STATUS_CTR_FILL
    assert model.spill(20, packet) == (m.ERR_AXI, None)

    # write-back error keeps memory at the old value
    model.apb_write(m.REG_CTRL, m.CTRL_DRAIN | m.CTRL_KEY_LOAD)
    assert not model.spill_blocked
    model.spill(0, packet)
    model.cache.evict_errors.add(0)
    model.spill(1024, packet)
    model.spill(2048, packet)
    assert model.err_status & m.ERR_STATUS_CTR_WB
    assert model.spill_blocked
    assert m.line_counters(model.memory.read(model.ctr_base))[0] == 0


def test_commit_fill_error_ends_spill_with_axi():
    model = started()
    packet = [bytes(16)] * m.SEGMENT_BLOCKS
    assert model.spill(0, packet) == (m.ERR_OK, 1)

    # two other lines of set 0 evict line 0 between the counter read and the commit
    def evict():
        model.refill(1024)
        model.refill(2048)

    model.cache.fill_errors.add(0)
    assert model.spill(0, packet, meanwhile=evict) == (m.ERR_AXI, 2)
    assert model.err_status & m.ERR_STATUS_CTR_FILL
    assert model.err_status & m.ERR_STATUS_SPILL_AXI
    assert model.spill_blocked
    assert model.stored_version(0) == 1
    assert model.refill(0).poison
    assert model.spill(4, packet) == (m.ERR_AXI, None)


def test_registers():
    model = m.EsfModel()
    assert model.apb_read(m.REG_ID) == (0x4553_4601, False)
    assert model.apb_read(m.REG_REPLAY_MAX) == (3, False)
    assert model.apb_read(0x038) == (0, True)
    assert model.apb_write(0x038, 1) is True
    model.apb_write(m.REG_SEG_BASE_LO, 0xFFFF_FFFF)
    assert model.apb_read(m.REG_SEG_BASE_LO)[0] == 0xFFFF_F800
    model.apb_write(m.REG_KEY_EPOCH, 0xAABBCCDD, strobe=0b0100)
    assert model.apb_read(m.REG_KEY_EPOCH)[0] == 0x00BB_0000
    model.apb_write(m.REG_ID, 0)
    assert model.apb_read(m.REG_ID)[0] == 0x4553_4601
    model.err_status = 0x7F
    model.apb_write(m.REG_ERR_STATUS, 0x05)
    assert model.apb_read(m.REG_ERR_STATUS)[0] == 0x7A
    assert model.spill(0, []) is None


# vector files

def read_hex(name):
    path = os.path.join(CASES, name)
    with open(path) as source:
        lines = source.read().splitlines()
    assert lines[0] == "// generated by model/gen_vectors.py; do not edit"
    return [int(line, 16) for line in lines if not line.startswith("//")]


@pytest.mark.parametrize("name", ["aes128_kat.hex", "gfmul_kat.hex", "gcm_kat.hex", "segments.hex"])
def test_vector_files_are_current(name, tmp_path, monkeypatch):
    monkeypatch.setattr(gen_vectors, "CASES", str(tmp_path))
    gen_vectors.main()
    with open(os.path.join(CASES, name)) as committed, open(tmp_path / name) as fresh:
        assert committed.read() == fresh.read()


def test_segment_vectors_decrypt_with_aesgcm():
    words = read_hex("segments.hex")
    length = 264
    assert len(words) == 4 * length
    for record in range(4):
        field = words[record * length:(record + 1) * length]
        key = m.block_of_bus(field[0])
        params = field[2]
        epoch = params & 0xFFFF_FFFF
        version = (params >> 32) & 0xFFFF_FFFF
        seg = (params >> 64) & m.SEG_MASK
        channel = (params >> 96) & 7
        iv = m.make_iv(epoch, channel, seg, version)
        ciphertext = b"".join(m.block_of_bus(w) for w in field[131:259])
        tag = m.block_of_bus(field[259])
        plaintext = AESGCM(key).decrypt(iv, ciphertext + tag, m.a_block(iv))
        assert plaintext == b"".join(m.block_of_bus(w) for w in field[3:131])
