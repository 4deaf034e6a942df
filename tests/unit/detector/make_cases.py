# Detector unit test cases

import os
import random
import sys

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import detector  # noqa: E402

SAMPLE_WORDS = 6144
LLR_WORDS = 4096
MUST = 1 << 36
MAY = 1 << 37

TAPS_A = [3, 9, 9, 3]
TAPS_B = [-2, 7, 11, 4]
TAPS_C = [4, 10, 10, 4]
TAPS_D = [1, 6, 8, 3]


def channel(seed, L, taps, sigma):
    rng = random.Random(seed)
    bits = [rng.randint(0, 1) for _ in range(detector.WINDOW * L + 3)]
    samples = []
    for k in range(3, len(bits)):
        level = sum(tap * (2 * bits[k - i] - 1) for i, tap in enumerate(taps))
        samples.append(max(-32, min(31, round(level + rng.gauss(0.0, sigma)))))
    return samples


def sector(seed, L, taps, A, E, G, sigma=4.0, passes=0):
    samples = channel(seed, L, taps, sigma)

    # run earlier passes to get a-priori LLRs
    apriori = None
    for _ in range(passes):
        apriori = detector.run_pass(samples, apriori, L, G, taps, A, E)
    return {"L": L, "taps": taps, "A": A, "E": E, "samples": samples, "apriori": apriori}


DONE = 1
ABORTED = 2
EITHER = 3


def job(slot, w0, n, gap=0, abort_delay=0, abort_mask=0, outcome=DONE):
    return {"slot": slot, "w0": w0, "n": n, "gap": gap, "abort_delay": abort_delay,
            "abort_mask": abort_mask, "outcome": outcome}


def phases():
    first = sector(11, 16, TAPS_A, 1, 3, 6)
    later = sector(11, 16, TAPS_A, 1, 3, 6, passes=1)
    pair_b = sector(12, 10, TAPS_B, 2, 2, 5, passes=1)
    pair_c = sector(13, 8, TAPS_C, 0, 5, 3)
    pair_d = sector(14, 9, TAPS_D, 3, 1, 4, passes=2)
    ingress = sector(15, 12, TAPS_D, 1, 2, 7)
    abort_a = sector(16, 16, TAPS_C, 2, 3, 16, passes=1)
    abort_b = sector(17, 8, TAPS_B, 1, 4, 8)
    held_a = sector(18, 8, TAPS_A, 1, 3, 4, passes=1)
    held_b = sector(19, 12, TAPS_B, 2, 2, 4, passes=1)
    held_c = sector(20, 8, TAPS_D, 0, 4, 4)
    later_b = sector(22, 10, TAPS_C, 1, 2, 3, passes=1)
    first_b = sector(23, 10, TAPS_B, 2, 3, 5)
    full = sector(21, 1024, TAPS_A, 1, 3, 512, passes=1)
    return [
        {"name": "first pass, three segments back to back",
         "sectors": {0: first}, "refuse": (0, 0),
         "jobs": [job(0, 0, 6), job(0, 6, 6), job(0, 12, 4)]},
        {"name": "later pass with a-priori, grants refused",
         "sectors": {0: later}, "refuse": (35, 35),
         "jobs": [job(0, 0, 6), job(0, 6, 6), job(0, 12, 4)]},
        {"name": "adjacent jobs with different taps and shifts",
         "sectors": {1: pair_b, 2: pair_c, 0: pair_d}, "refuse": (15, 20),
         "jobs": [job(1, 0, 5), job(2, 0, 3), job(1, 5, 5), job(0, 0, 1), job(2, 3, 4),
                  job(0, 1, 4), job(2, 7, 1), job(0, 5, 4)]},
        {"name": "first pass behind ingress",
         "sectors": {2: ingress}, "refuse": (10, 0), "ramp": (2, 9, 12),
         "jobs": [job(2, 0, 7), job(2, 7, 5)]},
        {"name": "abort in mid-job, then a clean job",
         "sectors": {0: abort_a, 1: abort_b}, "refuse": (20, 20),
         "jobs": [job(0, 0, 16, abort_delay=300, abort_mask=1, outcome=ABORTED), job(1, 0, 8, gap=40)]},
        {"name": "abort the younger, then the older of two held jobs",
         "sectors": {0: held_a, 1: held_b, 2: held_c}, "refuse": (10, 10),
         "jobs": [job(0, 0, 4), job(1, 4, 4, abort_delay=20, abort_mask=2, outcome=ABORTED),
                  job(2, 0, 4, outcome=ABORTED), job(0, 4, 4, abort_delay=6, abort_mask=4),
                  job(1, 8, 4), job(2, 4, 4, gap=0)]},
        {"name": "LLR and sample grants mostly refused",
         "sectors": {1: later_b}, "refuse": (60, 85),
         "jobs": [job(1, 0, 3), job(1, 3, 3), job(1, 6, 4)]},
        {"name": "LLR writes held back on a first pass",
         "sectors": {2: first_b}, "refuse": (0, 93),
         "jobs": [job(2, 0, 5), job(2, 5, 5)]},
        {"name": "full sector in two segments",
         "sectors": {0: full}, "refuse": (0, 0), "limit": 37080,
         "jobs": [job(0, 0, 512), job(0, 512, 512)]},
    ]


def random_phase(seed):
    rng = random.Random(seed)
    sectors = {}
    spans = {}

    # give each slot a short sector and cut it into segments
    for slot in range(3):
        L = rng.randint(8, 20)
        G = rng.randint(1, L)
        taps = [rng.randint(-12, 14) for _ in range(4)]
        sectors[slot] = sector(seed * 7 + slot, L, taps, rng.randint(0, 3), rng.randint(0, 7), G,
                               sigma=rng.uniform(2.0, 6.0), passes=rng.randint(0, 1))
        spans[slot] = [(w0, min(G, L - w0)) for w0 in range(0, L, G)]

    # interleave the segments of the three slots and abort some of them
    jobs = []
    while any(spans.values()) and len(jobs) < 64:
        slot = rng.choice([slot for slot in spans if spans[slot]])
        w0, n = spans[slot].pop(0)
        gap = rng.choice([0, 0, 0, rng.randint(1, 80)])
        if rng.random() < 0.15:
            jobs.append(job(slot, w0, n, gap, rng.randint(1, 250), 1 << rng.randint(0, 2), EITHER))
        else:
            jobs.append(job(slot, w0, n, gap))

    # an abort may hit any job of its slot that is held at the time
    masks = 0
    for entry in jobs:
        masks |= entry["abort_mask"]
    for entry in jobs:
        if masks >> entry["slot"] & 1:
            entry["outcome"] = EITHER
    return {"name": "random jobs, seed %d" % seed, "sectors": sectors,
            "refuse": (rng.choice([0, 10, 40]), rng.choice([0, 10, 40, 90])), "jobs": jobs,
            "ramp": (rng.randint(0, 2), rng.choice([0, 0, 4, 8]), 12)}


def write_memory(path, words):
    with open(path, "w") as handle:
        for address in sorted(words):
            handle.write("@%x %x\n" % (address, words[address]))


def write_phase(number, phase, directory):
    samples = {}
    priors = {}
    expected = {}
    lines = []
    identity = 0

    # place each sector in its slot
    for slot, record in phase["sectors"].items():
        for word, value in enumerate(detector.pack_sample_words(record["samples"])):
            samples[SAMPLE_WORDS * slot + word] = value
        if record["apriori"] is not None:
            for word, value in enumerate(detector.pack_llr_words(record["apriori"])):
                priors[LLR_WORDS * slot + word] = value

    # expect the LLR words of each job, or allow them for an aborted one
    for entry in phase["jobs"]:
        record = phase["sectors"][entry["slot"]]
        base = LLR_WORDS * entry["slot"] + 4 * entry["w0"]
        if entry["outcome"] != ABORTED:
            llrs = detector.run_segment(record["samples"], record["apriori"], record["L"], entry["w0"],
                                        entry["n"], record["taps"], record["A"], record["E"])
            for offset, value in enumerate(detector.pack_llr_words(llrs)):
                if base + offset in expected:
                    raise ValueError("two jobs write one word")
                expected[base + offset] = MUST | value
        else:
            for offset in range(4 * entry["n"]):
                expected[base + offset] = MAY

        # pack the job: gap, abort delay and mask, outcome, id, slot, w0, n, L, a-priori, taps, A, E
        taps = 0
        for position, tap in enumerate(record["taps"]):
            taps |= (tap & 0x3F) << (6 * position)
        fields = [(entry["gap"], 16), (entry["abort_delay"], 16), (entry["abort_mask"], 3),
                  (entry["outcome"], 2), (identity, 4), (entry["slot"], 2), (entry["w0"], 10),
                  (entry["n"], 11), (record["L"], 11), (int(record["apriori"] is not None), 1),
                  (taps, 24), (record["A"], 2), (record["E"], 3)]
        value = 0
        for field, width in fields:
            value = (value << width) | (field & ((1 << width) - 1))
        lines.append("%x" % value)
        identity = (identity + 1) % 16

    # settings: job count, refusals, ramp, stored words, cycle limit
    ramp_slot, ramp_period, ramp_start = phase.get("ramp", (0, 0, 0))
    stored = [6 * phase["sectors"][slot]["L"] if slot in phase["sectors"] else 0 for slot in range(3)]
    settings = [len(phase["jobs"]), phase["refuse"][0], phase["refuse"][1], ramp_slot, ramp_period,
                ramp_start] + stored + [phase.get("limit", 0)]

    stem = os.path.join(directory, "phase%d" % number)
    write_memory(stem + ".samples", samples)
    write_memory(stem + ".priors", priors)
    write_memory(stem + ".expect", expected)
    with open(stem + ".jobs", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(stem + ".cfg", "w") as handle:
        handle.write("\n".join("%x" % value for value in settings) + "\n")
    musts = sum(1 for value in expected.values() if value & MUST)
    print("phase %d: %s, %d jobs, %d LLR words expected" % (number, phase["name"], len(phase["jobs"]), musts))


def main(arguments):
    directory = arguments[0]
    seeds = [int(seed) for seed in arguments[1:]] or [1, 2, 3]
    os.makedirs(directory, exist_ok=True)
    cases = phases() + [random_phase(seed) for seed in seeds]
    for number, phase in enumerate(cases):
        write_phase(number, phase, directory)
    with open(os.path.join(directory, "phases.cfg"), "w") as handle:
        handle.write("%x\n" % len(cases))
    print("wrote %d phases to %s" % (len(cases), directory))


if __name__ == "__main__":
    main(sys.argv[1:])
