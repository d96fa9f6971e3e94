#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spu_model as model

# Bench memory sizes, in entries. They must match tb/spu_tb.sv.
JAC_DEPTH = 65536
P_DEPTH = 4096
SP_DEPTH = 4096
WINDOW_WORDS = 32
VECTOR_WORDS = 8
WINDOW_DEPTH = 64
VECTOR_DEPTH = 256

BASE_SEED = 20240


# RANDOM VALUES

def random_float(rng, spread=3, centre=127):
    exponent = max(1, min(254, centre + rng.randint(-spread, spread)))
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def special_float(rng):
    choice = rng.randrange(6)
    if choice == 0:
        return 0
    if choice == 1:
        return 0x80000000
    if choice == 2:
        return (rng.getrandbits(1) << 31) | rng.randint(1, 0x7FFFFF)
    if choice == 3:
        return random_float(rng, 2, 127 - 100)
    if choice == 4:
        return random_float(rng, 2, 127 + 60)
    return random_float(rng, 0, 127) & 0x807FFFFF | (127 << 23)


class Values:
    """Draws floats: moderate values, with a share of special ones."""

    def __init__(self, rng, spread=3, special=0.01, wild=0.0, inverse_spread=None):
        self.rng = rng
        self.spread = spread
        self.special = special
        self.wild = wild
        self.inverse_spread = spread if inverse_spread is None else inverse_spread

    def draw(self, spread=None):
        rng = self.rng
        if self.wild and rng.random() < self.wild:
            return rng.choice([0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF])
        if rng.random() < self.special:
            return special_float(rng)
        return random_float(rng, self.spread if spread is None else spread)

    def observation(self, camera):
        jc = [[self.draw() for _ in range(6)] for _ in range(2)]
        jp = [[self.draw() for _ in range(3)] for _ in range(2)]
        return camera, jc, jp

    def inverse(self):
        return [self.draw(self.inverse_spread) for _ in range(6)]


# WINDOW SHAPES

def dealt_slices(sizes):
    loads = [0] * model.SLICES
    points = [0] * model.SLICES
    slices = []
    for count in sizes:
        chosen = model.deal(loads, points, count)
        slices.append(chosen)
        if chosen is None:
            break
        loads[chosen] += count
        points[chosen] += 1
    return slices


def full_window_sizes(rng, low=2, high=8):
    """Point sizes from low to high, mean about 4, that the dealing packs into exactly 2,048."""
    weights = {2: 3, 3: 4, 4: 4, 5: 3, 6: 2, 7: 1, 8: 1}
    while True:
        loads = [0] * model.SLICES
        points = [0] * model.SLICES
        sizes = []
        while sum(loads) < model.WINDOW_OBSERVATIONS:
            candidates = []
            for count in range(low, high + 1):
                chosen = model.deal(loads, points, count)
                if chosen is None:
                    continue
                feasible = True
                for s in range(model.SLICES):
                    load = loads[s] + (count if s == chosen else 0)
                    held = points[s] + (1 if s == chosen else 0)
                    room = model.SLICE_OBSERVATIONS - load
                    slots = model.SLICE_POINTS - held
                    if room and not low <= room <= high * slots:
                        feasible = False
                        break
                if feasible:
                    candidates.append(count)
            if not candidates:
                break
            count = rng.choices(candidates, [weights[c] for c in candidates])[0]
            chosen = model.deal(loads, points, count)
            loads[chosen] += count
            points[chosen] += 1
            sizes.append(count)
        if sum(loads) == model.WINDOW_OBSERVATIONS:
            return sizes


def spread_cameras(rng, sizes, cameras, distance=2):
    """Cameras for every observation so that a slice never repeats one within distance."""
    slices = dealt_slices(sizes)
    history = [[] for _ in range(model.SLICES)]
    result = []
    for count, chosen in zip(sizes, slices):
        point = []
        for _ in range(count):
            recent = history[chosen][-distance:]
            options = [c for c in range(cameras) if c not in recent] or list(range(cameras))
            camera = rng.choice(options)
            history[chosen].append(camera)
            point.append(camera)
        result.append(point)
    return result


def random_cameras(rng, sizes, cameras):
    return [[rng.randrange(cameras) for _ in range(count)] for count in sizes]


def build_points(values, camera_lists):
    return [(values.inverse(), [values.observation(c) for c in cams]) for cams in camera_lists]


def random_p(values, cameras, beats=None, last_at=None):
    beats = cameras if beats is None else beats
    last_at = beats - 1 if last_at is None else last_at
    return [(model.pack([values.draw() for _ in range(6)]), i == last_at) for i in range(beats)]


# CASE FILES

class CaseSet:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.jac = []
        self.windows = []                     # (info words, Window or None)
        self.p = []
        self.sp = []
        self.vectors = []

    def add_window(self, beats, expect=None):
        status, window, consumed = model.parse_window(beats)
        if consumed != len(beats):
            raise ValueError(f"{self.name}: window ends after {consumed} of {len(beats)} beats")
        if expect is not None and status != expect:
            raise ValueError(f"{self.name}: window status {status}, wanted {expect}")
        info = [0] * WINDOW_WORDS
        info[0] = len(self.jac)
        info[1] = len(beats)
        info[2] = beats[0][0] & 0x7F
        info[3] = status
        if window is not None:
            info[4] = max(window.slice_observations)
            info[5] = sum(window.slice_observations)
            info[6] = len(window.points)
            info[7] = window.busiest()
            info[8:16] = window.slice_observations
            info[16:24] = window.slice_points
        self.jac.extend(beats)
        self.windows.append((info, window))
        return len(self.windows) - 1

    def add_vector(self, window_index, p_beats):
        window = self.windows[window_index][1]
        status, answer = model.product(window, p_beats)
        kind = {0: 0, model.STATUS_P_SHORT: 1, model.STATUS_P_LONG: 2}[status]
        info = [0] * VECTOR_WORDS
        info[0] = len(self.p)
        info[1] = len(p_beats)
        info[2] = len(self.sp)
        info[3] = window.cameras
        info[4] = kind
        info[5] = window_index
        self.p.extend(p_beats)
        self.sp.extend(answer)
        self.vectors.append(info)
        return len(self.vectors) - 1

    def write(self, directory):
        checks = [
            (len(self.jac), JAC_DEPTH, "Jacobian beats"),
            (len(self.p), P_DEPTH, "p beats"),
            (len(self.sp), SP_DEPTH, "S*p beats"),
            (len(self.windows), WINDOW_DEPTH, "windows"),
            (len(self.vectors), VECTOR_DEPTH, "vectors"),
        ]
        for used, depth, what in checks:
            if used > depth:
                raise ValueError(f"{self.name}: {used} {what}, bench holds {depth}")

        title = f"// generated by model/gen_cases.py from seed {self.seed}\n"

        def beat_lines(beats, width, digits):
            return [f"{(int(last) << width) | data:0{digits}x}\n" for data, last in beats]

        def word_lines(rows):
            return [f"{word:08x}\n" for row in rows for word in row]

        files = {
            "jac": beat_lines(self.jac, 256, 65),
            "win": word_lines(info for info, _ in self.windows),
            "p": beat_lines(self.p, 192, 49),
            "vec": word_lines(self.vectors),
            "sp": beat_lines(self.sp, 192, 49),
        }
        for suffix, lines in files.items():
            with open(os.path.join(directory, f"{self.name}_{suffix}.hex"), "w") as handle:
                handle.write(title)
                handle.writelines(lines)


# RUNS
# The bench takes windows and vectors by index, in the order they are added here.

# Further windows of the sustained workload, each drawn from a seed of its own. All of them missed
# 40.5 with three or four multipliers before the schedule's present staging and shares (seed 1019
# with four only; the others with three, and 1001, 1008 and 1014 with four as well).
WORKLOAD_SEEDS = [1001, 1008, 1009, 1010, 1014, 1018, 1019]


def add_workload_window(cases, rng):
    values = Values(rng, special=0.0)
    sizes = full_window_sizes(rng)
    cameras = spread_cameras(rng, sizes, 64, distance=1)
    window = cases.add_window(model.window_beats(64, build_points(values, cameras)), 0)
    cases.add_vector(window, random_p(values, 64))


def run_workload(cases):
    add_workload_window(cases, cases.rng)
    for seed in WORKLOAD_SEEDS:
        add_workload_window(cases, random.Random(seed))


def run_windows(cases):
    rng = cases.rng
    values = Values(rng)
    shapes = [[8] * 256, [5] * 200, [4] * 512, [2] * 512, [5] * 256 + [3] * 256]
    for sizes in shapes:
        window = cases.add_window(model.window_beats(64, build_points(values, random_cameras(rng, sizes, 64))), 0)
        cases.add_vector(window, random_p(values, 64))

    # wide exponents, with infinities and NaNs among the data
    wide = Values(rng, spread=20, special=0.02, wild=0.0004, inverse_spread=10)
    sizes = [4] * 64
    window = cases.add_window(model.window_beats(64, build_points(wide, random_cameras(rng, sizes, 64))), 0)
    cases.add_vector(window, random_p(wide, 64))
    cases.add_vector(window, random_p(Values(rng, spread=20, special=0.05), 64))

    # Sums close to 2^128. Jc is positive, so every term of a camera takes the sign of its p, and
    # the exponent of p sets which accumulators and tree sums overflow to infinity.
    window = cases.add_window(model.window_beats(8, large_points(rng, 32, 8, 8)), 0)
    cases.add_vector(window, large_p(rng, 8, [54, 56, 57, 58, 59, 60, 61, 62], negative=[3, 6]))
    cases.add_vector(window, large_p(rng, 8, [53, 54, 54, 55, 55, 56, 56, 52], negative=[1]))


def large_points(rng, count, size, cameras):
    def positive(exponent):
        return (max(1, min(254, exponent + rng.randint(-1, 1))) << 23) | rng.getrandbits(23)

    points = []
    for _ in range(count):
        inverse = [random_float(rng, 1) for _ in range(6)]
        observations = []
        for _ in range(size):
            jc = [[positive(127 + 30) for _ in range(6)] for _ in range(2)]
            jp = [[random_float(rng, 2, 127 - 40) for _ in range(3)] for _ in range(2)]
            observations.append((rng.randrange(cameras), jc, jp))
        points.append((inverse, observations))
    return points


def large_p(rng, cameras, exponents, negative=()):
    beats = []
    for c in range(cameras):
        values = [(int(c in negative) << 31) | ((127 + exponents[c] + rng.randint(-1, 1)) << 23) | rng.getrandbits(23)
                  for _ in range(6)]
        beats.append((model.pack(values), c == cameras - 1))
    return beats


def corrupt(beats, index, data=None, last=None):
    beats = list(beats)
    old_data, old_last = beats[index]
    beats[index] = (old_data if data is None else data, old_last if last is None else last)
    return beats


def run_rejects(cases):
    rng = cases.rng
    values = Values(rng)

    # 0: good window and its vector 0
    sizes = [rng.randint(1, 6) for _ in range(20)]
    first = cases.add_window(model.window_beats(8, build_points(values, random_cameras(rng, sizes, 8))), 0)
    cases.add_vector(first, random_p(values, 8))

    # 1: 409 points of 5 cannot be dealt
    sizes = [5] * 409
    cases.add_window(model.window_beats(8, build_points(values, random_cameras(rng, sizes, 8))),
                     model.STATUS_REJECT)

    # 2: the good window that follows every refused one, vectors 1 and 2
    sizes = [rng.randint(1, 6) for _ in range(24)]
    points = build_points(values, random_cameras(rng, sizes, 10))
    good = cases.add_window(model.window_beats(10, points), 0)
    cases.add_vector(good, random_p(values, 10))
    cases.add_vector(good, random_p(values, 10))

    # 3 onwards: format errors, one fault each
    base = model.window_beats(10, points)
    fmt = model.STATUS_FORMAT
    second_point = 1 + 1 + 3 * sizes[0]
    header = base[0][0]

    bad = corrupt(base, second_point, data=(base[second_point][0] & ~(0xFF << 248)) | (0x04 << 248))
    cases.add_window(bad, fmt)                                       # unknown record type

    bad = corrupt(base, second_point, data=(base[second_point][0] & ~(0xFF << 248)) | (0x03 << 248))
    cases.add_window(bad, fmt)                                       # observation where a point is due

    bad = corrupt(base[:second_point + 3], second_point + 2, last=True)
    cases.add_window(bad, fmt)                                       # tlast on beat 1 of an observation

    bad = corrupt(base[:second_point], second_point - 1, last=True)
    cases.add_window(bad, fmt)                                       # tlast before the last point

    camera_beat = 2
    bad = corrupt(base, camera_beat, data=(base[camera_beat][0] & ~(0x3F << 192)) | (12 << 192))
    cases.add_window(bad, fmt)                                       # camera 12 of 10

    bad = corrupt(base, camera_beat, data=(base[camera_beat][0] & ~(0x3F << 192)) | (10 << 192))
    cases.add_window(bad, fmt)                                       # camera N exactly

    bad = corrupt(base, 1, data=base[1][0] & ~(0xFFF << 192))
    cases.add_window(bad, fmt)                                       # point with n = 0

    bad = corrupt(base, 1, data=(base[1][0] & ~(0xFFF << 192)) | (257 << 192))
    cases.add_window(bad, fmt)                                       # point with n = 257

    bad = corrupt(base, 0, data=header & ~0x7F)
    cases.add_window(bad, fmt)                                       # N = 0

    bad = corrupt(base, 0, data=(header & ~0x7F) | 65)
    cases.add_window(bad, fmt)                                       # N = 65

    bad = corrupt(base, 0, data=header + (1 << 32))
    cases.add_window(bad, fmt)                                       # one observation more in the header

    bad = corrupt(base, 0, data=header + (1 << 16))
    cases.add_window(bad, fmt)                                       # one point more in the header

    bad = corrupt(base, len(base) - 1, last=False) + [(model.point_beat(1, values.inverse()), True)]
    cases.add_window(bad, fmt)                                       # tlast missing on the last beat

    bad = [(model.header_beat(10, 24, sum(sizes)), True)]
    cases.add_window(bad, fmt)                                       # header alone


def run_cameras(cases):
    rng = cases.rng
    values = Values(rng)
    for cameras, count in [(1, 30), (40, 100), (64, 150)]:
        sizes = [rng.randint(1, 8) for _ in range(count)]
        window = cases.add_window(model.window_beats(cameras, build_points(values, random_cameras(rng, sizes, cameras))), 0)
        cases.add_vector(window, random_p(values, cameras))
        cases.add_vector(window, random_p(values, cameras))


def run_p_length(cases):
    rng = cases.rng
    values = Values(rng)
    sizes = [rng.randint(1, 6) for _ in range(60)]
    window = cases.add_window(model.window_beats(40, build_points(values, random_cameras(rng, sizes, 40))), 0)
    cases.add_vector(window, random_p(values, 40, beats=39))          # 0: one beat short
    cases.add_vector(window, random_p(values, 40))                    # 1
    cases.add_vector(window, random_p(values, 40, beats=41))          # 2: one beat long
    cases.add_vector(window, random_p(values, 40))                    # 3
    cases.add_vector(window, random_p(values, 40, beats=1))           # 4: tlast on beat 0
    cases.add_vector(window, random_p(values, 40, beats=47))          # 5: seven beats long
    cases.add_vector(window, random_p(values, 40))                    # 6

    sizes = [3, 2, 4]
    window = cases.add_window(model.window_beats(1, build_points(values, random_cameras(rng, sizes, 1))), 0)
    cases.add_vector(window, random_p(values, 1, beats=2))            # 7: N = 1, one beat long
    cases.add_vector(window, random_p(values, 1))                     # 8


def repeat_sequence(rng, length, cameras, rotation):
    """Camera sequence for one slice with repeats at distances 1 to 7."""
    sequence = []
    distances = list(range(1, 8))
    distances = distances[rotation % 7:] + distances[:rotation % 7]
    for distance in distances:
        used = set(sequence[-7:])
        options = [c for c in range(cameras) if c not in used]
        repeated = rng.choice(options)
        fillers = rng.sample([c for c in range(cameras) if c != repeated and c not in used], distance - 1)
        sequence += [repeated] + fillers + [repeated]
    # a run of one camera and an alternating pair
    a, b = rng.sample(range(cameras), 2)
    sequence += [a, a, a, b, a, b, a]
    while len(sequence) < length:
        used = set(sequence[-7:])
        sequence.append(rng.choice([c for c in range(cameras) if c not in used]))
    return sequence[:length]


def run_repeats(cases):
    rng = cases.rng
    values = Values(rng)
    cameras = 16
    sizes = [rng.randint(2, 6) for _ in range(128)]
    slices = dealt_slices(sizes)
    lengths = [sum(n for n, s in zip(sizes, slices) if s == t) for t in range(model.SLICES)]
    sequences = [repeat_sequence(rng, lengths[t], cameras, t) for t in range(model.SLICES)]
    positions = [0] * model.SLICES
    camera_lists = []
    for count, chosen in zip(sizes, slices):
        camera_lists.append(sequences[chosen][positions[chosen]:positions[chosen] + count])
        positions[chosen] += count
    window = cases.add_window(model.window_beats(cameras, build_points(values, camera_lists)), 0)
    cases.add_vector(window, random_p(values, cameras))
    cases.add_vector(window, random_p(values, cameras))

    # the same camera on every observation, one point per slice
    sizes = [9, 3, 14, 1, 7, 2, 6, 11]
    window = cases.add_window(model.window_beats(3, build_points(values, [[1] * n for n in sizes])), 0)
    cases.add_vector(window, random_p(values, 3))

    # In slice 0, q row 0 cancels exactly and q row 1 falls below 2^-126 on its second term.
    tiny = 0x20000000                                                 # 2^-63
    moderate = values.draw()
    jc = [[moderate, moderate ^ 0x80000000] + [values.draw() for _ in range(4)],
          [0x20400000, 0xA0200000] + [values.draw() for _ in range(4)]]
    jp = [[values.draw() for _ in range(3)] for _ in range(2)]
    point = (values.inverse(), [(0, jc, jp), values.observation(1)])
    window = cases.add_window(model.window_beats(2, [point]), 0)
    p = random_p(values, 2)
    p[0] = (model.pack([tiny, tiny] + [values.draw() for _ in range(4)]), False)
    cases.add_vector(window, p)


def run_both_valid(cases):
    rng = cases.rng
    values = Values(rng)
    for _ in range(2):
        sizes = [rng.randint(1, 4) for _ in range(24)]
        cases.add_window(model.window_beats(8, build_points(values, random_cameras(rng, sizes, 8))), 0)
    # vector 2k against window 0 and 2k + 1 against window 1, same p
    for _ in range(9):
        p = random_p(values, 8)
        cases.add_vector(0, p)
        cases.add_vector(1, p)


def run_random_ready(cases):
    rng = cases.rng
    values = Values(rng)
    shapes = [
        [3, 40, 7, 100, 1, 20, 5, 60, 2, 9, 30],
        [50, 10, 200],
        [rng.randint(1, 12) for _ in range(300)],
    ]
    for sizes in shapes:
        window = cases.add_window(model.window_beats(64, build_points(values, random_cameras(rng, sizes, 64))), 0)
        cases.add_vector(window, random_p(values, 64))
        cases.add_vector(window, random_p(values, 64))


def run_core_reset(cases):
    rng = cases.rng
    values = Values(rng)
    for cameras, count in [(32, 80), (48, 100)]:
        sizes = [rng.randint(1, 6) for _ in range(count)]
        window = cases.add_window(model.window_beats(cameras, build_points(values, random_cameras(rng, sizes, cameras))), 0)
        cases.add_vector(window, random_p(values, cameras))
        cases.add_vector(window, random_p(values, cameras))

    # 2: a long product for resets deep in pass two, vector 4 cut, vector 5 checked
    sizes = [rng.randint(2, 6) for _ in range(160)]
    window = cases.add_window(model.window_beats(64, build_points(values, spread_cameras(rng, sizes, 64))), 0)
    cases.add_vector(window, random_p(values, 64))
    cases.add_vector(window, random_p(values, 64))


def run_ring_reset(cases):
    rng = cases.rng
    values = Values(rng)
    for cameras, count in [(64, 200), (20, 90)]:
        sizes = [rng.randint(1, 7) for _ in range(count)]
        window = cases.add_window(model.window_beats(cameras, build_points(values, random_cameras(rng, sizes, cameras))), 0)
        cases.add_vector(window, random_p(values, cameras))


def run_reset_lengths(cases):
    rng = cases.rng
    values = Values(rng)

    # 0: small window for every step, 1: FORMAT in one beat, 2: random traffic
    tiny = cases.add_window(model.window_beats(2, build_points(values, [[1], [0, 1]])), 0)
    cases.add_vector(tiny, random_p(values, 2))
    cases.add_window([(model.header_beat(2, 2, 3), True)], model.STATUS_FORMAT)
    sizes = [rng.randint(1, 8) for _ in range(60)]
    traffic = cases.add_window(model.window_beats(64, build_points(values, random_cameras(rng, sizes, 64))), 0)
    cases.add_vector(traffic, random_p(values, 64))


def run_ring(cases):
    rng = cases.rng
    values = Values(rng)

    # 0: slice 0 holds 256 observations
    sizes = [256, 10, 20, 30, 40, 50, 60, 70, 5, 5, 5]
    first = cases.add_window(model.window_beats(16, build_points(values, random_cameras(rng, sizes, 16))), 0)
    cases.add_vector(first, random_p(values, 16))                     # 0
    cases.add_vector(first, random_p(values, 16, beats=15))           # 1: short
    cases.add_vector(first, random_p(values, 16, beats=17))           # 2: long

    # 1: other counts
    sizes = [rng.randint(1, 9) for _ in range(70)]
    second = cases.add_window(model.window_beats(16, build_points(values, random_cameras(rng, sizes, 16))), 0)
    cases.add_vector(second, random_p(values, 16))                    # 3

    # 2: FORMAT, 3: REJECT after eight points of one
    cases.add_window([(model.header_beat(16, 3, 3), True)], model.STATUS_FORMAT)
    sizes = [1] * 8 + [256]
    cases.add_window(model.window_beats(16, build_points(values, random_cameras(rng, sizes, 16))),
                     model.STATUS_REJECT)

    # 4: point counts from 1 to 44 across the slices, 5: 64 points in every slice
    sizes = [1, 2, 4, 8, 16, 32, 64, 128] + [1] * 200
    window = cases.add_window(model.window_beats(16, build_points(values, random_cameras(rng, sizes, 16))), 0)
    cases.add_vector(window, random_p(values, 16))                    # 4
    sizes = [1] * 512
    window = cases.add_window(model.window_beats(64, build_points(values, random_cameras(rng, sizes, 64))), 0)
    cases.add_vector(window, random_p(values, 64))                    # 5

    # 6: one observation, for many short products
    window = cases.add_window(model.window_beats(1, build_points(values, [[0]])), 0)
    cases.add_vector(window, random_p(values, 1))                     # 6


def run_rates(cases):
    rng = cases.rng
    values = Values(rng, special=0.0)
    for points, size in [(64, 1), (64, 2), (32, 8), (8, 32), (1, 256)]:
        sizes = [size] * (points * model.SLICES)
        slices = dealt_slices(sizes)
        if any(slices.count(s) != points for s in range(model.SLICES)):
            raise ValueError(f"rates: {points} points of {size} are not dealt evenly")
        cameras = spread_cameras(rng, sizes, 64, distance=1)
        window = cases.add_window(model.window_beats(64, build_points(values, cameras)), 0)
        cases.add_vector(window, random_p(values, 64))


RUNS = [
    ("workload", run_workload),
    ("windows", run_windows),
    ("rejects", run_rejects),
    ("cameras", run_cameras),
    ("p_length", run_p_length),
    ("repeats", run_repeats),
    ("both_valid", run_both_valid),
    ("random_ready", run_random_ready),
    ("core_reset", run_core_reset),
    ("ring_reset", run_ring_reset),
    ("reset_lengths", run_reset_lengths),
    ("ring", run_ring),
    ("rates", run_rates),
]


def main():
    parser = argparse.ArgumentParser(description="write the bench's case files")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="runs to write")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for number, (name, build) in enumerate(RUNS):
        if args.only and name not in args.only:
            continue
        cases = CaseSet(name, BASE_SEED + number)
        build(cases)
        cases.write(args.out)
        print(f"{name}: {len(cases.windows)} windows, {len(cases.vectors)} vectors, {len(cases.jac)} beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
