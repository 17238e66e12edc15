# Polar code and list decoder

import numpy as np

from . import crc
from . import ratematch

CODE_LENGTH = 512
DEPTH = 9
LIST_SIZE = 4
LLR_LIMIT = 127
METRIC_LIMIT = 4095
WEIGHT_BASE = 2.0 ** 0.25


def polarization_weight(index):
    return sum(WEIGHT_BASE ** j for j in range(DEPTH) if (index >> j) & 1)


# Order positions from most to least reliable, ties to the lower index
RELIABILITY = sorted(range(CODE_LENGTH), key=lambda i: (-polarization_weight(i), i))


def test_frozen_set(payload_size):
    info_count = payload_size + crc.WIDTH
    prefrozen = set(ratematch.unsent_code_positions(payload_size))
    information = [i for i in RELIABILITY if i not in prefrozen][:info_count]
    frozen = [True] * CODE_LENGTH
    for i in information:
        frozen[i] = False
    return frozen


def information_positions(frozen):
    return [i for i in range(CODE_LENGTH) if not frozen[i]]


def transform(bits):
    word = np.array(bits, dtype=np.uint8).copy()
    span = 1
    while span < CODE_LENGTH:
        blocks = word.reshape(-1, 2 * span)
        blocks[:, :span] ^= blocks[:, span:]
        span *= 2
    return word


def encode(payload, frozen):
    message = crc.attach(payload)
    positions = information_positions(frozen)
    if len(positions) != len(message):
        raise ValueError("frozen set does not leave K positions")
    source = np.zeros(CODE_LENGTH, dtype=np.uint8)
    source[positions] = message
    return transform(source)


class ListDecoder:
    def __init__(self, channel, frozen):
        self.frozen = list(frozen)
        self.positions = information_positions(frozen)
        first = np.tile(np.array(channel, dtype=np.int32), (LIST_SIZE, 1))
        self.llr = [first] + [np.zeros((LIST_SIZE, CODE_LENGTH >> d), dtype=np.int32)
                              for d in range(1, DEPTH + 1)]
        self.left = [np.zeros((LIST_SIZE, CODE_LENGTH >> (d + 1)), dtype=np.uint8) for d in range(DEPTH)]
        self.sums = [np.zeros((LIST_SIZE, CODE_LENGTH >> d), dtype=np.uint8) for d in range(DEPTH + 1)]
        self.decisions = np.zeros((LIST_SIZE, CODE_LENGTH), dtype=np.uint8)
        self.metric = [0] * LIST_SIZE
        self.active = [0]
        self.clonings = 0
        self.kills = 0
        self.metric_saturations = 0

    def add_metric(self, value, penalty):
        total = value + penalty
        if total > METRIC_LIMIT:
            self.metric_saturations += 1
            return METRIC_LIMIT
        return total

    # Reorder every per-path store so that slot k holds the state of path order[k]
    def permute(self, order):
        for array in self.llr[1:] + self.left:
            array[:] = array[order]
        self.decisions[:] = self.decisions[order]

    def leaf(self, position):
        values = self.llr[DEPTH][:, 0]
        if self.frozen[position]:
            for path in self.active:
                if values[path] < 0:
                    self.metric[path] = self.add_metric(self.metric[path], -int(values[path]))
            self.decisions[:, position] = 0
            self.sums[DEPTH][:, 0] = 0
            return

        # Offer two candidates per active path
        offers = {}
        for path in self.active:
            value = int(values[path])
            hard = 1 if value < 0 else 0
            for bit in (0, 1):
                penalty = abs(value) if bit != hard else 0
                offers[2 * path + bit] = self.add_metric(self.metric[path], penalty)
        if len(offers) <= LIST_SIZE:
            survivors = set(offers)
        else:
            ranked = sorted(offers, key=lambda c: (offers[c], c))
            survivors = set(ranked[:LIST_SIZE])

        # Continue, clone or free each path
        continuing = {}
        clones = []
        for path in self.active:
            keep_zero = 2 * path in survivors
            keep_one = 2 * path + 1 in survivors
            if keep_zero:
                continuing[path] = (path, 0, offers[2 * path])
                if keep_one:
                    clones.append((path, 1, offers[2 * path + 1]))
            elif keep_one:
                continuing[path] = (path, 1, offers[2 * path + 1])
            else:
                self.kills += 1
        free = [slot for slot in range(LIST_SIZE) if slot not in continuing]
        for clone, slot in zip(clones, free):
            continuing[slot] = clone
        self.clonings += len(clones)

        order = list(range(LIST_SIZE))
        for slot, (parent, _, _) in continuing.items():
            order[slot] = parent
        if order != list(range(LIST_SIZE)):
            self.permute(order)
        for slot, (_, bit, value) in continuing.items():
            self.decisions[slot, position] = bit
            self.metric[slot] = value
        self.active = sorted(continuing)
        self.sums[DEPTH][:, 0] = self.decisions[:, position]

    def node(self, depth, start):
        if depth == DEPTH:
            self.leaf(start)
            return
        half = CODE_LENGTH >> (depth + 1)
        parent = self.llr[depth]
        child = self.llr[depth + 1]

        # Left child with f
        upper = parent[:, :half]
        lower = parent[:, half:]
        sign = np.where((upper < 0) != (lower < 0), -1, 1)
        child[:] = sign * np.minimum(np.abs(upper), np.abs(lower))
        self.node(depth + 1, start)
        self.left[depth][:] = self.sums[depth + 1]

        # Right child with g
        upper = parent[:, :half]
        lower = parent[:, half:]
        child[:] = np.clip(np.where(self.left[depth] == 1, lower - upper, lower + upper), -LLR_LIMIT, LLR_LIMIT)
        self.node(depth + 1, start + half)

        # Combine partial sums
        self.sums[depth][:, :half] = self.left[depth] ^ self.sums[depth + 1]
        self.sums[depth][:, half:] = self.sums[depth + 1]

    def run(self, payload_size):
        self.llr[0][:] = np.clip(self.llr[0], -LLR_LIMIT, LLR_LIMIT)
        self.node(0, 0)
        passing = []
        for path in self.active:
            bits = self.decisions[path, self.positions]
            passing.append(crc.passes(bits))
        candidates = [p for p, ok in zip(self.active, passing) if ok]
        pool = candidates if candidates else list(self.active)
        reported = min(pool, key=lambda p: (self.metric[p], p))
        bits = self.decisions[reported, self.positions]
        return DecodeResult(
            crc_pass=bool(candidates),
            metric=self.metric[reported],
            path=reported,
            payload=[int(b) for b in bits[:payload_size]],
            clonings=self.clonings,
            kills=self.kills,
            metric_saturations=self.metric_saturations,
            path_metrics=list(self.metric),
        )


class DecodeResult:
    def __init__(self, **fields):
        self.__dict__.update(fields)

    def __repr__(self):
        return "DecodeResult(crc_pass=%s, metric=%d, path=%d, clonings=%d, kills=%d)" % (
            self.crc_pass, self.metric, self.path, self.clonings, self.kills)


def decode(channel, frozen, payload_size):
    return ListDecoder(channel, frozen).run(payload_size)
