from collections import namedtuple

STRIP_WIDTH = 256
BLOCKS = 32
FIRST_ACTIVE = 4
LAST_ACTIVE = 27
WORDS_PER_LINE = 64
DEFAULT_STATE = (0, 0)

Registers = namedtuple("Registers", "strip_x block_rows hysteresis penalty layer_mode")
Record = namedtuple("Record", "mvx mvy layer x y")
Cluster = namedtuple("Cluster", "neighbours seed_index seed_cluster mean_centre mean_seed px py dot foreground background decided")
Pixel = namedtuple("Pixel", "strip x y sad0 sad1 left above state")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_registers(raw):
    strip_x, block_rows, hysteresis, penalty = raw
    rows = block_rows & 0xFF
    rows = min(max(rows, 1), 135)
    return Registers(strip_x & 0x7FF, rows, hysteresis & 0xFFF, penalty & 0xFFF, (hysteresis >> 12) & 3)


def clamp(value, low, high):
    return min(max(value, low), high)


def clamp_vector(mvx, mvy):
    return (clamp(signed(mvx, 8), -58, 58), clamp(signed(mvy, 5), -8, 8))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def rounded_mean(total, count):
    return (2 * total + count) // (2 * count)


def cluster(neighbours):
    centre = neighbours[4]
    centre_distance = [distance(n, centre) for n in neighbours]
    largest = max(centre_distance)
    seed_index = centre_distance.index(largest)
    if largest == 0:
        return Cluster(tuple(neighbours), seed_index, (), centre, centre, 0, 0, 0, centre, centre, False)

    seed = neighbours[seed_index]
    in_seed = [distance(n, seed) < d for n, d in zip(neighbours, centre_distance)]
    members_seed = [k for k in range(9) if in_seed[k]]
    members_centre = [k for k in range(9) if not in_seed[k]]
    count_seed = len(members_seed)
    count_centre = len(members_centre)

    def mean(members):
        return tuple(rounded_mean(sum(neighbours[k][axis] for k in members), len(members)) for axis in (0, 1))

    mean_centre = mean(members_centre)
    mean_seed = mean(members_seed)

    # offsets are the nominal ones of index k, also where the row clamp repeats a row
    def offset_sum(members, axis):
        return sum((k % 3 - 1) if axis == 0 else (k // 3 - 1) for k in members)

    px = count_centre * offset_sum(members_seed, 0) - count_seed * offset_sum(members_centre, 0)
    py = count_centre * offset_sum(members_seed, 1) - count_seed * offset_sum(members_centre, 1)
    dot = px * (mean_centre[0] - mean_seed[0]) + py * (mean_centre[1] - mean_seed[1])
    assert abs(px) <= 27 and abs(py) <= 27 and abs(dot) < 4096

    if dot > 0:
        foreground, background, decided = mean_centre, mean_seed, True
    elif dot < 0:
        foreground, background, decided = mean_seed, mean_centre, True
    else:
        foreground, background, decided = mean_centre, mean_seed, False
    return Cluster(tuple(neighbours), seed_index, tuple(members_seed), mean_centre, mean_seed,
                   px, py, dot, foreground, background, decided)


def unpack_lines(words, lines):
    frame = []
    for line in range(lines):
        row = []
        for word in words[line * WORDS_PER_LINE:(line + 1) * WORDS_PER_LINE]:
            row.extend((word >> (8 * k)) & 0xFF for k in range(4))
        frame.append(row)
    return frame


def sample(frame, col, line, fx, fy):
    lines = len(frame)
    assert 0 <= col and col + fx < STRIP_WIDTH

    def pixel(c, l):
        return frame[clamp(l, 0, lines - 1)][c]

    if fx == 0 and fy == 0:
        return pixel(col, line)
    if fy == 0:
        return (pixel(col, line) + pixel(col + 1, line) + 1) >> 1
    if fx == 0:
        return (pixel(col, line) + pixel(col, line + 1) + 1) >> 1
    return (pixel(col, line) + pixel(col + 1, line) + pixel(col, line + 1) + pixel(col + 1, line + 1) + 2) >> 2


def sad(previous, following, x, y, vector, width):
    half = (width - 1) // 2
    hx, fx = vector[0] // 2, vector[0] % 2
    hy, fy = vector[1] // 2, vector[1] % 2
    total = 0
    for wi in (-1, 0, 1):
        for wj in range(-half, half + 1):
            a = sample(previous, x + wj - hx - fx, y + wi - hy - fy, fx, fy)
            b = sample(following, x + wj + hx, y + wi + hy, fx, fy)
            total += abs(a - b)
    return total


def assign(sad0, sad1, left, above, decided, hysteresis, penalty):
    layer, front = left
    cost = (sad0 + (0 if front == 0 else penalty), sad1 + (0 if front == 1 else penalty))
    if cost[1 - layer] + hysteresis < cost[layer]:
        layer = 1 - layer
    if decided:
        new_front = 0
    elif above == front:
        new_front = layer
    else:
        new_front = front
    return layer, new_front


def emitted_layer(layer_mode, state):
    layer, front = state
    return (layer, front, 0, 1)[layer_mode]


def seam_allowed(strip_index, strip_x, block_row, previous_rows):
    return strip_index > 0 and strip_x != 0 and block_row < previous_rows


def run(width, strips, vectors, prev_words, next_words, trace=False, default_seam=False, default_above=False,
        stale_seam=False):
    """strips holds each strip's register values as written (STRIP_X, BLOCK_ROWS, HYSTERESIS with
    LAYER_MODE in bits 13:12, PENALTY) and vectors the (mvx, mvy, edge) of the west port. Returns
    the east records and, with trace, every edge-band block's clustering and every pixel's SADs and
    states, which the layer mode leaves alone.
    default_seam gives every block 4 the default left state, to show where a case needs the seam,
    and default_above the default front above at the top row of every block, to show where a case
    needs the depth-order map. stale_seam reads the last seam states that any earlier strip wrote
    for the block row, whatever the seam rule says, as a map that is never cleared would."""
    assert width in (3, 5, 7)
    records = []
    clusters = {}
    pixels = []
    vector_position = 0
    word_position = 0
    seam = None
    seam_written = {}

    for strip_index, raw in enumerate(strips):
        registers = decode_registers(raw)
        rows = registers.block_rows
        lines = 8 * rows

        # inputs of the strip
        count = BLOCKS * rows
        strip_vectors = vectors[vector_position:vector_position + count]
        vector_position += count
        assert len(strip_vectors) == count, "vector stream too short"
        own = [[clamp_vector(mvx, mvy) for mvx, mvy, _ in strip_vectors[r * BLOCKS:(r + 1) * BLOCKS]] for r in range(rows)]
        edge = [[bool(e) for _, _, e in strip_vectors[r * BLOCKS:(r + 1) * BLOCKS]] for r in range(rows)]

        count = WORDS_PER_LINE * lines
        assert len(prev_words) >= word_position + count and len(next_words) >= word_position + count, "luma stream too short"
        previous = unpack_lines(prev_words[word_position:word_position + count], lines)
        following = unpack_lines(next_words[word_position:word_position + count], lines)
        word_position += count

        # clusterer
        layers = {}
        for r in range(rows):
            for b in range(FIRST_ACTIVE, LAST_ACTIVE + 1):
                if not edge[r][b]:
                    continue
                neighbours = [own[clamp(r + k // 3 - 1, 0, rows - 1)][b + k % 3 - 1] for k in range(9)]
                layers[r, b] = cluster(neighbours)
                if trace:
                    clusters[strip_index, r, b] = layers[r, b]

        # matcher, occlusion unit and assigner in processing order
        produced = {}
        seam_out = [None] * rows
        for r in range(rows):
            for b in range(FIRST_ACTIVE, LAST_ACTIVE + 1):
                if not edge[r][b]:
                    continue
                result = layers[r, b]
                vectors_of_layer = (result.foreground, result.background)
                states = [[None] * 8 for _ in range(8)]
                for i in range(8):
                    for j in range(8):
                        x = 8 * b + j
                        y = 8 * r + i
                        if j > 0:
                            left = states[i][j - 1]
                        elif b > FIRST_ACTIVE:
                            left = produced[r, b - 1][i][7] if edge[r][b - 1] else DEFAULT_STATE
                        elif stale_seam and r in seam_written:
                            left = seam_written[r][i]
                        elif not default_seam and not stale_seam and seam is not None and seam_allowed(strip_index, registers.strip_x, r, seam[0]) and seam[1][r] is not None:
                            left = seam[1][r][i]
                        else:
                            left = DEFAULT_STATE

                        if i > 0:
                            above = states[i - 1][j][1]
                        elif r > 0 and edge[r - 1][b] and not default_above:
                            above = produced[r - 1, b][7][j][1]
                        else:
                            above = 0

                        sad0 = sad(previous, following, x, y, result.foreground, width)
                        sad1 = sad(previous, following, x, y, result.background, width)
                        state = assign(sad0, sad1, left, above, result.decided, registers.hysteresis, registers.penalty)
                        states[i][j] = state
                        shown = emitted_layer(registers.layer_mode, state)
                        mvx, mvy = vectors_of_layer[shown]
                        records.append(Record(mvx, mvy, shown, (registers.strip_x + x - 32) % 2048, y))
                        if trace:
                            pixels.append(Pixel(strip_index, x, y, sad0, sad1, left, above, state))
                produced[r, b] = states
            if edge[r][LAST_ACTIVE]:
                seam_out[r] = [produced[r, LAST_ACTIVE][i][7] for i in range(8)]
        seam = (rows, seam_out)
        seam_written.update((r, states) for r, states in enumerate(seam_out) if states is not None)

    assert vector_position == len(vectors), "vector stream longer than the strips"
    assert word_position == len(prev_words) == len(next_words), "luma stream longer than the strips"
    if trace:
        return records, {"clusters": clusters, "pixels": pixels}
    return records, None


def pack_vector(mvx, mvy, edge):
    return (int(bool(edge)) << 13) | ((mvy & 0x1F) << 8) | (mvx & 0xFF)


def unpack_vector(word):
    return signed(word, 8), signed(word >> 8, 5), (word >> 13) & 1


def pack_record(record):
    return ((record.mvx & 0xFF) << 28) | ((record.mvy & 0x1F) << 23) | (record.layer << 22) | (record.x << 11) | record.y


def unpack_record(word):
    return Record(signed(word >> 28, 8), signed(word >> 23, 5), (word >> 22) & 1, (word >> 11) & 0x7FF, word & 0x7FF)
