# Detector reference model

WINDOW = 36
STATES = 8
METRIC_MASK = 0xFFF
METRIC_SIGN = 0x800


def sat6(value):
    return max(-32, min(31, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def targets(taps):
    t0, t1, t2, t3 = taps
    values = []
    for j in range(16):

        # take b[k] from bit 3 down to b[k-3] in bit 0
        x0, x1, x2, x3 = [2 * ((j >> bit) & 1) - 1 for bit in (3, 2, 1, 0)]
        values.append(sat6(t0 * x0 + t1 * x1 + t2 * x2 + t3 * x3))
    return values


def branch_costs(sample, apriori, target, apriori_shift):
    costs = []
    for j in range(16):
        distance = sample - target[j]
        cost = (distance * distance) >> 5

        # charge the a-priori term to the disfavoured bit
        if j < 8 and apriori > 0:
            cost += apriori << apriori_shift
        elif j >= 8 and apriori < 0:
            cost += (-apriori) << apriori_shift
        costs.append(cost)
    return costs


def smaller(u, v):
    return ((u - v) & METRIC_MASK) & METRIC_SIGN != 0


def metric_min(u, v):
    return u if smaller(u, v) else v


def forward_step(alpha, costs):
    following = []
    for state in range(STATES):
        upper = 8 * (state >> 2)
        s0 = 2 * (state & 3)
        s1 = s0 + 1
        path0 = (alpha[s0] + costs[upper + s0]) & METRIC_MASK
        path1 = (alpha[s1] + costs[upper + s1]) & METRIC_MASK
        following.append(metric_min(path0, path1))
    return following


def backward_step(beta, costs):
    previous = []
    for state in range(STATES):
        path0 = (costs[state] + beta[state >> 1]) & METRIC_MASK
        path1 = (costs[8 + state] + beta[4 + (state >> 1)]) & METRIC_MASK
        previous.append(metric_min(path0, path1))
    return previous


def full_llr(alpha, costs, beta):
    totals = [(alpha[j & 7] + costs[j] + beta[j >> 1]) & METRIC_MASK for j in range(16)]

    # reduce each half in the modulo order
    best0 = totals[0]
    for j in range(1, 8):
        best0 = metric_min(best0, totals[j])
    best1 = totals[8]
    for j in range(9, 16):
        best1 = metric_min(best1, totals[j])
    return signed(best0 - best1, 12)


def extrinsic(llr, apriori, apriori_shift, extrinsic_shift):
    value = signed(llr - (apriori << apriori_shift), 13)
    value >>= extrinsic_shift
    return max(-8, min(7, value))


def check_job(samples, apriori, sector_len, taps, apriori_shift, extrinsic_shift):
    if sector_len < 1 or len(samples) != WINDOW * sector_len:
        raise ValueError("samples must hold 36 per window")
    if any(sample < -32 or sample > 31 for sample in samples):
        raise ValueError("sample outside -32..31")
    if apriori is not None:
        if len(apriori) != WINDOW * sector_len:
            raise ValueError("a-priori LLRs must hold 36 per window")
        if any(value < -8 or value > 7 for value in apriori):
            raise ValueError("a-priori LLR outside -8..7")
    if len(taps) != 4 or any(tap < -32 or tap > 31 for tap in taps):
        raise ValueError("taps must be four values in -32..31")
    if not 0 <= apriori_shift <= 3 or not 0 <= extrinsic_shift <= 7:
        raise ValueError("LLR scaling outside A 0..3, E 0..7")


class CostTable:
    def __init__(self, taps, apriori_shift):
        self.target = targets(taps)
        self.apriori_shift = apriori_shift
        self.rows = {}

    def costs(self, sample, apriori):
        key = (sample, apriori)
        row = self.rows.get(key)
        if row is None:
            row = branch_costs(sample, apriori, self.target, self.apriori_shift)
            self.rows[key] = row
        return row


def run_segment(samples, apriori, L, w0, n, taps, A, E):
    check_job(samples, apriori, L, taps, A, E)
    return segment_llrs(samples, apriori, L, w0, n, taps, A, E)


def segment_llrs(samples, apriori, L, w0, n, taps, A, E):
    if n < 1 or w0 < 0 or w0 + n > L:
        raise ValueError("segment outside the sector")
    table = CostTable(taps, A)
    last = w0 + n - 1

    def prior(k, used):
        if apriori is None or not used:
            return 0
        return apriori[k]

    # warm up over the preceding window
    alpha = [0] * STATES
    if w0 > 0:
        for k in range(WINDOW * (w0 - 1), WINDOW * w0):
            alpha = forward_step(alpha, table.costs(samples[k], 0))

    llrs = []
    for window in range(w0, last + 1):
        start = WINDOW * window

        # run forward and keep alpha of each step
        stored = []
        for k in range(start, start + WINDOW):
            stored.append(alpha)
            alpha = forward_step(alpha, table.costs(samples[k], prior(k, True)))

        # acquire beta over the next window
        beta = [0] * STATES
        if window < L - 1:
            inside = window < last
            for k in range(start + 2 * WINDOW - 1, start + WINDOW - 1, -1):
                beta = backward_step(beta, table.costs(samples[k], prior(k, inside)))

        # run backward and form the LLRs
        window_llrs = [0] * WINDOW
        for k in range(start + WINDOW - 1, start - 1, -1):
            a = prior(k, True)
            costs = table.costs(samples[k], a)
            window_llrs[k - start] = extrinsic(full_llr(stored[k - start], costs, beta), a, A, E)
            beta = backward_step(beta, costs)
        llrs.extend(window_llrs)
    return llrs


def segments(L, G):
    if G < 1:
        raise ValueError("segment length must be at least 1")
    return [(w0, min(G, L - w0)) for w0 in range(0, L, G)]


def run_pass(samples, apriori, L, G, taps, A, E):
    check_job(samples, apriori, L, taps, A, E)
    llrs = []
    for w0, n in segments(L, G):
        llrs.extend(segment_llrs(samples, apriori, L, w0, n, taps, A, E))
    return llrs


def pack_words(values, per_word, bits):
    if len(values) % per_word:
        raise ValueError("value count is not a whole number of words")
    mask = (1 << bits) - 1
    if any(value < -(1 << (bits - 1)) or value >= 1 << (bits - 1) for value in values):
        raise ValueError("value outside its field")
    words = []
    for base in range(0, len(values), per_word):
        word = 0
        for k in range(per_word):
            word |= (values[base + k] & mask) << (bits * k)
        words.append(word)
    return words


def unpack_words(words, per_word, bits):
    values = []
    for word in words:
        if word < 0 or word >> (per_word * bits):
            raise ValueError("word wider than its fields")
        for k in range(per_word):
            values.append(signed(word >> (bits * k), bits))
    return values


def pack_sample_words(samples):
    return pack_words(samples, 6, 6)


def unpack_sample_words(words):
    return unpack_words(words, 6, 6)


def pack_llr_words(llrs):
    return pack_words(llrs, 9, 4)


def unpack_llr_words(words):
    return unpack_words(words, 9, 4)
