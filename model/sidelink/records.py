# Record, descriptor and half layouts

RECORD_PSFCH = 1
RECORD_SCI = 2
UNMONITORED = 3
HALF_WORDS = 73


def field(value, low, width):
    if value < 0 or value >> width:
        raise ValueError("value %d does not fit %d bits" % (value, width))
    return value << low


def descriptor_word(payload_size, subchannel, slot, energy, last):
    return (field(payload_size, 0, 8) | field(subchannel, 8, 3) | field(slot, 13, 12)
            | field(energy, 25, 23) | field(int(last), 48, 1))


def half_words(codeword, frozen, descriptor):
    words = []

    # Pack channel LLRs, four pairs a word
    for w in range(64):
        word = 0
        for j in range(4):
            word |= (codeword[4 * w + j] & 0x3F) << (6 * j)
            word |= (codeword[256 + 4 * w + j] & 0x3F) << (6 * j + 24)
        words.append(word)

    # Pack frozen flags
    for q in range(8):
        word = 0
        for b in range(64):
            if frozen[64 * q + b]:
                word |= 1 << b
        words.append(word)

    words.append(descriptor)
    return words


def payload_words(payload):
    words = []
    for first in range(0, len(payload), 64):
        word = 0
        for b, bit in enumerate(payload[first:first + 64]):
            word |= int(bit) << b
        words.append(word)
    return words


def psfch_record(slot, config, decisions):
    header = (field(RECORD_PSFCH, 60, 4) | field(slot % 4096, 48, 12)
              | field(int(config.two_antennas), 16, 1) | field(config.num_prbs, 8, 6)
              | field(len(config.resources), 0, 6))
    body = 0
    for r in range(32):
        code = decisions[r] if r < len(decisions) else UNMONITORED
        body |= code << (2 * r)
    return [(1, 0, header), (0, 1, body)]


def sci_record(slot, subchannel, energy, payload_size, result):
    header = (field(RECORD_SCI, 60, 4) | field(slot % 4096, 48, 12) | field(energy, 24, 23)
              | field(result.metric, 12, 12) | field(payload_size, 4, 8)
              | field(int(result.crc_pass), 3, 1) | field(subchannel, 0, 3))
    if not result.crc_pass:
        return [(1, 1, header)]
    body = payload_words(result.payload)
    beats = [(1, 0, header)]
    for k, word in enumerate(body):
        beats.append((0, int(k == len(body) - 1), word))
    return beats
