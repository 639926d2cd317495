#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  -  writes the test vector cases under tests/cases
# ----------------------------------------------------------------------------

import argparse
import cmath
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import duc_model as dm  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_ROOT = REPOSITORY / "tests" / "cases"

INPUT_RATE_HZ = 30_720_000
FILTER_RATE_HZ = 61_440_000
OUTPUT_RATE_HZ = 245_760_000

# ============================================================================
# Channel-filter design
# ============================================================================

@dataclass(frozen=True)
class BlockDesign:
    ratio: int            # 8 or 16
    passband_hz: int
    beta: float

    @property
    def phases(self):
        return 2 if self.ratio == 8 else 4

    @property
    def input_rate_hz(self):
        return INPUT_RATE_HZ if self.ratio == 8 else INPUT_RATE_HZ // 2


def bessel_i0(x):
    total, term, k = 1.0, 1.0, 1
    while term > 1e-17 * total:
        term *= (x / (2 * k)) ** 2
        total += term
        k += 1
    return total


def design_phases(design):
    """Windowed-sinc prototype split into phases, each summing to 32768."""
    phases = design.phases
    length = dm.TAPS_PER_PHASE * phases
    cutoff = design.input_rate_hz / 2 / FILTER_RATE_HZ
    centre = (length - 1) / 2
    prototype = []
    for n in range(length):
        offset = n - centre
        ideal = 2 * cutoff * (math.sin(2 * math.pi * cutoff * offset)
                              / (2 * math.pi * cutoff * offset))
        ratio = 2 * n / (length - 1) - 1
        window = bessel_i0(design.beta * math.sqrt(max(0.0, 1 - ratio * ratio)))
        prototype.append(ideal * window / bessel_i0(design.beta))

    result = []
    for phase in range(phases):
        taps = [prototype[k * phases + phase] for k in range(dm.TAPS_PER_PHASE)]
        total = sum(taps)
        exact = [32768 * t / total for t in taps]
        rounded = [round(v) for v in exact]
        # Push the rounding residue into the taps that rounded furthest the
        # other way, so that every phase has exactly unity DC gain.
        residue = 32768 - sum(rounded)
        step = 1 if residue > 0 else -1
        order = sorted(range(len(exact)), key=lambda k: (rounded[k] - exact[k]) * step)
        for k in order[:abs(residue)]:
            rounded[k] += step
        assert sum(rounded) == 32768 and max(abs(v) for v in rounded) < 32768
        result.append(rounded)
    return result


def prototype_of(phase_taps):
    phases = len(phase_taps)
    return [phase_taps[n % phases][n // phases] for n in range(phases * dm.TAPS_PER_PHASE)]


def response_db(prototype, frequency_hz):
    value = sum(h * cmath.exp(-2j * math.pi * frequency_hz / FILTER_RATE_HZ * n)
                for n, h in enumerate(prototype))
    dc = sum(prototype)
    return 20 * math.log10(max(abs(value), 1e-12) / dc)


def block_figures(design, phase_taps, points=400):
    prototype = prototype_of(phase_taps)
    passband = [response_db(prototype, design.passband_hz * k / points)
                for k in range(points + 1)]
    stop_start = design.input_rate_hz - design.passband_hz
    stop_end = FILTER_RATE_HZ / 2
    stopband = [response_db(prototype, stop_start + (stop_end - stop_start) * k / points)
                for k in range(points + 1)]
    return max(passband) - min(passband), -max(stopband)


# Ratio-8 blocks of the workload and symbols cases.
WORKLOAD_BLOCKS = {
    0: BlockDesign(8, 9_360_000, 7.0),
    1: BlockDesign(8, 6_900_000, 8.0),
    2: BlockDesign(8, 4_500_000, 9.0),
    3: BlockDesign(8, 11_500_000, 5.5),
    4: BlockDesign(8, 2_200_000, 10.0),
    5: BlockDesign(8, 9_000_000, 6.5),
}

# Ratio-8 blocks 0 and 1, ratio-16 pairs at 2 and 4.
MIXED_BLOCKS = {
    0: BlockDesign(8, 9_360_000, 7.0),
    1: BlockDesign(8, 4_500_000, 9.0),
    2: BlockDesign(16, 4_500_000, 7.5),
    4: BlockDesign(16, 2_200_000, 9.0),
}

# Words 60 to 63 so that block 6 (60 to 69, wrapping) is fully written.
WRAP_TAIL = [[0, 12, -40, 96], [-180, 260, -300, 200], [500, -1200, 2400, -3400],
             [5000, -7200, 9800, -11000]]


def coefficient_words(blocks):
    words = [[0, 0, 0, 0] for _ in range(dm.COEF_WORDS)]
    for block, design in blocks.items():
        for phase, taps in enumerate(design_phases(design)):
            for word in range(5):
                words[block * 10 + phase * 5 + word] = taps[4 * word:4 * word + 4]
    return words


# ============================================================================
# Setup writes
# ============================================================================

def frequency_word(hertz):
    return ((hertz * 2 ** 33 + OUTPUT_RATE_HZ) // (2 * OUTPUT_RATE_HZ)) & dm.MASK32


def profile(frequency_hz, gain, ratio=8, block=0, ramp=0, context=0, prime=False,
            reserved=0):
    return dm.Profile(nco_frequency=frequency_word(frequency_hz), gain=gain,
                      ratio16=ratio == 16, coef_block=block, ramp_mode=ramp,
                      context=context, prime=prime, reserved=reserved)


# Unused profile slots get this one, so a wrongly applied boundary shows.
POISON = dm.Profile(nco_frequency=0x5A5A5A5A, gain=0xFFFF, ratio16=True, coef_block=5,
                    ramp_mode=2, context=1, prime=True, reserved=0xEE)


def linear_ramp():
    return [(32768 * p + 127) // 255 for p in range(dm.RAMP_STEPS)]


def fast_ramp():
    return [min(32768, 1024 * p) for p in range(dm.RAMP_STEPS)]


def setup_writes(profiles, coef_words, ramp, units):
    writes = []
    for carrier in range(dm.CARRIERS):
        for index in range(16):
            word = profiles.get((carrier, index), POISON).encode()
            address = dm.PROFILE_SHADOW + (carrier * 16 + index) * 8
            writes.append((address, word & dm.MASK32))
            writes.append((address + 4, word >> 32))
    for number, taps in enumerate(coef_words):
        value = 0
        for k, tap in enumerate(taps):
            value |= (tap & 0xFFFF) << (16 * k)
        writes.append((dm.COEF_WINDOW + number * 8, value & dm.MASK32))
        writes.append((dm.COEF_WINDOW + number * 8 + 4, value >> 32))
    for step, value in enumerate(ramp):
        writes.append((dm.RAMP_WINDOW + step * 4, value))
    writes.append((dm.MULTIFRAME_REGISTER, units))
    return writes


# ============================================================================
# Lane words
# ============================================================================

@dataclass
class Event:
    frame: int
    lane: int
    profiles: tuple = None        # (carrier 2n, carrier 2n+1) on a boundary
    symbol: bool = False
    code: int = None              # default 0xBC at a multiframe start, else 0x3C
    flag: int = 1
    accepted: bool = True         # intended outcome of the boundary
    reserved: int = 0             # bits 23:17 and 14:8


def control_word(code, boundary, symbol, profiles):
    return (code << 24 | int(symbol) << 16 | int(boundary) << 15
            | (profiles[1] & 0xF) << 4 | (profiles[0] & 0xF))


def tone_sample(frame, tones, noise, rng, input_rate=INPUT_RATE_HZ):
    i = q = 0.0
    for hertz, amplitude, phase in tones:
        angle = 2 * math.pi * hertz * frame / input_rate + phase
        i += amplitude * math.cos(angle)
        q += amplitude * math.sin(angle)
    ni = sum(rng.randint(-noise, noise) for _ in range(4)) if noise else 0
    nq = sum(rng.randint(-noise, noise) for _ in range(4)) if noise else 0
    return dm.sat16(round(i) + ni), dm.sat16(round(q) + nq)


def build_lanes(frames, period, events, samples, idle_profiles):
    """samples(carrier, frame) gives (I, Q, flag); idle_profiles(lane, frame) the
    profile fields of a control word that carries no boundary."""
    by_key = {(event.frame, event.lane): event for event in events}
    lanes = [[] for _ in range(dm.LANES)]
    for frame in range(frames):
        for lane in range(dm.LANES):
            event = by_key.get((frame, lane))
            start = frame % period == 0
            code = dm.MARKER_CODE if start else dm.CONTROL_CODE
            if event is None:
                word = control_word(code, False, False, idle_profiles(lane, frame))
                lanes[lane].append((1, word))
            else:
                code = code if event.code is None else event.code
                boundary = event.profiles is not None
                fields = event.profiles if boundary else idle_profiles(lane, frame)
                word = control_word(code, boundary, event.symbol, fields) | event.reserved
                lanes[lane].append((event.flag, word))
            for side in (0, 1):
                i, q, flag = samples(2 * lane + side, frame)
                lanes[lane].append((flag, dm.join_iq(i, q)))
    return lanes


def ratio_schedule(events, initial, frames, profiles):
    """Ratio of each carrier in each frame from the accepted boundaries."""
    ratios = [[initial[c]] * frames for c in range(dm.CARRIERS)]
    for event in sorted(events, key=lambda e: e.frame):
        if event.profiles is None or not event.accepted:
            continue
        for side in (0, 1):
            carrier = 2 * event.lane + side
            ratio = 16 if profiles[(carrier, event.profiles[side])].ratio16 else 8
            for frame in range(event.frame, frames):
                ratios[carrier][frame] = ratio
    return ratios


@dataclass
class Case:
    name: str
    writes: list
    lanes: list
    units: int
    multiframes: int
    expected_lines: int
    events: list = field(default_factory=list)
    expected: list = None
    model: object = None
    flags: list = None


# ============================================================================
# Cases
# ============================================================================

WORKLOAD_CARRIERS = [
    # profile, block, gain, NCO Hz, context, tones (Hz, amplitude, phase)
    (2, 0, 16384, -52_000_000, 0, [(1_440_000, 6000, 0.3), (-6_720_000, 3500, 1.1)]),
    (5, 1, 12288, 38_500_000, 1, [(2_400_000, 6000, 2.0), (-4_800_000, 3500, 0.7)]),
    (8, 2, 20480, -17_280_000, 0, [(-960_000, 6000, 0.1), (3_840_000, 3500, 2.9)]),
    (11, 3, 8192, 74_000_000, 1, [(10_560_000, 6000, 1.7), (-480_000, 3500, 0.4)]),
    (14, 4, 22938, -96_000_000, 0, [(1_920_000, 6000, 0.9), (-1_440_000, 3500, 2.2)]),
    (1, 5, 14746, 12_345_678, 1, [(8_160_000, 6000, 2.6), (-2_880_000, 3500, 1.4)]),
    (4, 0, 9830, -33_300_000, 0, [(480_000, 6000, 0.5), (-8_640_000, 3500, 3.0)]),
    (7, 3, 18022, 88_000_000, 1, [(5_280_000, 6000, 1.2), (-11_040_000, 3500, 0.2)]),
]


def workload_setup(units):
    profiles = {}
    for carrier, (index, block, gain, hertz, context, _) in enumerate(WORKLOAD_CARRIERS):
        profiles[(carrier, index)] = profile(hertz, gain, 8, block, ramp=1, context=context,
                                             prime=False, reserved=0x30 + carrier)
    writes = setup_writes(profiles, coefficient_words(WORKLOAD_BLOCKS), linear_ramp(), units)
    return profiles, writes


def workload_profiles(lane):
    return (WORKLOAD_CARRIERS[2 * lane][0], WORKLOAD_CARRIERS[2 * lane + 1][0])


def case_workload():
    units, multiframes = 1, 4
    period = 64 * units
    _, writes = workload_setup(units)
    rng = random.Random(8)
    pattern = {}
    for frame in range(period):
        for carrier, spec in enumerate(WORKLOAD_CARRIERS):
            pattern[(carrier, frame)] = tone_sample(frame, spec[5], 100, rng)
    events = [Event(m * period, lane, workload_profiles(lane), symbol=True)
              for m in range(multiframes) for lane in range(dm.LANES)]
    lanes = build_lanes(period * multiframes, period, events,
                        lambda c, f: (*pattern[(c, f % period)], 0),
                        lambda lane, f: workload_profiles(lane))
    return Case("workload", writes, lanes, units, multiframes,
                period * multiframes * dm.OUTPUTS_PER_FRAME, events)


def case_symbols():
    units, multiframes = 103, 1
    period = 64 * units
    _, writes = workload_setup(units)
    rng = random.Random(103)
    starts = [0, 1112]
    while starts[-1] + 1096 < period:
        starts.append(starts[-1] + 1096)
    events = []
    for lane in range(dm.LANES):
        # The marker's own symbol-start bit is left clear on lane 0.
        events.append(Event(0, lane, workload_profiles(lane), symbol=lane != 0))
        events.extend(Event(frame, lane, symbol=True) for frame in starts[1:])
    lanes = build_lanes(period, period, events,
                        lambda c, f: (*tone_sample(f, WORKLOAD_CARRIERS[c][5], 100, rng), 0),
                        lambda lane, f: workload_profiles(lane))
    return Case("symbols", writes, lanes, units, multiframes, 2048, events)


# Carrier profiles of the mixed case, by carrier and profile index.
MIXED_PROFILES = {
    (0, 0): profile(-50_000_000, 16384, 8, 0, ramp=1, context=0, prime=True),
    (0, 1): profile(-50_500_000, 13000, 8, 1, ramp=0, context=1, prime=True),
    (0, 2): profile(-50_000_000, 16384, 8, 0, ramp=2, context=0, prime=False),
    (0, 3): profile(-49_000_000, 20000, 8, 0, ramp=1, context=0, prime=True),
    (0, 4): profile(-49_000_000, 9000, 8, 6, ramp=0, context=1, prime=False),
    (1, 0): profile(30_000_000, 19661, 16, 2, ramp=1, context=0, prime=True),
    (1, 1): profile(25_000_000, 16384, 8, 0, ramp=3, context=1, prime=True),
    (1, 2): profile(30_000_000, 19661, 16, 2, ramp=0, context=0, prime=False),
    (1, 3): profile(31_000_000, 16384, 16, 4, ramp=2, context=1, prime=False),
    (1, 4): profile(31_000_000, 16384, 8, 1, ramp=1, context=0, prime=True, reserved=0xFF),
    (2, 0): profile(-10_000_000, 16384, 16, 4, ramp=1, context=0, prime=True),
    (2, 1): profile(-10_000_000, 16384, 16, 4, ramp=0, context=0, prime=False),
    (2, 2): profile(-10_000_000, 16384, 8, 1, ramp=0, context=0, prime=False),
    (2, 3): profile(-12_000_000, 24000, 16, 2, ramp=2, context=1, prime=True),
    (3, 0): profile(60_000_000, 16384, 8, 1, ramp=0, context=0, prime=True),
    (3, 1): profile(60_000_000, 16384, 8, 1, ramp=1, context=0, prime=False),
    (3, 2): profile(58_000_000, 30000, 16, 4, ramp=0, context=1, prime=True),
    (3, 3): profile(58_000_000, 16384, 8, 0, ramp=2, context=0, prime=False),
    (4, 0): profile(0, 16384, 8, 0, ramp=1, context=0, prime=True),
    (4, 1): profile(5_000_000, 16384, 16, 2, ramp=0, context=1, prime=True),
    (4, 2): profile(0, 16384, 8, 0, ramp=0, context=0, prime=False),
    (4, 3): profile(-2_000_000, 21000, 8, 1, ramp=2, context=0, prime=True),
    (5, 0): profile(100_000_000, 12000, 16, 4, ramp=1, context=1, prime=True),
    (5, 1): profile(100_000_000, 12000, 16, 2, ramp=0, context=1, prime=False),
    (5, 2): profile(98_000_000, 16384, 8, 1, ramp=0, context=0, prime=True),
    (5, 3): profile(98_000_000, 16384, 16, 4, ramp=2, context=1, prime=False),
    (6, 0): profile(20_000_000, 16384, 16, 2, ramp=1, context=0, prime=True),
    (6, 1): profile(20_000_000, 32768, 8, 0, ramp=0, context=0, prime=True),
    (6, 2): profile(20_000_000, 32768, 8, 0, ramp=2, context=0, prime=False),
    (6, 3): profile(20_000_000, 65535, 16, 4, ramp=1, context=1, prime=True),
    (7, 0): profile(20_000_000, 16384, 8, 0, ramp=1, context=0, prime=True),
    (7, 1): profile(20_000_000, 63897, 8, 1, ramp=0, context=1, prime=True),
    (7, 2): profile(20_000_000, 63897, 8, 1, ramp=2, context=1, prime=False),
    (7, 3): profile(20_000_000, 40000, 8, 0, ramp=1, context=0, prime=False),
}

MIXED_EVENTS = [
    Event(0, 0, (0, 0), True), Event(24, 0, (1, 1)), Event(36, 0, symbol=True),
    Event(64, 0, (2, 2), True), Event(96, 0, (3, 3)), Event(100, 0, symbol=True),
    Event(128, 0, (3, 3)), Event(160, 0, (4, 4), True), Event(200, 0, (2, 0)),
    Event(248, 0, symbol=True),
    Event(0, 1, (0, 0)), Event(16, 1, (1, 1)), Event(40, 1, (2, 1), True),
    Event(88, 1, (3, 2)), Event(150, 1, (1, 3)), Event(220, 1, (3, 1), True),
    Event(0, 2, (0, 0)), Event(24, 2, (1, 1)), Event(32, 2, (2, 2)),
    Event(64, 2, (2, 3)), Event(120, 2, (3, 1), True), Event(180, 2, (0, 0)),
    Event(0, 3, (0, 0)), Event(48, 3, (1, 1)), Event(80, 3, (2, 2)),
    Event(140, 3, (3, 3), True), Event(210, 3, (1, 1)),
]

MIXED_INITIAL_RATIOS = [8, 16, 16, 8, 8, 16, 16, 8]

MIXED_TONES = {
    0: [(2_000_000, 9000, 0.0), (-5_500_000, 4000, 1.0)],
    1: [(1_500_000, 9000, 0.5)],
    2: [(-2_500_000, 8000, 1.5), (700_000, 3000, 0.2)],
    3: [(3_300_000, 9000, 2.5)],
    4: [(0, 7000, 0.8), (4_100_000, 3000, 0.0)],
    5: [(-1_200_000, 9000, 2.0)],
    6: [(1_500_000, 32767, 0.0)],
    7: "square",
}


def square(frame, period):
    return 32767 if (frame // (period // 2)) % 2 == 0 else -32768


def mixed_like(name, units, frames, events, profile_table, initial, tones, seed,
               ramp, coef_words):
    writes = setup_writes(profile_table, coef_words, ramp, units)
    ratios = ratio_schedule(events, initial, frames, profile_table)
    rng = random.Random(seed)
    garbage = random.Random(seed + 1)

    def samples(carrier, frame):
        if ratios[carrier][frame] == 16 and frame % 2:
            return garbage.randint(-32768, 32767), garbage.randint(-32768, 32767), 0
        if tones[carrier] == "square":
            return square(frame, 12), square(frame + 3, 20), 0
        return (*tone_sample(frame, tones[carrier], 150, rng), 0)

    def idle(lane, frame):
        return garbage.randrange(16), garbage.randrange(16)

    lanes = build_lanes(frames, 64 * units, events, samples, idle)
    return Case(name, writes, lanes, units, frames // (64 * units),
                frames * dm.OUTPUTS_PER_FRAME, events)


def mixed_coefficient_words():
    words = coefficient_words(MIXED_BLOCKS)
    words[60:64] = WRAP_TAIL
    return words


def case_mixed():
    return mixed_like("mixed", 1, 256, MIXED_EVENTS, MIXED_PROFILES, MIXED_INITIAL_RATIOS,
                      MIXED_TONES, 16, fast_ramp(), mixed_coefficient_words())


def reprime_profiles():
    table = {}
    initial = MIXED_INITIAL_RATIOS
    changed = {0: 16, 1: 8, 3: 16, 6: 8}
    for carrier in range(dm.CARRIERS):
        ratio_a = initial[carrier]
        block_a = 0 if ratio_a == 8 else 2
        ratio_b = changed.get(carrier, ratio_a)
        block_b = (1 if block_a == 0 else 0) if ratio_b == 8 else (4 if block_a == 2 else 2)
        hertz = (carrier - 3.5) * 25_000_000
        gain = 12000 + 1500 * carrier
        table[(carrier, 1)] = profile(int(hertz), gain, ratio_a, block_a, ramp=1,
                                      context=0, prime=True)
        table[(carrier, 9)] = profile(int(hertz) + 1_000_000, gain + 2000, ratio_b, block_b,
                                      ramp=0, context=1, prime=True)
        table[(carrier, 12)] = profile(int(hertz) - 500_000, gain, ratio_a, block_a,
                                       ramp=0, context=0, prime=carrier % 2 == 1)
        table[(carrier, 13)] = profile(int(hertz) + 1_000_000, gain + 2000, ratio_b, block_b,
                                       ramp=2, context=1, prime=False)
    return table


def case_reprime():
    events = []
    for lane in range(dm.LANES):
        events += [Event(0, lane, (1, 1), True), Event(40, lane, (9, 9)),
                   Event(64, lane, (12, 12), True), Event(104, lane, (13, 13))]
    tones = {c: [(600_000 * (c + 1) * (-1) ** c, 9000, 0.4 * c),
                 (-1_000_000 - 250_000 * c, 3000, 0.0)] for c in range(dm.CARRIERS)}
    return mixed_like("reprime", 1, 128, events, reprime_profiles(), MIXED_INITIAL_RATIOS,
                      tones, 40, fast_ramp(), mixed_coefficient_words())


def errors_profiles():
    table = {}
    for carrier in range(dm.CARRIERS):
        ratio = MIXED_INITIAL_RATIOS[carrier]
        block = 0 if ratio == 8 else 2
        hertz = (carrier - 3.5) * 26_000_000
        table[(carrier, 0)] = profile(int(hertz), 16384, ratio, block, ramp=1, prime=True)
        table[(carrier, 3)] = profile(int(hertz) + 700_000, 14000, ratio,
                                      1 if ratio == 8 else 4, ramp=0, context=1, prime=True)
        table[(carrier, 6)] = profile(int(hertz) - 700_000, 18000, ratio, block, ramp=0,
                                      context=0, prime=False)
    return table


ERROR_EVENTS = [
    # lane 0: odd frame, spacing 4 and 6, exact spacing 8, marks
    Event(0, 0, (0, 0), True), Event(9, 0, (15, 15), accepted=False),
    Event(12, 0, (3, 3)), Event(16, 0, (15, 15), accepted=False),
    Event(18, 0, (14, 14), accepted=False), Event(20, 0, (6, 6)),
    Event(33, 0, symbol=True), Event(40, 0, (15, 15), True, code=0x5C, accepted=False),
    Event(50, 0, symbol=True), Event(56, 0, (15, 15), True, flag=0, accepted=False),
    Event(80, 0, (0, 0)),
    # lane 1: bad code, wrong flag, odd frame
    Event(0, 1, (0, 0)), Event(30, 1, (15, 15), code=0x00, accepted=False),
    Event(40, 1, (15, 15), flag=0, accepted=False), Event(44, 1, (3, 3)),
    Event(47, 1, (15, 15), accepted=False), Event(52, 1, (6, 6)),
    # lane 2: reserved bits set, spacing after a boundary on a marker
    Event(0, 2, (0, 0)), Event(26, 2, reserved=0x00FE7F00),
    Event(30, 2, (6, 6), reserved=0x00FE7F00), Event(64, 2, (3, 3)),
    Event(70, 2, (15, 15), accepted=False), Event(72, 2, (6, 6)),
    # lane 3: spacing 2, and a marker boundary 6 frames after the last one
    Event(0, 3, (0, 0)), Event(2, 3, (15, 15), accepted=False), Event(8, 3, (3, 3)),
    Event(58, 3, (6, 6)), Event(64, 3, (15, 15), accepted=False), Event(66, 3, (0, 0)),
]

# (carrier, frame) sample positions sent with lane_ctrl high
ERROR_FLAGGED_SAMPLES = {(3, 5), (2, 6), (5, 11), (0, 100)}


def case_errors():
    tones = {c: [(500_000 * (c + 1), 9000, 0.3 * c), (-2_000_000, 2500, 1.0)]
             for c in range(dm.CARRIERS)}
    case = mixed_like("errors", 1, 128, ERROR_EVENTS, errors_profiles(),
                      MIXED_INITIAL_RATIOS, tones, 77, fast_ramp(), mixed_coefficient_words())
    for carrier, frame in ERROR_FLAGGED_SAMPLES:
        lane, side = divmod(carrier, 2)
        position = 3 * frame + 1 + side
        case.lanes[lane][position] = (1, case.lanes[lane][position][1])
    return case

# Release 1.2 saturation flags. Both carriers of a lane carry one tone at
# NCO frequency 0, so an antenna's output is about twice the tone. A loud
# tone clips in every output sample, a quiet one never, and the sweep tone
# clips in four stretches of about 23 outputs per period, near the axes. A
# DC level held long enough to fill the filters gives I = 32767 and
# Q = -32768 exactly, which is not a clip.
SATURATION_TONE_FRAMES = 32
SATURATION_LOUD = 32767
SATURATION_QUIET = 5000
SATURATION_SWEEP = 17000
SATURATION_EXACT = ((16384, -16384), (16385, -16385))
SATURATION_EXACT_RAMP = 8
SATURATION_LEAD_IN = range(0, 4)
SATURATION_EXACT_FRAMES = range(12, 60)
SATURATION_TURNS = [range(64 + 20 * lane, 68 + 20 * lane) for lane in range(dm.LANES)]
SATURATION_SWEEP_FRAMES = range(144, 304)


def exact_weight(frame):
    edge = min(frame - SATURATION_EXACT_FRAMES.start, SATURATION_EXACT_FRAMES.stop - 1 - frame)
    if edge >= SATURATION_EXACT_RAMP:
        return 1.0
    return (1 - math.cos(math.pi * (edge + 1) / (SATURATION_EXACT_RAMP + 1))) / 2


def saturation_sample(carrier, frame):
    lane = carrier // 2
    if frame in SATURATION_EXACT_FRAMES:
        weight = exact_weight(frame)
        i, q = SATURATION_EXACT[carrier % 2]
        return round(i * weight), round(q * weight), 0
    if frame in SATURATION_LEAD_IN or frame in SATURATION_TURNS[lane]:
        amplitude = SATURATION_LOUD
    elif frame in SATURATION_SWEEP_FRAMES:
        amplitude = SATURATION_SWEEP
    else:
        amplitude = SATURATION_QUIET
    angle = 2 * math.pi * (frame % SATURATION_TONE_FRAMES) / SATURATION_TONE_FRAMES
    return (dm.sat16(round(amplitude * math.cos(angle))),
            dm.sat16(round(amplitude * math.sin(angle))), 0)


def case_saturation():
    units, multiframes = 1, 5
    period = 64 * units
    profiles = {(c, 0): profile(0, 16384, 8, 2, ramp=0, context=0, prime=True)
                for c in range(dm.CARRIERS)}
    writes = setup_writes(profiles, coefficient_words(WORKLOAD_BLOCKS),
                          [32768] * dm.RAMP_STEPS, units)
    events = [Event(0, lane, (0, 0), symbol=True) for lane in range(dm.LANES)]
    lanes = build_lanes(period * multiframes, period, events, saturation_sample,
                        lambda lane, f: (0, 0))
    return Case("saturation", writes, lanes, units, multiframes,
                period * multiframes * dm.OUTPUTS_PER_FRAME, events)


BUILDERS = {
    "workload": case_workload,
    "mixed": case_mixed,
    "reprime": case_reprime,
    "errors": case_errors,
    "symbols": case_symbols,
    "saturation": case_saturation,
}

# The bench reads ERROR while the block runs on through the looped lane
# files, and the symbols run follows a whole multiframe, so the flags cover
# one pass through the lane files and 256 outputs more.
SATURATION_EXTRA_OUTPUTS = 256


# ============================================================================
# Expected outputs and files
# ============================================================================

def build_case(name):
    case = BUILDERS[name]()
    model = dm.DucModel(case.writes)
    frames = case.expected_lines // dm.OUTPUTS_PER_FRAME
    case.expected = model.run(case.lanes, frames)
    case.model = model
    accepted = {(e.frame, e.lane, e.profiles) for e in case.events
                if e.profiles is not None and e.accepted and e.frame < frames}
    if set(model.boundaries) != accepted:
        raise AssertionError(f"{name}: accepted boundaries differ from the plan")

    longer = dm.DucModel(case.writes)
    file_frames = len(case.lanes[0]) // 3
    extra_frames = SATURATION_EXTRA_OUTPUTS // dm.OUTPUTS_PER_FRAME
    outputs = longer.run(case.lanes, file_frames + extra_frames)
    if outputs[:len(case.expected)] != case.expected:
        raise AssertionError(f"{name}: a longer run changes the expected outputs")
    case.flags = longer.saturation_flags
    return case


def case_files(case):
    words = len(case.lanes[0])
    params = [words, len(case.expected), case.units, len(case.writes), case.multiframes, 0]
    files = {"params.hex": [f"{value:08x}" for value in params],
             "setup.hex": [f"{address:04x}{data:08x}" for address, data in case.writes],
             "expected.hex": [dm.format_output(mark, data) for mark, data in case.expected],
             "saturation.hex": [dm.format_flags(flags) for flags in case.flags]}
    for lane in range(dm.LANES):
        files[f"lane{lane}.hex"] = [f"{flag:01x}{word:08x}" for flag, word in case.lanes[lane]]
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}


def write_case(case, root):
    folder = Path(root) / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in case_files(case).items():
        (folder / name).write_text(text)
    return folder


def saturated_outputs(case):
    compared = case.flags[:len(case.expected)]
    return [sum(flags >> antenna & 1 for flags in compared) for antenna in range(dm.LANES)]


def report(case):
    errors = {}
    for frame, lane, kind in case.model.errors:
        errors.setdefault(kind, set()).add(lane)
    marks = [k for k, (mark, _) in enumerate(case.expected) if mark]
    lines = [f"{case.name}: {len(case.expected)} outputs, marks at {marks[:12]}"
             f"{' ...' if len(marks) > 12 else ''}",
             f"  saturations {case.model.saturations()}",
             f"  saturated outputs by antenna {saturated_outputs(case)}",
             f"  error lanes {dict((k, sorted(v)) for k, v in sorted(errors.items()))}"]
    return "\n".join(lines)


def block_report():
    lines = []
    for title, blocks in (("workload and symbols", WORKLOAD_BLOCKS),
                          ("mixed, reprime and errors", MIXED_BLOCKS)):
        for block, design in blocks.items():
            ripple, rejection = block_figures(design, design_phases(design))
            lines.append(f"{title:26s} block {block}  ratio {design.ratio:2d}  "
                         f"passband {design.passband_hz / 1e6:5.2f} MHz  beta {design.beta:4.1f}  "
                         f"ripple {ripple:.4f} dB  rejection {rejection:.1f} dB")
    return "\n".join(lines)


def main(argv):
    parser = argparse.ArgumentParser(description="Write the test vector cases.")
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    parser.add_argument("--out", default=str(CASE_ROOT))
    parser.add_argument("--report", action="store_true",
                        help="print block figures, saturations and errors")
    args = parser.parse_args(argv)
    for name in args.cases:
        case = build_case(name)
        folder = write_case(case, args.out)
        print(f"wrote {folder}")
        if args.report:
            print(report(case))
    if args.report:
        print(block_report())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
