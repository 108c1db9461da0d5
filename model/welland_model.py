from dataclasses import dataclass, field

HEADER_LAYER = 63
LATENCY = 128
SEED_INTERVAL = 96
BUSY_CYCLES = 106
LAYERS = 8
BINS = 64

ID = 0x000
CONTROL = 0x004
WINDOW = 0x008
PRIOR = 0x00C
SLOPE = 0x010
DRIFT = 0x014
PASS1_LIMIT = 0x018
LAYER_MAP = 0x040
LAYER_GEOM = 0x060
ELOSS = 0x080

COUNTERS = {
    "DROP_LAYER": 0x100,
    "DROP_FULL": 0x104,
    "DROP_BUSY": 0x108,
    "SEED_REJECT": 0x10C,
    "SEED_ACCEPT": 0x110,
    "TRACKS": 0x114,
    "ABANDONED": 0x118,
}


def sat(x, lo, hi):
    return max(lo, min(hi, x))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ltab(index):
    return min(1023, 24576 // (4 * index + 2))


def recip(index):
    return (1 << 23) // (2048 + 16 * index + 8)


def rdof(count):
    return 256 // (count - 1) if count >= 3 else 0


def deadline(lanes):
    return min(106, 111 - lanes)


def normalize(value):
    exponent = value.bit_length() - 1
    if exponent >= 11:
        return value >> (exponent - 11), exponent
    return value << (11 - exponent), exponent


class Registers:
    def __init__(self, lanes):
        self.lanes = lanes
        self.values = {
            CONTROL: 0x00000003,
            WINDOW: 0x00200100,
            PRIOR: 0x00040000,
            SLOPE: 0x00000000,
            DRIFT: 0x00000040,
            PASS1_LIMIT: 0x00000040,
        }
        self.masks = {
            CONTROL: 0x00000003,
            WINDOW: 0x03FF03FF,
            PRIOR: 0x000F03FF,
            SLOPE: 0x00000FFF,
            DRIFT: 0x00000FFF,
            PASS1_LIMIT: 0x0000FFFF,
        }
        for k in range(LAYERS):
            stereo = 32 if k % 2 == 0 else -32
            self.values[LAYER_MAP + 4 * k] = 0x00400108 + k
            self.masks[LAYER_MAP + 4 * k] = 0x00FF013F
            self.values[LAYER_GEOM + 4 * k] = (120 + 40 * k) | (stereo & 0xFF) << 16 | (stereo & 0xFF) << 24
            self.masks[LAYER_GEOM + 4 * k] = 0xFFFF03FF
        for i in range(32):
            self.values[ELOSS + 4 * i] = 2 + i // 4
            self.masks[ELOSS + 4 * i] = 0x000000FF
        self.counters = {name: 0 for name in COUNTERS}

    def write(self, address, data):
        for name, counter_address in COUNTERS.items():
            if address == counter_address:
                self.counters[name] = 0
                return True
        if address not in self.masks:
            return False
        self.values[address] = data & self.masks[address]
        return True

    def read(self, address):
        if address == ID:
            return 0x57460100 | self.lanes
        for name, counter_address in COUNTERS.items():
            if address == counter_address:
                return self.counters[name]
        return self.values.get(address)

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)

    def field(self, address, low, width, is_signed=False):
        value = (self.values[address] >> low) & ((1 << width) - 1)
        return signed(value, width) if is_signed else value

    @property
    def ingest_enable(self):
        return self.field(CONTROL, 0, 1)

    @property
    def fit_enable(self):
        return self.field(CONTROL, 1, 1)

    def gate(self, first_pass):
        return self.field(WINDOW, 0, 10) if first_pass else self.field(WINDOW, 16, 10)

    @property
    def prior_z(self):
        return self.field(PRIOR, 0, 10, True)

    @property
    def prior_weight(self):
        return self.field(PRIOR, 16, 4)

    @property
    def slope(self):
        return self.field(SLOPE, 0, 12, True)

    @property
    def drift_near(self):
        return self.field(DRIFT, 0, 12)

    @property
    def pass1_limit(self):
        return self.field(PASS1_LIMIT, 0, 16)

    def layer_code(self, k):
        return self.field(LAYER_MAP + 4 * k, 0, 6)

    def layer_enable(self, k):
        return self.field(LAYER_MAP + 4 * k, 8, 1)

    def pitch(self, k):
        return self.field(LAYER_MAP + 4 * k, 16, 8)

    def radius(self, k):
        return self.field(LAYER_GEOM + 4 * k, 0, 10)

    def stereo(self, k):
        return self.field(LAYER_GEOM + 4 * k, 16, 8, True)

    def shift(self, k):
        return self.field(LAYER_GEOM + 4 * k, 24, 8, True)

    def eloss(self, index):
        return self.field(ELOSS + 4 * index, 0, 8)

    def stereo_layer(self, code):
        for k in range(LAYERS):
            if self.layer_enable(k) and self.layer_code(k) == code:
                return k
        return None


def turn_setup(kappa0, eloss, lanes):
    turns = []
    kappa = kappa0
    path = 0
    for n in range(lanes):
        turns.append((kappa, path))
        index = kappa >> 7
        kappa = min(kappa + eloss[index], 4095)
        path = min(path + ltab(index), 1023)
    return turns


def read_windows(brackets):
    windows = []
    remaining = sorted(brackets)
    while remaining:
        start = remaining[0]
        windows.append(start)
        remaining = [b for b in remaining if b > start + 6]
    return windows


def quotient(numerator, mantissa, exponent, offset, limit):
    if numerator == 0:
        return 0
    numerator_mantissa, numerator_exponent = normalize(abs(numerator))
    product = numerator_mantissa * recip((mantissa >> 4) & 0x7F)
    shift = numerator_exponent - exponent - 23 + offset
    magnitude = product << shift if shift >= 0 else product >> -shift
    magnitude = min(magnitude, limit)
    return -magnitude if numerator < 0 else magnitude


@dataclass
class LaneResult:
    turn: int
    count: int
    valid: bool
    z0: int
    slope: int
    chi2: int
    sums: tuple
    kept: list


def solve(s0, s1, s2, sum_z, sum_sz, sum_zz, count):
    determinant = s0 * s2 - s1 * s1
    numerator_z = s2 * sum_z - s1 * sum_sz
    numerator_t = s0 * sum_sz - s1 * sum_z
    valid = count >= 3 and determinant != 0
    if determinant == 0:
        return valid, 0, 0, 0
    mantissa, exponent = normalize(determinant)
    z0 = quotient(numerator_z, mantissa, exponent, 0, 511)
    slope = quotient(numerator_t, mantissa, exponent, 10, 2047)
    scaled = sum_zz * determinant - sum_z * numerator_z - sum_sz * numerator_t
    assert scaled >= 0, "negative chi-square numerator"
    return valid, z0, slope, chi_square(scaled, mantissa, exponent, count)


def chi_square(scaled, mantissa, exponent, count):
    weight = recip((mantissa >> 4) & 0x7F) * rdof(count)
    if scaled == 0 or weight == 0:
        return 0

    scaled_mantissa, scaled_exponent = normalize(scaled)
    weight_mantissa, weight_exponent = normalize(weight)
    product = scaled_mantissa * weight_mantissa
    shift = scaled_exponent + weight_exponent - exponent - 42
    return min(product << shift if shift >= 0 else product >> -shift, 65535)


def decide(results, limit=None):
    best = None
    for lane in results:
        if not lane.valid:
            continue
        if limit is not None and lane.turn != 0 and results[0].valid and lane.chi2 > limit:
            continue
        if best is None or lane.chi2 < results[best].chi2:
            best = lane.turn
    return best


@dataclass
class Pass:
    number: int
    hypothesis: int
    first_read: int
    last_read: int
    reads: int
    lanes: list = field(default_factory=list)
    winner: int = None
    decision: int = None


@dataclass
class SeedFit:
    cycle: int
    word: int
    parity: int
    tag: int
    turns: list
    passes: list = field(default_factory=list)
    abandoned: bool = False
    incomplete: bool = False
    result: Pass = None
    track: int = 0


class Fitter:
    def __init__(self, registers, lanes):
        self.registers = registers
        self.lanes = lanes

    def predict(self, turn, layer, hypothesis, phi0, sign):
        registers = self.registers
        kappa, path = turn
        radius = registers.radius(layer)
        z0_ref, t_ref = hypothesis
        s = min(path + radius, 1023)
        z_pred = sat(z0_ref + ((t_ref * s) >> 10), -511, 511)
        phi_c = sat(phi0 + sign * ((kappa * radius) >> 9), 0, 65535)
        phi_e = sat(phi_c + ((z_pred * registers.shift(layer)) >> 4), 0, 65535)
        low = 0 if phi_e < 512 else min((phi_e - 512) >> 10, 62)
        return s, z_pred, phi_c, low

    def lane_pass(self, n, predictions, memory, parity, gate):
        registers = self.registers
        prior_z = registers.prior_z
        prior_weight = registers.prior_weight
        sums = [prior_weight, 0, 0, prior_weight * prior_z, 0, prior_weight * prior_z * prior_z, 0]
        kept_hits = []

        for k in range(LAYERS):
            s, z_pred, phi_c, low = predictions[k][n]
            stereo = registers.stereo(k)
            best = None
            for index in range(2):
                for bin_number in (low, low + 1):
                    valid, word = memory[parity][bin_number][k][index]
                    if not valid:
                        continue
                    phi = word >> 16
                    z = sat(((phi - phi_c) * stereo) >> 6, -511, 511)
                    residual = abs(z - z_pred)
                    if residual > gate:
                        continue
                    if best is None or residual < best[0]:
                        best = (residual, z, word)
            if best is None:
                continue

            _, z, word = best
            weight = 1 if ((word >> 4) & 0xFFF) < registers.drift_near else 2
            sums[0] += weight
            sums[1] += weight * s
            sums[2] += weight * s * s
            sums[3] += weight * z
            sums[4] += weight * s * z
            sums[5] += weight * z * z
            sums[6] += 1
            kept_hits.append((k, word, z))

        valid, z0, slope, chi2 = solve(*sums)
        return LaneResult(n, sums[6], valid, z0, slope, chi2, tuple(sums[:6]), kept_hits)

    def fit(self, cycle, word, memory):
        registers = self.registers
        lanes = self.lanes
        parity = word >> 63
        sign = -1 if (word >> 62) & 1 else 1
        kappa0 = (word >> 50) & 0xFFF
        phi0 = (word >> 34) & 0xFFFF
        tag = (word >> 22) & 0xFFF
        eloss = [registers.eloss(i) for i in range(32)]
        turns = turn_setup(kappa0, eloss, lanes)
        seed = SeedFit(cycle, word, parity, tag, turns)
        last_allowed = cycle + deadline(lanes)

        hypothesis = (registers.prior_z, registers.slope)
        start = cycle + 8
        previous = None
        for number in range(1, 4):
            predictions = [[self.predict(turns[n], k, hypothesis, phi0, sign) for n in range(lanes)]
                           for k in range(LAYERS)]
            reads = sum(2 * len(read_windows([p[3] for p in predictions[k]])) for k in range(LAYERS))
            first_read = start + 3
            current = Pass(number, start, first_read, first_read + reads - 1, reads)
            seed.passes.append(current)
            if current.last_read > last_allowed:
                seed.abandoned = True
                registers.count("ABANDONED")
                break

            gate = registers.gate(number == 1)
            current.lanes = [self.lane_pass(n, predictions, memory, parity, gate) for n in range(lanes)]
            current.decision = current.last_read + lanes + 14
            current.winner = decide(current.lanes, registers.pass1_limit if number == 1 else None)
            if current.winner is None:
                break

            seed.result = current
            winner = current.lanes[current.winner]
            refit = number == 1 or winner.turn != previous.turn or winner.count != previous.count
            if number == 3 or not refit:
                break
            previous = winner
            hypothesis = (winner.z0, winner.slope)
            start = current.decision + 1

        return seed

    def track_word(self, seed):
        word = seed.word
        kappa0 = (word >> 50) & 0xFFF
        phi0 = (word >> 34) & 0xFFFF
        data = int(seed.abandoned) << 94 | int(seed.incomplete) << 93 | phi0 << 56 | seed.tag
        if seed.result is None:
            return data | 1 << 95 | kappa0 << 72
        winner = seed.result.lanes[seed.result.winner]
        valid_lanes = sum(1 << lane.turn for lane in seed.result.lanes if lane.valid)
        kappa = seed.turns[winner.turn][0]
        return (data | seed.result.number << 91 | winner.turn << 88 | winner.count << 84 | kappa << 72
                | (winner.z0 & 0x3FF) << 46 | (winner.slope & 0xFFF) << 34 | winner.chi2 << 18
                | valid_lanes << 12)


@dataclass
class Outcome:
    tracks: list
    counters: dict
    seeds: list


class WellandModel:
    def __init__(self, lanes=3):
        self.lanes = lanes
        self.registers = Registers(lanes)

    def write(self, address, data):
        return self.registers.write(address, data)

    def run(self, hits, seeds):
        registers = self.registers
        fitter = Fitter(registers, self.lanes)
        hits = dict(hits)
        seeds = dict(seeds)
        memory = [[[[(False, 0), (False, 0)] for k in range(LAYERS)] for b in range(BINS)] for p in range(2)]
        accepted = [[], []]
        pending = [False, False]
        incomplete = [False, False]
        carried = [False, False]
        last_accept = None
        fits = []
        open_fits = []

        def busy(parity, cycle):
            return any(a < cycle <= a + BUSY_CYCLES for a in accepted[parity])

        def clear(parity):
            for bin_row in memory[parity]:
                for slot in bin_row:
                    slot[0] = slot[1] = (False, 0)
            pending[parity] = False
            incomplete[parity] = carried[parity]
            carried[parity] = False

        last_input = max(list(hits) + list(seeds) + [0])
        cycle = 0
        while cycle <= last_input or open_fits:

            word = hits.get(cycle)
            if not registers.ingest_enable:
                word = None

            # headers and clears
            if word is not None and (word >> 25) & 0x3F == HEADER_LAYER:
                pending[word >> 31] = True
                word = None
            for parity in range(2):
                if pending[parity] and not busy(parity, cycle):
                    clear(parity)

            # hit ingest
            if word is not None:
                parity = word >> 31
                flags = carried if pending[parity] else incomplete
                self.store_hit(word, parity, (word >> 25) & 0x3F, busy(parity, cycle), memory, flags)

            # seed acceptance
            word = seeds.get(cycle)
            if word is not None:
                parity = word >> 63
                if (registers.fit_enable and not pending[parity]
                        and (last_accept is None or cycle - last_accept >= SEED_INTERVAL)):
                    registers.count("SEED_ACCEPT")
                    last_accept = cycle
                    accepted[parity].append(cycle)
                    seed = fitter.fit(cycle, word, memory)
                    fits.append(seed)
                    open_fits.append(seed)
                else:
                    registers.count("SEED_REJECT")

            # incomplete flag at the last read cycle
            for seed in [s for s in open_fits if s.cycle + BUSY_CYCLES == cycle]:
                seed.incomplete = incomplete[seed.parity]
                seed.track = fitter.track_word(seed)
                registers.count("TRACKS")
                open_fits.remove(seed)
            accepted = [[a for a in cycles if a + BUSY_CYCLES >= cycle] for cycles in accepted]
            cycle += 1

        tracks = [(seed.cycle + LATENCY, seed.track) for seed in fits]
        return Outcome(tracks, dict(registers.counters), fits)

    def store_hit(self, word, parity, code, half_busy, memory, flags):
        registers = self.registers
        k = registers.stereo_layer(code)
        if k is None:
            registers.count("DROP_LAYER")
            return
        if half_busy:
            registers.count("DROP_BUSY")
            flags[parity] = True
            return

        wire = (word >> 15) & 0x3FF
        drift = (word >> 3) & 0xFFF
        side = (word >> 2) & 1
        phi = sat(wire * registers.pitch(k) + (1 if side else -1) * (drift >> 4), 0, 65535)
        slots = memory[parity][phi >> 10][k]
        for index in range(2):
            if not slots[index][0]:
                slots[index] = (True, phi << 16 | drift << 4)
                return
        registers.count("DROP_FULL")
