import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lva_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def test_interpolation():
    frame = [[0] * 256 for _ in range(2)]
    frame[0][0], frame[0][1] = 10, 13
    frame[1][0], frame[1][1] = 20, 22
    frame[0][2], frame[0][3] = 10, 11
    assert model.sample(frame, 0, 0, 0, 0) == 10
    assert model.sample(frame, 0, 0, 1, 0) == 12
    assert model.sample(frame, 0, 0, 0, 1) == 15
    assert model.sample(frame, 0, 0, 1, 1) == 16
    assert model.sample(frame, 2, 0, 1, 0) == 11

    # each line of a vertical average is clamped on its own
    assert model.sample(frame, 0, -1, 0, 1) == 10
    assert model.sample(frame, 0, 1, 0, 1) == 20
    assert model.sample(frame, 0, 5, 1, 1) == 21


def test_half_pixel_columns():
    # v.x = -57 gives hx = -29 and fx = 1: previous columns x + wj + 28 and 29, next x + wj - 29 and - 28
    previous = [[0] * 256 for _ in range(8)]
    following = [[0] * 256 for _ in range(8)]
    for line in previous:
        line[128], line[129] = 100, 40
    for line in following:
        line[70] = 30
    assert model.sad(previous, following, 100, 3, (-57, 0), 3) == 3 * (35 + 70 + 20)
    assert model.sad(previous, following, 100, 3, (-58, 0), 3) == 3 * (70 + 40 + 0)
    assert model.sad(previous, following, 100, 3, (56, 0), 3) == 0


def test_rounded_mean():
    assert model.rounded_mean(-7, 2) == -3
    assert model.rounded_mean(-5, 3) == -2
    assert model.rounded_mean(-1, 2) == 0
    assert model.rounded_mean(-3, 2) == -1
    assert model.rounded_mean(-4, 3) == -1
    assert model.rounded_mean(5, 2) == 3
    assert model.rounded_mean(1, 7) == 0
    assert model.rounded_mean(-116, 2) == -58


def test_cluster_negative_mean():
    n = [(-3, 1), (-4, 1), (0, 0), (0, 0), (0, 0), (1, 0), (0, 0), (0, 0), (0, 0)]
    result = model.cluster(n)
    assert result.seed_index == 1
    assert result.seed_cluster == (0, 1)
    assert result.mean_seed == (-3, 1)
    assert result.mean_centre == (0, 0)
    assert (result.px, result.py, result.dot) == (-9, -18, -9)
    assert (result.foreground, result.background, result.decided) == ((-3, 1), (0, 0), True)


def test_cluster_membership_tie():
    # (2, 0) lies at distance 2 from both the centre and the seed, so it stays with the centre
    n = [(0, 0), (0, 0), (4, 0), (0, 0), (0, 0), (2, 0), (0, 0), (0, 0), (0, 0)]
    result = model.cluster(n)
    assert result.seed_cluster == (2,)
    assert result.mean_centre == (0, 0)
    assert (result.px, result.py, result.dot) == (9, -9, -36)
    assert (result.foreground, result.background, result.decided) == ((4, 0), (0, 0), True)


def test_cluster_equal_and_undecided():
    result = model.cluster([(5, -3)] * 9)
    assert (result.foreground, result.background, result.decided) == ((5, -3), (5, -3), False)

    centre, other = (3, 0), (-1, 0)
    result = model.cluster([other, centre, other] * 3)
    assert (result.px, result.py, result.dot) == (0, 0, 0)
    assert (result.foreground, result.background, result.decided) == (centre, other, False)


def test_clamp_and_packing():
    assert model.clamp_vector(-128, -16) == (-58, -8)
    assert model.clamp_vector(127, 15) == (58, 8)
    assert model.clamp_vector(0xC7, 0x19) == (-57, -7)
    assert model.unpack_vector(0x3880) == (-128, -8, 1)
    record = model.Record(-58, -8, 1, 2047, 1079)
    assert model.pack_record(record) == 0xC6C7FFC37
    assert model.unpack_record(0xC6C7FFC37) == record
    assert model.decode_registers((0x0800, 0, 0x8005, 0xF00A)) == (0, 1, 5, 10, 0)
    assert model.decode_registers((192, 3, 0x3ABC, 64)) == (192, 3, 0xABC, 64, 3)
    assert model.decode_registers((192, 3, 0xD010, 64)) == (192, 3, 0x010, 64, 1)
    assert model.decode_registers((2047, 200, 16, 64)).block_rows == 135


def test_assign_ties_keep_layer():
    assert model.assign(84, 100, (1, 0), 0, False, 16, 0)[0] == 1
    assert model.assign(83, 100, (1, 0), 0, False, 16, 0)[0] == 0
    assert model.assign(180, 100, (0, 0), 0, False, 16, 64)[0] == 0
    assert model.assign(181, 100, (0, 0), 0, False, 16, 64)[0] == 1
    assert model.assign(100, 100, (1, 1), 1, False, 0, 0) == (1, 1)


def test_assign_front():
    assert model.assign(0, 500, (1, 1), 1, True, 16, 64) == (0, 0)
    assert model.assign(0, 500, (1, 1), 1, False, 16, 64) == (0, 0)
    assert model.assign(0, 500, (1, 1), 0, False, 16, 64) == (0, 1)
    assert model.assign(500, 0, (0, 0), 1, False, 16, 64) == (1, 0)
    assert model.assign(500, 0, (0, 0), 0, False, 16, 64) == (1, 1)


def test_seam_rules():
    assert not model.seam_allowed(0, 192, 0, 135)
    assert not model.seam_allowed(1, 0, 0, 135)
    assert not model.seam_allowed(1, 192, 3, 3)
    assert model.seam_allowed(1, 192, 2, 3)


SQUARE = 0x64640000
SQUARE_LEFT = 0x00006464


def seam_run(second_strip_x=192, seam_block=27, stale_seam=False):
    # strip one: block 27 sees motion (-2, 0) against layers (0, 0) and (-2, 0), so every pixel takes layer 1
    first = []
    for b in range(32):
        first.append((-2 if b == 28 else 0, 0, int(b == seam_block)))
    strips = [(0, 1, 0, 0), (second_strip_x, 2, 0, 0)]
    vectors = first + [(0, 0, int(b == 4)) for _ in range(2) for b in range(32)]
    prev_words = [SQUARE] * 512 + [0] * 1024
    next_words = [SQUARE_LEFT] * 512 + [0] * 1024
    records, _ = model.run(5, strips, vectors, prev_words, next_words, stale_seam=stale_seam)
    return records[:64], records[64:128], records[128:]


def test_seam_end_to_end():
    first, row0, row1 = seam_run()
    assert all(r.layer == 1 and (r.mvx, r.mvy) == (-2, 0) for r in first)
    assert [r.x for r in row0[:8]] == list(range(192, 200))

    # flat luma gives SAD0 = SAD1 = 0, so every pixel keeps the layer on its left
    assert all(r.layer == 1 for r in row0)
    assert all(r.layer == 0 for r in row1)

    _, row0, _ = seam_run(second_strip_x=0)
    assert all(r.layer == 0 for r in row0)
    first, row0, _ = seam_run(seam_block=26)
    assert all(r.layer == 0 for r in row0)


def test_stale_seam():
    # a map that is never cleared hands the seam state over whatever STRIP_X says,
    # and a row that no strip has written still starts from the default
    _, row0, row1 = seam_run(second_strip_x=0, stale_seam=True)
    assert all(r.layer == 1 for r in row0)
    assert all(r.layer == 0 for r in row1)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def load_case(folder, name):
    path = os.path.join(ROOT, "tests", folder, name)
    values = read_hex(os.path.join(path, "strips.hex"))
    strips = [tuple(values[k:k + 4]) for k in range(0, len(values), 4)]
    vectors = [model.unpack_vector(word) for word in read_hex(os.path.join(path, "vectors.hex"))]
    prev_words = read_hex(os.path.join(path, "prev.hex"))
    next_words = read_hex(os.path.join(path, "next.hex"))
    records = [model.unpack_record(word) for word in read_hex(os.path.join(path, "expect.hex"))]
    return strips, vectors, prev_words, next_words, records


def with_modes(strips, modes):
    return [(x, rows, (hysteresis & ~0x3000) | (mode << 12), penalty)
            for (x, rows, hysteresis, penalty), mode in zip(strips, modes)]


def run_modes(case, modes, trace=False):
    strips, vectors, prev_words, next_words, _ = case
    return model.run(3, with_modes(strips, modes), vectors, prev_words, next_words, trace=trace)


# first and last record of each strip, from the edge-band blocks of its rows
def record_ranges(strips, vectors):
    ranges = []
    vector_start = 0
    record_start = 0
    for registers in strips:
        rows = model.decode_registers(registers).block_rows
        blocks = vectors[vector_start:vector_start + 32 * rows]
        count = 64 * sum(edge for index, (_, _, edge) in enumerate(blocks) if 4 <= index % 32 <= 27)
        ranges.append((record_start, record_start + count))
        vector_start += 32 * rows
        record_start += count
    return ranges


def shown_layer(mode, state):
    layer, front = state
    if mode == 0:
        return layer
    if mode == 1:
        return front
    return mode - 2


def test_layer_mode_zero_keeps_release_1_3():
    case = load_case("cases", "seam")
    strips = case[0]
    assert all((hysteresis >> 12) & 3 == 0 for _, _, hysteresis, _ in strips)
    records, _ = run_modes(case, [0] * len(strips))
    assert records == case[4]

    # bits 15:14 stay unused
    unused = [(x, rows, hysteresis | 0xC000, penalty) for x, rows, hysteresis, penalty in strips]
    records, _ = model.run(3, unused, *case[1:4])
    assert records == case[4]


def test_layer_mode_records():
    case = load_case("cases", "seam")
    modes = len(case[0])
    plain, plain_trace = run_modes(case, [0] * modes, trace=True)
    shown = {}
    for mode in range(4):
        records, trace = run_modes(case, [mode] * modes, trace=True)
        assert trace["pixels"] == plain_trace["pixels"]
        assert len(records) == len(plain)
        for record, before, pixel in zip(records, plain, trace["pixels"]):
            assert (record.x, record.y) == (before.x, before.y)
            layer = shown_layer(mode, pixel.state)
            result = trace["clusters"][pixel.strip, pixel.y // 8, pixel.x // 8]
            assert record.layer == layer
            assert (record.mvx, record.mvy) == (result.foreground, result.background)[layer]
        shown[mode] = records

    # the inputs tell every mode from the others
    assert all(shown[a] != shown[b] for a in range(4) for b in range(a))


def test_layer_mode_fixed_layers():
    case = load_case("cases", "depth_map")
    modes = len(case[0])
    _, trace = run_modes(case, [0] * modes, trace=True)
    for mode, layer in ((2, 0), (3, 1)):
        records, _ = run_modes(case, [mode] * modes)
        assert len(records) == len(trace["pixels"])
        for record, pixel in zip(records, trace["pixels"]):
            result = trace["clusters"][pixel.strip, pixel.y // 8, pixel.x // 8]
            assert record.layer == layer
            assert (record.mvx, record.mvy) == (result.foreground, result.background)[layer]


def test_layer_mode_state_carried():
    # a mode-0 strip gives the same records after a strip in another mode as after one in mode 0
    case = load_case("cases", "seam")
    ranges = record_ranges(case[0], case[1])
    plain, _ = run_modes(case, [0] * len(ranges))
    for modes in ([0, 1, 0, 3], [3, 0, 2, 0], [1, 2, 3, 1]):
        records, _ = run_modes(case, modes)
        for mode, (first, stop) in zip(modes, ranges):
            if mode == 0:
                assert records[first:stop] == plain[first:stop]
            else:
                assert records[first:stop] != plain[first:stop]
        records, _ = run_modes(case, modes[:-1] + [0])
        first, stop = ranges[-1]
        assert records[first:stop] == plain[first:stop]

    # the committed switch cases against release 1.3's seam case
    for name, modes in (("mode_switch", [0, 1, 0, 3]), ("mode_switch_back", [3, 0, 2, 0])):
        switched = load_case("mode_cases", name)
        assert switched[0] == with_modes(case[0], modes)
        for mode, (first, stop) in zip(modes, ranges):
            assert (switched[4][first:stop] == case[4][first:stop]) == (mode == 0)


def test_mode_cases_against_plain():
    for name in sorted(os.listdir(os.path.join(ROOT, "tests", "mode_cases"))):
        match = re.fullmatch(r"(\w+)_mode([1-3])", name)
        if not match:
            continue
        base, mode = match.group(1), int(match.group(2))
        moded = load_case("mode_cases", name)
        plain = load_case("cases", base)
        assert moded[0] == with_modes(plain[0], [mode] * len(plain[0]))
        assert moded[1:4] == plain[1:4]
        assert len(moded[4]) == len(plain[4])

        # each record against release 1.3's record and the pixel's state
        _, trace = run_modes(plain, [0] * len(plain[0]), trace=True)
        changed = 0
        for record, before, pixel in zip(moded[4], plain[4], trace["pixels"]):
            layer = shown_layer(mode, pixel.state)
            result = trace["clusters"][pixel.strip, pixel.y // 8, pixel.x // 8]
            assert (record.x, record.y) == (before.x, before.y)
            assert record.layer == layer
            assert (record.mvx, record.mvy) == (result.foreground, result.background)[layer]
            changed += record != before
        assert changed > 0

    # strip 1 of the first reset case is strip 0 of the second, with the same inputs
    first = load_case("mode_cases", "reset_mode_first")
    second = load_case("mode_cases", "reset_mode_second")
    rows = model.decode_registers(second[0][0]).block_rows
    assert first[0][1] == second[0][0]
    assert first[1][-32 * rows:] == second[1][:32 * rows]
    assert first[2][-512 * rows:] == second[2][:512 * rows]
    assert first[3][-512 * rows:] == second[3][:512 * rows]


if __name__ == "__main__":
    tests = [name for name in sorted(globals()) if name.startswith("test_")]
    for name in tests:
        globals()[name]()
    print("%d model tests passed" % len(tests))
