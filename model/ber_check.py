#!/usr/bin/env python3
"""Bit error rate of the model's LLR signs against the transmitted bits.

Each burst goes through a random two-tap channel per antenna at the given Es/N0 per antenna, is
scaled to a peak of 480 of the 10-bit range, and is equalized by the model and by a floating-point
max-log equalizer that uses the Euclidean metric directly. The run fails unless noiseless bursts
decode without error with the revision B tail start and with at most one error in 10,000 bits
without it, the highest SNR stays below a bit error rate of 1e-3, and halving leaves every sign as
it was. Revision A can miss a bit of symbol 147 without noise, where a weak first tap leaves that
symbol in a tie, since no later sample sees it.
"""

import argparse
import random
import sys

import channel
import eq_model

NOISELESS = None
SNR_POINTS = (NOISELESS, 20, 15, 12, 9, 6)
TAIL_SYMBOLS = (0, 1, 2, 145, 146, 147)


def float_equalize(taps, samples):
    points = channel.POINTS
    branches = []
    for sample in samples:
        matrix = [[0.0] * 8 for _ in range(8)]
        for q in range(8):
            for p in range(8):
                distance = 0.0
                for (first_tap, second_tap), pair in zip(taps, sample):
                    direct = channel.multiply(first_tap, points[p])
                    delayed = channel.multiply(second_tap, points[q])
                    real = pair[0] - direct[0] - delayed[0]
                    imag = pair[1] - direct[1] - delayed[1]
                    distance += real * real + imag * imag
                matrix[q][p] = -distance
        branches.append(matrix)

    alphas = []
    alpha = [0.0] * 8
    for matrix in branches:
        alpha = [max(alpha[q] + matrix[q][p] for q in range(8)) for p in range(8)]
        alphas.append(alpha)

    decisions = [None] * len(samples)
    beta = [0.0] * 8
    for k in range(len(samples) - 1, -1, -1):
        sums = [alphas[k][s] + beta[s] for s in range(8)]
        triple = []
        for bit in range(3):
            zero = max(sums[s] for s in range(8) if channel.BITS_OF_STATE[s][bit] == 0)
            one = max(sums[s] for s in range(8) if channel.BITS_OF_STATE[s][bit] == 1)
            triple.append(int(zero - one < 0))
        decisions[k] = triple
        if k > 0:
            matrix = branches[k]
            beta = [max(beta[p] + matrix[q][p] for p in range(8)) for q in range(8)]
    return [bit for triple in decisions for bit in triple]


def signs(fields):
    return [field >> 5 for triple in fields for field in triple]


def count_errors(decisions, bits):
    return sum(decision != bit for decision, bit in zip(decisions, bits))


def run_point(rng, snr, bursts):
    noise_power = 0.0 if snr is NOISELESS else 10.0 ** (-snr / 10.0)
    totals = {"bits": 0, "model": 0, "float": 0, "revision_b": 0, "differ": 0, "tail": 0, "halve": 0}
    for _ in range(bursts):
        states, bits = channel.burst_states(rng)
        taps_float = channel.random_channel(rng)
        received = channel.transmit(rng, taps_float, states, noise_power)
        scale = 480.0 / channel.peak(taps_float, received)
        taps, samples = channel.quantize(taps_float, received, scale)

        fields = eq_model.equalize(taps, samples)
        revision_b = eq_model.equalize(taps, samples, revision="B")
        halved = eq_model.equalize(taps, samples, halve=True, revision="B")
        model_bits = signs(fields)
        float_bits = float_equalize(taps, samples)

        totals["bits"] += len(bits)
        totals["model"] += count_errors(model_bits, bits)
        totals["float"] += count_errors(float_bits, bits)
        totals["revision_b"] += count_errors(signs(revision_b), bits)
        totals["differ"] += count_errors(model_bits, float_bits)
        totals["tail"] += sum(model_bits[3 * k + bit] != 1 for k in TAIL_SYMBOLS for bit in range(3))
        totals["halve"] += count_errors(signs(halved), signs(revision_b))
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bursts", type=int, default=40, help="bursts per SNR point")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    print("%-10s %8s %10s %10s %10s %8s %6s" % ("Es/N0 dB", "bits", "model", "float", "rev B", "differ", "tail"))
    failures = []
    results = []
    for snr in SNR_POINTS:
        totals = run_point(rng, snr, arguments.bursts)
        results.append((snr, totals))
        bits = totals["bits"]
        print("%-10s %8d %10.2e %10.2e %10.2e %8d %6d" % (
            "noiseless" if snr is NOISELESS else snr, bits, totals["model"] / bits,
            totals["float"] / bits, totals["revision_b"] / bits, totals["differ"], totals["tail"]))
        if totals["halve"]:
            failures.append("halving changed %d signs at %s" % (totals["halve"], snr))

    noiseless = results[0][1]
    if noiseless["revision_b"] or noiseless["model"] > 1e-4 * noiseless["bits"]:
        failures.append("noiseless bursts decode with %d errors, %d in revision B" % (
            noiseless["model"], noiseless["revision_b"]))
    best = results[1][1]
    if best["model"] > 1e-3 * best["bits"]:
        failures.append("bit error rate %.2e at %d dB" % (best["model"] / best["bits"], results[1][0]))

    for failure in failures:
        print("FAIL: " + failure)
    print("BER CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
