"""Balingen-ESF reference model."""

from dataclasses import dataclass, field

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

BLOCK_BYTES = 16
SEGMENT_BLOCKS = 128
SEGMENT_BYTES = SEGMENT_BLOCKS * BLOCK_BYTES
VERSION_MAX = 0xFFFF_FFFF
SEG_MASK = (1 << 25) - 1
ADDRESS_MASK = (1 << 40) - 1
POWER_COUNT = SEGMENT_BLOCKS + 2

# x^128 + x^7 + x^2 + x + 1 in the reflected form of NIST SP 800-38D, section 6.3
REDUCTION = 0xE1 << 120

# L block: bit lengths of A (one block) and C (2 KiB) as two 64-bit big-endian fields
L_BLOCK = (128).to_bytes(8, "big") + (8 * SEGMENT_BYTES).to_bytes(8, "big")

# spill_done_err codes
ERR_OK = 0
ERR_WRAP = 1
ERR_FRAME = 2
ERR_AXI = 3

# ERR_STATUS bits
ERR_STATUS_WRAP = 1 << 0
ERR_STATUS_FRAME = 1 << 1
ERR_STATUS_SPILL_AXI = 1 << 2
ERR_STATUS_POISON = 1 << 3
ERR_STATUS_CTR_WB = 1 << 4
ERR_STATUS_CTR_FILL = 1 << 5
ERR_STATUS_CMD = 1 << 6

# STATUS bits
STATUS_KEY_VALID = 1 << 0
STATUS_IDLE = 1 << 1
STATUS_DRAINING = 1 << 2
STATUS_KEY_LOADING = 1 << 3
STATUS_FLUSHING = 1 << 4
STATUS_SPILL_BLOCKED = 1 << 5

# CTRL command bits, taken in this order
CTRL_DRAIN = 1 << 0
CTRL_RESUME = 1 << 1
CTRL_KEY_LOAD = 1 << 2
CTRL_FLUSH = 1 << 3

# register offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_ERR_STATUS = 0x00C
REG_ERR_SEG = 0x010
REG_REPLAY_MAX = 0x014
REG_KEY_EPOCH = 0x018
REG_CHANNEL = 0x01C
REG_SEG_BASE_LO = 0x020
REG_SEG_BASE_HI = 0x024
REG_TAG_BASE_LO = 0x028
REG_TAG_BASE_HI = 0x02C
REG_CTR_BASE_LO = 0x030
REG_CTR_BASE_HI = 0x034

ID_VALUE = 0x4553_4601

# writable bits and reset value of each read-write register
WRITABLE = {
    REG_REPLAY_MAX: (0x0000_000F, 3),
    REG_KEY_EPOCH: (0xFFFF_FFFF, 0),
    REG_CHANNEL: (0x0000_0007, 0),
    REG_SEG_BASE_LO: (0xFFFF_F800, 0),
    REG_SEG_BASE_HI: (0x0000_00FF, 0),
    REG_TAG_BASE_LO: (0xFFFF_FFF0, 0),
    REG_TAG_BASE_HI: (0x0000_00FF, 0),
    REG_CTR_BASE_LO: (0xFFFF_FFF0, 0),
    REG_CTR_BASE_HI: (0x0000_00FF, 0),
}

SHADOWED = (
    REG_KEY_EPOCH,
    REG_CHANNEL,
    REG_SEG_BASE_LO,
    REG_SEG_BASE_HI,
    REG_TAG_BASE_LO,
    REG_TAG_BASE_HI,
    REG_CTR_BASE_LO,
    REG_CTR_BASE_HI,
)

# counter cache geometry
CACHE_SETS = 256
CACHE_WAYS = 2
COUNTERS_PER_LINE = 4


# bus words

def bus_word(block):
    """Return the 128-bit bus word of a 16-byte block (byte k at bits 8k+7:8k)."""
    return int.from_bytes(block, "little")


def block_of_bus(word):
    return (word & ((1 << 128) - 1)).to_bytes(BLOCK_BYTES, "little")


def bus_bit_of_coefficient(p):
    """Return the bus bit that carries the coefficient of x^p."""
    return 8 * (p // 8) + 7 - (p % 8)


# AES and GF(2^128)

def aes_encrypt(key, block):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


def xor_blocks(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


def gf_multiply(x, y):
    """Multiply two GCM blocks per NIST SP 800-38D, algorithm 1."""
    x_value = int.from_bytes(x, "big")
    v = int.from_bytes(y, "big")
    z = 0
    for i in range(128):
        if (x_value >> (127 - i)) & 1:
            z ^= v
        if v & 1:
            v = (v >> 1) ^ REDUCTION
        else:
            v >>= 1
    return z.to_bytes(BLOCK_BYTES, "big")


def ghash(h, blocks):
    """Return GHASH_H over whole blocks by Horner's rule."""
    y = bytes(BLOCK_BYTES)
    for block in blocks:
        y = gf_multiply(xor_blocks(y, block), h)
    return y


def key_powers(h, count=POWER_COUNT):
    """Return [H^1, ..., H^count]."""
    powers = [h]
    while len(powers) < count:
        powers.append(gf_multiply(powers[-1], h))
    return powers


def ghash_by_powers(powers, blocks):
    """Return sum of X_j * H^(n+1-j), the order in which the MAC engine forms it."""
    n = len(blocks)
    s = bytes(BLOCK_BYTES)
    for j, block in enumerate(blocks, start=1):
        s = xor_blocks(s, gf_multiply(block, powers[n - j]))
    return s


def pad_blocks(data):
    padded = data + bytes(-len(data) % BLOCK_BYTES)
    return [padded[i:i + BLOCK_BYTES] for i in range(0, len(padded), BLOCK_BYTES)]


def length_block(aad_bytes, text_bytes):
    return (8 * aad_bytes).to_bytes(8, "big") + (8 * text_bytes).to_bytes(8, "big")


# segment format

def make_iv(epoch, channel, seg, version):
    """Return the 96-bit IV {KEY_EPOCH, 4'b0, CHANNEL, seg, version}."""
    middle = ((channel & 0x7) << 25) | (seg & SEG_MASK)
    return (epoch & 0xFFFF_FFFF).to_bytes(4, "big") + middle.to_bytes(4, "big") + (version & VERSION_MAX).to_bytes(4, "big")


def make_j0(iv):
    return iv + (1).to_bytes(4, "big")


def counter_block(iv, index):
    """Return the AES input for keystream block index (0..127)."""
    return iv + (index + 2).to_bytes(4, "big")


def a_block(iv):
    return iv + bytes(4)


@dataclass
class Segment:
    key: bytes
    epoch: int
    channel: int
    seg: int
    version: int
    h: bytes
    iv: bytes
    a: bytes
    mask: bytes
    s: bytes
    tag: bytes
    plaintext: list
    ciphertext: list
    keystream: list


def keystream(key, iv):
    return [aes_encrypt(key, counter_block(iv, i)) for i in range(SEGMENT_BLOCKS)]


def segment_tag(key, iv, ciphertext, h=None):
    """Return (S, mask, tag) of one segment."""
    if h is None:
        h = aes_encrypt(key, bytes(BLOCK_BYTES))
    s = ghash(h, [a_block(iv)] + list(ciphertext) + [L_BLOCK])
    mask = aes_encrypt(key, make_j0(iv))
    return s, mask, xor_blocks(s, mask)


def encrypt_segment(key, epoch, channel, seg, version, plaintext):
    if len(plaintext) != SEGMENT_BLOCKS:
        raise ValueError("a segment has 128 blocks")
    iv = make_iv(epoch, channel, seg, version)
    h = aes_encrypt(key, bytes(BLOCK_BYTES))
    stream = keystream(key, iv)
    ciphertext = [xor_blocks(p, k) for p, k in zip(plaintext, stream)]
    s, mask, tag = segment_tag(key, iv, ciphertext, h)
    return Segment(key, epoch, channel, seg, version, h, iv, a_block(iv), mask, s, tag,
                   list(plaintext), ciphertext, stream)


def decrypt_segment(key, epoch, channel, seg, version, ciphertext, tag):
    """Return the plaintext blocks, or None when the tag does not verify."""
    iv = make_iv(epoch, channel, seg, version)
    _, _, expected = segment_tag(key, iv, ciphertext)
    if expected != tag:
        return None
    return [xor_blocks(c, k) for c, k in zip(ciphertext, keystream(key, iv))]


# memory image

class Memory:
    """Byte-addressed 40-bit memory, stored as aligned 16-byte words."""

    def __init__(self):
        self.words = {}

    def read(self, address):
        return self.words.get(address & ADDRESS_MASK & ~0xF, bytes(BLOCK_BYTES))

    def write(self, address, block):
        self.words[address & ADDRESS_MASK & ~0xF] = bytes(block)


def segment_address(seg_base, seg, index=0):
    return (seg_base + seg * SEGMENT_BYTES + BLOCK_BYTES * index) & ADDRESS_MASK


def tag_address(tag_base, seg):
    return (tag_base + seg * BLOCK_BYTES) & ADDRESS_MASK


def counter_address(ctr_base, seg):
    return (ctr_base + (seg >> 2) * BLOCK_BYTES) & ADDRESS_MASK


def line_counters(block):
    """Split a counter line into its four 32-bit counters (word w at bits 32w+31:32w)."""
    word = bus_word(block)
    return [(word >> (32 * w)) & VERSION_MAX for w in range(COUNTERS_PER_LINE)]


def line_of_counters(counters):
    word = 0
    for w, value in enumerate(counters):
        word |= (value & VERSION_MAX) << (32 * w)
    return block_of_bus(word)


# counter cache

@dataclass
class CacheLine:
    valid: bool = False
    dirty: bool = False
    tag: int = 0
    counters: list = field(default_factory=lambda: [0] * COUNTERS_PER_LINE)


class CounterCache:
    """Two-way write-back counter cache, taken one access at a time in access order.

    fill_errors and evict_errors hold line indices whose next fill or write-back gets an
    error response."""

    def __init__(self, memory):
        self.memory = memory
        self.sets = [[CacheLine() for _ in range(CACHE_WAYS)] for _ in range(CACHE_SETS)]
        self.lru = [0] * CACHE_SETS
        self.fill_errors = set()
        self.evict_errors = set()
        self.err_wb = False
        self.err_fill = False

    @staticmethod
    def split(seg):
        line = seg >> 2
        return line % CACHE_SETS, line // CACHE_SETS, seg & 3

    def invalidate(self):
        for lines in self.sets:
            for line in lines:
                line.valid = False
                line.dirty = False

    def write_back(self, set_index, way, ctr_base):
        line = self.sets[set_index][way]
        line_index = line.tag * CACHE_SETS + set_index
        if line_index in self.evict_errors:
            self.evict_errors.discard(line_index)
            self.err_wb = True
        else:
            self.memory.write(counter_address(ctr_base, line_index << 2), line_of_counters(line.counters))
        line.dirty = False

    def flush(self, ctr_base):
        for set_index, lines in enumerate(self.sets):
            for way, line in enumerate(lines):
                if line.valid and line.dirty:
                    self.write_back(set_index, way, ctr_base)

    def lookup(self, seg, ctr_base):
        """Return the cache line of seg, filling it on a miss, or None when the fill fails."""
        set_index, tag, _ = self.split(seg)
        lines = self.sets[set_index]
        for way, line in enumerate(lines):
            if line.valid and line.tag == tag:
                self.lru[set_index] = 1 - way
                return line

        # choose victim
        way = next((w for w, line in enumerate(lines) if not line.valid), self.lru[set_index])
        victim = lines[way]
        if victim.valid and victim.dirty:
            self.write_back(set_index, way, ctr_base)
        victim.valid = False

        # fill
        line_index = seg >> 2
        if line_index in self.fill_errors:
            self.fill_errors.discard(line_index)
            self.err_fill = True
            return None
        victim.counters = line_counters(self.memory.read(counter_address(ctr_base, seg)))
        victim.tag = tag
        victim.valid = True
        victim.dirty = False
        self.lru[set_index] = 1 - way
        return victim

    def read(self, seg, ctr_base):
        line = self.lookup(seg, ctr_base)
        if line is None:
            return None
        return line.counters[seg & 3]

    def write(self, seg, value, ctr_base):
        line = self.lookup(seg, ctr_base)
        if line is None:
            return False
        line.counters[seg & 3] = value & VERSION_MAX
        line.dirty = True
        return True


# block model

@dataclass
class RefillResult:
    seg: int
    blocks: list
    poison: bool
    reads: int
    version: int


class EsfModel:
    """Function of one Balingen-ESF instance, one descriptor at a time.

    engine_key is the key of the shared AES engine, which software changes between DRAIN
    and KEY_LOAD."""

    def __init__(self, engine_key=bytes(BLOCK_BYTES)):
        self.engine_key = engine_key
        self.memory = Memory()
        self.cache = CounterCache(self.memory)
        self.reset()

    # resets and registers

    def reset(self):
        """Apply a core reset: registers, key state and counter cache are cleared."""
        self.shadow = {offset: reset for offset, (_, reset) in WRITABLE.items()}
        self.working = {offset: self.shadow[offset] for offset in SHADOWED}
        self.err_status = 0
        self.err_seg = 0
        self.key_valid = False
        self.draining = False
        self.spill_blocked = False
        self.h = None
        self.powers = None
        self.cache.invalidate()
        self.cache.err_wb = False
        self.cache.err_fill = False

    def base(self, low, high):
        return ((self.working[high] << 32) | self.working[low]) & ADDRESS_MASK

    @property
    def seg_base(self):
        return self.base(REG_SEG_BASE_LO, REG_SEG_BASE_HI)

    @property
    def tag_base(self):
        return self.base(REG_TAG_BASE_LO, REG_TAG_BASE_HI)

    @property
    def ctr_base(self):
        return self.base(REG_CTR_BASE_LO, REG_CTR_BASE_HI)

    @property
    def epoch(self):
        return self.working[REG_KEY_EPOCH]

    @property
    def channel(self):
        return self.working[REG_CHANNEL]

    @property
    def idle(self):
        # every operation of this model completes before the next one starts
        return self.draining

    def status(self):
        value = 0
        value |= STATUS_KEY_VALID if self.key_valid else 0
        value |= STATUS_IDLE if self.idle else 0
        value |= STATUS_DRAINING if self.draining else 0
        value |= STATUS_SPILL_BLOCKED if self.spill_blocked else 0
        return value

    def apb_read(self, offset):
        """Return (prdata, pslverr)."""
        if offset == REG_ID:
            return ID_VALUE, False
        if offset == REG_CTRL:
            return 0, False
        if offset == REG_STATUS:
            return self.status(), False
        if offset == REG_ERR_STATUS:
            return self.err_status, False
        if offset == REG_ERR_SEG:
            return self.err_seg, False
        if offset in WRITABLE:
            return self.shadow[offset], False
        return 0, True

    def apb_write(self, offset, data, strobe=0xF):
        """Write a register; return pslverr."""
        byte_mask = 0
        for byte in range(4):
            if (strobe >> byte) & 1:
                byte_mask |= 0xFF << (8 * byte)
        if offset in (REG_ID, REG_STATUS, REG_ERR_SEG):
            return False
        if offset == REG_ERR_STATUS:
            self.err_status &= ~(data & byte_mask)
            return False
        if offset == REG_CTRL:
            self.command(data & byte_mask)
            return False
        if offset in WRITABLE:
            writable, _ = WRITABLE[offset]
            keep = self.shadow[offset] & ~(byte_mask & writable)
            self.shadow[offset] = keep | (data & byte_mask & writable)
            return False
        return True

    def command(self, bits):
        if bits & CTRL_DRAIN:
            self.draining = True
        if bits & CTRL_RESUME:
            self.draining = False
        if bits & CTRL_KEY_LOAD:
            self.key_load()
        if bits & CTRL_FLUSH:
            self.flush()

    def key_load(self):
        """Take KEY_LOAD: load working copies, invalidate the counter cache, compute H^1..H^130."""
        if not self.idle:
            self.err_status |= ERR_STATUS_CMD
            return False
        for offset in SHADOWED:
            self.working[offset] = self.shadow[offset]
        self.cache.invalidate()
        self.spill_blocked = False
        self.h = aes_encrypt(self.engine_key, bytes(BLOCK_BYTES))
        self.powers = key_powers(self.h)
        self.key_valid = True
        self.draining = False
        return True

    def flush(self):
        if not self.idle:
            self.err_status |= ERR_STATUS_CMD
            return False
        self.cache.flush(self.ctr_base)
        self.collect_cache_errors()
        return True

    def collect_cache_errors(self):
        if self.cache.err_wb:
            self.err_status |= ERR_STATUS_CTR_WB
            self.spill_blocked = True
        if self.cache.err_fill:
            self.err_status |= ERR_STATUS_CTR_FILL
            self.spill_blocked = True
        self.cache.err_wb = False
        self.cache.err_fill = False

    def accepts_descriptors(self):
        return self.key_valid and not self.draining

    def set_error(self, bit, seg):
        self.err_status |= bit
        self.err_seg = seg & SEG_MASK

    # spill

    def spill(self, seg, packet, write_error=False, meanwhile=None):
        """Spill one segment; packet is the list of blocks of its packet.

        Return (spill_done_err, version used), or None when the descriptor is not accepted.
        write_error gives an error B response to one of the segment's writes. meanwhile() runs
        between the counter read and the commit, for accesses of other segments."""
        if not self.accepts_descriptors():
            return None
        seg &= SEG_MASK

        # refused by an earlier counter error
        if self.spill_blocked:
            self.set_error(ERR_STATUS_SPILL_AXI, seg)
            return ERR_AXI, None

        # read counter
        stored = self.cache.read(seg, self.ctr_base)
        self.collect_cache_errors()
        if stored is None:
            self.set_error(ERR_STATUS_SPILL_AXI, seg)
            return ERR_AXI, None
        if stored == VERSION_MAX:
            self.set_error(ERR_STATUS_WRAP, seg)
            return ERR_WRAP, None

        # check framing
        if len(packet) != SEGMENT_BLOCKS:
            self.set_error(ERR_STATUS_FRAME, seg)
            return ERR_FRAME, None

        if meanwhile is not None:
            meanwhile()

        # encrypt and write
        version = stored + 1
        result = encrypt_segment(self.engine_key, self.epoch, self.channel, seg, version, packet)
        for index, block in enumerate(result.ciphertext):
            self.memory.write(segment_address(self.seg_base, seg, index), block)
        self.memory.write(tag_address(self.tag_base, seg), result.tag)

        # commit version; a commit whose fill fails is dropped and ends the spill with AXI
        committed = self.cache.write(seg, version, self.ctr_base)
        self.collect_cache_errors()
        if write_error or not committed:
            self.set_error(ERR_STATUS_SPILL_AXI, seg)
            return ERR_AXI, version
        return ERR_OK, version

    # refill

    def refill(self, seg, corrupt=None):
        """Refill one segment.

        corrupt(attempt, blocks, tag) may return altered (blocks, tag) for one read attempt
        (attempt 0 is the first read). Return a RefillResult, or None when not accepted."""
        if not self.accepts_descriptors():
            return None
        seg &= SEG_MASK
        version = self.cache.read(seg, self.ctr_base)
        self.collect_cache_errors()
        if version is None:
            self.set_error(ERR_STATUS_POISON, seg)
            return RefillResult(seg, [bytes(BLOCK_BYTES)] * SEGMENT_BLOCKS, True, 0, None)

        replay_max = self.shadow[REG_REPLAY_MAX]
        for attempt in range(1 + replay_max):
            blocks = [self.memory.read(segment_address(self.seg_base, seg, i)) for i in range(SEGMENT_BLOCKS)]
            tag = self.memory.read(tag_address(self.tag_base, seg))
            if corrupt is not None:
                blocks, tag = corrupt(attempt, blocks, tag)
            plaintext = decrypt_segment(self.engine_key, self.epoch, self.channel, seg, version, blocks, tag)
            if plaintext is not None:
                return RefillResult(seg, plaintext, False, attempt + 1, version)

        # poison after the last replay
        self.set_error(ERR_STATUS_POISON, seg)
        return RefillResult(seg, [bytes(BLOCK_BYTES)] * SEGMENT_BLOCKS, True, 1 + replay_max, version)

    def stored_version(self, seg):
        """Return the current counter of seg without changing LRU or memory (for checks)."""
        set_index, tag, word = CounterCache.split(seg)
        for line in self.cache.sets[set_index]:
            if line.valid and line.tag == tag:
                return line.counters[word]
        return line_counters(self.memory.read(counter_address(self.ctr_base, seg)))[word]


def start(engine_key, epoch=0, channel=0, seg_base=0, tag_base=0, ctr_base=0):
    """Return a model after the software start sequence: shadows, DRAIN, KEY_LOAD."""
    model = EsfModel(engine_key)
    model.apb_write(REG_KEY_EPOCH, epoch)
    model.apb_write(REG_CHANNEL, channel)
    for low, high, value in (
        (REG_SEG_BASE_LO, REG_SEG_BASE_HI, seg_base),
        (REG_TAG_BASE_LO, REG_TAG_BASE_HI, tag_base),
        (REG_CTR_BASE_LO, REG_CTR_BASE_HI, ctr_base),
    ):
        model.apb_write(low, value & 0xFFFF_FFFF)
        model.apb_write(high, value >> 32)
    model.apb_write(REG_CTRL, CTRL_DRAIN)
    model.apb_write(REG_CTRL, CTRL_KEY_LOAD)
    return model
