# Back channel: CRC-16 and packet merge

from collections import deque

CRC_POLY = 0x1021
CRC_INIT = 0xFFFF
MAX_PACKET = 64
MAX_REPLY = 63
QUEUE_WORDS = 256
HEADROOM = 64


def crc16_update(crc, value, bits=16):
    """CRC-16/CCITT-FALSE, most significant bit first."""
    for index in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> index)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16(words, init=CRC_INIT):
    crc = init
    for word in words:
        crc = crc16_update(crc, word)
    return crc


def with_crc(words):
    return list(words) + [crc16(words)]


def crc_good(packet):
    """Checking over the whole packet, CRC word included, leaves 0."""
    return crc16(packet) == 0


# Stream order of each source
def forward_far(packets):
    """Far-end packets as forwarded, and the counters they move."""
    forwarded = []
    counters = {"forwarded": 0, "crc_errors": 0, "drops": 0}
    for packet in packets:
        if len(packet) > MAX_PACKET:
            counters["drops"] += 1
        elif not crc_good(packet):
            counters["crc_errors"] += 1
        else:
            forwarded.append(list(packet))
            counters["forwarded"] += 1
    return forwarded, counters


def close_replies(events):
    """Host writes ('data', word) and ('end',) to the replies that are sent."""
    replies = []
    counters = {"local_sent": 0, "local_drops": 0}
    open_reply = []
    bad = False
    for event in events:
        if event[0] == "data":
            if len(open_reply) >= MAX_REPLY:
                bad = True
            else:
                open_reply.append(event[1])
        elif event[0] == "end":
            if bad:
                counters["local_drops"] += 1
            elif open_reply:
                replies.append(with_crc(open_reply))
                counters["local_sent"] += 1
            open_reply = []
            bad = False
        else:
            raise ValueError(f"unknown local event {event!r}")
    return replies, counters


class BackChannel:
    """Cycle model of the merge, one call of step per bc_clk cycle."""

    def __init__(self, far_words=QUEUE_WORDS, local_words=QUEUE_WORDS):
        self.far_words = far_words
        self.local_words = local_words
        self.far_queue = deque()
        self.far_queued_words = 0
        self.receiving = []
        self.receive_drop = False
        self.local_queue = deque()
        self.local_queued_words = 0
        self.open_reply = []
        self.open_bad = False
        self.sending = deque()
        self.sending_source = None
        self.reply_starts = []
        self.reply_waits = 0
        self.counters = {"forwarded": 0, "crc_errors": 0, "drops": 0,
                         "local_sent": 0, "local_drops": 0}

    def far_free(self):
        used = self.far_queued_words + len(self.receiving)
        if self.sending_source == "far":
            used += len(self.sending)
        return self.far_words - used

    def local_free(self):
        used = self.local_queued_words + len(self.open_reply)
        if self.sending_source == "local":
            used += max(len(self.sending) - 1, 0)
        return self.local_words - used

    # Host side
    def local_data(self, word):
        if self.open_bad or len(self.open_reply) >= MAX_REPLY or self.local_free() <= 0:
            self.open_bad = True
            return
        self.open_reply.append(word & 0xFFFF)

    def local_end(self):
        if self.open_bad:
            self.counters["local_drops"] += 1
        elif self.open_reply:
            self.local_queue.append(self.open_reply)
            self.local_queued_words += len(self.open_reply)
        self.open_reply = []
        self.open_bad = False

    # Output at packet boundaries
    def _choose(self):
        if self.local_queue:
            reply = self.local_queue[0]
            if self.far_free() >= len(reply) + 1 + HEADROOM:
                self.local_queue.popleft()
                self.local_queued_words -= len(reply)
                self.reply_starts.append(self.far_free())
                self.sending = deque(with_crc(reply))
                self.sending_source = "local"
                self.counters["local_sent"] += 1
                return
            self.reply_waits += 1
        if self.far_queue:
            packet = self.far_queue.popleft()
            self.far_queued_words -= len(packet)
            self.sending = deque(packet)
            self.sending_source = "far"

    def _send(self):
        if not self.sending:
            self.sending_source = None
            self._choose()
        if not self.sending:
            return None
        word = self.sending.popleft()
        source = self.sending_source
        last = not self.sending
        if last:
            self.sending_source = None
        return word, last, source

    # Far-end input
    def _receive(self, word, last):
        if not self.receive_drop:
            if len(self.receiving) >= MAX_PACKET or self.far_free() <= 0:
                self.receive_drop = True
                self.receiving = []
            else:
                self.receiving.append(word & 0xFFFF)
        if not last:
            return
        if self.receive_drop:
            self.counters["drops"] += 1
        elif crc_good(self.receiving):
            self.far_queue.append(self.receiving)
            self.far_queued_words += len(self.receiving)
            self.counters["forwarded"] += 1
        else:
            self.counters["crc_errors"] += 1
        self.receiving = []
        self.receive_drop = False

    def step(self, far=None, local=None):
        """far is (word, last) or None; local is ('data', word), ('end',) or None."""
        output = self._send()
        if far is not None:
            self._receive(*far)
        if local is not None:
            if local[0] == "data":
                self.local_data(local[1])
            else:
                self.local_end()
        return output


def split_packets(words):
    """(word, last) pairs to packets."""
    packets = []
    current = []
    for word, last in words:
        current.append(word)
        if last:
            packets.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a packet")
    return packets
