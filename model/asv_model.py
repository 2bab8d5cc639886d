import numpy as np

import asv_phy

COUNTED = asv_phy.SAMPLES - 3
COUNT_MAX = (1 << 20) - 1
COST_MAX = (1 << 28) - 1
TAIL_MAX = 65535

PHASE, C0, C1, C2, C3, H1 = range(6)
TAP_AXES = (C0, C1, C2, C3, H1)
PHASES = 64

WORD_SETTING = 1
WORD_PHASE = 2

RESULT_DONE = 1
RESULT_CAPTURE_TIMEOUT = 2


def to_field(value):
    return value & 0x3F


def from_field(field):
    return field - 64 if field & 0x20 else field


def encode_setting(setting):
    word = setting[PHASE] & 0x3F
    for axis in TAP_AXES:
        word |= to_field(setting[axis]) << (6 * axis)
    return word


def decode_setting(word):
    setting = [word & 0x3F]
    for axis in TAP_AXES:
        setting.append(from_field((word >> (6 * axis)) & 0x3F))
    return tuple(setting)


def coef_word(kind, value):
    return (kind << 62) | value


class Config:
    def __init__(self):
        self.level_a = 512
        self.bin_shift = 6
        self.occupancy = 32
        self.sweeps = 2
        self.captures_less_one = 0
        self.timeout = 0x1000
        self.weights = [1] * 8
        self.axis_min = [0, -32, -32, -32, -32, -32]
        self.axis_max = [63, 31, 31, 31, 31, 31]
        self.axis_start = [32, 0, 0, 0, 0, 0]
        self.axis_step = [4, 3, 3, 3, 3, 3]
        self.wrap = False

    def start_setting(self):
        return tuple(self.axis_start)

    # START and MEASURE are refused on min above max or a start outside min to max, except on a wrapped phase axis
    def start_accepted(self):
        for axis in range(6):
            if axis == PHASE and self.wrap:
                continue
            if not self.axis_min[axis] <= self.axis_start[axis] <= self.axis_max[axis]:
                return False
        return True

    def registers(self):
        regs = {
            0x020: (self.level_a & 0x1FFF) | ((self.bin_shift & 0xF) << 16),
            0x024: self.occupancy & 0xFF,
            0x028: (self.sweeps & 0xF) | ((self.captures_less_one & 0x7F) << 8),
            0x02C: self.timeout & 0xFFFF,
            0x030: sum((self.weights[i] & 0xFF) << (8 * i) for i in range(4)),
            0x034: sum((self.weights[4 + i] & 0xFF) << (8 * i) for i in range(4)),
        }
        for axis in range(6):
            regs[0x040 + 4 * axis] = (
                to_field(self.axis_min[axis])
                | to_field(self.axis_max[axis]) << 8
                | to_field(self.axis_start[axis]) << 16
                | (self.axis_step[axis] & 0x7) << 24
            )
        regs[0x040] |= int(self.wrap) << 31
        return regs


def equalize(samples, taps, level_a, bin_shift, first_state=None):
    # H[v][b] of one pass, and the held samples and decision that it leaves
    c0, c1, c2, c3, h1 = taps
    x = np.asarray(samples, dtype=np.int64)
    held = np.zeros(3, dtype=np.int64)
    decision = 1
    if first_state is not None:
        held = np.asarray(first_state[0], dtype=np.int64)
        decision = first_state[1]
    padded = np.concatenate([held, x])
    y = (c0 * padded[3:] + c1 * padded[2:-1] + c2 * padded[1:-2] + c3 * padded[:-3]).tolist()
    feedback = [(h1 * (2 * v - 3) * level_a) // 32 for v in range(4)]
    low = -2 * level_a
    high = 2 * level_a
    ideal = [(2 * v - 3) * level_a for v in range(4)]
    counts = [[0] * 8 for _ in range(4)]
    for n, value in enumerate(y):
        z = value - feedback[decision]
        if z < low:
            decision = 0
        elif z < 0:
            decision = 1
        elif z < high:
            decision = 2
        else:
            decision = 3
        if n >= 3:
            bin_index = ((z - ideal[decision]) >> bin_shift) + 4
            if bin_index < 0:
                bin_index = 0
            elif bin_index > 7:
                bin_index = 7
            counts[decision][bin_index] += 1
    last_state = (list(samples[-3:]), decision)
    return counts, last_state


def cost_of(counts, weights, occupancy, captures):
    counted = COUNTED * captures
    for level in range(4):
        if 256 * sum(counts[level]) < occupancy * counted:
            return COST_MAX
    total = 0
    for level in range(4):
        total += weights[2 * level] * counts[level][0] + weights[2 * level + 1] * counts[level][7]
    return min(COST_MAX, total)


def record_of(setting, cost, counts):
    word = encode_setting(setting) | (cost << 36)
    for level in range(4):
        word |= min(TAIL_MAX, counts[level][0] + counts[level][7]) << (64 + 16 * level)
    return word


class Capture:
    def __init__(self, phase, index, samples):
        self.phase = phase
        self.index = index
        self.samples = samples


class Search:
    def __init__(self, config, replicas, seed, stale_state=False, fail_request=None, speculate_past_bounds=False,
                 centre_pass_when_kept=True, rotation=0, tie_by_value=False, both_at_half=False):
        assert 2 <= replicas <= 5
        self.config = config
        self.replicas = replicas
        self.seed = seed
        self.stale_state = stale_state
        self.fail_request = fail_request
        self.speculate_past_bounds = speculate_past_bounds
        self.centre_pass_when_kept = centre_pass_when_kept
        self.rotation = rotation
        self.tie_by_value = tie_by_value
        self.both_at_half = both_at_half
        self.words = []
        self.records = []
        self.passes = 0
        self.decisions = []
        self.slots = []
        self.banks = []
        self.result = None
        # before the first pass has costed the start setting, the result registers hold it with the largest cost
        self.best = (config.start_setting(), COST_MAX)
        self.trace = [(0, config.start_setting(), COST_MAX)]
        self.replica_state = [None] * replicas
        self.cache = {}
        self.phase_passes = 0
        self.tap_capture_kept = False
        self.phase_cost = None
        self.centre_cost = None

    # captures and passes

    def take_capture(self, phase):
        index = len(self.words)
        self.words.append(coef_word(WORD_PHASE, phase))
        if self.fail_request is not None and index == self.fail_request:
            raise CaptureTimeout()
        # the bench's PHY samples code p at the channel's phase p + rotation
        capture = Capture(phase, index, asv_phy.capture(self.seed, (phase + self.rotation) % PHASES, index))
        self.banks = (self.banks + [capture])[-2:]
        return capture

    # a stale state replaces the first-beat rule, to show which records that rule decides
    def counts(self, capture, setting, replica):
        taps = setting[1:]
        first_state = self.replica_state[replica] if self.stale_state else None
        key = (capture.index, taps, first_state and (tuple(first_state[0]), first_state[1]))
        if key not in self.cache:
            self.cache[key] = equalize(capture.samples, taps, self.config.level_a,
                                       self.config.bin_shift, first_state)
        counts, last_state = self.cache[key]
        self.replica_state[replica] = last_state
        return counts

    # replicas[i] is the replica that costs settings[i]: a tap pass keeps c - S, c + S, c - S/2 and c + S/2
    # in replicas 0 to 3 even when some of them are out of bounds and their replicas idle
    def run_pass(self, capture, settings, replicas=None):
        assert 1 <= len(settings) <= self.replicas
        if replicas is None:
            replicas = list(range(len(settings)))
        assert len(replicas) == len(settings) and max(replicas) < self.replicas
        self.passes += 1
        costs = []
        for replica, setting in zip(replicas, settings):
            counts = self.counts(capture, setting, replica)
            cost = cost_of(counts, self.config.weights, self.config.occupancy, 1)
            self.records.append(record_of(setting, cost, counts))
            self.slots.append((self.passes, replica, capture.index, setting))
            costs.append(cost)
        return costs

    def note_best(self, setting, cost):
        self.best = (setting, cost)
        self.trace.append((len(self.records), setting, cost))

    # axes

    def in_bounds(self, axis, value):
        if axis == PHASE and self.config.wrap:
            return True
        return self.config.axis_min[axis] <= value <= self.config.axis_max[axis]

    @staticmethod
    def choose(centre_cost, minus_cost, plus_cost):
        best = 0
        best_cost = centre_cost
        if minus_cost is not None and minus_cost < best_cost:
            best = -1
            best_cost = minus_cost
        if plus_cost is not None and plus_cost < best_cost:
            best = 1
        return best

    def phase_axis(self):
        setting = list(self.config.start_setting())
        centre = setting[PHASE]
        capture = self.take_capture(centre)
        centre_cost = self.run_pass(capture, [tuple(setting)])[0]
        self.note_best(tuple(setting), centre_cost)
        step = 1 << min(5, self.config.axis_step[PHASE])
        while True:
            minus = centre - step
            plus = centre + step
            if self.config.wrap:
                minus %= PHASES
                plus %= PHASES
            # at S = 32 a wrapped c - S and c + S are one phase, which is costed once
            candidates = [minus, plus]
            if minus == plus and not self.both_at_half:
                candidates = [minus]
            costs = {}
            for candidate in candidates:
                if self.in_bounds(PHASE, candidate):
                    setting[PHASE] = candidate
                    capture = self.take_capture(candidate)
                    costs[candidate] = self.run_pass(capture, [tuple(setting)])[0]
            minus_cost = costs.get(minus)
            plus_cost = costs.get(plus)
            # a tie taken by the lower code, a wrong design that a wrapped case must catch
            if self.tie_by_value and minus > plus:
                move = -self.choose(centre_cost, plus_cost, minus_cost)
            else:
                move = self.choose(centre_cost, minus_cost, plus_cost)
            self.decisions.append((PHASE, step, centre, move))
            if move:
                centre = minus if move < 0 else plus
                centre_cost = costs[centre]
            setting[PHASE] = centre
            self.note_best(tuple(setting), centre_cost)
            if step == 1:
                break
            step //= 2
        return tuple(setting), centre_cost

    def tap_axis(self, axis, setting, centre_cost, capture):
        setting = list(setting)
        start = setting[axis]
        centre = start
        step = 1 << min(5, self.config.axis_step[axis])
        costed = None
        while True:
            speculated = False
            if costed is None:
                wanted = [centre - step, centre + step]
                if self.replicas >= 4 and step >= 2:
                    wanted += [centre - step // 2, centre + step // 2]
                    speculated = True
                used = [replica for replica, value in enumerate(wanted) if self.in_bounds(axis, value)]
                candidates = [wanted[replica] for replica in used]
                # a step whose c-S and c+S are out of bounds takes no pass, speculation included
                if not self.speculate_past_bounds and not any(self.in_bounds(axis, v) for v in wanted[:2]):
                    candidates = []
                    speculated = False
                costed = {}
                if candidates:
                    trials = []
                    for value in candidates:
                        setting[axis] = value
                        trials.append(tuple(setting))
                    costed = dict(zip(candidates, self.run_pass(capture, trials, used)))
            move = self.choose(centre_cost, costed.get(centre - step), costed.get(centre + step))
            self.decisions.append((axis, step, centre, move))
            if move:
                centre += move * step
                centre_cost = costed[centre]
            # a held centre finds the next step already costed
            if speculated and not move:
                costed = {value: costed[value] for value in (centre - step // 2, centre + step // 2)
                          if value in costed}
            else:
                costed = None
            setting[axis] = centre
            self.note_best(tuple(setting), centre_cost)
            if step == 1:
                break
            step //= 2
        return tuple(setting), centre_cost, centre != start

    def search(self):
        try:
            setting, cost = self.phase_axis()
            self.phase_passes = self.passes
            winner = setting[PHASE]
            capture = next((held for held in self.banks if held.phase == winner), None)
            self.tap_capture_kept = capture is not None
            if capture is None:
                capture = self.take_capture(winner)
            self.phase_cost = cost
            if self.centre_pass_when_kept or not self.tap_capture_kept:
                cost = self.run_pass(capture, [setting])[0]
            self.centre_cost = cost
            self.note_best(setting, cost)
            for _sweep in range(max(1, self.config.sweeps)):
                moved_any = False
                for axis in TAP_AXES:
                    setting, cost, moved = self.tap_axis(axis, setting, cost, capture)
                    moved_any = moved_any or moved
                if not moved_any:
                    break
        except CaptureTimeout:
            self.result = RESULT_CAPTURE_TIMEOUT
            return self
        self.words.append(coef_word(WORD_SETTING, encode_setting(setting)))
        self.result = RESULT_DONE
        self.best = (setting, cost)
        return self

    def measure(self):
        setting = self.config.start_setting()
        captures = self.config.captures_less_one + 1
        capture = self.take_capture(setting[PHASE])
        counts = [[0] * 8 for _ in range(4)]
        for _ in range(captures):
            single = self.counts(capture, setting, 0)
            counts = [[min(COUNT_MAX, total + value) for total, value in zip(totals, values)]
                      for totals, values in zip(counts, single)]
        cost = cost_of(counts, self.config.weights, self.config.occupancy, captures)
        self.passes = captures
        self.records.append(record_of(setting, cost, counts))
        self.slots.append((1, 0, capture.index, setting))
        self.note_best(setting, cost)
        self.result = RESULT_DONE
        return self


class CaptureTimeout(Exception):
    pass
