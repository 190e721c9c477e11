#!/usr/bin/env python3
# Reference model of ul_track_pc

import sys

MASK24 = (1 << 24) - 1
ACC_MAX = (1 << 28) - 1

OP_UPDATE = 0
OP_BIRTH = 1
OP_KILL = 2


def sext(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def lg(value):
    exponent = value.bit_length() - 1
    if exponent >= 4:
        mantissa = (value >> (exponent - 4)) & 15
    else:
        mantissa = (value << (4 - exponent)) & 15
    return 16 * exponent + mantissa


class Config:
    def __init__(self, **fields):
        self.kp = 0x20
        self.ki = 0x04
        self.lock_threshold = 0x0400
        self.lock_shift = 3
        self.lock_loss = 8
        self.filter_shift = 2
        self.birth_persistence = 3
        self.birth_threshold = 0x0200
        self.drop_threshold = 0x0040
        self.guard = 0x0100
        self.alternate = 0
        self.default_target = 0x0200
        self.step_up = 0x2A85
        self.step_down = 0x006E
        self.minimum = 0xE0
        self.maximum = 0x60
        self.candidates = 6
        for name, value in fields.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    def registers(self):
        """APB register values (address, data) that program this configuration."""
        return [
            (0x004, self.kp | (self.ki << 8)),
            (0x008, self.lock_threshold | (self.lock_shift << 16) | (self.lock_loss << 20)),
            (0x00C, self.filter_shift | (self.birth_persistence << 4) | (self.birth_threshold << 16)),
            (0x010, self.drop_threshold),
            (0x014, self.guard | (self.alternate << 16)),
            (0x018, self.default_target),
            (0x01C, self.step_up | (self.step_down << 16)),
            (0x020, self.minimum | (self.maximum << 8)),
        ]


# Finger state word

class Finger:
    def __init__(self, word=0):
        self.delay = word & MASK24
        self.integrator = sext(word >> 24, 16)
        self.energy = (word >> 40) & 0xFFFF
        self.count = (word >> 56) & 15
        self.locked = (word >> 60) & 1
        self.generation = (word >> 61) & 1
        self.alive = (word >> 62) & 1

    def word(self):
        return (self.delay
                | ((self.integrator & 0xFFFF) << 24)
                | (self.energy << 40)
                | (self.count << 56)
                | (self.locked << 60)
                | (self.generation << 61)
                | (self.alive << 62))

    def step(self):
        return self.delay >> 14


def finger_word(delay_steps=0, integrator=0, energy=0, count=0, locked=0, generation=0, alive=1, fraction=0):
    finger = Finger()
    finger.delay = (delay_steps << 14) | fraction
    finger.integrator = integrator
    finger.energy = energy
    finger.count = count
    finger.locked = locked
    finger.generation = generation
    finger.alive = alive
    return finger.word()


def command_word(user, finger, operation, generation, locked, delay_steps):
    return (user
            | (finger << 7)
            | (operation << 10)
            | (generation << 12)
            | (locked << 13)
            | ((delay_steps & 0x3FF) << 14))


def decode_command(word):
    return {
        "user": word & 0x7F,
        "finger": (word >> 7) & 7,
        "operation": (word >> 10) & 3,
        "generation": (word >> 12) & 1,
        "locked": (word >> 13) & 1,
        "delay": (word >> 14) & 0x3FF,
    }


# Finger reports

FIELD_OFFSETS = {
    "ei0": 16, "eq0": 28, "pi0": 40, "pq0": 52, "li0": 64, "lq0": 76,
    "ei1": 88, "eq1": 100, "pi1": 112, "pq1": 124, "li1": 136, "lq1": 148,
}


class Report:
    def __init__(self, user, finger, parity=0, last=0, symbol=0, generation=0, **values):
        self.user = user
        self.finger = finger
        self.parity = parity
        self.last = last
        self.symbol = symbol
        self.generation = generation
        self.values = {name: 0 for name in FIELD_OFFSETS}
        for name, value in values.items():
            if name not in FIELD_OFFSETS:
                raise KeyError(name)
            if not -2048 <= value <= 2047:
                raise ValueError("report value out of range: %s=%d" % (name, value))
            self.values[name] = value

    def address(self):
        return self.user * 8 + self.finger

    def data(self):
        word = (self.user
                | (self.finger << 7)
                | (self.parity << 10)
                | (self.last << 11)
                | ((self.symbol & 7) << 12)
                | (self.generation << 15))
        for name, offset in FIELD_OFFSETS.items():
            word |= (self.values[name] & 0xFFF) << offset
        return word


# Pilot statistics word

class Pilot:
    def __init__(self, word=0):
        self.sum_i = sext(word, 15)
        self.sum_q = sext(word >> 15, 15)
        self.energy = (word >> 30) & ((1 << 26) - 1)
        self.pilots = (word >> 56) & 15
        self.skip = (word >> 60) & 1

    def wrap(self):
        self.sum_i = sext(self.sum_i, 15)
        self.sum_q = sext(self.sum_q, 15)
        self.energy &= (1 << 26) - 1

    def word(self):
        return ((self.sum_i & 0x7FFF)
                | ((self.sum_q & 0x7FFF) << 15)
                | (self.energy << 30)
                | (self.pilots << 56)
                | (self.skip << 60))

    def signal(self):
        return self.sum_i * self.sum_i + self.sum_q * self.sum_q

    def interference(self):
        return max(self.pilots * self.energy - self.signal(), 0)


def accumulator_word(signal, interference, terms):
    return signal | (interference << 28) | (terms << 56)


def outer_words(target, step_up, step_down, minimum, maximum):
    word0 = target & MASK24
    word1 = step_up | (step_down << 16) | ((minimum & 0xFF) << 32) | ((maximum & 0xFF) << 40)
    return word0, word1


def candidate_word(bin_index, power, persistence, valid=1):
    return bin_index | (power << 8) | (persistence << 24) | (valid << 28)


# Peak picker

def insert(entries, bin_index, power):
    """Return (new list, inserted) for the list rule of the peak picker."""
    if len(entries) < 8:
        result = entries + [(bin_index, power)]
    elif power > entries[-1][1]:
        result = entries[:-1] + [(bin_index, power)]
    else:
        return entries, False
    result.sort(key=lambda entry: (-entry[1], entry[0]))
    return result, True


def peak_list(powers):
    lists = {-2: [], -1: []}
    inserted = {-1: False}
    for index, power in enumerate(powers):
        if inserted[index - 1]:
            if power > powers[index - 1]:
                lists[index], inserted[index] = insert(lists[index - 2], index, power)
            else:
                lists[index], inserted[index] = lists[index - 1], False
        else:
            lists[index], inserted[index] = insert(lists[index - 1], index, power)
    return lists[len(powers) - 1]


# Whole block

class Model:
    def __init__(self, config=None):
        self.config = config or Config()
        self.reset()

    def reset(self):
        self.sweep()
        self.counters = {"stale": 0, "dead": 0, "late": 0, "overflow": 0, "deferred": 0, "frames": 0}
        self.parity = 0
        self.closed_bank = None
        self.walking = False

    def sweep(self):
        config = self.config
        self.finger = [0] * 1024
        self.pilot = [[0] * 1024, [0] * 1024]
        self.candidate = [0] * 1024
        self.accumulator = [0] * 256
        word0, word1 = outer_words(sext(config.default_target, 16) << 8, config.step_up, config.step_down,
                                   config.minimum, config.maximum)
        self.outer = [word0, word1] * 128

    # Reports

    def report(self, report, set_parity=True):
        """Take one accepted report; return the update command word or None."""
        config = self.config
        address = report.address()
        if set_parity:
            self.parity = report.parity
        state = Finger(self.finger[address])
        if not state.alive:
            self.counters["dead"] += 1
            return None
        if report.generation != state.generation:
            self.counters["stale"] += 1
            return None
        values = report.values

        # discriminator
        early = sum(values["ei%d" % a] ** 2 + values["eq%d" % a] ** 2 for a in (0, 1))
        late = sum(values["li%d" % a] ** 2 + values["lq%d" % a] ** 2 for a in (0, 1))
        prompt = sum(values["pi%d" % a] ** 2 + values["pq%d" % a] ** 2 for a in (0, 1))
        if early + late == 0:
            discriminator = 0
        else:
            discriminator = trunc_div(512 * (early - late), early + late)

        # loop filter
        state.integrator = sat16(state.integrator + ((discriminator * config.ki) >> 6))
        correction = ((discriminator * config.kp) >> 2) + state.integrator
        state.delay = min(max(state.delay - correction, 0), MASK24)

        # lock detector
        normalized = min(prompt >> 8, 65535)
        state.energy = state.energy + ((normalized - state.energy) >> config.lock_shift)
        if state.energy >= config.lock_threshold:
            state.count = 0
            state.locked = 1
        else:
            state.count = min(state.count + 1, 15)
            if state.count >= config.lock_loss:
                state.locked = 0
        self.finger[address] = state.word()

        self.pilot_update(report)
        return command_word(report.user, report.finger, OP_UPDATE, state.generation, state.locked, state.step())

    def pilot_update(self, report):
        address = report.address()
        words = []
        for antenna in (0, 1):
            pilot = Pilot(self.pilot[antenna][address])
            pilot.sum_i += report.values["pi%d" % antenna]
            pilot.sum_q += report.values["pq%d" % antenna]
            pilot.energy += report.values["pi%d" % antenna] ** 2 + report.values["pq%d" % antenna] ** 2
            pilot.pilots = min(pilot.pilots + 1, 15)
            pilot.wrap()
            words.append(pilot)
        if report.last:
            if not words[0].skip:
                signal = (words[0].signal() + words[1].signal()) >> 6
                interference = (words[0].interference() + words[1].interference()) >> 6
                self.fold(report.user, report.parity, signal, interference, 2)
            self.pilot[0][address] = 0
            self.pilot[1][address] = 0
        else:
            self.pilot[0][address] = words[0].word()
            self.pilot[1][address] = words[1].word()

    # Slot accumulators and walk

    def fold(self, user, bank, signal, interference, terms):
        if self.walking and bank == self.closed_bank:
            self.counters["late"] += 1
            return
        address = bank * 128 + user
        word = self.accumulator[address]
        total_signal = min((word & ACC_MAX) + signal, ACC_MAX)
        total_interference = min(((word >> 28) & ACC_MAX) + interference, ACC_MAX)
        total_terms = min(((word >> 56) & 31) + terms, 31)
        self.accumulator[address] = accumulator_word(total_signal, total_interference, total_terms)

    def strobe(self, frame=False):
        self.walking = False
        self.closed_bank = self.parity
        self.parity ^= 1
        if frame:
            self.counters["frames"] = (self.counters["frames"] + 1) & 0xFFFF

    def strobe_during_walk(self, frame=False):
        if frame:
            self.counters["frames"] = (self.counters["frames"] + 1) & 0xFFFF

    def walk(self):
        """Start the walk of the closed bank; return the 128 tpc_up bits."""
        self.walking = True
        result = []
        for user in range(128):
            address = self.closed_bank * 128 + user
            word = self.accumulator[address]
            target = sext(self.outer[2 * user], 24)
            result.append(tpc_decision(word, target, self.config.alternate, self.closed_bank))
            self.accumulator[address] = 0
        return result

    # Outer loop

    def crc(self, user, ok):
        target = sext(self.outer[2 * user], 24)
        word1 = self.outer[2 * user + 1]
        step_up = word1 & 0xFFFF
        step_down = (word1 >> 16) & 0xFFFF
        minimum = sext(word1 >> 32, 8)
        maximum = sext(word1 >> 40, 8)
        target = target - step_down if ok else target + step_up
        target = max(target, minimum << 12)
        target = min(target, maximum << 12)
        self.outer[2 * user] = target & MASK24

    def target(self, user):
        return sext(self.outer[2 * user], 24)

    # Indirect writes

    def write_finger(self, address, word):
        self.finger[address] = word

    def write_outer(self, address, word):
        self.outer[address] = word & ((1 << 48) - 1)

    # Path management

    def profile(self, user, powers, room=None):
        """Take one searcher profile; return the birth and kill commands in decision order."""
        peaks = peak_list(powers)
        self.filter_candidates(user, peaks)
        return self.decide(user, room)

    def filter_candidates(self, user, peaks):
        config = self.config
        base = user * 8
        words = [self.candidate[base + c] for c in range(config.candidates)]
        entries = []
        for word in words:
            entries.append({
                "bin": word & 0xFF,
                "power": (word >> 8) & 0xFFFF,
                "persistence": (word >> 24) & 15,
                "valid": (word >> 28) & 1,
                "matched": False,
            })

        # match
        unmatched = []
        for peak_bin, peak_power in peaks:
            for entry in entries:
                if entry["valid"] and not entry["matched"] and abs(entry["bin"] - peak_bin) <= 1:
                    entry["matched"] = True
                    entry["power"] += (peak_power - entry["power"]) >> config.filter_shift
                    entry["persistence"] = min(entry["persistence"] + 1, 15)
                    entry["bin"] = peak_bin
                    break
            else:
                unmatched.append((peak_bin, peak_power))

        # decay
        for entry in entries:
            if entry["valid"] and not entry["matched"]:
                entry["power"] -= entry["power"] >> config.filter_shift
                entry["persistence"] = 0
                if entry["power"] < config.drop_threshold:
                    entry.update(bin=0, power=0, persistence=0, valid=0)

        # enter
        for peak_bin, peak_power in unmatched:
            chosen = None
            for index, entry in enumerate(entries):
                if not entry["valid"]:
                    chosen = index
                    break
            if chosen is None:
                weakest = min(range(len(entries)), key=lambda index: (entries[index]["power"], index))
                if peak_power > entries[weakest]["power"]:
                    chosen = weakest
            if chosen is not None:
                entries[chosen].update(bin=peak_bin, power=peak_power, persistence=1, valid=1)

        for index, entry in enumerate(entries):
            self.candidate[base + index] = candidate_word(entry["bin"], entry["power"], entry["persistence"],
                                                          entry["valid"])

    def decide(self, user, room=None):
        """Make the finger decisions of one profile.

        room(operation, finger) tells whether that decision finds a queue entry.
        A decision that finds none is deferred and counted, and leaves the finger
        as it was.
        """
        config = self.config
        base = user * 8
        states = [Finger(self.finger[base + f]) for f in range(8)]
        killed = set()
        born = set()
        commands = []

        def active(f):
            return states[f].alive and f not in killed

        def granted(operation, f):
            if room is None or room(operation, f):
                return True
            self.counters["deferred"] = min(self.counters["deferred"] + 1, 0xFFFF)
            return False

        def kill(f):
            if not granted(OP_KILL, f):
                return
            state = states[f]
            commands.append(command_word(user, f, OP_KILL, state.generation, state.locked, state.step()))
            killed.add(f)
            state.alive = 0
            self.finger[base + f] = state.word()
            self.pilot[0][base + f] = 0
            self.pilot[1][base + f] = 0

        def birth(f, bin_index):
            if not granted(OP_BIRTH, f):
                return False
            state = states[f]
            new = Finger(finger_word(delay_steps=4 * bin_index, generation=state.generation ^ 1, alive=1))
            states[f] = new
            born.add(f)
            self.finger[base + f] = new.word()
            self.pilot[0][base + f] = 1 << 60
            self.pilot[1][base + f] = 1 << 60
            commands.append(command_word(user, f, OP_BIRTH, new.generation, 0, 4 * bin_index))
            return True

        # retire unlocked fingers
        for f in range(8):
            state = states[f]
            if active(f) and not state.locked and state.count != 0 and state.count >= config.lock_loss:
                kill(f)

        # merge close fingers
        for i in range(8):
            for j in range(i + 1, 8):
                if active(i) and active(j) and abs(states[i].step() - states[j].step()) <= 4:
                    kill(i if states[i].energy < states[j].energy else j)

        # give persistent candidates to fingers
        order = []
        for c in range(config.candidates):
            word = self.candidate[base + c]
            power = (word >> 8) & 0xFFFF
            persistence = (word >> 24) & 15
            if (word >> 28) & 1 and persistence >= config.birth_persistence and power >= config.birth_threshold:
                order.append((-power, c, word & 0xFF))
        order.sort()
        replaced = False
        for _, _, bin_index in order:
            if any(active(f) and abs(states[f].step() - 4 * bin_index) <= 4 for f in range(8)):
                continue
            free = [f for f in range(8) if not states[f].alive and f not in killed]
            if free:
                birth(free[0], bin_index)
            elif not replaced:
                # fingers born in this profile are never replaced in it
                older = [f for f in range(8) if active(f) and f not in born]
                if older:
                    weakest = min(older, key=lambda f: (states[f].energy, -f))
                    if not states[weakest].locked:
                        replaced = birth(weakest, bin_index)
        return commands


def tpc_decision(word, target, alternate=0, bank=1):
    signal = word & ACC_MAX
    interference = (word >> 28) & ACC_MAX
    terms = (word >> 56) & 31
    if terms == 0 or signal == 0:
        return bank if alternate else 1
    if interference == 0:
        return 0
    sir = lg(signal) - lg(interference) + lg(terms)
    return 1 if sir < (target >> 12) else 0


def sir_estimate(word):
    signal = word & ACC_MAX
    interference = (word >> 28) & ACC_MAX
    terms = (word >> 56) & 31
    return lg(signal) - lg(interference) + lg(terms)


# Self-tests

def selftest():
    failures = 0

    def check(name, seen, expected):
        nonlocal failures
        status = "ok" if seen == expected else "FAILED"
        if seen != expected:
            failures += 1
        print("selftest %-40s %s (expected %s, seen %s)" % (name, status, expected, seen))

    # check peak picker examples
    for label, values in (("rising", (80, 85, 90)), ("falling", (90, 85, 80))):
        powers = [0] * 256
        powers[6:9] = values
        bins = sorted(entry[0] for entry in peak_list(powers) if entry[1] > 0)
        check("peak picker bins 6..8 " + label, bins, [6, 8])

    # check displaced entry comes back
    powers = [0] * 256
    for index, power in enumerate((50, 51, 52, 53, 54, 55, 56, 57)):
        powers[10 * index + 20] = power
    powers[100] = 60
    powers[101] = 70
    bins = sorted(entry[0] for entry in peak_list(powers))
    check("peak picker neighbour replaces weakest", bins, [30, 40, 50, 60, 70, 80, 90, 101])

    # check Lg
    check("Lg(1), Lg(5), Lg(100)", (lg(1), lg(5), lg(100)), (0, 36, 105))

    # check a second finger raises the estimate
    model = Model()
    model.fold(3, 0, 100, 10, 2)
    one = sir_estimate(model.accumulator[3])
    model.fold(3, 0, 40, 10, 2)
    two = sir_estimate(model.accumulator[3])
    check("SIR one finger S=100 I=10", one, 69)
    check("SIR rises with second finger", two > one, True)
    old_one = lg(100) - lg(10)
    old_two = lg(140) - lg(20)
    check("sum ratio alone would fall", old_two < old_one, True)

    # check accumulator saturation
    model = Model()
    for _ in range(20):
        model.fold(5, 1, 1 << 24, 1 << 24, 2)
    word = model.accumulator[128 + 5]
    check("accumulator saturates", (word & ACC_MAX, (word >> 28) & ACC_MAX, word >> 56), (ACC_MAX, ACC_MAX, 31))

    # check tracker step on a report with early power only
    model = Model()
    model.write_finger(9, finger_word(delay_steps=100))
    command = model.report(Report(1, 1, ei0=100, pi0=1000, pq0=1000))
    state = Finger(model.finger[9])
    check("tracker D=512 integrator", state.integrator, 32)
    check("tracker D=512 delay", state.delay, (100 << 14) - (4096 + 32))
    check("tracker lock on strong prompt", (state.energy, state.locked, decode_command(command)["locked"]),
          (976, 0, 0))

    # check the outer-loop clamps
    model = Model()
    model.write_outer(2 * 17, (0x60 << 12) - 5)
    model.crc(17, 0)
    check("outer loop upper clamp", model.target(17), 0x60 << 12)
    model.crc(17, 1)
    check("outer loop step down", model.target(17), (0x60 << 12) - 0x6E)

    # check a finger born in this profile is never the replacement
    model = Model(Config(birth_persistence=1))
    for finger, energy in enumerate((700, 600, 500, 100, 400, 300, 200)):
        model.write_finger(60 * 8 + finger, finger_word(delay_steps=40 + 120 * finger, energy=energy))
    powers = [0] * 256
    powers[220], powers[235], powers[250] = 5000, 4000, 3000
    commands = [decode_command(word) for word in model.profile(60, powers)]
    check("replacement skips the newborn finger", [(c["operation"], c["finger"], c["delay"]) for c in commands],
          [(OP_BIRTH, 7, 880), (OP_BIRTH, 3, 940)])

    # check a deferred replacement does not use up the replacement
    model = Model(Config(birth_persistence=1))
    for finger in range(8):
        model.write_finger(61 * 8 + finger, finger_word(delay_steps=40 + 100 * finger, energy=100 + finger))
    decisions = []
    commands = model.profile(61, powers, room=lambda operation, finger: decisions.append(finger) or len(decisions) > 1)
    check("deferred replacement is tried again", ([decode_command(w)["delay"] for w in commands],
                                                  model.counters["deferred"]), ([940], 1))

    # check pilot sums wrap at 15 bits
    model = Model()
    model.write_finger(9, finger_word(delay_steps=100))
    for symbol in range(9):
        model.report(Report(1, 1, symbol=symbol, pi0=2000))
    check("pilot sum I wraps", Pilot(model.pilot[0][9]).sum_i, 18000 - 32768)

    # check a user without an estimate alternates with TPC_ALTERNATE
    for alternate in (0, 1):
        model = Model(Config(alternate=alternate))
        model.write_finger(7 * 8, finger_word(delay_steps=100))
        seen = {"silent": [], "zero signal": [], "no interference": []}
        for slot in range(4):
            parity = model.parity
            model.fold(5, parity, 0, 40, 2)
            model.report(Report(7, 0, parity=parity, last=1, pi0=900, pq0=-300))
            model.strobe()
            bits = model.walk()
            seen["silent"].append(bits[3])
            seen["zero signal"].append(bits[5])
            seen["no interference"].append(bits[7])
        label = "alternate %d" % alternate
        check("silent user, " + label, seen["silent"], [0, 1, 0, 1] if alternate else [1, 1, 1, 1])
        check("zero signal user, " + label, seen["zero signal"], [0, 1, 0, 1] if alternate else [1, 1, 1, 1])
        check("user without interference, " + label, seen["no interference"], [0, 0, 0, 0])
    check("GUARD word with TPC_ALTERNATE", Config(guard=40, alternate=1).registers()[4], (0x014, 0x10028))

    print("selftest %s" % ("PASS" if failures == 0 else "FAIL, %d failures" % failures))
    return failures == 0


if __name__ == "__main__":
    if "--selftest" in sys.argv[1:]:
        sys.exit(0 if selftest() else 1)
    print("usage: ul_track_pc_model.py --selftest")
