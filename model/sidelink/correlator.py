# PSFCH correlator

TWIDDLE_COS = (4096, 3547, 2048, 0, -2048, -3547, -4096, -3547, -2048, 0, 2048, 3547)
TWIDDLE_SIN = (0, 2048, 3547, 4096, 3547, 2048, 0, -2048, -3547, -4096, -3547, -2048)
CONJUGATE = {1: (1, -1), -1: (1, 1), 3: (-1, -1), -3: (-1, 1)}
ACCUMULATOR_BITS = 22
ENERGY_LIMIT = (1 << 32) - 1
SHIFTS = 12


def phase(code):
    return 2 * code - 3


def codes_to_word(codes):
    word = 0
    for n, code in enumerate(codes):
        word |= code << (2 * n)
    return word


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def despread(re, code):
    cr, ci = CONJUGATE[phase(code)]
    yr, yi = re
    return yr * cr - yi * ci, yr * ci + yi * cr


def term(z, k):
    zr, zi = z
    real = (zr * TWIDDLE_COS[k] + zi * TWIDDLE_SIN[k] + 2048) >> 12
    imag = (zi * TWIDDLE_COS[k] - zr * TWIDDLE_SIN[k] + 2048) >> 12
    return real, imag


def accumulators(res, codes):
    despread_res = [despread(res[n], codes[n]) for n in range(SHIFTS)]
    totals = []
    for m in range(SHIFTS):
        real = imag = 0
        for n in range(SHIFTS):
            qr, qi = term(despread_res[n], (m * n) % SHIFTS)
            real = saturate(real + qr, ACCUMULATOR_BITS)
            imag = saturate(imag + qi, ACCUMULATOR_BITS)
        totals.append((real, imag))
    return totals


def energies(res, codes):
    return [(real >> 6) ** 2 + (imag >> 6) ** 2 for real, imag in accumulators(res, codes)]


def combine(first, second):
    return [min(a + b, ENERGY_LIMIT) for a, b in zip(first, second)]


# Pick, for every RE, the full-scale corner that pushes one accumulator of shift m furthest
def worst_case_res(codes, shift, imaginary, sign):
    corners = [(r, i) for r in (-32768, 32767) for i in (-32768, 32767)]
    res = []
    for n in range(SHIFTS):
        k = (shift * n) % SHIFTS
        res.append(max(corners, key=lambda y: sign * term(despread(y, codes[n]), k)[int(imaginary)]))
    return res
