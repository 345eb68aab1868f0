# Field and job model tests

import random
import unittest

import gen_cases
from sfe_field import (LEVELS, MASK, generator, inverse, mul, mul_schoolbook, mul_x)
from sfe_model import (bases_from_increment_table, check_result, evaluate_polynomial, fold_codeword, fold_table, increment_base,
                       increment_table, increment_table_size, increments_from_basis, leaf_tag, pack_lanes,
                       random_job, reads_on_chip, round_increments, round_plan, run_job, twiddles_direct,
                       twiddles_walk, writes_on_chip)

CORNERS = [1, 2, 3, MASK, 1 << 127, (1 << 64) - 1, (1 << 64) | 1, MASK ^ 1] + [generator(k) for k in range(LEVELS)]


def random_elements(count, seed):
    source = random.Random(seed)
    return [source.getrandbits(128) for _ in range(count)]


def flipped_multiply(a, b, level=LEVELS):
    return mul(a, b, level) ^ (1 << 5)


def untwisted_multiply(a, b, level=LEVELS):
    # Drop the T(a1*b1) term, so X_k^2 = 1 and the ring is no field
    if level == 0:
        return a & b
    half = 1 << (level - 1)
    mask = (1 << half) - 1
    a0 = a & mask
    a1 = a >> half
    b0 = b & mask
    b1 = b >> half
    low_product = untwisted_multiply(a0, b0, level - 1)
    high_product = untwisted_multiply(a1, b1, level - 1)
    middle_product = untwisted_multiply(a0 ^ a1, b0 ^ b1, level - 1)
    low = low_product ^ high_product
    high = middle_product ^ low_product ^ high_product
    return low | (high << half)


# Checking helpers

def tower_failures(multiply):
    failures = []
    for k in range(LEVELS):
        x = generator(k)

        # Build X_(k-1)*X_k from the layout: hi = X_(k-1), lo = 0
        cross = generator(k - 1) << (1 << k)
        for level in (k + 1, LEVELS):
            if multiply(generator(k - 1), x, level) != cross:
                failures.append((k, level, "cross"))
            if multiply(x, x, level) != cross ^ 1:
                failures.append((k, level, "square"))
    return failures


def multiplier_mismatches(multiply, pairs):
    return [(a, b) for a, b in pairs if multiply(a, b) != mul_schoolbook(a, b)]


def inverse_failures(multiply, elements):
    return [a for a in elements if multiply(a, inverse(a)) != 1]


def twiddle_mismatches(increments, basis):
    count = 1 << len(basis)
    walk = twiddles_walk(increments, count)
    direct = twiddles_direct(basis, count)
    return [i for i in range(count) if walk[i] != direct[i]]


class FieldTest(unittest.TestCase):

    def test_generator_relation(self):
        self.assertEqual(tower_failures(mul), [])
        self.assertEqual(tower_failures(mul_schoolbook), [])

    def test_generator_values(self):
        self.assertEqual(generator(-1), 1)
        for k in range(LEVELS):
            self.assertEqual(generator(k), 1 << (1 << k))

    def test_small_products_by_hand(self):
        # X_0^2 = X_0 + 1 and X_1^2 = X_0*X_1 + 1
        self.assertEqual(mul(2, 2), 3)
        self.assertEqual(mul(4, 4), 9)
        self.assertEqual(mul(3, 2), 1)

    def test_mul_x_is_generator_product(self):
        for a in random_elements(50, 11) + CORNERS:
            for level in range(1, LEVELS + 1):
                value = a & ((1 << (1 << level)) - 1)
                self.assertEqual(mul_x(value, level), mul(value, generator(level - 1), level))

    def test_karatsuba_matches_schoolbook(self):
        values = random_elements(160, 12)
        pairs = list(zip(values[::2], values[1::2]))
        pairs += [(a, b) for a in CORNERS[:6] for b in CORNERS[:6]]
        pairs += [(0, a) for a in CORNERS]
        self.assertEqual(multiplier_mismatches(mul, pairs), [])

    def test_subfields_closed(self):
        for level in range(1, LEVELS):
            limit = 1 << (1 << level)
            for a, b in zip(random_elements(20, 13 + level), random_elements(20, 23 + level)):
                product = mul(a % limit, b % limit)
                self.assertLess(product, limit)
                self.assertEqual(product, mul(a % limit, b % limit, level))

    def test_inverse(self):
        elements = random_elements(40, 14) + CORNERS
        self.assertEqual(inverse_failures(mul, elements), [])
        self.assertEqual(inverse(1), 1)
        with self.assertRaises(ZeroDivisionError):
            inverse(0)

    def test_ring_laws(self):
        values = random_elements(300, 15)
        for a, b, c in zip(values[0::3], values[1::3], values[2::3]):
            self.assertEqual(mul(a, b), mul(b, a))
            self.assertEqual(mul(mul(a, b), c), mul(a, mul(b, c)))
            self.assertEqual(mul(a, b ^ c), mul(a, b) ^ mul(a, c))
            self.assertEqual(mul(a, 1), a)
            self.assertEqual(mul(a, 0), 0)

    def test_checks_catch_bad_multipliers(self):
        values = random_elements(20, 16)
        pairs = list(zip(values[::2], values[1::2]))
        self.assertNotEqual(multiplier_mismatches(flipped_multiply, pairs), [])
        self.assertNotEqual(tower_failures(flipped_multiply), [])
        self.assertNotEqual(inverse_failures(flipped_multiply, values), [])
        self.assertNotEqual(multiplier_mismatches(untwisted_multiply, pairs), [])
        self.assertNotEqual(tower_failures(untwisted_multiply), [])


class TwiddleTest(unittest.TestCase):

    def test_walk_matches_direct(self):
        for width in range(1, 11):
            basis = random_elements(width, 100 + width)
            self.assertEqual(twiddle_mismatches(increments_from_basis(basis), basis), [])

    def test_check_catches_bad_increment(self):
        basis = random_elements(5, 17)
        increments = increments_from_basis(basis)
        increments[2] ^= 1
        self.assertNotEqual(twiddle_mismatches(increments, basis), [])

        # Raw basis elements in place of prefix sums
        self.assertNotEqual(twiddle_mismatches(basis, basis), [])

    def test_increment_table_size(self):
        self.assertEqual(increment_table_size(30, 30), 465)
        largest = max(increment_table_size(m, r) for m in range(3, 31) for r in range(1, m + 1))
        self.assertEqual(largest, 465)

    def test_bases_from_increments(self):
        job = random_job(5, 4, 60)
        table = increment_table(5, job.bases)
        self.assertEqual(bases_from_increment_table(5, 4, table), job.bases)

    def test_increment_table_layout(self):
        m = 30
        bases = [random_elements(m + 1 - k, 200 + k) for k in range(1, m + 1)]
        table = increment_table(m, bases)
        self.assertEqual(len(table), 465)
        self.assertEqual(increment_base(m, 1), 0)
        self.assertEqual(increment_base(m, 2), 30)
        self.assertEqual(increment_base(m, 30), 464)
        for k in range(1, m + 1):
            self.assertEqual(round_increments(m, k, table), increments_from_basis(bases[k - 1]))


class FoldTest(unittest.TestCase):

    def test_table_fold_endpoints(self):
        values = random_elements(16, 18)
        self.assertEqual(fold_table(values, 0), values[0::2])
        self.assertEqual(fold_table(values, 1), values[1::2])

    def test_codeword_fold_at_twiddle(self):
        codeword = random_elements(16, 19)
        twiddles = twiddles_direct(random_elements(3, 20), 8)
        for i, twiddle in enumerate(twiddles):
            self.assertEqual(fold_codeword(codeword, twiddles, twiddle)[i], codeword[2 * i])
            self.assertEqual(fold_codeword(codeword, twiddles, twiddle ^ 1)[i], codeword[2 * i + 1])

    def test_constant_codeword_stays_constant(self):
        value = random_elements(1, 21)[0]
        twiddles = twiddles_direct(random_elements(3, 22), 8)
        challenge = random_elements(1, 23)[0]
        self.assertEqual(fold_codeword([value] * 16, twiddles, challenge), [value] * 8)

    def test_polynomial_endpoints(self):
        polynomial = tuple(random_elements(3, 24))
        self.assertEqual(evaluate_polynomial(polynomial, 0), polynomial[0])
        self.assertEqual(evaluate_polynomial(polynomial, 1), polynomial[1])

    def test_job_identities(self):
        for m, rounds, seed in [(3, 1, 1), (3, 3, 2), (4, 2, 3), (5, 5, 4), (6, 3, 5)]:
            with self.subTest(m=m, rounds=rounds):
                self.assertEqual(check_result(run_job(random_job(m, rounds, seed))), [])

    def test_job_check_catches_bad_multiplier(self):
        job = random_job(4, 3, 6)
        errors = check_result(run_job(job, flipped_multiply))
        self.assertTrue(any("inner product" in error for error in errors), errors)
        self.assertTrue(any("codeword fold" in error for error in errors), errors)

    def test_job_check_catches_bad_twiddle(self):
        result = run_job(random_job(4, 2, 7))
        result.rounds[1].twiddles[3] ^= 1
        self.assertNotEqual(check_result(result), [])


class RoundTest(unittest.TestCase):

    def test_counts(self):
        for m, rounds in [(3, 3), (4, 2), (5, 5), (6, 1)]:
            result = run_job(random_job(m, rounds, 30 + m))
            self.assertEqual(len(result.rounds), rounds + 1)
            self.assertEqual(len(result.rounds[0].input_beats), 2 ** m)
            self.assertEqual(result.rounds[0].writeback_beats, [])
            self.assertEqual(result.rounds[0].leaves, [])
            for k in range(1, rounds + 1):
                outcome = result.rounds[k]
                self.assertEqual(len(outcome.input_beats), 2 ** (m + 1 - k))
                self.assertEqual(len(outcome.writeback_beats), 2 ** (m + 1 - k))
                self.assertEqual(len(outcome.folded_codeword), 2 ** (m + 1 - k))
                self.assertEqual(len(outcome.folded_table), 2 ** (m - k))
                self.assertEqual(len(outcome.leaves), max(1, 2 ** (m - 1 - k)) if k < m else 1)
                self.assertEqual(outcome.polynomial is None, k == rounds)

    def test_half_leaf(self):
        result = run_job(random_job(3, 3, 40))
        last = result.rounds[3]
        self.assertEqual(len(last.folded_codeword), 2)
        self.assertEqual(last.leaves, [(last.folded_codeword[0], last.folded_codeword[1], 0, 0)])

    def test_beat_lanes(self):
        job = random_job(4, 2, 41)
        result = run_job(job)
        round_zero = result.rounds[0].input_beats
        self.assertEqual(round_zero[2], (0, 0, job.table[2], job.table[3]))
        self.assertEqual(round_zero[3], (0, 0, job.weights[2], job.weights[3]))
        first = result.rounds[1]
        self.assertEqual(first.input_beats[5], (job.codeword[10], job.codeword[11], job.weights[4], job.weights[5]))
        self.assertEqual(first.writeback_beats[4], (first.folded_codeword[4], first.folded_table[2]))
        self.assertEqual(first.writeback_beats[5], (first.folded_codeword[5], first.folded_weights[2]))
        self.assertEqual(first.leaves[1], tuple(first.folded_codeword[4:8]))
        second = result.rounds[2]
        self.assertEqual(second.input_beats[0][:2], tuple(first.folded_codeword[0:2]))

    def test_packing(self):
        self.assertEqual(leaf_tag(3, 5), (3 << 32) | 5)
        self.assertEqual(pack_lanes((1, 2, 3, 4)), 1 | (2 << 128) | (3 << 256) | (4 << 384))

    def test_on_chip_rounds(self):
        def on_chip(m, rounds):
            return [row["round"] for row in round_plan(m, rounds) if row["source"] == "on-chip"]

        self.assertEqual(on_chip(30, 30), list(range(23, 31)))
        self.assertEqual(on_chip(9, 9), list(range(2, 10)))
        self.assertEqual(on_chip(3, 3), [2, 3])
        self.assertEqual(on_chip(10, 4), [3, 4])
        self.assertEqual(on_chip(10, 2), [])
        for m in range(3, 31):
            for rounds in range(1, m + 1):
                for k in range(2, rounds + 1):
                    self.assertEqual(reads_on_chip(m, k), writes_on_chip(m, rounds, k - 1), (m, rounds, k))
                self.assertFalse(writes_on_chip(m, rounds, rounds))
                self.assertFalse(reads_on_chip(m, 1))

    def test_credits(self):
        for row in round_plan(9, 9):
            expected = 0 if row["source"] == "on-chip" else row["beats"]
            self.assertEqual(row["west_credits"], expected)


class CaseFileTest(unittest.TestCase):

    def test_committed_cases(self):
        for name, m, rounds, seed in gen_cases.CASES:
            with self.subTest(case=name):
                path = gen_cases.CASE_DIRECTORY / f"{name}.hex"
                self.assertTrue(path.is_file(), f"{path} is missing")
                text = path.read_text()
                self.assertEqual(text.splitlines()[0], gen_cases.HEADER)
                result, expected = gen_cases.build_case(m, rounds, seed)
                self.assertEqual(gen_cases.check_words(gen_cases.parse(text), result), [])
                self.assertEqual(text, expected, f"{path} differs from the generator's output")

    def test_generator_deterministic(self):
        self.assertEqual(gen_cases.build_case(3, 2, 1001)[1], gen_cases.build_case(3, 2, 1001)[1])

    def test_layout(self):
        offsets = gen_cases.layout(3, 2)
        self.assertEqual(offsets["challenges"], 466)
        self.assertEqual(offsets["inputs"], [468, 468 + 32, 468 + 64])
        self.assertEqual(offsets["writeback"], [468 + 80, 468 + 96])
        self.assertEqual(offsets["leaves"], [468 + 104, 468 + 112])
        self.assertEqual(offsets["polynomials"], [468 + 116, 468 + 119])
        self.assertEqual(offsets["total"], 468 + 122)

    def test_check_catches_bad_file(self):
        result, text = gen_cases.build_case(4, 2, 50)
        words = gen_cases.parse(text)
        self.assertEqual(gen_cases.check_words(words, result), [])
        self.assertNotEqual(gen_cases.check_words(words[:-1], result), [])
        self.assertNotEqual(gen_cases.check_words([], result), [])

        corrupted = list(words)
        corrupted[gen_cases.layout(4, 2)["challenges"]] ^= 1
        self.assertNotEqual(gen_cases.check_words(corrupted, result), [])

        corrupted = list(words)
        corrupted[0] ^= 1
        self.assertNotEqual(gen_cases.check_words(corrupted, result), [])

        with self.assertRaises(ValueError):
            gen_cases.parse("// comment\n0123\n")


if __name__ == "__main__":
    unittest.main()
