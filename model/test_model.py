import random
import re
import unittest
from pathlib import Path

import gen_vectors
import ldpc_model as model

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "common" / "ldpc_pkg.sv"
CODE = model.Code()


def random_codeword(rng):
    info = [[rng.randrange(16) for _ in range(model.ROWS)] for _ in range(model.INFO_COLUMNS)]
    return CODE.encode(info)


def modified(table, layer, column, value):
    rows = [list(row) for row in table]
    rows[layer][column] = value
    return rows


class CodeRules(unittest.TestCase):
    def test_table_passes(self):
        model.check_code_rules()

    def test_table_matches_package(self):
        text = PACKAGE.read_text()
        for function, table in (("code_shift", model.SHIFT), ("code_coef", model.COEF)):
            body = re.search(rf"function[^;]*{function}.*?endfunction", text, re.S).group(0)
            entries = re.findall(r"\{1'b(\d), 5'd(\d+)\}: result = \d+'d(\d+);", body)
            self.assertEqual(len(entries), 2 * model.COLUMNS, function)
            for layer, column, value in entries:
                self.assertEqual(table[int(layer)][int(column)], int(value), f"{function} {layer} {column}")

    # broken tables
    def test_repeated_difference_fails(self):
        shift = modified(model.SHIFT, 1, 1, (model.SHIFT[0][1] + 98) % model.ROWS)
        with self.assertRaisesRegex(model.CodeRuleError, "4-cycle"):
            model.Code(shift=shift)

    def test_close_shifts_fail(self):
        shift = modified(model.SHIFT, 0, 9, model.SHIFT[0][0])
        with self.assertRaisesRegex(model.CodeRuleError, "spacing"):
            model.Code(shift=shift)

    def test_message_order_fails(self):
        shift = modified(model.SHIFT, 1, 1, 91)
        with self.assertRaisesRegex(model.CodeRuleError, "min-max order: LANES 2"):
            model.Code(shift=shift)

    def test_singular_parity_fails(self):
        coef = modified(model.COEF, 0, 16, 1)
        with self.assertRaisesRegex(model.CodeRuleError, "singular"):
            model.Code(coef=coef)

    def test_lanes_use_different_memories(self):
        for lanes in (2, 4):
            offsets = [2 * k * (9 // lanes) for k in range(lanes)]
            for e in range(model.SLOT):
                columns = [(offset + e) % model.COLUMNS for offset in offsets]
                self.assertEqual(len({c // 2 for c in columns}), lanes)


class Formats(unittest.TestCase):
    def test_beats(self):
        rng = random.Random("beats")
        symbols = [[rng.randrange(16) for _ in range(model.ROWS)] for _ in range(model.COLUMNS)]
        beats = model.symbols_to_beats(symbols)
        self.assertEqual(model.beats_to_symbols(beats), symbols)
        self.assertEqual(beats[1] & 15, symbols[16][0])
        self.assertEqual((beats[1] >> 8) & 15, symbols[0][1])
        self.assertEqual(model.corrected_beats(symbols)[5] >> 60, symbols[15][5])

    def test_initial_vector(self):
        vector = model.INITIAL_VECTOR[0b0101][0b0001]
        self.assertEqual(vector[0b0101], 0)
        self.assertEqual(vector[0b0100], 1)
        self.assertEqual(vector[0b0111], 4)
        self.assertEqual(vector[0b1010], 13)
        self.assertEqual(model.INITIAL_VECTOR[0][0][15], 15)

    def test_zero_message(self):
        self.assertEqual(model.expand_message(7 << 28), [0] * 16)


class Decoding(unittest.TestCase):
    def test_encoder_zero_syndrome(self):
        rng = random.Random("encoder")
        for _ in range(4):
            codeword = random_codeword(rng)
            self.assertFalse(any(any(layer) for layer in CODE.syndromes(codeword)))

    def test_clean_codeword(self):
        codeword = random_codeword(random.Random("clean"))
        hard, _ = model.channel_beats(codeword, [])
        result = model.decode(CODE, hard)
        self.assertEqual((result.status, result.iterations), (0, 0))
        self.assertEqual(result.beats(), model.corrected_beats(codeword))

    def test_one_flipped_bit(self):
        codeword = random_codeword(random.Random("one bit"))
        hard, _ = model.channel_beats(codeword, [4 * 1000 + 2])
        result = model.decode(CODE, hard)
        self.assertEqual((result.fail, result.mode, result.iterations), (0, 0, 1))
        self.assertEqual(result.beats(), model.corrected_beats(codeword))

    def test_edge_order_independent(self):
        rng = random.Random("order")
        codeword = random_codeword(rng)
        hard, _ = model.channel_beats(codeword, rng.sample(range(model.BITS), 40))
        decoder = model.Decoder(CODE)
        decoder.load(hard)
        for layer in range(2):
            for check in range(model.ROWS):
                writes = decoder.check_node(layer, check)
                order = list(range(model.COLUMNS))
                for _ in range(3):
                    rng.shuffle(order)
                    self.assertEqual(sorted(decoder.check_node(layer, check, order)), sorted(writes))
                for write in writes:
                    decoder.apply_write(write)

    # A zero syndrome seen before in-flight writes land must not end decoding.
    def test_pause_resumes(self):
        rng = random.Random(5016)
        for _ in range(3):
            codeword = random_codeword(rng)
            bits = rng.sample(range(model.BITS), 16)
        hard, _ = model.channel_beats(codeword, bits)
        result = model.decode(CODE, hard, fast_limit=0, min_max_limit=6)
        self.assertGreaterEqual(result.resumes, 1)
        self.assertEqual((result.fail, result.mode), (0, 1))
        self.assertFalse(any(any(layer) for layer in CODE.syndromes(result.decisions)))

    def test_fail_keeps_decisions(self):
        codeword = random_codeword(random.Random("fail"))
        hard, _ = model.channel_beats(codeword, random.Random("fail bits").sample(range(model.BITS), 32))
        result = model.decode(CODE, hard, min_max_limit=1)
        self.assertEqual((result.fail, result.mode, result.iterations), (1, 1, 1))
        self.assertEqual(len(result.beats()), model.OUT_BEATS)


class VectorObservers(unittest.TestCase):
    # The generator chooses vectors with these decoders, so they must decode
    # exactly as the model does, through min-max.
    def test_observers_decode_as_model(self):
        rng = random.Random("observers")
        codeword = random_codeword(rng)
        hard, _ = model.channel_beats(codeword, rng.sample(range(model.BITS), 16))
        expected = model.decode(CODE, hard, min_max_limit=2)
        self.assertEqual(expected.mode, 1)
        for observer in (gen_vectors.TargetObserver(CODE), gen_vectors.LaneObserver(CODE, model.LANES)):
            gen_vectors.observed_decode(observer, hard, None, model.DEFAULT_FAST_LIMIT, 2, model.LANES)
            self.assertEqual(observer.decisions(), expected.decisions)

    def test_single_bit_error_has_coincident_targets(self):
        codeword = random_codeword(random.Random("coincident"))
        column, row = 5, 40
        bit = next(k for k in range(4) if codeword[column][row] >> k & 1)
        hard, _ = model.channel_beats(codeword, [4 * (model.COLUMNS * row + column) + bit])
        observer = gen_vectors.TargetObserver(CODE)
        gen_vectors.observed_decode(observer, hard, None, 1, 0, model.LANES)
        self.assertEqual(observer.coincident, {(column, codeword[column][row] ^ 1 << bit)})


if __name__ == "__main__":
    unittest.main()
