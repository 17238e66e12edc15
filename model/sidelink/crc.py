# CRC-24C

GENERATOR = 0x1B2B117
WIDTH = 24
MASK = (1 << WIDTH) - 1


def register_after(bits):
    register = MASK
    for bit in bits:
        feedback = (int(bit) & 1) ^ (register >> (WIDTH - 1))
        register = (register << 1) & MASK
        if feedback:
            register ^= GENERATOR & MASK
    return register


def parity(payload):
    register = register_after(payload)
    return [(register >> (WIDTH - 1 - j)) & 1 for j in range(WIDTH)]


def attach(payload):
    return list(payload) + parity(payload)


def passes(bits):
    return register_after(bits) == 0
