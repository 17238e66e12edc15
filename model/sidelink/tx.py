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


# Place shifts m and m + 6 of one PRB exactly on energy edges. RE 0 and RE 3 only rotate
# their despread values, so they set both accumulators without rounding, while the other
# REs are mostly odd multiples of 2048, whose terms round at the midpoint. Each accumulator
# part lands on 64 f + r with the given floors f and a residue r of 0 or 63, so a change of
# one LSB in a term moves a floor downwards (r = 0) or upwards (r = 63). Parity ties some
# residues together, so they are drawn until the REs exist, and returned.
def edge_prb_res(codes, shift, floors, rng, attempts=4000):
    other = shift + 6
    rotation = (-1j) ** shift
    for _ in range(attempts):
        residues = [rng.choice((0, 63)) for _ in range(4)]
        res = [(0, 0)] * correlator.SHIFTS
        for n in range(correlator.SHIFTS):
            if n in (0, 3):
                continue
            if rng.random() < 0.75:
                value = 2048 * rng.choice((-3, -1, 1, 3))
                res[n] = (value, 0) if rng.randrange(2) else (0, value)
            else:
                res[n] = (rng.randrange(-6000, 6001), rng.randrange(-6000, 6001))
        totals = correlator.accumulators(res, codes)
        first = complex(64 * floors[0] + residues[0], 64 * floors[1] + residues[1])
        second = complex(64 * floors[2] + residues[2], 64 * floors[3] + residues[3])
        near = first - complex(*totals[shift])
        far = second - complex(*totals[other])
        difference = near - far
        if int(difference.real) % 2 or int(difference.imag) % 2:
            continue

        # Solve RE 0 and RE 3 from their despread values
        placed = []
        for n, z in ((0, (near + far) / 2), (3, difference / 2 / rotation)):
            zr, zi = int(round(z.real)), int(round(z.imag))
            if (zr - zi) % 2:
                break
            cr, ci = correlator.CONJUGATE[correlator.phase(codes[n])]
            y = ((zr * cr + zi * ci) // 2, (zi * cr - zr * ci) // 2)
            if max(abs(y[0]), abs(y[1])) > FULL_SCALE:
                break
            placed.append((n, y))
        if len(placed) < 2:
            continue
        for n, y in placed:
            res[n] = y
        totals = correlator.accumulators(res, codes)
        if totals[shift] == (int(first.real), int(first.imag)) and totals[other] == (int(second.real), int(second.imag)):
            return res, residues
    raise RuntimeError("no edge PRB found for shift %d" % shift)
