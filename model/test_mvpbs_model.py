import random
import unittest

import mvpbs_model as m


def negacyclic(a, taps):
    c = [0] * m.N
    for j, w in enumerate(taps):
        shift = m.SEGMENT * j
        for i, value in enumerate(a):
            p = i + shift
            if p < m.N:
                c[p] += w * value
            else:
                c[p - m.N] -= w * value
    return [x & m.MASK for x in c]


def sparse(entries):
    poly = [0] * m.N
    for index, value in entries.items():
        poly[index] = value & m.MASK
    return poly


def single_tap(j, w):
    taps = [0] * m.TAPS
    taps[j] = w
    return taps


class Weights(unittest.TestCase):

    def test_codes(self):
        self.assertEqual(m.weights(0x87654321), [1, 2, 3, 4, 5, 6, 7, -8])
        self.assertEqual(m.weights(0x9), [-7, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(m.weights(0xFFFFFFFF), [-1] * 8)

    def test_round_trip(self):
        taps = [-8, -7, 7, 0, 1, -1, 3, -4]
        self.assertEqual(m.weights(m.factor_word(taps)), taps)
        with self.assertRaises(ValueError):
            m.factor_word([8] + [0] * 7)


class Product(unittest.TestCase):

    def test_against_negacyclic(self):
        rng = random.Random(1)
        a = [rng.getrandbits(64) for _ in range(m.N)]
        for taps in ([-8] * 8, [-7] * 8, [7] * 8, [3, -8, 7, -7, 0, 1, -1, 5]):
            self.assertEqual(m.product(a, taps), negacyclic(a, taps))

    def test_wrap_negates(self):
        a = sparse({1792: 1})
        c = m.product(a, single_tap(1, 1))
        self.assertEqual(c[0], m.MASK)
        self.assertEqual(sum(1 for x in c if x), 1)

    def test_extremes(self):
        a = sparse({5: m.MASK, 300: 1 << 63})
        for w in (-8, -7, 7):
            for j in range(m.TAPS):
                taps = single_tap(j, w)
                self.assertEqual(m.product(a, taps), negacyclic(a, taps))


class Extraction(unittest.TestCase):

    def test_a0_not_negated(self):
        a = sparse({1792: 1})
        mask = m.extract(m.product(a, single_tap(1, 1)))
        self.assertEqual(mask[0], 0xFFFF_FFFF_FFFF_FFFF)

    def test_others_negated(self):
        a = sparse({0: 5, 256: 7, 1: 3})
        mask = m.extract(m.product(a, single_tap(0, 1)))
        self.assertEqual(mask[0], 5)
        self.assertEqual(mask[m.N - 256], (-7) & m.MASK)
        self.assertEqual(mask[m.N - 1], (-3) & m.MASK)

    def test_tie_rounding(self):
        a = sparse({0: 1 << 47})
        c = m.product(a, single_tap(1, 1))
        self.assertEqual(c[256], 1 << 47)
        mask = m.extract(c)
        self.assertEqual(mask[1792], 0xFFFF_8000_0000_0000)
        self.assertEqual(m.round_top(mask[1792]), 0)

    def test_tie_plus_one(self):
        a = sparse({0: (1 << 47) + 1})
        mask = m.extract(m.product(a, single_tap(1, 1)))
        self.assertEqual(mask[1792], 0xFFFF_7FFF_FFFF_FFFF)
        self.assertEqual(m.round_top(mask[1792]), 0xFFFF_0000_0000_0000)

    def test_tie_at_a0(self):
        a = sparse({1792: 1 << 47})
        mask = m.extract(m.product(a, single_tap(1, 1)))
        self.assertEqual(mask[0], 0xFFFF_8000_0000_0000)
        self.assertEqual(m.round_top(mask[0]), 0)
        self.assertEqual(m.round_top(0x0000_7FFF_FFFF_FFFF), 0)
        self.assertEqual(m.round_top(0x0000_8000_0000_0000), 0x0001_0000_0000_0000)


class Body(unittest.TestCase):

    def test_small(self):
        b = sparse({0: 5, 1792: 3})
        self.assertEqual(m.body(b, [2, -1, 0, 0, 0, 0, 0, 0]), 13)

    def test_coefficient_zero(self):
        rng = random.Random(2)
        b = [rng.getrandbits(64) for _ in range(m.N)]
        for taps in ([-8] * 8, [7] * 8, [-7, 7, -8, 1, 0, 2, -3, 4]):
            self.assertEqual(m.body(b, taps), negacyclic(b, taps)[0])


class Ingress(unittest.TestCase):

    def test_order(self):
        a = list(range(m.N))
        b = [0x10000 + i for i in range(m.N)]
        beats = m.ingress_beats(a, b)
        self.assertEqual(len(beats), 514)
        self.assertEqual(beats[0], [b[0], b[256], b[512], b[768]])
        self.assertEqual(beats[1], [b[1024], b[1280], b[1536], b[1792]])
        self.assertEqual(beats[2], [0, 512, 1024, 1536])
        self.assertEqual(beats[3], [256, 768, 1280, 1792])
        self.assertEqual(beats[4], [1, 513, 1025, 1537])
        self.assertEqual(beats[513], [511, 1023, 1535, 2047])
        seen = sorted(x for beat in beats[2:] for x in beat)
        self.assertEqual(seen, a)


class Results(unittest.TestCase):

    def setUp(self):
        rng = random.Random(3)
        self.a = [rng.getrandbits(64) for _ in range(m.N)]
        self.b = [rng.getrandbits(64) for _ in range(m.N)]
        self.factors = [rng.getrandbits(32) for _ in range(4)]

    def test_two_tables_per_pass(self):
        streams = m.result_beats(self.a, self.b, self.factors, tables_per_pass=2)
        masks = [m.extract(m.product(self.a, m.weights(f))) for f in self.factors]
        for k, stream in enumerate(streams):
            self.assertEqual(len(stream), 514)
            self.assertEqual([q for q, (_, last) in enumerate(stream) if last], [513])
            for q in (0, 77, 255, 257, 400, 512):
                words, _ = stream[q]
                p, o = divmod(q, 257)
                for w in range(4):
                    t = 2 * p + w // 2
                    pos = 256 * (2 * k + w % 2) + o
                    self.assertEqual(words[w], masks[t][(m.N - pos) % m.N])
            for q in (256, 513):
                words, _ = stream[q]
                p = q // 257
                if k == 0:
                    self.assertEqual(words[0], m.body(self.b, m.weights(self.factors[2 * p])))
                    self.assertEqual(words[2], m.body(self.b, m.weights(self.factors[2 * p + 1])))
                    self.assertEqual([words[1], words[3]], [0, 0])
                else:
                    self.assertEqual(words, [0, 0, 0, 0])

    def test_one_table_per_pass(self):
        streams = m.result_beats(self.a, self.b, self.factors, tables_per_pass=1)
        masks = [m.extract(m.product(self.a, m.weights(f))) for f in self.factors]
        for k, stream in enumerate(streams):
            self.assertEqual(len(stream), 1024)
            self.assertEqual([q for q, (_, last) in enumerate(stream) if last], [1023])
            for q, (words, _) in enumerate(stream):
                p, o = divmod(q, 256)
                if k == 0 and o == 255:
                    self.assertEqual(words[2], m.body(self.b, m.weights(self.factors[p])))
                else:
                    self.assertEqual(words[2], 0)
                self.assertEqual(words[3], 0)
            for q in (0, 255, 256, 600, 1023):
                words, _ = stream[q]
                p, o = divmod(q, 256)
                for w in range(2):
                    pos = 256 * (2 * k + w) + o
                    self.assertEqual(words[w], masks[p][(m.N - pos) % m.N])

    def test_directed_beats(self):
        a = sparse({1792: 1, 0: 1 << 47})
        factors = [m.factor_word(single_tap(1, 1))] * 4
        for tables_per_pass in (1, 2):
            plain = m.result_beats(a, [0] * m.N, factors, tables_per_pass)[0]
            self.assertEqual(plain[0][0][0], 0xFFFF_FFFF_FFFF_FFFF)
            self.assertEqual(plain[0][0][1], 0xFFFF_8000_0000_0000)
            rounded = m.result_beats(a, [0] * m.N, factors, tables_per_pass, rounding=True)[0]
            self.assertEqual(rounded[0][0][0], 0)
            self.assertEqual(rounded[0][0][1], 0)

    def test_rounding_leaves_body(self):
        b = sparse({0: 0x1234_5678_9ABC_DEF0})
        factors = [m.factor_word(single_tap(0, 1))] * 4
        streams = m.result_beats([0] * m.N, b, factors, tables_per_pass=2, rounding=True)
        self.assertEqual(streams[0][256][0][0], 0x1234_5678_9ABC_DEF0)
        streams = m.result_beats([0] * m.N, b, factors, tables_per_pass=1, rounding=True)
        self.assertEqual(streams[0][255][0][2], 0x1234_5678_9ABC_DEF0)


if __name__ == "__main__":
    unittest.main()
