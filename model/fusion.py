from dataclasses import dataclass

import numpy as np

from aligner import PASSES, SYMBOLS_PER_WORD, WORDS


@dataclass
class FusedSet:
    symbols: np.ndarray             # (512, 8)
    confidence: np.ndarray          # (512, 8)
    flags: np.ndarray               # (512, 8) bool

    def map_words(self):
        words = []
        for address in range(WORDS):
            value = 0
            for lane in range(SYMBOLS_PER_WORD):
                field = (int(self.flags[address, lane]) << 3) | int(self.confidence[address, lane])
                value |= field << (4 * lane)
            words.append(value)
        return words


def fuse_symbol(values, reliabilities, mask, threshold, split):
    """Returns (symbol, confidence, flag) of one position."""
    voters = [(index, values[index], reliabilities[index])
              for index in range(PASSES)
              if (mask >> index) & 1 and reliabilities[index] != 0]
    if not voters:
        return 0, 0, True

    counts = {}
    sums = {}
    for _, value, reliability in voters:
        counts[value] = counts.get(value, 0) + 1
        sums[value] = sums.get(value, 0) + reliability

    winner = None
    for value, count in counts.items():
        if 2 * count > len(voters):
            winner = value
    if winner is None:
        # highest reliability, ties to the lower pass index
        strongest = max(voters, key=lambda voter: (voter[2], -voter[0]))
        winner = strongest[1]

    best = sums[winner]
    other = max((total for value, total in sums.items() if value != winner), default=0)
    margin = max(0, best - other)
    confidence = min(7, margin // 4)
    flag = confidence < threshold or (other != 0 and best <= other + split)
    return winner, confidence, flag


def fuse(record, threshold=None, split=None):
    threshold = record.config.threshold if threshold is None else threshold
    split = record.config.split if split is None else split
    symbols = np.zeros((WORDS, SYMBOLS_PER_WORD), dtype=np.uint8)
    confidence = np.zeros((WORDS, SYMBOLS_PER_WORD), dtype=np.uint8)
    flags = np.zeros((WORDS, SYMBOLS_PER_WORD), dtype=bool)
    stored_symbols = record.symbols.tolist()
    stored_reliability = record.reliability.tolist()
    for address in range(WORDS):
        for lane in range(SYMBOLS_PER_WORD):
            values = [stored_symbols[index][address][lane] for index in range(PASSES)]
            reliabilities = [stored_reliability[index][address][lane] for index in range(PASSES)]
            symbol, level, flag = fuse_symbol(values, reliabilities, record.mask, threshold, split)
            symbols[address, lane] = symbol
            confidence[address, lane] = level
            flags[address, lane] = flag
    return FusedSet(symbols, confidence, flags)
