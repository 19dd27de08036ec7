"""Random 8PSK bursts through two-tap channels, for the test vectors and the BER check.

Only additions, multiplications, divisions and square roots of floats are used, because these are
rounded the same on every IEEE 754 machine, so a seed gives the same integers everywhere. Noise is
the sum of twelve uniform draws (Irwin-Hall), which is Gaussian to within its +-6 sigma range.
"""

import math

from eq_model import SYMBOLS

ROOT_HALF = math.sqrt(0.5)
POINTS = (
    (1.0, 0.0),
    (ROOT_HALF, ROOT_HALF),
    (0.0, 1.0),
    (-ROOT_HALF, ROOT_HALF),
    (-1.0, 0.0),
    (-ROOT_HALF, -ROOT_HALF),
    (0.0, -1.0),
    (ROOT_HALF, -ROOT_HALF),
)

# 3GPP TS 45.004 8PSK mapping of (d(3i), d(3i+1), d(3i+2)) to the phase index, typed here apart
# from the model's labels so that a wrong label shows up as bit errors
STATE_OF_BITS = {
    (1, 1, 1): 0,
    (0, 1, 1): 1,
    (0, 1, 0): 2,
    (0, 0, 0): 3,
    (0, 0, 1): 4,
    (1, 0, 1): 5,
    (1, 0, 0): 6,
    (1, 1, 0): 7,
}
BITS_OF_STATE = {state: bits for bits, state in STATE_OF_BITS.items()}
TAIL_STATE = STATE_OF_BITS[(1, 1, 1)]
TAIL_SYMBOLS = 3


def gaussian(rng):
    return sum(rng.random() for _ in range(12)) - 6.0


def complex_gaussian(rng, power):
    deviation = math.sqrt(power / 2.0)
    return (deviation * gaussian(rng), deviation * gaussian(rng))


def multiply(first, second):
    return (first[0] * second[0] - first[1] * second[1], first[0] * second[1] + first[1] * second[0])


def burst_states(rng):
    """Gray states of one burst, with the tail symbols at both ends, and its 444 bits."""
    states = []
    for k in range(SYMBOLS):
        if k < TAIL_SYMBOLS or k >= SYMBOLS - TAIL_SYMBOLS:
            states.append(TAIL_STATE)
        else:
            states.append(STATE_OF_BITS[tuple(rng.getrandbits(1) for _ in range(3))])
    bits = [bit for state in states for bit in BITS_OF_STATE[state]]
    return states, bits


def random_channel(rng, first_power=0.7, second_power=0.3):
    """Two taps per antenna, Rayleigh, with a mean total power of 1."""
    return [(complex_gaussian(rng, first_power), complex_gaussian(rng, second_power)) for _ in range(2)]


def transmit(rng, channel, states, noise_power, previous_state=None):
    """Received samples[k][n] of antenna n, with complex noise of the given power."""
    if previous_state is None:
        previous_state = rng.randrange(8)
    samples = []
    previous = POINTS[previous_state]
    for state in states:
        current = POINTS[state]
        sample = []
        for first_tap, second_tap in channel:
            direct = multiply(first_tap, current)
            delayed = multiply(second_tap, previous)
            noise = complex_gaussian(rng, noise_power) if noise_power else (0.0, 0.0)
            sample.append((direct[0] + delayed[0] + noise[0], direct[1] + delayed[1] + noise[1]))
        samples.append(sample)
        previous = current
    return samples


def peak(channel, samples):
    values = [abs(part) for antenna in channel for tap in antenna for part in tap]
    values += [abs(part) for sample in samples for pair in sample for part in pair]
    return max(values)


def quantize_value(value, scale):
    return max(-512, min(511, round(value * scale)))


def quantize(channel, samples, scale):
    """Taps and samples as 10-bit integers on one common scale, clipped to the field."""
    taps = tuple(tuple((quantize_value(tap[0], scale), quantize_value(tap[1], scale)) for tap in antenna)
                 for antenna in channel)
    integer_samples = [tuple((quantize_value(pair[0], scale), quantize_value(pair[1], scale))
                             for pair in sample)
                       for sample in samples]
    return taps, integer_samples
