#!/usr/bin/env python3
import argparse
import collections
import functools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lva_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAX_RECORDS = 20000
MASK64 = (1 << 64) - 1


class SplitMix:
    # own generator, so that the cases do not depend on the Python or NumPy version
    def __init__(self, seed):
        self.state = seed & MASK64

    def bits(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, count):
        return self.bits() % count

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, percent):
        return self.below(100) < percent

    def choice(self, items):
        return items[self.below(len(items))]


class Case:
    def __init__(self):
        self.strips = []
        self.vectors = []
        self.prev = []
        self.next = []

    def add_strip(self, registers, vectors, previous, following):
        rows = model.decode_registers(registers).block_rows
        assert len(vectors) == 32 * rows
        assert len(previous) == len(following) == 8 * rows
        self.strips.append(registers)
        self.vectors.extend(vectors)
        self.prev.extend(pack_frame(previous))
        self.next.extend(pack_frame(following))


def pack_frame(frame):
    words = []
    for line in frame:
        assert len(line) == 256 and all(0 <= value <= 255 for value in line)
        for word in range(64):
            words.append(sum(line[4 * word + k] << (8 * k) for k in range(4)))
    return words


def random_line(rng):
    return [rng.below(256) for _ in range(256)]


def wave_line(rng, half_period):
    # inverted by a shift of half_period, so a wrong layer costs about 128 a tap
    phase = rng.below(2 * half_period)
    return [48 + 128 * (((x + phase) // half_period) % 2) + rng.below(32) for x in range(256)]


def periodic_line(rng, period):
    pattern = [rng.below(256) for _ in range(period)]
    return [pattern[x % period] for x in range(256)]


# line y of the next frame is line y - vy of the previous one moved by mx, with motions[y] = (mx, vy)
def moved_frame(rng, previous, motions, noise=None):
    lines = len(previous)
    following = []
    for y in range(lines):
        mx, vy = motions[y]
        source = y - vy
        line = []
        for x in range(256):
            if 0 <= source < lines and 0 <= x - mx < 256:
                value = previous[source][x - mx]
            else:
                value = rng.below(256)
            if noise is not None:
                value = min(255, value + noise(x, y))
            line.append(value)
        following.append(line)
    return following


def coherent_field(rng, rows, palette, keep_percent):
    field = []
    for r in range(rows):
        row = []
        for b in range(32):
            if b > 0 and rng.chance(keep_percent):
                row.append(row[-1])
            elif r > 0 and rng.chance(keep_percent):
                row.append(field[r - 1][b])
            else:
                row.append(rng.choice(palette))
        field.append(row)
    return field


def random_vector(rng):
    if rng.chance(15):
        return (rng.between(-128, 127), rng.between(-16, 15))
    return (rng.between(-60, 60), rng.between(-9, 9))


# cases

def workload():
    rng = SplitMix(101)
    case = Case()
    plan = [
        ((0, 2, 16, 64), (13, 0), (-7, 0), 2),
        ((192, 2, 24, 48), (22, -4), (4, -4), 1),
        ((384, 2, 8, 96), (-31, 2), (-9, 2), 2),
    ]
    for registers, first, second, stripe in plan:
        rows = registers[1]
        vectors = []
        for r in range(rows):
            for b in range(32):
                mvx, mvy = first if (b // stripe) % 2 == 0 else second
                vectors.append((mvx, mvy, 1))

        # line y of the next frame moves with the first vector on even lines and the second on odd ones
        half_period = abs(first[0] - second[0])
        previous = [wave_line(rng, half_period) for _ in range(8 * rows)]
        motions = [first if y % 2 == 0 else second for y in range(8 * rows)]
        case.add_strip(registers, vectors, previous, moved_frame(rng, previous, motions))
    return case


def random_case():
    rng = SplitMix(202)
    case = Case()
    strip_x = rng.below(2048)
    for _ in range(3):
        rows = rng.between(2, 4)
        hysteresis = rng.choice([0, rng.below(32), rng.below(64), rng.below(256)])
        penalty = rng.choice([0, rng.below(64), rng.below(256), rng.below(512)])
        registers = (strip_x, rows, hysteresis, penalty)
        strip_x = rng.choice([0, (strip_x + 192) % 2048, (strip_x + 192) % 2048, rng.below(2048)])

        palette = [random_vector(rng) for _ in range(4)]
        field = coherent_field(rng, rows, palette, 60)
        vectors = []
        for r in range(rows):
            for b in range(32):
                mvx, mvy = field[r][b] if rng.chance(85) else random_vector(rng)
                vectors.append((mvx, mvy, int(rng.chance(40))))

        previous = [random_line(rng) for _ in range(8 * rows)]
        motions = []
        for _ in range(8 * rows):
            mvx, mvy = model.clamp_vector(*rng.choice(palette))
            motions.append((mvx, mvy))
        following = moved_frame(rng, previous, motions, noise=lambda x, y: rng.below(9))
        case.add_strip(registers, vectors, previous, following)
    return case


EXTREME_X = [58, -58, 57, -57, 127, -128, 59, -70, 100]
EXTREME_Y = [8, -8, 7, -7, 15, -16, 9, -9]


def extremes():
    rng = SplitMix(303)
    case = Case()
    for registers in [(0, 4, 16, 64), (1856, 4, 5, 200), (0, 1, 40, 0)]:
        rows = registers[1]

        # each half of the strip's rows gets columns of one vector, extreme near the strip's ends
        field = []
        for _ in range(2):
            columns = []
            for b in range(32):
                if b <= 6 or b >= 25 or rng.chance(30):
                    columns.append((rng.choice(EXTREME_X), rng.choice(EXTREME_Y)))
                else:
                    columns.append(random_vector(rng))
            field.append(columns)

        vectors = []
        for r in range(rows):
            columns = field[0] if 2 * r < rows else field[1]
            for b in range(32):
                edge = b in (4, 5, 26, 27) or rng.chance(25)
                vectors.append(columns[b] + (int(edge),))

        previous = [random_line(rng) for _ in range(8 * rows)]
        following = [random_line(rng) for _ in range(8 * rows)]
        case.add_strip(registers, vectors, previous, following)
    return case


# columns 0 to 127 match both layers up to a small noise, so that SAD0 and SAD1 stay within the
# hysteresis and the left state decides, and columns 128 to 255 favour one layer by line
def two_region_frame(rng, rows, first, second, period):
    lines = 8 * rows
    half_period = abs(first[0] - second[0])
    previous = []
    for _ in range(lines):
        left = periodic_line(rng, period)
        right = wave_line(rng, half_period)
        previous.append(left[:128] + right[128:])

    # within a block row, lines 0 to 4 move with the second vector and lines 5 to 7 with the first
    motions = [second if y % 8 < 5 else first for y in range(lines)]
    noise = [[rng.between(4, 10) if x < 128 else 0 for x in range(256)] for _ in range(lines)]
    return previous, moved_frame(rng, previous, motions, noise=lambda x, y: noise[y][x])


def stripe_vectors(rows, first, second, edge_of):
    vectors = []
    for r in range(rows):
        for b in range(32):
            mvx, mvy = first if b % 2 == 0 else second
            vectors.append((mvx, mvy, int(edge_of(r, b))))
    return vectors


def seam_strips():
    rng = SplitMix(404)
    strips = []
    # block 27 is not edge-band in one block row of the first two strips, and the last strip is
    # taller than the one before, so a stale depth-order map entry would show in strips 2 and 3
    plan = [
        ((0, 3, 16, 64), (10, 0), (-6, 0), 16, 1),
        ((192, 3, 16, 0), (4, 0), (-4, 0), 8, 2),
        ((384, 2, 70, 64), (6, 0), (-10, 0), 16, None),
        ((576, 3, 40, 16), (-3, 0), (5, 0), 8, None),
    ]
    for registers, first, second, period, missing in plan:
        rows = registers[1]
        edge = (lambda r, b: b in (4, 5, 6, 7, 8, 23, 24, 25, 26) or (b == 27 and r != missing))
        previous, following = two_region_frame(rng, rows, first, second, period)
        strips.append((registers, stripe_vectors(rows, first, second, edge), previous, following))
    return strips


def seam():
    case = Case()
    for strip in seam_strips():
        case.add_strip(*strip)
    return case


# strip 3 of the seam case as the first strip after a reset, then a four-row strip after a
# two-row one, whose rows 2 and 3 lie below the shorter strip
def seam_restart():
    rng = SplitMix(414)
    case = Case()
    case.add_strip(*seam_strips()[3])
    edge = (lambda r, b: b in (4, 5, 6, 7, 8, 23, 24, 25, 26, 27))
    plan = [
        ((768, 2, 24, 48), (8, 0), (-4, 0), 8),
        ((960, 4, 40, 16), (-3, 0), (5, 0), 8),
    ]
    for registers, first, second, period in plan:
        rows = registers[1]
        previous, following = two_region_frame(rng, rows, first, second, period)
        case.add_strip(registers, stripe_vectors(rows, first, second, edge), previous, following)
    return case


def short_strips():
    rng = SplitMix(505)
    case = Case()
    strip_x = 0
    for rows in (4, 1, 5, 2):
        registers = (strip_x, rows, 16, 64)
        strip_x += 192
        palette = [random_vector(rng) for _ in range(4)]
        vertical = [(rng.between(-58, 58), rng.choice(EXTREME_Y)) for _ in range(4)]
        field = coherent_field(rng, rows, palette, 60)
        extreme_field = coherent_field(rng, rows, vertical, 70)

        vectors = []
        for r in range(rows):
            last = r >= rows - 2
            for b in range(32):
                mvx, mvy = extreme_field[r][b] if last else field[r][b]
                edge = rng.chance(75 if r == rows - 1 else 25)
                vectors.append((mvx, mvy, int(edge)))

        previous = [random_line(rng) for _ in range(8 * rows)]
        motions = [model.clamp_vector(*rng.choice(vertical if y >= 8 * rows - 16 else palette)) for y in range(8 * rows)]
        following = moved_frame(rng, previous, motions, noise=lambda x, y: rng.below(9))
        case.add_strip(registers, vectors, previous, following)
    return case


def strip_registers():
    rng = SplitMix(606)
    case = Case()
    # BLOCK_ROWS 0 is taken as 1, and bits above each register's field are ignored
    plan = [
        (0, 2, 16, 64),
        (192, 1, 0, 0),
        (0x0800, 2, 60, 0),
        (192, 1, 4095, 0),
        (384, 0, 0, 4095),
        (1900, 2, 0x8005, 30),
        (2047, 1, 100, 0xF00A),
    ]
    pairs = [((10, 0), (-6, 0), 16), ((4, 0), (-4, 0), 8), ((6, 0), (-10, 0), 16), ((-3, 0), (5, 0), 8)]
    for index, registers in enumerate(plan):
        rows = model.decode_registers(registers).block_rows
        first, second, period = pairs[index % len(pairs)]
        previous, following = two_region_frame(rng, rows, first, second, period)
        edge = [[b in (4, 27) or rng.chance(45) for b in range(32)] for _ in range(rows)]
        case.add_strip(registers, stripe_vectors(rows, first, second, lambda r, b: edge[r][b]), previous, following)
    return case


def diagonal():
    rng = SplitMix(707)
    case = Case()
    bands = [
        ((0, 12, 16, 64), lambda r, b: 0 <= b - 4 - 2 * r <= 2),
        ((192, 12, 8, 32), lambda r, b: 0 <= 27 - r - b <= 2),
    ]
    for registers, in_band in bands:
        rows = registers[1]
        palette = [random_vector(rng) for _ in range(4)]
        field = coherent_field(rng, rows, palette, 50)
        vectors = [field[r][b] + (int(in_band(r, b)),) for r in range(rows) for b in range(32)]
        previous = [random_line(rng) for _ in range(8 * rows)]
        motions = [model.clamp_vector(*rng.choice(palette)) for _ in range(8 * rows)]
        following = moved_frame(rng, previous, motions, noise=lambda x, y: rng.below(9))
        case.add_strip(registers, vectors, previous, following)
    return case


def row_transition():
    rng = SplitMix(808)
    case = Case()
    # columns up to 17 clamp to (58, 8), from 19 on to (-58, -8), and column 18 holds (57, 7)
    down = [(58, 8), (127, 15), (100, 9)]
    up = [(-58, -8), (-128, -16), (-70, -9)]
    # each row is edge-band from its first block to block 27, so the matcher and not the luma sets the pace
    firsts = [4, 16, 10, 4, 16]
    for registers in [(0, 5, 16, 64), (192, 5, 0, 0)]:
        rows = registers[1]
        vectors = []
        for r in range(rows):
            first = firsts[r % len(firsts)]
            for b in range(32):
                if b <= 17:
                    mvx, mvy = rng.choice(down)
                elif b == 18:
                    mvx, mvy = (57, 7)
                else:
                    mvx, mvy = rng.choice(up)
                vectors.append((mvx, mvy, int(first <= b <= 27)))
        previous = [random_line(rng) for _ in range(8 * rows)]
        following = [random_line(rng) for _ in range(8 * rows)]
        case.add_strip(registers, vectors, previous, following)
    return case


def depth_map():
    rng = SplitMix(923)
    case = Case()
    # a checkerboard of two vectors leaves the middle block rows undecided, low-contrast
    # noise keeps both layers' SADs close, so the front above from the depth-order map and
    # the seam state both change the choice
    plan = [(0, 4, rng.below(8), 40 + rng.below(40)), (192, 4, rng.below(8), 40 + rng.below(40))]
    for registers in plan:
        rows = registers[1]
        previous = [[128 + rng.below(24) for _ in range(256)] for _ in range(8 * rows)]
        following = [[128 + rng.below(24) for _ in range(256)] for _ in range(8 * rows)]
        # block 15 is left out, so a row holds 23 edge-band blocks and block 4 meets every
        # entry of the occlusion unit's four-entry block store in turn
        vectors = [((6, 0) if (r + b) % 2 == 0 else (-6, 2)) + (int(b != 15),) for r in range(rows) for b in range(32)]
        case.add_strip(registers, vectors, previous, following)
    return case


# Each block row holds one or two edge-band blocks, mostly in column 10, so that the block above
# is the one right before it or the one before that. A one-row strip whose only edge-band block
# is 27 hands its seam state to block 4 of the next strip's row 0 directly. A block is flat, or
# strongly favours the background at its column 0 from pixel row 0, 1 or 2 on.
SPARSE_PLAN = [
    (0, [{10: 1}, {10: 0}, {10: 2}, {4: 1, 10: 1}, {4: 0, 10: 0}, {10: 2}, {10: 1}, {10: 0}]),
    (192, [{27: 0}]),
    (384, [{4: None, 10: 1}, {10: 0}, {10: 2}, {4: 0, 10: 0}, {10: 1}, {10: 0}]),
    (576, [{27: 1}]),
    (768, [{4: None}, {4: 1}, {4: 0, 10: 0}, {10: 0}]),
    (960, [{4: None, 27: 0}]),
    (1152, [{4: None, 27: 1}]),
    (1344, [{4: None, 27: 0}]),
    (1536, [{4: None}]),
]
FLAT_LUMA = 128
EDGE_LUMA = 228


def sparse_edge():
    rng = SplitMix(1010)
    case = Case()
    for strip_x, edge_rows in SPARSE_PLAN:
        rows = len(edge_rows)
        lines = 8 * rows
        registers = (strip_x, rows, rng.below(8), 24 + rng.below(40))

        # vertical stripes of two vectors leave every block undecided, with its own vector in front
        vectors = []
        for r in range(rows):
            for b in range(32):
                vector = (6, 0) if b % 2 == 0 else (-6, 2)
                vectors.append(vector + (int(b in edge_rows[r]),))

        # Flat luma ties both SADs, so the front decides the layer. A bright column four pixels
        # left of a block is seen only by that block's column 0, in the previous frame by layer
        # (6, 0) and in the next frame by layer (-6, 2), and costs the foreground 100 a line.
        previous = [[FLAT_LUMA] * 256 for _ in range(lines)]
        following = [[FLAT_LUMA] * 256 for _ in range(lines)]
        for r in range(rows):
            for b, first_row in edge_rows[r].items():
                if first_row is None:
                    continue
                neighbours = [model.clamp_vector(*vectors[32 * model.clamp(r + k // 3 - 1, 0, rows - 1) + b + k % 3 - 1][:2]) for k in range(9)]
                result = model.cluster(neighbours)
                assert not result.decided and result.foreground == ((6, 0) if b % 2 == 0 else (-6, 2))
                if result.foreground == (6, 0):
                    frame, first_line, last_line = previous, (first_row + 1 if first_row else 0), 6
                else:
                    frame, first_line, last_line = following, first_row + 2, 7
                for line in range(8 * r + first_line, 8 * r + last_line + 1):
                    frame[line][8 * b - 4] = EDGE_LUMA
        case.add_strip(registers, vectors, previous, following)
    return case


# pixels whose state an option of the model changes, counted by strip and block row
def changed_rows(width, case, **option):
    _, normal = model.run(width, case.strips, case.vectors, case.prev, case.next, trace=True)
    _, changed = model.run(width, case.strips, case.vectors, case.prev, case.next, trace=True, **option)
    return collections.Counter((a.strip, a.y // 8) for a, b in zip(normal["pixels"], changed["pixels"]) if a.state != b.state)


def seam_decided_rows(width, case):
    return set(changed_rows(width, case, default_seam=True))


def records_differ(width, case, records, **option):
    changed, _ = model.run(width, case.strips, case.vectors, case.prev, case.next, **option)
    return sum(a != b for a, b in zip(records, changed))


def check_workload(width, case, records):
    assert row_change_percent(records) > 70


def check_seam(width, case, records):
    assert seam_decided_rows(width, case) == {(1, 0), (1, 2), (2, 0), (2, 1), (3, 0), (3, 1)}
    # row 2 of the three-row strip 3 lies below the two-row strip 2, and strip 0 wrote its seam entry
    stale = changed_rows(width, case, stale_seam=True)
    assert set(stale) == {(3, 2)} and stale[3, 2] > 100


def check_depth_map(width, case, records):
    assert records_differ(width, case, records, default_above=True) > 100
    assert records_differ(width, case, records, default_seam=True) > 100


def check_sparse_edge(width, case, records):
    assert records_differ(width, case, records, default_above=True) > 4 * 56
    assert records_differ(width, case, records, default_seam=True) > 3 * 32


def check_seam_restart(width, case, records):
    # without the seam rule, row 2 of strip 2 would read what strip 0 left in the map
    stale = changed_rows(width, case, stale_seam=True)
    assert set(stale) == {(2, 2)} and stale[2, 2] > 100
    assert {(1, 0), (1, 1), (2, 0), (2, 1)} <= seam_decided_rows(width, case)

    # Strip 0 is strip 3 of the seam case. A design that kept the seam state across a core reset
    # would run it on what strips 0 to 2 of that case left in the map, which changes every block row.
    rows = model.decode_registers(case.strips[0]).block_rows
    count = 64 * sum(edge for index, (_, _, edge) in enumerate(case.vectors[:32 * rows]) if 4 <= index % 32 <= 27)
    earlier = seam()
    stale_records, _ = model.run(width, earlier.strips, earlier.vectors, earlier.prev, earlier.next, stale_seam=True)
    differ = collections.Counter(a.y // 8 for a, b in zip(records[:count], stale_records[-count:]) if a != b)
    assert all(differ[r] > 50 for r in range(rows))


CHECKS = {
    "workload": check_workload,
    "seam": check_seam,
    "depth_map": check_depth_map,
    "sparse_edge": check_sparse_edge,
    "seam_restart": check_seam_restart,
}

CASES = {
    "workload": workload,
    "random": random_case,
    "extremes": extremes,
    "seam": seam,
    "short_strips": short_strips,
    "strip_registers": strip_registers,
    "diagonal": diagonal,
    "row_transition": row_transition,
    "depth_map": depth_map,
    "sparse_edge": sparse_edge,
    "seam_restart": seam_restart,
}


# layer mode cases, on the inputs of the cases above with LAYER_MODE set in each strip's HYSTERESIS

def strip_bounds(case):
    vector_start = 0
    word_start = 0
    record_start = 0
    bounds = []
    for registers in case.strips:
        rows = model.decode_registers(registers).block_rows
        vectors = case.vectors[vector_start:vector_start + 32 * rows]
        records = 64 * sum(edge for index, (_, _, edge) in enumerate(vectors) if 4 <= index % 32 <= 27)
        bounds.append((vector_start, word_start, record_start))
        vector_start += 32 * rows
        word_start += 512 * rows
        record_start += records
    bounds.append((vector_start, word_start, record_start))
    return bounds


def strip_range(case, first, stop):
    bounds = strip_bounds(case)
    part = Case()
    part.strips = case.strips[first:stop]
    part.vectors = case.vectors[bounds[first][0]:bounds[stop][0]]
    part.prev = case.prev[bounds[first][1]:bounds[stop][1]]
    part.next = case.next[bounds[first][1]:bounds[stop][1]]
    return part


def with_modes(case, modes):
    assert len(modes) == len(case.strips)
    moded = strip_range(case, 0, len(case.strips))
    moded.strips = []
    for (strip_x, block_rows, hysteresis, penalty), mode in zip(case.strips, modes):
        moded.strips.append((strip_x, block_rows, (hysteresis & ~0x3000) | (mode << 12), penalty))
    return moded


def strip_modes(case):
    return [model.decode_registers(registers).layer_mode for registers in case.strips]


def in_mode(name, mode):
    case = CASES[name]()
    assert strip_modes(case) == [0] * len(case.strips)
    return with_modes(case, [mode] * len(case.strips))


def mode_switch():
    return with_modes(seam(), [0, 1, 0, 3])


def mode_switch_back():
    return with_modes(seam(), [3, 0, 2, 0])


# A pair for a core reset in mid-case. Strip 1 of the first case is strip 0 of the second, so the
# registers written during the reset are those that the second case starts on.
def reset_mode_first():
    return with_modes(strip_range(random_case(), 0, 2), [1, 3])


def reset_mode_second():
    return with_modes(strip_range(random_case(), 1, 3), [3, 1])


# records that each strip's mode changes against the same inputs in mode 0
def mode_changes(width, case, records):
    plain = with_modes(case, [0] * len(case.strips))
    plain_records, _ = model.run(width, plain.strips, plain.vectors, plain.prev, plain.next)
    assert len(plain_records) == len(records)
    assert all((a.x, a.y) == (b.x, b.y) for a, b in zip(records, plain_records))
    bounds = strip_bounds(case)
    changes = []
    for strip, mode in enumerate(strip_modes(case)):
        first, stop = bounds[strip][2], bounds[strip + 1][2]
        changed = sum(a != b for a, b in zip(records[first:stop], plain_records[first:stop]))
        assert (changed == 0) == (mode == 0)
        changes.append(changed)
    return changes


def check_mode_switch(width, case, records):
    # strip 2 in mode 0 starts rows 0 and 1 from the seam that strip 1 in mode 1 left
    assert {(2, 0), (2, 1)} <= seam_decided_rows(width, case)


def check_mode_switch_back(width, case, records):
    assert {(1, 0), (1, 2), (3, 0), (3, 1)} <= seam_decided_rows(width, case)


def check_reset_mode_second(width, case, records):
    first = reset_mode_first()
    assert first.strips[1] == case.strips[0]

    # strip 0 differs from itself in mode 0, the strip queue's reset value, and in the interrupted strip's mode
    stop = strip_bounds(case)[1][2]
    for mode in (0, strip_modes(first)[0]):
        other = with_modes(case, [mode] + strip_modes(case)[1:])
        other_records, _ = model.run(width, other.strips, other.vectors, other.prev, other.next)
        assert sum(a != b for a, b in zip(records[:stop], other_records[:stop])) > 500


MODE_CHECKS = {
    "mode_switch": check_mode_switch,
    "mode_switch_back": check_mode_switch_back,
    "reset_mode_second": check_reset_mode_second,
}

MODE_CASES = {"%s_mode%d" % (base, mode): functools.partial(in_mode, base, mode)
              for base in ("workload", "random", "row_transition", "depth_map") for mode in (1, 2, 3)}
MODE_CASES["mode_switch"] = mode_switch
MODE_CASES["mode_switch_back"] = mode_switch_back
MODE_CASES["reset_mode_first"] = reset_mode_first
MODE_CASES["reset_mode_second"] = reset_mode_second


# files

def hex_file(command, digits, values):
    lines = ["// generated by %s" % command]
    lines.extend("%0*x" % (digits, value) for value in values)
    return "\n".join(lines) + "\n"


def case_files(command, case, records):
    words = len(case.prev)
    assert len(case.next) == words
    assert len(records) < MAX_RECORDS
    strip_values = [value for registers in case.strips for value in registers]
    assert all(0 <= value <= 0xFFFF for value in strip_values)
    assert all(-128 <= mvx <= 127 and -16 <= mvy <= 15 for mvx, mvy, _ in case.vectors)
    return {
        "counts.hex": hex_file(command, 8, [len(case.strips), len(case.vectors), words, len(records), 0]),
        "strips.hex": hex_file(command, 4, strip_values),
        "vectors.hex": hex_file(command, 4, [model.pack_vector(*vector) for vector in case.vectors]),
        "prev.hex": hex_file(command, 8, case.prev),
        "next.hex": hex_file(command, 8, case.next),
        "expect.hex": hex_file(command, 9, [model.pack_record(record) for record in records]),
    }


def row_change_percent(records):
    by_position = {(record.x, record.y): record.layer for record in records}
    pairs = [(layer, by_position[x, y - 1]) for (x, y), layer in by_position.items() if (x, y - 1) in by_position]
    return 100.0 * sum(a != b for a, b in pairs) / len(pairs) if pairs else 0.0


def layer_summary(records):
    ones = 100.0 * sum(record.layer for record in records) / len(records)
    return "layer 0 %.1f%%, layer 1 %.1f%%, layer changes from the row above %.1f%%" % (
        100.0 - ones, ones, row_change_percent(records))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=3, choices=(3, 5, 7))
    parser.add_argument("--mode-cases", action="store_true", help="the layer mode cases instead of the plain ones")
    parser.add_argument("--out")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("cases", nargs="*")
    options = parser.parse_args()

    if options.mode_cases:
        table, checks, folder_name = MODE_CASES, MODE_CHECKS, "mode_cases"
        command = "model/make_cases.py --mode-cases --width %d" % options.width
    else:
        table, checks, folder_name = CASES, CHECKS, "cases"
        command = "model/make_cases.py --width %d" % options.width
    out = options.out or os.path.join(ROOT, "tests", folder_name)
    names = options.cases or list(table)
    unknown = [name for name in names if name not in table]
    if unknown:
        parser.error("unknown cases: %s" % " ".join(unknown))

    differ = []
    for name in names:
        case = table[name]()
        records, _ = model.run(options.width, case.strips, case.vectors, case.prev, case.next)
        if name in checks:
            checks[name](options.width, case, records)
        if options.mode_cases:
            changes = mode_changes(options.width, case, records)
        files = case_files(command, case, records)
        folder = os.path.join(out, name)

        if options.check:
            for file_name, text in files.items():
                path = os.path.join(folder, file_name)
                if not os.path.isfile(path) or open(path).read() != text:
                    differ.append(path)
            if os.path.isdir(folder):
                differ.extend(os.path.join(folder, extra) for extra in sorted(set(os.listdir(folder)) - set(files)))
            continue

        os.makedirs(folder, exist_ok=True)
        for file_name, text in files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(text)
        print("%-*s %2d strips %6d vectors %6d words %6d records, %s" % (
            max(map(len, names)), name, len(case.strips), len(case.vectors), len(case.prev), len(records),
            layer_summary(records)))
        if options.mode_cases:
            bounds = strip_bounds(case)
            for strip, mode in enumerate(strip_modes(case)):
                print("    strip %d: mode %d, %5d records, %5d changed by the mode" % (
                    strip, mode, bounds[strip + 1][2] - bounds[strip][2], changes[strip]))

    # a folder that no case of the list writes is stale
    if options.check and not options.cases and os.path.isdir(out):
        differ.extend(os.path.join(out, extra) for extra in sorted(set(os.listdir(out)) - set(table)))

    if options.check:
        for path in differ:
            print("differs from the generator: %s" % os.path.relpath(path, ROOT))
        print("%d of the cases' files differ" % len(differ) if differ else "all cases match the generator")
        return 1 if differ else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
