# Detector model tests

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import detector

WINDOW = 36
EDGES = [(state, bit, 8 * bit + state, 4 * bit + (state >> 1)) for state in range(8) for bit in (0, 1)]


# reference in unbounded integers
class UnboundedSegment:
    def __init__(self, samples, apriori, L, taps, A, E):
        self.samples = samples
        self.apriori = apriori
        self.L = L
        self.A = A
        self.E = E
        self.forward_offset = 0
        self.values = []
        for j in range(16):
            bits = [(j >> 3) & 1, (j >> 2) & 1, (j >> 1) & 1, j & 1]
            total = sum(tap * (2 * bit - 1) for tap, bit in zip(taps, bits))
            self.values.append(min(31, max(-32, total)))

    def prior(self, k, used):
        if self.apriori is None or not used:
            return 0
        return self.apriori[k]

    def cost(self, k, j, a):
        d = self.samples[k] - self.values[j]
        bit = j >> 3
        penalty = 0
        if bit == 0 and a > 0:
            penalty = a * 2 ** self.A
        if bit == 1 and a < 0:
            penalty = -a * 2 ** self.A
        return d * d // 32 + penalty

    def normalize(self, metrics):
        low = min(metrics)
        return low, [metric - low for metric in metrics]

    def forward(self, alpha, k, a):
        following = [None] * 8
        for state, bit, j, target in EDGES:
            path = alpha[state] + self.cost(k, j, a)
            if following[target] is None or path < following[target]:
                following[target] = path
        low, following = self.normalize(following)
        self.forward_offset += low
        return following

    def backward(self, beta, k, a):
        previous = [None] * 8
        for state, bit, j, target in EDGES:
            path = beta[target] + self.cost(k, j, a)
            if previous[state] is None or path < previous[state]:
                previous[state] = path
        return self.normalize(previous)[1]

    def llr(self, alpha, beta, k, a):
        best = [None, None]
        for state, bit, j, target in EDGES:
            total = alpha[state] + self.cost(k, j, a) + beta[target]
            if best[bit] is None or total < best[bit]:
                best[bit] = total
        value = (best[0] - best[1] - a * 2 ** self.A) // 2 ** self.E
        return max(-8, min(7, value))

    def run(self, w0, n):
        alpha = [0] * 8
        if w0 > 0:
            for k in range(WINDOW * (w0 - 1), WINDOW * w0):
                alpha = self.forward(alpha, k, 0)
        result = []
        for window in range(w0, w0 + n):
            steps = range(WINDOW * window, WINDOW * (window + 1))
            alphas = {}
            for k in steps:
                alphas[k] = alpha
                alpha = self.forward(alpha, k, self.prior(k, True))
            beta = [0] * 8
            if window + 1 < self.L:
                inside = window + 1 < w0 + n
                for k in reversed(range(WINDOW * (window + 1), WINDOW * (window + 2))):
                    beta = self.backward(beta, k, self.prior(k, inside))
            llrs = {}
            for k in reversed(steps):
                a = self.prior(k, True)
                llrs[k] = self.llr(alphas[k], beta, k, a)
                beta = self.backward(beta, k, a)
            result.extend(llrs[k] for k in steps)
        return result


def random_sector(rng, L, with_apriori):
    samples = [rng.randint(-32, 31) for _ in range(WINDOW * L)]
    apriori = [rng.randint(-8, 7) for _ in range(WINDOW * L)] if with_apriori else None
    return samples, apriori


def noiseless(bits, taps):
    samples = []
    history = [0, 0, 0] + bits
    for k in range(len(bits)):
        x = [2 * history[k + 3 - i] - 1 for i in range(4)]
        samples.append(max(-32, min(31, sum(t * v for t, v in zip(taps, x)))))
    return samples


class Arithmetic(unittest.TestCase):
    def test_targets(self):
        print("\n  targets of 3,9,9,3 / 31,31,31,31 / -2,7,11,4", flush=True)
        values = detector.targets([3, 9, 9, 3])
        self.assertEqual(len(values), 16)
        self.assertEqual(values[0], -24)
        self.assertEqual(values[15], 24)
        self.assertEqual(values[8], -18)
        self.assertEqual(values[1], -18)
        self.assertEqual(values[6], 12)
        self.assertEqual(values[9], -12)
        saturated = detector.targets([31, 31, 31, 31])
        self.assertEqual(saturated[15], 31)
        self.assertEqual(saturated[0], -32)
        self.assertEqual(saturated[8], -32)
        self.assertEqual(saturated[9], 0)
        self.assertEqual(detector.targets([-2, 7, 11, 4])[0], -20)
        self.assertEqual(detector.targets([-2, 7, 11, 4])[8], -24)

    def test_branch_costs(self):
        print("\n  branch costs with a-priori terms", flush=True)
        target = detector.targets([3, 9, 9, 3])
        costs = detector.branch_costs(10, 3, target, 1)
        self.assertEqual(costs[0], 34 * 34 // 32 + 6)
        self.assertEqual(costs[15], 196 // 32)
        self.assertEqual(costs[8], 28 * 28 // 32)
        costs = detector.branch_costs(-32, -8, detector.targets([31, 31, 31, 31]), 3)
        self.assertEqual(costs[15], 63 * 63 // 32 + 64)
        self.assertEqual(costs[0], 0)
        self.assertEqual(max(costs), 188)

    def test_modulo_order(self):
        print("\n  sign-of-difference comparison", flush=True)
        self.assertTrue(detector.smaller(4095, 2))
        self.assertFalse(detector.smaller(2, 4095))
        self.assertTrue(detector.smaller(3, 5))
        self.assertFalse(detector.smaller(100, 100))
        self.assertEqual(detector.metric_min(10, 4000), 4000)
        self.assertEqual(detector.metric_min(4000, 10), 4000)
        self.assertEqual(detector.metric_min(1000, 2500), 1000)

    def test_extrinsic(self):
        print("\n  extrinsic scaling and saturation", flush=True)
        self.assertEqual(detector.extrinsic(100, 3, 1, 3), 7)
        self.assertEqual(detector.extrinsic(-5, 0, 0, 1), -3)
        self.assertEqual(detector.extrinsic(-100, -8, 3, 2), -8)
        self.assertEqual(detector.extrinsic(20, 5, 2, 3), 0)
        self.assertEqual(detector.extrinsic(-1, 0, 0, 3), -1)
        self.assertEqual(detector.extrinsic(13, -2, 1, 2), 4)

    def test_full_llr_wraps(self):
        print("\n  LLR from totals that straddle the wrap", flush=True)
        alpha = [4090, 4095, 3, 10, 4094, 4093, 5, 6]
        beta = [0] * 8
        costs = [0] * 16
        costs[0] = 7
        self.assertEqual(detector.full_llr(alpha, costs, beta), 3)
        costs = [50] * 8 + [0] * 8
        self.assertEqual(detector.full_llr(alpha, costs, beta), 50)


class Recursion(unittest.TestCase):
    def test_matches_unbounded(self):
        rng = random.Random(7)
        wraps = 0
        for trial in range(40):
            L = rng.randint(2, 32)
            G = rng.choice([L, rng.randint(1, L)])
            taps = [rng.choice([-32, 31, rng.randint(-32, 31)]) for _ in range(4)]
            A = rng.randint(0, 3)
            E = rng.randint(0, 7)
            samples, apriori = random_sector(rng, L, trial % 4 != 0)
            print("\n  trial %d: L=%d G=%d taps=%s A=%d E=%d" % (trial, L, G, taps, A, E), end="", flush=True)
            expected = []
            for w0, n in detector.segments(L, G):
                reference = UnboundedSegment(samples, apriori, L, taps, A, E)
                expected.extend(reference.run(w0, n))
                wraps += reference.forward_offset // 4096
            self.assertEqual(detector.run_pass(samples, apriori, L, G, taps, A, E), expected)
        print("\n  forward metrics wrapped %d times" % wraps, flush=True)
        self.assertGreater(wraps, 20)

    def test_steps_across_wrap(self):
        print("\n  single steps from metrics placed across the wrap", flush=True)
        rng = random.Random(13)
        for trial in range(2000):
            base = rng.randint(0, 4095)
            spread = rng.choice([0, 564])
            alpha = [rng.randint(0, spread) for _ in range(8)]
            beta = [rng.randint(0, spread) for _ in range(8)]
            costs = [rng.randint(0, 188) for _ in range(16)]
            wrapped_alpha = [(base + metric) % 4096 for metric in alpha]
            wrapped_beta = [(base + metric) % 4096 for metric in beta]
            forward = [min(alpha[state] + costs[j] for state, bit, j, target in EDGES if target == following)
                       for following in range(8)]
            backward = [min(beta[target] + costs[j] for state, bit, j, target in EDGES if state == previous)
                        for previous in range(8)]
            self.assertEqual(detector.forward_step(wrapped_alpha, costs), [(base + m) % 4096 for m in forward])
            self.assertEqual(detector.backward_step(wrapped_beta, costs), [(base + m) % 4096 for m in backward])
            totals = [[alpha[state] + costs[j] + beta[target] for state, b, j, target in EDGES if b == bit]
                      for bit in (0, 1)]
            shift = rng.randint(0, 4095)
            shifted_alpha = [(shift + metric) % 4096 for metric in alpha]
            self.assertEqual(detector.full_llr(shifted_alpha, costs, wrapped_beta), min(totals[0]) - min(totals[1]))

    def test_largest_costs(self):
        print("\n  costs near 188 on every step", flush=True)
        rng = random.Random(11)
        L = 4
        taps = [31, 31, 31, 31]
        samples = [rng.choice([-32, 31]) for _ in range(WINDOW * L)]
        apriori = [rng.choice([-8, 7]) for _ in range(WINDOW * L)]
        for E in (0, 4):
            reference = UnboundedSegment(samples, apriori, L, taps, 3, E)
            self.assertEqual(detector.run_segment(samples, apriori, L, 0, L, taps, 3, E), reference.run(0, L))

    def test_noiseless_signs(self):
        rng = random.Random(3)
        taps = [3, 9, 9, 3]
        L = 6
        bits = [rng.randint(0, 1) for _ in range(WINDOW * L)]
        samples = noiseless(bits, taps)
        for G in (1, 2, 4, 6):
            print("\n  noiseless sector, G=%d" % G, end="", flush=True)
            llrs = detector.run_pass(samples, None, L, G, taps, 0, 0)
            self.assertEqual([1 if llr > 0 else 0 for llr in llrs], bits)
            self.assertNotIn(0, llrs)
        print(flush=True)

    def test_noiseless_last_bit(self):
        print("\n  last bit seen through t0 alone", flush=True)
        taps = [3, 9, 9, 3]
        bits = [1, 0] * 18 * 8
        bits[-1] = 1
        llrs = detector.run_pass(noiseless(bits, taps), None, 8, 8, taps, 0, 0)
        self.assertEqual(llrs[-1], 1)

    def test_output_range(self):
        print("\n  output length and range", flush=True)
        rng = random.Random(5)
        samples, apriori = random_sector(rng, 5, True)
        llrs = detector.run_pass(samples, apriori, 5, 2, [4, 10, 10, 4], 2, 0)
        self.assertEqual(len(llrs), WINDOW * 5)
        self.assertTrue(all(-8 <= llr <= 7 for llr in llrs))
        self.assertIn(7, llrs)
        self.assertIn(-8, llrs)


class Segments(unittest.TestCase):
    def setUp(self):
        rng = random.Random(19)
        self.L = 7
        self.taps = [-2, 7, 11, 4]
        self.samples, self.apriori = random_sector(rng, self.L, True)

    def segment(self, samples, apriori, w0, n, L=None):
        return detector.run_segment(samples, apriori, L or self.L, w0, n, self.taps, 2, 1)

    def perturbed(self, values, windows, low, high):
        rng = random.Random(23)
        changed = list(values)
        for window in windows:
            for k in range(WINDOW * window, WINDOW * (window + 1)):
                changed[k] = rng.randint(low, high)
        return changed

    def test_segment_lengths(self):
        print("\n  segment cut of L=12, G=5", flush=True)
        self.assertEqual(detector.segments(12, 5), [(0, 5), (5, 5), (10, 2)])
        self.assertEqual(detector.segments(8, 8), [(0, 8)])
        self.assertEqual(detector.segments(3, 9), [(0, 3)])

    def test_schedule_independent(self):
        print("\n  segments run in any order", flush=True)
        cuts = detector.segments(self.L, 3)
        pieces = {}
        for w0, n in reversed(cuts):
            pieces[w0] = self.segment(self.samples, self.apriori, w0, n)
        joined = [llr for w0, n in cuts for llr in pieces[w0]]
        self.assertEqual(detector.run_pass(self.samples, self.apriori, self.L, 3, self.taps, 2, 1), joined)

    def test_inputs_outside_segment(self):
        print("\n  segment 3..5 ignores windows 0, 1 and boundary a-priori", flush=True)
        base = self.segment(self.samples, self.apriori, 3, 3)
        far_samples = self.perturbed(self.samples, [0, 1], -32, 31)
        self.assertEqual(self.segment(far_samples, self.apriori, 3, 3), base)
        boundary_apriori = self.perturbed(self.apriori, [0, 1, 2, 6], -8, 7)
        self.assertEqual(self.segment(self.samples, boundary_apriori, 3, 3), base)

        # show that the acquisition window counts
        self.assertNotEqual(self.segment(self.samples, self.perturbed(self.apriori, [5], -8, 7), 3, 3), base)
        self.assertNotEqual(self.segment(self.perturbed(self.samples, [6], -32, 31), self.apriori, 3, 3), base)

        # quiet the segment's first steps so that the warm-up shows
        quiet = self.samples[:WINDOW * 3] + [0] * 4 + self.samples[WINDOW * 3 + 4:]
        warm_up = [-sample - 1 for sample in quiet[:WINDOW * 3]] + quiet[WINDOW * 3:]
        fine = detector.run_segment(quiet, None, self.L, 3, 3, self.taps, 0, 0)
        self.assertNotEqual(detector.run_segment(warm_up, None, self.L, 3, 3, self.taps, 0, 0), fine)

    def test_translation(self):
        print("\n  segment equals the same windows cut out of the sector", flush=True)
        for w0, n in ((3, 2), (2, 5), (1, 1)):
            first = WINDOW * (w0 - 1)
            stop = min(self.L, w0 + n + 1)
            part_samples = self.samples[first:WINDOW * stop]
            part_apriori = self.apriori[first:WINDOW * stop]
            part = self.segment(part_samples, part_apriori, 1, n, stop - w0 + 1)
            self.assertEqual(part, self.segment(self.samples, self.apriori, w0, n))

    def test_whole_pass_first_segment(self):
        print("\n  G=L pass against its first segment", flush=True)
        whole = detector.run_pass(self.samples, None, self.L, self.L, self.taps, 2, 1)
        self.assertEqual(self.segment(self.samples, None, 0, 3), whole[:WINDOW * 3])

        # differ only through the a-priori of the acquisition window
        whole = detector.run_pass(self.samples, self.apriori, self.L, self.L, self.taps, 2, 1)
        part = self.segment(self.samples, self.apriori, 0, 3)
        self.assertEqual(part[:WINDOW * 2], whole[:WINDOW * 2])
        self.assertNotEqual(part[WINDOW * 2:], whole[WINDOW * 2:WINDOW * 3])
        cleared = self.perturbed(self.apriori, [3], 0, 0)
        whole = detector.run_pass(self.samples, cleared, self.L, self.L, self.taps, 2, 1)
        self.assertEqual(part, whole[:WINDOW * 3])

    def test_whole_pass_after_first_window(self):
        print("\n  G=L pass against segment 1..4 with zero boundary a-priori", flush=True)
        cleared = self.perturbed(self.apriori, [0, 5], 0, 0)
        whole = detector.run_pass(self.samples, cleared, self.L, self.L, self.taps, 2, 1)
        self.assertEqual(self.segment(self.samples, self.apriori, 1, 4), whole[WINDOW:WINDOW * 5])

    def test_bad_inputs(self):
        print("\n  inputs out of range are refused", flush=True)
        with self.assertRaises(ValueError):
            self.segment(self.samples, self.apriori, 5, 3)
        with self.assertRaises(ValueError):
            self.segment(self.samples[:-1], self.apriori, 0, 1)
        with self.assertRaises(ValueError):
            detector.run_pass([32] * WINDOW, None, 1, 1, self.taps, 0, 0)
        with self.assertRaises(ValueError):
            detector.run_pass([0] * WINDOW, [8] * WINDOW, 1, 1, self.taps, 0, 0)


class Packing(unittest.TestCase):
    def test_sample_words(self):
        print("\n  sample words", flush=True)
        words = detector.pack_sample_words([1, -1, 0, 0, 0, -32])
        self.assertEqual(words, [1 | 0x3F << 6 | 0x20 << 30])
        rng = random.Random(29)
        samples = [rng.randint(-32, 31) for _ in range(6 * 50)]
        words = detector.pack_sample_words(samples)
        self.assertTrue(all(0 <= word < 1 << 36 for word in words))
        self.assertEqual(detector.unpack_sample_words(words), samples)

    def test_llr_words(self):
        print("\n  LLR words", flush=True)
        words = detector.pack_llr_words([-8, 7, 0, 0, 0, 0, 0, 0, -1])
        self.assertEqual(words, [0x8 | 0x7 << 4 | 0xF << 32])
        rng = random.Random(31)
        llrs = [rng.randint(-8, 7) for _ in range(9 * 50)]
        words = detector.pack_llr_words(llrs)
        self.assertTrue(all(0 <= word < 1 << 36 for word in words))
        self.assertEqual(detector.unpack_llr_words(words), llrs)

    def test_bad_words(self):
        print("\n  packing refuses partial words and wide values", flush=True)
        with self.assertRaises(ValueError):
            detector.pack_llr_words([0] * 8)
        with self.assertRaises(ValueError):
            detector.pack_sample_words([32, 0, 0, 0, 0, 0])
        with self.assertRaises(ValueError):
            detector.unpack_llr_words([1 << 36])


if __name__ == "__main__":
    unittest.main(verbosity=2)
