#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py  -  self-tests of the reference model and vectors
# ----------------------------------------------------------------------------

import argparse
import math
import random
import subprocess
import sys
import traceback
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))
import duc_model as dm  # noqa: E402
import gen_cases as gc  # noqa: E402

CASE_ROOT = REPOSITORY / "tests" / "cases"
CASE_BYTES_LIMIT = 2 * 1024 * 1024

CHECKS = []
PERTURBED = set()


def check(function):
    CHECKS.append(function)
    return function


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


# ============================================================================
# Stimulus builders
# ============================================================================

def spec_profile(frequency=0, gain=0, ratio16=0, block=0, ramp=0, context=0, prime=0,
                 reserved=0):
    """Profile word packed from the field table, independent of the model."""
    return (frequency | gain << 32 | ratio16 << 48 | block << 49 | ramp << 52
            | context << 54 | prime << 55 | reserved << 56)


def spec_writes(profiles, coef_words, ramp, units=1):
    writes = []
    for (carrier, index), word in profiles.items():
        address = 0x1000 | (carrier * 16 + index) << 3
        writes += [(address, word & 0xFFFFFFFF), (address | 4, word >> 32)]
    for number, taps in enumerate(coef_words):
        value = sum((tap & 0xFFFF) << (16 * k) for k, tap in enumerate(taps))
        writes += [(0x2000 | number << 3, value & 0xFFFFFFFF),
                   (0x2000 | number << 3 | 4, value >> 32)]
    writes += [(0x3000 | step << 2, value) for step, value in enumerate(ramp)]
    writes.append((0x0010, units))
    return writes


def default_profiles(gain=0):
    return {(c, k): spec_profile(gain=gain) for c in range(8) for k in range(16)}


def design_words(blocks):
    return gc.coefficient_words(blocks)


def spec_control(code, boundary=0, symbol=0, p0=0, p1=0):
    return code << 24 | symbol << 16 | boundary << 15 | p1 << 4 | p0


def spec_lanes(frames, controls, samples, period=64):
    lanes = [[] for _ in range(4)]
    for frame in range(frames):
        for lane in range(4):
            default = (1, spec_control(0xBC if frame % period == 0 else 0x3C))
            lanes[lane].append(controls.get((frame, lane), default))
            for side in (0, 1):
                lanes[lane].append(samples(2 * lane + side, frame))
    return lanes


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def antenna(outputs, number):
    values = np.array([(data >> (32 * number)) & 0xFFFFFFFF for _, data in outputs],
                      dtype=np.int64)
    i = values >> 16
    q = values & 0xFFFF
    return np.where(i >= 32768, i - 65536, i), np.where(q >= 32768, q - 65536, q)


def sat16(values):
    return np.clip(values, -32768, 32767)


# ============================================================================
# Halfbands
# ============================================================================

SPEC_HB1 = [-101, 392, -1084, 2541, -5844, 20480, 20480, -5844, 2541, -1084, 392, -101]
SPEC_HB2 = [1120, -4493, 19757, 19757, -4493, 1120]


@check
def hb_taps():
    for name, taps, spec in (("halfband 1", dm.HB1_TAPS, SPEC_HB1),
                             ("halfband 2", dm.HB2_TAPS, SPEC_HB2)):
        expect(list(taps) == spec, f"{name} taps {list(taps)} differ from the table")
        expect(sum(taps) == 32768, f"{name} taps sum to {sum(taps)}")
        expect(list(taps) == list(reversed(taps)), f"{name} taps not symmetric")


def interpolator_response(taps, frequencies, rate):
    length = len(taps)
    impulse = np.zeros(2 * length + 1)
    impulse[length] = 1.0
    impulse[1:2 * length:2] += np.array(taps) / 32768
    n = np.arange(len(impulse))
    value = np.abs(np.exp(-2j * np.pi * np.outer(frequencies, n) / rate) @ impulse)
    return 20 * np.log10(value / impulse.sum())


@check
def hb_response():
    # The image band of halfband 1 is taken as 51.44 to 71.44 MHz (its
    # input rate plus and minus 10 MHz); the stated 62 dB holds there.
    passband = np.linspace(0, 10, 501)
    ripple = np.ptp(interpolator_response(dm.HB1_TAPS, passband, 122.88))
    image = -interpolator_response(dm.HB1_TAPS, np.linspace(51.44, 71.44, 2001), 122.88).max()
    expect(ripple <= 0.007, f"halfband 1 ripple {ripple:.4f} dB")
    expect(image >= 62, f"halfband 1 image rejection {image:.1f} dB")
    droop = -interpolator_response(dm.HB2_TAPS, passband, 245.76).min()
    image = -interpolator_response(dm.HB2_TAPS, np.linspace(112.88, 132.88, 2001), 245.76).max()
    expect(droop <= 0.05, f"halfband 2 droop {droop:.4f} dB")
    expect(image >= 45, f"halfband 2 image rejection {image:.1f} dB")


def reference_halfband(samples, taps):
    samples = np.asarray(samples, dtype=np.int64)
    length = len(taps)
    padded = np.concatenate([np.zeros((length, 2), dtype=np.int64), samples])
    held = padded[length - length // 2:len(padded) - length // 2]
    total = np.stack([np.convolve(padded[:, part], taps)[length:length + len(samples)]
                      for part in (0, 1)], axis=1)
    interpolated = sat16((total + (1 << 14)) >> 15)
    out = np.empty((2 * len(samples), 2), dtype=np.int64)
    out[0::2] = held
    out[1::2] = interpolated
    return out


@check
def hb_exact():
    rng = random.Random(7)
    samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(300)]
    samples += [(32767, -32768)] * 20 + [(-32768, 32767)] * 20
    for taps_name, spec in (("HB1_TAPS", SPEC_HB1), ("HB2_TAPS", SPEC_HB2)):
        unit = dm.Halfband(getattr(dm, taps_name))
        got = []
        for sample in samples:
            held, interpolated = unit.push(sample)
            got += [held, interpolated]
        want = reference_halfband(samples, spec)
        bad = np.nonzero(np.any(np.array(got) != want, axis=1))[0]
        expect(len(bad) == 0, f"{taps_name} output {bad[:1]} differs ({len(bad)} in all)")


# ============================================================================
# Gain and ramp
# ============================================================================

@check
def gain_ramp():
    cases = [((16384, 32768), 16384), ((65535, 32768), 65535), ((65535, 65535), 131068),
             ((1, 16384), 1), ((1, 16383), 0), ((3, 16384), 2), ((12345, 0), 0)]
    for (gain, ramp), want in cases:
        got = dm.ramp_gain(gain, ramp)
        expect(got == want, f"ramp_gain{(gain, ramp)} = {got}, not {want}")
    cases = [((7, 16384), 7), ((32767, 65535), 32767), ((-32768, 65535), -32768),
             ((-1, 8192), 0), ((1, 8192), 1), ((-3, 8192), -1), ((3, 8192), 2),
             ((-32768, 16384), -32768), ((20000, 24576), 30000), ((-20000, 24576), -30000)]
    for (x, factor), want in cases:
        got = dm.scale_sample(x, factor)
        expect(got == want, f"scale_sample{(x, factor)} = {got}, not {want}")

    memories = dm.Memories()
    for step in range(256):
        memories.write(0x3000 + 4 * step, 0xABCD0000 | (step * 3))
    carrier = dm.Carrier(0, memories)
    sequence = [carrier.ramp_factor(0) for _ in range(3)]
    sequence += [carrier.ramp_factor(1)] + [carrier.ramp_factor(0) for _ in range(259)]
    sequence += [carrier.ramp_factor(2)] + [carrier.ramp_factor(3) for _ in range(3)]
    positions = [0, 0, 0] + list(range(256)) + [255] * 4 + [255, 254, 253, 252]
    expect(sequence == [3 * p for p in positions], "ramp positions do not follow the modes")
    carrier.release()
    expect(carrier.ramp_factor(0) == 0 and carrier.ramp_position == 0,
           "release does not clear the ramp")


# ============================================================================
# NCO and CORDIC
# ============================================================================

SPEC_ANGLES = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def reference_cordic(i, q, phase):
    i, q, phase = (np.asarray(v, dtype=np.int64) for v in (i, q, phase))
    t = (phase >> 14) & 0x3FFFF
    turns = (t + (1 << 15)) >> 16
    z = t - turns * (1 << 16)
    quadrant = turns % 4
    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [i, -q, -i], q) * 4
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [q, i, -q], -i) * 4
    for step, angle in enumerate(SPEC_ANGLES):
        d = np.where(z >= 0, 1, -1)
        x, y, z = x - d * (y >> step), y + d * (x >> step), z - d * angle
    return x, y


def cordic_inputs(count):
    rng = random.Random(11)
    inputs = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767),
               rng.getrandbits(32)) for _ in range(count)]
    edges = [0, 1 << 30, 1 << 31, 3 << 30, (1 << 32) - 1, (1 << 32) - (1 << 29),
             (1 << 29), (3 << 29) - 1, (3 << 29), (7 << 29) - 1, 7 << 29]
    for phase in edges:
        for i, q in ((32767, 0), (-32768, -32768), (32767, -32768), (1000, -2000)):
            inputs.append((i, q, phase))
    return inputs


@check
def cordic_exact():
    inputs = cordic_inputs(4000)
    want_x, want_y = reference_cordic(*zip(*inputs))
    for k, (i, q, phase) in enumerate(inputs):
        got = dm.cordic_rotate(i, q, phase)
        expect(got == (want_x[k], want_y[k]),
               f"rotation of {(i, q)} by 0x{phase:08x}: {got}, not {(want_x[k], want_y[k])}")


@check
def cordic_accuracy():
    worst = 0.0
    for i, q, phase in cordic_inputs(4000):
        x16, y16 = dm.cordic_rotate(i, q, phase)
        angle = 2 * math.pi * phase / 2 ** 32
        want_i = i * math.cos(angle) - q * math.sin(angle)
        want_q = i * math.sin(angle) + q * math.cos(angle)
        got_i, got_q = dm.combine(x16, 0), dm.combine(y16, 0)
        if abs(want_i) < 32767 and abs(want_q) < 32767:
            worst = max(worst, abs(got_i - want_i), abs(got_q - want_q))
    expect(worst <= 4.0, f"rotation error up to {worst:.2f} LSB")


def tone_run(frames, carriers, blocks, extra_profiles=None):
    """carriers: {carrier: (ratio16, block, gain, frequency, tone Hz)}."""
    profiles = default_profiles()
    for carrier, (ratio16, block, gain, frequency, _) in carriers.items():
        profiles[(carrier, 0)] = spec_profile(frequency, gain, ratio16, block, ramp=1)
    profiles.update(extra_profiles or {})
    writes = spec_writes(profiles, design_words(blocks), [32768] * 256)

    def samples(carrier, frame):
        if carrier not in carriers:
            return (0, 0)
        ratio16, _, _, _, hertz = carriers[carrier]
        angle = 2 * math.pi * hertz * frame / 30.72e6
        return (0, pack(round(12000 * math.cos(angle)), round(12000 * math.sin(angle))))

    controls = {(0, lane): (1, spec_control(0xBC, 1, 1)) for lane in range(4)}
    lanes = spec_lanes(frames, controls, samples)
    model = dm.DucModel(writes)
    return model, model.run(lanes, frames, trace=True)


@check
def chain_tone():
    blocks = {0: gc.MIXED_BLOCKS[0], 2: gc.MIXED_BLOCKS[2]}
    carriers = {0: (0, 0, 16384, gc.frequency_word(30_000_000), 3_840_000),
                1: (1, 2, 16384, gc.frequency_word(-20_160_000), 1_920_000)}
    model, outputs = tone_run(192, carriers, blocks)
    i, q = antenna(outputs[-1024:], 0)
    spectrum = np.abs(np.fft.fft(i + 1j * q)) / 1024
    bins = np.fft.fftfreq(1024, 1 / 245.76)
    peaks = sorted(np.argsort(spectrum)[-2:])
    want = sorted(np.argmin(np.abs(bins - f)) for f in (33.84, -18.24))
    expect(list(peaks) == want, f"tones at {bins[peaks]} MHz, not 33.84 and -18.24 MHz")
    level = spectrum[peaks].min()
    rest = np.delete(spectrum, peaks).max()
    expect(20 * np.log10(level / rest) >= 40,
           f"largest spur {20 * np.log10(rest / level):.1f} dBc")
    expect(abs(level - 12000) < 200, f"tone level {level:.0f}, not 12000")


@check
def chain_dc():
    blocks = {0: gc.MIXED_BLOCKS[0], 2: gc.MIXED_BLOCKS[2]}
    for carrier, ratio16, block in ((0, 0, 0), (1, 1, 2)):
        profiles = default_profiles()
        profiles[(carrier, 0)] = spec_profile(0, 16384, ratio16, block, ramp=1)
        writes = spec_writes(profiles, design_words(blocks), [32768] * 256)
        lanes = spec_lanes(80, {(0, lane): (1, spec_control(0xBC, 1)) for lane in range(4)},
                           lambda c, f: (0, pack(10000, -5000) if c == carrier else 0))
        i, q = antenna(dm.DucModel(writes).run(lanes, 80), 0)
        error = max(np.abs(i[-256:] - 10000).max(), np.abs(q[-256:] + 5000).max())
        expect(error <= 2, f"carrier {carrier} DC error {error} LSB")


@check
def nco_switch():
    first, second = 0x01234567, 0x89ABCDEF
    profiles = default_profiles()
    profiles[(0, 1)] = spec_profile(first, 16384, ramp=1)
    profiles[(0, 2)] = spec_profile(second, 16384)
    writes = spec_writes(profiles, design_words({0: gc.MIXED_BLOCKS[0]}), [32768] * 256)
    controls = {(0, 0): (1, spec_control(0xBC, 1, 1, 1)),
                (16, 0): (1, spec_control(0x3C, 1, 0, 2))}
    lanes = spec_lanes(40, controls, lambda c, f: (0, pack(1000, 0)))
    model = dm.DucModel(writes)
    for run in range(2):
        model.run(lanes, 40, trace=True)
        phases = model.carriers[0].trace["phase"]
        want = [(k * first) & dm.MASK32 if k <= 128 else
                (128 * first + (k - 128) * second) & dm.MASK32 for k in range(320)]
        bad = [k for k in range(320) if phases[k] != want[k]]
        expect(not bad, f"run {run}: NCO phase of output {bad[:1]} differs")


# ============================================================================
# Control words, engine and marks
# ============================================================================

@check
def control_rules():
    controls = {
        (0, 0): (1, spec_control(0xBC, 1, 0, 1, 1)),
        (6, 0): (1, spec_control(0x3C, 1, 0, 2, 2)),      # 6 after: ignored
        (8, 0): (1, spec_control(0x3C, 1, 0, 3, 3)),      # 8 after: accepted
        (13, 0): (1, spec_control(0x3C, 1, 0, 4, 4)),     # odd: ignored
        (20, 0): (0, spec_control(0x3C, 1, 0, 5, 5)),     # flag low: idle
        (22, 0): (1, spec_control(0x7C, 1, 0, 6, 6)),     # bad code: idle
        (24, 0): (1, spec_control(0x3C, 1, 0, 7, 7)),
        (64, 0): (1, spec_control(0xBC, 1, 0, 8, 8)),
        (2, 1): (1, spec_control(0x3C, 1, 0, 9, 9)),      # 2 after release
        (10, 1): (1, spec_control(0x3C, 1, 0, 10, 10)),
        (11, 1): (1, spec_control(0x3C, 0, 1)),           # odd symbol start
        (60, 1): (1, spec_control(0x3C, 1, 0, 11, 11)),
        (64, 1): (1, spec_control(0xBC, 1, 0, 12, 12)),   # 4 after: ignored
        (68, 1): (1, spec_control(0x3C, 1, 0, 13, 13)),
        (64, 2): (0, spec_control(0xBC)),                 # no marker
        (40, 3): (1, spec_control(0x3C, 1, 0, 3, 14)),
    }
    profiles = {(c, k): spec_profile(gain=100 * k + c) for c in range(8) for k in range(16)}
    writes = spec_writes(profiles, design_words({0: gc.MIXED_BLOCKS[0]}), [0] * 256)
    flagged = {(5, 12), (3, 6)}
    lanes = spec_lanes(72, controls,
                       lambda c, f: ((c, f) in flagged, pack(c, f)))
    model = dm.DucModel(writes)
    model.run(lanes, 72)
    want = [(0, 0, (1, 1)), (8, 0, (3, 3)), (24, 0, (7, 7)), (64, 0, (8, 8)),
            (2, 1, (9, 9)), (10, 1, (10, 10)), (60, 1, (11, 11)), (68, 1, (13, 13)),
            (40, 3, (3, 14))]
    expect(sorted(model.boundaries) == sorted(want),
           f"accepted boundaries {sorted(model.boundaries)}")
    want_errors = {(6, 0, "CONTROL"), (13, 0, "CONTROL"), (20, 0, "CONTROL"),
                   (22, 0, "CONTROL"), (11, 1, "CONTROL"), (64, 1, "CONTROL"),
                   (64, 2, "MARKER_MISSING"), (64, 2, "CONTROL"),
                   (12, 2, "CONTROL"), (6, 1, "CONTROL")}
    expect(set(model.errors) == want_errors,
           f"errors {sorted(set(model.errors) ^ want_errors)} differ")
    gains = [model.carriers[c].profile.gain for c in range(8)]
    expect(gains == [800, 801, 1302, 1303, 0, 0, 306, 1407], f"applied gains {gains}")


def engine_scenario():
    """Carrier 0 and 1 through context switches, primes and ratio changes."""
    plan = {
        # frame: {carrier: (ratio16, block, context, prime)}
        0: {0: (0, 0, 0, 1), 1: (1, 2, 0, 1)},
        10: {0: (0, 1, 1, 1), 1: (0, 0, 1, 1)},
        20: {0: (0, 0, 0, 0), 1: (1, 2, 0, 0)},
        30: {0: (0, 0, 0, 1), 1: (1, 4, 1, 0)},
        46: {0: (0, 1, 1, 0), 1: (1, 4, 1, 1)},
        54: {0: (1, 2, 1, 0), 1: (0, 1, 0, 0)},
    }
    profiles = default_profiles()
    controls = {}
    for number, (frame, settings) in enumerate(plan.items()):
        for carrier, (ratio16, block, context, prime) in settings.items():
            profiles[(carrier, number)] = spec_profile(0, 16384, ratio16, block, 1, context, prime)
        controls[(frame, 0)] = (1, spec_control(0xBC if frame == 0 else 0x3C, 1, 0,
                                                number, number))
    rng = random.Random(5)
    table = {(c, f): (rng.randint(-30000, 30000), rng.randint(-30000, 30000))
             for c in range(8) for f in range(72)}
    return plan, profiles, controls, table


def reference_engine(plan, table, words, carrier, frames):
    def taps(block, phase):
        result = []
        for w in range(5):
            result += words[(block * 10 + phase * 5 + w) % 64]
        return result

    history = {0: [], 1: []}
    outputs = []
    setting = None
    for frame in range(frames):
        if frame in plan and carrier in plan[frame]:
            setting = plan[frame][carrier]
            ratio16, block, context, prime = setting
            if prime:
                history[context] = []
        ratio16, block, context, _ = setting
        if ratio16 and frame % 2:
            phases = (2, 3)
        else:
            phases = (0, 1)
            history[context].insert(0, table[(carrier, frame)])
        recent = history[context][:20]
        for phase in phases:
            h = taps(block, phase)
            value = []
            for part in (0, 1):
                total = sum(h[k] * recent[k][part] for k in range(len(recent)))
                value.append(max(-32768, min(32767, (total + (1 << 14)) >> 15)))
            outputs.append(tuple(value))
    return outputs


@check
def engine_exact():
    plan, profiles, controls, table = engine_scenario()
    words = design_words(gc.MIXED_BLOCKS)
    writes = spec_writes(profiles, words, [32768] * 256)
    lanes = spec_lanes(72, controls, lambda c, f: (0, pack(*table[(c, f)])))
    model = dm.DucModel(writes)
    model.run(lanes, 72, trace=True)
    for carrier in (0, 1):
        trace = model.carriers[carrier].trace
        for frame, scaled in trace["gain"]:
            expect(scaled == table[(carrier, frame)], f"gain stage changed frame {frame}")
        got = [value for _, _, value in trace["channel"]]
        want = reference_engine(plan, table, words, carrier, 72)
        bad = [k for k in range(len(want)) if got[k] != want[k]]
        expect(len(got) == len(want) and not bad,
               f"carrier {carrier} channel output {bad[:1]} differs ({len(bad)} in all)")


@check
def marks():
    controls = {(0, 0): (1, spec_control(0xBC, 1, 0)),       # marker forces the start
                (6, 0): (1, spec_control(0x3C, 0, 1)),
                (9, 0): (1, spec_control(0x3C, 0, 1)),       # odd: ignored
                (12, 0): (0, spec_control(0x3C, 0, 1)),      # flag low: idle
                (14, 0): (1, spec_control(0x3C, 1, 1, 1)),
                (30, 1): (1, spec_control(0x3C, 0, 1)),      # carrier 2, no mark
                (64, 0): (1, spec_control(0xBC))}
    profiles = default_profiles(gain=16384)
    profiles[(0, 1)] = spec_profile(0, 16384, 0, 0, 1, 1, 1)
    writes = spec_writes(profiles, design_words({0: gc.MIXED_BLOCKS[0]}), [32768] * 256)
    lanes = spec_lanes(70, controls, lambda c, f: (0, pack(100, 100)))
    outputs = dm.DucModel(writes).run(lanes, 70)
    got = [k for k, (mark, _) in enumerate(outputs) if mark]
    expect(got == [0, 48, 112, 512], f"marks at {got}")

    case = gc.case_symbols()
    model = dm.DucModel(case.writes)
    frames = 64 * case.units + 1
    got = [k for k, (mark, _) in enumerate(model.run(case.lanes, frames)) if mark]
    starts = [0] + [1112 + 1096 * n for n in range(5)] + [64 * case.units]
    expect(got == [8 * f for f in starts], f"symbols case marks at {got}")


# ============================================================================
# Coefficient blocks and case files
# ============================================================================

# Ripple (dB) and image rejection (dB) as listed in tests/cases/README.rst.
BLOCK_FIGURES = {
    ("workload", 0): (0.0016, 78.0), ("workload", 1): (0.0010, 89.8),
    ("workload", 2): (0.0003, 83.1), ("workload", 3): (0.0097, 61.4),
    ("workload", 4): (0.0001, 84.6), ("workload", 5): (0.0018, 75.8),
    ("mixed", 0): (0.0016, 78.0), ("mixed", 1): (0.0003, 83.1),
    ("mixed", 2): (0.0011, 80.2), ("mixed", 4): (0.0005, 83.8),
}


@check
def coef_design():
    for (table, block), (ripple_listed, rejection_listed) in BLOCK_FIGURES.items():
        design = (gc.WORKLOAD_BLOCKS if table == "workload" else gc.MIXED_BLOCKS)[block]
        phases = gc.design_phases(design)
        expect(len(phases) == (2 if design.ratio == 8 else 4), f"block {block} phase count")
        for taps in phases:
            expect(len(taps) == 20 and sum(taps) == 32768, f"block {block} phase not unity")
            expect(all(-32768 <= t <= 32767 for t in taps), f"block {block} tap range")
        prototype = np.array(gc.prototype_of(phases), dtype=float)
        n = np.arange(len(prototype))
        passband = np.linspace(0, design.passband_hz, 801)
        stopband = np.linspace(design.input_rate_hz - design.passband_hz, 30.72e6, 801)

        def db(f):
            value = np.abs(np.exp(-2j * np.pi * np.outer(f, n) / 61.44e6) @ prototype)
            return 20 * np.log10(value / prototype.sum())

        ripple = np.ptp(db(passband))
        rejection = -db(stopband).max()
        expect(ripple <= ripple_listed + 0.00006,
               f"{table} block {block} ripple {ripple:.4f} dB, listed {ripple_listed}")
        expect(abs(rejection - rejection_listed) <= 0.06,
               f"{table} block {block} rejection {rejection:.2f} dB, listed {rejection_listed}")


@check
def case_files():
    total = 0
    for name in gc.BUILDERS:
        folder = CASE_ROOT / name
        expect(folder.is_dir(), f"{folder} is missing")
        case = gc.build_case(name)
        for file_name, text in gc.case_files(case).items():
            path = folder / file_name
            expect(path.is_file(), f"{path} is missing")
            expect(path.read_text() == text, f"{path} differs from the generator")
            total += path.stat().st_size
        params = dm.read_hex(folder / "params.hex")
        lines = {f: len((folder / f).read_text().split()) for f in
                 ("lane0.hex", "lane1.hex", "lane2.hex", "lane3.hex", "expected.hex",
                  "setup.hex")}
        expect(len(params) == 6 and params[5] == 0, f"{name} params layout")
        expect(all(lines[f"lane{n}.hex"] == params[0] for n in range(4)), f"{name} lane words")
        expect(params[0] == params[4] * params[2] * 192, f"{name} words per multiframe")
        expect(lines["expected.hex"] == params[1] and lines["setup.hex"] == params[3],
               f"{name} line counts")
        expect((0x0010, params[2]) in case.writes, f"{name} MULTIFRAME write")
    expect(total <= CASE_BYTES_LIMIT, f"cases hold {total} bytes")


@check
def case_replay():
    for name in gc.BUILDERS:
        params, writes, lanes, expected = dm.read_case(CASE_ROOT / name)
        if "case_coef" in PERTURBED:
            address, data = writes[256 + 7]
            writes[256 + 7] = (address, data ^ 1)
        model = dm.DucModel(writes)
        outputs = model.run(lanes, params[1] // 8)
        bad = [k for k in range(len(expected)) if outputs[k] != expected[k]]
        expect(len(outputs) == params[1] and not bad,
               f"{name} line {bad[:1]} differs ({len(bad)} in all)")


# ============================================================================
# Perturbations
# ============================================================================

def perturb_method(owner, name, replacement):
    original = getattr(owner, name)
    setattr(owner, name, replacement(original))


def wrong_quadrants(i, q, phase):
    quadrant, _ = dm.quadrant_and_angle(phase)
    if quadrant in (1, 3):
        phase ^= 1 << 31
    return ORIGINAL_CORDIC(i, q, phase)


def literal_angle(phase):
    t = (phase >> 14) & 0x3FFFF
    quadrant = ((t + (1 << 15)) >> 16) % 4
    return quadrant, t - quadrant * (1 << 16)


def ramp_steps_first(self, ramp_mode):
    if ramp_mode == 1:
        self.ramp_up = True
    elif ramp_mode == 2:
        self.ramp_up = False
    step = 1 if self.ramp_up else -1
    self.ramp_position = min(max(self.ramp_position + step, 0), 255)
    return self.memories.ramp_factor(self.ramp_position)


def late_switch(self, sample, new_profile):
    x16, y16 = dm.cordic_rotate(sample[0], sample[1], self.phase)
    if self.trace is not None:
        self.trace["phase"].append(self.phase)
    self.phase = (self.phase + self.frequency) & dm.MASK32
    if new_profile and self.pending_frequency is not None:
        self.frequency = self.pending_frequency
    return x16, y16


def unmasked_output(original):
    def channel_output(self, phase):
        context, fill, block = self.job
        self.job = (context, len(self.history[context]), block)
        try:
            return original(self, phase)
        finally:
            self.job = (context, fill, block)
    return channel_output


ORIGINAL_CORDIC = dm.cordic_rotate

PERTURBATIONS = {
    "hb1_tap": lambda: setattr(dm, "HB1_TAPS", SPEC_HB1[:3] + [2551] + SPEC_HB1[4:]),
    "hb2_tap": lambda: setattr(dm, "HB2_TAPS", [1120, -4483, 19757, 19757, -4493, 1120]),
    "cordic_angle": lambda: setattr(dm, "CORDIC_ANGLES",
                                    tuple(SPEC_ANGLES[:4] + [2660] + SPEC_ANGLES[5:])),
    "cordic_wrap": lambda: setattr(dm, "quadrant_and_angle", literal_angle),
    "cordic_quadrant": lambda: setattr(dm, "cordic_rotate", wrong_quadrants),
    "combiner_scale": lambda: setattr(dm, "COMBINER_SCALE", 19998),
    "gain_rounding": lambda: setattr(dm, "ramp_gain", lambda gain, ramp: (gain * ramp) >> 15),
    "ramp_step_first": lambda: setattr(dm.Carrier, "ramp_factor", ramp_steps_first),
    "odd_frame_rule": lambda: perturb_method(
        dm.Deframer, "control",
        lambda original: lambda self, frame, start, flag, word: original(
            self, frame - frame % 2, start, flag, word)),
    "spacing_rule": lambda: setattr(dm, "BOUNDARY_SPACING", 6),
    "idle_rule": lambda: setattr(dm.Deframer, "is_control_word",
                                 lambda self, flag, word: (word >> 24) in (0xBC, 0x3C)),
    "fill_mask": lambda: perturb_method(dm.Carrier, "channel_output", unmasked_output),
    "prime_ignored": lambda: perturb_method(
        dm.Carrier, "write_history",
        lambda original: lambda self, sample, prime: original(self, sample, False)),
    "phase_order": lambda: perturb_method(
        dm.Carrier, "channel_output",
        lambda original: lambda self, phase: original(self, phase ^ 1)),
    "nco_sign": lambda: setattr(dm, "cordic_rotate",
                                lambda i, q, phase: ORIGINAL_CORDIC(i, q, -phase & dm.MASK32)),
    "nco_switch_late": lambda: setattr(dm.Carrier, "rotate", late_switch),
    "mark_on_y1": lambda: setattr(dm.Carrier, "halfband", staticmethod(
        lambda unit, value, tags: tuple(zip(unit.push(value), (dm.NO_TAGS, tags))))),
    "block_beta": lambda: gc.WORKLOAD_BLOCKS.__setitem__(3, gc.BlockDesign(8, 11_500_000, 4.5)),
    "case_coef": lambda: PERTURBED.add("case_coef"),
}


# ============================================================================
# Runner
# ============================================================================

def run_checks(selected, quiet=False):
    failed = []
    for function in CHECKS:
        if selected and function.__name__ not in selected:
            continue
        try:
            function()
            result = "PASS"
            detail = ""
        except CheckFailed as error:
            result, detail = "FAIL", str(error)
        except Exception as error:  # a crash is a failure too
            result = "FAIL"
            detail = f"{type(error).__name__}: {error}"
            if not quiet:
                traceback.print_exc()
        if result == "FAIL":
            failed.append(function.__name__)
        print(f"{result} {function.__name__}{': ' + detail if detail else ''}", flush=True)
    count = sum(1 for f in CHECKS if not selected or f.__name__ in selected)
    print(f"{count - len(failed)} passed, {len(failed)} failed")
    return failed


def sweep():
    caught = {}
    for name in PERTURBATIONS:
        result = subprocess.run([sys.executable, __file__, "--perturb", name, "--quiet"],
                                capture_output=True, text=True)
        failing = [line.split()[1].rstrip(":") for line in result.stdout.splitlines()
                   if line.startswith("FAIL ")]
        caught[name] = failing
        print(f"perturbation {name:16s} fails {', '.join(failing) or 'nothing'}", flush=True)
    never = [f.__name__ for f in CHECKS
             if not any(f.__name__ in failing for failing in caught.values())]
    missed = [name for name, failing in caught.items() if not failing]
    for name in never:
        print(f"FAIL check {name} failed under no perturbation")
    for name in missed:
        print(f"FAIL perturbation {name} was not detected")
    passed = len(PERTURBATIONS) - len(missed) + len(CHECKS) - len(never)
    print(f"sweep: {passed} passed, {len(missed) + len(never)} failed")
    return 1 if never or missed else 0


def main(argv):
    parser = argparse.ArgumentParser(description="Self-tests of the reference model.")
    parser.add_argument("checks", nargs="*", help="run only these checks")
    parser.add_argument("--perturb", choices=sorted(PERTURBATIONS),
                        help="run with a deliberate error in the model or its inputs")
    parser.add_argument("--sweep", action="store_true",
                        help="run every perturbation and confirm each check fails once")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)
    if args.sweep:
        return sweep()
    if args.perturb:
        PERTURBATIONS[args.perturb]()
    return 1 if run_checks(set(args.checks), args.quiet) else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
