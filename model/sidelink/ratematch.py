# Rate matching and recovery

import numpy as np

CODE_LENGTH = 512
CODED_BITS = 360
CRC_BITS = 24
SHORTENING_FILL = 31

SUBBLOCK_PATTERN = (0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
                    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31)

INTERLEAVER = np.array([16 * SUBBLOCK_PATTERN[n >> 4] + (n & 15) for n in range(CODE_LENGTH)])


def is_punctured(payload_size):
    return 16 * (payload_size + CRC_BITS) <= 7 * CODED_BITS


def sent_range(payload_size):
    if is_punctured(payload_size):
        return CODE_LENGTH - CODED_BITS, CODE_LENGTH
    return 0, CODED_BITS


def unsent_code_positions(payload_size):
    first, last = sent_range(payload_size)
    return sorted(int(INTERLEAVER[n]) for n in range(CODE_LENGTH) if not first <= n < last)


def quantize_llr(value):
    return max(-32, min(31, (int(value) + 512) >> 10))


def recover(coded_llrs, payload_size):
    first, last = sent_range(payload_size)
    fill = 0 if is_punctured(payload_size) else SHORTENING_FILL
    buffer = [fill] * CODE_LENGTH
    buffer[first:last] = [int(v) for v in coded_llrs]
    codeword = [0] * CODE_LENGTH
    for n in range(CODE_LENGTH):
        codeword[INTERLEAVER[n]] = buffer[n]
    return codeword


def select(codeword_bits, payload_size):
    first, last = sent_range(payload_size)
    interleaved = [int(codeword_bits[INTERLEAVER[n]]) for n in range(CODE_LENGTH)]
    return interleaved[first:last]
