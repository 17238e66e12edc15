# Feedback decisions

DTX = 0
ACK = 1
NACK = 2


def decide(nack_energy, ack_energy, threshold):
    if nack_energy < threshold and ack_energy < threshold:
        return DTX
    return ACK if ack_energy > nack_energy else NACK


def resource_energies(prb_energies, prb, nack_shift):
    if prb not in prb_energies:
        return 0, 0
    energy = prb_energies[prb]
    return energy[nack_shift], energy[(nack_shift + 6) % 12]


def feedback(prb_energies, resources, threshold):
    results = []
    for prb, nack_shift in resources:
        nack, ack = resource_energies(prb_energies, prb, nack_shift)
        results.append(decide(nack, ack, threshold))
    return results
