#!/usr/bin/env python3
"""Token-selection indexer reference model"""

import argparse
import random
import sys
from dataclasses import dataclass, field

SLICES = 8
SLICE_TOKENS = 1024
TOKENS = SLICES * SLICE_TOKENS
SAMPLES_PER_SLICE = 16

# Samples on each side of the rank for the score-pass pivots
WINDOW = 14
RANK = 16
MAX_K = (1 << 14) - 1

ABOVE = 0
BETWEEN = 1
BELOW = 2
BUCKET_NAMES = ("above", "between", "below")

PIVOT_TOP = 32767
PIVOT_BOTTOM = -32768
EMPTY_MIN = 32767
EMPTY_MAX = -32768

SCORE_MIN = -16256
SCORE_MAX = 16384

# Widest bucket that pass i can leave behind, i = 0 for the score pass.
# Each refine keeps at most ceil(w / 3) of a range of width w.
WIDTH_BOUND = [SCORE_MAX - SCORE_MIN + 1]
while WIDTH_BOUND[-1] > 1:
    WIDTH_BOUND.append(-(-WIDTH_BOUND[-1] // 3))
MAX_PASSES = len(WIDTH_BOUND)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def key_elements(sketch):
    return tuple(signed(sketch >> (4 * i), 4) for i in range(RANK))


def query_elements(vector):
    return tuple(signed(vector >> (8 * i), 8) for i in range(RANK))


def pack_key(elements):
    sketch = 0
    for i, element in enumerate(elements):
        sketch |= (element & 0xF) << (4 * i)
    return sketch


def pack_query(elements):
    vector = 0
    for i, element in enumerate(elements):
        vector |= (element & 0xFF) << (8 * i)
    return vector


def valid_in_slice(n, slice_number):
    return max(0, min(SLICE_TOKENS, n - SLICE_TOKENS * slice_number))


def sample_offsets(slice_valid):
    return [j * slice_valid // SAMPLES_PER_SLICE for j in range(SAMPLES_PER_SLICE)]


def choose_pivots(samples, k, n):
    """Return (low, high, r) for the score pass from the valid samples."""
    ordered = sorted(samples, reverse=True)
    count = len(ordered)
    if k < n:
        r = -(-k * count // n)
    else:
        r = count
    # Sample v_i of the rule is ordered[i - 1]
    high = ordered[r - 1 - WINDOW] if r - WINDOW >= 1 else PIVOT_TOP
    low = ordered[r - 1 + WINDOW] if r + WINDOW <= count else PIVOT_BOTTOM
    return low, high, r


def refine_pivots(minimum, maximum):
    width = maximum - minimum + 1
    low = minimum + width // 3
    high = minimum + (2 * width) // 3 - 1
    return low, high


def bucket_of(score, low, high):
    if score > high:
        return ABOVE
    if score >= low:
        return BETWEEN
    return BELOW


@dataclass
class PassRecord:
    kind: str
    low: int
    high: int
    counts: list
    ranges: list
    totals: tuple
    wanted_before: int
    bucket: int = BETWEEN
    final: bool = False
    committed_after: int = 0
    wanted_after: int = 0
    minimum: int = EMPTY_MIN
    maximum: int = EMPTY_MAX
    takes: list = field(default_factory=list)

    def describe(self):
        total_above, total_between, total_below = self.totals
        text = (f"{self.kind:6s} L={self.low:6d} H={self.high:6d} "
                f"A={total_above:5d} B={total_between:5d} W={total_below:5d} "
                f"R={self.wanted_before:5d} -> {BUCKET_NAMES[self.bucket]}")
        if self.final:
            text += f" final takes={self.takes}"
        return text


@dataclass
class QueryResult:
    total: int
    kth_score: object
    must: set
    ties: set
    passes: int
    pass_log: list
    pivots: object
    samples: list
    rank: int
    selected: set
    slice_totals: list


class Indexer:
    def __init__(self):
        # Banks hold unknown data at power-up, so a testbench writes every pair it uses.
        self.keys = [(0,) * RANK] * TOKENS
        self.sketches = [0] * TOKENS

    def write_pair(self, address, data):
        address &= (1 << 12) - 1
        for half in range(2):
            sketch = (data >> (64 * half)) & ((1 << 64) - 1)
            token = 2 * address + half
            self.sketches[token] = sketch
            self.keys[token] = key_elements(sketch)

    def write_token(self, token, sketch):
        self.sketches[token] = sketch
        self.keys[token] = key_elements(sketch)

    def score(self, vector, token):
        query = query_elements(vector)
        return sum(a * b for a, b in zip(self.keys[token], query))

    def scores(self, vector, n=TOKENS):
        query = query_elements(vector)
        q0, q1, q2, q3, q4, q5, q6, q7, q8, q9, q10, q11, q12, q13, q14, q15 = query
        result = []
        for k0, k1, k2, k3, k4, k5, k6, k7, k8, k9, k10, k11, k12, k13, k14, k15 in self.keys[:n]:
            result.append(k0 * q0 + k1 * q1 + k2 * q2 + k3 * q3 + k4 * q4 + k5 * q5
                          + k6 * q6 + k7 * q7 + k8 * q8 + k9 * q9 + k10 * q10
                          + k11 * q11 + k12 * q12 + k13 * q13 + k14 * q14 + k15 * q15)
        return result

    def query(self, vector, k, n):
        if not 0 <= k <= MAX_K:
            raise ValueError(f"k {k} outside 0..{MAX_K}")
        if not 0 <= n <= TOKENS:
            raise ValueError(f"N {n} outside 0..{TOKENS}")
        total = min(k, n)
        scores = self.scores(vector, n)

        # Compute the expected set by sorting
        if total == 0:
            return QueryResult(0, None, set(), set(), 0, [], None, [], 0, set(),
                               [0] * SLICES)
        kth_score = sorted(scores, reverse=True)[total - 1]
        must = {t for t in range(n) if scores[t] > kth_score}
        ties = {t for t in range(n) if scores[t] == kth_score}

        # Run the sample pass
        slice_valid = [valid_in_slice(n, s) for s in range(SLICES)]
        samples = []
        for s in range(SLICES):
            if slice_valid[s]:
                base = SLICE_TOKENS * s
                samples.extend(scores[base + o] for o in sample_offsets(slice_valid[s]))
        low, high, rank = choose_pivots(samples, k, n)
        pivots = (low, high)

        # Run the score pass and the refine passes
        regions = [[(scores[SLICE_TOKENS * s + o], o) for o in range(slice_valid[s])]
                   for s in range(SLICES)]
        committed = [[] for _ in range(SLICES)]
        committed_count = 0
        log = []
        kind = "score"
        while True:
            split = [[[], [], []] for _ in range(SLICES)]
            for s in range(SLICES):
                for entry in regions[s]:
                    split[s][bucket_of(entry[0], low, high)].append(entry)
            counts = [tuple(len(split[s][b]) for b in range(3)) for s in range(SLICES)]
            ranges = []
            for s in range(SLICES):
                slice_ranges = []
                for b in range(3):
                    values = [entry[0] for entry in split[s][b]]
                    if values:
                        slice_ranges.append((min(values), max(values)))
                    else:
                        slice_ranges.append((EMPTY_MIN, EMPTY_MAX))
                ranges.append(tuple(slice_ranges))
            totals = tuple(sum(counts[s][b] for s in range(SLICES)) for b in range(3))
            wanted = total - committed_count
            record = PassRecord(kind, low, high, counts, ranges, totals, wanted)
            log.append(record)

            # Decide which bucket holds the wanted score
            above, between, _ = totals
            if above >= wanted:
                bucket = ABOVE
            elif above + between >= wanted:
                bucket = BETWEEN
                wanted -= above
                committed_count += above
                for s in range(SLICES):
                    committed[s].extend(split[s][ABOVE])
            else:
                bucket = BELOW
                wanted -= above + between
                committed_count += above + between
                for s in range(SLICES):
                    committed[s].extend(split[s][ABOVE])
                    committed[s].extend(split[s][BETWEEN])
            bucket_count = totals[bucket]
            minimum = min(ranges[s][bucket][0] for s in range(SLICES) if counts[s][bucket])
            maximum = max(ranges[s][bucket][1] for s in range(SLICES) if counts[s][bucket])
            record.bucket = bucket
            record.minimum = minimum
            record.maximum = maximum
            record.committed_after = committed_count
            record.wanted_after = wanted

            # End on an exact count or on a single score
            if bucket_count == wanted:
                record.final = True
                record.takes = [counts[s][bucket] for s in range(SLICES)]
            elif minimum == maximum:
                record.final = True
                before = 0
                for s in range(SLICES):
                    take = max(0, min(wanted - before, counts[s][bucket]))
                    record.takes.append(take)
                    before += counts[s][bucket]
            if record.final:
                for s in range(SLICES):
                    committed[s].extend(split[s][bucket][:record.takes[s]])
                break

            if len(log) >= MAX_PASSES:
                raise AssertionError("refine passes exceed the bound")
            regions = [split[s][bucket] for s in range(SLICES)]
            low, high = refine_pivots(minimum, maximum)
            kind = "refine"

        selected = set()
        slice_totals = []
        for s in range(SLICES):
            slice_totals.append(len(committed[s]))
            selected.update(SLICE_TOKENS * s + o for _, o in committed[s])
        return QueryResult(total, kth_score, must, ties, len(log), log, pivots,
                           samples, rank, selected, slice_totals)


# Key and query builders for directed cases

DEEP_QUERY = [-128] * 14 + [16, 1]


def key_for_score(target):
    """Return a sketch whose score against DEEP_QUERY equals target."""
    for heavy_sum in range(-112, 99):
        rest = target + 128 * heavy_sum
        middle = (rest + 8) // 16
        light = rest - 16 * middle
        if -8 <= middle <= 7 and -8 <= light <= 7:
            elements = []
            remaining = heavy_sum
            for _ in range(14):
                element = max(-8, min(7, remaining))
                elements.append(element)
                remaining -= element
            if remaining == 0:
                return pack_key(elements + [middle, light])
    raise ValueError(f"score {target} cannot be built against the deep query")


def deep_refine_case():
    """Return (sketches, vector, k, n) for a query that needs the most refine passes."""
    vector = pack_query(DEEP_QUERY)
    top = 14455
    bottom = -12680
    chain = []
    minimum = bottom
    while top - minimum + 1 > 2:
        _, high = refine_pivots(minimum, top)
        minimum = high + 1
        chain.append(minimum)
    sketches = [key_for_score(bottom)] * SLICE_TOKENS
    sketches[1] = key_for_score(top)
    for offset, value in enumerate(chain, start=2):
        sketches[offset] = key_for_score(value)
    return sketches, vector, 1, SLICE_TOKENS


# Self-test

def check_result(model, vector, k, n, result, label):
    scores = model.scores(vector, n)
    total = min(k, n)
    ordered = sorted(scores, reverse=True)
    failures = []
    if result.total != total:
        failures.append(f"total {result.total} != {total}")
    if total == 0:
        if result.passes != 0 or result.selected:
            failures.append("a query with T = 0 ran a pass or selected tokens")
    else:
        if result.kth_score != ordered[total - 1]:
            failures.append("kth score differs from the sorted list")
        if len(result.selected) != total:
            failures.append(f"selected {len(result.selected)} tokens, not {total}")
        if not result.must <= result.selected:
            failures.append("a token above the k-th score is missing")
        if not result.selected <= result.must | result.ties:
            failures.append("a token below the k-th score was selected")
        if any(t >= n for t in result.selected):
            failures.append("a token at or beyond N was selected")
        if not 1 <= result.passes <= MAX_PASSES:
            failures.append(f"{result.passes} passes")
        if sum(result.slice_totals) != total:
            failures.append("slice totals do not add up to T")
        for i, record in enumerate(result.pass_log):
            if record.maximum - record.minimum + 1 > WIDTH_BOUND[i]:
                failures.append(f"pass {i} left a bucket wider than the bound")
            if record.final != (i == len(result.pass_log) - 1):
                failures.append(f"pass {i} final flag out of place")
            if sum(record.totals) > n:
                failures.append(f"pass {i} counted more than N tokens")
            if i and sum(record.totals) != result.pass_log[i - 1].totals[result.pass_log[i - 1].bucket]:
                failures.append(f"pass {i} did not read exactly the refined bucket")
        if not result.pass_log[-1].final:
            failures.append("the last pass is not final")
    for failure in failures:
        print(f"FAIL {label}: {failure}")
    return not failures


def random_sketch(rng, values):
    if len(values) == 16:
        return rng.getrandbits(64)
    return pack_key([rng.choice(values) for _ in range(RANK)])


def statistics(seed, count, k):
    rng = random.Random(seed)
    model = Indexer()
    for token in range(TOKENS):
        model.write_token(token, rng.getrandbits(64))
    histogram = {}
    buckets = [0, 0, 0]
    first_regions = [[], [], []]
    region_sums = []
    print(f"running {count} queries, k = {k}, N = {TOKENS}, seed {seed}")
    for case in range(count):
        vector = rng.getrandbits(128)
        result = model.query(vector, k, TOKENS)
        histogram[result.passes] = histogram.get(result.passes, 0) + 1
        log = result.pass_log
        if not log:
            continue
        buckets[log[0].bucket] += 1
        regions = [max(counts[record.bucket] for counts in record.counts)
                   for record in log[:-1]]
        if regions:
            first_regions[log[0].bucket].append(regions[0])
        region_sums.append(sum(regions))
        if (case + 1) % 100 == 0:
            print(f"  {case + 1} queries")
    print("passes: " + ", ".join(f"{p} x{histogram[p]}" for p in sorted(histogram)))
    print(f"mean passes {sum(p * c for p, c in histogram.items()) / count:.2f}")
    for b in range(3):
        sizes = first_regions[b]
        if sizes:
            print(f"score pass chose {BUCKET_NAMES[b]:7s} {buckets[b]:4d} times, largest slice region "
                  f"mean {sum(sizes) / len(sizes):.0f} max {max(sizes)}")
    if region_sums:
        print(f"refine reads, largest slice region of each pass summed: mean "
              f"{sum(region_sums) / len(region_sums):.0f} max {max(region_sums)}")
    return 0


def selftest(seed, count):
    rng = random.Random(seed)
    passed = True
    full_range = list(range(-8, 8))

    print("checking score extremes")
    model = Indexer()
    model.write_token(0, pack_key([-8] * RANK))
    model.write_token(1, pack_key([-8] * RANK))
    if model.score(pack_query([-128] * RANK), 0) != SCORE_MAX:
        print("FAIL highest score")
        passed = False
    if model.score(pack_query([127] * RANK), 1) != SCORE_MIN:
        print("FAIL lowest score")
        passed = False
    if WIDTH_BOUND != [32641, 10881, 3627, 1209, 403, 135, 45, 15, 5, 2, 1]:
        print(f"FAIL width bound {WIDTH_BOUND}")
        passed = False
    print(f"  widths {WIDTH_BOUND}, at most {MAX_PASSES} passes")

    print("checking pair layout")
    model = Indexer()
    model.write_pair(0x201, (0x7 << 64) | 0x1)
    if model.sketches[0x402] != 1 or model.sketches[0x403] != 7:
        print("FAIL pair layout")
        passed = False
    model.write_pair(0x201, 0x2)
    if model.sketches[0x402] != 2 or model.sketches[0x403] != 0:
        print("FAIL later write to one pair")
        passed = False

    print("checking sample offsets and pivots")
    if sample_offsets(1024) != [64 * j for j in range(16)]:
        print("FAIL sample offsets 1024")
        passed = False
    if sample_offsets(5) != [0, 0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3, 4, 4, 4]:
        print("FAIL sample offsets 5")
        passed = False
    if choose_pivots(list(range(128)), 2048, 8192) != (82, 110, 32):
        print("FAIL pivots for k = 2048")
        passed = False
    if choose_pivots(list(range(16)), 1, 16)[:2] != (1, PIVOT_TOP):
        print("FAIL pivots for k = 1")
        passed = False
    if choose_pivots(list(range(16)), 16, 16)[:2] != (PIVOT_BOTTOM, 14):
        print("FAIL pivots for k = N")
        passed = False

    print("checking T = 0, k >= N and equal keys")
    model = Indexer()
    vector = pack_query([rng.randint(-128, 127) for _ in range(RANK)])
    for k, n in ((0, 8192), (5, 0), (0, 0)):
        result = model.query(vector, k, n)
        passed &= check_result(model, vector, k, n, result, f"k={k} N={n}")
    result = model.query(vector, 2048, 8192)
    passed &= check_result(model, vector, 2048, 8192, result, "all zero keys")
    if result.passes != 1 or result.slice_totals != [1024, 1024, 0, 0, 0, 0, 0, 0]:
        print(f"FAIL all zero keys: {result.passes} passes, totals {result.slice_totals}")
        passed = False
    for s in range(TOKENS):
        model.write_token(s, random_sketch(rng, full_range))
    for k, n in ((3000, 3000), (9000, 3000), (16383, 8192), (8192, 8192), (8191, 8192),
                 (1, 1), (2, 1), (1, 5121), (700, 1025)):
        result = model.query(vector, k, n)
        passed &= check_result(model, vector, k, n, result, f"k={k} N={n}")
        if k >= n and result.passes != 1:
            print(f"FAIL k={k} N={n}: {result.passes} passes where one is expected")
            passed = False

    print("checking the deepest refinement")
    sketches, vector, k, n = deep_refine_case()
    model = Indexer()
    for token, sketch in enumerate(sketches):
        model.write_token(token, sketch)
    result = model.query(vector, k, n)
    passed &= check_result(model, vector, k, n, result, "deep refinement")
    print(f"  deep case: {result.passes} passes")
    if result.passes != MAX_PASSES:
        print(f"FAIL deep case took {result.passes} passes, not {MAX_PASSES}")
        passed = False

    print(f"checking {count} random queries, seed {seed}")
    largest = 0
    pass_total = 0
    checked = 0
    for case in range(count):
        model = Indexer()
        style = case % 4
        if style == 0:
            values = full_range
        elif style == 1:
            values = [-1, 0, 1]
        elif style == 2:
            values = [0, 2]
        else:
            values = [rng.randint(-8, 7)]
        n = rng.choice([TOKENS, TOKENS, rng.randint(0, TOKENS), rng.randint(1, 40)])
        for token in range(n):
            model.write_token(token, random_sketch(rng, values))
        k = rng.choice([2048, rng.randint(0, n + 2), rng.randint(0, MAX_K), 1, n])
        k = max(0, min(MAX_K, k))
        vector = pack_query([rng.randint(-128, 127) for _ in range(RANK)])
        result = model.query(vector, k, n)
        if not check_result(model, vector, k, n, result, f"case {case} k={k} N={n}"):
            passed = False
            for record in result.pass_log:
                print("  " + record.describe())
        largest = max(largest, result.passes)
        if result.total:
            pass_total += result.passes
            checked += 1
        if (case + 1) % 50 == 0:
            print(f"  {case + 1} queries, most passes {largest}")
    if checked:
        print(f"  mean passes {pass_total / checked:.2f}, most {largest}")

    print("SELFTEST PASS" if passed else "SELFTEST FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Token-selection indexer reference model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--statistics", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--k", type=int, default=2048)
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.seed, arguments.count)
    if arguments.statistics:
        return statistics(arguments.seed, arguments.count, arguments.k)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
