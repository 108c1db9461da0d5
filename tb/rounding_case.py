import argparse
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import welland_model
from gen_vectors import DEFAULT_LANES, Case
from welland_model import LAYERS, Fitter, WellandModel, ltab, sat, turn_setup

CASE_NAME = "rounding"
SEEDS_PER_GROUP = 4

# z_pred rounds t_ref * s down by 1024, so a product 16 too high moves it up by one where the low ten bits
# are 1008 or more, and one 16 too low moves it down where they are below 16
EDGE = 16


def low_bits(hypothesis, s):
    return (hypothesis[1] * s) & 0x3FF


def direction(hypothesis, s):
    if low_bits(hypothesis, s) >= 1024 - EDGE:
        return 1
    if low_bits(hypothesis, s) < EDGE:
        return -1
    return 0


class OffsetFitter(Fitter):
    lane = 0
    offset = 0

    def fit(self, cycle, word, memory):
        eloss = [self.registers.eloss(i) for i in range(32)]
        self.target = turn_setup((word >> 50) & 0xFFF, eloss, self.lanes)[self.lane]
        return super().fit(cycle, word, memory)

    def predict(self, turn, layer, hypothesis, phi0, sign):
        s, z_pred, phi_c, low = super().predict(turn, layer, hypothesis, phi0, sign)
        if turn != self.target:
            return s, z_pred, phi_c, low
        z0_ref, t_ref = hypothesis
        z_pred = sat(z0_ref + ((t_ref * s + self.offset) >> 10), -511, 511)
        phi_e = sat(phi_c + ((z_pred * self.registers.shift(layer)) >> 4), 0, 65535)
        low = 0 if phi_e < 512 else min((phi_e - 512) >> 10, 62)
        return s, z_pred, phi_c, low


def simulate(case, hits, seeds, lane=None, offset=0):
    model = WellandModel(case.lanes)
    for address, data in case.writes:
        model.write(address, data)
    if lane is None:
        return model.run(hits, seeds)
    OffsetFitter.lane = lane
    OffsetFitter.offset = offset
    original = welland_model.Fitter
    welland_model.Fitter = OffsetFitter
    try:
        return model.run(hits, seeds)
    finally:
        welland_model.Fitter = original


def final_hypothesis(case, seed):
    index = seed.result.number - 1
    if index == 0:
        return case.registers.prior_z, case.registers.slope
    previous = seed.passes[index - 1]
    winner = previous.lanes[previous.winner]
    return winner.z0, winner.slope


def hit_at(case, parity, k, phi_c, z):
    stereo = case.registers.stereo(k)
    middle = z * 64 // stereo
    for step in range(-4, 5):
        phi = phi_c + middle + step
        if sat(((phi - phi_c) * stereo) >> 6, -511, 511) == z:
            return phi, case.hit_word(parity, k, phi)
    raise AssertionError("no azimuth gives z %d on layer %d" % (z, k))


def looper_hits(case, looper, lane, hypothesis, pairs):
    fitter = Fitter(case.registers, case.lanes)
    eloss = [case.registers.eloss(i) for i in range(32)]
    turn = turn_setup(looper.kappa, eloss, case.lanes)[lane]
    sign = -1 if looper.charge else 1
    words = []
    for k in range(LAYERS):
        s, z_pred, phi_c, low = fitter.predict(turn, k, hypothesis, looper.phi0, sign)

        # where the prediction may round one off, the lane keeps the hit at -1 and a prediction one higher
        # keeps the one at +2, or the mirror image for one lower
        if k in pairs:
            offsets = (-1, 2) if pairs[k] > 0 else (1, -2)
        else:
            offsets = (0,)
        for offset in offsets:
            phi, word = hit_at(case, looper.parity, k, phi_c, z_pred + offset)
            assert phi >> 10 in (low, low + 1) and word is not None
            words.append(word)
    return words


def single_seed(case, parity, words, seed_word):
    hits = {0: case.header_word(parity)}
    for i, word in enumerate(words):
        hits[1 + i] = word
    seeds = {len(words) + 1: seed_word}
    return hits, seeds


def candidate(case, rng, parity, lane, wanted):
    eloss = [case.registers.eloss(i) for i in range(32)]
    while True:
        kappa = rng.randint(1800, 3600)
        path = turn_setup(kappa, eloss, case.lanes)[lane][1]
        if path + max(case.registers.radius(k) for k in range(LAYERS)) <= 1023:
            break
    turn_path = ltab(kappa >> 7)
    slope = rng.choice((-1, 1)) * round(rng.uniform(40, 70) * 1024 / turn_path)
    looper = case.looper(parity, kappa, rng.randint(6000, 58000), 0, slope, [lane], efficiency=0.0)
    seed_word = case.seed_word(looper)

    # hits on the line z = slope * s / 1024 as the lane sees it, then pairs where the final pass may round
    # one off, until the final pass keeps its hypothesis
    hypothesis = (0, slope)
    pairs = {}
    for _ in range(4):
        words = looper_hits(case, looper, lane, hypothesis, pairs)
        hits, seeds = single_seed(case, parity, words, seed_word)
        seed = simulate(case, hits, seeds).seeds[0]
        if seed.result is None or seed.result.winner != lane or seed.abandoned:
            return None
        final = final_hypothesis(case, seed)
        fitter = Fitter(case.registers, case.lanes)
        turn = turn_setup(kappa, eloss, case.lanes)[lane]
        wanted_pairs = {}
        for k in range(LAYERS):
            s = fitter.predict(turn, k, final, looper.phi0, 1)[0]
            if direction(final, s) == wanted:
                wanted_pairs[k] = wanted
        if final == hypothesis and wanted_pairs == pairs and pairs:
            return looper, words
        hypothesis = final
        pairs = wanted_pairs
    return None


def sensitive(case, hits, seeds, lane, wanted):
    tracks = simulate(case, hits, seeds).tracks
    changed = simulate(case, hits, seeds, lane, wanted * EDGE).tracks
    return [cycle for (cycle, data), (_, other) in zip(tracks, changed) if data != other]


def rounding(lanes):
    case = Case(CASE_NAME, lanes)
    rng = random.Random(CASE_NAME)
    events = []
    for lane in range(lanes):
        for wanted in (1, -1):
            found = 0
            while found < SEEDS_PER_GROUP:
                result = candidate(case, rng, len(events) % 2, lane, wanted)
                if result is None:
                    continue
                looper, words = result
                hits, seeds = single_seed(case, looper.parity, words, case.seed_word(looper))
                if not sensitive(case, hits, seeds, lane, wanted):
                    continue
                events.append((looper.parity, words, [case.seed_word(looper)]))
                found += 1

    case.stream(events, 100)

    outcome = case.simulate()
    assert outcome.counters["SEED_ACCEPT"] == len(events) and outcome.counters["DROP_BUSY"] == 0
    for lane in range(lanes):
        for wanted in (1, -1):
            changed = sensitive(case, case.hits, case.seeds, lane, wanted)
            assert len(changed) >= SEEDS_PER_GROUP, (lane, wanted, len(changed))
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=DEFAULT_LANES)
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"))
    arguments = parser.parse_args()

    case = rounding(arguments.lanes)
    lines = case.text().split("\n")
    option = "" if arguments.lanes == DEFAULT_LANES else " --lanes %d" % arguments.lanes
    lines[0] = "// generated by tb/rounding_case.py%s, do not edit" % option
    with open(os.path.join(arguments.output, CASE_NAME + ".vec"), "w") as vector_file:
        vector_file.write("\n".join(lines))
    print("%s: %d seeds, %d tracks" % (CASE_NAME, len(case.seeds), len(case.outcome.tracks)))


if __name__ == "__main__":
    main()
