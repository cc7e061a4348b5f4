#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from gf import alpha, inv, mul            # noqa: E402
from rs import C1                         # noqa: E402
from decoder import c1_pass               # noqa: E402

ROWS = 32
COLUMNS = 128
WORDS = 512
SCENARIO_WORDS = 4 + 3 * WORDS


# DECODER AS THE HARDWARE RUNS IT
# Errata riBM on 17 cells: f erasure steps, then 8 - f discrepancy steps,
# roots by a search over the columns and magnitudes from the high part.
def hardware_decode(row, erasures):
    syndromes = C1.syndromes(row)
    count = len(erasures)
    if count > 8:
        return None
    locators = [alpha(127 - column) for column in erasures]
    delta = syndromes + [0] * 8 + [1]
    theta = list(delta)
    gamma = 1
    k = 0
    for step in range(8):
        shifted = delta[1:] + [0]
        if step < count:
            delta = [shifted[i] ^ mul(locators[step], delta[i]) for i in range(17)]
            theta = list(delta)
            continue
        head = delta[0]
        updated = [mul(gamma, shifted[i]) ^ mul(head, theta[i]) for i in range(17)]
        if head and k >= 0:
            theta = shifted
            gamma = head
            k = -k - 1
        else:
            k += 1
        delta = updated
    if k < 0:
        return None
    length = (8 + count - k) // 2
    psi = delta[8:17]
    omega = delta[0:8]
    corrections = {}
    roots = 0
    for column in range(COLUMNS):
        x = alpha(column + 128)
        odd = 0
        even = 0
        for j, coefficient in enumerate(psi):
            term = mul(coefficient, alpha((column + 128) * j))
            if j % 2:
                odd ^= term
            else:
                even ^= term
        if odd != even:
            continue
        roots += 1
        value = 0
        for i, coefficient in enumerate(omega):
            value ^= mul(coefficient, alpha((column + 128) * (i + 8)))
        if value:
            corrections[column] = mul(value, inv(odd)) if odd else -1
    if roots != length:
        return None
    return corrections


def self_check(trials, seed):
    generator = random.Random(seed)
    mismatches = 0
    for trial in range(trials):
        row = C1.encode([generator.randrange(256) for _ in range(120)])
        count = generator.choice([0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9])
        errors = generator.randrange(0, 7)
        positions = generator.sample(range(COLUMNS), count + errors)
        erasures = sorted(positions[:count])
        for column in positions:
            row[column] ^= generator.randrange(0 if column in erasures else 1, 256)
        if trial % 50 == 0:
            row = random_syndrome_row(generator, row)
        reference = C1.decode(row, erasures)
        result = hardware_decode(row, erasures)
        expected = reference.corrections if reference.corrected else None
        if result != expected:
            mismatches += 1
            print("mismatch: erasures %s, model %s, hardware %s" % (erasures, expected, result))
    print("%d rows compared, %d mismatches" % (trials, mismatches))
    return mismatches == 0


# ROW PATTERNS
def random_syndrome_row(generator, row):
    # parity columns alone reach every syndrome vector
    row = list(row)
    for column in range(120, 128):
        row[column] ^= generator.randrange(256)
    return row


def impulse_row(generator):
    # syndromes (s, 0, ..., 0) have no codeword within distance 4, and the
    # solver's locator is shorter than its length
    row = C1.encode([generator.randrange(256) for _ in range(120)])
    return solve_parity(row, [generator.randrange(1, 256)] + [0] * 7)


def solve_parity(row, target):
    # Gaussian elimination over GF(256) for the eight parity columns
    matrix = [[alpha(i * (127 - column)) for column in range(120, 128)] for i in range(8)]
    current = C1.syndromes(row)
    wanted = [current[i] ^ target[i] for i in range(8)]
    augmented = [matrix[i] + [wanted[i]] for i in range(8)]
    for pivot in range(8):
        rank = next(r for r in range(pivot, 8) if augmented[r][pivot])
        augmented[pivot], augmented[rank] = augmented[rank], augmented[pivot]
        scale = inv(augmented[pivot][pivot])
        augmented[pivot] = [mul(value, scale) for value in augmented[pivot]]
        for other in range(8):
            if other != pivot and augmented[other][pivot]:
                factor = augmented[other][pivot]
                augmented[other] = [a ^ mul(factor, b) for a, b in zip(augmented[other], augmented[pivot])]
    result = list(row)
    for index, column in enumerate(range(120, 128)):
        result[column] ^= augmented[index][8]
    return result


def make_row(generator, kind, allowed):
    # allowed holds the columns whose flags erase in this pass
    if kind == "zero":
        row = [0] * COLUMNS
    else:
        row = C1.encode([generator.randrange(256) for _ in range(120)])
    flags = [False] * COLUMNS
    if kind in ("zero", "clean"):
        for column in generator.sample(range(COLUMNS), generator.randrange(0, 4)):
            if column in allowed or generator.random() < 0.5:
                flags[column] = True
        return row, flags

    if kind == "syndrome":
        return random_syndrome_row(generator, row), flags
    if kind == "impulse":
        return impulse_row(generator), flags

    if kind == "within":
        erased = generator.randrange(0, 9)
        errors = generator.randrange(0, (8 - erased) // 2 + 1)
    elif kind == "capacity":
        erased = generator.choice([0, 2, 4, 6, 8])
        errors = (8 - erased) // 2
    elif kind == "beyond":
        erased = generator.randrange(0, 7)
        errors = (8 - erased) // 2 + generator.randrange(1, 4)
    elif kind == "overflow":
        erased = generator.randrange(9, 20)
        errors = generator.randrange(0, 3)
    elif kind == "tail":
        erased = 8
        errors = 0
    elif kind == "word":
        erased = generator.choice([0, 4])
        errors = (8 - erased) // 2
    elif kind in ("single", "spread"):
        erased = 8 if kind == "spread" else 0
        errors = 1 if kind == "single" else 0
    else:
        raise ValueError(kind)

    # "word" puts every error and erasure of the row into one word
    if kind == "tail":
        erasures = list(range(120, 128))
    elif kind == "spread":
        erasures = [8 * word + generator.randrange(8) for word in generator.sample(range(16), 8)]
    elif kind == "word":
        base = 8 * generator.randrange(16)
        erasures = [column for column in range(base + 4, base + 8) if erased and column in allowed]
    else:
        candidates = sorted(allowed)
        erasures = generator.sample(candidates, min(erased, len(candidates)))
    if kind == "word":
        others = [column for column in range(base, base + 8) if column not in erasures]
    else:
        others = [column for column in range(COLUMNS) if column not in erasures]
    positions = generator.sample(others, min(errors, len(others)))

    for column in erasures:
        flags[column] = True
        if kind == "spread":
            row[column] ^= generator.randrange(1, 256)
        elif generator.random() < 0.7:
            row[column] ^= generator.randrange(256)
    for column in positions:
        row[column] ^= generator.randrange(1, 256)
        # flags outside the erasing columns do not erase from the second pass
        if column not in allowed and generator.random() < 0.3:
            flags[column] = True
    return row, flags


# SCENARIOS
SCENARIOS = [
    # (name, first iteration, interlock, grant percent, row kinds)
    ("clean codewords", 1, 0, 100, ["clean"]),
    ("zero rows", 1, 0, 100, ["zero"]),
    ("within capacity", 1, 0, 100, ["within"]),
    ("at capacity", 1, 0, 100, ["capacity"]),
    ("beyond capacity", 1, 0, 100, ["beyond"]),
    ("more than 8 erasures", 1, 0, 100, ["overflow", "within"]),
    ("tail erasures", 1, 0, 100, ["tail", "word"]),
    ("mixed with back-pressure", 1, 0, 60, ["clean", "within", "capacity", "beyond", "overflow", "zero"]),
    ("syndrome corners", 1, 0, 85, ["syndrome", "impulse", "capacity"]),
    ("later iteration", 0, 1, 100, ["clean", "within", "capacity", "beyond", "overflow"]),
    ("later iteration with back-pressure", 0, 1, 50, ["within", "capacity", "tail", "word", "zero"]),
    ("mixed at full rate", 1, 0, 100, ["within", "capacity", "word", "tail"]),
    ("dense corrections", 1, 0, 100, ["capacity", "word"]),
    ("mixed with heavy back-pressure", 1, 0, 30, ["within", "capacity", "beyond", "syndrome"]),
    ("one word in the last row", 1, 0, 100, ["clean"], "single"),
    ("eight words in the last row", 1, 0, 100, ["clean"], "spread"),
    ("eight words in every row", 1, 0, 100, ["spread"]),
]


def build_scenario(generator, first_iteration, kinds, last_kind=None):
    if first_iteration:
        failed_columns = set()
        allowed = set(range(COLUMNS))
    else:
        failed_columns = set(generator.sample(range(COLUMNS), generator.randrange(8, 40)))
        allowed = failed_columns
    symbols = []
    flags = []
    for number in range(ROWS):
        kind = last_kind if (last_kind and number == ROWS - 1) else generator.choice(kinds)
        row, row_flags = make_row(generator, kind, allowed)
        symbols.append(row)
        flags.append(row_flags)
    confidence = [[generator.randrange(8) for _ in range(COLUMNS)] for _ in range(ROWS)]

    array = [list(row) for row in symbols]
    report = c1_pass(array, flags, 1 if first_iteration else 2, sorted(failed_columns))
    unclean = bool(report.failed or report.nonzero)
    return symbols, flags, confidence, failed_columns, array, report, unclean


def pack_symbols(row, word):
    value = 0
    for lane in range(8):
        value |= row[8 * word + lane] << (8 * lane)
    return value


def pack_map(flags, confidence, word):
    value = 0
    for lane in range(8):
        column = 8 * word + lane
        nibble = (8 if flags[column] else 0) | confidence[column]
        value |= nibble << (4 * lane)
    return value


def write_vectors(path, rounds, seed):
    generator = random.Random(seed)
    lines = []
    count = 0
    summary = []
    for _ in range(rounds):
        for name, first_iteration, interlock, grant, kinds, *last in SCENARIOS:
            symbols, flags, confidence, failed_columns, array, report, unclean = \
                build_scenario(generator, first_iteration, kinds, *last)
            failed_rows = sum(1 << row for row in report.failed)
            columns = sum(1 << column for column in failed_columns)
            control = first_iteration | (interlock << 1) | (grant << 8) | (report.words_written << 32)
            lines.append(control)
            lines.append(failed_rows | (int(unclean) << 32))
            lines.append(columns & ((1 << 64) - 1))
            lines.append(columns >> 64)
            for address in range(WORDS):
                lines.append(pack_symbols(symbols[address // 16], address % 16))
            for address in range(WORDS):
                lines.append(pack_map(flags[address // 16], confidence[address // 16], address % 16))
            for address in range(WORDS):
                lines.append(pack_symbols(array[address // 16], address % 16))
            count += 1
            summary.append((name, len(report.failed), report.words_written, len(report.corrections)))
    with open(path, "w") as handle:
        handle.write("// generated by tb/unit/c1_gen.py, seed %d\n" % seed)
        handle.write("%016x\n" % count)
        for value in lines:
            handle.write("%016x\n" % value)
    rows = count * ROWS
    failed = sum(item[1] for item in summary)
    words = sum(item[2] for item in summary)
    symbols = sum(item[3] for item in summary)
    print("%d passes, %d rows, %d failed, %d words written, %d symbols corrected"
          % (count, rows, failed, words, symbols))
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", type=int, default=0, help="rows to compare against the model")
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="")
    arguments = parser.parse_args()
    if arguments.check:
        if not self_check(arguments.check, arguments.seed):
            return 1
    if arguments.out:
        write_vectors(arguments.out, arguments.rounds, arguments.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
