from dataclasses import dataclass

from aligner import COLUMNS, PASSES, ROWS, SYMBOLS_PER_WORD, Aligner, SetRecord
from decoder import decode
from fusion import FusedSet, fuse

USER_ROWS = 26
USER_COLUMNS = 120
USER_WORDS_PER_ROW = USER_COLUMNS // SYMBOLS_PER_WORD
CYCLE_REGISTERS = (0x13, 0x14, 0x15)
STATUS_ADDRESSES = ([0x10, 0x11, 0x12, 0x13, 0x14, 0x15]
                    + [0x18 + p for p in range(PASSES)]
                    + [0x1C + p for p in range(PASSES)]
                    + [0x20 + p for p in range(PASSES)])


@dataclass(frozen=True)
class Config:
    enable: int = 1
    threshold: int = 2
    split: int = 4
    limit: int = 4

    @classmethod
    def from_registers(cls, control, fusion, decode_register):
        # a limit of 0 stores the default of 4, as do 5 to 7
        limit = decode_register & 7
        if limit == 0 or limit > 4:
            limit = 4
        return cls(enable=control & 1,
                   threshold=fusion & 7,
                   split=(fusion >> 8) & 0x3F,
                   limit=limit)

    def registers(self):
        return (self.enable & 1,
                (self.threshold & 7) | ((self.split & 0x3F) << 8),
                self.limit & 7)


@dataclass
class SetOutcome:
    sequence: int
    record: SetRecord
    fused: FusedSet
    result: object
    words: list                     # (status, data) in output order
    status: dict                    # register address -> value


def grid(words):
    """(512, 8) word array as 32 rows of 128 symbols."""
    flat = words.reshape(ROWS, COLUMNS)
    return flat.tolist()


def output_words(array, columns_failed):
    unresolved = set(columns_failed)
    words = []
    for row in range(USER_ROWS):
        for word in range(USER_WORDS_PER_ROW):
            data = 0
            status = 0
            for lane in range(SYMBOLS_PER_WORD):
                column = word * SYMBOLS_PER_WORD + lane
                data |= array[row][column] << (8 * lane)
                if column in unresolved:
                    status |= 1 << lane
            words.append((status, data))
    return words


def status_registers(sequence, record, result):
    tag = (sequence & 0xFF) << 24
    registers = {}
    registers[0x10] = (tag
                       | record.mask
                       | (result.iterations << 4)
                       | (int(result.clean) << 7)
                       | (len(result.rows_failed) << 8)
                       | (len(result.columns_failed) << 16))
    registers[0x11] = tag | min(result.c1_words, 0xFFFF)
    registers[0x12] = tag | min(result.c2_words, 0xFFFF)

    # cycle counts are checked by bounds in the testbench
    for address in CYCLE_REGISTERS:
        registers[address] = tag
    for index in range(PASSES):
        counters = record.counters[index]
        present = (record.mask >> index) & 1
        registers[0x18 + index] = tag | (counters.filled if present else 0)
        registers[0x1C + index] = tag | (counters.dropped if present else 0)
        registers[0x20 + index] = tag | (counters.ignored if present else 0)
    return registers


def process_set(sequence, record):
    fused = fuse(record, record.config.threshold, record.config.split)
    result = decode(grid(fused.symbols), grid(fused.flags), record.config.limit)
    words = output_words(result.array, result.columns_failed)
    status = status_registers(sequence, record, result)
    return SetOutcome(sequence, record, fused, result, words, status)


class RetryEngine:
    """Reference model of the block as seen at its ports and status registers."""

    def __init__(self, config=None):
        self.config = config or Config()
        self.aligner = Aligner(self.config)
        self.sequence = 0
        self.outcomes = []

    def configure(self, config):
        self.config = config
        self.aligner.configure(config)

    def reset_core(self):
        # sets already closed are reported here, so only the open set is lost
        self.aligner.reset()

    def accept(self, beat):
        record = self.aligner.accept(beat)
        if record is not None:
            self.sequence += 1
            self.outcomes.append(process_set(self.sequence, record))

    def run(self, beats):
        for beat in beats:
            self.accept(beat)
        return self.outcomes


def run_case(config, beats):
    return RetryEngine(config).run(beats)
