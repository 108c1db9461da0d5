import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
from welland_model import PASS1_LIMIT, LaneResult, WellandModel, deadline, decide, ltab, recip, solve, turn_setup

DEFAULT_ELOSS = [2 + i // 4 for i in range(32)]


def seed_word(parity, kappa, phi0, tag):
    return parity << 63 | kappa << 50 | phi0 << 34 | tag << 22


def hit_word(parity, k, phi):
    wire = phi // 64
    offset = phi - 64 * wire
    return parity << 31 | (8 + k) << 25 | wire << 15 | offset * 16 << 3 | 1 << 2


def line_hits(kappa, phi0, outlier, offset=100):
    hits = {}
    for k in range(8):
        cycle = k
        radius = 120 + 40 * k
        shift = 32 if k % 2 == 0 else -32
        z = offset if k == outlier else 0
        phi = phi0 + ((kappa * radius) >> 9) + ((z * shift) >> 4)
        hits[cycle] = hit_word(0, k, phi)
    return hits


def lane(turn, chi2, valid=True):
    return LaneResult(turn, 8, valid, 0, 0, chi2, (), [])


class Arithmetic(unittest.TestCase):
    def test_turn_setup(self):
        self.assertEqual(turn_setup(3000, DEFAULT_ELOSS, 3), [(3000, 0), (3007, 261), (3014, 522)])

    def test_path_table(self):
        self.assertEqual(ltab(10), 585)
        self.assertEqual(ltab(0), 1023)

    def test_reciprocal_table(self):
        self.assertEqual(recip(0), 4080)
        self.assertEqual(recip(23), 3460)

    def test_solver(self):
        # prior of weight 4 at z = 0 and hits (s, z) = (100, 10), (200, 20), (300, 30), D = 620000, Nt = 62000
        self.assertEqual(solve(7, 600, 140000, 60, 14000, 1400, 3), (True, 0, 102, 0))
        self.assertEqual(solve(7, 600, 140000, 60, 14000, 1400, 2)[0], False)

        # the same with the last hit at z = 40, Nz = -400000, Nt = 77000, C = 21000000, exact chi2 16.9
        self.assertEqual(solve(7, 600, 140000, 70, 17000, 2100, 3), (True, 0, 127, 16))

    def test_negative_numerator(self):
        # ZZ too small for Z0 and Z1, which no set of hits can give
        with self.assertRaises(AssertionError):
            solve(7, 600, 140000, 60, 14000, 0, 3)


class Decision(unittest.TestCase):
    def test_later_passes(self):
        self.assertEqual(decide([lane(0, 900), lane(1, 300), lane(2, 500)]), 1)
        self.assertEqual(decide([lane(0, 300), lane(1, 300), lane(2, 500)]), 0)
        self.assertEqual(decide([lane(0, 10, False), lane(1, 0, False), lane(2, 500)]), 2)
        self.assertIsNone(decide([lane(0, 0, False), lane(1, 0, False), lane(2, 0, False)]))

    def test_first_pass_limit(self):
        self.assertEqual(decide([lane(0, 900), lane(1, 65), lane(2, 500)], 64), 0)
        self.assertEqual(decide([lane(0, 900), lane(1, 64), lane(2, 500)], 64), 1)
        self.assertEqual(decide([lane(0, 900), lane(1, 64), lane(2, 63)], 64), 2)
        self.assertEqual(decide([lane(0, 900), lane(1, 65), lane(2, 63)], 64), 2)
        self.assertEqual(decide([lane(0, 40), lane(1, 40), lane(2, 50)], 64), 0)

    def test_first_pass_without_lane_zero(self):
        self.assertEqual(decide([lane(0, 0, False), lane(1, 900), lane(2, 500)], 64), 2)
        self.assertEqual(decide([lane(0, 0, False), lane(1, 500), lane(2, 500)], 64), 1)

    def test_first_pass_limit_in_model(self):
        # one hit 20 units off the line gives the lanes chi2 of 100, 88 and 95
        hits = line_hits(3000, 30000, 2, 20)
        for limit, winner in ((87, 0), (88, 1), (95, 1), (0xFFFF, 1), (64, 0)):
            model = WellandModel(3)
            model.write(PASS1_LIMIT, limit)
            seed = model.run(hits, {20: seed_word(0, 3000, 30000, 1)}).seeds[0]
            first = seed.passes[0]
            self.assertEqual([result.chi2 for result in first.lanes], [100, 88, 95])
            self.assertEqual(first.winner, winner)


class Schedule(unittest.TestCase):
    def run_model(self, lanes, hits, seeds):
        return WellandModel(lanes).run(hits, seeds)

    def test_pass_three_without_conflicts(self):
        for lanes in range(3, 7):
            hits = line_hits(2000, 30000, 7)
            seed_cycle = 20
            outcome = self.run_model(lanes, hits, {seed_cycle: seed_word(0, 2000, 30000, 1)})
            passes = outcome.seeds[0].passes
            self.assertEqual(len(passes), 3)
            self.assertEqual([current.reads for current in passes], [16, 16, 16])
            self.assertEqual(passes[0].hypothesis, seed_cycle + 8)
            self.assertEqual(passes[1].hypothesis - passes[0].hypothesis, lanes + 33)
            self.assertEqual(passes[1].hypothesis, passes[0].last_read + lanes + 15)
            self.assertEqual(passes[2].last_read, seed_cycle + 92 + 2 * lanes)
            self.assertEqual(passes[2].decision + 1, seed_cycle + 107 + 3 * lanes)

    def test_deadline(self):
        self.assertEqual([deadline(lanes) for lanes in range(3, 7)], [106, 106, 106, 105])

        # each steep layer adds two conflict reads to the first pass only
        for lanes in range(3, 7):
            margin = (deadline(lanes) - 92 - 2 * lanes) // 2
            for layers in (margin, margin + 1):
                case = gen_vectors.Case("deadline", lanes)
                gen_vectors.steep_geometry(case, range(layers), 8)
                looper = case.looper(0, 3300, 20000, -500, 752, [0], charge=0)
                case.place([case.header_word(0)] + [word for word, turn, k in looper.hits], 0)
                case.seed(40, case.seed_word(looper))
                outcome = case.simulate()
                seed = outcome.seeds[0]
                self.assertEqual([current.reads for current in seed.passes], [16 + 2 * layers, 16, 16])
                self.assertEqual(seed.passes[2].last_read, 40 + 92 + 2 * lanes + 2 * layers)
                self.assertEqual(seed.abandoned, layers > margin)
                self.assertEqual(seed.result.number, 2 if layers > margin else 3)
                self.assertEqual(outcome.counters["ABANDONED"], int(layers > margin))

    def test_latency(self):
        outcome = self.run_model(3, line_hits(2000, 30000, None), {20: seed_word(0, 2000, 30000, 5)})
        self.assertEqual(len(outcome.tracks), 1)
        cycle, data = outcome.tracks[0]
        self.assertEqual(cycle, 20 + 128)
        self.assertEqual(data & 0xFFF, 5)
        self.assertEqual(data >> 95, 0)

    def test_seed_interval(self):
        outcome = self.run_model(3, {}, {10: seed_word(0, 2000, 30000, 1), 105: seed_word(1, 2000, 30000, 2),
                                         106: seed_word(1, 2000, 30000, 3)})
        self.assertEqual([cycle for cycle, data in outcome.tracks], [138, 234])
        self.assertEqual(outcome.counters["SEED_REJECT"], 1)
        self.assertEqual(outcome.counters["SEED_ACCEPT"], 2)


class Framing(unittest.TestCase):
    def incomplete(self, second_header):
        # the seed at 10 keeps half 0 busy to cycle 116, so the clear of the header at 20 waits for 117
        header = 63 << 25
        hits = {20: header, 30: hit_word(0, 3, 30000), second_header: header}
        seeds = {10: seed_word(0, 2000, 30000, 1), 200: seed_word(0, 2000, 30000, 2)}
        outcome = WellandModel(3).run(hits, seeds)
        self.assertEqual(outcome.counters["DROP_BUSY"], 1)
        return [seed.incomplete for seed in outcome.seeds]

    def test_header_joins_waiting_clear(self):
        self.assertEqual(self.incomplete(50), [False, True])
        self.assertEqual(self.incomplete(117), [False, True])
        self.assertEqual(self.incomplete(118), [False, False])


class Vectors(unittest.TestCase):
    def test_cases_up_to_date(self):
        directory = os.path.join(gen_vectors.REPOSITORY, "tests", "cases")
        for case in gen_vectors.build(gen_vectors.DEFAULT_LANES):
            path = os.path.join(directory, case.name + ".vec")
            with self.subTest(case=case.name):
                self.assertTrue(os.path.exists(path), path + " is missing")
                with open(path) as vector_file:
                    self.assertTrue(vector_file.read() == case.text(), path + " differs from model/gen_vectors.py")


if __name__ == "__main__":
    unittest.main()
