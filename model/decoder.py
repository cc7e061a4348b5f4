from dataclasses import dataclass, field

from aligner import COLUMNS, ROWS, SYMBOLS_PER_WORD
from rs import C1, C2

C1_ERASURE_LIMIT = 8
C2_ERASURE_LIMIT = 6
GROUPS = COLUMNS // SYMBOLS_PER_WORD


@dataclass
class PassReport:
    code: str                       # "C1" or "C2"
    iteration: int
    clean: bool
    failed: list                    # rows (C1) or columns (C2)
    nonzero: list                   # codewords with a non-zero syndrome
    words_written: int
    corrections: dict = field(default_factory=dict)   # (row, column) -> magnitude


@dataclass
class DecodeResult:
    array: list                     # 32 rows of 128 symbols after decoding
    iterations: int
    clean: bool                     # stopped on a clean pass
    rows_failed: list               # last C1 pass
    columns_failed: list            # last C2 pass, empty without one
    c1_words: int
    c2_words: int
    passes: list


def c1_pass(array, flags, iteration, failed_columns):
    failed = []
    nonzero = []
    corrections = {}
    words = 0
    for row in range(ROWS):
        if iteration == 1:
            erasures = [column for column in range(COLUMNS) if flags[row][column]]
        else:
            erasures = [column for column in sorted(failed_columns) if flags[row][column]]
        if len(erasures) > C1_ERASURE_LIMIT:
            failed.append(row)
            if any(C1.syndromes(array[row])):
                nonzero.append(row)
            continue
        outcome = C1.decode(array[row], erasures)
        if not outcome.zero_syndrome:
            nonzero.append(row)
        if not outcome.corrected:
            failed.append(row)
            continue
        for column, magnitude in outcome.corrections.items():
            array[row][column] ^= magnitude
            corrections[(row, column)] = magnitude
        words += len({column // SYMBOLS_PER_WORD for column in outcome.corrections})
    clean = not failed and not nonzero and not failed_columns
    return PassReport("C1", iteration, clean, failed, nonzero, words, corrections)


def c2_pass(array, iteration, failed_rows):
    erasures = failed_rows if len(failed_rows) <= C2_ERASURE_LIMIT else []
    failed = []
    nonzero = []
    corrections = {}
    for column in range(COLUMNS):
        word = [array[row][column] for row in range(ROWS)]
        outcome = C2.decode(word, erasures)
        if not outcome.zero_syndrome:
            nonzero.append(column)
        if not outcome.corrected:
            failed.append(column)
            continue
        for row, magnitude in outcome.corrections.items():
            array[row][column] ^= magnitude
            corrections[(row, column)] = magnitude

    # corrections of one row in a group leave as one word
    words = len({(row, column // SYMBOLS_PER_WORD) for row, column in corrections})
    clean = not failed and not nonzero
    return PassReport("C2", iteration, clean, failed, nonzero, words, corrections)


def decode(symbols, flags, limit):
    """Iterated C1/C2 decoding of a fused set, given as 32 x 128 lists."""
    array = [list(row) for row in symbols]
    passes = []
    failed_columns = []
    rows_failed = []
    columns_failed = []
    c1_words = 0
    c2_words = 0
    clean = False
    iterations = 0

    for iteration in range(1, limit + 1):
        iterations = iteration
        report = c1_pass(array, flags, iteration, failed_columns)
        passes.append(report)
        c1_words += report.words_written
        rows_failed = report.failed
        if report.clean:
            clean = True
            break

        report = c2_pass(array, iteration, rows_failed)
        passes.append(report)
        c2_words += report.words_written
        failed_columns = report.failed
        columns_failed = report.failed
        if report.clean:
            clean = True
            break

    return DecodeResult(array, iterations, clean, list(rows_failed), list(columns_failed),
                        c1_words, c2_words, passes)
