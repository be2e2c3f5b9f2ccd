#!/usr/bin/env python3
# Test vector generator

import argparse
import os
import random
import sys
import time

from rtmr import backchannel, line, rs

GENERATOR_NAME = "model/gen_cases.py"
DATA_WORDS = rs.DATA_SYMBOLS // 2
LEAD_FILL_BLOCKS = 4
TRAIL_FILL_BLOCKS = 2


def hex_word(word):
    return f"{word:016x}"


class Stream:
    """Serial bit stream, bit 0 of word 0 first."""

    def __init__(self):
        self.value = 0
        self.bits = 0
        self.marks = []

    def put(self, value, bits):
        self.value |= (value & ((1 << bits) - 1)) << self.bits
        self.bits += bits

    def put_words(self, words):
        for word in words:
            self.put(word, 64)

    def mark(self, text):
        self.marks.append((self.bits, text))

    def sync_positions(self):
        """Serial bits where the sync field appears, at any bit offset."""
        pattern = line.SYNC_FIELD.to_bytes(4, "little")
        positions = []
        for shift in range(8):
            data = (self.value >> shift).to_bytes((self.bits + 7) // 8 + 1, "little")
            found = data.find(pattern)
            while found >= 0:
                positions.append(8 * found + shift)
                found = data.find(pattern, found + 1)
        return sorted(position for position in positions if position + 32 <= self.bits)


class Case:
    def __init__(self, name, seed, title):
        self.name = name
        self.seed = seed
        self.title = title
        self.random = random.Random(seed)
        self.stream = Stream()
        self.blocks = []
        self.sequence = 0
        self.extra = []
        self.first_bit = None
        self.sync_starts = []

    # Line noise and fill
    def noise_bits(self, bits):
        self.stream.put(self.random.getrandbits(bits) if bits else 0, bits)

    def noise_words(self, count):
        self.noise_bits(64 * count)

    def partial_fill(self, first, count):
        words = line.scramble(line.fill_block())[first:first + count]
        self.stream.mark(f"fill block words {first} to {first + count - 1}")
        if first == 0:
            self.sync_starts.append(self.stream.bits)
        self.stream.put_words(words)

    def fill(self, count=1, errors=None):
        for _ in range(count):
            self.add_block(line.fill_block(), errors or {}, planned="fill")

    # Data blocks
    def header(self, hop=None):
        if hop is None:
            hop = 0x7F if self.sequence % 9 == 4 else self.random.randrange(0x80)
        word = line.header_word(0x01, self.random.randrange(4), self.sequence % 0x80, hop)
        self.sequence += 1
        return word

    def data(self, errors, header=None, uncorrectable_lanes=()):
        header = self.header() if header is None else header
        payload = [self.random.getrandbits(64) for _ in range(DATA_WORDS - 1)]
        self.add_block(line.data_block(header, payload), errors,
                       planned="data", uncorrectable_lanes=uncorrectable_lanes)

    def add_block(self, clean, errors, planned, uncorrectable_lanes=()):
        if self.first_bit is None:
            self.first_bit = self.stream.bits
        received = list(clean)
        for (lane, symbol), value in errors.items():
            byte = 4 * symbol + lane
            received[byte // 8] ^= value << (8 * (byte % 8))
        if received[0] & 0xFFFFFFFF != line.SYNC_FIELD:
            raise AssertionError(f"{self.name}: sync field corrupted")
        kind = "fill" if line.is_fill(received[0]) else "data"
        if planned == "data" and kind != "data":
            raise AssertionError(f"{self.name}: data header turned into the fill header")
        record = {"kind": kind, "index": len(self.blocks), "line": line.scramble(received),
                  "errors": len(errors), "corrected": 0, "uncorrectable": 0}
        if kind == "data":
            outgoing, results = line.fec_block(received)
            for lane, decoded in enumerate(results):
                check_lane(self.name, lane, decoded, clean, lane in uncorrectable_lanes)
                record["corrected"] += decoded.corrected
                record["uncorrectable"] += int(decoded.uncorrectable)
            record["fec"] = line.scramble(outgoing)
            record["sequence"] = line.parse_header(clean[0])["sequence"]
        self.stream.mark(f"block {record['index']} ({kind})")
        self.sync_starts.append(self.stream.bits)
        self.stream.put_words(record["line"])
        self.blocks.append(record)

    def data_blocks(self):
        return [block for block in self.blocks if block["kind"] == "data"]


def check_lane(name, lane, decoded, clean, expect_uncorrectable):
    """Hold every lane to its plan, so no vector rests on a miscorrection."""
    if expect_uncorrectable:
        robust = (decoded.uncorrectable and decoded.roots == 0
                  and decoded.locator_degree == decoded.register_length <= rs.CORRECTABLE)
        if not robust:
            raise AssertionError(f"{name}: lane {lane} is not a clean uncorrectable pattern")
        return
    if decoded.uncorrectable:
        raise AssertionError(f"{name}: lane {lane} unexpectedly uncorrectable")
    if decoded.code != line.deinterleave(clean)[lane]:
        raise AssertionError(f"{name}: lane {lane} miscorrected")


# Error patterns, keyed by (lane, symbol)
def burst_errors(rng, first_byte, length):
    return {((byte % 4), byte // 4): rng.randrange(1, 256)
            for byte in range(first_byte, first_byte + length)}


def bursts_at_limit(rng):
    """Bursts of whole 4-byte groups that put exactly 8 errors in each lane."""
    layouts = ([32], [16, 16], [8, 8, 16], [8, 8, 8, 8], [16, 8, 8], [24, 8])
    lengths = list(layouts[rng.randrange(len(layouts))])
    while True:
        starts = sorted(rng.randrange(4, 960 - length + 1) for length in lengths)
        spans = sorted(zip(starts, lengths))
        if all(spans[i][0] + spans[i][1] < spans[i + 1][0] for i in range(len(spans) - 1)):
            break
    errors = {}
    for start, length in spans:
        errors.update(burst_errors(rng, start, length))
    return errors


def random_errors(rng, counts, avoid=()):
    """counts[lane] errors at random symbols 1..239, avoiding (lane, symbol) pairs."""
    errors = {}
    for lane, count in enumerate(counts):
        choices = [symbol for symbol in range(1, rs.LENGTH) if (lane, symbol) not in avoid]
        for symbol in rng.sample(choices, count):
            errors[(lane, symbol)] = rng.randrange(1, 256)
    return errors


def up_to_limit(rng):
    return random_errors(rng, [rng.randrange(rs.CORRECTABLE + 1) for _ in range(4)])


def uncorrectable_errors(rng, clean, lanes):
    """9 to 12 errors in the given lanes, drawn until the decoder finds no root."""
    lanes_symbols = line.deinterleave(clean)
    errors = {}
    for lane in range(4):
        if lane not in lanes:
            errors.update(random_errors(rng, [rng.randrange(rs.CORRECTABLE + 1)
                                               if index == lane else 0 for index in range(4)]))
            continue
        avoid = {(3, 1)} if lane == 3 else set()
        while True:
            counts = [rng.randrange(9, 13) if index == lane else 0 for index in range(4)]
            candidate = random_errors(rng, counts, avoid)
            received = list(lanes_symbols[lane])
            for (_, symbol), value in candidate.items():
                received[symbol] ^= value
            decoded = rs.decode(received)
            if (decoded.uncorrectable and decoded.roots == 0
                    and decoded.locator_degree == decoded.register_length <= rs.CORRECTABLE):
                errors.update(candidate)
                break
    return errors


def toward_fill(rng, header):
    """1 to 3 of header bytes 4..7 forced to 0xFF, plus data errors up to 8 a lane."""
    header_bytes = line.word_bytes(header)
    hit = rng.sample(range(4), rng.randrange(1, 4))
    errors = {(lane, 1): header_bytes[4 + lane] ^ 0xFF for lane in hit}
    counts = [rng.randrange(rs.CORRECTABLE + 1 - (lane in hit)) for lane in range(4)]
    errors.update(random_errors(rng, counts, avoid={(lane, 1) for lane in range(4)}))
    return errors, len(hit)


# Forward cases
def lead_in(case, words, slip, kind="noise"):
    case.noise_bits(slip)
    if kind == "noise":
        case.noise_words(words)
    else:
        case.partial_fill(line.BLOCK_WORDS - words, words)
    case.fill(LEAD_FILL_BLOCKS)


def case_workload():
    case = Case("workload", 1001, "sustained FEC traffic, 8 symbol errors in every codeword")
    lead_in(case, 29, 0)
    rng = case.random
    data_count = 26
    boundary = 11
    for index in range(data_count):
        if index == boundary:
            errors = burst_errors(rng, 960 - 32, 32)
        elif index == boundary + 1:
            errors = burst_errors(rng, 4, 32)
        else:
            errors = bursts_at_limit(rng)
        case.data(errors)
    case.fill(TRAIL_FILL_BLOCKS)
    case.extra += [("boundary_burst_block", boundary,
                    "data block whose last 32 bytes and the next block's bytes 4..35 carry the spanning burst")]
    return case


def case_bypass():
    case = Case("bypass", 1002, "bypass traffic with up to 8 errors per codeword, bit slip 23")
    lead_in(case, 50, 23, kind="fill")
    for index in range(12):
        if index == 5:
            case.fill(2)
        case.data(up_to_limit(case.random))
    case.fill(TRAIL_FILL_BLOCKS)
    return case


def case_uncorrectable():
    case = Case("uncorrectable", 1003, "codewords with 9 to 12 errors among correctable ones")
    lead_in(case, 17, 0)
    rng = case.random
    plans = [(0,), (1, 3), (0, 1, 2, 3), (), (2,), (3,), (0, 2), (1,), (0, 1, 2, 3), (3, 1, 0)]
    for lanes in plans:
        header = case.header()
        payload = [rng.getrandbits(64) for _ in range(DATA_WORDS - 1)]
        clean = line.data_block(header, payload)
        errors = uncorrectable_errors(rng, clean, lanes)
        case.add_block(clean, errors, planned="data", uncorrectable_lanes=lanes)
    case.fill(TRAIL_FILL_BLOCKS)
    return case


def case_fill():
    case = Case("fill", 1004, "fill blocks among data blocks with headers moved toward fill")
    lead_in(case, 40, 0)
    rng = case.random
    pattern = "DFDDFFDFDDDFDFFDDD"
    header_errors = []
    for index, kind in enumerate(pattern):
        if kind == "F":
            case.fill()
            continue
        header = case.header()
        errors, count = toward_fill(rng, header)
        header_errors.append(str(count))
        payload = [rng.getrandbits(64) for _ in range(DATA_WORDS - 1)]
        case.add_block(line.data_block(header, payload), errors, planned="data")
        if index == 9:
            # One fill header byte off: the block is data and must be decoded
            case.fill(errors={(2, 1): 0x80})
    case.fill(TRAIL_FILL_BLOCKS)
    case.extra += [("corrupted_fill_blocks", 1,
                    "fill blocks with one header symbol error, sent on as decoded data"),
                   ("header_errors", " ".join(header_errors),
                    "header symbols forced to 0xFF in each planned data block, in order")]
    return case


def case_align():
    case = Case("align", 1005, "bit slip 41, then a cut and a phase jump")
    lead_in(case, 33, 41)
    for _ in range(6):
        case.data(up_to_limit(case.random))
    before = len(case.data_blocks())

    # Cut inside a fill block and resume at another word and bit phase
    case.partial_fill(0, 70)
    cut_bit = case.stream.bits
    case.stream.mark("cut, line noise")
    resume_slip = 7
    gap_words = 53
    gap = 64 * gap_words + (resume_slip - cut_bit) % 64
    case.noise_bits(gap)
    resume_bit = case.stream.bits
    relock_fill = 8
    case.fill(relock_fill)
    for _ in range(6):
        case.data(up_to_limit(case.random))
    case.fill(TRAIL_FILL_BLOCKS)
    case.extra += [
        ("cut_bit", cut_bit, "serial bit where the stream is cut, inside a fill block"),
        ("cut_word", cut_bit // 64, "rx word that holds the cut"),
        ("resume_word", resume_bit // 64, "rx word where the first block after the jump starts"),
        ("resume_slip_bits", resume_bit % 64, "bit offset of that block"),
        ("jump_bits", (resume_bit - case.first_bit) % line.BLOCK_BITS,
         "bits by which the block cadence moves at the jump"),
        ("cut_fill_blocks", 1, "fill block cut short after 70 words, not in blocks or fill_blocks"),
        ("data_blocks_before_cut", before, "data blocks ahead of the cut in the expected files"),
        ("relock_fill_blocks", relock_fill, "fill blocks after the jump, before the next data block"),
    ]
    return case


def case_modes():
    case = Case("modes", 1006, "40 blocks with runs of fill, for mode changes")
    lead_in(case, 11, 0)
    pattern = "DDDDDDFFDDDDDFFFDDDDFFDDDDDDFFDDDDFFDDDD"
    for kind in pattern:
        if kind == "F":
            case.fill()
        else:
            case.data(up_to_limit(case.random))
    case.fill(TRAIL_FILL_BLOCKS)
    return case


def case_resets():
    case = Case("resets", 1007, "30 data blocks back to back, for reset tests")
    lead_in(case, 21, 0)
    for _ in range(30):
        case.data(up_to_limit(case.random))
    case.fill(TRAIL_FILL_BLOCKS)
    return case


CASES = (case_workload, case_bypass, case_uncorrectable, case_fill, case_align,
         case_modes, case_resets)


def header_lines(description):
    lines = [f"# Generated by {GENERATOR_NAME}; do not edit."]
    lines += [f"# {text}" for text in description]
    return lines


def render_case(case):
    stream = case.stream
    if stream.bits % 64:
        case.noise_bits(64 - stream.bits % 64)
    words = line.bits_to_words(stream.value, stream.bits)
    if stream.sync_positions() != case.sync_starts:
        raise AssertionError(f"{case.name}: sync field found outside block starts")
    first_bit = case.first_bit
    slip_bits = first_bit % 64

    # Received words, with a comment where each block starts
    starts = {}
    for bit, text in stream.marks:
        starts.setdefault(bit // 64, []).append(f"{text} starts at bit {bit % 64} of the next word")
    rx = header_lines([f"Case {case.name}: {case.title}.", "rx_data words, bit 63 first."])
    for index, word in enumerate(words):
        rx += [f"# {text}" for text in starts.get(index, [])]
        rx.append(hex_word(word))

    data = case.data_blocks()
    fec = header_lines([f"Case {case.name}: tx_data of every data block in FEC mode, scrambled."])
    byp = header_lines([f"Case {case.name}: tx_data of every data block in bypass, scrambled."])
    for number, block in enumerate(data):
        origin = f"sequence {block['sequence']}" if block["sequence"] < 0x80 else "fill header with an error"
        label = f"# data block {number}, stream block {block['index']}, {origin}"
        fec.append(label)
        fec += [hex_word(word) for word in block["fec"]]
        byp.append(label)
        byp += [hex_word(word) for word in block["line"]]

    fill_count = sum(block["kind"] == "fill" for block in case.blocks)
    types = "".join("F" if block["kind"] == "fill" else "D" for block in case.blocks)
    entries = [
        ("words", len(words), "rx_data words in the .rx.hex file"),
        ("blocks", len(case.blocks), "whole blocks in the stream"),
        ("data_blocks", len(data), "blocks taken as data, in .fec.hex and .byp.hex"),
        ("fill_blocks", fill_count, "blocks whose descrambled header is the fill header"),
        ("lead_fill_blocks", LEAD_FILL_BLOCKS, "fill blocks before the first data block"),
        ("trail_fill_blocks", TRAIL_FILL_BLOCKS, "fill blocks after the last data block"),
        ("corrected_symbols", sum(block["corrected"] for block in data),
         "symbols the FEC path corrects"),
        ("uncorrectable_codewords", sum(block["uncorrectable"] for block in data),
         "codewords sent with inverted parity"),
        ("error_symbols", sum(block["errors"] for block in data),
         "symbol errors placed in data blocks"),
        ("slip_bits", slip_bits, "bit offset of the first block in its rx word"),
        ("first_block_word", first_bit // 64, "rx word where the first block starts"),
        ("hop_rewrite", 1, "CONTROL.hop_rewrite assumed by .fec.hex"),
        ("block_types", types, "stream blocks in order, D data and F fill"),
        ("seed", case.seed, "random seed of the case"),
    ] + case.extra
    meta = header_lines([f"Case {case.name}: {case.title}.",
                         "One key and value a line, each under a comment naming it."])
    for key, value, text in entries:
        meta += [f"# {text}", f"{key} {value}"]

    return {
        f"{case.name}.rx.hex": rx,
        f"{case.name}.fec.hex": fec,
        f"{case.name}.byp.hex": byp,
        f"{case.name}.meta": meta,
    }




def render_fill():
    lines = header_lines(["The fill block as sent on tx_data, scrambled, 120 words."])
    return {"fill.hex": lines + [hex_word(word) for word in line.scramble(line.fill_block())]}


# Back channel
FAR_PLAN = (
    (2, 0, None), (7, 0, None), (64, 3, None), (12, 0, None), (9, 0, "crc"),
    (33, 1, None), (65, 0, None), (3, 0, "split"), (64, 0, None), (2, 12, None),
    (20, 0, None), (48, 40, None), (5, 0, "crc"), (64, 0, None), (64, 0, None),
    (17, 2, None), (2, 0, None),
)
LOCAL_PLAN = (1, 4, 63, 64, 0, 10, 2, 30)


def far_packets(rng):
    """Packets with their leading gap and, for one, a gap inside it."""
    packets = []
    for index, (length, gap, flaw) in enumerate(FAR_PLAN):
        words = [0xFA00 | index] + [rng.getrandbits(16) for _ in range(length - 2)]
        packet = backchannel.with_crc(words)
        if flaw == "crc":
            packet[-1] ^= 1 << rng.randrange(16)
        packets.append((gap, packet, 1 if flaw == "split" else None))
    return packets


def local_events(rng):
    events = []
    for index, length in enumerate(LOCAL_PLAN):
        if length:
            events.append(("data", 0x1C00 | index))
            events += [("data", rng.getrandbits(16)) for _ in range(length - 1)]
        events.append(("end",))
    return events


def far_cycles(packets):
    """bc_rx cycles: (word, last) or None for a cycle without bc_rx_valid."""
    cycles = []
    for gap, packet, split in packets:
        cycles += [None] * gap
        for position, word in enumerate(packet):
            if split is not None and position == split:
                cycles += [None] * 3
            cycles.append((word, position == len(packet) - 1))
    return cycles


def run_merge(packets, events, local_spacing=4, local_start=10):
    """Run the cycle model until both queues drain; per-source packets out."""
    model = backchannel.BackChannel()
    far = far_cycles(packets)
    pending = list(events)
    output = {"far": [], "local": []}
    current = []
    cycle = 0
    while far or pending or model.sending or model.far_queue or model.local_queue:
        local = None
        if pending and cycle >= local_start and (cycle - local_start) % local_spacing == 0:
            local = pending.pop(0)
        word = model.step(far.pop(0) if far else None, local)
        if word is not None:
            current.append(word)
            if word[1]:
                sources = {source for _, _, source in current}
                if len(sources) != 1:
                    raise AssertionError("packets interleaved on bc_tx")
                output[sources.pop()].append([value for value, _, _ in current])
                current = []
        cycle += 1
        if cycle > 100000:
            raise AssertionError("back channel does not drain")
    return output, model


def packet_lines(packets):
    lines = []
    for packet in packets:
        for position, word in enumerate(packet):
            last = position == len(packet) - 1
            lines.append(f"{(int(last) << 16) | word:05x}")
    return lines


def render_back_channel():
    rng = random.Random(2001)
    packets = far_packets(rng)
    events = local_events(rng)
    forwarded, far_counts = backchannel.forward_far([packet for _, packet, _ in packets])
    replies, local_counts = backchannel.close_replies(events)

    # Cross-check the stream rules against the cycle model
    merged, model = run_merge(packets, events)
    if merged["far"] != forwarded or merged["local"] != replies:
        raise AssertionError("cycle model and stream rules disagree")
    if model.counters != {**far_counts, **local_counts}:
        raise AssertionError(f"counters disagree: {model.counters}")

    far = header_lines(["Far-end packets on bc_rx: 5 hex digits a word, bit 16 bc_rx_last.",
                        "A line 'gap N' is N bc_clk cycles with bc_rx_valid low."])
    for index, (gap, packet, split) in enumerate(packets):
        if gap:
            far.append(f"gap {gap}")
        lines = packet_lines([packet])
        if split is not None:
            lines = lines[:split] + ["gap 3"] + lines[split:]
        note = ""
        if len(packet) > backchannel.MAX_PACKET:
            note = ", too long, dropped"
        elif not backchannel.crc_good(packet):
            note = ", bad CRC, dropped"
        elif split is not None:
            note = f", valid low for 3 cycles after word {split - 1}"
        far.append(f"# packet {index}, {len(packet)} words{note}")
        far += lines
    far_expect = header_lines(["Far-end packets forwarded on bc_tx, in order, same format."])
    far_expect += packet_lines(forwarded)

    local = header_lines(["Local reply words as written to LOCAL_DATA, 4 hex digits;",
                          "'end' is a write to LOCAL_END."])
    for event in events:
        local.append(f"{event[1]:04x}" if event[0] == "data" else "end")
    local_expect = header_lines(["Local replies sent on bc_tx with their CRC, in order,",
                                 "5 hex digits, bit 16 bc_tx_last."])
    local_expect += packet_lines(replies)

    entries = [
        ("far_packets", len(packets), "packets in bc_far.hex"),
        ("forwarded", far_counts["forwarded"], "BC_FORWARDED, packets in bc_far.expect.hex"),
        ("crc_errors", far_counts["crc_errors"], "BC_CRC_ERRORS"),
        ("drops", far_counts["drops"], "BC_DROPS, the 65-word packet"),
        ("local_ends", sum(event[0] == "end" for event in events), "writes to LOCAL_END"),
        ("local_sent", local_counts["local_sent"], "LOCAL_SENT, replies in bc_local.expect.hex"),
        ("local_drops", local_counts["local_drops"], "LOCAL_DROPS, the 64-word reply"),
        ("forwarded_words", sum(len(packet) for packet in forwarded), "words in bc_far.expect.hex"),
        ("local_words", sum(len(reply) for reply in replies), "words in bc_local.expect.hex"),
        ("seed", 2001, "random seed"),
    ]
    meta = header_lines(["Back-channel counts.", "One key and value a line, each under a comment naming it."])
    for key, value, text in entries:
        meta += [f"# {text}", f"{key} {value}"]
    return {
        "bc_far.hex": far,
        "bc_far.expect.hex": far_expect,
        "bc_local.hex": local,
        "bc_local.expect.hex": local_expect,
        "bc.meta": meta,
    }


def generate(report=print):
    files = {}
    files.update(render_fill())
    for build in CASES:
        started = time.time()
        rendered = render_case(build())
        files.update(rendered)
        report(f"case {build.__name__[5:]:<14} {time.time() - started:5.2f} s")
    files.update(render_back_channel())
    report("back channel done")
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}


def generated_names(directory):
    return sorted(name for name in os.listdir(directory)
                  if name.endswith((".hex", ".meta")))


def main():
    parser = argparse.ArgumentParser(description="Write or check the test vectors.")
    parser.add_argument("directory")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the directory, exit 1 on a difference")
    arguments = parser.parse_args()
    started = time.time()
    files = generate()

    if arguments.check:
        differences = 0
        for name, text in sorted(files.items()):
            path = os.path.join(arguments.directory, name)
            if not os.path.exists(path):
                print(f"missing: {name}")
                differences += 1
                continue
            with open(path, encoding="utf-8") as existing:
                if existing.read() != text:
                    print(f"differs: {name}")
                    differences += 1
        for name in generated_names(arguments.directory):
            if name not in files:
                print(f"not generated: {name}")
                differences += 1
        print(f"{len(files)} files checked, {differences} differences, {time.time() - started:.2f} s")
        return 1 if differences else 0

    os.makedirs(arguments.directory, exist_ok=True)
    for name, text in sorted(files.items()):
        with open(os.path.join(arguments.directory, name), "w", encoding="utf-8") as output:
            output.write(text)
    print(f"{len(files)} files written to {arguments.directory}, {time.time() - started:.2f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
