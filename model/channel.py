from aligner import COLUMNS, ROWS, SYMBOLS_PER_WORD, Beat
from rs import C1, C2

USER_ROWS = 26
USER_COLUMNS = 120


def random_user_data(rng):
    return [[rng.randrange(256) for _ in range(USER_COLUMNS)] for _ in range(USER_ROWS)]


def encode_product(user):
    """26 x 120 user symbols to the 32 x 128 product-code array."""
    rows = [C1.encode(list(row)) for row in user]
    array = [[0] * COLUMNS for _ in range(ROWS)]
    for row in range(USER_ROWS):
        array[row] = rows[row]
    for column in range(COLUMNS):
        codeword = C2.encode([rows[row][column] for row in range(USER_ROWS)])
        for row in range(USER_ROWS, ROWS):
            array[row][column] = codeword[row]
    return array


def wrong_value(rng, value):
    return value ^ rng.randrange(1, 256)


class Read:
    """One pass of the read channel, built from a product-code array and then disturbed."""

    def __init__(self, array, pass_index, reliability=12):
        self.pass_index = pass_index
        self.cells = [[[array[row][column], reliability, column == 0]
                       for column in range(COLUMNS)] for row in range(ROWS)]
        self.removed = set()
        self.inserted = {}
        self.extra = []
        self.stop = None
        self.last = True

    # SYMBOLS AND RELIABILITIES
    def reliability(self, row, column, value):
        self.cells[row][column][1] = value

    def spread_reliability(self, rng, low, high):
        for row in self.cells:
            for cell in row:
                cell[1] = rng.randint(low, high)

    def corrupt(self, rng, row, column, reliability=None, value=None):
        cell = self.cells[row][column]
        cell[0] = wrong_value(rng, cell[0]) if value is None else value
        if reliability is not None:
            cell[1] = reliability

    def corrupt_random(self, rng, count, reliability=None, rows=range(ROWS), columns=range(COLUMNS)):
        positions = rng.sample([(row, column) for row in rows for column in columns], count)
        for row, column in positions:
            level = reliability(rng) if callable(reliability) else reliability
            self.corrupt(rng, row, column, level)
        return positions

    # SLIPS
    def lose(self, row, column, count):
        for offset in range(count):
            position = row * COLUMNS + column + offset
            self.removed.add((position // COLUMNS, position % COLUMNS))

    def insert(self, rng, row, column, count, reliability=12):
        entries = [[rng.randrange(256), reliability, False] for _ in range(count)]
        self.inserted.setdefault((row, column), []).extend(entries)

    # ANCHORS
    def drop_anchor(self, row):
        self.cells[row][0][2] = False

    def add_anchor(self, row, column):
        self.cells[row][column][2] = True

    # LENGTH OF THE PASS
    def extra_rows(self, rng, count, reliability=12):
        for _ in range(count):
            self.extra.extend([[rng.randrange(256), reliability, column == 0]
                               for column in range(COLUMNS)])

    def end_at(self, row, column):
        self.stop = (row, column)

    def stream(self):
        entries = []
        for row in range(ROWS):
            for column in range(COLUMNS):
                if self.stop == (row, column):
                    return entries
                entries.extend(self.inserted.get((row, column), []))
                if (row, column) not in self.removed:
                    entries.append(self.cells[row][column])
        return entries + self.extra

    def beats(self, final=False, gap=None, pad_reliability=0):
        entries = list(self.stream())
        while len(entries) % SYMBOLS_PER_WORD:
            entries.append([0, pad_reliability, False])
        beats = []
        for start in range(0, len(entries), SYMBOLS_PER_WORD):
            chunk = entries[start:start + SYMBOLS_PER_WORD]
            beat = Beat(pass_index=self.pass_index)
            for lane, (symbol, reliability, anchor) in enumerate(chunk):
                beat.data |= symbol << (8 * lane)
                beat.reliability |= reliability << (4 * lane)
                beat.anchor |= int(anchor) << lane
            beat.gap = gap(len(beats)) if callable(gap) else (gap or 0)
            beats.append(beat)
        beats[0].first = True
        beats[-1].last = self.last
        beats[-1].final = final and self.last
        return beats


def set_beats(reads, gap=None):
    beats = []
    for index, read in enumerate(reads):
        beats.extend(read.beats(final=index == len(reads) - 1, gap=gap))
    return beats


def junk_beats(rng, count, pass_index=0):
    # beats with no pass open: accepted and dropped
    return [Beat(data=rng.getrandbits(64), reliability=rng.getrandbits(32),
                 anchor=rng.getrandbits(8), pass_index=pass_index)
            for _ in range(count)]
