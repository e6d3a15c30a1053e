#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases/ from the reference model and checks them."""

import argparse
import math
import os
import sys
import time
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import srp_model as model  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# 343 m/s over 31.25 Hz x 65536, about 0.1675 mm
UNIT_MM = 343e3 / (31.25 * 65536)
NOISE = 0.1
FULL_SCALE = 30000


# Array geometry and configurations

def circle_array(radius_mm, rotation_degrees=0.0):
    radius = radius_mm / UNIT_MM
    angles = [2 * math.pi * m / model.MICS + math.radians(rotation_degrees)
              for m in range(model.MICS)]
    mic_x = tuple(int(round(radius * math.cos(a))) for a in angles)
    mic_y = tuple(int(round(radius * math.sin(a))) for a in angles)
    return mic_x, mic_y


def make_config(grid, radius_mm, threshold, hold, rotation_degrees=0.0):
    mic_x, mic_y = circle_array(radius_mm, rotation_degrees)
    return model.Config(grid, mic_x, mic_y, threshold, hold)


def layout_config(grid, points_mm, threshold, hold):
    mic_x = tuple(int(round(x / UNIT_MM)) for x, _ in points_mm)
    mic_y = tuple(int(round(y / UNIT_MM)) for _, y in points_mm)
    return model.Config(grid, mic_x, mic_y, threshold, hold)


def apply_write(config):
    return (model.ADDRESS_CONTROL, model.control_value(config) | 2)


# Acoustic stimulus

def talker_frame(rng, config, talkers, hum=None):
    """One frame of (I, Q) samples in word order for talkers (amplitude, theta, phi in degrees).

    hum, given in the same form, is a source in bins 4 to 7 alone, drawn after the talkers.
    """
    bins = np.arange(model.FIRST_BIN, model.FIRST_BIN + model.BINS)
    mic_x = np.array(config.mic_x, dtype=float)
    mic_y = np.array(config.mic_y, dtype=float)
    spectrum = np.zeros((model.MICS, model.BINS), dtype=complex)
    sources = [(talker, None) for talker in talkers]
    if hum is not None:
        sources.append((hum, bins < model.FIRST_BIN + model.LOW_CUT_BINS))
    for (amplitude, theta, phi), band in sources:
        u_x = math.sin(math.radians(theta)) * math.cos(math.radians(phi))
        u_y = math.sin(math.radians(theta)) * math.sin(math.radians(phi))
        delay = mic_x * u_x + mic_y * u_y

        # Each source bin is complex Gaussian (random phase, Rayleigh magnitude). With a
        # constant magnitude the strongest talker sets the phase of every bin and the phase
        # transform hides the others, whereas speech leaves each talker bins of its own.
        source = rng.standard_normal((2, model.BINS))
        source = (source[0] + 1j * source[1]) / math.sqrt(2)
        if band is not None:
            source = np.where(band, source, 0)
        spectrum += amplitude * source[None, :] * np.exp(
            2j * math.pi * np.outer(delay, bins) / 65536)
    noise = rng.standard_normal((2, model.MICS, model.BINS))
    spectrum += NOISE * (noise[0] + 1j * noise[1]) / math.sqrt(2)

    scale = FULL_SCALE / max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())
    i = np.clip(np.rint(spectrum.real * scale), -32768, 32767).astype(np.int64).ravel()
    q = np.clip(np.rint(spectrum.imag * scale), -32768, 32767).astype(np.int64).ravel()

    # The intake CORDIC gives phase 71 for (0, 0), so such a word is moved off zero to keep
    # the cases clear of that corner.
    i[(i == 0) & (q == 0)] = 1
    return [(int(a), int(b)) for a, b in zip(i, q)]


def nearest_coarse(grid, theta, phi):
    """Coarse direction whose horizontal unit vector is closest to the talker's."""
    shape = model.GRIDS[grid]
    target = np.array([math.sin(math.radians(theta)) * math.cos(math.radians(phi)),
                       math.sin(math.radians(theta)) * math.sin(math.radians(phi))])
    best, best_distance = 0, None
    for c in range(shape.coarse_count):
        grid_theta, grid_phi = model.direction_angles(grid, c)
        point = np.array([math.sin(2 * math.pi * grid_theta / 65536)
                          * math.cos(2 * math.pi * grid_phi / 65536),
                          math.sin(2 * math.pi * grid_theta / 65536)
                          * math.sin(2 * math.pi * grid_phi / 65536)])
        distance = float(np.sum((point - target) ** 2))
        if best_distance is None or distance < best_distance:
            best, best_distance = c, distance
    return best


def near_set(grid, coarse):
    return model.neighbours(grid, coarse) | {coarse}


# Case description

@dataclass
class Segment:
    words: list
    writes_before_frame: dict
    frame_configs: list
    frame_talkers: list
    expected_frames: int
    expected_drops: int = 0
    records: list = field(default_factory=list)
    drops: int = 0


@dataclass
class Case:
    name: str
    configs: dict
    segments: list
    checks: list = field(default_factory=list)
    located: bool = True
    revision: str = "A"


def good_segment(rng, config, talkers, frames):
    frame_talkers = talkers if isinstance(talkers[0], list) else [talkers] * frames
    samples = [talker_frame(rng, config, frame_talkers[f]) for f in range(frames)]
    words = [w for frame in samples for w in model.frame_words(frame)]
    writes = {0: model.config_writes(config) + [apply_write(config)]}
    return Segment(words, writes, [config] * frames, frame_talkers, frames)


# Cases

def case_workload():
    config = make_config(0, 60, 200, 2)
    rng = np.random.default_rng(1001)
    talkers = [(1.0, 38.0, 47.0), (0.5, 62.0, 221.0)]
    return Case("workload", {"A": config}, [good_segment(rng, config, talkers, 2)])


def case_talkers2():
    config = make_config(1, 60, 200, 2)
    rng = np.random.default_rng(1002)
    talkers = [(1.0, 40.0, 100.0), (0.6, 65.0, 280.0)]
    return Case("talkers2", {"A": config}, [good_segment(rng, config, talkers, 3)])


def case_talkers4():
    config = make_config(1, 60, 200, 2)
    rng = np.random.default_rng(3008)
    four = [(1.0, 60.0, 20.0), (0.8, 65.0, 115.0), (0.6, 60.0, 205.0), (0.45, 70.0, 290.0)]
    below = [(1.0, 1.5, 30.0), (0.7, 80.0, 100.0)]
    case = Case("talkers4", {"A": config},
                [good_segment(rng, config, four, 3), good_segment(rng, config, below, 2)])
    case.checks.append(check_weaker_found)
    return case


def case_fills():
    config = make_config(1, 15, 200, 2)
    rng = np.random.default_rng(1004)
    case = Case("fills", {"A": config},
                [good_segment(rng, config, [(1.0, 50.0, 70.0)], 2)])
    case.checks.append(check_fills)
    return case


def case_window():
    config = make_config(1, 60, 200, 2)
    rng = np.random.default_rng(1005)
    talkers = [(1.0, 30.0, 160.0), (0.7, 55.0, 20.0)]
    return Case("window", {"A": config}, [good_segment(rng, config, talkers, 3)])


def case_config():
    config_a = make_config(1, 60, 200, 2)
    config_b = make_config(1, 45, 100, 1, rotation_degrees=22.5)
    config_c = make_config(1, 75, 300, 3)
    rng = np.random.default_rng(1006)
    talkers = [(1.0, 42.0, 300.0), (0.6, 58.0, 130.0)]
    frame_configs = [config_a, config_a, config_c, config_c]
    samples = [talker_frame(rng, config, talkers) for config in frame_configs]
    words = [w for frame in samples for w in model.frame_words(frame)]

    # B with APPLY during frame 0, then MIC_0 to MIC_3 of C, which cancels that apply
    writes_c = model.config_writes(config_c)
    writes = {
        0: model.config_writes(config_a) + [apply_write(config_a)],
        1: model.config_writes(config_b) + [apply_write(config_b)] + writes_c[:4],
        2: writes_c[4:] + [apply_write(config_c)],
    }
    segment = Segment(words, writes, frame_configs, [talkers] * 4, 4)
    case = Case("config", {"A": config_a, "B": config_b, "C": config_c}, [segment])
    case.checks.append(check_config_schedule)
    return case


def case_malformed():
    config = make_config(1, 60, 200, 2)
    rng = np.random.default_rng(1007)
    talkers = [(1.0, 45.0, 250.0), (0.5, 30.0, 80.0)]
    frames = [model.frame_words(talker_frame(rng, config, talkers)) for _ in range(8)]

    missing = frames[1][:500] + frames[1][501:]
    repeated = frames[3][:301] + frames[3][300:]
    out_of_range = list(frames[4])
    out_of_range[700] = model.Word(0, out_of_range[700].mic, 140, out_of_range[700].i,
                                   out_of_range[700].q)
    early = frames[5][:1000] + [model.Word(1, *[getattr(frames[5][1000], n)
                                                for n in ("mic", "bin", "i", "q")])]
    late = frames[6][:1023] + [model.Word(0, 7, 131, frames[6][1023].i, frames[6][1023].q),
                               frames[6][1023]]
    words = (frames[0] + missing + frames[2] + repeated + out_of_range + early + late
             + frames[7])
    writes = {0: model.config_writes(config) + [apply_write(config)]}
    first = Segment(words, writes, [config] * 3, [talkers] * 3, 3, expected_drops=5)

    after_reset = [model.frame_words(talker_frame(rng, config, talkers)) for _ in range(3)]
    words = after_reset[0][512:] + after_reset[1] + after_reset[2]
    second = Segment(words, dict(writes), [config] * 2, [talkers] * 2, 2, expected_drops=1)

    case = Case("malformed", {"A": config}, [first, second])
    case.checks.append(lambda c: check_malformed_frames(c, [frames[0], frames[2], frames[7]],
                                                        after_reset[1:]))
    return case


def case_ties():
    zero = model.Config(1, (0,) * model.MICS, (0,) * model.MICS, 200, 2)
    tiny = make_config(1, 0.2, 200, 2)
    circle = make_config(1, 60, 200, 2)
    rng = np.random.default_rng(1010)
    four = [(1.0, 60.0, 20.0), (1.0, 60.0, 110.0), (1.0, 60.0, 200.0), (1.0, 60.0, 290.0)]
    frame_configs = [zero, tiny, circle, circle]
    frame_talkers = [[(1.0, 40.0, 100.0)], [(1.0, 40.0, 100.0), (0.7, 60.0, 250.0)], four, []]
    samples = [talker_frame(rng, config, talkers)
               for config, talkers in zip(frame_configs, frame_talkers)]
    words = [w for frame in samples for w in model.frame_words(frame)]
    writes = {f: model.config_writes(config) + [apply_write(config)]
              for f, config in enumerate(frame_configs[:3])}
    segment = Segment(words, writes, frame_configs, frame_talkers, 4)
    case = Case("ties", {"A": zero, "B": tiny, "C": circle}, [segment], located=False)
    case.checks.append(check_ties)
    return case


def case_wide():
    # Arrays metres wide alias badly, which does not matter here. Their step phasors turn by
    # up to half a turn a bin, so the lanes' Booth digits take all their patterns. Mics 0 and
    # 1 of C stand 30 mm apart, which keeps a step of exactly 1024 in every lane.
    config_a = make_config(1, 2000, 200, 2)
    config_b = make_config(1, 3500, 200, 2, rotation_degrees=11.25)
    config_c = layout_config(1, [(0, 0), (30, 0), (4800, 0), (-4500, 1200), (2500, 4600),
                                 (-1800, -4900), (3900, -3700), (-4700, -3000)], 200, 2)
    rng = np.random.default_rng(1011)
    talkers = [(1.0, 40.0, 100.0), (0.6, 65.0, 280.0)]
    frame_configs = [config_a, config_b, config_c]
    samples = [talker_frame(rng, config, talkers) for config in frame_configs]
    words = [w for frame in samples for w in model.frame_words(frame)]
    writes = {f: model.config_writes(config) + [apply_write(config)]
              for f, config in enumerate(frame_configs)}
    segment = Segment(words, writes, frame_configs, [talkers] * 3, 3)
    case = Case("wide", {"A": config_a, "B": config_b, "C": config_c}, [segment],
                located=False)
    case.checks.append(check_step_digits)
    return case


def case_backpressure():
    config = make_config(1, 60, 200, 2)
    rng = np.random.default_rng(1008)
    both = [(1.0, 50.0, 10.0), (0.6, 35.0, 190.0)]

    # second talker stops after frame 0, so its slot runs out of HOLD by frame 3
    talkers = [both] + [both[:1]] * 3
    case = Case("backpressure", {"A": config}, [good_segment(rng, config, talkers, 4)])
    case.checks.append(check_slot_released)
    return case


def case_low_cut():
    cut = replace(make_config(1, 60, 200, 2), low_cut=1)
    plain = replace(cut, low_cut=0)
    rng = np.random.default_rng(1011)
    talkers = [(1.0, 40.0, 100.0), (0.6, 65.0, 280.0)]
    hum = (4.0, 75.0, 200.0)

    def segment(frame_configs, writes):
        samples = [talker_frame(rng, config, talkers, hum) for config in frame_configs]
        words = [w for frame in samples for w in model.frame_words(frame)]
        return Segment(words, writes, frame_configs, [talkers] * len(frame_configs),
                       len(frame_configs))

    def load(config):
        return model.config_writes(config) + [apply_write(config)]

    first = segment([cut] * 3, {0: load(cut)})
    second = segment([plain, cut, cut, plain], {0: load(plain), 1: load(cut), 3: load(plain)})
    case = Case("low_cut", {"A": cut, "B": plain}, [first, second], revision="B")
    case.checks.append(check_low_cut)
    return case

# Booth digits of the lanes' step phasors

# Digit j of a 12-bit step part is the bit pattern (b[2j+1], b[2j], b[2j-1]) with b[-1] = 0.
# Direction d of a pass is scored by lane d mod LANES.
DIGITS = 6
LANE_COUNTS = (3, 4, 5, 6)


def digit_patterns(values):
    bits = (np.asarray(values, dtype=np.int64) & 0xFFF) << 1
    return [(bits >> (2 * j)) & 7 for j in range(DIGITS)]


def reachable_digit_patterns():
    """(part, digit, pattern) of every step phasor that rnd4(rot(P)) can give."""
    x, y = model.rot_array(np.arange(65536))
    reachable = set()
    for part, values in enumerate((x, y)):
        for j, patterns in enumerate(digit_patterns(model._wrap_array((values + 8) >> 4, 12))):
            reachable.update((part, j, int(p)) for p in np.unique(patterns))
    return reachable


def frame_digit_patterns(record, lanes):
    """(lane, part, digit, pattern) of the step phasors of one frame's coarse and fine passes."""
    config = record.config
    shape = model.GRIDS[config.grid]
    directions = [(c, None) for c in range(shape.coarse_count)]
    lane = [c % lanes for c in range(shape.coarse_count)]
    directions += [(c, o) for c, _ in record.result.peaks for o in range(shape.fine_count)]
    lane += [f % lanes for f in range(len(record.result.peaks) * shape.fine_count)]
    lane = np.array(lane)
    theta, phi = model.direction_angle_arrays(config.grid, directions)
    step_i, step_q = model.delay_phasor_arrays(config.mic_x, config.mic_y, theta, phi)[2:]
    seen = set()
    for part, values in enumerate((step_i, step_q)):
        for j, patterns in enumerate(digit_patterns(values)):
            for l in range(lanes):
                seen.update((l, part, j, int(p)) for p in np.unique(patterns[lane == l]))
    return seen


def digit_frames(case, lanes):
    """Number of frames of the case in which each (lane, part, digit, pattern) occurs."""
    frames = {}
    for segment in case.segments:
        for record in segment.records:
            for key in frame_digit_patterns(record, lanes):
                frames[key] = frames.get(key, 0) + 1
    return frames


def digit_summary(case, reachable):
    lines = []
    for lanes in LANE_COUNTS:
        frames = digit_frames(case, lanes)
        total = lanes * len(reachable)
        twice = sum(1 for key, count in frames.items() if count >= 2)
        lines.append(f"{lanes} lanes {twice} of {total}")
    return f"  step digit patterns in two or more frames: {', '.join(lines)}"


# Self-checks

class CheckFailure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailure(message)


def check_strongest_talker(case):
    for s, segment in enumerate(case.segments):
        for record, talkers in zip(segment.records, segment.frame_talkers):
            grid = record.config.grid
            amplitude, theta, phi = max(talkers)
            target = nearest_coarse(grid, theta, phi)
            strongest = record.result.peaks[0][0]
            require(strongest in near_set(grid, target),
                    f"{case.name} segment {s} frame {record.number}: strongest coarse "
                    f"{strongest} is not next to talker direction {target}")


def check_ties(case):
    records = case.segments[0].records

    # all directions equal, so the index order decides everything
    result = records[0].result
    require(len(set(result.coarse_powers)) == 1 and len(set(result.fine_powers)) == 1,
            f"{case.name} frame 0: powers are not all equal")
    require(result.peaks == [(0, False), (1, True), (2, True), (3, True)],
            f"{case.name} frame 0: peaks {result.peaks}")
    require(all(offset == 0 for _, offset, _, _ in result.refined),
            f"{case.name} frame 0: refined offsets are not 0")

    # tied powers among the peaks
    result = records[1].result
    powers = [result.coarse_powers[c] for c, _ in result.peaks]
    require(len(set(powers)) < len(powers), f"{case.name} frame 1: no tie among the peaks")

    # four local maxima, then a frame of noise below every one of them
    strong = records[2].result
    require(not any(fill for _, fill in strong.peaks),
            f"{case.name} frame 2: fewer than four local maxima")
    weakest = min(strong.coarse_powers[c] for c, _ in strong.peaks)
    require(max(records[3].result.coarse_powers) < weakest,
            f"{case.name} frame 3: noise reaches the peaks of frame 2")


def check_weaker_found(case):
    segment = case.segments[1]
    amplitude, theta, phi = min(segment.frame_talkers[0])
    grid = segment.frame_configs[0].grid
    near = near_set(grid, nearest_coarse(grid, theta, phi))
    for record in segment.records:
        found = [c for c, o, p, fill in record.result.refined if not fill and c in near]
        require(found, f"{case.name} frame {record.number}: weaker talker not among the peaks")
    slots = segment.records[-1].slots
    require(any(slot.active and slot.coarse in near for slot in slots),
            f"{case.name}: no active slot holds the weaker talker")


def check_fills(case):
    fills_seen = 0
    for segment in case.segments:
        previous = [model.Slot()] * model.SLOTS
        for record in segment.records:
            fills_seen += sum(1 for peak in record.result.refined if peak[3])
            peaks = {(c, o, model.level(p)) for c, o, p, fill in record.result.refined
                     if not fill}
            for before, after in zip(previous, record.slots):
                if after.active and (after.coarse, after.offset, after.level) != (
                        before.coarse, before.offset, before.level):
                    require((after.coarse, after.offset, after.level) in peaks,
                            f"{case.name} frame {record.number}: a fill updated a slot")
            previous = record.slots
    require(fills_seen > 0, f"{case.name}: no fill appeared")


def check_step_digits(case):
    reachable = reachable_digit_patterns()
    for lanes in LANE_COUNTS:
        frames = digit_frames(case, lanes)
        missing = [(lane, part, j, pattern) for lane in range(lanes)
                   for part, j, pattern in sorted(reachable)
                   if frames.get((lane, part, j, pattern), 0) < 2]
        require(not missing,
                f"{case.name}: {len(missing)} step digit patterns at {lanes} lanes occur in fewer "
                f"than two frames, first (lane, part, digit, pattern) {missing[0] if missing else ''}")


def check_slot_released(case):
    records = case.segments[0].records
    released = [s for s, slot in enumerate(records[-1].slots)
                if not slot.active and records[0].slots[s].active]
    require(released, f"{case.name}: no slot went inactive")
    for s in released:
        require(records[-1].report[s + 1] & 0x0FFFFFFF == records[-2].report[s + 1] & 0x0FFFFFFF,
                f"{case.name}: inactive slot {s} changed its fields")


def check_config_schedule(case):
    loaded = loaded_indices(case, case.segments[0])
    require(loaded == [0, 0, 2, 2], f"{case.name}: configuration schedule {loaded}")


def check_malformed_frames(case, first_frames, second_frames):
    for segment, frames in zip(case.segments, (first_frames, second_frames)):
        taken, _ = model.intake_stream(segment.words)
        expected = [[(w.i, w.q) for w in frame] for frame in frames]
        require(taken == expected, f"{case.name}: intake kept the wrong frames")


def check_segment_counts(case):
    for s, segment in enumerate(case.segments):
        require(len(segment.records) == segment.expected_frames,
                f"{case.name} segment {s}: {len(segment.records)} frames processed, "
                f"expected {segment.expected_frames}")
        require(segment.drops == segment.expected_drops,
                f"{case.name} segment {s}: drop count {segment.drops}, "
                f"expected {segment.expected_drops}")
        for record, config in zip(segment.records, segment.frame_configs):
            require(record.config == config,
                    f"{case.name} segment {s} frame {record.number}: wrong configuration")


def check_low_cut(case):
    """Compares each segment with revision A, which ignores LOW_CUT."""
    for s, segment in enumerate(case.segments):
        records, _ = model.run_segment(segment.words, segment.writes_before_frame)
        for revision_a, revision_b in zip(records, segment.records):
            where = f"{case.name} segment {s} frame {revision_b.number}"
            if revision_b.config.low_cut:
                require(revision_a.report != revision_b.report,
                        f"{where}: the report does not show the low cut")
                require(all(a != b for a, b in zip(revision_a.result.coarse_powers,
                                                   revision_b.result.coarse_powers)),
                        f"{where}: a coarse power does not change with the low cut")
            else:
                require(revision_a.result.coarse_powers == revision_b.result.coarse_powers
                        and revision_a.result.fine_powers == revision_b.result.fine_powers,
                        f"{where}: powers differ without the low cut")
    loaded = [loaded_indices(case, segment) for segment in case.segments]
    require(loaded == [[0, 0, 0], [1, 0, 0, 1]], f"{case.name}: configuration schedule {loaded}")


def check_scalar_against_vector(case):
    """Runs the scalar path over a whole test-grid segment and compares every result."""
    segment = case.segments[0]
    records, drops = model.run_segment(segment.words, segment.writes_before_frame, scalar=True,
                                       revision=case.revision)
    require(drops == segment.drops, "scalar path: drop count differs")
    for scalar, vector in zip(records, segment.records):
        for name in ("phases", "coarse_powers", "fine_powers", "peaks", "refined"):
            require(getattr(scalar.result, name) == getattr(vector.result, name),
                    f"scalar path: {name} differ in frame {scalar.number}")
        require(scalar.slots == vector.slots, f"scalar path: slots differ in {scalar.number}")
        require(scalar.report == vector.report, f"scalar path: report differs in {scalar.number}")
    require(len(records) == len(segment.records), "scalar path: frame count differs")


def check_full_grid_units(case):
    """Compares the scalar units with the vector path on full-grid directions."""
    segment = case.segments[0]
    record = segment.records[0]
    config = record.config
    samples = model.intake_stream(segment.words)[0][0]
    directions = [(c, None) for c in range(512)] + [(c, o) for c in (0, 37, 511)
                                                     for o in range(64)]
    theta, phi = model.direction_angle_arrays(config.grid, directions)
    arrays = model.delay_phasor_arrays(config.mic_x, config.mic_y, theta, phi)
    for d, (c, o) in enumerate(directions):
        phasors = model.delay_phasors(config.mic_x, config.mic_y,
                                      *model.direction_angles(config.grid, c, o))
        for p, (start, step) in enumerate(phasors):
            vector = ((arrays[0][d, p], arrays[1][d, p]), (arrays[2][d, p], arrays[3][d, p]))
            require((start, step) == vector,
                    f"delay phasors differ at direction ({c}, {o}) pair {p}")

    bins = model.pair_bins(model.frame_phases(samples))
    for c in (record.result.peaks[0][0], 0, 255, 511):
        phasors = model.delay_phasors(config.mic_x, config.mic_y,
                                      *model.direction_angles(config.grid, c))
        require(model.lane_power(bins, phasors) == record.result.coarse_powers[c],
                f"full-grid lane power differs at coarse {c}")


def check_intake_corners():
    rng = np.random.default_rng(7)
    values = [(-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767), (0, 0),
              (1, 0), (-1, 0), (0, 1), (0, -1), (-32768, 0), (0, -32768), (-1, -1)]
    values += [tuple(int(v) for v in pair) for pair in rng.integers(-32768, 32768, (4000, 2))]
    vector = model.intake_phase_array([v[0] for v in values], [v[1] for v in values])
    for (i, q), phase in zip(values, vector):
        require(model.intake_phase(i, q) == int(phase), f"intake phase differs at ({i}, {q})")
    phases = [list(range(256))] + [[0] * 256] * 7
    table_i, table_q = model.pair_bin_arrays(phases)
    for d in range(256):
        require(model.pair_phasor(d) == (int(table_i[0, d]), int(table_q[0, d])),
                f"pair phasor differs at d = {d}")


# Output files

def loaded_indices(case, segment):
    order = list(case.configs.values())
    return [order.index(record.config) for record in segment.records]


def write_hex(path, digits, values):
    mask = (1 << (4 * digits)) - 1
    lines = [f"{len(values):0{digits}x}"] + [f"{v & mask:0{digits}x}" for v in values]
    path.write_text("\n".join(lines) + "\n")


def write_case(case):
    folder = CASES_DIR / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.hex"):
        old.unlink()

    for letter, config in case.configs.items():
        writes = model.config_writes(config)
        write_hex(folder / f"config_{letter}.hex", 10, [(a << 32) | d for a, d in writes])

    for s, segment in enumerate(case.segments):
        write_hex(folder / f"words_{s}.hex", 12, [w.encode() for w in segment.words])
        write_hex(folder / f"reports_{s}.hex", 8,
                  [w for record in segment.records for w in record.report])
        write_hex(folder / f"drops_{s}.hex", 8, [segment.drops])
        write_hex(folder / f"loaded_{s}.hex", 8, loaded_indices(case, segment))
        for record in segment.records:
            write_hex(folder / f"coarse_{s}_{record.number}.hex", 8, record.result.coarse_powers)
            write_hex(folder / f"fine_{s}_{record.number}.hex", 8, record.result.fine_powers)


def summary(case):
    lines = [f"{case.name}:"]
    for s, segment in enumerate(case.segments):
        lines.append(f"  segment {s}: {len(segment.words)} words, {len(segment.records)} frames, "
                     f"drop count {segment.drops}")
        for record in segment.records:
            peaks = " ".join(f"{c}/{o}:{model.level(p)}{'F' if fill else ''}"
                             for c, o, p, fill in record.result.refined)
            slots = " ".join(f"{slot.coarse}/{slot.offset}:{slot.level}" if slot.active else "-"
                             for slot in record.slots)
            lines.append(f"    frame {record.number}: peaks {peaks} | slots {slots}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", choices=("A", "B"), default="A",
                        help="A writes the cases of the frozen design, B those of the low cut")
    arguments = parser.parse_args()

    started = time.time()
    if arguments.revision == "B":
        builders = [case_low_cut]
    else:
        builders = [case_workload, case_talkers2, case_talkers4, case_fills, case_window,
                    case_ties, case_config, case_malformed, case_backpressure, case_wide]
    misses = []
    reachable = reachable_digit_patterns()

    try:
        check_intake_corners()
    except CheckFailure as failure:
        misses.append(str(failure))

    for build in builders:
        case = build()
        for segment in case.segments:
            segment.records, segment.drops = model.run_segment(
                segment.words, segment.writes_before_frame, revision=case.revision)
        write_case(case)
        print(summary(case))
        print(digit_summary(case, reachable))

        checks = [check_segment_counts] + case.checks
        if case.located:
            checks.append(check_strongest_talker)
        if case.name in ("talkers2", "low_cut"):
            checks.append(check_scalar_against_vector)
        if case.name == "workload":
            checks.append(check_full_grid_units)
        for check in checks:
            try:
                check(case)
            except CheckFailure as failure:
                misses.append(str(failure))

    print(f"time {time.time() - started:.1f} s")
    for miss in misses:
        print("SELF-CHECK MISS:", miss)
    if misses:
        sys.exit(1)
    print("all self-checks pass")


if __name__ == "__main__":
    main()
