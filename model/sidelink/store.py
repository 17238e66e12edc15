# Symbol store and RE words

STORE_WORDS = 1024
REGION_WORDS = 256
WORDS_PER_SUBCHANNEL = 45
WORDS_PER_PRB = 6


def to_unsigned(value, width):
    return int(value) & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_word(even, odd):
    return (to_unsigned(even[0], 16) | to_unsigned(even[1], 16) << 16
            | to_unsigned(odd[0], 16) << 32 | to_unsigned(odd[1], 16) << 48)


def unpack_word(word):
    return ((to_signed(word, 16), to_signed(word >> 16, 16)),
            (to_signed(word >> 32, 16), to_signed(word >> 48, 16)))


def pack_res(res):
    return [pack_word(res[k], res[k + 1]) for k in range(0, len(res), 2)]


def tuser(symbol, antenna):
    return (symbol << 1) | antenna


class Store:
    def __init__(self):
        self.words = [None] * STORE_WORDS
        self.reset_slot()

    def reset_slot(self):
        self.counts = [0] * 4
        self.dropped = 0

    # Write one accepted word the way the ingress places it
    def accept(self, user, data, two_antennas):
        symbol = user >> 1
        antenna = user & 1
        if symbol == 3:
            self.dropped += 1
            return
        region = symbol if symbol < 2 else 2 + antenna
        if region == 3 and not two_antennas:
            self.dropped += 1
            return
        if self.counts[region] >= REGION_WORDS:
            self.dropped += 1
            return
        self.words[region * REGION_WORDS + self.counts[region]] = data
        self.counts[region] += 1

    def read(self, region, offset):
        word = self.words[region * REGION_WORDS + offset]
        if word is None:
            raise ValueError("read of a store word that no slot has written: region %d offset %d" % (region, offset))
        return word

    def res(self, region, first_word, count):
        values = []
        for w in range(first_word, first_word + count):
            values.extend(unpack_word(self.read(region, w)))
        return values

    def prb_res(self, antenna, prb):
        return self.res(2 + antenna, WORDS_PER_PRB * prb, WORDS_PER_PRB)

    def subchannel_res(self, subchannel):
        first = WORDS_PER_SUBCHANNEL * subchannel
        return (self.res(0, first, WORDS_PER_SUBCHANNEL)
                + self.res(1, first, WORDS_PER_SUBCHANNEL))
