#!/usr/bin/env python3
"""Bit-exact reference model of the Dedza-SRP talker localizer."""

import argparse
import math
import sys
from dataclasses import dataclass, replace

import numpy as np


def _round_half_up(value):
    return int(math.floor(value + 0.5))


# Constants

ANGLE_CONSTANTS = [_round_half_up(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(14)]
QUARTER_SINE = [_round_half_up(127 * math.sin(2 * math.pi * k / 256)) for k in range(65)]
ROTATION_START = [(9949, 0), (0, 9949), (-9949, 0), (0, -9949)]

MICS = 8
BINS = 128
FIRST_BIN = 4
FRAME_WORDS = MICS * BINS

# Revision B leaves bin indices 0 to 3 (bins 4 to 7) out of the sums when LOW_CUT is set.
LOW_CUT_BINS = 4
PAIRS = [(i, j) for i in range(MICS) for j in range(i + 1, MICS)]
SLOTS = 4
PEAKS = 4


@dataclass(frozen=True)
class Grid:
    elevations: int
    azimuths: int
    fine_elevations: int
    fine_azimuths: int

    @property
    def coarse_count(self):
        return self.elevations * self.azimuths

    @property
    def fine_count(self):
        return self.fine_elevations * self.fine_azimuths

    @property
    def elevation_step(self):
        return 16384 // self.elevations

    @property
    def azimuth_step(self):
        return 65536 // self.azimuths


GRIDS = {
    0: Grid(16, 32, 8, 8),
    1: Grid(4, 8, 2, 4),
}


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


# Intake

def intake_phase(i, q):
    x, y, z = i, q, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for shift, angle in enumerate(ANGLE_CONSTANTS):
        if y >= 0:
            x, y, z = x + (y >> shift), y - (x >> shift), z + angle
        else:
            x, y, z = x - (y >> shift), y + (x >> shift), z - angle
        x, y, z = wrap(x, 18), wrap(y, 18), z % 65536
    return ((z + 128) >> 8) % 256


def frame_phases(samples):
    """samples: 1,024 (I, Q) pairs in word order; returns phases[mic][n]."""
    phases = [intake_phase(i, q) for i, q in samples]
    return [phases[m * BINS:(m + 1) * BINS] for m in range(MICS)]


# Pair builder

def pair_phasor(d):
    quadrant, rest = d >> 6, d & 63
    near, far = QUARTER_SINE[rest], QUARTER_SINE[64 - rest]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far


def pair_bins(phases):
    """Returns bins[p][n] = (b_I, b_Q) for pair p and bin index n."""
    return [[pair_phasor((phases[i][n] - phases[j][n]) % 256) for n in range(BINS)]
            for i, j in PAIRS]


def pair_bank_words(bins):
    """Contents of the four pair banks, 448 words each."""
    banks = [[0] * 448 for _ in range(4)]
    for p, row in enumerate(bins):
        bank, base = p // 7, (p % 7) * 64
        for n, (b_i, b_q) in enumerate(row):
            half = ((b_i & 0xFF) << 8) | (b_q & 0xFF)
            banks[bank][base + (n >> 1)] |= half << (16 * (n & 1))
    return banks


# Direction grid

def direction_angles(grid, coarse, offset=None):
    shape = GRIDS[grid]
    elevation, azimuth = divmod(coarse, shape.azimuths)
    theta = (2 * elevation + 1) * shape.elevation_step // 2
    phi = azimuth * shape.azimuth_step
    if offset is not None:
        fine_elevation, fine_azimuth = divmod(offset, shape.fine_azimuths)
        theta += ((2 * fine_elevation + 1 - shape.fine_elevations) * shape.elevation_step
                  // (2 * shape.fine_elevations))
        phi += ((2 * fine_azimuth + 1 - shape.fine_azimuths) * shape.azimuth_step
                // (2 * shape.fine_azimuths))
        phi %= 65536
    return theta, phi


# Rotation CORDIC and delay unit

def rot(t):
    x, y = ROTATION_START[t >> 14]
    z = t % 16384
    for shift, angle in enumerate(ANGLE_CONSTANTS):
        if z >= 0:
            x, y, z = x - (y >> shift), y + (x >> shift), z - angle
        else:
            x, y, z = x + (y >> shift), y - (x >> shift), z + angle
        x, y = wrap(x, 18), wrap(y, 18)
    return x, y


def rnd4(c, s):
    return wrap((c + 8) >> 4, 12), wrap((s + 8) >> 4, 12)


def unit_vector(theta, phi):
    cos_theta, sin_theta = rot(theta)
    cos_phi, sin_phi = rot(phi)
    return (sin_theta * cos_phi + 8192) >> 14, (sin_theta * sin_phi + 8192) >> 14


def pair_delay(mic_x, mic_y, i, j, u_x, u_y):
    """Phase step P of pair (i, j) in 16-bit turns per bin."""
    d = ((mic_x[j] - mic_x[i]) * u_x + (mic_y[j] - mic_y[i]) * u_y + 8192) >> 14
    return d % 65536


def delay_phasors(mic_x, mic_y, theta, phi):
    """Returns (start, step) for every pair, each an (I, Q) phasor."""
    u_x, u_y = unit_vector(theta, phi)
    phasors = []
    for i, j in PAIRS:
        p = pair_delay(mic_x, mic_y, i, j, u_x, u_y)
        phasors.append((rnd4(*rot((4 * p) % 65536)), rnd4(*rot(p))))
    return phasors


# Lane

def cmul(a, b):
    real = (a[0] * b[0] - a[1] * b[1] + 512) >> 10
    imag = (a[0] * b[1] + a[1] * b[0] + 512) >> 10
    return wrap(real, 12), wrap(imag, 12)


def lane_power(bins, phasors, low_cut=0):
    acc = 0
    for row, (start, step) in zip(bins, phasors):
        w = start
        for n, (b_i, b_q) in enumerate(row):
            if n:
                w = cmul(w, step)
            if low_cut and n < LOW_CUT_BINS:
                continue
            acc = wrap(acc + b_i * w[0] - b_q * w[1], 32)
    return acc


# Peak search

def beats(power_u, u, power_v, v):
    return power_u > power_v or (power_u == power_v and u < v)


def _rank(powers, index):
    return (-powers[index], index)


_NEIGHBOURS = {}


def neighbours(grid, coarse):
    key = (grid, coarse)
    if key not in _NEIGHBOURS:
        shape = GRIDS[grid]
        elevation, azimuth = divmod(coarse, shape.azimuths)
        found = set()
        for other_elevation in (elevation - 1, elevation, elevation + 1):
            if not 0 <= other_elevation < shape.elevations:
                continue
            for k in (-1, 0, 1):
                found.add(other_elevation * shape.azimuths + (azimuth + k) % shape.azimuths)
        if elevation == 0:
            found.update(range(shape.azimuths))
        found.discard(coarse)
        _NEIGHBOURS[key] = frozenset(found)
    return _NEIGHBOURS[key]


def local_maxima(grid, powers):
    return [c for c in range(len(powers))
            if all(beats(powers[c], c, powers[v], v) for v in neighbours(grid, c))]


def choose_peaks(grid, powers):
    """Four peaks, strongest first, as (coarse, fill)."""
    maxima = sorted(local_maxima(grid, powers), key=lambda c: _rank(powers, c))
    peaks = [(c, False) for c in maxima[:PEAKS]]
    if len(peaks) < PEAKS:
        chosen = set(maxima)
        others = sorted((c for c in range(len(powers)) if c not in chosen),
                        key=lambda c: _rank(powers, c))
        peaks += [(c, True) for c in others[:PEAKS - len(peaks)]]
    return peaks


def refine(grid, peaks, fine_powers):
    """Best offset of each peak, as (coarse, offset, power, fill)."""
    count = GRIDS[grid].fine_count
    refined = []
    for r, (coarse, fill) in enumerate(peaks):
        powers = fine_powers[r * count:(r + 1) * count]
        best = min(range(count), key=lambda o: _rank(powers, o))
        refined.append((coarse, best, powers[best], fill))
    return refined


# Talker slots and report

@dataclass(frozen=True)
class Slot:
    active: bool = False
    coarse: int = 0
    offset: int = 0
    level: int = 0
    misses: int = 0


def level(power):
    return min(max(power >> 16, 0), 8191)


def update_slots(slots, refined, grid, threshold, hold):
    was_active = [slot.active for slot in slots]
    updated = list(slots)

    # match
    matched = [False] * SLOTS
    new_peaks = []
    for coarse, offset, power, fill in refined:
        peak_level = level(power)
        if fill or peak_level < threshold:
            continue
        near = neighbours(grid, coarse) | {coarse}
        for s in range(SLOTS):
            if was_active[s] and not matched[s] and updated[s].coarse in near:
                updated[s] = Slot(True, coarse, offset, peak_level, 0)
                matched[s] = True
                break
        else:
            new_peaks.append((coarse, offset, peak_level))

    # new
    taken = [False] * SLOTS
    for coarse, offset, peak_level in new_peaks:
        for s in range(SLOTS):
            if not was_active[s] and not taken[s]:
                updated[s] = Slot(True, coarse, offset, peak_level, 0)
                taken[s] = True
                break

    # miss
    for s in range(SLOTS):
        if was_active[s] and not matched[s]:
            misses = min(updated[s].misses + 1, 15)
            updated[s] = replace(updated[s], misses=misses, active=misses <= hold)
    return updated


def report_words(frame_number, slots, refined):
    active = sum(1 << s for s, slot in enumerate(slots) if slot.active)
    fills = sum(1 << r for r, peak in enumerate(refined) if peak[3])
    words = [((frame_number % 8192) << 16) | (active << 12) | (fills << 8)]
    for s, slot in enumerate(slots):
        words.append(((s + 1) << 29) | (int(slot.active) << 28) | (slot.coarse << 19)
                     | (slot.offset << 13) | slot.level)
    return words


# Spectrum intake word order

@dataclass(frozen=True)
class Word:
    last: int
    mic: int
    bin: int
    i: int
    q: int

    def encode(self):
        return ((self.last << 43) | (self.mic << 40) | (self.bin << 32)
                | ((self.i & 0xFFFF) << 16) | (self.q & 0xFFFF))


def expected_word(k):
    return (int(k == FRAME_WORDS - 1), k // BINS, FIRST_BIN + k % BINS)


def frame_words(samples):
    return [Word(*expected_word(k), i, q) for k, (i, q) in enumerate(samples)]


def intake_stream(words):
    """Applies the intake word-order rules; returns (complete frames, drop count)."""
    frames = []
    drops = 0
    hunting = False
    expected = 0
    current = []
    for word in words:
        key = (word.last, word.mic, word.bin)
        is_first = key == expected_word(0)
        if not hunting and key == expected_word(expected):
            current.append((word.i, word.q))
            expected += 1
            if expected == FRAME_WORDS:
                frames.append(current)
                current, expected = [], 0
            continue
        if not hunting and (expected > 0 or not is_first):
            drops = min(drops + 1, 0xFFFF)
        current, expected, hunting = [], 0, True
        if is_first:
            current, expected, hunting = [(word.i, word.q)], 1, False
    return frames, drops


# Registers and configuration

ADDRESS_CONTROL = 0x01
ADDRESS_TRACK = 0x06
ADDRESS_MIC = 0x10


@dataclass(frozen=True)
class Config:
    grid: int
    mic_x: tuple
    mic_y: tuple
    threshold: int
    hold: int
    low_cut: int = 0


def control_value(config):
    """CONTROL with GRID and LOW_CUT, APPLY clear."""
    return (config.grid & 1) | ((config.low_cut & 1) << 2)


def config_writes(config):
    """Register writes (address, data) for a configuration, APPLY clear."""
    writes = [(ADDRESS_MIC + m, ((config.mic_y[m] & 0xFFFF) << 16) | (config.mic_x[m] & 0xFFFF))
              for m in range(MICS)]
    writes.append((ADDRESS_TRACK, ((config.hold & 0xF) << 16) | (config.threshold & 0x1FFF)))
    writes.append((ADDRESS_CONTROL, control_value(config)))
    return writes


class Registers:
    """Register file of revision A, or of revision B, which keeps CONTROL bit 2."""

    def __init__(self, revision="A"):
        self.control_mask = 0x5 if revision == "B" else 0x1
        self.control = 0
        self.track = 0
        self.mic = [0] * MICS
        self.apply_pending = False
        self.shadow = self._config()
        self.loaded_frame = 0

    def _config(self):
        return Config(self.control & 1,
                      tuple(wrap(v & 0xFFFF, 16) for v in self.mic),
                      tuple(wrap(v >> 16, 16) for v in self.mic),
                      self.track & 0x1FFF,
                      (self.track >> 16) & 0xF,
                      (self.control >> 2) & 1)

    def write(self, address, data):
        if address == ADDRESS_CONTROL:
            self.control = data & self.control_mask
            self.apply_pending = bool(data & 2)
        elif address == ADDRESS_TRACK:
            self.track = data & 0xF1FFF
            self.apply_pending = False
        elif ADDRESS_MIC <= address < ADDRESS_MIC + MICS:
            self.mic[address - ADDRESS_MIC] = data & 0xFFFFFFFF
            self.apply_pending = False

    def frame_start(self, frame_number):
        if self.apply_pending:
            self.shadow = self._config()
            self.apply_pending = False
            self.loaded_frame = frame_number % 8192
        return self.shadow


# Frame scoring, scalar path

@dataclass
class FrameResult:
    phases: list
    coarse_powers: list
    fine_powers: list
    peaks: list
    refined: list


def score_frame_scalar(samples, config):
    shape = GRIDS[config.grid]
    phases = frame_phases(samples)
    bins = pair_bins(phases)

    def power(theta_phi):
        return lane_power(bins, delay_phasors(config.mic_x, config.mic_y, *theta_phi),
                          config.low_cut)

    coarse = [power(direction_angles(config.grid, c)) for c in range(shape.coarse_count)]
    peaks = choose_peaks(config.grid, coarse)
    fine = [power(direction_angles(config.grid, c, o))
            for c, _ in peaks for o in range(shape.fine_count)]
    return FrameResult(phases, coarse, fine, peaks, refine(config.grid, peaks, fine))


# Frame scoring, vector path

def _wrap_array(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


def intake_phase_array(i, q):
    x = np.asarray(i, dtype=np.int64)
    y = np.asarray(q, dtype=np.int64)
    negative = x < 0
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    z = np.where(negative, 32768, 0).astype(np.int64)
    for shift, angle in enumerate(ANGLE_CONSTANTS):
        up = y >= 0
        dx, dy = y >> shift, x >> shift
        x = _wrap_array(np.where(up, x + dx, x - dx), 18)
        y = _wrap_array(np.where(up, y - dy, y + dy), 18)
        z = np.where(up, z + angle, z - angle) % 65536
    return ((z + 128) >> 8) % 256


def rot_array(t):
    t = np.asarray(t, dtype=np.int64)
    start = np.array(ROTATION_START, dtype=np.int64)
    x = start[t >> 14, 0]
    y = start[t >> 14, 1]
    z = t % 16384
    for shift, angle in enumerate(ANGLE_CONSTANTS):
        up = z >= 0
        dx, dy = y >> shift, x >> shift
        x, y = np.where(up, x - dx, x + dx), np.where(up, y + dy, y - dy)
        x, y = _wrap_array(x, 18), _wrap_array(y, 18)
        z = np.where(up, z - angle, z + angle)
    return x, y


def direction_angle_arrays(grid, directions):
    """directions: list of (coarse, offset or None)."""
    angles = np.array([direction_angles(grid, c, o) for c, o in directions], dtype=np.int64)
    return angles[:, 0], angles[:, 1]


def delay_phasor_arrays(mic_x, mic_y, theta, phi):
    """Start and step phasors, arrays of shape (directions, 28)."""
    cos_theta, sin_theta = rot_array(theta)
    cos_phi, sin_phi = rot_array(phi)
    u_x = ((sin_theta * cos_phi + 8192) >> 14)[:, None]
    u_y = ((sin_theta * sin_phi + 8192) >> 14)[:, None]
    first = np.array([i for i, _ in PAIRS])
    second = np.array([j for _, j in PAIRS])
    mic_x = np.asarray(mic_x, dtype=np.int64)
    mic_y = np.asarray(mic_y, dtype=np.int64)
    delta_x = (mic_x[second] - mic_x[first])[None, :]
    delta_y = (mic_y[second] - mic_y[first])[None, :]
    p = ((delta_x * u_x + delta_y * u_y + 8192) >> 14) % 65536
    step = [_wrap_array((v + 8) >> 4, 12) for v in rot_array(p)]
    start = [_wrap_array((v + 8) >> 4, 12) for v in rot_array((4 * p) % 65536)]
    return start[0], start[1], step[0], step[1]


def pair_bin_arrays(phases):
    table = np.array([pair_phasor(d) for d in range(256)], dtype=np.int64)
    phases = np.asarray(phases, dtype=np.int64)
    first = np.array([i for i, _ in PAIRS])
    second = np.array([j for _, j in PAIRS])
    d = (phases[first] - phases[second]) % 256
    return table[d, 0], table[d, 1]


def lane_power_array(bin_i, bin_q, start_i, start_q, step_i, step_q, low_cut=0):
    w_i, w_q = start_i.copy(), start_q.copy()
    acc = np.zeros(start_i.shape, dtype=np.int64)
    for n in range(BINS):
        if n:
            real = _wrap_array((w_i * step_i - w_q * step_q + 512) >> 10, 12)
            imag = _wrap_array((w_i * step_q + w_q * step_i + 512) >> 10, 12)
            w_i, w_q = real, imag
        if low_cut and n < LOW_CUT_BINS:
            continue
        acc += bin_i[None, :, n] * w_i - bin_q[None, :, n] * w_q
    return _wrap_array(acc.sum(axis=1), 32)


def score_directions_array(bins, config, directions):
    theta, phi = direction_angle_arrays(config.grid, directions)
    phasors = delay_phasor_arrays(config.mic_x, config.mic_y, theta, phi)
    return [int(v) for v in lane_power_array(*bins, *phasors, config.low_cut)]


def score_frame(samples, config):
    shape = GRIDS[config.grid]
    samples = np.asarray(samples, dtype=np.int64)
    phases = intake_phase_array(samples[:, 0], samples[:, 1]).reshape(MICS, BINS)
    bins = pair_bin_arrays(phases)
    coarse = score_directions_array(bins, config, [(c, None) for c in range(shape.coarse_count)])
    peaks = choose_peaks(config.grid, coarse)
    fine = score_directions_array(bins, config,
                                  [(c, o) for c, _ in peaks for o in range(shape.fine_count)])
    return FrameResult(phases.tolist(), coarse, fine, peaks, refine(config.grid, peaks, fine))


# Segment from reset

@dataclass
class FrameRecord:
    number: int
    config: Config
    result: FrameResult
    slots: list
    report: list


def run_segment(words, writes_before_frame, scalar=False, revision="A"):
    """Runs a word stream from the block reset state.

    writes_before_frame[k] is the list of (address, data) register writes that the host
    completes before the start of processed frame k.
    """
    frames, drops = intake_stream(words)
    registers = Registers(revision)
    slots = [Slot()] * SLOTS
    records = []
    for number, samples in enumerate(frames):
        for address, data in writes_before_frame.get(number, []):
            registers.write(address, data)
        config = registers.frame_start(number)
        score = score_frame_scalar if scalar else score_frame
        result = score(samples, config)
        slots = update_slots(slots, result.refined, config.grid, config.threshold, config.hold)
        records.append(FrameRecord(number, config, result, slots,
                                   report_words(number, slots, result.refined)))
    return records, drops


# Self-test

def selftest():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f"{name}: got {got}, expected {expected}")

    check("A[i]", ANGLE_CONSTANTS,
          [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1])
    check("T[0]", QUARTER_SINE[0], 0)
    check("T[16]", QUARTER_SINE[16], 49)
    check("T[32]", QUARTER_SINE[32], 90)
    check("T[48]", QUARTER_SINE[48], 117)
    check("T[64]", QUARTER_SINE[64], 127)
    check("phase(1000, 0)", intake_phase(1000, 0), 0)
    check("phase(0, 1000)", intake_phase(0, 1000), 64)
    check("phase(-1000, 0)", intake_phase(-1000, 0), 128)
    check("phase(0, -1000)", intake_phase(0, -1000), 192)

    # (0, 0) takes the y >= 0 branch in all 14 steps, so z ends at the sum of A[i]
    check("phase(0, 0)", intake_phase(0, 0), 71)
    check("pair_phasor(0)", pair_phasor(0), (127, 0))
    check("pair_phasor(64)", pair_phasor(64), (0, 127))
    check("pair_phasor(128)", pair_phasor(128), (-127, 0))
    check("pair_phasor(192)", pair_phasor(192), (0, -127))
    check("pair_phasor(32)", pair_phasor(32), (90, 90))
    check("rot(0)", rot(0), (16383, 4))
    check("rnd4(rot(0))", rnd4(*rot(0)), (1024, 0))
    check("rot(16384)", rot(16384), (-1, 16388))
    check("full grid c=0", direction_angles(0, 0), (512, 0))
    check("full grid c=511 o=63", direction_angles(0, 511, 63), (16384 - 64, 31 * 2048 + 7 * 128))
    check("test grid c=9 o=0", direction_angles(1, 9, 0), (6144 - 1024, 8192 - 3 * 1024))
    check("cmul unity", cmul((1024, 0), (300, -200)), (300, -200))

    # low cut against zeroed bins, whose terms are 0 in any case
    rng = np.random.default_rng(11)
    bins = [[pair_phasor(int(d)) for d in row] for row in rng.integers(0, 256, (28, BINS))]
    phasors = [((int(a), int(b)), (int(c), int(d)))
               for a, b, c, d in rng.integers(-1024, 1024, (28, 4))]
    zeroed = [[(0, 0)] * LOW_CUT_BINS + row[LOW_CUT_BINS:] for row in bins]
    check("low cut", lane_power(bins, phasors, 1), lane_power(zeroed, phasors))
    bin_i = np.array([[b[0] for b in row] for row in bins])
    bin_q = np.array([[b[1] for b in row] for row in bins])
    arrays = [np.array([[v] for v in column]).T for column in zip(*[
        (s[0], s[1], t[0], t[1]) for s, t in phasors])]
    check("low cut, vector path", int(lane_power_array(bin_i, bin_q, *arrays, 1)[0]),
          lane_power(bins, phasors, 1))

    # CONTROL bit 2 is kept by revision B only
    for revision, expected in (("A", 0), ("B", 1)):
        registers = Registers(revision)
        registers.write(ADDRESS_CONTROL, 0x7)
        check(f"LOW_CUT shadow, revision {revision}", registers.frame_start(0).low_cut, expected)

    for failure in failures:
        print("FAIL", failure)
    if failures:
        return 1
    print("srp_model selftest: all checks pass")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="check hand-computed values")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(selftest())
    parser.print_help()


if __name__ == "__main__":
    main()
