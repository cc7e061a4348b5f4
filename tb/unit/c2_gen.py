#!/usr/bin/env python3
"""Vectors for the C2 unit bench: decode-bank contents before and after a C2 pass."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
from rs import C2  # noqa: E402

ERASURE_LIMIT = 6


def decode(column, failed_rows):
    """C2 decoding of one column by the reference model; the codeword or None."""
    erased = failed_rows if len(failed_rows) <= ERASURE_LIMIT else []
    outcome = C2.decode(column, erased)
    if not outcome.corrected:
        return None
    corrected = list(column)
    for row, magnitude in outcome.corrections.items():
        corrected[row] ^= magnitude
    return corrected


class Case:
    """One C2 pass: the array as C1 left it and the expected results."""

    def __init__(self, rng, kind, measured):
        self.kind = kind
        self.columns = [C2.encode([rng.randrange(256) for _ in range(26)]) for _ in range(128)]
        self.failed_rows = []
        # measured passes see C1 finished and every request granted
        self.c1_mode = 0 if measured else rng.choice([0, 1, 2])
        self.grant_percent = 100 if measured else rng.choice([100, 90, 60, 35])
        getattr(self, 'make_' + kind)(rng)
        self.solve()

    # CORRUPTION PATTERNS
    def corrupt(self, column, row, rng):
        self.columns[column][row] ^= rng.randrange(1, 256)

    def choose_failed(self, rng, count):
        self.failed_rows = sorted(rng.sample(range(32), count))

    def spread(self, rng, column_errors, erased_probability=0.8):
        for column in range(128):
            for row in self.failed_rows:
                if rng.random() < erased_probability:
                    self.corrupt(column, row, rng)
            others = [row for row in range(32) if row not in self.failed_rows]
            for row in rng.sample(others, column_errors(column)):
                self.corrupt(column, row, rng)

    def make_clean(self, rng):
        if rng.random() < 0.5:
            self.choose_failed(rng, rng.randrange(0, 4))

    def make_within(self, rng):
        self.choose_failed(rng, rng.randrange(0, 7))
        limit = (6 - len(self.failed_rows)) // 2
        self.spread(rng, lambda column: rng.randrange(0, limit + 1))

    def make_capacity(self, rng):
        self.choose_failed(rng, rng.choice([0, 2, 4, 6]))
        limit = (6 - len(self.failed_rows)) // 2
        self.spread(rng, lambda column: limit, erased_probability=1.0)

    def make_beyond(self, rng):
        self.choose_failed(rng, rng.randrange(0, 7))
        limit = (6 - len(self.failed_rows)) // 2
        self.spread(rng, lambda column: rng.choice([limit, limit + 1, limit + 2, limit + 3]))

    def make_errors_only(self, rng):
        self.choose_failed(rng, rng.randrange(7, 12))
        # flagged rows are not erased, so they count as errors
        for column in range(128):
            wrong = rng.sample(range(32), rng.choice([0, 1, 2, 3, 3, 4]))
            for row in wrong:
                self.corrupt(column, row, rng)

    def make_full_word(self, rng):
        # every lane of one row word corrected, through erasures and through errors
        self.choose_failed(rng, rng.randrange(1, 4))
        error_row = rng.choice([row for row in range(32) if row not in self.failed_rows])
        for column in range(128):
            for row in self.failed_rows:
                self.corrupt(column, row, rng)
            if rng.random() < 0.7:
                self.corrupt(column, error_row, rng)

    def make_heavy(self, rng):
        # three errors per column on distinct rows of each group
        for group in range(16):
            rows = rng.sample(range(32), 24)
            for lane in range(8):
                for row in rows[3 * lane:3 * lane + 3]:
                    self.corrupt(8 * group + lane, row, rng)

    def make_sparse(self, rng):
        # most groups clean, a few dirty ones
        self.choose_failed(rng, rng.randrange(0, 3))
        dirty = rng.sample(range(16), 3)
        for group in dirty:
            for lane in range(8):
                column = 8 * group + lane
                for row in self.failed_rows:
                    self.corrupt(column, row, rng)
                limit = (6 - len(self.failed_rows)) // 2
                for row in rng.sample([r for r in range(32) if r not in self.failed_rows], rng.randrange(0, limit + 1)):
                    self.corrupt(column, row, rng)

    def make_hopeless(self, rng):
        # errors only, and more errors in every column than C2 corrects
        self.choose_failed(rng, rng.randrange(7, 13))
        for column in range(128):
            for row in rng.sample(range(32), rng.choice([4, 5, 6])):
                self.corrupt(column, row, rng)

    def make_settled(self, rng):
        # columns either clean or beyond correction, so no group writes
        self.choose_failed(rng, rng.randrange(0, 3))
        for column in range(128):
            if rng.random() < 0.4:
                continue
            for row in rng.sample(range(32), rng.choice([4, 5, 6])):
                self.corrupt(column, row, rng)

    def make_mixed(self, rng):
        self.choose_failed(rng, rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 9]))
        for column in range(128):
            for row in self.failed_rows:
                if rng.random() < 0.6:
                    self.corrupt(column, row, rng)
            for row in rng.sample(range(32), rng.choice([0, 0, 1, 2, 3, 4])):
                self.corrupt(column, row, rng)

    # REFERENCE RESULT
    def solve(self):
        self.expected = [list(column) for column in self.columns]
        self.failed_columns = 0
        self.unclean = 0
        for index, column in enumerate(self.columns):
            if any(C2.syndromes(column)):
                self.unclean = 1
            result = decode(column, self.failed_rows)
            if result is None:
                self.failed_columns |= 1 << index
            else:
                self.expected[index] = result
        self.words_written = 0
        for group in range(16):
            for row in range(32):
                if any(self.expected[8 * group + lane][row] != self.columns[8 * group + lane][row]
                       for lane in range(8)):
                    self.words_written += 1

    def words(self, columns):
        out = []
        for row in range(32):
            for group in range(16):
                word = 0
                for lane in range(8):
                    word |= columns[8 * group + lane][row] << (8 * lane)
                out.append(word)
        return out

    def record(self):
        rows = sum(1 << row for row in self.failed_rows)
        return ((rows << 224) | (self.failed_columns << 96) | (self.words_written << 80)
                | (self.unclean << 72) | (self.c1_mode << 64) | (self.grant_percent << 56))


MEASURED = ['clean', 'within', 'capacity', 'full_word', 'heavy']
PLAN = (['clean'] * 2 + ['within'] * 8 + ['capacity'] * 6 + ['beyond'] * 6 + ['errors_only'] * 5
        + ['full_word'] * 4 + ['heavy'] * 3 + ['sparse'] * 3 + ['mixed'] * 5)
NO_WRITES = ['hopeless', 'settled']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('output', help='folder for the vector files')
    parser.add_argument('--seed', type=int, default=2024)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cases = [Case(rng, kind, True) for kind in MEASURED] + [Case(rng, kind, False) for kind in PLAN]
    cases += [Case(rng, kind, True) for kind in NO_WRITES] + [Case(rng, kind, False) for kind in NO_WRITES]
    os.makedirs(arguments.output, exist_ok=True)
    note = '// generated by tb/unit/c2_gen.py, seed %d\n' % arguments.seed
    with open(os.path.join(arguments.output, 'c2_initial.hex'), 'w') as initial, \
            open(os.path.join(arguments.output, 'c2_expected.hex'), 'w') as expected, \
            open(os.path.join(arguments.output, 'c2_cases.hex'), 'w') as records:
        for handle in (initial, expected, records):
            handle.write(note)
        for case in cases:
            initial.writelines('%016x\n' % word for word in case.words(case.columns))
            expected.writelines('%016x\n' % word for word in case.words(case.expected))
            records.write('%064x\n' % case.record())
    with open(os.path.join(arguments.output, 'c2_count.hex'), 'w') as count:
        count.write(note + '%x\n' % len(cases))

    for index, case in enumerate(cases):
        print('pass %2d %-12s failed rows %2d failed columns %3d words %3d unclean %d c1 %d grant %3d%%'
              % (index, case.kind, len(case.failed_rows), bin(case.failed_columns).count('1'),
                 case.words_written, case.unclean, case.c1_mode, case.grant_percent))


if __name__ == '__main__':
    main()
