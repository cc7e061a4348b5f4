from dataclasses import dataclass, field

import numpy as np

ROWS = 32
COLUMNS = 128
SYMBOLS_PER_WORD = 8
WORDS = ROWS * COLUMNS // SYMBOLS_PER_WORD
PASSES = 4
COUNTER_LIMIT = 0xFFFF


@dataclass
class Beat:
    data: int = 0                   # 8 symbols, lane 0 in bits [7:0]
    reliability: int = 0            # 8 fields of 4 bits, lane 0 in bits [3:0]
    anchor: int = 0
    pass_index: int = 0
    first: bool = False
    last: bool = False
    final: bool = False
    gap: int = 0

    def symbols(self):
        return [(self.data >> (8 * lane)) & 0xFF for lane in range(SYMBOLS_PER_WORD)]

    def reliabilities(self):
        return [(self.reliability >> (4 * lane)) & 0xF for lane in range(SYMBOLS_PER_WORD)]

    def pack(self):
        value = self.data & (2**64 - 1)
        value |= (self.reliability & (2**32 - 1)) << 64
        value |= (self.anchor & 0xFF) << 96
        value |= (self.pass_index & 3) << 104
        value |= int(self.first) << 106
        value |= int(self.last) << 107
        value |= int(self.final) << 108
        value |= (self.gap & 0xFF) << 112
        return value

    @classmethod
    def unpack(cls, value):
        return cls(data=value & (2**64 - 1),
                   reliability=(value >> 64) & (2**32 - 1),
                   anchor=(value >> 96) & 0xFF,
                   pass_index=(value >> 104) & 3,
                   first=bool((value >> 106) & 1),
                   last=bool((value >> 107) & 1),
                   final=bool((value >> 108) & 1),
                   gap=(value >> 112) & 0xFF)


@dataclass
class Counters:
    filled: int = 0
    dropped: int = 0
    ignored: int = 0

    def add(self, name, amount=1):
        setattr(self, name, min(COUNTER_LIMIT, getattr(self, name) + amount))


@dataclass
class SetRecord:
    """A closed set as it waits in the pass stores."""
    symbols: np.ndarray             # (4, 512, 8) pass stores, symbols
    reliability: np.ndarray         # (4, 512, 8) pass stores, reliabilities
    mask: int
    counters: list
    config: object
    passes: list = field(default_factory=list)   # pass indices in arrival order


class PassState:
    def __init__(self, index):
        self.index = index
        self.row = 0
        self.count = 0
        self.anchored = True        # row 0 counts as started by an anchor
        self.ignored_column = None  # latest rule-4 anchor of the current row
        self.previous_ignored = None


class Aligner:
    """Places the passes of each set in the four pass stores."""

    def __init__(self, config=None):
        self.config = config
        self.symbols = np.zeros((PASSES, ROWS, COLUMNS), dtype=np.uint8)
        self.reliability = np.zeros((PASSES, ROWS, COLUMNS), dtype=np.uint8)
        self.open_pass = None
        self.set_open = False
        self.set_config = None
        self.mask = 0
        self.order = []
        self.counters = [Counters() for _ in range(PASSES)]

    def configure(self, config):
        self.config = config

    def reset(self):
        # core reset: the set in progress and the pass mask are lost
        self.open_pass = None
        self.set_open = False
        self.mask = 0
        self.order = []

    # BEATS
    def accept(self, beat):
        """Takes one beat, and returns the set it closes, if any."""
        if beat.first:
            if self.open_pass is not None:
                self._end_pass()
            self._begin_pass(beat.pass_index)
        elif self.open_pass is None:
            return None

        symbols = beat.symbols()
        reliabilities = beat.reliabilities()
        honoured = None
        if beat.anchor:
            honoured = (beat.anchor & -beat.anchor).bit_length() - 1
            extra = bin(beat.anchor).count("1") - 1
            if extra:
                self.counters[self.open_pass.index].add("ignored", extra)
        for lane in range(SYMBOLS_PER_WORD):
            if lane == honoured and not (beat.first and lane == 0):
                self._anchor()
            self._place(symbols[lane], reliabilities[lane])

        if beat.last:
            self._end_pass()
            if beat.final:
                return self._close_set()
        return None

    def run(self, beats):
        closed = [self.accept(beat) for beat in beats]
        return [record for record in closed if record is not None]

    # FRAMING
    def _begin_pass(self, index):
        if not self.set_open:
            self.set_open = True
            self.set_config = self.config
            self.mask = 0
            self.order = []
            self.counters = [Counters() for _ in range(PASSES)]
        self.mask |= 1 << index
        self.order.append(index)
        self.counters[index] = Counters()
        self.open_pass = PassState(index)

    def _end_pass(self):
        state = self.open_pass
        self._fill(state.row, state.count, COLUMNS)
        for row in range(state.row + 1, ROWS):
            self._fill(row, 0, COLUMNS)
        self.open_pass = None

    def _close_set(self):
        shape = (PASSES, WORDS, SYMBOLS_PER_WORD)
        record = SetRecord(
            symbols=self.symbols.copy().reshape(shape),
            reliability=self.reliability.copy().reshape(shape),
            mask=self.mask,
            counters=[Counters(c.filled, c.dropped, c.ignored) for c in self.counters],
            config=self.set_config,
            passes=list(self.order))
        self.set_open = False
        self.mask = 0
        self.order = []
        return record

    # ANCHOR RULES
    def _anchor(self):
        state = self.open_pass
        counters = self.counters[state.index]
        if state.count >= 64:
            self._fill(state.row, state.count, COLUMNS)
            self._next_row(state, anchored=True)
        elif not state.anchored and state.previous_ignored == state.count:
            # rule 2: the earlier anchor was real, so both rows are refilled
            self._fill(state.row - 1, state.previous_ignored, COLUMNS)
            self._fill(state.row, 0, COLUMNS)
            self._next_row(state, anchored=True)
        elif not state.anchored:
            state.count = 0
            state.anchored = True
        else:
            counters.add("ignored")
            state.ignored_column = state.count

    def _next_row(self, state, anchored):
        state.row += 1
        state.count = 0
        state.anchored = anchored
        state.previous_ignored = state.ignored_column
        state.ignored_column = None

    # PLACEMENT AND FILL
    def _place(self, symbol, reliability):
        state = self.open_pass
        if state.count == COLUMNS:
            self._next_row(state, anchored=False)
        if state.row < ROWS:
            self.symbols[state.index, state.row, state.count] = symbol
            self.reliability[state.index, state.row, state.count] = reliability
        else:
            self.counters[state.index].add("dropped")
        state.count += 1

    def _fill(self, row, start, stop):
        if row >= ROWS or start >= stop:
            return
        index = self.open_pass.index
        self.symbols[index, row, start:stop] = 0
        self.reliability[index, row, start:stop] = 0
        self.counters[index].add("filled", stop - start)
