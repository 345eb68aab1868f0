# Hoopoe-SFE job model

import argparse
import random
from dataclasses import dataclass, field

from sfe_field import BITS, mul

LOG_LENGTH_MIN = 3
LOG_LENGTH_MAX = 30
MEMORY_WORDS = 256
LANE_MASK = (1 << BITS) - 1


@dataclass
class Job:
    m: int
    rounds: int
    bases: list
    table: list
    weights: list
    codeword: list
    challenges: list


@dataclass
class RoundResult:
    round: int
    input_beats: list
    writeback_beats: list = field(default_factory=list)
    leaves: list = field(default_factory=list)
    polynomial: tuple = None
    twiddles: list = field(default_factory=list)
    folded_codeword: list = field(default_factory=list)
    folded_table: list = field(default_factory=list)
    folded_weights: list = field(default_factory=list)


@dataclass
class JobResult:
    job: Job
    increments: list
    rounds: list


# Round counts and placement

def check_job_size(m, rounds):
    if not LOG_LENGTH_MIN <= m <= LOG_LENGTH_MAX:
        raise ValueError(f"m = {m} outside {LOG_LENGTH_MIN}..{LOG_LENGTH_MAX}")
    if not 1 <= rounds <= m:
        raise ValueError(f"R = {rounds} outside 1..{m}")


def position_bits(m, k):
    return m + 1 - k


def round_beats(m, k):
    if k == 0:
        return 1 << m
    return 1 << position_bits(m, k)


def leaf_count(m, k):
    if k == 0:
        return 0
    return max(1, round_beats(m, k) // 4)


def reads_on_chip(m, k):
    return k >= 2 and (1 << (m + 1 - k)) <= MEMORY_WORDS


def writes_on_chip(m, rounds, k):
    return 1 <= k < rounds and (1 << (m - k)) <= MEMORY_WORDS


def round_plan(m, rounds):
    check_job_size(m, rounds)
    plan = []
    for k in range(rounds + 1):
        on_chip = reads_on_chip(m, k)
        plan.append({
            "round": k,
            "beats": round_beats(m, k),
            "source": "on-chip" if on_chip else "west",
            "west_credits": 0 if on_chip else round_beats(m, k),
            "writes_memories": writes_on_chip(m, rounds, k),
            "writeback_beats": 0 if k == 0 else round_beats(m, k),
            "leaves": leaf_count(m, k),
            "half_leaf": k == m,
            "polynomial": k < rounds,
        })
    return plan


# Twiddle increments

def increments_from_basis(basis):
    increments = []
    running = 0
    for element in basis:
        running ^= element
        increments.append(running)
    return increments


def basis_from_increments(increments):
    basis = []
    previous = 0
    for increment in increments:
        basis.append(increment ^ previous)
        previous = increment
    return basis


def bases_from_increment_table(m, rounds, table):
    return [basis_from_increments(round_increments(m, k, table)) for k in range(1, rounds + 1)]


def increment_base(m, k):
    return sum(position_bits(m, j) for j in range(1, k))


def increment_table_size(m, rounds):
    return increment_base(m, rounds + 1)


def increment_table(m, bases):
    table = []
    for k, basis in enumerate(bases, start=1):
        if len(basis) != position_bits(m, k):
            raise ValueError(f"round {k} basis has {len(basis)} elements, expected {position_bits(m, k)}")
        table.extend(increments_from_basis(basis))
    return table


def round_increments(m, k, table):
    base = increment_base(m, k)
    return table[base:base + position_bits(m, k)]


def trailing_ones(value):
    count = 0
    while value & 1:
        value >>= 1
        count += 1
    return count


def twiddles_direct(basis, count):
    twiddles = []
    for i in range(count):
        twiddle = 0
        for z, element in enumerate(basis):
            if (i >> z) & 1:
                twiddle ^= element
        twiddles.append(twiddle)
    return twiddles


def twiddles_walk(increments, count):
    twiddles = []
    twiddle = 0
    for i in range(count):
        twiddles.append(twiddle)
        if i + 1 < count:
            twiddle ^= increments[trailing_ones(i)]
    return twiddles


# Folds and round polynomial

def fold_codeword(codeword, twiddles, challenge, multiply=mul):
    folded = []
    for i, twiddle in enumerate(twiddles):
        even = codeword[2 * i]
        odd = codeword[2 * i + 1]
        folded.append(even ^ multiply(twiddle ^ challenge, even ^ odd))
    return folded


def fold_table(values, challenge, multiply=mul):
    folded = []
    for j in range(len(values) // 2):
        even = values[2 * j]
        odd = values[2 * j + 1]
        folded.append(even ^ multiply(challenge, even ^ odd))
    return folded


def round_polynomial(table, weights, multiply=mul):
    at_zero = 0
    at_one = 0
    at_infinity = 0
    for j in range(len(table) // 2):
        f_even = table[2 * j]
        f_odd = table[2 * j + 1]
        e_even = weights[2 * j]
        e_odd = weights[2 * j + 1]
        at_zero ^= multiply(f_even, e_even)
        at_one ^= multiply(f_odd, e_odd)
        at_infinity ^= multiply(f_even ^ f_odd, e_even ^ e_odd)
    return (at_zero, at_one, at_infinity)


def evaluate_polynomial(polynomial, point, multiply=mul):
    at_zero, at_one, at_infinity = polynomial
    linear = at_zero ^ at_one ^ at_infinity
    return at_zero ^ multiply(point, linear) ^ multiply(multiply(point, point), at_infinity)


def inner_product(table, weights, multiply=mul):
    total = 0
    for value, weight in zip(table, weights):
        total ^= multiply(value, weight)
    return total


# Stream beats

def west_beats(codeword, table, weights):
    beats = []
    for i in range(len(table)):
        j = i // 2
        pair = table if i % 2 == 0 else weights
        if codeword is None:
            code_lanes = (0, 0)
        else:
            code_lanes = (codeword[2 * i], codeword[2 * i + 1])
        beats.append(code_lanes + (pair[2 * j], pair[2 * j + 1]))
    return beats


def writeback_beats(folded_codeword, folded_table, folded_weights):
    beats = []
    for i, element in enumerate(folded_codeword):
        pair = folded_table if i % 2 == 0 else folded_weights
        beats.append((element, pair[i // 2]))
    return beats


def pack_leaves(folded_codeword):
    leaves = []
    for start in range(0, len(folded_codeword), 4):
        lanes = folded_codeword[start:start + 4]
        leaves.append(tuple(lanes) + (0,) * (4 - len(lanes)))
    return leaves


def leaf_tag(k, index):
    return (k << 32) | index


def pack_lanes(lanes):
    packed = 0
    for n, lane in enumerate(lanes):
        packed |= (lane & LANE_MASK) << (BITS * n)
    return packed


# Job

def random_job(m, rounds, seed):
    check_job_size(m, rounds)
    generator = random.Random(seed)

    def element():
        return generator.getrandbits(BITS)

    bases = [[element() for _ in range(position_bits(m, k))] for k in range(1, rounds + 1)]
    table = [element() for _ in range(1 << m)]
    weights = [element() for _ in range(1 << m)]
    codeword = [element() for _ in range(1 << (m + 1))]
    challenges = [element() for _ in range(rounds)]
    return Job(m, rounds, bases, table, weights, codeword, challenges)


def run_job(job, multiply=mul):
    m = job.m
    check_job_size(m, job.rounds)
    increments = increment_table(m, job.bases)
    table = job.table
    weights = job.weights
    codeword = job.codeword

    # Round 0 sees the table only
    rounds = [RoundResult(
        round=0,
        input_beats=west_beats(None, table, weights),
        polynomial=round_polynomial(table, weights, multiply),
    )]

    for k in range(1, job.rounds + 1):
        challenge = job.challenges[k - 1]
        beats = west_beats(codeword, table, weights)

        # Walk the increments as the engine reads them
        twiddles = twiddles_walk(round_increments(m, k, increments), round_beats(m, k))

        folded_codeword = fold_codeword(codeword, twiddles, challenge, multiply)
        folded_table = fold_table(table, challenge, multiply)
        folded_weights = fold_table(weights, challenge, multiply)
        polynomial = None
        if k < job.rounds:
            polynomial = round_polynomial(folded_table, folded_weights, multiply)

        rounds.append(RoundResult(
            round=k,
            input_beats=beats,
            writeback_beats=writeback_beats(folded_codeword, folded_table, folded_weights),
            leaves=pack_leaves(folded_codeword),
            polynomial=polynomial,
            twiddles=twiddles,
            folded_codeword=folded_codeword,
            folded_table=folded_table,
            folded_weights=folded_weights,
        ))
        codeword = folded_codeword
        table = folded_table
        weights = folded_weights

    return JobResult(job, increments, rounds)


# Checks

def check_result(result, multiply=mul):
    job = result.job
    m = job.m
    errors = []

    # Check counts against the round plan
    for plan, outcome in zip(round_plan(m, job.rounds), result.rounds):
        k = plan["round"]
        if len(outcome.input_beats) != plan["beats"]:
            errors.append(f"round {k}: {len(outcome.input_beats)} input beats, expected {plan['beats']}")
        if len(outcome.writeback_beats) != plan["writeback_beats"]:
            errors.append(f"round {k}: {len(outcome.writeback_beats)} write-back beats, expected {plan['writeback_beats']}")
        if len(outcome.leaves) != plan["leaves"]:
            errors.append(f"round {k}: {len(outcome.leaves)} leaves, expected {plan['leaves']}")
        if (outcome.polynomial is not None) != plan["polynomial"]:
            errors.append(f"round {k}: polynomial presence wrong")
        if plan["half_leaf"] and outcome.leaves and outcome.leaves[0][2:] != (0, 0):
            errors.append(f"round {k}: half leaf has nonzero upper lanes")

    # Check twiddles against the basis directly
    for k in range(1, job.rounds + 1):
        direct = twiddles_direct(job.bases[k - 1], round_beats(m, k))
        if result.rounds[k].twiddles != direct:
            errors.append(f"round {k}: twiddle walk differs from the direct sum")

    # Check each fold against the previous polynomial
    for k in range(1, job.rounds + 1):
        previous = result.rounds[k - 1]
        current = result.rounds[k]
        expected = evaluate_polynomial(previous.polynomial, job.challenges[k - 1], multiply)
        actual = inner_product(current.folded_table, current.folded_weights, multiply)
        if actual != expected:
            errors.append(f"round {k}: folded inner product differs from g_{k - 1}(r_{k - 1})")

    # Check codeword folds against direct twiddles
    codeword = job.codeword
    for k in range(1, job.rounds + 1):
        current = result.rounds[k]
        twiddles = twiddles_direct(job.bases[k - 1], round_beats(m, k))
        expected = fold_codeword(codeword, twiddles, job.challenges[k - 1], multiply)
        if current.folded_codeword != expected:
            errors.append(f"round {k}: codeword fold differs")
        codeword = current.folded_codeword

    return errors


def main():
    parser = argparse.ArgumentParser(description="Print the round plan of a job")
    parser.add_argument("m", type=int)
    parser.add_argument("rounds", type=int)
    arguments = parser.parse_args()

    plan = round_plan(arguments.m, arguments.rounds)
    print("round  beats       source   credits     writes  leaves      polynomial")
    for row in plan:
        leaves = "half" if row["half_leaf"] else str(row["leaves"])
        print(f"{row['round']:5}  {row['beats']:10}  {row['source']:7}  {row['west_credits']:10}  "
              f"{'yes' if row['writes_memories'] else 'no':6}  {leaves:10}  {'yes' if row['polynomial'] else 'no'}")
    print(f"increment words: {increment_table_size(arguments.m, arguments.rounds)}")


if __name__ == "__main__":
    main()
