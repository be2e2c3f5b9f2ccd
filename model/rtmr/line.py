# Block format, scrambler and bit slip

from . import rs

BLOCK_WORDS = 120
BLOCK_BITS = 64 * BLOCK_WORDS
LANES = 4
WORD_MASK = (1 << 64) - 1
SYNC_BYTES = (0xB5, 0x2E, 0x47, 0xD8)
SYNC_FIELD = 0xD8472EB5
FILL_HEADER = 0xFFFFFFFFD8472EB5
HEADER_FIELDS = ("type", "channel", "sequence", "hop")
SCRAMBLER_SEED = 0x7FFF


def word_bytes(word):
    return [(word >> (8 * index)) & 0xFF for index in range(8)]


def bytes_word(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


# Byte interleave of four codewords
def interleave(lanes):
    """Four lists of 240 symbols to 120 words; word w holds symbols 2w and 2w+1."""
    words = []
    for index in range(BLOCK_WORDS):
        symbols = [lanes[lane][2 * index] for lane in range(LANES)]
        symbols += [lanes[lane][2 * index + 1] for lane in range(LANES)]
        words.append(bytes_word(symbols))
    return words


def deinterleave(words):
    if len(words) != BLOCK_WORDS:
        raise ValueError(f"a block has {BLOCK_WORDS} words, got {len(words)}")
    lanes = [[] for _ in range(LANES)]
    for word in words:
        values = word_bytes(word)
        for lane in range(LANES):
            lanes[lane].append(values[lane])
        for lane in range(LANES):
            lanes[lane].append(values[4 + lane])
    return lanes


# Header word
def header_word(type_value, channel, sequence, hop):
    fields = (type_value, channel, sequence, hop)
    for name, value in zip(HEADER_FIELDS, fields):
        if not 0 <= value < 0x80:
            raise ValueError(f"header {name} {value:#x} is not a legal data value")
    return bytes_word(list(SYNC_BYTES) + list(fields))


def parse_header(word):
    values = word_bytes(word)
    fields = dict(zip(HEADER_FIELDS, values[4:]))
    fields["sync"] = word & 0xFFFFFFFF
    fields["sync_ok"] = fields["sync"] == SYNC_FIELD
    fields["fill"] = word == FILL_HEADER
    fields["legal_data"] = fields["sync_ok"] and all(value < 0x80 for value in values[4:])
    return fields


def is_fill(descrambled_header):
    return descrambled_header == FILL_HEADER


def rewrite_hop(value):
    """Hop count + 1 in bits 6:0, bit 7 kept."""
    return (value & 0x80) | ((value + 1) & 0x7F)


# Block assembly
def encode_block(data_words):
    """112 data words (header first) to a 120-word block with parity words."""
    if len(data_words) != rs.DATA_SYMBOLS // 2:
        raise ValueError(f"expected {rs.DATA_SYMBOLS // 2} data words, got {len(data_words)}")
    padded = list(data_words) + [0] * (BLOCK_WORDS - len(data_words))
    lanes = deinterleave(padded)
    coded = [rs.encode(lane[:rs.DATA_SYMBOLS]) for lane in lanes]
    return interleave(coded)


def data_block(header, payload_words):
    return encode_block([header] + list(payload_words))


def fill_block():
    return encode_block([FILL_HEADER] + [0] * (rs.DATA_SYMBOLS // 2 - 1))


# Scrambler keystream
def keystream_bits(count, seed=SCRAMBLER_SEED):
    """PRBS15 x^15 + x^14 + 1: output s[14] ^ s[13], shifted in at bit 0."""
    state = seed
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        bits.append(bit)
        state = ((state << 1) | bit) & 0x7FFF
    return bits


def keystream_words():
    """Per-word XOR masks of one block; the sync field is left clear."""
    bits = keystream_bits(BLOCK_BITS)
    masks = []
    for index in range(BLOCK_WORDS):
        word = 0
        for bit in range(64):
            word |= bits[64 * index + bit] << bit
        masks.append(word)
    masks[0] &= ~0xFFFFFFFF & WORD_MASK
    return masks


KEYSTREAM = keystream_words()


def scramble(words):
    """Additive, so the same call descrambles."""
    if len(words) != BLOCK_WORDS:
        raise ValueError(f"a block has {BLOCK_WORDS} words, got {len(words)}")
    return [word ^ mask for word, mask in zip(words, KEYSTREAM)]


descramble = scramble


# Serial order: bit 0 of word 0 first
def words_to_bits(words):
    value = 0
    for index, word in enumerate(words):
        value |= (word & WORD_MASK) << (64 * index)
    return value, 64 * len(words)


def bits_to_words(value, count):
    """Whole words of a serial stream; a partial last word is left out."""
    return [(value >> (64 * index)) & WORD_MASK for index in range(count // 64)]


def slip(words, shift, head=0, tail=0):
    """Delay a word stream by shift bits.

    The first shift bits come from head, and the last word is completed
    with the low bits of tail.
    """
    if not 0 <= shift < 64:
        raise ValueError("slip is 0 to 63 bits")
    value, count = words_to_bits(words)
    value = (value << shift) | (head & ((1 << shift) - 1))
    count += shift
    if count % 64:
        pad = 64 - count % 64
        value |= (tail & ((1 << pad) - 1)) << count
        count += pad
    return bits_to_words(value, count)


def unslip(words, shift):
    """Realign a stream delayed by shift bits; the partial last word is dropped."""
    value, count = words_to_bits(words)
    return bits_to_words(value >> shift, count - shift)


# FEC path of one received block
def fec_block(received_words, hop_rewrite=True):
    """Descrambled received block to the unscrambled block the FEC path sends.

    Returns the words and the per-lane decoder results.
    """
    lanes = deinterleave(received_words)
    results = []
    outgoing = []
    for lane, symbols in enumerate(lanes):
        decoded = rs.decode(symbols)
        data = list(symbols[:rs.DATA_SYMBOLS]) if decoded.uncorrectable \
            else list(decoded.code[:rs.DATA_SYMBOLS])
        if hop_rewrite and lane == 3:
            data[1] = rewrite_hop(data[1])
        code = rs.encode(data)
        if decoded.uncorrectable:
            for position in range(rs.DATA_SYMBOLS, rs.LENGTH):
                code[position] ^= 0xFF
        outgoing.append(code)
        results.append(decoded)
    return interleave(outgoing), results


def fill_distance():
    """Bytes 4..7 where the fill header matches some legal data header value."""
    fill_values = word_bytes(FILL_HEADER)[4:]
    matches = []
    for index, fill_value in enumerate(fill_values):
        for value in range(0x80):
            if value == fill_value:
                matches.append((4 + index, value))
    return matches
