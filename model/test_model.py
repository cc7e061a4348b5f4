import filecmp
import random
import subprocess
import sys
from pathlib import Path

import pytest

import gen_cases
import gf
from aligner import COLUMNS, ROWS, Aligner, Beat
from channel import Read, encode_product, random_user_data, set_beats
from decoder import decode
from fusion import fuse_symbol
from rfe_model import Config, RetryEngine, output_words, run_case
from rs import C1, C2, ReedSolomon

MODEL = Path(__file__).resolve().parent


@pytest.fixture(scope="module")
def array():
    return encode_product(random_user_data(random.Random(11)))


def store_grid(record, index, which="symbols"):
    return getattr(record, which)[index].reshape(ROWS, COLUMNS).tolist()


def beats_from(entries, pass_index=0, first=True, last=True, final=True):
    entries = list(entries)
    while len(entries) % 8:
        entries.append((0, 0, False))
    beats = []
    for start in range(0, len(entries), 8):
        beat = Beat(pass_index=pass_index)
        for lane, (symbol, reliability, anchor) in enumerate(entries[start:start + 8]):
            beat.data |= symbol << (8 * lane)
            beat.reliability |= reliability << (4 * lane)
            beat.anchor |= int(anchor) << lane
        beats.append(beat)
    beats[0].first = first
    beats[-1].last = last
    beats[-1].final = final and last
    return beats


def row_entries(array, row, columns=range(COLUMNS), reliability=9):
    return [(array[row][column], reliability, column == 0) for column in columns]


def solve(matrix, vector):
    # Gaussian elimination over GF(256)
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = next(i for i in range(column, size) if rows[i][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = gf.inv(rows[column][column])
        rows[column] = [gf.mul(value, scale) for value in rows[column]]
        for i in range(size):
            if i != column and rows[i][column]:
                factor = rows[i][column]
                rows[i] = [a ^ gf.mul(factor, b) for a, b in zip(rows[i], rows[column])]
    return [rows[i][size] for i in range(size)]


# FIELD
def test_field_tables():
    assert gf.alpha(8) == 0x1D
    seen = {gf.alpha(i) for i in range(255)}
    assert len(seen) == 255 and 0 not in seen
    for a in range(256):
        for b in range(256):
            assert gf.mul(a, b) == gf.mul_bitwise(a, b)
    for a in range(1, 256):
        assert gf.mul(a, gf.inv(a)) == 1
        assert gf.div(a, a) == 1
        assert gf.LOG[gf.EXP[gf.LOG[a]]] == gf.LOG[a]


def test_field_identities():
    rng = random.Random(1)
    for _ in range(2000):
        a, b, c = (rng.randrange(256) for _ in range(3))
        assert gf.mul(a, b ^ c) == gf.mul(a, b) ^ gf.mul(a, c)
        assert gf.mul(gf.mul(a, b), c) == gf.mul(a, gf.mul(b, c))
        assert gf.mul(a, b) == gf.mul(b, a)
        if b:
            assert gf.mul(gf.div(a, b), b) == a
    assert gf.power(0x02, 255) == 1


# CODES
@pytest.mark.parametrize("code", [C1, C2])
def test_generator_roots(code):
    for i in range(code.parity):
        assert gf.poly_eval(code.generator, gf.alpha(i)) == 0
    assert gf.poly_eval(code.generator, gf.alpha(code.parity)) != 0


@pytest.mark.parametrize("code", [C1, C2])
def test_encoder_gives_zero_syndromes(code):
    rng = random.Random(2)
    for _ in range(200):
        message = [rng.randrange(256) for _ in range(code.data_length)]
        codeword = code.encode(message)
        assert codeword[:code.data_length] == message
        assert not any(code.syndromes(codeword))


def test_first_symbol_is_highest_degree():
    word = [0] * 128
    word[5] = 0x37
    syndromes = C1.syndromes(word)
    for i in range(8):
        assert syndromes[i] == gf.mul(0x37, gf.alpha(i * (127 - 5)))
    column = [0] * 32
    column[30] = 0x80
    assert C2.syndromes(column)[1] == gf.mul(0x80, gf.alpha(31 - 30))


def test_product_encoder(array):
    for row in array:
        assert not any(C1.syndromes(row))
    for column in range(COLUMNS):
        assert not any(C2.syndromes([array[row][column] for row in range(ROWS)]))


def disturb(rng, codeword, errors, erasures, code):
    positions = rng.sample(range(code.length), errors + erasures)
    erased = positions[errors:]
    word = list(codeword)
    for position in positions[:errors]:
        word[position] ^= rng.randrange(1, 256)
    for position in erased:
        if rng.random() < 0.7:
            word[position] ^= rng.randrange(1, 256)
    return word, erased


@pytest.mark.parametrize("code", [C1, C2])
def test_decoder_within_capacity(code):
    rng = random.Random(3)
    capacity = code.parity
    patterns = [(errors, erasures)
                for erasures in range(capacity + 1)
                for errors in range((capacity - erasures) // 2 + 1)]
    for errors, erasures in patterns:
        for _ in range(60):
            codeword = code.encode([rng.randrange(256) for _ in range(code.data_length)])
            word, erased = disturb(rng, codeword, errors, erasures, code)
            outcome = code.decode(word, erased)
            assert outcome.corrected, (errors, erasures, outcome.reason)
            for position, magnitude in outcome.corrections.items():
                word[position] ^= magnitude
            assert word == codeword


@pytest.mark.parametrize("code", [C1, C2])
def test_decoder_beyond_capacity(code):
    rng = random.Random(4)
    capacity = code.parity
    for erasures in range(capacity + 1):
        errors = (capacity - erasures) // 2 + 1
        failed = 0
        for _ in range(150):
            codeword = code.encode([rng.randrange(256) for _ in range(code.data_length)])
            word, erased = disturb(rng, codeword, errors, erasures, code)
            original = list(word)
            outcome = code.decode(word, erased)
            assert word == original
            if not outcome.corrected:
                failed += 1
                assert not outcome.corrections
                continue

            # a miscorrection must still land within the radius
            changed = [p for p in outcome.corrections if p not in erased]
            assert 2 * len(changed) + len(erased) <= capacity
            for position, magnitude in outcome.corrections.items():
                word[position] ^= magnitude
            assert not any(code.syndromes(word))

        # with every syndrome spent on erasures nothing is left to detect errors
        if erasures == capacity:
            assert failed == 0
        elif erasures == 0:
            assert failed >= 148
        elif erasures % 2:
            # 2e + f = 2t + 1: one syndrome too few, so the word must fail
            assert failed >= 145


def test_decoder_erasure_limit():
    word = [0] * 128
    assert C1.decode(word, range(8)).corrected
    outcome = C1.decode(word, range(9))
    assert not outcome.corrected and outcome.zero_syndrome


def test_decoder_root_outside_shortened_code():
    # eight parity symbols that mimic one error at locator alpha^200
    target = [gf.mul(0x5A, gf.alpha(200 * i)) for i in range(8)]
    matrix = [[gf.alpha(i * (127 - column)) for column in range(120, 128)] for i in range(8)]
    parity = solve(matrix, target)
    word = [0] * 120 + parity
    assert C1.syndromes(word) == target
    outcome = C1.decode(word)
    assert not outcome.corrected
    assert outcome.reason == "root count differs from degree"


def test_decoder_small_code_exhaustive_single_errors():
    code = ReedSolomon(32, 6)
    codeword = code.encode(list(range(1, 27)))
    for position in range(32):
        for magnitude in (1, 0x80, 0xFF):
            word = list(codeword)
            word[position] ^= magnitude
            outcome = code.decode(word)
            assert outcome.corrections == {position: magnitude}


# ALIGNER
def aligned_entries(array, reliability=9):
    entries = []
    for row in range(ROWS):
        entries.extend(row_entries(array, row, reliability=reliability))
    return entries


def run_aligner(beats, config=Config()):
    records = Aligner(config).run(beats)
    assert len(records) == 1
    return records[0]


def test_aligner_clean_pass(array):
    record = run_aligner(beats_from(aligned_entries(array), pass_index=2))
    assert record.mask == 0b0100
    assert store_grid(record, 2) == array
    assert store_grid(record, 2, "reliability") == [[9] * COLUMNS] * ROWS
    counters = record.counters[2]
    assert (counters.filled, counters.dropped, counters.ignored) == (0, 0, 0)


def test_rule_2_after_70_lost_symbols(array):
    entries = []
    for row in range(ROWS):
        columns = range(58) if row == 5 else range(COLUMNS)
        entries.extend(row_entries(array, row, columns))

    # row 6's anchor comes at count 58 of row 5, row 7's at count 58 of a row started by count
    assert entries[5 * COLUMNS + 58][2]
    assert entries[5 * COLUMNS + 58 + COLUMNS][2]
    record = run_aligner(beats_from(entries))
    symbols = store_grid(record, 0)
    reliability = store_grid(record, 0, "reliability")
    assert symbols[5][:58] == array[5][:58]
    assert symbols[5][58:] == [0] * 70 and reliability[5][58:] == [0] * 70
    assert symbols[6] == [0] * COLUMNS and reliability[6] == [0] * COLUMNS
    for row in list(range(5)) + list(range(7, ROWS)):
        assert symbols[row] == array[row]
    counters = record.counters[0]
    assert counters.filled == 70 + 128
    assert counters.ignored == 1
    assert counters.dropped == (-len(entries)) % 8


def test_rule_1_short_row(array):
    entries = []
    for row in range(ROWS):
        columns = [c for c in range(COLUMNS) if not (row == 4 and 30 <= c < 35)]
        entries.extend(row_entries(array, row, columns))
    record = run_aligner(beats_from(entries))
    symbols = store_grid(record, 0)
    assert symbols[4][:30] == array[4][:30]
    assert symbols[4][30:123] == array[4][35:]
    assert symbols[4][123:] == [0] * 5
    assert symbols[5:] == array[5:]
    assert record.counters[0].filled == 5


def test_rule_3_inserted_symbols(array):
    entries = []
    for row in range(ROWS):
        row_list = row_entries(array, row)
        if row == 15:
            row_list[50:50] = [(0xAA, 9, False)] * 3
        entries.extend(row_list)
    record = run_aligner(beats_from(entries))
    symbols = store_grid(record, 0)
    assert symbols[15][:50] == array[15][:50]
    assert symbols[15][50:53] == [0xAA] * 3
    assert symbols[15][53:] == array[15][50:125]
    assert symbols[16:] == array[16:]
    counters = record.counters[0]
    assert (counters.filled, counters.ignored) == (0, 0)
    assert counters.dropped == 5


def test_rule_4_spurious_and_boundary(array):
    entries = aligned_entries(array)
    entries[3 * COLUMNS + 63] = (array[3][63], 9, True)
    record = run_aligner(beats_from(entries))
    assert store_grid(record, 0) == array
    assert record.counters[0].ignored == 1

    # at count 64 the anchor ends the row and the rest of the pass moves one row down
    entries = aligned_entries(array)
    entries[3 * COLUMNS + 64] = (array[3][64], 9, True)
    record = run_aligner(beats_from(entries))
    symbols = store_grid(record, 0)
    assert symbols[3][:64] == array[3][:64] and symbols[3][64:] == [0] * 64
    assert symbols[4][:64] == array[3][64:] and symbols[4][64:] == [0] * 64
    assert symbols[5:] == array[4:31]
    counters = record.counters[0]
    assert (counters.filled, counters.dropped, counters.ignored) == (128, 128, 0)


def test_lost_anchors_cost_nothing(array):
    entries = aligned_entries(array)
    for row in (0, 9, 31):
        symbol, reliability, _ = entries[row * COLUMNS]
        entries[row * COLUMNS] = (symbol, reliability, False)
    record = run_aligner(beats_from(entries))
    assert store_grid(record, 0) == array
    counters = record.counters[0]
    assert (counters.filled, counters.dropped, counters.ignored) == (0, 0, 0)


def test_several_anchor_bits(array):
    entries = aligned_entries(array)
    for column in (3, 5):
        entries[12 * COLUMNS + column] = (array[12][column], 9, True)
    entries[3] = (array[0][3], 9, True)
    record = run_aligner(beats_from(entries))
    assert store_grid(record, 0) == array
    assert record.counters[0].ignored == 3


def test_lowest_anchor_bit_is_honoured(array):
    # row 10 starts on lane 3 after 5 lost symbols; a false mark on lane 1 comes first
    entries = []
    for row in range(ROWS):
        columns = [c for c in range(COLUMNS) if not (row == 4 and 30 <= c < 35)]
        entries.extend(row_entries(array, row, columns))
    real = 10 * COLUMNS - 5
    assert real % 8 == 3
    entries[real - 2] = (entries[real - 2][0], 9, True)
    record = run_aligner(beats_from(entries))
    symbols = store_grid(record, 0)
    assert symbols[9][:126] == array[9][:126] and symbols[9][126:] == [0, 0]
    assert symbols[10] == array[9][126:] + array[10][:126]
    assert symbols[11:] == array[11:]
    counters = record.counters[0]
    assert counters.ignored == 1
    assert counters.filled == 5 + 2


def test_rows_beyond_31_are_dropped(array):
    entries = aligned_entries(array) + [(7, 9, column == 0) for column in range(2 * COLUMNS)]
    record = run_aligner(beats_from(entries))
    assert store_grid(record, 0) == array
    assert record.counters[0].dropped == 256


def test_early_end_is_filled(array):
    entries = aligned_entries(array)[:20 * COLUMNS + 40]
    record = run_aligner(beats_from(entries))
    symbols = store_grid(record, 0)
    assert symbols[:20] == array[:20]
    assert symbols[20][:40] == array[20][:40]
    assert all(value == 0 for row in symbols[20:] for value in row[40:])
    assert record.counters[0].filled == 88 + 11 * 128


def test_first_inside_open_pass_and_repeated_index(array):
    aligner = Aligner(Config())
    garbage = [(0x55, 15, column % COLUMNS == 0) for column in range(4096)]
    beats = beats_from(aligned_entries(array)[:24 * COLUMNS], pass_index=0, last=False)
    beats += beats_from(garbage, pass_index=1, final=False)
    beats += beats_from(aligned_entries(array), pass_index=1, final=False)
    beats += beats_from(aligned_entries(array), pass_index=3)
    records = aligner.run(beats)
    assert len(records) == 1
    record = records[0]
    assert record.mask == 0b1011
    assert record.passes == [0, 1, 1, 3]
    assert store_grid(record, 1) == array
    assert record.counters[0].filled == 8 * 128
    assert record.counters[1].filled == 0


def test_beats_without_open_pass_are_dropped(array):
    junk = [Beat(data=0x1122334455667788, reliability=0xFFFFFFFF, anchor=0xFF) for _ in range(5)]
    beats = junk + beats_from(aligned_entries(array)) + junk
    aligner = Aligner(Config())
    records = aligner.run(beats)
    assert len(records) == 1
    assert store_grid(records[0], 0) == array
    assert records[0].counters[0].ignored == 0


def test_anchor_off_lane_0_in_first_beat(array):
    entries = aligned_entries(array)
    entries[0] = (array[0][0], 9, False)
    entries[4] = (array[0][4], 9, True)
    record = run_aligner(beats_from(entries))
    assert store_grid(record, 0) == array
    assert record.counters[0].ignored == 1


def test_configuration_captured_when_set_opens(array):
    aligner = Aligner(Config(threshold=5))
    first = beats_from(aligned_entries(array), final=False)
    second = beats_from(aligned_entries(array), pass_index=1)
    for beat in first:
        aligner.accept(beat)
    aligner.configure(Config(threshold=1))
    records = aligner.run(second)
    assert records[0].config.threshold == 5


def test_beat_packing():
    beat = Beat(data=0x0123456789ABCDEF, reliability=0x89ABCDEF, anchor=0x81, pass_index=2,
                first=True, last=False, final=True, gap=7)
    value = beat.pack()
    assert format(value, "030x") == "0716" + "81" + "89abcdef" + "0123456789abcdef"
    assert Beat.unpack(value) == beat


# FUSION
def test_fusion_no_voter():
    assert fuse_symbol([5, 6, 7, 8], [0, 0, 0, 0], 0b1111, 2, 4) == (0, 0, True)
    assert fuse_symbol([5, 6, 7, 8], [0, 15, 15, 15], 0b0001, 0, 0) == (0, 0, True)


def test_fusion_majority_and_clamp():
    assert fuse_symbol([3, 3, 9, 0], [5, 6, 15, 0], 0b0111, 0, 0) == (3, 0, True)
    assert fuse_symbol([3, 3, 9, 3], [5, 6, 1, 9], 0b1111, 2, 4) == (3, 4, False)


def test_fusion_highest_reliability_and_ties():
    assert fuse_symbol([1, 2, 0, 0], [7, 7, 0, 0], 0b0011, 0, 0) == (1, 0, True)
    assert fuse_symbol([0, 2, 1, 0], [0, 7, 7, 0], 0b0110, 0, 0) == (2, 0, True)
    assert fuse_symbol([1, 2, 3, 0], [4, 12, 9, 0], 0b0111, 0, 0)[0] == 2
    # two against two: the strongest voter decides, not the larger sum
    assert fuse_symbol([1, 1, 2, 2], [6, 6, 11, 1], 0b1111, 0, 0) == (2, 0, True)


def test_fusion_scaling():
    for reliability in range(1, 16):
        symbol, confidence, _ = fuse_symbol([9, 0, 0, 0], [reliability, 0, 0, 0], 0b0001, 0, 0)
        assert (symbol, confidence) == (9, reliability // 4)
    assert fuse_symbol([9, 9, 9, 9], [15, 15, 15, 15], 0b1111, 7, 63) == (9, 7, False)
    assert fuse_symbol([9, 9, 0, 0], [14, 14, 0, 0], 0b0011, 7, 0) == (9, 7, False)
    assert fuse_symbol([9, 9, 0, 0], [13, 14, 0, 0], 0b0011, 7, 0) == (9, 6, True)


def test_fusion_threshold_and_split_margin():
    assert fuse_symbol([4, 0, 0, 0], [7, 0, 0, 0], 0b0001, 2, 4)[2]
    assert not fuse_symbol([4, 0, 0, 0], [8, 0, 0, 0], 0b0001, 2, 4)[2]
    assert fuse_symbol([4, 5, 0, 0], [14, 10, 0, 0], 0b0011, 0, 4) == (4, 1, True)
    assert fuse_symbol([4, 5, 0, 0], [15, 10, 0, 0], 0b0011, 0, 4) == (4, 1, False)
    assert fuse_symbol([4, 5, 0, 0], [15, 10, 0, 0], 0b0011, 2, 4)[2]


# DECODING
def grid_with(array, errors=(), erasures=()):
    rng = random.Random(5)
    symbols = [list(row) for row in array]
    flags = [[False] * COLUMNS for _ in range(ROWS)]
    for row, column in errors:
        symbols[row][column] ^= rng.randrange(1, 256)
    for row, column in erasures:
        flags[row][column] = True
    return symbols, flags


def test_early_stop_on_clean_c1(array):
    symbols, flags = grid_with(array)
    result = decode(symbols, flags, 4)
    assert (result.iterations, result.clean, len(result.passes)) == (1, True, 1)
    assert result.columns_failed == [] and result.c1_words == 0


def test_stop_on_clean_c2(array):
    errors = [(row, 7 * row % 128) for row in range(0, 32, 3)]
    symbols, flags = grid_with(array, errors)
    result = decode(symbols, flags, 4)
    assert (result.iterations, result.clean, len(result.passes)) == (1, True, 2)
    assert result.array == array
    assert result.c1_words == len(errors) and result.c2_words == 0


def test_c2_corrects_every_symbol_of_one_word(array):
    errors = [(13, column) for column in range(16, 24)]
    symbols, flags = grid_with(array, errors)
    result = decode(symbols, flags, 4)
    assert result.passes[0].failed == [13]
    assert result.passes[1].words_written == 1
    assert (result.iterations, result.clean) == (2, True)
    assert result.array == array


def test_row_with_nine_erasures_fails(array):
    # an all-filled row has zero syndrome but must fail
    symbols, flags = grid_with(array)
    symbols[20] = [0] * COLUMNS
    flags[20] = [True] * COLUMNS
    result = decode(symbols, flags, 1)
    assert result.passes[0].failed == [20]
    assert result.array == array


def test_c2_errors_only_with_seven_failed_rows(array):
    errors = [(row, (row * 5 + k) % 120) for row in range(7) for k in range(5)]
    symbols, flags = grid_with(array, errors)
    result = decode(symbols, flags, 4)
    assert result.passes[0].failed == list(range(7))
    assert result.passes[1].failed == []
    assert result.array == array


def test_iteration_limit(array):
    errors = [(row, column) for row in range(8) for column in range(6)]
    symbols, flags = grid_with(array, errors)
    for limit in (1, 2, 3, 4):
        result = decode(symbols, flags, limit)
        assert result.iterations == limit
        assert not result.clean


def test_unresolved_after_c1_miscorrection(array):
    erasures = [(row, column) for row in range(4) for column in range(8)]
    symbols, flags = grid_with(array, [(row, 20) for row in range(4)], erasures)
    result = decode(symbols, flags, 4)
    first = result.passes[0]
    assert first.failed == [] and len(first.corrections) > 0
    assert result.passes[1].failed == list(range(8)) + [20]
    assert result.passes[2].nonzero == [] and not result.passes[2].clean
    assert (result.iterations, result.clean) == (4, False)
    assert result.rows_failed == [] and result.columns_failed == list(range(8)) + [20]
    words = output_words(result.array, result.columns_failed)
    assert all(words[row * 15][0] == 0xFF for row in range(26))
    assert all(words[row * 15 + 2][0] == 0x10 for row in range(26))
    assert all(status == 0 for index, (status, _) in enumerate(words) if index % 15 not in (0, 2))


def test_later_c1_erases_only_failed_columns(array):
    # flagged but correct symbols outside failed columns do not count in iteration 2
    erasures = [(row, column) for row in range(10) for column in range(40, 50)]
    errors = [(row, column) for row in range(8) for column in range(4)]
    symbols, flags = grid_with(array, errors, erasures)
    result = decode(symbols, flags, 2)
    assert result.passes[0].failed == list(range(10))
    c2 = result.passes[1]
    assert c2.failed == [0, 1, 2, 3]
    assert result.passes[2].failed == []
    assert result.array == array


# WHOLE MODEL
def test_sets_and_status(array):
    rng = random.Random(6)
    reads = [Read(array, index) for index in (0, 2)]
    reads[0].corrupt_random(rng, 20)
    reads[1].end_at(30, 0)
    beats = set_beats(reads) + set_beats([Read(array, 1)])
    outcomes = run_case(Config(), beats)
    assert [outcome.sequence for outcome in outcomes] == [1, 2]
    first = outcomes[0].status
    assert first[0x10] >> 24 == 1 and first[0x10] & 0xF == 0b0101
    assert first[0x18 + 2] == (1 << 24) | 256
    assert first[0x18 + 1] == 1 << 24
    assert outcomes[1].status[0x10] & 0xFF == 0b10010010
    for outcome in outcomes:
        assert outcome.words == output_words(array, [])


def test_core_reset_loses_open_set(array):
    engine = RetryEngine(Config())
    for beat in set_beats([Read(array, 0)]):
        engine.accept(beat)
    for beat in Read(array, 1).beats()[:100]:
        engine.accept(beat)
    engine.reset_core()
    for beat in Read(array, 2).beats()[1:] + set_beats([Read(array, 3)]):
        engine.accept(beat)
    assert [outcome.record.mask for outcome in engine.outcomes] == [0b0001, 0b1000]
    assert engine.outcomes[1].status[0x10] >> 24 == 2


def test_register_clamps():
    assert Config.from_registers(1, 0x402, 7).limit == 4
    config = Config.from_registers(0xFFFFFFFF, 0xFFFFFFFF, 3)
    assert (config.enable, config.threshold, config.split, config.limit) == (1, 7, 63, 3)


def test_limit_write_of_zero_stores_four():
    # revision 1.3: 0 stores the default of 4 (it stored 1 up to release 1.2)
    stored = [Config.from_registers(1, 0x402, value).limit for value in range(8)]
    assert stored == [4, 1, 2, 3, 4, 4, 4, 4]
    assert Config.from_registers(1, 0x402, 0xFFFFFFF8).limit == 4
    assert Config.from_registers(1, 0x402, 0).registers() == (1, 0x402, 4)


def test_set_opened_after_limit_zero_takes_four_iterations(array):
    rng = random.Random(8)
    read = Read(array, 0)
    for row in range(4):
        for column in range(8):
            read.corrupt(rng, row, column, 4)
        read.corrupt(rng, row, 20, 12)
    beats = set_beats([read])
    outcome = run_case(Config.from_registers(1, 0x402, 0), beats)[0]
    assert (outcome.result.iterations, outcome.result.clean) == (4, False)
    assert (outcome.status[0x10] >> 4) & 7 == 4
    cut = run_case(Config.from_registers(1, 0x402, 1), beats)[0]
    assert cut.result.iterations == 1


def test_fill_marks_name_the_anchor_beats_that_fill(array):
    # row 3 keeps 80 symbols, so row 4's anchor is the 11th beat of row 3
    read = Read(array, 0)
    read.lose(3, 80, COLUMNS - 80)
    case = gen_cases.Case("marks", 1, mark_fills=True)
    case.beats = set_beats([read])
    assert gen_cases.fill_marks(case) == {3 * 16 + 10}
    case.beats = set_beats([Read(array, 0)])
    assert gen_cases.fill_marks(case) == set()


def test_generated_cases_are_current(tmp_path):
    repository = MODEL.parent
    subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, cwd=repository)
    committed = repository / "tests" / "cases"
    names = sorted(p.name for p in tmp_path.iterdir())
    assert names, "generator wrote no case"
    for name in names:
        for path in sorted(path for path in (tmp_path / name).rglob("*") if path.is_file()):
            relative = path.relative_to(tmp_path)
            assert filecmp.cmp(path, committed / relative, shallow=False), str(relative)
