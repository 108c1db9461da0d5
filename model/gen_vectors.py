import argparse
import os
import random
from dataclasses import dataclass, field

from welland_model import (BINS, BUSY_CYCLES, COUNTERS, DRIFT, ELOSS, HEADER_LAYER, ID, LAYER_GEOM, LAYER_MAP,
                           LAYERS, PASS1_LIMIT, PRIOR, SEED_INTERVAL, SLOPE, WINDOW, Registers, WellandModel,
                           chi_square, deadline, ltab, normalize, sat)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_LANES = 3

KIND_HIT = 0x01
KIND_SEED = 0x02
KIND_CONFIG = 0x03
KIND_TRACK = 0x04
KIND_REGISTER = 0x05
KIND_END = 0xFF


@dataclass
class Looper:
    tag: int
    parity: int
    charge: int
    kappa: int
    phi0: int
    z0: float
    slope: float
    hits: list = field(default_factory=list)


class Case:
    def __init__(self, name, lanes):
        self.name = name
        self.lanes = lanes
        self.rng = random.Random(name)
        self.registers = Registers(lanes)
        self.writes = []
        self.hits = {}
        self.seeds = {}
        self.loopers = {}
        self.next_tag = 1
        self.outcome = None

    def write(self, address, data):
        self.writes.append((address, data))
        self.registers.write(address, data)

    def hit_word(self, parity, k, phi):
        registers = self.registers
        pitch = registers.pitch(k)
        if pitch == 0 or not 0 <= phi <= 65535:
            return None
        wire = min(1023, (phi + pitch // 2) // pitch)
        offset = phi - wire * pitch
        if abs(offset) > 255:
            return None
        side = 1 if offset > 0 else 0 if offset < 0 else self.rng.randrange(2)
        drift = abs(offset) * 16 + self.rng.randrange(16)
        return (parity << 31 | registers.layer_code(k) << 25 | wire << 15 | drift << 3 | side << 2
                | self.rng.randrange(4))

    def header_word(self, parity):
        return parity << 31 | HEADER_LAYER << 25 | self.rng.getrandbits(25)

    def noise_word(self, parity, phi):
        return self.hit_word(parity, self.rng.randrange(LAYERS), phi)

    def axial_word(self, parity):
        registers = self.registers
        used = {registers.layer_code(k) for k in range(LAYERS) if registers.layer_enable(k)}
        code = self.rng.choice([c for c in range(HEADER_LAYER) if c not in used])
        return parity << 31 | code << 25 | self.rng.getrandbits(25)

    def looper(self, parity, kappa, phi0, z0, slope, turns, layers=range(LAYERS), efficiency=1.0, sigma=0.0,
               charge=None):
        rng = self.rng
        registers = self.registers
        charge = rng.randrange(2) if charge is None else charge
        looper = Looper(self.next_tag, parity, charge, kappa, phi0, z0, slope)
        self.loopers[looper.tag] = looper
        self.next_tag = self.next_tag % 4095 + 1
        sign = -1 if charge else 1

        # true path length per turn, not limited to the predictor's 10 bits
        turn_kappa = kappa
        path = 0
        for n in range(max(turns) + 1):
            for k in layers:
                if n not in turns or rng.random() >= efficiency:
                    continue
                radius = registers.radius(k)
                z = z0 + slope * (path + radius) / 1024
                if abs(z) > 500:
                    continue
                phi = phi0 + sign * turn_kappa * radius / 512 + z * registers.shift(k) / 16 + rng.gauss(0, sigma)
                word = self.hit_word(parity, k, round(phi))
                if word is not None:
                    looper.hits.append((word, n, k))
            index = turn_kappa >> 7
            path += ltab(index)
            turn_kappa = min(turn_kappa + registers.eloss(index), 4095)
        return looper

    def seed_word(self, looper):
        return (looper.parity << 63 | looper.charge << 62 | looper.kappa << 50 | looper.phi0 << 34
                | looper.tag << 22 | self.rng.getrandbits(22))

    def place(self, words, cycle):
        for word in words:
            while cycle in self.hits:
                cycle += 1
            self.hits[cycle] = word
            cycle += 1
        return cycle

    def seed(self, cycle, word):
        assert cycle not in self.seeds
        self.seeds[cycle] = word
        return cycle

    def stream(self, events, first_seed):
        last_seed = [None, None]
        seed_cycle = first_seed
        for parity, words, seed_words in events:
            start = 0 if last_seed[parity] is None else last_seed[parity] + BUSY_CYCLES + 1
            end = self.place([self.header_word(parity)] + words, start)
            seed_cycle = max(seed_cycle, end - 1)
            for word in seed_words:
                last_seed[parity] = self.seed(seed_cycle, word)
                seed_cycle += SEED_INTERVAL
        return seed_cycle

    def simulate(self):
        model = WellandModel(self.lanes)
        for address, data in self.writes:
            model.write(address, data)
        self.outcome = model.run(self.hits, self.seeds)
        return self.outcome

    def truth(self):
        registers = self.registers
        table = {}
        for looper in self.loopers.values():
            for word, turn, k in looper.hits:
                pitch = registers.pitch(k)
                drift = (word >> 3) & 0xFFF
                side = (word >> 2) & 1
                phi = sat(((word >> 15) & 0x3FF) * pitch + (1 if side else -1) * (drift >> 4), 0, 65535)
                table[(looper.parity, k, phi << 16 | drift << 4)] = (looper.tag, turn)
        return table

    def text(self):
        outcome = self.outcome or self.simulate()
        records = [(KIND_CONFIG, 0, address << 32 | data) for address, data in self.writes]
        traffic = [(KIND_HIT, cycle, word) for cycle, word in self.hits.items()]
        traffic += [(KIND_SEED, cycle, word) for cycle, word in self.seeds.items()]
        traffic += [(KIND_TRACK, cycle, data) for cycle, data in outcome.tracks]
        records += sorted(traffic, key=lambda record: (record[1], record[0]))
        records += [(KIND_REGISTER, 0, address << 32 | self.registers.read(address)) for address in (ID, PASS1_LIMIT)]
        records += [(KIND_REGISTER, 0, address << 32 | outcome.counters[name]) for name, address in COUNTERS.items()]
        records.append((KIND_END, 0, 0))

        option = "" if self.lanes == DEFAULT_LANES else " --lanes %d" % self.lanes
        lines = ["// generated by model/gen_vectors.py%s, do not edit" % option]
        lines += ["%02x%06x%024x" % record for record in records]
        return "\n".join(lines) + "\n"


def random_looper(case, parity, turns, efficiency=0.95, sigma=1.5):
    rng = case.rng
    limits = {2: (1300, 2500), 3: (2600, 3650), 4: (3750, 4000)}
    while True:
        kappa = rng.randint(*limits[turns])
        path = 0
        turn_kappa = kappa
        for _ in range(turns - 1):
            path += ltab(turn_kappa >> 7)
            turn_kappa = min(turn_kappa + case.registers.eloss(turn_kappa >> 7), 4095)
        reach = path + max(case.registers.radius(k) for k in range(LAYERS))
        if reach <= 1023:
            break
    steepest = min(480, 500 * 1024 // reach)
    slope = rng.choice((-1, 1)) * rng.uniform(120, steepest)
    return case.looper(parity, kappa, rng.randint(4000, 61000), rng.uniform(-8, 8), slope, range(turns),
                       efficiency=efficiency, sigma=sigma)


def event_noise(case, parity, phi, near, anywhere, axial):
    rng = case.rng
    words = [case.noise_word(parity, phi + rng.randint(-3000, 3000)) for _ in range(near)]
    words += [case.noise_word(parity, rng.randint(0, 65535)) for _ in range(anywhere)]
    words += [case.axial_word(parity) for _ in range(axial)]
    return [word for word in words if word is not None]


def workload(lanes):
    case = Case("workload", lanes)
    rng = case.rng
    events = []
    for e in range(48):
        parity = e % 2
        looper = random_looper(case, parity, rng.choice((2, 3, 4)))
        words = [word for word, turn, k in looper.hits]
        words += event_noise(case, parity, looper.phi0, 6, 2, 3)
        rng.shuffle(words)
        events.append((parity, words, [case.seed_word(looper)]))
    case.stream(events, 100)

    counters = case.simulate().counters
    assert counters["DROP_BUSY"] == 0 and counters["SEED_REJECT"] == 0
    return case


def random_traffic(lanes):
    case = Case("random", lanes)
    rng = case.rng

    # configuration
    case.write(WINDOW, rng.randint(16, 96) << 16 | rng.randint(96, 400))
    case.write(PRIOR, rng.randint(0, 15) << 16 | (rng.randint(-40, 40) & 0x3FF))
    case.write(SLOPE, rng.randint(-300, 300) & 0xFFF)
    case.write(DRIFT, rng.randint(0, 2048))
    case.write(PASS1_LIMIT, rng.randint(0, 400))
    codes = rng.sample(range(HEADER_LAYER), LAYERS)
    disabled = rng.randrange(2 * LAYERS)
    radii = sorted(rng.sample(range(60, 640), LAYERS))
    for k in range(LAYERS):
        pitch = rng.randint(40, 90)
        case.write(LAYER_MAP + 4 * k, pitch << 16 | (k != disabled) << 8 | codes[k])
        shift = rng.choice((-1, 1)) * rng.randint(16, 64)
        stereo = round(1024 / shift) if rng.random() < 0.8 else rng.randint(-128, 127)
        case.write(LAYER_GEOM + 4 * k, radii[k] | (stereo & 0xFF) << 16 | (shift & 0xFF) << 24)
    for i in range(32):
        case.write(ELOSS + 4 * i, rng.randint(0, 24))

    # events at random parity, junk words and seeds at random spacing
    cycle = 0
    seed_cycle = 0
    while cycle < 20000:
        parity = rng.randrange(2)
        loopers = []
        for _ in range(rng.randint(0, 3)):
            loopers.append(case.looper(parity, rng.randint(0, 4095), rng.randint(2000, 63000), rng.uniform(-20, 20),
                                       rng.uniform(-400, 400), range(rng.randint(1, 4)), efficiency=0.9,
                                       sigma=2.0))
        words = [word for looper in loopers for word, turn, k in looper.hits]
        words += [rng.getrandbits(32) for _ in range(rng.randint(0, 12))]
        rng.shuffle(words)
        for word in [case.header_word(parity)] + words:
            cycle = case.place([word], cycle + rng.choice((0, 0, 0, 1, 2, 5)))

        seed_words = [case.seed_word(looper) for looper in loopers]
        seed_words += [rng.getrandbits(64) for _ in range(rng.randint(0, 1))]
        seed_cycle = max(seed_cycle, cycle)
        for word in seed_words:
            seed_cycle = case.seed(seed_cycle + rng.randint(30, 150), word)
        cycle = max(cycle, seed_cycle - rng.randint(0, 150)) + rng.randint(0, 60)
    return case


def steep_geometry(case, layers, radius_step):
    for k in layers:
        case.write(LAYER_GEOM + 4 * k, (8 + radius_step * k) | (-8 & 0xFF) << 16 | (-128 & 0xFF) << 24)
    case.write(SLOPE, 2047)
    case.write(PRIOR, 4 << 16 | (-500 & 0x3FF))


def conflict(lanes):
    case = Case("conflict", lanes)
    rng = case.rng

    # lane 0 sits near z = -500 and every later lane at +511, so each slot takes two windows
    steep_geometry(case, range(LAYERS), 4)

    events = []
    for e in range(6):
        parity = e % 2
        loopers = []
        for i in range(4):
            looper = case.looper(parity, rng.randint(100, 700), 6000 + 14000 * i + rng.randint(0, 2000), -500,
                                 2047, [0], sigma=0.7)
            if (e + i) % 2:
                word, turn, k = looper.hits.pop(rng.randrange(len(looper.hits)))
                radius = case.registers.radius(k)
                phi = looper.phi0 + (-1 if looper.charge else 1) * looper.kappa * radius / 512
                phi += (-500 + 2047 * radius / 1024 + 100) * case.registers.shift(k) / 16
                looper.hits.append((case.hit_word(parity, k, round(phi)), -1, k))
            loopers.append(looper)
        words = [word for looper in loopers for word, turn, k in looper.hits]
        rng.shuffle(words)
        events.append((parity, words, [case.seed_word(looper) for looper in loopers]))
    case.stream(events, 100)

    outcome = case.simulate()
    assert outcome.counters["ABANDONED"] > 0 and outcome.counters["SEED_REJECT"] == 0
    assert all(current.reads == 32 for seed in outcome.seeds for current in seed.passes)
    return case


def handover(lanes):
    case = Case("handover", lanes)
    rng = case.rng

    # the steep first pass takes two windows on each of these layers, which ends pass 3 at the read deadline,
    # or one cycle short of it where the deadline is odd, because conflict reads come in pairs
    layers = max(0, (deadline(lanes) - 92 - 2 * lanes) // 2)
    steep_geometry(case, range(layers), 8)

    # a true slope near 0.73 keeps the refits in one window at six lanes and gives lane 0 three first-pass hits
    loopers = [case.looper(i % 2, rng.randint(3200, 3450), 6000 + 11000 * (i // 2) + rng.randint(0, 500), -500, 752,
                           [0]) for i in range(10)]
    words = [word for looper in loopers for word, turn, k in looper.hits]
    rng.shuffle(words)
    end = case.place([case.header_word(0), case.header_word(1)] + words, 0)
    for i, looper in enumerate(loopers):
        case.seed(end + SEED_INTERVAL * i, case.seed_word(looper))

    for seed in case.simulate().seeds:
        assert len(seed.passes) == 3 and not seed.abandoned
        assert seed.passes[2].last_read == seed.cycle + 92 + 2 * lanes + 2 * layers >= seed.cycle + deadline(lanes) - 1
    return case


def framing(lanes):
    case = Case("framing", lanes)
    rng = case.rng

    def looper(parity, phi0):
        return case.looper(parity, rng.randint(2700, 3500), phi0, rng.uniform(-5, 5),
                           rng.choice((-1, 1)) * rng.uniform(150, 300), range(2), sigma=1.0)

    def words(looper):
        return [word for word, turn, k in looper.hits]

    # an empty event between two events of equal parity
    old_odd = looper(1, 20000)
    old_even = looper(0, 40000)
    cycle = case.place([case.header_word(1)] + words(old_odd) + [case.header_word(0)] + words(old_even), 0)
    first = case.seed(cycle, case.seed_word(old_even))
    second = case.seed(first + SEED_INTERVAL, case.seed_word(old_odd))
    case.place([case.header_word(1)], second + BUSY_CYCLES + 1)
    third = case.seed(second + BUSY_CYCLES + 2, case.seed_word(old_odd))
    new_even = looper(0, 10000)
    cycle = case.place([case.header_word(0)] + words(new_even), third + 1)
    fourth = case.seed(max(cycle, third + SEED_INTERVAL), case.seed_word(old_even))
    seed_cycle = case.seed(fourth + SEED_INTERVAL, case.seed_word(new_even))
    cleared = [third, fourth]
    probes = {}
    own_drops = {}
    new_seeds = []

    # a header of a busy half in every cycle of a seed's setup and passes
    parity = 0
    for offset in range(BUSY_CYCLES + 2):
        parity ^= 1
        old = looper(parity, rng.randint(6000, 58000))
        start = case.place([case.header_word(parity)] + words(old), seed_cycle + SEED_INTERVAL - 12)
        seed_cycle = case.seed(max(start, seed_cycle + SEED_INTERVAL), case.seed_word(old))
        header = case.place([case.header_word(parity)], seed_cycle + offset) - 1
        own_drop = False
        if offset % 3 == 0:
            own_drop = case.place([case.noise_word(parity, old.phi0)], seed_cycle + 1 + offset % 5) - 1 < header

        # the probe is rejected while the clear waits, else it takes the old event again
        probe = case.seed(seed_cycle + 100, case.seed_word(old))
        probes[probe] = offset == 0 or offset > 100
        held = probe if probes[probe] else seed_cycle
        if offset > 0:
            own_drops[seed_cycle] = own_drop
            if probes[probe]:
                own_drops[probe] = own_drop

        # the new event's first hits wait for the clear, the rest meet it in its own cycle
        new = looper(parity, rng.randint(6000, 58000))
        case.place(words(new)[:3], seed_cycle + offset + 1)
        end = case.place(words(new)[3:], held + BUSY_CYCLES + 1)
        seed_cycle = case.seed(max(end, probe + 1), case.seed_word(new))
        new_seeds.append(seed_cycle)

    # a second header in the cycle of the waiting clear joins it and keeps the carried drop
    parity ^= 1
    old = looper(parity, rng.randint(6000, 58000))
    start = case.place([case.header_word(parity)] + words(old), seed_cycle + SEED_INTERVAL - 12)
    seed_cycle = case.seed(max(start, seed_cycle + SEED_INTERVAL), case.seed_word(old))
    case.place([case.header_word(parity)], seed_cycle + 10)
    case.place([case.noise_word(parity, old.phi0)], seed_cycle + 20)
    assert case.place([case.header_word(parity)], seed_cycle + BUSY_CYCLES + 1) == seed_cycle + BUSY_CYCLES + 2
    new = looper(parity, rng.randint(6000, 58000))
    end = case.place(words(new), seed_cycle + BUSY_CYCLES + 2)
    joined = case.seed(max(end, seed_cycle + SEED_INTERVAL), case.seed_word(new))
    new_seeds.append(joined)

    fits = {seed.cycle: seed for seed in case.simulate().seeds}
    assert not fits[seed_cycle].incomplete
    assert all(fits[cycle].result is None for cycle in cleared)
    assert all((cycle in fits) == accepted for cycle, accepted in probes.items())

    # drops while the header waits flag the new event, earlier drops only the old one
    assert all(fits[cycle].incomplete for cycle in new_seeds)
    assert all(fits[cycle].incomplete == flagged for cycle, flagged in own_drops.items())
    return case


def lanes_case(lanes):
    case = Case("lanes", lanes)
    plans = [
        {0: (0, 2, 5, 7), 1: (0, 2, 5), 2: (0, 7)},
        {0: range(3)},
        {0: range(2)},
        {},
        {0: range(LAYERS)},
        {0: range(LAYERS), 1: range(LAYERS)},
    ]
    events = []
    for _ in range(4):
        for plan in plans:
            parity = len(events) % 2
            looper = random_looper(case, parity, max(2, len(plan)), efficiency=1.0, sigma=1.0)
            looper.hits = [(word, n, k) for word, n, k in looper.hits if k in plan.get(n, ())]
            events.append((parity, [word for word, n, k in looper.hits], [case.seed_word(looper)]))

    # lane 1 sees these hits at z = +gate and lane 0 just outside its first-pass gate
    registers = case.registers
    parity = len(events) % 2
    looper = case.looper(parity, 3968, 30000, 0, 0, [1], efficiency=0.0, charge=0)
    kappa = looper.kappa + registers.eloss(looper.kappa >> 7)
    gate = registers.gate(True)
    for k in range(LAYERS):
        radius = registers.radius(k)
        phi = looper.phi0 + ((kappa * radius) >> 9) + 64 * gate // registers.stereo(k)
        if abs(((phi - looper.phi0 - ((looper.kappa * radius) >> 9)) * registers.stereo(k)) >> 6) > gate:
            looper.hits.append((case.hit_word(parity, k, phi), 1, k))
    events.append((parity, [word for word, n, k in looper.hits], [case.seed_word(looper)]))

    # one hit 23 off the line puts lane 1 exactly on PASS1_LIMIT in the first pass, below lane 0
    parity = len(events) % 2
    looper = case.looper(parity, 2636, 30000, 0, 0, [0], efficiency=0.0, charge=0)
    for k in range(LAYERS):
        z = 23 if k == 4 else 0
        phi = looper.phi0 + ((looper.kappa * registers.radius(k)) >> 9) + ((z * registers.shift(k)) >> 4)
        looper.hits.append((case.hit_word(parity, k, phi), 0, k))
    events.append((parity, [word for word, n, k in looper.hits], [case.seed_word(looper)]))
    case.stream(events, 100)

    seeds = case.simulate().seeds
    counts = {lane.count for seed in seeds for current in seed.passes for lane in current.lanes}
    assert {0, 2, 3, 4} <= counts
    first = seeds[-2].passes[0]
    assert not first.lanes[0].valid and first.lanes[1].valid and first.lanes[1].chi2 > registers.pass1_limit
    first = seeds[-1].passes[0]
    assert first.lanes[0].valid and first.lanes[0].chi2 > first.lanes[1].chi2 == registers.pass1_limit
    return case


def full(lanes):
    case = Case("full", lanes)
    rng = case.rng
    events = []
    for e in range(12):
        parity = e % 2
        looper = case.looper(parity, rng.randint(2700, 3400), rng.randint(6000, 58000), rng.uniform(-4, 4),
                             rng.choice((-1, 1)) * rng.uniform(90, 130), range(3), sigma=0.8)
        words = [word for word, turn, k in looper.hits]
        rng.shuffle(words)
        for _ in range(2):
            k = rng.randrange(LAYERS)
            base = rng.randrange(64) << 10
            words += [case.hit_word(parity, k, base + rng.randint(40, 980)) for _ in range(3)]
        events.append((parity, words, [case.seed_word(looper)]))
    case.stream(events, 120)
    return case


def turns_prior(lanes):
    case = Case("turns_prior", lanes)
    rng = case.rng
    events = []
    for e in range(12):
        parity = e % 2
        kappa = rng.randint(1800, 3600)
        first_turn = ltab(kappa >> 7)
        steepest = 230 * 1024 / (first_turn + 400)
        slope = rng.choice((-1, 1)) * rng.uniform(0.6 * steepest, steepest)
        looper = case.looper(parity, kappa, rng.randint(6000, 58000), rng.uniform(-3, 3), slope, [1], sigma=1.0)
        events.append((parity, [word for word, turn, k in looper.hits], [case.seed_word(looper)]))
    case.stream(events, 100)
    return case


def turns_separated(lanes):
    case = Case("turns_separated", lanes)
    rng = case.rng
    events = []
    for e in range(12):
        parity = e % 2
        kappa = rng.randint(2400, 3600)
        first_turn = ltab(kappa >> 7)
        slope = rng.choice((-1, 1)) * rng.uniform(40, 70) * 1024 / first_turn
        looper = case.looper(parity, kappa, rng.randint(6000, 58000), rng.uniform(-3, 3), slope, range(2),
                             sigma=1.0)
        words = [word for word, turn, k in looper.hits]
        rng.shuffle(words)
        events.append((parity, words, [case.seed_word(looper)]))
    case.stream(events, 100)
    return case


def fill(lanes, swapped=False):
    case = Case("fill", lanes)
    rng = case.rng

    # both hit indices of every bin and stereo layer in both halves, and a third hit in each, which is dropped
    cycle = case.place([case.header_word(0), case.header_word(1)], 0)
    for parity in range(2):
        words = [case.hit_word(parity, k, (b << 10) + rng.randint(40, 980))
                 for b in range(BINS) for k in range(LAYERS) for _ in range(3)]
        rng.shuffle(words)
        cycle = case.place(words, cycle)

    # the event that follows each clear, with its hit on one layer in bank j moved about 5 off the line and onto
    # a wire, where a drift of 1 gives weight 1
    registers = case.registers
    loopers = []
    while len(loopers) < 8:
        bank = len(loopers)
        looper = case.looper(bank % 2, rng.randint(2700, 3500), rng.randint(6000, 58000), rng.uniform(-4, 4),
                             rng.uniform(-150, 150), [0], sigma=0.7)
        sign = -1 if looper.charge else 1
        for k in {k for word, n, k in looper.hits}:
            radius = registers.radius(k)
            z = looper.z0 + looper.slope * radius / 1024 + 5
            phi = round((looper.phi0 + sign * looper.kappa * radius / 512 + z * registers.shift(k) / 16) / 64) * 64 + 1
            if phi >> 10 & 7 == bank and 64 < phi < 65000:
                looper.hits = [hit for hit in looper.hits if hit[2] != k]
                loopers.append((looper, k, phi))
                break

    # a waiting clear meets a hit into a full bin and layer, once in each bank; that hit and the next one have
    # the same azimuth and different weights, so the track shows which of them took index 0
    seed_cycle = cycle + 10
    for bank in range(8):
        parity = bank % 2
        if bank < 2:
            word = case.seed_word(case.looper(parity, rng.randint(2700, 3500), rng.randint(6000, 58000), 0, 0, [0],
                                              efficiency=0.0))
        else:
            word = case.seed_word(loopers[bank - 2][0])
        seed_cycle = case.seed(seed_cycle, word)
        case.place([case.header_word(parity)], seed_cycle + 10)

        looper, k, phi = loopers[bank]
        wire = phi // 64
        light = parity << 31 | registers.layer_code(k) << 25 | wire << 15 | 1 << 7 | 1 << 2
        heavy = parity << 31 | registers.layer_code(k) << 25 | (wire + 1) << 15 | 63 << 7
        pair = [heavy, light] if swapped else [light, heavy]
        clear = seed_cycle + BUSY_CYCLES + 1
        assert case.place(pair, clear) == clear + 2
        cycle = case.place([word for word, n, layer in looper.hits], clear + 2)

        # the next round of this half needs its bin and layer full
        if bank + 2 < 8:
            looper, k, phi = loopers[bank + 2]
            case.place([case.hit_word(parity, k, (phi & ~0x3FF) + rng.randint(40, 980)) for _ in range(2)], cycle)
        seed_cycle += SEED_INTERVAL
    for bank in range(6, 8):
        seed_cycle = case.seed(seed_cycle, case.seed_word(loopers[bank][0]))
        seed_cycle += SEED_INTERVAL

    outcome = case.simulate()
    assert outcome.counters["DROP_FULL"] == 2 * BINS * LAYERS and outcome.counters["DROP_BUSY"] == 0
    assert outcome.counters["SEED_ACCEPT"] == 10
    if not swapped:
        other = dict(fill(lanes, swapped=True).outcome.tracks)
        assert all(data != other[cycle] for cycle, data in outcome.tracks[2:]), "a swapped pair leaves a track"
    return case


def chi2_low_bit(lane):
    s0, s1, s2, z0, z1, zz = lane.sums
    determinant = s0 * s2 - s1 * s1
    numerator_z = s2 * z0 - s1 * z1
    numerator_t = s0 * z1 - s1 * z0
    scaled = zz * determinant - z0 * numerator_z - z1 * numerator_t
    if not lane.valid or not ((z1 & 0xFFF) * numerator_t >> 9) & 1:
        return False
    mantissa, exponent = normalize(determinant)
    return chi_square(scaled + 512, mantissa, exponent, lane.count) != lane.chi2


def exact_fit(lanes):
    case = Case("exact_fit", lanes)
    rng = case.rng

    # radii within three units and no prior give a determinant below 100, where bit 9 of C moves chi2;
    # the prior z of -512 also holds every first-pass prediction at the lower clamp
    case.write(PRIOR, -512 & 0x3FF)
    for k in range(LAYERS):
        stereo = 32 if k % 2 == 0 else -32
        case.write(LAYER_GEOM + 4 * k, (300 + k // 3) | (stereo & 0xFF) << 16 | (stereo & 0xFF) << 24)

    events = []
    for e in range(16):
        parity = e % 2
        layers = sorted(rng.sample(range(LAYERS), rng.randint(3, LAYERS)))
        looper = case.looper(parity, rng.randint(1500, 3500), rng.randint(6000, 58000), rng.uniform(-420, -360),
                             rng.uniform(-200, 200), [0], layers=layers, sigma=rng.uniform(0.0, 1.5))
        events.append((parity, [word for word, turn, k in looper.hits], [case.seed_word(looper)]))
    case.stream(events, 100)

    seeds = case.simulate().seeds
    exposed = [seed for seed in seeds if seed.result and chi2_low_bit(seed.result.lanes[seed.result.winner])]
    assert len(exposed) >= 4, len(exposed)
    return case


def conflict_turns(lanes):
    case = Case("conflict_turns", lanes)
    rng = case.rng

    # every layer steep and close in, with a first-pass hypothesis on the true line, so turns 0 and 2 lie seven
    # bins apart and every slot takes two windows, while the path lengths stay below their clamp
    for k in range(LAYERS):
        case.write(LAYER_GEOM + 4 * k, (6 + 2 * k) | (-8 & 0xFF) << 16 | (-128 & 0xFF) << 24)
    case.write(PRIOR, 4 << 16 | (-500 & 0x3FF))
    case.write(SLOPE, 2047)

    events = []
    for e in range(2 * min(lanes, 3)):
        parity = e % 2
        turn = e // 2
        looper = case.looper(parity, rng.randint(3200, 3300), 6000 + 9000 * e + rng.randint(0, 2000), -500, 2047,
                             [turn], sigma=0.7)
        events.append((parity, [word for word, n, k in looper.hits], [case.seed_word(looper)]))
    case.stream(events, 100)

    seeds = case.simulate().seeds
    for e, seed in enumerate(seeds):
        assert all(current.reads == 32 for current in seed.passes)
        assert seed.result and seed.result.winner == e // 2 and seed.result.lanes[e // 2].count == LAYERS
    return case


def deadline_case(lanes):
    case = Case("deadline", lanes)
    rng = case.rng

    # steep layers close in, three at three lanes and two at four, put the refits of a slope near 2 into two
    # windows, the first pass at slope 0 in one; the first pass keeps four hits and the refit eight, so pass 3
    # starts and meets the deadline
    steep = (1, 4, 6)[:max(0, (deadline(lanes) - 94 - 2 * lanes) // 2)]
    for k in range(LAYERS):
        if k in steep:
            geometry = (10 + 10 * steep.index(k)) | (-8 & 0xFF) << 16 | (-128 & 0xFF) << 24
        else:
            stereo = 32 if k % 2 == 0 else -32
            geometry = (100 + 60 * k) | (stereo & 0xFF) << 16 | (stereo & 0xFF) << 24
        case.write(LAYER_GEOM + 4 * k, geometry)
    case.write(PRIOR, 4 << 16 | (-500 & 0x3FF))

    events = []
    for e in range(4):
        parity = e % 2
        looper = case.looper(parity, rng.randint(3200, 3300), rng.randint(6000, 58000), -500, 2000, [0], sigma=0.5)
        events.append((parity, [word for word, n, k in looper.hits], [case.seed_word(looper)]))
    case.stream(events, 100)

    seeds = case.simulate().seeds
    for seed in seeds:
        last = seed.passes[-1]
        assert len(seed.passes) == 3 and seed.abandoned and seed.result.number == 2
        assert last.first_read + 15 <= seed.cycle + deadline(lanes) - 2 < last.last_read
    return case


CASES = [workload, random_traffic, conflict, framing, lanes_case, full, turns_prior, turns_separated, handover, fill,
         exact_fit, conflict_turns, deadline_case]


def build(lanes=DEFAULT_LANES):
    cases = [generate(lanes) for generate in CASES]
    for case in cases:
        if case.outcome is None:
            case.simulate()
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=DEFAULT_LANES)
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"))
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    for case in build(arguments.lanes):
        with open(os.path.join(arguments.output, case.name + ".vec"), "w") as vector_file:
            vector_file.write(case.text())
        counters = case.outcome.counters
        incomplete = sum(seed.incomplete for seed in case.outcome.seeds)
        print("%-16s seeds %4d  accepted %4d  tracks %4d  abandoned %3d  dropped layer %3d full %3d busy %3d"
              "  incomplete %3d"
              % (case.name, len(case.seeds), counters["SEED_ACCEPT"], counters["TRACKS"], counters["ABANDONED"],
                 counters["DROP_LAYER"], counters["DROP_FULL"], counters["DROP_BUSY"], incomplete))


if __name__ == "__main__":
    main()
