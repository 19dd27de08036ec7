"""Bit-exact model of the Effingham-EQ burst path.

A burst is given as taps and samples of two antennas. taps[n] is ((h0 I, h0 Q), (h1 I, h1 Q)) of
antenna n, samples[k][n] is (I, Q) of symbol k at antenna n, all 10-bit signed integers.
equalize(taps, samples) returns the 148 LLR triples (bit 0, bit 1, bit 2) as 6-bit sign-magnitude
fields, and pack_llr() turns a triple into the 18-bit llr_data word. Revision A uses the defaults.
revision="B" starts the backward pass with the tail state 256 above the other seven, and
halve=True, which only revision B has, stands for CTRL.HALVE set. trace_burst() also returns the
stored terms, the term and
forward-metric words and the unscaled LLRs, and split_stream() applies the input framing rules
to a stream of (smp_first, smp_data) beats. Every step checks that the 12-bit modular metrics
agree with exact integers, and raises AssertionError where a compared difference reaches 2048.
"""

SYMBOLS = 148
STATES = 8
SHIFT_RESET = 11
TERM_LIMIT = 120
BRANCH_RANGE = 1020
MODULUS = 4096
HALF_MODULUS = 2048
LLR_LIMIT = 31

# 3GPP TS 45.004 8PSK symbol mapping, state l at phase l * pi / 4
GRAY_LABELS = (
    (1, 1, 1),
    (0, 1, 1),
    (0, 1, 0),
    (0, 0, 0),
    (0, 0, 1),
    (1, 0, 1),
    (1, 0, 0),
    (1, 1, 0),
)
TAIL_STATE = 0
TAIL_START = 256
REVISIONS = ("A", "B")


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def clamp(value):
    return max(-TERM_LIMIT, min(TERM_LIMIT, value))


def diagonal(value):
    return (value * 181) >> 8


# correlator

def correlate(taps, samples, shift=SHIFT_RESET):
    check(0 <= shift <= 15, "SHIFT is a 4-bit field")
    check(len(samples) == SYMBOLS, "a burst has 148 samples per antenna")

    def store(total):
        check(-(1 << 21) <= total < (1 << 21), "correlator sum exceeds 22 bits")
        return sat16(total >> shift)

    terms = []
    for sample in samples:
        ar = ai = br = bi = 0
        for antenna in range(2):
            (h0r, h0i), (h1r, h1i) = taps[antenna]
            yr, yi = sample[antenna]
            ar += h0r * yr + h0i * yi
            ai += h0r * yi - h0i * yr
            br += h1r * yr + h1i * yi
            bi += h1r * yi - h1i * yr
        terms.append((store(ar), store(ai), store(br), store(bi)))

    cr = ci = 0
    for antenna in range(2):
        (h0r, h0i), (h1r, h1i) = taps[antenna]
        cr += h0r * h1r + h0i * h1i
        ci += h0i * h1r - h0r * h1i
    return terms, (store(cr), store(ci))


def term_words(terms, coupling):
    words = []
    for term in terms:
        word = 0
        for position, value in enumerate(term):
            word |= (value & 0xFFFF) << (16 * position)
        words.append(word)
    cr, ci = coupling
    words.append((cr & 0xFFFF) | (ci & 0xFFFF) << 16)
    return words


# branch-metric unit

def rotations(real, imag):
    real = clamp(real)
    imag = clamp(imag)
    half = [real, diagonal(real + imag), imag, diagonal(imag - real)]
    return half + [-value for value in half]


def coupling_rotations(coupling):
    cr = clamp(coupling[0])
    ci = clamp(coupling[1])
    half = [cr, diagonal(cr - ci), -ci, -diagonal(cr + ci)]
    return half + [-value for value in half]


def branch_matrix(term, coupling_terms, backward):
    """G(i, j), the branch added to old state i for new state j.

    The backward pass swaps A and B and reverses the coupling index, so that G(i, j) equals
    gamma(j, i) and the adders see the same wiring in both passes.
    """
    ar, ai, br, bi = term
    a_terms = rotations(ar, ai)
    b_terms = rotations(br, bi)
    if backward:
        a_terms, b_terms = b_terms, a_terms
    matrix = []
    for i in range(STATES):
        row = []
        for j in range(STATES):
            difference = (i - j) % STATES if backward else (j - i) % STATES
            row.append(a_terms[j] + b_terms[i] - coupling_terms[difference])
        matrix.append(row)
    return matrix


# add-compare-select

def modular_max(values):
    """Largest value under 12-bit modular comparison, as the ACS and LLR compare trees select it."""
    for value in values:
        if all(signed(value - other, 12) >= 0 for other in values):
            return value
    raise AssertionError("no modular maximum")


def compare_exact(modular, exact, what):
    check(max(exact) - min(exact) < HALF_MODULUS,
          "%s: compared difference %d reaches 2048" % (what, max(exact) - min(exact)))
    winner = modular_max(modular)
    check(winner == max(exact) % MODULUS, "%s: modular maximum differs from exact" % what)
    return winner, max(exact)


def add_compare_select(metrics, exact, matrix, what):
    new_metrics = []
    new_exact = []
    for j in range(STATES):
        candidates = [(metrics[i] + matrix[i][j]) % MODULUS for i in range(STATES)]
        exact_candidates = [exact[i] + matrix[i][j] for i in range(STATES)]
        winner, exact_winner = compare_exact(candidates, exact_candidates, what)
        new_metrics.append(winner)
        new_exact.append(exact_winner)
    check(max(new_exact) - min(new_exact) <= BRANCH_RANGE,
          "%s: metric spread %d above 1020" % (what, max(new_exact) - min(new_exact)))
    return new_metrics, new_exact


# LLR unit

def bit_llrs(alpha, alpha_exact, beta, beta_exact, what):
    sums = [(alpha[s] + beta[s]) % MODULUS for s in range(STATES)]
    sums_exact = [alpha_exact[s] + beta_exact[s] for s in range(STATES)]
    values = []
    for bit in range(3):
        maxima = []
        for level in (0, 1):
            group = [s for s in range(STATES) if GRAY_LABELS[s][bit] == level]
            maxima.append(compare_exact([sums[s] for s in group], [sums_exact[s] for s in group],
                                        "%s bit %d" % (what, bit)))
        (zero, zero_exact), (one, one_exact) = maxima
        check(abs(zero_exact - one_exact) < HALF_MODULUS, "%s bit %d: LLR reaches 2048" % (what, bit))
        value = signed(zero - one, 12)
        check(value == zero_exact - one_exact, "%s bit %d: modular LLR differs from exact" % (what, bit))
        values.append(value)
    return values


def llr_field(value, halve):
    magnitude = abs(value) >> 3
    if halve:
        magnitude >>= 1
    return int(value < 0) << 5 | min(magnitude, LLR_LIMIT)


def pack_llr(fields):
    return fields[0] | fields[1] << 6 | fields[2] << 12


# trellis

def start_metrics(revision):
    check(revision in REVISIONS, "revision is A or B")
    tail = TAIL_START if revision == "B" else 0
    return [tail if state == TAIL_STATE else 0 for state in range(STATES)]


def run_trellis(terms, coupling, halve=False, revision="A"):
    check(len(terms) == SYMBOLS, "148 term words per burst")
    check(revision == "B" or not halve, "revision A has no HALVE bit")
    coupling_terms = coupling_rotations(coupling)

    forward_metrics = []
    metrics = [0] * STATES
    exact = [0] * STATES
    for k in range(SYMBOLS):
        matrix = branch_matrix(terms[k], coupling_terms, backward=False)
        metrics, exact = add_compare_select(metrics, exact, matrix, "forward step %d" % k)
        forward_metrics.append((metrics, exact))

    llr_values = [None] * SYMBOLS
    metrics = start_metrics(revision)
    exact = list(metrics)
    for k in range(SYMBOLS - 1, -1, -1):
        alpha, alpha_exact = forward_metrics[k]
        llr_values[k] = bit_llrs(alpha, alpha_exact, metrics, exact, "symbol %d" % k)
        if k > 0:
            matrix = branch_matrix(terms[k], coupling_terms, backward=True)
            metrics, exact = add_compare_select(metrics, exact, matrix, "backward step %d" % k)

    fields = [tuple(llr_field(value, halve) for value in triple) for triple in llr_values]
    forward_words = []
    for alpha, _ in forward_metrics:
        word = 0
        for s in range(STATES):
            word |= alpha[s] << (12 * s)
        forward_words.append(word)
    return fields, llr_values, forward_words


def trace_burst(taps, samples, shift=SHIFT_RESET, halve=False, revision="A"):
    terms, coupling = correlate(taps, samples, shift)
    fields, llr_values, forward_words = run_trellis(terms, coupling, halve, revision)
    return {
        "terms": terms,
        "coupling": coupling,
        "term_words": term_words(terms, coupling),
        "forward_words": forward_words,
        "llr_values": llr_values,
        "llr_fields": fields,
        "llr_words": [pack_llr(triple) for triple in fields],
    }


def equalize(taps, samples, shift=SHIFT_RESET, halve=False, revision="A"):
    terms, coupling = correlate(taps, samples, shift)
    return run_trellis(terms, coupling, halve, revision)[0]


# input stream

def pack_pair(first, second):
    word = 0
    for position, value in enumerate(first + second):
        check(-512 <= value <= 511, "input field outside 10 bits")
        word |= (value & 0x3FF) << (10 * position)
    return word


def unpack_pair(word):
    values = [signed(word >> (10 * position), 10) for position in range(4)]
    return (values[0], values[1]), (values[2], values[3])


def burst_beats(taps, samples):
    beats = [(1, pack_pair(*taps[0])), (0, pack_pair(*taps[1]))]
    beats += [(0, pack_pair(*sample)) for sample in samples]
    return beats


def split_stream(beats):
    """Complete bursts of a beat stream and the number of framing errors.

    A beat with smp_first = 0 while a header is expected is dropped and counted. A beat with
    smp_first = 1 inside a burst drops the partial burst, is counted, and starts a new burst.
    """
    bursts = []
    errors = 0
    current = None
    for first, data in beats:
        if current is None and not first:
            errors += 1
            continue
        if current is not None and first:
            errors += 1
            current = None
        if current is None:
            current = []
        current.append(data)
        if len(current) == SYMBOLS + 2:
            taps = (unpack_pair(current[0]), unpack_pair(current[1]))
            samples = [unpack_pair(word) for word in current[2:]]
            bursts.append((taps, samples))
            current = None
    return bursts, errors
