# PSCCH energy, candidate queue and LLRs

from . import ratematch


def subchannel_energy(res):
    return sum((i >> 8) ** 2 + (q >> 8) ** 2 for i, q in res)


def candidate_queue(energies, threshold):
    above = [s for s, energy in enumerate(energies) if energy > threshold]
    return sorted(above, key=lambda s: (-energies[s], s))


def coded_llrs(res):
    llrs = []
    for i, q in res:
        llrs.append(ratematch.quantize_llr(i))
        llrs.append(ratematch.quantize_llr(q))
    return llrs
