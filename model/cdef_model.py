# CDEF strength search model

import sys
from pathlib import Path

import numpy as np

SUPERBLOCK = 64
BORDER = 2
PAIRS = 64
SECONDARY_STRENGTHS = (0, 1, 2, 4)
BEST_START = (1 << 17) - 1
TOTAL_LIMIT = (1 << 26) - 1
ERROR_LIMIT = 65535
ERROR_SHIFT = 6
ACCUMULATOR_LIMIT = (1 << 28) - 1
PRESET_COUNTS = (1, 2, 4, 8)

DIRECTIONS = (
    ((-1, 1), (-2, 2)),
    ((0, 1), (-1, 2)),
    ((0, 1), (0, 2)),
    ((0, 1), (1, 2)),
    ((1, 1), (2, 2)),
    ((1, 0), (2, 1)),
    ((1, 0), (2, 0)),
    ((1, 0), (2, -1)),
)

DIVISORS = (0, 840, 420, 280, 210, 168, 140, 120, 105)

FLOOR_LOG2 = np.array([0] + [value.bit_length() - 1 for value in range(1, 17)], dtype=np.int64)


def strength_pair(pair):
    return pair >> 2, SECONDARY_STRENGTHS[pair & 3]


# Frame geometry

class Superblock:
    def __init__(self, index, x0, y0, width, height):
        self.index = index
        self.x0 = x0
        self.y0 = y0
        self.width = width
        self.height = height

    def recon_beats(self):
        luma = (self.height + 4) * (self.width + 4)
        chroma = (self.height // 2 + 4) * (self.width // 2 + 4)
        return -(-luma // 16) + 2 * -(-chroma // 16)

    def source_beats(self):
        luma = self.height * self.width
        chroma = (self.height // 2) * (self.width // 2)
        return -(-luma // 16) + 2 * -(-chroma // 16)


def superblocks(width8, height8):
    width = 8 * width8
    height = 8 * height8
    blocks = []
    for y0 in range(0, height, SUPERBLOCK):
        for x0 in range(0, width, SUPERBLOCK):
            blocks.append(Superblock(len(blocks), x0, y0,
                                     min(SUPERBLOCK, width - x0),
                                     min(SUPERBLOCK, height - y0)))
    return blocks


def output_beat_count(count):
    return 3 + -(-count // 16)


# Direction search

def _line_tables():
    lines = np.zeros((8, 8, 8), dtype=np.int64)
    for i in range(8):
        for j in range(8):
            lines[:, i, j] = (i + j, i + j // 2, i, 3 + i - j // 2,
                              7 + i - j, 3 - i // 2 + j, j, i // 2 + j)
    membership = np.zeros((8, 64, 15), dtype=np.int64)
    weights = np.zeros((8, 15), dtype=np.int64)
    for direction in range(8):
        flat = lines[direction].reshape(64)
        membership[direction, np.arange(64), flat] = 1
        counts = membership[direction].sum(axis=0)
        weights[direction] = [DIVISORS[count] for count in counts]
    return membership, weights


LINE_MEMBERSHIP, LINE_WEIGHTS = _line_tables()


def direction_costs(blocks):
    """Costs of the eight directions for an array of 8x8 blocks (..., 8, 8)."""
    shape = blocks.shape[:-2]
    pixels = blocks.reshape(-1, 64).astype(np.int64) - 128
    costs = np.empty((pixels.shape[0], 8), dtype=np.int64)
    for direction in range(8):
        partial = pixels @ LINE_MEMBERSHIP[direction]
        costs[:, direction] = (partial * partial) @ LINE_WEIGHTS[direction]
    return costs.reshape(shape + (8,))


def find_directions(luma):
    """Direction and var of every 8x8 block of a luma area (h, w)."""
    rows = luma.shape[0] // 8
    columns = luma.shape[1] // 8
    blocks = luma.reshape(rows, 8, columns, 8).swapaxes(1, 2)
    costs = direction_costs(blocks)

    # argmax returns the first maximum, so ties go to the lowest direction
    direction = np.argmax(costs, axis=-1)
    best = np.take_along_axis(costs, direction[..., None], axis=-1)[..., 0]
    opposite = np.take_along_axis(costs, ((direction + 4) % 8)[..., None], axis=-1)[..., 0]
    var = (best - opposite) >> 10
    return direction, var


def strength_scale(var):
    """Luma primary strength scale, so that pri' = (pri * scale + 8) >> 4."""
    var = np.asarray(var, dtype=np.int64)
    shifted = var >> 6
    log2 = np.where(shifted > 0, np.frexp(np.maximum(shifted, 1))[1] - 1, 0)
    scale = 4 + np.minimum(log2, 12)
    return np.where(var == 0, 0, scale)


# Filter

def _offset_tables():
    primary = np.zeros((8, 4, 2), dtype=np.int64)
    for direction in range(8):
        (r0, c0), (r1, c1) = DIRECTIONS[direction]
        primary[direction] = ((r0, c0), (-r0, -c0), (r1, c1), (-r1, -c1))
    secondary = np.concatenate([primary[(np.arange(8) + 2) % 8],
                                primary[(np.arange(8) + 6) % 8]], axis=1)
    return primary, secondary


PRIMARY_OFFSETS, SECONDARY_OFFSETS = _offset_tables()
SECONDARY_WEIGHTS = np.array([2, 2, 1, 1, 2, 2, 1, 1], dtype=np.int64)


def constrain(diff, threshold, damping):
    threshold = np.asarray(threshold, dtype=np.int64)
    shift = np.maximum(0, damping - FLOOR_LOG2[threshold])
    magnitude = np.abs(diff)
    limited = np.minimum(magnitude, np.maximum(0, threshold - (magnitude >> shift)))
    return np.where(threshold == 0, 0, np.sign(diff) * limited)


def gather_taps(bordered, available, offsets, direction):
    """Taps of every inner pixel of a bordered plane, unavailable ones replaced by the centre."""
    height = bordered.shape[0] - 2 * BORDER
    width = bordered.shape[1] - 2 * BORDER
    rows, columns = np.meshgrid(np.arange(height) + BORDER,
                                np.arange(width) + BORDER, indexing="ij")
    rows = rows.reshape(-1, 1)
    columns = columns.reshape(-1, 1)
    centre = bordered[rows[:, 0], columns[:, 0]]
    chosen = offsets[direction.reshape(-1)]
    tap_rows = rows + chosen[..., 0]
    tap_columns = columns + chosen[..., 1]
    taps = bordered[tap_rows, tap_columns]
    return np.where(available[tap_rows, tap_columns], taps, centre[:, None])


def filter_pairs(bordered, available, direction, scale, damping):
    """Filtered inner pixels at all 64 pairs, shape (64, pixels).

    direction and scale are given per inner pixel. A scale of 16 leaves
    the primary strength unchanged, as chroma needs."""
    bordered = bordered.astype(np.int64)
    height = bordered.shape[0] - 2 * BORDER
    width = bordered.shape[1] - 2 * BORDER
    centre = bordered[BORDER:BORDER + height, BORDER:BORDER + width].reshape(-1)
    scale = scale.reshape(-1).astype(np.int64)

    primary = gather_taps(bordered, available, PRIMARY_OFFSETS, direction)
    secondary = gather_taps(bordered, available, SECONDARY_OFFSETS, direction)
    secondary_zero = gather_taps(bordered, available, SECONDARY_OFFSETS,
                                 np.zeros_like(direction))

    primary_diff = primary - centre[:, None]
    outputs = np.empty((PAIRS, centre.size), dtype=np.int64)
    for pair in range(PAIRS):
        pri, sec = strength_pair(pair)
        total = np.zeros_like(centre)
        low = centre.copy()
        high = centre.copy()

        # primary taps on the block direction
        if pri:
            adjusted = (pri * scale + 8) >> 4
            odd = (adjusted & 1)[:, None] == 1
            weights = np.where(odd, np.array([3, 3, 3, 3]), np.array([4, 4, 2, 2]))
            total += (weights * constrain(primary_diff, adjusted[:, None], damping)).sum(axis=1)
            low = np.minimum(low, primary.min(axis=1))
            high = np.maximum(high, primary.max(axis=1))

        # secondary taps, on directions 2 and 6 when pri is 0
        taps = secondary if pri else secondary_zero
        if sec:
            diff = taps - centre[:, None]
            total += (SECONDARY_WEIGHTS * constrain(diff, sec, damping)).sum(axis=1)
        low = np.minimum(low, taps.min(axis=1))
        high = np.maximum(high, taps.max(axis=1))

        filtered = centre + ((8 + total - (total < 0)) >> 4)
        outputs[pair] = np.clip(filtered, low, high)
    return outputs


# Superblock

def availability(frame_row, frame_column, rows, columns, plane_height, plane_width):
    row = frame_row + np.arange(rows)
    column = frame_column + np.arange(columns)
    inside_rows = (row >= 0) & (row < plane_height)
    inside_columns = (column >= 0) & (column < plane_width)
    return inside_rows[:, None] & inside_columns[None, :]


def squared_errors(outputs, source):
    diff = outputs - source.reshape(1, -1).astype(np.int64)
    return (diff * diff).sum(axis=1)


def store_error(total):
    """Table entry from a 28-bit sum."""
    total = np.minimum(np.asarray(total, dtype=np.int64), ACCUMULATOR_LIMIT)
    return np.minimum(ERROR_LIMIT, total >> ERROR_SHIFT)


def process_superblock(block, frame_width, frame_height, recon, source, damping, keep=False):
    """Luma and chroma error rows of one superblock.

    recon holds the bordered Y, Cb and Cr planes, source the plain ones."""
    width, height = block.width, block.height
    luma_damping = 3 + damping
    inner = recon[0][BORDER:BORDER + height, BORDER:BORDER + width]
    direction, var = find_directions(inner)
    scale = strength_scale(var)

    # expand block direction and scale to pixels
    luma_direction = np.kron(direction, np.ones((8, 8), dtype=np.int64))
    luma_scale = np.kron(scale, np.ones((8, 8), dtype=np.int64))
    chroma_direction = np.kron(direction, np.ones((4, 4), dtype=np.int64))
    chroma_scale = np.full(chroma_direction.shape, 16, dtype=np.int64)

    # filter luma
    available = availability(block.y0 - BORDER, block.x0 - BORDER, height + 4, width + 4,
                             frame_height, frame_width)
    luma_out = filter_pairs(recon[0], available, luma_direction, luma_scale, luma_damping)
    luma_sum = squared_errors(luma_out, source[0])

    # filter Cb and Cr
    available = availability(block.y0 // 2 - BORDER, block.x0 // 2 - BORDER,
                             height // 2 + 4, width // 2 + 4,
                             frame_height // 2, frame_width // 2)
    chroma_out = []
    chroma_sum = np.zeros(PAIRS, dtype=np.int64)
    for plane in (1, 2):
        out = filter_pairs(recon[plane], available, chroma_direction, chroma_scale,
                           luma_damping - 1)
        chroma_sum += squared_errors(out, source[plane])
        chroma_out.append(out)

    result = {
        "direction": direction,
        "var": var,
        "luma_sum": luma_sum,
        "chroma_sum": chroma_sum,
        "luma": store_error(luma_sum),
        "chroma": store_error(chroma_sum),
    }
    if keep:
        result["outputs"] = (luma_out.reshape(PAIRS, height, width),
                             chroma_out[0].reshape(PAIRS, height // 2, width // 2),
                             chroma_out[1].reshape(PAIRS, height // 2, width // 2))
    return result


# Selection

def signalling_bits(count, presets):
    return count * (presets.bit_length() - 1) + 12 * presets


def select_presets(luma, chroma, lambda_value):
    """Greedy preset selection over the error tables (N, 64) of a frame."""
    luma = np.asarray(luma, dtype=np.int64)
    chroma = np.asarray(chroma, dtype=np.int64)
    count = luma.shape[0]
    combined = luma[:, :, None] + chroma[:, None, :]
    best = np.full(count, BEST_START, dtype=np.int64)
    index = np.zeros(count, dtype=np.int64)
    presets = []
    sets = {}
    for step in range(1, 9):
        totals = np.minimum(np.minimum(best[:, None, None], combined).sum(axis=0), TOTAL_LIMIT)

        # argmin returns the first minimum, so ties go to the lowest 64j + k
        winner = int(np.argmin(totals.reshape(-1)))
        total = int(totals.reshape(-1)[winner])
        presets.append(winner)
        candidate = combined[:, winner >> 6, winner & 63]
        better = candidate < best
        best = np.where(better, candidate, best)
        index = np.where(better, step - 1, index)

        if step in PRESET_COUNTS:
            cost = total + lambda_value * signalling_bits(count, step)
            sets[step] = {"total": total, "cost": cost, "index": index.copy()}

    chosen = min(PRESET_COUNTS, key=lambda presets_count: (sets[presets_count]["cost"], presets_count))
    return {
        "count": chosen,
        "presets": presets[:chosen],
        "steps": presets,
        "index": [int(value) for value in sets[chosen]["index"]],
        "error": sets[chosen]["total"],
        "cost": sets[chosen]["cost"],
        "sets": sets,
    }


def preset_beats(selection):
    presets = selection["presets"] + [0] * (8 - len(selection["presets"]))
    beats = [selection["error"] | selection["cost"] << 32 | selection["count"] << 60]
    for group in (presets[:4], presets[4:]):
        beats.append(sum(value << 16 * slot for slot, value in enumerate(group)))
    indices = selection["index"]
    for start in range(0, len(indices), 16):
        beats.append(sum(value << 4 * slot for slot, value in enumerate(indices[start:start + 16])))
    return beats


# Streams

def pack_plane(pixels):
    """Beats of one plane, pixel 0 in bits 7:0 of the first beat."""
    flat = np.asarray(pixels, dtype=np.uint8).reshape(-1)
    padded = np.zeros(-(-flat.size // 16) * 16, dtype=np.uint8)
    padded[:flat.size] = flat
    return [int.from_bytes(padded[start:start + 16].tobytes(), "little")
            for start in range(0, padded.size, 16)]


def unpack_plane(beats, rows, columns):
    data = b"".join(beat.to_bytes(16, "little") for beat in beats)
    return np.frombuffer(data, dtype=np.uint8)[:rows * columns].reshape(rows, columns).copy()


def plane_regions(block):
    """Recon (bordered) and source regions of a superblock, per plane, in plane coordinates."""
    regions = []
    for plane in range(3):
        shift = 0 if plane == 0 else 1
        y0, x0 = block.y0 >> shift, block.x0 >> shift
        height, width = block.height >> shift, block.width >> shift
        regions.append((y0, x0, height, width))
    return regions


def frame_streams(recon, source, seed=1):
    """Reconstruction and source beats of a frame given as three planes each.

    Border pixels outside the frame are filled with noise from seed,
    because the engine must ignore them."""
    frame_height, frame_width = recon[0].shape
    rng = np.random.default_rng(seed)
    blocks = superblocks(frame_width // 8, frame_height // 8)
    recon_beats = []
    source_beats = []
    for block in blocks:
        for plane, (y0, x0, height, width) in enumerate(plane_regions(block)):
            plane_height, plane_width = recon[plane].shape
            rows = np.arange(y0 - BORDER, y0 + height + BORDER)
            columns = np.arange(x0 - BORDER, x0 + width + BORDER)
            bordered = rng.integers(0, 256, (rows.size, columns.size), dtype=np.int64)
            inside = availability(y0 - BORDER, x0 - BORDER, rows.size, columns.size,
                                  plane_height, plane_width)
            clamped = recon[plane][np.clip(rows, 0, plane_height - 1)[:, None],
                                   np.clip(columns, 0, plane_width - 1)[None, :]]
            bordered = np.where(inside, clamped, bordered)
            recon_beats += pack_plane(bordered)
        for plane, (y0, x0, height, width) in enumerate(plane_regions(block)):
            source_beats += pack_plane(source[plane][y0:y0 + height, x0:x0 + width])
    return recon_beats, source_beats


def split_streams(recon_beats, source_beats, width8, height8):
    """Per-superblock planes from the beat streams."""
    recon_position = 0
    source_position = 0
    planes = []
    for block in superblocks(width8, height8):
        recon = []
        source = []
        for y0, x0, height, width in plane_regions(block):
            beats = -(-(height + 4) * (width + 4) // 16)
            recon.append(unpack_plane(recon_beats[recon_position:recon_position + beats],
                                      height + 4, width + 4))
            recon_position += beats
        for y0, x0, height, width in plane_regions(block):
            beats = -(-height * width // 16)
            source.append(unpack_plane(source_beats[source_position:source_position + beats],
                                       height, width))
            source_position += beats
        planes.append((block, recon, source))
    if recon_position != len(recon_beats) or source_position != len(source_beats):
        raise ValueError("stream length does not match the frame geometry")
    return planes


# Engine

def run_frame(recon_beats, source_beats, width8, height8, lambda_value, damping, keep=False):
    """Output beats and details of one frame from its input beats."""
    frame_width = 8 * width8
    frame_height = 8 * height8
    rows = []
    for block, recon, source in split_streams(recon_beats, source_beats, width8, height8):
        rows.append(process_superblock(block, frame_width, frame_height, recon, source,
                                       damping, keep))
    luma = np.array([row["luma"] for row in rows])
    chroma = np.array([row["chroma"] for row in rows])
    selection = select_presets(luma, chroma, lambda_value)
    return {
        "beats": preset_beats(selection),
        "selection": selection,
        "rows": rows,
        "luma": luma,
        "chroma": chroma,
    }


# Case files

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def write_hex(path, values, digits):
    Path(path).write_text("".join(f"{value:0{digits}x}\n" for value in values))


def check_case(folder):
    """Recompute a frame case from its inputs and compare with its expected beats."""
    folder = Path(folder)
    width8, height8, lambda_value, damping = read_hex(folder / "params.hex")[:4]
    result = run_frame(read_hex(folder / "recon.hex"), read_hex(folder / "source.hex"),
                       width8, height8, lambda_value, damping)
    return result["beats"] == read_hex(folder / "expect.hex")


if __name__ == "__main__":
    failed = 0
    for name in sys.argv[1:]:
        matched = check_case(name)
        print(f"{name}: {'match' if matched else 'MISMATCH'}")
        failed += not matched
    sys.exit(1 if failed else 0)
