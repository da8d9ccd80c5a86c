# Reference model self-tests

import random
import unittest

import case_builder as cases
import frl_model as m


def random_message(rng):
    return [rng.randrange(256) for _ in range(m.RS_K)]


def add_errors(rng, word, count):
    damaged = list(word)
    for position in rng.sample(range(m.RS_N), count):
        damaged[position] ^= rng.randrange(1, 256)
    return damaged


class FieldTest(unittest.TestCase):
    def test_tables(self):
        print("field: exp and log tables invert each other")
        for value in range(1, 256):
            self.assertEqual(m.EXP[m.LOG[value]], value)
        self.assertEqual(len(set(m.EXP[:255])), 255)

    def test_inverse(self):
        print("field: every nonzero element has an inverse")
        for value in range(1, 256):
            self.assertEqual(m.gf_mul(value, m.gf_div(1, value)), 1)

    def test_generator_roots(self):
        print("field: generator vanishes at alpha^0 to alpha^9")
        self.assertEqual(len(m.GENERATOR), 11)
        self.assertEqual(m.GENERATOR[-1], 1)
        for j in range(10):
            self.assertEqual(m.poly_eval(m.GENERATOR, m.EXP[j]), 0)
        self.assertNotEqual(m.poly_eval(m.GENERATOR, m.EXP[10]), 0)


class ReedSolomonTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(0x5EED)

    def test_codewords_have_zero_syndromes(self):
        print("rs: 200 random codewords have zero syndromes")
        for _ in range(200):
            word = m.rs_encode(random_message(self.rng))
            self.assertEqual(len(word), m.RS_N)
            self.assertFalse(any(m.rs_syndromes(word)))
            self.assertEqual(m.rs_decode(word).verdict, "clean")

    def test_linearity(self):
        print("rs: the sum of two codewords is a codeword")
        a = m.rs_encode(random_message(self.rng))
        b = m.rs_encode(random_message(self.rng))
        self.assertFalse(any(m.rs_syndromes([x ^ y for x, y in zip(a, b)])))

    def test_single_symbol_has_nonzero_syndrome(self):
        print("rs: every single-symbol error is seen")
        word = m.rs_encode(random_message(self.rng))
        for position in range(m.RS_N):
            damaged = list(word)
            damaged[position] ^= 0x01
            self.assertTrue(any(m.rs_syndromes(damaged)))

    def test_corrects_up_to_t(self):
        print("rs: 1 to 5 random errors are corrected, 100 words each")
        for count in range(1, m.RS_T + 1):
            for _ in range(100):
                word = m.rs_encode(random_message(self.rng))
                result = m.rs_decode(add_errors(self.rng, word, count))
                self.assertEqual(result.verdict, "corrected")
                self.assertEqual(result.errors, count)
                self.assertEqual(result.word, word)

    def test_errors_at_the_ends(self):
        print("rs: errors in the first and last symbols are corrected")
        word = m.rs_encode(random_message(self.rng))
        damaged = list(word)
        for position in (0, 1, 98, 196, 197):
            damaged[position] ^= 0xA5
        self.assertEqual(m.rs_decode(damaged).word, word)

    def test_flags_six_errors(self):
        print("rs: 6 errors are flagged or, rarely, miscorrected to another codeword")
        flagged = 0
        for _ in range(300):
            word = m.rs_encode(random_message(self.rng))
            result = m.rs_decode(add_errors(self.rng, word, m.RS_T + 1))
            if result.verdict == "uncorrectable":
                flagged += 1
            else:
                self.assertNotEqual(result.word, word)
                self.assertFalse(any(m.rs_syndromes(result.word)))
        self.assertGreater(flagged, 290)

    def test_systematic(self):
        print("rs: the code is systematic with parity last")
        message = random_message(self.rng)
        self.assertEqual(m.rs_encode(message)[:m.RS_K], message)


class ScramblerTest(unittest.TestCase):
    def test_period(self):
        print("scrambler: the bit sequence repeats after exactly 65535 bits")
        bits = [1] * 16
        start = tuple(bits)
        steps = 0
        while True:
            bits = bits[1:] + [bits[5] ^ bits[4] ^ bits[3] ^ bits[0]]
            steps += 1
            if tuple(bits) == start or steps > 70000:
                break
        self.assertEqual(steps, 65535)

    def test_first_word_is_seed(self):
        print("scrambler: the first keystream word after a load is the seed")
        for seed in m.SEEDS:
            self.assertEqual(m.keystream_word(seed, 0), seed)

    def test_recurrence(self):
        print("scrambler: keystream words follow the bit recurrence")
        words = m.keystream(0x1234, 64)
        bits = []
        for word in words:
            bits += [(word >> (15 - i)) & 1 for i in range(16)]
        for n in range(len(bits) - 16):
            self.assertEqual(bits[n + 16], bits[n + 5] ^ bits[n + 4] ^ bits[n + 3] ^ bits[n])

    def test_word_period(self):
        print("scrambler: keystream words repeat after 65535 words")
        words = m.keystream(0xC3A5, 65536 + 8)
        self.assertEqual(words[65535], words[0])
        self.assertEqual(words[65536 - 1:65536 + 7], words[0:8])


class LineCodeTest(unittest.TestCase):
    def test_round_trip_data(self):
        print("line code: every data body survives encode and decode in both forms")
        for rd in (-5, 0, 5):
            for body in range(0, 65536, 7):
                encoder = m.LineEncoder()
                encoder.disparity = rd
                kind, value = m.decode_character(encoder.data(body))
                self.assertEqual((kind, value), ("data", body))

    def test_round_trip_control(self):
        print("line code: control codes survive in both forms")
        for rd in (-1, 0, 1):
            for code in m.CONTROL_NAMES:
                encoder = m.LineEncoder()
                encoder.disparity = rd
                self.assertEqual(m.decode_character(encoder.control(code)), ("control", code))

    def test_control_disparity(self):
        print("line code: control forms have disparity -1 and +1")
        for code in m.CONTROL_NAMES:
            self.assertEqual(m.popcount(code), 8)
            self.assertEqual(m.popcount(code) - 9, -1)
            self.assertEqual(m.popcount((3 << 16) | (code ^ 0xFFFF)) - 9, 1)

    def test_violations(self):
        print("line code: other 00 and 11 characters are code violations")
        self.assertEqual(m.decode_character(0x00000), ("violation", 0x0000))
        self.assertEqual(m.decode_character(0x3FFFF), ("violation", 0xFFFF))
        self.assertEqual(m.decode_character((3 << 16) | 0x1234), ("violation", 0x1234))

    def test_disparity_bounded(self):
        print("line code: running disparity stays within -31 and +31 and near zero")
        rng = random.Random(7)
        encoder = m.LineEncoder()
        worst = 0
        for _ in range(20000):
            if rng.random() < 0.1:
                encoder.control(rng.choice(list(m.CONTROL_NAMES)))
            else:
                encoder.data(rng.randrange(65536))
            worst = max(worst, abs(encoder.disparity))
        self.assertLessEqual(worst, 9)
        encoder.disparity = 30
        encoder.raw(0x3FFFF)
        self.assertEqual(encoder.disparity, 31)


class OverlayTest(unittest.TestCase):
    def test_unit_layouts(self):
        print("overlay: unit widths for every sampling and depth")
        widths = {(0, 0): 24, (1, 1): 30, (0, 2): 36, (2, 0): 32, (2, 1): 40, (2, 2): 48,
                  (3, 0): 24, (3, 1): 30, (3, 2): 36}
        for (sampling, depth), width in widths.items():
            self.assertEqual(m.unit_layout(sampling, depth)[1], width)

    def test_palette_unit(self):
        print("overlay: colour table entries give the unit's components")
        entry = (0xABC << 24) | (0x123 << 12) | 0x456
        self.assertEqual(m.palette_unit(entry, 0, 0, 0), 0xBC2356)
        self.assertEqual(m.palette_unit(entry, 2, 0, 0), 0xBC23BC56)
        self.assertEqual(m.palette_unit(entry, 3, 0, 0), 0xBCBC23)
        self.assertEqual(m.palette_unit(entry, 3, 0, 1), 0xBCBC56)
        self.assertEqual(m.palette_unit(entry, 1, 2, 0), 0xABC123456)

    def test_positions(self):
        print("overlay: index positions behind, equal and ahead, frames modulo 16")
        self.assertEqual(m.osd_relation((3, 5, 10), (3, 5, 10)), "equal")
        self.assertEqual(m.osd_relation((3, 5, 9), (3, 5, 10)), "behind")
        self.assertEqual(m.osd_relation((3, 4, 99), (3, 5, 10)), "behind")
        self.assertEqual(m.osd_relation((3, 6, 0), (3, 5, 10)), "ahead")
        self.assertEqual(m.osd_relation((15, 0, 0), (7, 9, 9)), "behind")
        self.assertEqual(m.osd_relation((14, 0, 0), (6, 9, 9)), "behind")
        self.assertEqual(m.osd_relation((13, 0, 0), (6, 9, 9)), "ahead")
        self.assertEqual(m.osd_relation((0, 0, 0), (15, 9, 9)), "ahead")


def lane_characters(lines, lane):
    out = []
    for cycle, row in enumerate(lines):
        valid, data = row[lane]
        for slot in range(2):
            if (valid >> slot) & 1:
                out.append((cycle, slot, (data >> (18 * slot)) & 0x3FFFF))
    return out


class DataPathTest(unittest.TestCase):
    def build(self, damage=None):
        run = cases.Run("unit", 17, "")
        source = run.link([0, 1, 2, 1], cases.Delivery(run.rng))
        source.idle(4)
        codewords = source.block(m.SR, 3, [cases.gap(run.rng, 100)])
        if damage:
            damage(source, codewords)
        source.tail(2)
        run.place()
        run.simulate()
        return run

    def test_clean_stream_passes(self):
        print("data path: a clean stream leaves L cycles later with every body kept")
        run = self.build()
        for lane in range(4):
            received = lane_characters(run.rx, lane)
            sent = lane_characters(run.tx, lane)
            self.assertEqual(len(received), len(sent))
            for (c_in, s_in, char_in), (c_out, s_out, char_out) in zip(received, sent):
                self.assertEqual((c_out - c_in, s_out), (m.L, s_in))
                kind_in, value_in = m.decode_character(char_in)
                kind_out, value_out = m.decode_character(char_out)
                if kind_in == "violation":
                    self.assertEqual(char_out, char_in)
                else:
                    self.assertEqual((kind_out, value_out), (kind_in, value_in))

    def test_errors_corrected(self):
        print("data path: five errors and a code violation leave corrected")
        clean = self.build()

        def damage(source, codewords):
            source.errors(0, codewords[1], 5)
            source.errors(2, codewords[2], 5, violations=1)

        damaged = self.build(damage)
        self.assertNotEqual(clean.rx, damaged.rx)
        self.assertEqual(clean.tx, damaged.tx)

    def test_uncorrectable_leaves_as_received(self):
        print("data path: an uncorrectable codeword leaves with its received bodies")

        def damage(source, codewords):
            source.uncorrectable(1, codewords[1])

        run = self.build(damage)
        front = [f for f in run.model.fronts if f.lane == 1][0]
        codeword = front.codewords[1]
        self.assertEqual(codeword.verdict, "uncorrectable")
        sent = {(c, s): char for c, s, char in lane_characters(run.tx, 1)}
        for char in codeword.chars:
            out = sent[(char.cycle + m.L, char.slot)]
            self.assertEqual(m.decode_character(out), m.decode_character(char.raw))


if __name__ == "__main__":
    unittest.main()
