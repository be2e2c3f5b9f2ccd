#!/usr/bin/env python3
# Reference model self-test

import argparse
import os
import random
import sys
import time

from rtmr import backchannel, budget, gf, line, rs

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
failures = []


def check(condition, text):
    print(f"  {'ok  ' if condition else 'FAIL'} {text}")
    if not condition:
        failures.append(text)
    return condition


def section(title):
    print(title)


# Faults that the test must catch
def inject(fault):
    if fault == "generator":
        rs.GENERATOR[5] ^= 0x01
    elif fault == "scrambler":
        def shifted_taps(count, seed=line.SCRAMBLER_SEED):
            state = seed
            bits = []
            for _ in range(count):
                bit = ((state >> 14) ^ (state >> 12)) & 1
                bits.append(bit)
                state = ((state << 1) | bit) & 0x7FFF
            return bits
        line.keystream_bits = shifted_taps
        line.KEYSTREAM[:] = line.keystream_words()
    elif fault == "crc":
        backchannel.CRC_POLY = 0x1031
    elif fault == "hop":
        line.rewrite_hop = lambda value: (value + 1) & 0xFF
    elif fault is not None:
        raise SystemExit(f"unknown fault {fault}")


def test_field():
    section("GF(2^8), field polynomial 0x11D")
    table_ok = all(gf.mul(a, b) == gf.mul_slow(a, b) for a in range(256) for b in range(256))
    check(table_ok, "table product equals shift-and-add product for all 65536 pairs")
    powers = {gf.alpha(index) for index in range(255)}
    check(len(powers) == 255 and 0 not in powers, "alpha = 0x02 generates all 255 non-zero elements")
    check(all(gf.mul(a, gf.inverse(a)) == 1 for a in range(1, 256)), "every non-zero element has an inverse")
    rng = random.Random(11)
    triples = [(rng.randrange(256), rng.randrange(256), rng.randrange(256)) for _ in range(2000)]
    check(all(gf.mul(a, b ^ c) == gf.mul(a, b) ^ gf.mul(a, c) for a, b, c in triples),
          "multiplication distributes over addition (2000 triples)")
    check(gf.mul(0x80, 0x02) == 0x1D, "alpha^7 * alpha = 0x1D")


def test_code():
    section("RS(240,224) encoder")
    generator = rs.GENERATOR
    check(len(generator) == 17 and generator[0] == 1, "generator is monic of degree 16")
    roots_ok = all(gf.eval_high_first(generator, gf.alpha(index)) == 0 for index in range(16))
    check(roots_ok, "alpha^0 .. alpha^15 are roots of the generator")
    print(f"  generator, x^16 first: {' '.join(f'{value:02x}' for value in generator)}")
    rng = random.Random(12)
    clean = True
    for _ in range(200):
        code = rs.encode([rng.randrange(256) for _ in range(rs.DATA_SYMBOLS)])
        clean &= not any(rs.syndromes(code))
    check(clean, "200 random codewords have all-zero syndromes")
    single = rs.encode([0] * (rs.DATA_SYMBOLS - 1) + [1])
    check(single[rs.DATA_SYMBOLS:] == generator[1:],
          "parity of the message x^0 is the generator's low coefficients")


def test_decoder(trials):
    section("RS decoder")
    rng = random.Random(13)
    blocks_ok = True
    for _ in range(30):
        header = line.header_word(1, rng.randrange(4), rng.randrange(128), rng.randrange(128))
        clean = line.data_block(header, [rng.getrandbits(64) for _ in range(111)])
        received = list(clean)
        lanes = line.deinterleave(received)
        for lane in lanes:
            for symbol in rng.sample(range(rs.LENGTH), rs.CORRECTABLE):
                lane[symbol] ^= rng.randrange(1, 256)
        received = line.interleave(lanes)
        outgoing, results = line.fec_block(received, hop_rewrite=False)
        blocks_ok &= outgoing == clean
        blocks_ok &= all(not result.uncorrectable and result.corrected == 8 for result in results)
    check(blocks_ok, "8 random errors in every lane of 30 blocks corrected, 8 counted per lane")

    # Bursts over the block edge land in parity of one block and the header of the next
    code = rs.encode([rng.randrange(256) for _ in range(rs.DATA_SYMBOLS)])
    received = [value ^ (rng.randrange(1, 256) if position >= 232 else 0)
                for position, value in enumerate(code)]
    check(rs.decode(received).code == code, "8 errors in the last 8 symbols corrected")
    received = [value ^ (rng.randrange(1, 256) if position < 8 else 0)
                for position, value in enumerate(code)]
    check(rs.decode(received).code == code, "8 errors in the first 8 symbols corrected")
    check(rs.decode(code).corrected == 0 and not rs.decode([0] * rs.LENGTH).uncorrectable,
          "clean codeword and all-zero word pass unchanged")

    flagged = 0
    miscorrected = 0
    invalid = 0
    for trial in range(trials):
        code = rs.encode([rng.randrange(256) for _ in range(rs.DATA_SYMBOLS)])
        received = list(code)
        for symbol in rng.sample(range(rs.LENGTH), 9):
            received[symbol] ^= rng.randrange(1, 256)
        decoded = rs.decode(received)
        if decoded.uncorrectable:
            flagged += 1
            continue
        distance = sum(a != b for a, b in zip(decoded.code, received))
        if any(rs.syndromes(decoded.code)) or distance > rs.CORRECTABLE or decoded.code == code:
            invalid += 1
        else:
            miscorrected += 1
    print(f"  9-error patterns: {trials} tried, {flagged} flagged uncorrectable, "
          f"{miscorrected} miscorrected to another codeword")
    check(invalid == 0, "every 9-error pattern is flagged or decoded to a codeword within 8 symbols")
    check(miscorrected <= trials // 100, "miscorrections below 1% of 9-error patterns")

    beyond = 0
    for _ in range(200):
        code = rs.encode([rng.randrange(256) for _ in range(rs.DATA_SYMBOLS)])
        received = list(code)
        for symbol in rng.sample(range(rs.LENGTH), 16):
            received[symbol] ^= rng.randrange(1, 256)
        beyond += rs.decode(received).uncorrectable
    check(beyond >= 198, f"16-error patterns flagged: {beyond} of 200")

    # Add c x^m g(x) / (x + 1), which changes S0 alone, to 4 errors
    burst = [rs.GENERATOR[0]]
    for value in rs.GENERATOR[1:-1]:
        burst.append(value ^ burst[-1])
    shape_ok = True
    flagged = 0
    for _ in range(50):
        code = rs.encode([rng.randrange(256) for _ in range(rs.DATA_SYMBOLS)])
        received = list(code)
        for symbol in rng.sample(range(rs.LENGTH), 4):
            received[symbol] ^= rng.randrange(1, 256)
        first = rng.randrange(rs.LENGTH - len(burst) + 1)
        scale = rng.randrange(1, 256)
        for offset, value in enumerate(burst):
            received[first + offset] ^= gf.mul(scale, value)
        decoded = rs.decode(received)
        shape_ok &= decoded.locator_degree == 4 and decoded.roots == 4 and decoded.register_length == 5
        flagged += decoded.uncorrectable
    check(shape_ok, "4 errors with S0 changed: deg Lambda 4 with 4 roots, register length 5")
    check(flagged == 50, f"4 errors with S0 changed flagged uncorrectable: {flagged} of 50")


def test_scrambler():
    section("Scrambler, PRBS15 x^15 + x^14 + 1")
    bits = line.keystream_bits(40000)
    history = [1] * 15 + bits
    recurrence = all(history[n] == history[n - 14] ^ history[n - 15] for n in range(15, len(history)))
    check(recurrence, "keystream bit n = bit n-14 XOR bit n-15, starting from all ones")
    period = next((shift for shift in range(1, 32768) if bits[shift:shift + 64] == bits[:64]), None)
    check(period == 32767, f"keystream period is {period}")
    first = bytes(sum(bits[8 * index + bit] << bit for bit in range(8)) for index in range(8))
    print(f"  first keystream bytes, bit 0 first: {first.hex(' ')}")
    print(f"  word 0 mask {line.KEYSTREAM[0]:016x}, word 1 mask {line.KEYSTREAM[1]:016x}")
    check(line.KEYSTREAM[0] & 0xFFFFFFFF == 0, "sync field bits 0..31 of word 0 are not XORed")
    check(first.hex() == "004000300014000f",
          "first keystream bytes are 00 40 00 30 00 14 00 0f")
    rng = random.Random(14)
    block = [rng.getrandbits(64) for _ in range(line.BLOCK_WORDS)]
    scrambled = line.scramble(block)
    check(line.descramble(scrambled) == block and scrambled != block, "scramble then descramble returns the block")
    check(scrambled[0] & 0xFFFFFFFF == block[0] & 0xFFFFFFFF, "sync field leaves unscrambled")


def test_crc():
    section("CRC-16/CCITT-FALSE")
    words = [0x3132, 0x3334, 0x3536, 0x3738]
    crc = backchannel.crc16(words)
    crc = backchannel.crc16_update(crc, 0x39, bits=8)
    check(crc == 0x29B1, f"check string 123456789 gives {crc:04x}")
    rng = random.Random(15)
    residue = True
    for length in range(1, 64):
        packet = backchannel.with_crc([rng.getrandbits(16) for _ in range(length)])
        residue &= backchannel.crc_good(packet)
        damaged = list(packet)
        damaged[rng.randrange(len(damaged))] ^= 1 << rng.randrange(16)
        residue &= not backchannel.crc_good(damaged)
    check(residue, "a packet with its CRC checks to 0, and one flipped bit is caught (63 lengths)")


def test_slip():
    section("Bit slip")
    rng = random.Random(16)
    words = [rng.getrandbits(64) for _ in range(10)]
    round_trip = all(line.unslip(line.slip(words, shift, rng.getrandbits(64), rng.getrandbits(64)),
                                 shift)[:10] == words for shift in range(64))
    check(round_trip, "slip by 0..63 bits and realign returns the words")
    slipped = line.slip([1], 1, head=1)
    check(slipped == [3, 0], "slip by one bit: bit 0 of word 0 moves to bit 1")
    carried = line.slip([1 << 63], 1)
    check(carried == [0, 1], "bit 63 of a word moves to bit 0 of the next word")


def test_format():
    section("Block format and header")
    check(line.fill_distance() == [], "fill header differs from every legal data header in each of bytes 4..7")
    check(line.header_word(0, 0, 0, 0) & 0xFFFFFFFF == line.SYNC_FIELD, "header sync field is D8472EB5")
    check(all(bin(fill ^ legal).count("1") >= 1
              for fill in line.word_bytes(line.FILL_HEADER)[4:] for legal in range(128)),
          "every legal header byte has bit 7 clear against 0xFF")
    fill = line.fill_block()
    lanes = line.deinterleave(fill)
    check(fill[0] == line.FILL_HEADER and not any(fill[1:112]), "fill block: fill header, words 1..111 zero")
    check(all(not any(rs.syndromes(lane)) for lane in lanes), "fill block parity words are valid RS parity")
    check(line.rewrite_hop(0x7F) == 0x00 and line.rewrite_hop(0xFF) == 0x80
          and line.rewrite_hop(0x05) == 0x06, "hop rewrite: 7f to 00, ff to 80, 05 to 06")
    rng = random.Random(17)
    block = [rng.getrandbits(64) for _ in range(line.BLOCK_WORDS)]
    check(line.interleave(line.deinterleave(block)) == block, "interleave and deinterleave are inverse")
    check(line.deinterleave(block)[2][3] == line.word_bytes(block[1])[6], "lane 2 symbol 3 is byte 6 of word 1")

    # Uncorrectable lane: data as received, hop rewritten, parity inverted
    clean = line.data_block(line.header_word(1, 2, 3, 4), [rng.getrandbits(64) for _ in range(111)])
    lanes = line.deinterleave(clean)
    for symbol in (5, 60, 70, 90, 100, 120, 150, 170, 200, 210, 230):
        lanes[1][symbol] ^= 0x5A
    received = line.interleave(lanes)
    outgoing, results = line.fec_block(received)
    sent = line.deinterleave(outgoing)
    if results[1].uncorrectable:
        parity = rs.parity(lanes[1][:rs.DATA_SYMBOLS])
        check(sent[1][:rs.DATA_SYMBOLS] == lanes[1][:rs.DATA_SYMBOLS]
              and sent[1][rs.DATA_SYMBOLS:] == [value ^ 0xFF for value in parity],
              "uncorrectable lane leaves as received with inverted parity")
    else:
        check(False, "11 errors in lane 1 were flagged uncorrectable")
    check(sent[3][1] == 0x05 and not any(rs.syndromes(sent[3])), "lane 3 leaves with hop 5 and fresh parity")


def test_back_channel():
    section("Back channel")
    rng = random.Random(18)
    good = backchannel.with_crc([rng.getrandbits(16) for _ in range(10)])
    bad = list(good)
    bad[-1] ^= 0x0100
    long_packet = backchannel.with_crc([rng.getrandbits(16) for _ in range(64)])
    forwarded, counters = backchannel.forward_far([good, bad, long_packet, good])
    check(forwarded == [good, good] and counters == {"forwarded": 2, "crc_errors": 1, "drops": 1},
          "good packets forwarded, bad CRC and 65 words discarded whole")
    events = [("data", 1), ("data", 2), ("end",), ("end",)]
    events += [("data", value) for value in range(64)] + [("end",), ("data", 9), ("end",)]
    replies, counts = backchannel.close_replies(events)
    check(replies == [backchannel.with_crc([1, 2]), backchannel.with_crc([9])]
          and counts == {"local_sent": 2, "local_drops": 1},
          "replies get a CRC, empty LOCAL_END ignored, 64-word reply dropped")

    # Congested merge: replies ready early, far packets back to back
    model = backchannel.BackChannel()
    for index in range(6):
        for value in range(60):
            model.local_data(0x1000 + value)
        model.local_end()
    check(model.counters["local_drops"] == 2 and len(model.local_queue) == 4,
          "local queue of 256 words holds four 60-word replies, the next two are dropped")
    far = []
    for _ in range(12):
        packet = backchannel.with_crc([rng.getrandbits(16) for _ in range(63)])
        far += [(word, position == 63) for position, word in enumerate(packet)]
    out = []
    for cycle in range(3000):
        word = model.step(far[cycle] if cycle < len(far) else None)
        if word:
            out.append(word)
    rule = all(free >= 61 + backchannel.HEADROOM for free in model.reply_starts)
    check(rule and len(model.reply_starts) == 4,
          f"each reply started with far free space of at least 125 words: {model.reply_starts}")
    check(model.reply_waits > 0, f"a reply was held back for room {model.reply_waits} times")
    check(model.counters["drops"] == 0 and model.counters["forwarded"] == 12,
          "no far packet dropped while replies merge in")
    check(len(out) == 12 * 64 + 4 * 61, "every word leaves exactly once")

    # No room: a queue smaller than the packet drops it whole
    small = backchannel.BackChannel(far_words=40)
    packet = backchannel.with_crc(list(range(49)))
    for position, word in enumerate(packet):
        small.step((word, position == 49))
    check(small.counters["drops"] == 1 and not small.far_queue, "packet that does not fit is dropped whole")


def read_words(path):
    with open(path, encoding="utf-8") as source:
        return [int(text, 16) for text in (entry.strip() for entry in source)
                if text and not text.startswith("#")]


def read_meta(path):
    meta = {}
    with open(path, encoding="utf-8") as source:
        for entry in source:
            if entry.strip() and not entry.startswith("#"):
                key, value = entry.split(None, 1)
                meta[key] = value.strip()
    return meta


def read_lines(path):
    with open(path, encoding="utf-8") as source:
        return [text for text in (entry.strip() for entry in source) if text and not text.startswith("#")]


def packets_of(lines):
    words = [(int(text, 16) & 0xFFFF, bool(int(text, 16) >> 16)) for text in lines
             if not text.startswith("gap")]
    return backchannel.split_packets(words)


def test_back_channel_cases(directory):
    names = ("bc_far.hex", "bc_far.expect.hex", "bc_local.hex", "bc_local.expect.hex", "bc.meta")
    paths = [os.path.join(directory, name) for name in names]
    if not check(all(os.path.exists(path) for path in paths), "back channel: all five files present"):
        return
    far, far_expect, local, local_expect = (read_lines(path) for path in paths[:4])
    meta = read_meta(paths[4])
    forwarded, far_counts = backchannel.forward_far(packets_of(far))
    events = [("end",) if text == "end" else ("data", int(text, 16)) for text in local]
    replies, local_counts = backchannel.close_replies(events)
    counts = {**far_counts, **local_counts}
    check(forwarded == packets_of(far_expect) and replies == packets_of(local_expect)
          and all(int(meta[key]) == value for key, value in counts.items()),
          f"back channel: {len(forwarded)} forwarded and {len(replies)} replies match the expected "
          f"files and bc.meta")


def test_cases(directory):
    section(f"Vector files in {os.path.relpath(directory)}")
    names = ("workload", "bypass", "uncorrectable", "fill", "align", "modes", "resets")
    for name in names:
        paths = [os.path.join(directory, f"{name}{suffix}") for suffix in (".rx.hex", ".fec.hex", ".byp.hex", ".meta")]
        if not check(all(os.path.exists(path) for path in paths), f"{name}: all four files present"):
            continue
        rx, fec, byp = (read_words(path) for path in paths[:3])
        meta = read_meta(paths[3])

        # Hunt every sync field in the serial stream and take whole blocks
        value, count = line.words_to_bits(rx)
        data_fec, data_byp, fill = [], [], 0
        position = 0
        while position + line.BLOCK_BITS <= count:
            if (value >> position) & 0xFFFFFFFF != line.SYNC_FIELD:
                position += 1
                continue
            words = line.bits_to_words(value >> position, line.BLOCK_BITS)
            received = line.descramble(words)
            if line.is_fill(received[0]):
                fill += 1
            else:
                outgoing, _ = line.fec_block(received)
                data_fec += line.scramble(outgoing)
                data_byp += words
            position += line.BLOCK_BITS
        matches = data_fec == fec and data_byp == byp
        cut = int(meta.get("cut_fill_blocks", 0))
        counts = (int(meta["data_blocks"]) == len(byp) // 120 and int(meta["fill_blocks"]) + cut == fill
                  and int(meta["words"]) == len(rx))
        check(matches and counts, f"{name}: {len(byp) // 120} data and {fill} fill blocks found by hunting "
              f"match .fec.hex, .byp.hex and .meta")
    test_back_channel_cases(directory)
    fill_words = read_words(os.path.join(directory, "fill.hex"))
    check(fill_words == line.scramble(line.fill_block()), "fill.hex is the scrambled fill block")


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--fault", choices=("generator", "scrambler", "crc", "hop"),
                        help="break the model on purpose; the test must then fail")
    parser.add_argument("--trials", type=int, default=3000, help="9-error patterns to try")
    parser.add_argument("--cases", default=CASES, help="vector directory to check")
    arguments = parser.parse_args()
    started = time.time()
    inject(arguments.fault)
    if arguments.fault:
        print(f"fault injected: {arguments.fault}")

    test_field()
    test_code()
    test_decoder(arguments.trials)
    test_scrambler()
    test_crc()
    test_slip()
    test_format()
    test_back_channel()
    section("Latency budget")
    fec_total, bypass_total = budget.print_budget(out=lambda text: print("  " + text))
    check(fec_total <= budget.LIMIT and fec_total == bypass_total, "both modes equal and within 240 cycles")
    test_cases(os.path.abspath(arguments.cases))

    print(f"{len(failures)} failures, {time.time() - started:.1f} s")
    for text in failures:
        print(f"  failed: {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
