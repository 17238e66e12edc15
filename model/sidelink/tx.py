# Test signal generation

import cmath
import math

from . import correlator
from . import polar
from . import ratematch

FULL_SCALE = 32767


def quantize(value):
    return max(-FULL_SCALE - 1, min(FULL_SCALE, int(math.floor(value + 0.5))))


def random_payload(rng, payload_size):
    return [rng.randrange(2) for _ in range(payload_size)]


def pscch_bits(payload, payload_size, frozen):
    codeword = polar.encode(payload, frozen)
    return ratematch.select(codeword, payload_size)


def pscch_res(bits, amplitude, noise, rng):
    res = []
    for k in range(len(bits) // 2):
        i = amplitude * (1 - 2 * bits[2 * k]) + rng.gauss(0.0, noise)
        q = amplitude * (1 - 2 * bits[2 * k + 1]) + rng.gauss(0.0, noise)
        res.append((quantize(i), quantize(q)))
    return res


def noise_res(count, noise, rng):
    return [(quantize(rng.gauss(0.0, noise)), quantize(rng.gauss(0.0, noise))) for _ in range(count)]


def base_sequence(codes):
    return [cmath.exp(1j * math.pi * correlator.phase(c) / 4) for c in codes]


# Sum the cyclically shifted base sequences of one PRB and add noise
def psfch_res(codes, transmissions, noise, rng):
    sequence = base_sequence(codes)
    res = []
    for n in range(correlator.SHIFTS):
        value = 0j
        for shift, gain in transmissions:
            value += gain * sequence[n] * cmath.exp(2j * math.pi * shift * n / correlator.SHIFTS)
        value += complex(rng.gauss(0.0, noise), rng.gauss(0.0, noise))
        res.append((quantize(value.real), quantize(value.imag)))
    return res
