#!/usr/bin/env python3
# Model self-test

import argparse
import importlib.util
import sys
import time
from pathlib import Path

import numpy as np

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"    FAIL {message}")
    return condition


def load_model(path):
    spec = importlib.util.spec_from_file_location("cdef_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Scalar transcription of the AV1 CDEF process

DIRECTIONS = (
    ((-1, 1), (-2, 2)), ((0, 1), (-1, 2)), ((0, 1), (0, 2)), ((0, 1), (1, 2)),
    ((1, 1), (2, 2)), ((1, 0), (2, 1)), ((1, 0), (2, 0)), ((1, 0), (2, -1)),
)
DIVISORS = (0, 840, 420, 280, 210, 168, 140, 120, 105)
PRIMARY_TAPS = ((4, 2), (3, 3))
SECONDARY_TAPS = ((2, 1), (2, 1))


def floor_log2(value):
    return value.bit_length() - 1


def scalar_direction(luma, y0, x0):
    cost = [0] * 8
    partial = [[0] * 15 for _ in range(8)]
    for i in range(8):
        for j in range(8):
            x = int(luma[y0 + i][x0 + j]) - 128
            partial[0][i + j] += x
            partial[1][i + j // 2] += x
            partial[2][i] += x
            partial[3][3 + i - j // 2] += x
            partial[4][7 + i - j] += x
            partial[5][3 - i // 2 + j] += x
            partial[6][j] += x
            partial[7][i // 2 + j] += x
    for i in range(8):
        cost[2] += partial[2][i] * partial[2][i]
        cost[6] += partial[6][i] * partial[6][i]
    cost[2] *= DIVISORS[8]
    cost[6] *= DIVISORS[8]
    for i in range(7):
        cost[0] += (partial[0][i] * partial[0][i] + partial[0][14 - i] * partial[0][14 - i]) * DIVISORS[i + 1]
        cost[4] += (partial[4][i] * partial[4][i] + partial[4][14 - i] * partial[4][14 - i]) * DIVISORS[i + 1]
    cost[0] += partial[0][7] * partial[0][7] * DIVISORS[8]
    cost[4] += partial[4][7] * partial[4][7] * DIVISORS[8]
    for i in range(1, 8, 2):
        for j in range(5):
            cost[i] += partial[i][3 + j] * partial[i][3 + j]
        cost[i] *= DIVISORS[8]
        for j in range(3):
            cost[i] += (partial[i][j] * partial[i][j] + partial[i][10 - j] * partial[i][10 - j]) * DIVISORS[2 * j + 2]
    best_cost = 0
    direction = 0
    for d in range(8):
        if cost[d] > best_cost:
            best_cost = cost[d]
            direction = d
    return direction, (best_cost - cost[(direction + 4) & 7]) >> 10, cost


def scalar_constrain(diff, threshold, damping):
    if not threshold:
        return 0
    adjust = max(0, damping - floor_log2(threshold))
    value = min(abs(diff), max(0, threshold - (abs(diff) >> adjust)))
    return value if diff >= 0 else -value


def scalar_filter_pixel(plane, row, column, sub, mi_rows, mi_cols, pri, sec, damping, direction):
    def tap(i, j):
        y = row + i
        x = column + j
        inside = 0 <= (y << sub) >> 2 < mi_rows and 0 <= (x << sub) >> 2 < mi_cols
        return (int(plane[y][x]), True) if inside else (0, False)

    x = int(plane[row][column])
    total = 0
    high = low = x
    for k in range(2):
        for sign in (-1, 1):
            p, available = tap(sign * DIRECTIONS[direction][k][0], sign * DIRECTIONS[direction][k][1])
            if available:
                total += PRIMARY_TAPS[pri & 1][k] * scalar_constrain(p - x, pri, damping)
                high = max(p, high)
                low = min(p, low)
            for offset in (-2, 2):
                d = (direction + offset) & 7
                s, available = tap(sign * DIRECTIONS[d][k][0], sign * DIRECTIONS[d][k][1])
                if available:
                    total += SECONDARY_TAPS[pri & 1][k] * scalar_constrain(s - x, sec, damping)
                    high = max(s, high)
                    low = min(s, low)
    return min(max(x + ((8 + total - (total < 0)) >> 4), low), high)


def scalar_frame(recon, damping_code):
    """Filtered planes (64, rows, columns) of a frame, block by block as AV1 does."""
    height, width = recon[0].shape
    mi_rows, mi_cols = height // 4, width // 4
    damping = 3 + damping_code
    outputs = [np.zeros((64,) + plane.shape, dtype=np.int64) for plane in recon]
    blocks = {}
    for block_row in range(height // 8):
        for block_column in range(width // 8):
            y_direction, var, _ = scalar_direction(recon[0], 8 * block_row, 8 * block_column)
            blocks[block_row, block_column] = (y_direction, var)
            for pair in range(64):
                pri = pair >> 2
                sec = (0, 1, 2, 4)[pair & 3]

                # luma
                direction = 0 if pri == 0 else y_direction
                var_strength = min(floor_log2(var >> 6), 12) if var >> 6 else 0
                adjusted = (pri * (4 + var_strength) + 8) >> 4 if var else 0
                for i in range(8):
                    for j in range(8):
                        y, x = 8 * block_row + i, 8 * block_column + j
                        outputs[0][pair, y, x] = scalar_filter_pixel(
                            recon[0], y, x, 0, mi_rows, mi_cols, adjusted, sec, damping, direction)

                # chroma
                for plane in (1, 2):
                    for i in range(4):
                        for j in range(4):
                            y, x = 4 * block_row + i, 4 * block_column + j
                            outputs[plane][pair, y, x] = scalar_filter_pixel(
                                recon[plane], y, x, 1, mi_rows, mi_cols, pri, sec, damping - 1, direction)
    return outputs, blocks


# Test pictures

def line_of(direction, row, column):
    return (row + column, row + column // 2, row, 3 + row - column // 2,
            7 + row - column, 3 - row // 2 + column, column, row // 2 + column)[direction]


def stripe_block(direction, levels):
    return np.array([[levels[line_of(direction, i, j)] for j in range(8)] for i in range(8)])


def mixed_plane(rng, height, width, block):
    plane = np.empty((height, width), dtype=np.int64)
    for top in range(0, height, block):
        for left in range(0, width, block):
            kind = rng.integers(0, 5)
            if kind == 0:
                area = np.full((block, block), rng.integers(0, 256))
            elif kind == 1:
                area = rng.integers(0, 256, (block, block))
            elif kind == 2 and block == 8:
                area = stripe_block(int(rng.integers(0, 8)), rng.integers(0, 256, 15))
            else:
                base = rng.integers(40, 216)
                area = base + rng.integers(-4, 5) * np.arange(block)[None, :] // 2 + rng.integers(-6, 7, (block, block))
            plane[top:top + block, left:left + block] = np.clip(area, 0, 255)
    return plane


def mixed_frame(rng, width, height):
    recon = [mixed_plane(rng, height, width, 8)]
    recon += [mixed_plane(rng, height // 2, width // 2, 4) for _ in range(2)]
    source = [np.clip(plane + rng.integers(-8, 9, plane.shape), 0, 255) for plane in recon]
    return recon, source


# Tests

def test_filter(model, rng):
    print("filter and direction search against the scalar AV1 transcription")
    seen_var_zero = seen_scale_max = seen_parity_change = False
    for width, height, damping in ((72, 24, 0), (16, 16, 3), (24, 72, 1), (40, 16, 2)):
        started = time.time()
        recon, source = mixed_frame(rng, width, height)
        expected, blocks = scalar_frame(recon, damping)
        recon_beats, source_beats = model.frame_streams(recon, source, int(rng.integers(1000)))
        result = model.run_frame(recon_beats, source_beats, width // 8, height // 8, 0, damping, keep=True)
        mismatches = 0
        for block, row in zip(model.superblocks(width // 8, height // 8), result["rows"]):
            for plane in range(3):
                shift = 0 if plane == 0 else 1
                y0, x0 = block.y0 >> shift, block.x0 >> shift
                h, w = block.height >> shift, block.width >> shift
                reference = expected[plane][:, y0:y0 + h, x0:x0 + w]
                mismatches += int((row["outputs"][plane] != reference).sum())
            for block_row in range(block.height // 8):
                for block_column in range(block.width // 8):
                    direction, var = blocks[block.y0 // 8 + block_row, block.x0 // 8 + block_column]
                    check(row["direction"][block_row, block_column] == direction
                          and row["var"][block_row, block_column] == var,
                          f"direction or var of block ({block_row}, {block_column}) in superblock {block.index}")
                    seen_var_zero |= var == 0
                    seen_scale_max |= var >> 6 >= 1 << 12

            # errors of the superblock
            luma_sum = ((expected[0][:, block.y0:block.y0 + block.height, block.x0:block.x0 + block.width]
                         - source[0][None, block.y0:block.y0 + block.height, block.x0:block.x0 + block.width]) ** 2
                        ).sum(axis=(1, 2))
            chroma_sum = sum(((expected[plane][:, block.y0 // 2:(block.y0 + block.height) // 2,
                                               block.x0 // 2:(block.x0 + block.width) // 2]
                               - source[plane][None, block.y0 // 2:(block.y0 + block.height) // 2,
                                               block.x0 // 2:(block.x0 + block.width) // 2]) ** 2).sum(axis=(1, 2))
                             for plane in (1, 2))
            check(np.array_equal(row["luma_sum"], luma_sum), f"luma error sums of superblock {block.index}")
            check(np.array_equal(row["chroma_sum"], chroma_sum), f"chroma error sums of superblock {block.index}")
            check(np.array_equal(row["luma"], np.minimum(65535, luma_sum >> 6)), "stored luma errors")
            check(np.array_equal(row["chroma"], np.minimum(65535, chroma_sum >> 6)), "stored chroma errors")
        for _, var in blocks.values():
            if var:
                scale = 4 + min(floor_log2(var >> 6), 12) if var >> 6 else 4
                seen_parity_change |= any(((pri * scale + 8) >> 4) & 1 != pri & 1 and (pri * scale + 8) >> 4
                                          for pri in range(16))
        check(mismatches == 0, f"{mismatches} filtered pixels differ in the {width}x{height} frame")
        print(f"    {width}x{height} damping {damping}: {mismatches} mismatches ({time.time() - started:.1f} s)")
    check(seen_var_zero, "no block with var 0 was tested")
    check(seen_scale_max, "no block with the largest strength scale was tested")
    check(seen_parity_change, "no block changed the parity of the primary strength")


def test_directions(model, rng):
    print("direction search on oriented blocks")
    for direction in range(8):
        wins = 0
        for _ in range(20):
            levels = rng.integers(0, 256, 15)
            block = stripe_block(direction, levels)
            found, var = model.find_directions(block)
            wins += int(found[0, 0]) == direction
            check(scalar_direction(block, 0, 0)[:2] == (int(found[0, 0]), int(var[0, 0])),
                  f"model and scalar direction differ for a stripe block of direction {direction}")
        # a step edge along the direction
        middle = max(line_of(direction, i, j) for i in range(8) for j in range(8)) // 2
        block = stripe_block(direction, [40 if line <= middle else 215 for line in range(15)])
        found, var = model.find_directions(block)
        check(int(found[0, 0]) == direction and var[0, 0] > 0,
              f"a step edge of direction {direction} gives direction {int(found[0, 0])}")
        check(wins >= 18, f"direction {direction} won only {wins} of 20 random stripe blocks")
        print(f"    direction {direction}: {wins} of 20 random stripe blocks, a step edge "
              f"gives {int(found[0, 0])} with var {int(var[0, 0])}")
    found, var = model.find_directions(np.full((8, 8), 77))
    check(int(found[0, 0]) == 0 and int(var[0, 0]) == 0, "a flat block must give direction 0 and var 0")

    # costs at the limit of 30 bits
    costs = model.direction_costs(stripe_block(2, [0 if line % 2 else 255 for line in range(15)]))
    check(int(costs.max()) < 1 << 30, "costs of a full-swing block exceed 30 bits")
    print(f"    flat block gives {int(found[0, 0])}, largest full-swing cost {int(costs.max())}")


def test_streams(model, rng):
    print("stream packing round trip")
    for width, height in ((64, 64), (136, 56), (72, 136)):
        recon = [rng.integers(0, 256, (height, width))]
        recon += [rng.integers(0, 256, (height // 2, width // 2)) for _ in range(2)]
        source = [rng.integers(0, 256, plane.shape) for plane in recon]
        recon_beats, source_beats = model.frame_streams(recon, source, 5)
        blocks = model.superblocks(width // 8, height // 8)
        check(len(recon_beats) == sum(block.recon_beats() for block in blocks), "reconstruction beat count")
        check(len(source_beats) == sum(block.source_beats() for block in blocks), "source beat count")
        if width == 64 and height == 64:
            check(len(recon_beats) == 451 and len(source_beats) == 384, "beats of a full superblock")
            check(all(beat >> 128 == 0 for beat in recon_beats + source_beats), "beats are 128 bits")
            check((source_beats[0] & 0xFF) == source[0][0, 0] and (source_beats[0] >> 120) == source[0][0, 15],
                  "pixel 0 in bits 7:0, pixel 15 in bits 127:120")
        errors = 0
        for block, planes, sources in model.split_streams(recon_beats, source_beats, width // 8, height // 8):
            for plane in range(3):
                shift = 0 if plane == 0 else 1
                y0, x0 = block.y0 >> shift, block.x0 >> shift
                h, w = block.height >> shift, block.width >> shift
                full = np.full((h + 4, w + 4), -1)
                rows = slice(max(0, y0 - 2), min(recon[plane].shape[0], y0 + h + 2))
                columns = slice(max(0, x0 - 2), min(recon[plane].shape[1], x0 + w + 2))
                full[rows.start - y0 + 2:rows.stop - y0 + 2, columns.start - x0 + 2:columns.stop - x0 + 2] = \
                    recon[plane][rows, columns]
                inside = full >= 0
                errors += int((planes[plane][inside] != full[inside]).sum())
                errors += int((sources[plane] != source[plane][y0:y0 + h, x0:x0 + w]).sum())
        check(errors == 0, f"{errors} pixels differ after the round trip of {width}x{height}")
        print(f"    {width}x{height}: {len(blocks)} superblocks, {len(recon_beats)} and {len(source_beats)} beats, "
              f"{errors} differences")

    # hex files
    path = Path("/tmp") / f"cdef_model_test_{rng.integers(1 << 30)}.hex"
    model.write_hex(path, recon_beats[:5], 32)
    check(model.read_hex(path) == recon_beats[:5], "hex file round trip")
    check(all(len(line) == 32 for line in path.read_text().split()), "hex lines of 32 digits")
    path.unlink()


def brute_selection(luma, chroma, lambda_value):
    count = len(luma)
    best = [(1 << 17) - 1] * count
    chosen = []
    for step in range(8):
        winner = None
        for candidate in range(4096):
            j, k = candidate >> 6, candidate & 63
            total = min(sum(min(best[n], luma[n][j] + chroma[n][k]) for n in range(count)), (1 << 26) - 1)
            if winner is None or total < winner[0]:
                winner = (total, candidate)
        chosen.append(winner[1])
        j, k = winner[1] >> 6, winner[1] & 63
        best = [min(best[n], luma[n][j] + chroma[n][k]) for n in range(count)]

    options = []
    for presets in (1, 2, 4, 8):
        index = []
        error = 0
        for n in range(count):
            values = [luma[n][p >> 6] + chroma[n][p & 63] for p in chosen[:presets]]
            index.append(values.index(min(values)))
            error += min(values)
        error = min(error, (1 << 26) - 1)
        bits = count * {1: 0, 2: 1, 4: 2, 8: 3}[presets] + 12 * presets
        options.append((error + lambda_value * bits, presets, error, index))
    cost, presets, error, index = min(options)

    beats = [error + (cost << 32) + (presets << 60)]
    listed = chosen[:presets] + [0] * (8 - presets)
    beats.append(listed[0] + (listed[1] << 16) + (listed[2] << 32) + (listed[3] << 48))
    beats.append(listed[4] + (listed[5] << 16) + (listed[6] << 32) + (listed[7] << 48))
    for start in range(0, count, 16):
        beats.append(sum(value << (4 * slot) for slot, value in enumerate(index[start:start + 16])))
    return beats


def test_selection(model, rng):
    print("selector against a brute-force computation")
    counts_seen = set()
    tables = []
    for count, low, high in ((1, 0, 3000), (3, 0, 4), (5, 0, 2), (5, 100, 900), (17, 0, 65535), (6, 65530, 65535)):
        luma = rng.integers(low, high + 1, (count, 64))
        chroma = rng.integers(low, high + 1, (count, 64))
        tables.append((luma, chroma))
    # two groups of superblocks with their own best luma pair
    luma = rng.integers(1000, 2000, (6, 64))
    chroma = rng.integers(1000, 2000, (6, 64))
    luma[:3, 5] = 0
    luma[3:, 40] = 0
    chroma[:, 7] = 0
    tables.append((luma, chroma))

    # superblock 0 is equally good with both presets
    luma = rng.integers(1000, 2000, (4, 64))
    chroma = rng.integers(1000, 2000, (4, 64))
    luma[:2, 5] = 0
    luma[2:, 40] = 0
    luma[0, 40] = 0
    chroma[:, 7] = 0
    tables.append((luma, chroma))
    tables.append((np.full((4, 64), 65535), np.full((4, 64), 65535)))
    tables.append((np.zeros((2, 64), dtype=np.int64), np.zeros((2, 64), dtype=np.int64)))
    for number, (luma, chroma) in enumerate(tables):
        for lambda_value in (0, 1, 3, 20, 65535):
            expected = brute_selection(luma.tolist(), chroma.tolist(), lambda_value)
            selection = model.select_presets(luma, chroma, lambda_value)
            beats = model.preset_beats(selection)
            counts_seen.add(selection["count"])
            check(beats == expected, f"table {number} ({len(luma)} superblocks), lambda {lambda_value}")
        print(f"    table {number}: {len(luma)} superblocks, entries {int(luma.min())} to {int(luma.max())}, "
              f"5 lambdas compared")
    check(counts_seen == {1, 2, 4, 8}, f"preset counts seen {sorted(counts_seen)}, not every one of 1, 2, 4, 8")
    print(f"    preset counts seen: {sorted(counts_seen)}")

    # storing saturates at 65535 after the shift by 6
    stored = model.store_error(np.array([0, 63, 64, 4194239, 4194240, (1 << 28) - 1]))
    check(stored.tolist() == [0, 0, 1, 65534, 65535, 65535], f"stored errors {stored.tolist()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=str(Path(__file__).resolve().parent / "cdef_model.py"))
    arguments = parser.parse_args()
    started = time.time()
    model = load_model(arguments.model)
    print(f"model {arguments.model}")
    rng = np.random.default_rng(7)
    for test in (test_directions, test_streams, test_selection, test_filter):
        test(model, rng)
    print(f"{len(failures)} failures in {time.time() - started:.1f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
