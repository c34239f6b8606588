# =====================================================================
# stompbox_model.py   reference model of the burst path and lanes
# =====================================================================

# ---------------------------------------------------------------------
# Codes
# ---------------------------------------------------------------------

CODE_LONG = 0
CODE_MEDIUM = 1
CODE_SHORT = 2

LONG_LENGTH = 16200
LONG_PAYLOAD = 14400
MEDIUM_PAYLOAD = 5040
SHORT_PAYLOAD = 840

PARITY = {CODE_LONG: 1800, CODE_MEDIUM: 900, CODE_SHORT: 280}

MARKER_LENGTH = 32
LANES = 4
STORE_WORDS = 2048

# ---------------------------------------------------------------------
# Register defaults
# ---------------------------------------------------------------------

DEFAULTS = {
    "start_threshold": 0x060,
    "end_threshold":   0x060,
    "start_pattern":   0x5A3C96E1,
    "end_pattern":     0xA5C3691E,
    "scales":          [4, 4, 4, 4],
}


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def words_of(length):
    return (length + 15) // 16


# ---------------------------------------------------------------------
# Codeword cutting
# ---------------------------------------------------------------------

def cut_burst(payload_bits):
    """Return the (code, length) of each codeword of a burst."""
    codewords = []
    remaining = payload_bits

    while remaining >= LONG_PAYLOAD:
        codewords.append((CODE_LONG, LONG_LENGTH))
        remaining -= LONG_PAYLOAD

    if remaining > MEDIUM_PAYLOAD:
        codewords.append((CODE_LONG, remaining + PARITY[CODE_LONG]))
    elif remaining > SHORT_PAYLOAD:
        codewords.append((CODE_MEDIUM, remaining + PARITY[CODE_MEDIUM]))
    elif remaining > 0:
        codewords.append((CODE_SHORT, remaining + PARITY[CODE_SHORT]))

    return codewords


def coded_length(payload_bits):
    return sum(length for _, length in cut_burst(payload_bits))


# ---------------------------------------------------------------------
# Deinterleaving order
# ---------------------------------------------------------------------

def interleave_order(word_count):
    """Codeword offset p(i) carried by channel word i."""
    pairs = (word_count - 1) // 2
    columns = (pairs + 7) // 8
    order = []

    for column in range(columns):
        for row in range(8):
            k = row * columns + column
            if k < pairs:
                order.append(2 * k)
                order.append(2 * k + 1)

    order.extend(range(2 * pairs, word_count))
    return order


# ---------------------------------------------------------------------
# LLR helpers
# ---------------------------------------------------------------------

def unpack_word(word):
    return [signed(word >> (4 * j), 4) for j in range(16)]


def pack_word(llrs):
    word = 0
    for j, llr in enumerate(llrs):
        word |= (llr & 0xF) << (4 * j)
    return word


def scale_llr(llr, scale):
    value = (llr * scale) // 4
    return max(-8, min(7, value))


def correlate(llrs, pattern):
    total = 0
    for k, llr in enumerate(llrs):
        total += -llr if (pattern >> k) & 1 else llr
    return total


# ---------------------------------------------------------------------
# Map entries
# ---------------------------------------------------------------------

class Grant:
    def __init__(self, start, profile, last, size, burst_id):
        self.start = start
        self.profile = profile
        self.last = last
        self.size = size
        self.burst_id = burst_id

    def encode(self):
        word0 = (self.start & 0xFFFFF) | (self.profile << 20) | (int(self.last) << 31)
        word1 = (self.size & 0xFFFF) | ((self.burst_id & 0xFFFF) << 16)
        return word0, word1

    @classmethod
    def decode(cls, word0, word1):
        return cls(word0 & 0xFFFFF, (word0 >> 20) & 3, bool(word0 >> 31),
                   word1 & 0xFFFF, (word1 >> 16) & 0xFFFF)


def grant_list(bank):
    grants = []
    for g in range(128):
        grant = Grant.decode(bank[2 * g], bank[2 * g + 1])
        grants.append(grant)
        if grant.last:
            break
    return grants


def bank_image(grants):
    image = [0] * 256
    for g, grant in enumerate(grants):
        image[2 * g], image[2 * g + 1] = grant.encode()
    return image


# ---------------------------------------------------------------------
# Block model
# ---------------------------------------------------------------------

class Codeword:
    def __init__(self, code, length, burst_id, words):
        self.code = code
        self.length = length
        self.burst_id = burst_id
        self.words = words

    @property
    def descriptor(self):
        return (self.code << 30) | (self.length << 16) | self.burst_id


class Result:
    def __init__(self):
        self.ports = [[] for _ in range(LANES)]
        self.counters = {
            "bursts_found":  0,
            "bursts_missed": 0,
            "ends_missed":   0,
            "codewords":     0,
            "frames":        0,
        }
        self.bursts = []


def run(words, config=None, loads=None, switches=None):
    """Model one reset period.

    words     accepted input words, a list of (llr_word, sideband)
    config    register settings, keys as in DEFAULTS
    loads     {frame: [(bank, image)]}: map images written before that frame
    switches  {frame: bank}: bank switches that take effect at that frame
    """
    settings = dict(DEFAULTS)
    settings.update(config or {})
    loads = loads or {}
    switches = switches or {}
    result = Result()

    start_threshold = signed(settings["start_threshold"], 10)
    end_threshold = signed(settings["end_threshold"], 10)

    # stream of LLRs and frame starts
    llrs = []
    frame_starts = []
    for index, (word, side) in enumerate(words):
        if side == 0:
            frame_starts.append(index)
        llrs.extend(unpack_word(word))
    stream_end = len(llrs)

    banks = [[0] * 256, [0] * 256]
    active = 0
    lane = 0
    burst_end = -1
    result.counters["frames"] = len(frame_starts)

    for frame, first_word in enumerate(frame_starts):
        for bank, image in loads.get(frame, []):
            banks[bank] = list(image)
        if frame in switches:
            active = switches[frame]

        frame_base = 16 * first_word
        if frame + 1 < len(frame_starts):
            frame_limit = 16 * frame_starts[frame + 1]
        else:
            frame_limit = stream_end
        search_from = frame_base

        for grant in grant_list(banks[active]):
            if grant.size == 0:
                continue
            start = frame_base + grant.start

            # overlapping or passed grant
            if start < burst_end or start < search_from:
                result.counters["bursts_missed"] += 1
                continue

            # not reached in this frame
            if start >= frame_limit:
                break

            marker = llrs[start:start + MARKER_LENGTH]
            if correlate(marker, settings["start_pattern"]) < start_threshold:
                result.counters["bursts_missed"] += 1
                search_from = start + MARKER_LENGTH
                continue

            result.counters["bursts_found"] += 1
            position = start + MARKER_LENGTH
            scale = settings["scales"][grant.profile]
            burst = []

            for code, length in cut_burst(8 * grant.size):
                count = words_of(length)
                channel = llrs[position:position + length]
                channel += [0] * (16 * count - length)
                output = [None] * count
                for i, offset in enumerate(interleave_order(count)):
                    chunk = channel[16 * i:16 * i + 16]
                    output[offset] = pack_word([scale_llr(x, scale) for x in chunk])
                codeword = Codeword(code, length, grant.burst_id, output)
                result.ports[lane].append(codeword)
                result.counters["codewords"] += 1
                burst.append((lane, codeword))
                lane = (lane + 1) % LANES
                position += length

            end_marker = llrs[position:position + MARKER_LENGTH]
            if correlate(end_marker, settings["end_pattern"]) < end_threshold:
                result.counters["ends_missed"] += 1
            burst_end = position + MARKER_LENGTH
            result.bursts.append((start, grant, burst))

    return result
