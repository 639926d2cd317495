#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# duc_model.py  -  bit-exact sequence model of the data path
# ----------------------------------------------------------------------------

import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

# ============================================================================
# Constants
# ============================================================================

CARRIERS = 8
LANES = 4
OUTPUTS_PER_FRAME = 8
FRAMES_PER_UNIT = 64

MARKER_CODE = 0xBC
CONTROL_CODE = 0x3C
BOUNDARY_SPACING = 8

TAPS_PER_PHASE = 20
COEF_WORDS = 64
PROFILE_WORDS = 128
RAMP_STEPS = 256

PROFILE_SHADOW = 0x1000
PROFILE_ACTIVE = 0x1400
COEF_WINDOW = 0x2000
RAMP_WINDOW = 0x3000
MULTIFRAME_REGISTER = 0x0010

# halfband taps from the centre outwards
HB1_HALF = (20480, -5844, 2541, -1084, 392, -101)
HB2_HALF = (19757, -4493, 1120)

CORDIC_ANGLES = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81,
                 41, 20, 10, 5, 3, 1)
COMBINER_SCALE = 19898

MASK32 = (1 << 32) - 1


def symmetric_taps(half):
    return list(reversed(half)) + list(half)


HB1_TAPS = symmetric_taps(HB1_HALF)
HB2_TAPS = symmetric_taps(HB2_HALF)


# ============================================================================
# Arithmetic
# ============================================================================

def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_iq(word):
    return signed(word >> 16, 16), signed(word, 16)


def join_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def ramp_gain(gain, ramp):
    return (gain * ramp + (1 << 14)) >> 15


def scale_sample(x, factor):
    return sat16((x * factor + (1 << 13)) >> 14)


def quadrant_and_angle(phase):
    t = (phase >> 14) & 0x3FFFF
    quadrant = ((t + (1 << 15)) >> 16) & 3
    # t - q x 2^16 taken in its stated range (-2^15 to 2^15 - 1), which is
    # the low 16 bits of t as a signed value; near a full turn q wraps to 0.
    angle = signed(t, 16)
    return quadrant, angle


def cordic_rotate(i, q, phase):
    quadrant, z = quadrant_and_angle(phase)
    x, y = ((i, q), (-q, i), (-i, -q), (q, -i))[quadrant]
    x *= 4
    y *= 4
    for step, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
    if not (-(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)):
        raise ArithmeticError("CORDIC result exceeds 20 bits")
    return x, y


def combine(first, second):
    return sat16(((first + second) * COMBINER_SCALE + (1 << 16)) >> 17)


# ============================================================================
# Profiles and memories
# ============================================================================

@dataclass(frozen=True)
class Profile:
    nco_frequency: int = 0
    gain: int = 0
    ratio16: bool = False
    coef_block: int = 0
    ramp_mode: int = 0
    context: int = 0
    prime: bool = False
    reserved: int = 0

    @classmethod
    def decode(cls, word):
        return cls(nco_frequency=word & MASK32,
                   gain=(word >> 32) & 0xFFFF,
                   ratio16=bool((word >> 48) & 1),
                   coef_block=(word >> 49) & 7,
                   ramp_mode=(word >> 52) & 3,
                   context=(word >> 54) & 1,
                   prime=bool((word >> 55) & 1),
                   reserved=(word >> 56) & 0xFF)

    def encode(self):
        return ((self.nco_frequency & MASK32)
                | (self.gain & 0xFFFF) << 32
                | int(self.ratio16) << 48
                | (self.coef_block & 7) << 49
                | (self.ramp_mode & 3) << 52
                | (self.context & 1) << 54
                | int(self.prime) << 55
                | (self.reserved & 0xFF) << 56)


class UnwrittenWord(Exception):
    pass


class Memories:
    """Profile banks, coefficient words, ramp table and MULTIFRAME."""

    def __init__(self):
        self.banks = [[[None, None] for _ in range(PROFILE_WORDS)]
                      for _ in range(2)]
        self.active_bank = 0
        self.coef = [[None, None] for _ in range(COEF_WORDS)]
        self.ramp = [None] * RAMP_STEPS
        self.multiframe_units = 1

    def write(self, address, data):
        data &= MASK32
        half = (address >> 2) & 1
        if PROFILE_SHADOW <= address < PROFILE_ACTIVE:
            shadow = self.banks[1 - self.active_bank]
            shadow[(address >> 3) & 0x7F][half] = data
        elif COEF_WINDOW <= address < COEF_WINDOW + 0x800:
            self.coef[(address >> 3) & 0x3F][half] = data
        elif RAMP_WINDOW <= address < RAMP_WINDOW + 0x400:
            self.ramp[(address >> 2) & 0xFF] = data
        elif address == MULTIFRAME_REGISTER:
            self.multiframe_units = data & 0x1FFF
        else:
            raise ValueError(f"setup write to unsupported address 0x{address:04x}")

    def swap(self):
        self.active_bank ^= 1

    @property
    def multiframe_frames(self):
        return FRAMES_PER_UNIT * max(self.multiframe_units, 1)

    def profile(self, carrier, index):
        low, high = self.banks[self.active_bank][carrier * 16 + index]
        if low is None or high is None:
            raise UnwrittenWord(f"profile {index} of carrier {carrier}")
        return Profile.decode(high << 32 | low)

    def taps(self, block, phase):
        taps = []
        for word in range(5):
            address = (block * 10 + phase * 5 + word) % COEF_WORDS
            low, high = self.coef[address]
            if low is None or high is None:
                raise UnwrittenWord(f"coefficient word {address}")
            value = high << 32 | low
            taps.extend(signed(value >> (16 * k), 16) for k in range(4))
        return taps

    def ramp_factor(self, position):
        step = self.ramp[position]
        if step is None:
            raise UnwrittenWord(f"ramp step {position}")
        return step & 0xFFFF


# ============================================================================
# Deframer
# ============================================================================

@dataclass
class Control:
    boundary: bool = False
    symbol_start: bool = False
    profiles: tuple = (0, 0)


class Deframer:
    def __init__(self, lane, errors):
        self.lane = lane
        self.errors = errors
        self.last_boundary = None

    def is_control_word(self, flag, word):
        return flag == 1 and (word >> 24) in (MARKER_CODE, CONTROL_CODE)

    def control(self, frame, multiframe_start, flag, word):
        marker = flag == 1 and (word >> 24) == MARKER_CODE
        if multiframe_start and not marker:
            self.errors.append((frame, self.lane, "MARKER_MISSING"))
        if not self.is_control_word(flag, word):
            self.errors.append((frame, self.lane, "CONTROL"))
            return Control()

        boundary = bool((word >> 15) & 1)
        symbol_start = bool((word >> 16) & 1)
        if frame % 2 and (boundary or symbol_start):
            self.errors.append((frame, self.lane, "CONTROL"))
            boundary = symbol_start = False
        if boundary and self.too_close(frame):
            self.errors.append((frame, self.lane, "CONTROL"))
            boundary = False
        if boundary:
            self.last_boundary = frame
        if marker and multiframe_start:
            symbol_start = True
        return Control(boundary, symbol_start, (word & 0xF, (word >> 4) & 0xF))

    def too_close(self, frame):
        return (self.last_boundary is not None
                and frame - self.last_boundary < BOUNDARY_SPACING)


# ============================================================================
# Carrier data path
# ============================================================================

class Halfband:
    def __init__(self, taps):
        self.taps = list(taps)
        self.line = deque([(0, 0)] * len(self.taps), maxlen=len(self.taps))
        self.saturations = 0

    def push(self, sample):
        self.line.appendleft(sample)
        held = self.line[len(self.taps) // 2]
        interpolated = []
        for part in (0, 1):
            total = sum(g * x[part] for g, x in zip(self.taps, self.line))
            raw = (total + (1 << 14)) >> 15
            value = sat16(raw)
            self.saturations += value != raw
            interpolated.append(value)
        return held, tuple(interpolated)


@dataclass
class Tags:
    new_profile: bool = False
    symbol_start: bool = False


NO_TAGS = Tags()


class Carrier:
    def __init__(self, index, memories):
        self.index = index
        self.memories = memories
        self.profile = Profile()
        self.release()

    def release(self):
        self.saturations = {"gain": 0, "channel": 0}
        self.ramp_position = 0
        self.ramp_up = False
        self.fill = [0, 0]
        self.history = [deque(maxlen=TAPS_PER_PHASE) for _ in range(2)]
        self.job = None
        self.hb1 = Halfband(HB1_TAPS)
        self.hb2 = Halfband(HB2_TAPS)
        self.phase = 0
        self.frequency = self.profile.nco_frequency
        self.pending_frequency = None
        self.trace = None

    # gain and ramp
    def ramp_factor(self, ramp_mode):
        if ramp_mode == 1:
            self.ramp_up = True
        elif ramp_mode == 2:
            self.ramp_up = False
        ramp = self.memories.ramp_factor(self.ramp_position)
        if self.ramp_up:
            self.ramp_position = min(self.ramp_position + 1, RAMP_STEPS - 1)
        else:
            self.ramp_position = max(self.ramp_position - 1, 0)
        return ramp

    def gain_stage(self, sample, ramp_mode):
        factor = ramp_gain(self.profile.gain, self.ramp_factor(ramp_mode))
        scaled = []
        for x in sample:
            value = scale_sample(x, factor)
            self.saturations["gain"] += value != ((x * factor + (1 << 13)) >> 14)
            scaled.append(value)
        return tuple(scaled)

    # channel filter
    def write_history(self, sample, prime):
        context = self.profile.context
        if prime:
            self.fill[context] = 0
        self.history[context].appendleft(sample)
        self.fill[context] = min(self.fill[context] + 1, TAPS_PER_PHASE)
        self.job = (context, self.fill[context], self.profile.coef_block)

    def channel_output(self, phase):
        context, fill, block = self.job
        taps = self.memories.taps(block, phase)
        history = self.history[context]
        result = []
        for part in (0, 1):
            total = sum(taps[k] * history[k][part] for k in range(fill))
            raw = (total + (1 << 14)) >> 15
            value = sat16(raw)
            self.saturations["channel"] += value != raw
            result.append(value)
        return tuple(result)

    # NCO
    def rotate(self, sample, new_profile):
        x16, y16 = cordic_rotate(sample[0], sample[1], self.phase)
        if new_profile and self.pending_frequency is not None:
            self.frequency = self.pending_frequency
            self.pending_frequency = None
        if self.trace is not None:
            self.trace["phase"].append(self.phase)
        self.phase = (self.phase + self.frequency) & MASK32
        return x16, y16

    def apply(self, profile):
        self.profile = profile
        self.pending_frequency = profile.nco_frequency

    def frame(self, frame, profile, symbol_start, sample_word):
        new_profile = profile is not None
        if new_profile:
            self.apply(profile)
        trace = self.trace

        if self.profile.ratio16 and frame % 2:
            phases = (2, 3)
            tags = NO_TAGS
        else:
            phases = (0, 1)
            tags = Tags(new_profile, symbol_start)
            ramp_mode = self.profile.ramp_mode if new_profile else 0
            prime = self.profile.prime and new_profile
            scaled = self.gain_stage(split_iq(sample_word), ramp_mode)
            self.write_history(scaled, prime)
            if trace is not None:
                trace["gain"].append((frame, scaled))

        outputs = []
        for number, phase in enumerate(phases):
            value = self.channel_output(phase)
            if trace is not None:
                trace["channel"].append((frame, phase, value))
            first_tags = tags if number == 0 else NO_TAGS
            for half_value, half_tags in self.halfband(self.hb1, value, first_tags):
                for out_value, out_tags in self.halfband(self.hb2, half_value, half_tags):
                    rotated = self.rotate(out_value, out_tags.new_profile)
                    outputs.append((rotated, out_tags.symbol_start))
                    if trace is not None:
                        trace["halfband"].append(out_value)
        return outputs

    @staticmethod
    def halfband(unit, value, tags):
        held, interpolated = unit.push(value)
        return ((held, tags), (interpolated, NO_TAGS))


# ============================================================================
# Block
# ============================================================================

class DucModel:
    def __init__(self, writes=()):
        self.memories = Memories()
        for address, data in writes:
            self.memories.write(address, data)
        self.memories.swap()
        self.carriers = [Carrier(c, self.memories) for c in range(CARRIERS)]
        self.errors = []
        self.combiner_saturations = 0
        self.boundaries = []
        self.saturation_flags = []

    def run(self, lanes, frames, trace=False):
        """Release, then return (ant_mark, ant_data) for every output.

        saturation_flags then holds, for every output, the antennas whose I
        or Q the combiner clipped, antenna n in bit n.
        """
        self.errors = []
        self.boundaries = []
        self.saturation_flags = []
        deframers = [Deframer(n, self.errors) for n in range(LANES)]
        for carrier in self.carriers:
            carrier.release()
            if trace:
                carrier.trace = {"gain": [], "channel": [], "halfband": [],
                                 "phase": [], "rotated": []}
        period = self.memories.multiframe_frames
        results = []

        for frame in range(frames):
            produced = [None] * CARRIERS
            for lane in range(LANES):
                words = lanes[lane]
                base = 3 * frame
                flag, word = words[base % len(words)]
                control = deframers[lane].control(frame, frame % period == 0, flag, word)
                if control.boundary:
                    self.boundaries.append((frame, lane, control.profiles))
                for side in (0, 1):
                    carrier = self.carriers[2 * lane + side]
                    flag, sample = words[(base + 1 + side) % len(words)]
                    if flag:
                        self.errors.append((frame, lane, "CONTROL"))
                    profile = None
                    if control.boundary:
                        profile = self.memories.profile(carrier.index,
                                                        control.profiles[side])
                    produced[carrier.index] = carrier.frame(
                        frame, profile, control.symbol_start, sample)
                    if trace:
                        carrier.trace["rotated"].extend(
                            value for value, _ in produced[carrier.index])

            for k in range(OUTPUTS_PER_FRAME):
                data = 0
                flags = 0
                for antenna in range(LANES):
                    first = produced[2 * antenna][k][0]
                    second = produced[2 * antenna + 1][k][0]
                    raw = [((first[p] + second[p]) * COMBINER_SCALE + (1 << 16)) >> 17
                           for p in (0, 1)]
                    i = combine(first[0], second[0])
                    q = combine(first[1], second[1])
                    self.combiner_saturations += (i != raw[0]) + (q != raw[1])
                    flags |= int(i != raw[0] or q != raw[1]) << antenna
                    data |= join_iq(i, q) << (32 * antenna)
                results.append((int(produced[0][k][1]), data))
                self.saturation_flags.append(flags)
        return results

    def saturations(self):
        totals = {"gain": 0, "channel": 0, "halfband1": 0, "halfband2": 0}
        for carrier in self.carriers:
            totals["gain"] += carrier.saturations["gain"]
            totals["channel"] += carrier.saturations["channel"]
            totals["halfband1"] += carrier.hb1.saturations
            totals["halfband2"] += carrier.hb2.saturations
        totals["combiner"] = self.combiner_saturations
        return totals


# ============================================================================
# Vector files
# ============================================================================

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(folder):
    folder = Path(folder)
    params = read_hex(folder / "params.hex")
    writes = [(value >> 32, value & MASK32) for value in read_hex(folder / "setup.hex")]
    lanes = [[(value >> 32, value & MASK32) for value in read_hex(folder / f"lane{n}.hex")]
             for n in range(LANES)]
    expected = [(value >> 128, value & ((1 << 128) - 1))
                for value in read_hex(folder / "expected.hex")]
    return params, writes, lanes, expected


def read_flags(folder):
    path = Path(folder) / "saturation.hex"
    return read_hex(path) if path.is_file() else None


def format_output(mark, data):
    return f"{mark:01x}{data:032x}"


def format_flags(flags):
    return f"{flags:01x}"


def replay(folder):
    """Compare the case files with the model; return the differing lines
    as (file, line) and the number of lines compared."""
    params, writes, lanes, expected = read_case(folder)
    flags = read_flags(folder)
    lines = max(params[1], len(flags) if flags else 0)
    model = DucModel(writes)
    outputs = model.run(lanes, (lines + OUTPUTS_PER_FRAME - 1) // OUTPUTS_PER_FRAME)
    outputs = outputs[:params[1]]
    mismatches = [("expected.hex", k) for k, (got, want) in enumerate(zip(outputs, expected))
                  if got != want]
    if len(expected) != params[1]:
        mismatches.append(("expected.hex", len(expected)))
    if flags is not None:
        mismatches += [("saturation.hex", k) for k, (got, want)
                       in enumerate(zip(model.saturation_flags, flags)) if got != want]
        if len(flags) < params[1]:
            mismatches.append(("saturation.hex", len(flags)))
    return mismatches, len(expected) + (len(flags) if flags else 0)


def main(argv):
    if not argv:
        print("usage: duc_model.py CASE_FOLDER...", file=sys.stderr)
        return 2
    failed = 0
    for folder in argv:
        mismatches, lines = replay(folder)
        if mismatches:
            failed += 1
            name, line = mismatches[0]
            print(f"FAIL {folder}: {len(mismatches)} of {lines} lines differ, "
                  f"first at line {line} of {name}")
        else:
            print(f"PASS {folder}: {lines} lines")
    print(f"{len(argv) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
